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
(final database of the fourth release run, described below). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The figures below come from the fourth release run, recorded in [runs/release_run.rst](runs/release_run.rst),
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv): one
`make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record` in a clean clone of commit 57f6a67 with an empty
`build/`, 2 h 28 min on this machine (15 cores, 48 GB). It built the base partition and the top from RTL to
GDS and views, signed off both levels and ran every own script; the final revision was left out. The top's
sign-off ran a second time in the same clone at commit 00d4164, which adds its hold row to
`signoff/pending` and builds nothing.

| level | verdict | open or failed |
|---|---|---|
| `checker_partition` (base) | **SIGNOFF PASS**, 27 passed | none: setup +10.5 ps at SS, hold +3.3 ps at FF |
| `fingerprint_checker` (base) | SIGNOFF OPEN, 27 passed (SIGNOFF FAIL in the `make signoff` run, before its row) | hold -3.2 ps at FF on 2 endpoints (partition 0's scan_in[7] and scan_in[6]), its row in signoff/pending taken out ahead of the fifth release run (90256b3), whose partition and global-route changes address it; setup +14.7 ps at SS, no slew miss |
| `checker_partition` (final revision) | SIGNOFF FAIL (second run) | setup -39.9 ps at SS (49 endpoints), 6 slew pins (worst 803.3 ps), 2 clock-pin slews (114.7 ps at TT) |
| `fingerprint_checker` (final revision) | SIGNOFF FAIL (second run) | the base top's slew pins, hold -1.1 ps at FF, the final partition's verdict |

Only the base partition is signed off. The top misses hold by 3.2 ps at FF on partition 0's scan inputs: the
top's global route mended them to 15.0 ps, and after routing the top's register tree (the port budgets'
reference) arrived 11.0 ps earlier at FF and partition 0's clock pin 2.8 ps later; the top's cells on that path
are at the slowest flavor already. (The run's record first gave a 12.0 ps move of the partition's view; the
views differ by 1.1 ps on that pin, see runs/release_run.rst.)
Flat timing of both routed levels passes the same paths. The final revision was not run again; its misses
cannot stand in `signoff/pending`, because both revisions' sign-off configurations name the same designs.

Own scripts, all passed in this run: flat timing (func setup +14.1 ps at SS, hold +4.2 ps at FF; shift hold
+9.6 ps at FF), the flat clock check (the partitions 5.2 ps at most off the top's mean at SS, 9.6 ps at TT,
14.8 ps at FF; flat skew 54.9 ps at FF against 77.4), four-state, the scan shift of every chain at both levels
with its failing case, the level report, both floorplan checks, the IR total and the base hand-off. The final
revision's hand-off and the pin comparison between the revisions were left out with the final revision.

What this run changed:
- The partition repairs its core inputs' setup 25 ps inside their budget and its scan inputs' hold 20 ps
  beyond it; the core load-valid input reaches its clock gate's enable through three hold buffers, not five.
- Both levels' global routes read their constraints on the global routes, so that the port budgets'
  reference register sits at the mean there (read on placement estimates, the top's was 46.6 ps late in a
  test run of its global route).
- The top's tree balances the partitions 12 ps ahead of its own registers, the drift that routing brought in
  the third run; the top's last hold mend may buffer a data pin back along the path; the ECO's swap plan
  takes drivers of pins near the slew limit one flavor faster.
- Found in this run: every partition route so far ran on four threads whatever its setting said, since
  `flow/platform.tcl` set the count from `THREADS`; commit 14db2f0 passes the route's count through.

## Targets and results

Figures come from the fourth release run unless the row names another run (the final revision's come from the second). Figures from the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps; top +14.7 ps; final partition -39.9 ps (second run) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.3 ps (FF); top -3.2 ps (FF, 2 endpoints, open); final top -1.1 ps (second run) | sign-off |
| flat timing of both levels | slack not negative | func setup +14.1 ps at SS, hold +4.2 ps at FF; shift hold +9.6 ps at FF | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 80.5 ps at SS, 61.1 ps at TT, 54.9 ps at FF (limit 77.4); the partitions at most 5.2, 9.6 and 14.8 ps off the mean | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,837 routed | sign-off; level report |
| partition utilization | 51% at the start, about 55% in the final revision | base 59.1% routed; final 62.2% (second run) | level report; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off (third pass, unchanged floorplan) |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.9% | level report |
| static IR drop | at most 3% per rail summed | 2.52% VDD, 2.47% VSS (top 1.87%, 1.83%) | IR total |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass; final partition 6 pins (803.3 ps) and 2 clock pins (114.7 ps, second run) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at every level; partition DRC and LVS pass; top LVS passes | sign-off |
| pins of both revisions | the same | 1,780 top pins and 571 partition pins the same (second run; not run in the fourth) | pin comparison |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The final revision's RTL, reference model and
bench changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed: the base partition (SIGNOFF PASS); one `make signoff` from a clean checkout for the base revision
(2 h 28 min); the top's setup and slew; flat timing and the flat clock check at every corner; the ECO's
threshold swaps, applied with every wire kept; the partition's timing models, corrected for the derates that
the model writer leaves out; the partitions' clock pins balanced against each other on the global routes;
the final partition's global route; both revisions' hand-off views and the pin comparison (second run).

Open, each with its figure in [signoff/pending](signoff/pending) where a row can stand:
- the top's hold at partition 0's scan inputs (-3.2 ps at FF on 2 endpoints), after three attempts: after routing
  the top's register tree arrives 11.0 ps earlier at FF and the partition's clock pin 2.8 ps later than on
  the global routes, against which the top mends hold, and a buffer after routing needs the rerouting repair of the ECO, which has not converged
  in any run (1,824 violations after its first pass on the top), so every ECO ran without it (`ECO_FULL=0`);
- the final revision, not run again: setup -39.9 ps after 149 threshold swaps in the address array's load match
  (a 41 fF net behind a BUFx3 with 99.7 ps of wire delay at global route), 6 slew pins and 2 clock-pin slews;
  its swap plan read +9.0 ps for -39.8 ps applied, cause not found;
- the ECO plan's slews at the partitions' pins (up to 2,062 ps) disagree with sign-off's, which finds none;
- release 1.0 is not made and no release note is written.

CI (`make ci`) status: passed, 8 of 8 steps in 6 min 22 s, on a clean clone of commit 2ac801e (the record of this run); the commit after it changes only this line, a line of the release run paragraph and a makefile comment.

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
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (1 h 31 min in the fourth release run, on four threads: before commit 14db2f0 the route's thread count did not reach its session), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
