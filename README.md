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
(final database of the second release run, described below). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The figures below come from the second release run, recorded in [runs/release_run.rst](runs/release_run.rst),
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv). It ran in a clone that
started with an empty `build/` at commit 82ca4cc and was pulled forward to commit 91df18e as its fixes landed,
make redoing only the stages whose inputs changed. It was not one `make signoff`: its steps ran one by one, and
the final partition's ECO and views ran by hand with the Makefile's recipes (the run record says why).

| level | verdict | open or failed |
|---|---|---|
| `checker_partition` (base) | **SIGNOFF PASS**, 27 passed | none: setup +10.3 ps at SS, hold +5.5 ps at FF |
| `fingerprint_checker` (base) | SIGNOFF OPEN, 26 passed | slack (hold -3.1 ps at FF on 4 endpoints), electrical (2 slew pins, worst 327.5 ps), both in [signoff/pending](signoff/pending) |
| `checker_partition` (final revision) | SIGNOFF FAIL | setup -39.9 ps at SS (49 endpoints), 6 slew pins (worst 803.3 ps), 2 clock-pin slews (114.7 ps at TT) |
| `fingerprint_checker` (final revision) | SIGNOFF FAIL | the base top's 2 slew pins, hold -1.1 ps at FF (3 endpoints), the final partition's verdict |

Only the base partition is signed off. The base top is not: its two open items are listed with their cause in
`signoff/pending`. The final revision is not signed off at either level; its misses cannot stand in
`signoff/pending`, because both revisions' sign-off configurations name the same designs.

Own scripts in that run: four-state, scan shift at both levels and its failing case, the level report, both
floorplan checks with their failing cases, the IR total (2.52% VDD, 2.54% VSS) and its failing case, both
hand-offs and the pin comparison (the revisions' pins are the same) pass. Flat timing fails in func (setup
-19.7 ps at SS on the core load-valid inputs, hold -7.3 ps at FF on partition 3's outputs into the channel
registers beside its pins); the flat clock check fails at every corner (partitions up to 24.8 ps off the top's
mean at FF). Both are in `signoff/pending`.

What this run changed: the timing ECO plans threshold swaps in sessions of their own and applies them with
every wire kept, which took the base partition from -43.0 to +10.3 ps at SS without routing, and repairs hold by
swaps to slower flavors; the top's channel registers now sit beside the partition pins they serve, which took
the top's slew misses from 15 pins (380 ps) to 2 (327.5 ps).

## Targets and results

Figures come from the second release run unless the row names another run. Figures from the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.3 ps; top +1.2 ps; final partition -39.9 ps | sign-off |
| hold at SS, TT and FF | slack not negative | partition +5.5 ps (FF); top -3.1 ps (FF, 4 endpoints, open); final top -1.1 ps | sign-off |
| flat timing of both levels | slack not negative | setup -19.7 ps at SS (6 endpoints), hold -7.3 ps at FF (27) in func; shift passes | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 92.0 ps at SS, 80.1 ps at TT, 79.0 ps at FF (limit 77.4); partition 0 12.8, 20.8 and 24.8 ps off the mean | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 23,065 routed | sign-off; level report |
| partition utilization | 51% at the start, about 55% in the final revision | base 59.3% routed; final 62.2% | level report; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off (third pass, unchanged floorplan) |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| SLVT share | at most 28% at each level | partition 2.0%, top 8.6% | level report |
| static IR drop | at most 3% per rail summed | 2.52% VDD, 2.54% VSS (top 1.87%, 1.89%) | IR total |
| slew | 320 ps on data, 60 ps on clock pins | partition passes; top 2 pins (327.5 ps, open); final partition 6 pins (803.3 ps) and 2 clock pins (114.7 ps) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at every level; partition DRC and LVS pass; top LVS passes | sign-off |
| pins of both revisions | the same | 1,780 top pins and 571 partition pins the same | pin comparison |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The final revision's RTL, reference model and
bench changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed: the base partition (SIGNOFF PASS); the ECO's threshold swaps, applied with every wire kept; the top's
slew on the channel registers; the final partition's global route (no overflow, with the kit's hold buffers);
both revisions' hand-off views and the pin comparison.

Open, each with its figure in [signoff/pending](signoff/pending) where a row can stand:
- the rerouting part of the timing ECO: on the top its first router pass left 1,824 violations in 12 minutes
  and it has not converged within its limit in any run, so the top and the final revision ran without it
  (`ECO_FULL=0`); the top's hold (4 endpoints) and slew (2 pins) are what it would repair;
- flat timing: the core load-valid inputs (setup) and partition 3's outputs into the channel registers now
  beside its pins (hold);
- the flat clock offset of the partitions from the top's mean, cause not yet read;
- the final revision: setup -39.9 ps after 149 threshold swaps in the address array's load match (a 41 fF net
  behind a BUFx3 with 99.7 ps of wire delay at global route), 6 slew pins and 2 clock-pin slews; its swap plan
  read +9.0 ps for -39.8 ps applied, cause not found;
- `make signoff` as one run from a clean checkout, which the issue of the closure asks for, was not run in this
  state; release 1.0 is not made and no release note is written.

CI (`make ci`) status: passed, 8 of 8 steps in about 9 minutes, on a clean clone of commit be5c5e2; the commit after it changes only this line.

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
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
