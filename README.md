# Stord-SFC store-stream fingerprint checker

The store-stream fingerprint checker of a four-core processor, in ASAP7 at 1.067 GHz. Any two cores can be
paired for redundant execution. Each core has a hardened checker partition (`checker_partition`, placed four
times as `u_partition0` to `u_partition3`) that holds the core's retired stores in a window buffer, folds each
window into a CRC-32C fingerprint and forwards held data to the core's loads. The top level
(`fingerprint_checker`) compares the partners' fingerprints, releases or rolls back their windows, queues the
released stores and the cores' L2 reads in order, and writes them to the L2 fabric through two 128-bit ports.
Pairing, mismatch counts and the error interrupt are on APB3.

![routed top level](runs/fingerprint_checker_routed.png)

The routed top level: four partitions (purple) under their cores and the 1.6 um band of port buffers above
them, the eight queue memories at the center, and the top's own cells in the south channel and the west end
(final database of the third release run, described below). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The figures below come from the third release run, recorded in [runs/release_run.rst](runs/release_run.rst),
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv). It took the second
run's clone (which started with an empty `build/` at commit 82ca4cc) forward to commit d88a9d1: the base
partition's routed database and sign-off stand from the second run, and the partition's views and the whole
top were made again. It was not one `make signoff`: its steps ran one by one.

| level | verdict | open or failed |
|---|---|---|
| `checker_partition` (base) | **SIGNOFF PASS**, 27 passed | none: setup +10.3 ps at SS, hold +5.5 ps at FF |
| `fingerprint_checker` (base) | SIGNOFF OPEN, 26 passed | slack (setup -4.0 ps at SS on 2 core load-valid inputs; hold -9.8 ps at FF on 7 endpoints), electrical (1 slew pin, 322.1 ps), each in [signoff/pending](signoff/pending) with its cause |
| `checker_partition` (final revision) | SIGNOFF FAIL (second run) | setup -39.9 ps at SS (49 endpoints), 6 slew pins (worst 803.3 ps), 2 clock-pin slews (114.7 ps at TT) |
| `fingerprint_checker` (final revision) | SIGNOFF FAIL (second run) | the base top's slew pins, hold -1.1 ps at FF, the final partition's verdict |

Only the base partition is signed off. The base top is judged against the corrected partition views (below),
against which the second run's top read setup -14.2 ps and hold -11.4 ps; its open items are listed with their
cause in `signoff/pending`. The final revision was not run again; its misses cannot stand in `signoff/pending`,
because both revisions' sign-off configurations name the same designs.

Own scripts: flat timing fails in func (setup -13.3 ps at SS on the core load-valid inputs into the partitions'
clock gate enables, hold -3.0 ps at FF on 4 of the top's own arbiter registers; shift passes), and the flat
clock check fails at every corner (the partitions 11.8 ps off the top's mean at SS, 18.6 at TT, 22.3 at FF; the
flat skew passes). Both are in `signoff/pending`. The other own scripts (four-state, scan shift at both levels,
the level report, both floorplan checks, the IR total, both hand-offs, the pin comparison) were not run again
in this run; they passed in the second run on the same partition and a top of the same floorplan.

What this run changed:
- The partition's timing models are corrected by the partition's own timing (`flow/view_timing.tcl`):
  `write_timing_model` leaves out the derates, so every input's constraints were 6 to 26 ps short, and writes
  outputs from their late path, which hid 5 to 12 ps of hold at the top at FF.
- The top's global route trims the partitions' clock branches by flavor swaps (pins 11.8 ps apart at SS, then
  7.4; 5.1 routed), mends hold to 15 ps (band buffers one flavor slower where their nets are kept), and repairs
  slew again after the setup repair (2 slew pins before, 1 now).

## Targets and results

Figures come from the third release run unless the row names another run (the final revision's and the own scripts' other than flat timing and flat clock come from the second). Figures from the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.3 ps; top -4.0 ps (2 endpoints, open); final partition -39.9 ps (second run) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +5.5 ps (FF); top -9.8 ps (FF, 7 endpoints, open); final top -1.1 ps (second run) | sign-off |
| flat timing of both levels | slack not negative | setup -13.3 ps at SS (4 endpoints), hold -3.0 ps at FF (4) in func; shift passes | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 80.1 ps at SS, 71.1 ps at TT, 74.4 ps at FF (limit 77.4); partition 0 11.8, 18.6 and 22.3 ps off the mean | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 23,065 routed | sign-off; level report |
| partition utilization | 51% at the start, about 55% in the final revision | base 59.3% routed; final 62.2% | level report; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off (third pass, unchanged floorplan) |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| SLVT share | at most 28% at each level | partition 2.0%, top 8.6% | level report |
| static IR drop | at most 3% per rail summed | 2.52% VDD, 2.54% VSS (top 1.87%, 1.89%) | IR total |
| slew | 320 ps on data, 60 ps on clock pins | partition passes; top 1 pin (322.1 ps, open); final partition 6 pins (803.3 ps) and 2 clock pins (114.7 ps, second run) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at every level; partition DRC and LVS pass; top LVS passes | sign-off |
| pins of both revisions | the same | 1,780 top pins and 571 partition pins the same | pin comparison |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The final revision's RTL, reference model and
bench changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed: the base partition (SIGNOFF PASS); the ECO's threshold swaps, applied with every wire kept; the
partition's timing models, corrected for the derates that the model writer leaves out (the top's sign-off and
flat timing now agree in kind); the partitions' clock pins balanced against each other on the global routes;
the top's hold at partition 3's outputs and the channel registers; the final partition's global route; both
revisions' hand-off views and the pin comparison (second run).

Open, each with its figure in [signoff/pending](signoff/pending) where a row can stand:
- the top's setup on the core load-valid inputs (-4.0 ps at SS; -13.3 ps in flat timing): the cause is in the
  partition, whose hold repair put hold buffers on the shared input ahead of a clock gate's enable, and whose
  530 ps core input budget does not carry the top's reference-pin input delay, which gets no reconvergence
  credit; a partition run with a setup margin on its core inputs for repair is the next step (a global-route
  trial kept 45.5 ps over a budget 25 ps tighter);
- the top's hold at partition 0's scan inputs and in the L2 arbiter (-9.8 ps at FF), and its one slew pin
  (322.1 ps): both need buffers after routing, and the rerouting part of the timing ECO has not converged in
  any run (1,824 violations after its first pass on the top), so the top ran without it (`ECO_FULL=0`);
- the flat clock offset: the top's registers come out about 20 ps earlier routed than the global-route
  estimate on which the tree and the trim balance;
- the final revision, not run again: setup -39.9 ps after 149 threshold swaps in the address array's load match
  (a 41 fF net behind a BUFx3 with 99.7 ps of wire delay at global route), 6 slew pins and 2 clock-pin slews;
  its swap plan read +9.0 ps for -39.8 ps applied, cause not found;
- `make signoff` as one run from a clean checkout, which the issue of the closure asks for, was not run in this
  state; release 1.0 is not made and no release note is written.

CI (`make ci`) status: passed, 8 of 8 steps in about 7 minutes (test-view-lib among them), on a clean clone of commit c6899d9; the commit after it changes only this line.

## Tools

The project needs the machine's installed tools: `signoff` (the project's sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with pytest, and the ASAP7
kit with its OpenROAD flow platform files in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur` and a C compiler.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, the partition flow through placement with its checks, the top through placement with its checks, and the early sign-off of both levels |
| `make checker_partition-place`, `make top-place` | the flow of one level up to a placed database, in `build/LEVEL/` |
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (1 h 37 min on eight threads in the third pass), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
