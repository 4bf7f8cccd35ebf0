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
(final database of the sixth release run, described below). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The figures below come from the sixth release run, recorded in [runs/release_run.rst](runs/release_run.rst),
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv): one
`make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record` in a clean clone of commit de7c08e with an empty
`build/`, about 2 h 45 min on this machine (15 cores, 48 GB), the partition routed on four threads. It built
the base partition and the top from RTL to GDS and views, signed off both levels and ran every own script;
the final revision was left out.

| level | verdict | open or failed |
|---|---|---|
| `checker_partition` (base) | **SIGNOFF PASS**, 27 passed | none: setup +10.5 ps at SS, hold +3.3 ps at FF |
| `fingerprint_checker` (base) | SIGNOFF FAIL, 27 passed | IR drop: VSS 2.04% over the top's 2% (14.3 mV in one row segment between two queue memories); setup +14.7 ps at SS, hold +4.0 ps at FF, no slew miss |
| `checker_partition` (final revision) | SIGNOFF FAIL (second run) | setup -39.9 ps at SS (49 endpoints), 6 slew pins (worst 803.3 ps), 2 clock-pin slews (114.7 ps at TT) |
| `fingerprint_checker` (final revision) | SIGNOFF FAIL (second run) | the base top's slew pins, hold -1.1 ps at FF, the final partition's verdict |

Only the base partition is signed off. The top's timing and electrical checks pass at every corner; it fails
on static IR drop alone: VSS drops 14.3 mV (2.04%) at the west end of a 4.2 um row segment between two queue
memories, where the clock tree put 14 delay buffers of two memories' branches beside their BUFx16f drivers.
Commit 9cb209b moves the memories' delay buffers into the south channel; it was not in this run (see
Status). `signoff/pending` is empty: the IR miss has had one attempt, and a row may stand only after three.

Own scripts in this run: flat timing passed (func setup +14.1 ps at SS, hold +4.4 ps at FF; shift hold +9.6
ps at FF), as did four-state and the scan shift of every chain at both levels with its failing case; the
remaining scripts are listed in the run record.

What this run changed, against the fourth:
- The partition's timing views state the partition's 320 ps slew limit on every input. The model writer gave
  the pins none, so neither the top's repair nor sign-off judged slew there: the fourth run's routed top drove
  partition 3's `short_window[1]` with 620 ps at SS and its `test_mode` with 2,052 ps, by the top's ECO
  session (the disagreement between the ECO plan and sign-off that the fourth run's record left unexplained).
  Sign-off now judges those pins and finds none over the limit.
- The channel registers that drive a partition pin through an inverter go under the pin with the inverter
  (partition 3's south channel registers stood 253 um from their pins).
- The top mends the partitions' scan-input hold to 35 ps on the global routes, and takes band buffers
  slower under 30 ps: the fourth run's scan-input hold miss (-3.2 ps) is gone, and the core address inputs'
  hold went from +1.0 to +5.6 ps.
- The fifth release run (44efa3a) gave the partition's scan inputs 50 ps more hold and routed the partition
  on ten threads; its load match then ended at -11.0 ps at SS and its threshold-swap plan read +10.9 ps for
  swaps that changed nothing on that path. The sixth run returned the partition to the fourth run's flow,
  which it reproduced exactly.

## Targets and results

Figures come from the sixth release run unless the row names another run (the final revision's come from the second). Figures from the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps; top +14.7 ps; final partition -39.9 ps (second run) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.3 ps (FF); top +4.0 ps (FF); final top -1.1 ps (second run) | sign-off |
| flat timing of both levels | slack not negative | func setup +14.1 ps at SS, hold +4.4 ps at FF; shift hold +9.6 ps at FF | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 78.0 ps at SS, 60.6 ps at TT, 53.8 ps at FF (limit 77.4); the partitions at most 9.2, 6.2 and 11.9 ps off the mean | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,837 routed | sign-off; level report |
| partition utilization | 51% at the start, about 55% in the final revision | base 59.1% routed; final 62.2% (second run) | level report; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off (third pass, unchanged floorplan) |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.7% | level report |
| static IR drop | at most 3% per rail summed | 2.53% VDD, 2.69% VSS (top 1.88% and 2.04%, over the top's own 2% on VSS) | IR total; sign-off |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass, the partitions' pins judged since the sixth run (worst 294.7 ps at SS); final partition 6 pins (803.3 ps) and 2 clock pins (114.7 ps, second run) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at every level; partition DRC and LVS pass; top LVS passes | sign-off |
| pins of both revisions | the same | 1,780 top pins and 571 partition pins the same (second run; not run in the fourth) | pin comparison |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The final revision's RTL, reference model and
bench changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed: the base partition (SIGNOFF PASS); one `make signoff` from a clean checkout for the base revision
(about 2 h 45 min with the partition routed on four threads); the top's setup, hold and slew at every corner,
the partitions' pins included; flat timing and the flat clock check at every corner; the ECO's threshold
swaps, applied with every wire kept; the partition's timing models, corrected for the derates that the model
writer leaves out and carrying its slew limit; the partitions' clock pins balanced against each other on the
global routes; the final partition's global route; both revisions' hand-off views and the pin comparison
(second run).

Open:
- the top's static IR drop on VSS, 2.04% against its 2% (sixth run), in the row segment between two queue
  memories where the memories' delay buffers stood; commit 9cb209b puts those buffers in the south channel
  and buffers the scan inputs' hold in front of their pin drivers. That commit was not in a release run: a
  trial of its top, from the sixth run's placement (which it leaves unchanged) against the sixth run's routed
  partition, reached setup +3.8 ps at SS and hold +15.0 ps at FF on the global routes and routed with 0
  violations; its ECO, GDS and sign-off were not run, so its IR drop is not measured;
- the threshold-swap plan's figures disagree with the swaps applied, on the final partition (+9.0 ps planned,
  -39.8 ps applied) and on the base partition in the fifth run (+10.9 ps planned, -11.0 ps applied, cells on
  the path already SLVT), cause not found; the base partition's load match passes by 10.5 ps in the routing
  draw of the fourth and sixth runs (four threads) and failed by 11.0 ps in the fifth (ten threads);
- the final revision, not run again: setup -39.9 ps after 149 threshold swaps in the address array's load match
  (a 41 fF net behind a BUFx3 with 99.7 ps of wire delay at global route), 6 slew pins and 2 clock-pin slews;
- the ECO's rerouting repair has not converged in any run (1,824 violations after its first pass on the top),
  so every ECO ran without it (`ECO_FULL=0`);
- release 1.0 is not made and no release note is written.

CI (`make ci`) status: passed, 8 of 8 steps in 4 min 7 s, on a clean clone of commit 594dcec; the commit after it changes only this line.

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
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (1 h 34 min on four threads in the sixth release run, 52 min on ten in the fifth; before commit 14db2f0 the route's thread count did not reach its session), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
