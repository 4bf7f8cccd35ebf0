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
(final database of the ninth release run, described below). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The figures below come from the ninth release run, recorded in [runs/release_run.rst](runs/release_run.rst),
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv): one
`make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record` in a clean clone of commit 09cbbce with an empty
`build/`, 2 h 36 min on this machine (15 cores, 48 GB), the partition routed on four threads. It built the
base partition and the top from RTL to GDS and views, signed off both levels and ran every own script; the
final revision was left out.

| level | verdict | open or failed |
|---|---|---|
| `checker_partition` (base) | **SIGNOFF PASS**, 27 passed | none: setup +10.5 ps at SS, hold +3.3 ps at FF |
| `fingerprint_checker` (base) | **SIGNOFF PASS**, 28 passed | none: setup +11.5 ps at SS, hold +4.0 ps at FF, IR drop VDD 1.74% and VSS 1.97% (limit 2%) |
| `checker_partition` (final revision) | SIGNOFF FAIL (second run) | setup -39.9 ps at SS (49 endpoints), 6 slew pins (worst 803.3 ps), 2 clock-pin slews (114.7 ps at TT) |
| `fingerprint_checker` (final revision) | SIGNOFF FAIL (second run) | the base top's slew pins, hold -1.1 ps at FF, the final partition's verdict |

Both levels of the base revision are signed off, and every own script passed in the same run: four-state,
the scan shift of every chain at both levels, flat timing (func setup +11.5 ps at SS, hold +4.0 ps at FF;
shift hold +4.0 ps at FF), the flat clock check of the routed netlists (the partitions 3.4 to 5.3 ps ahead of
the top's register mean at SS against 10 ps, flat skew 72.8 ps at SS, 61.9 ps at TT and 55.8 ps at FF), the
level report, both floorplan checks, the IR total (2.39% VDD, 2.62% VSS of 3%) and the base hand-off, each
with its failing case where it has one. `signoff/pending` is empty. The final revision is not signed off.

What the ninth run changed, against the seventh (commit 09cbbce; the partition is the seventh run's, its
final database byte for byte): the top's global route trims each partition's clock branch with the trunk
repeaters that drive only that branch, and with a pair of opposite flavor swaps where one swap overshoots.
In the seventh run the trim could not slow partition 3, whose branch has no delay buffers and whose tap
was already RVT, and left the partition pins 8.3 ps apart on the global routes; the flat clock check then
read partition 3 11.9 ps ahead of the top's mean at SS, against 10 ps. The ninth run's trim swapped one
trunk repeater of partition 3 to RVT and one pair each on partitions 1 and 2, and left the pins 0.4 ps
apart on the global routes and 1.9 ps apart routed (348.9 to 350.8 ps at SS in the flat clock check).
The top's clock tree stage was the seventh run's line for line (the partitions' lead stays at 12 ps).

The eighth release run (a928b02) had balanced the partitions 6 ps ahead of the top's mean instead of 12:
its flat clock check passed, but its top failed sign-off on hold into a release queue SRAM (-7.9 ps at FF),
and the lead went back to 12 ps (commit 1c2fbd1).

## Targets and results

Figures come from the ninth release run unless the row names another run (the final revision's come from the second). Figures from the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps; top +11.5 ps; final partition -39.9 ps (second run) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.3 ps (FF); top +4.0 ps (FF); final top -1.1 ps (second run) | sign-off |
| flat timing of both levels | slack not negative | func setup +11.5 ps at SS, hold +4.0 ps at FF; shift hold +4.0 ps at FF | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 72.8 ps at SS, 61.9 ps at TT, 55.8 ps at FF (limit 77.4); the partitions at most 5.3 ps (SS), 6.0 ps (TT) and 11.4 ps (FF) off the mean; the seventh run missed SS with partition 3 at 11.9 ps | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,837 routed | sign-off; level report |
| partition utilization | 51% at the start, about 55% in the final revision | base 59.1% routed; final 62.2% (second run) | level report; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off (third pass, unchanged floorplan) |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.7% | level report |
| static IR drop | at most 3% per rail summed | 2.39% VDD, 2.62% VSS (top 1.74% and 1.97% of its 2%, partition 0.64% and 0.65% of its 1%) | IR total; sign-off |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass, the partitions' pins judged since the sixth run (worst 312 ps at SS, top); final partition 6 pins (803.3 ps) and 2 clock pins (114.7 ps, second run) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at every level; partition DRC and LVS pass; top LVS passes | sign-off |
| pins of both revisions | the same | 1,780 top pins and 571 partition pins the same (second run; not run in the fourth) | pin comparison |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The final revision's RTL, reference model and
bench changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed: both levels of the base revision (SIGNOFF PASS in the ninth run, as in the seventh) with every own
script passing in the same run; one `make signoff` from a clean checkout for the base revision (2 h 36 min
with the partition routed on four threads); the flat clock offset at SS (partition 3 at 11.9 ps in the
seventh run, at most 5.3 ps in the ninth); the top's setup, hold, slew and IR drop at every corner, the
partitions' pins included; flat timing at every corner; the ECO's threshold swaps, applied with every wire
kept, and the cause of the plan/apply disagreement (the resizer's pin swaps, now kept out of the plan and
guarded against); the partition's timing models, corrected for the derates that the model writer leaves out
and carrying its slew limit; the final partition's global route; both revisions' hand-off views and the pin
comparison (second run).

Open:
- thin margins at sign-off: the top's VSS drop passes by 0.03% (1.97% of 2%, at the same row segment
  between two queue SRAMs), the top's hold by 4.0 ps at FF (a release queue register into its SRAM) and the
  partition's hold by 3.3 ps at FF;
- the base partition's load match passes by 10.5 ps in the routing draw of four threads (fourth and sixth to
  ninth runs, the same partition each time) and failed by 11.0 ps in the fifth run's draw of ten
  threads;
- the final revision, not run again: setup -39.9 ps after 149 threshold swaps in the address array's load match
  (a 41 fF net behind a BUFx3 with 99.7 ps of wire delay at global route), 6 slew pins and 2 clock-pin slews;
  its plan's +9.0 ps was read with pin swaps that its swap list left out;
- the ECO's rerouting repair has not converged in any run (1,824 violations after its first pass on the top),
  so every ECO ran without it (`ECO_FULL=0`), and a hold miss with no cell to swap cannot be mended there;
- release 1.0 is not made and no release note is written.

CI (`make ci`) status: passed, 8 of 8 steps, in 6 min 22 s, on a clean clone of commit 4da03a8; the commit after it changes only this line.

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
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (1 h 41 min on four threads in the ninth release run and 1 h 25 min in the seventh, with the same routed database; 52 min on ten in the fifth; before commit 14db2f0 the route's thread count did not reach its session), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
