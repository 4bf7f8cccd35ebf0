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
(final database of the third pass, described under Targets and results). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Release run

The latest figures come from one `make signoff SIGNOFF_FLAGS=--record` of commit 2ffcf30 from a clean clone
(5 h 43 min), recorded in [runs/release_run.rst](runs/release_run.rst), [runs/signoff_steps.txt](runs/signoff_steps.txt)
and [runs/signoff.csv](runs/signoff.csv). Where they differ from the table below, which is the third pass's, this
run's figures stand. Nothing is signed off:

- `checker_partition`: SIGNOFF FAIL, 26 passed, failed only on setup (-43.0 ps at SS, 15 endpoints): its ECO ran
  out of its 40-minute limit and was not applied. The RTL proof and equivalence now pass. Detailed route
  5,649 s on seven threads, 0 violations.
- `fingerprint_checker`: SIGNOFF FAIL, 25 passed; hold now passes at every corner, so its pending hold row
  (removed after the run) failed the slack item; open: 15 slew pins at SS (worst 380 ps) and the partition's
  verdict. Its ECO also ran out of its limit.
- Own scripts: every one passes except flat timing (setup -38.7 ps at SS, hold -4.3 ps at FF); the flat clock
  check now passes at every corner. The base hand-off builds.
- Final revision: its partition's global route overflowed (71), so its sign-offs, hand-off and the pin
  comparison fail. After the run, allowing the kit's hold buffers in its hold repair (committed after 2ffcf30,
  final revision only) gave a global route with no overflow; its detailed route and everything after it were
  not run.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst) and
[runs/closure_pass.rst](runs/closure_pass.rst). "Sign-off" is the full `signoff run --record` of each level (no
`--only`) on the third full pass, on the RTL of commit a8a5c2e. The partition was built from synthesis to detailed
routing with the flow of commit 5a222aa, the top was placed, clocked and routed against the partition's
global-route views with the flow of commit 2bd6dab and a working copy of the tree script that c4e1914 committed
in its final form, and both routed databases were filled without their timing ECO, which was stopped for time
(below). `make signoff` was not run as a whole: its steps ran one by one as described in the run record. "CI" is
the run of `make ci` on a clean clone of the commit that the Status section names. Figures from the SRAMs'
typical-only views are estimates. The final revision is not yet built past global routing, so every figure below
is the base revision's unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition -1.2 ps (1 endpoint, the load match); top +0.5 ps | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.9 ps (FF); top -19.3 ps (FF, 93 endpoints), -5.0 ps (TT, 7) | sign-off |
| flat timing of both levels | slack not negative | setup +0.5 ps; hold +7.1 ps at SS, -19.3 ps at FF (99 endpoints, the top's own misses) and -5.3 ps in shift at FF | flat timing |
| flat clock skew and offset | partition's own skew + 25 ps at SS, partitions within 10 ps of the top's mean | flat skew 65.3 ps at SS (partition's own 43 ps), 50.4 ps at TT, 50.1 ps at FF; partitions 1 to 3 sit 15.9 to 20.6 ps before the top's mean at SS (fails), within limits at TT and FF | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench at both levels |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,829 cells synthesized, 22,430 placed and routed | sign-off |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| partition utilization | 51% at the start | 50.9% at the floorplan, 59.1% routed | floorplan check; sign-off |
| channels between partitions | at most 10 um | 5.99 to 6.37 um | level report |
| SLVT share | at most 28% at each level | partition 1.8%, top 9.0% (with the 1,412 SLVT port buffers) | level report |
| clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | partition 21.1 ps, slew 33.2 ps; top 29.3 ps, slew 23.1 ps; register skew 50.2 ps at SS (156 ps before) | sign-off clocks |
| static IR drop | at most 3% per rail (2% top, 1% partition) | partition 0.58%; top 1.92% (VDD), 1.84% (VSS); both added 2.48% and 2.43% | sign-off; IR total |
| routing | no router violation, DRC and LVS clean | partition 0, DRC 0, LVS passes; top 0, DRC 0, LVS passes | sign-off |
| coverage | 90% of lines and branches | partition 99.6% and 98.2%, top 99.6% and 99.0% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30; top 28 of 30 (24 before this pass) | sign-off |
| final revision, partition | about 55% in the frozen outline, every target above | 54.1% at the floorplan, 57.5% placed; setup -486.8 ps at global route (open, see Status) | final floorplan check; final global route |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The third pass changed the flow, the
floorplans and the benches, not the RTL. The final revision's RTL, reference model and bench changes are
patches in `eco/` that `make final-sources` applies to a copy.

Nothing is signed off. The partition's third-pass run ends SIGNOFF FAIL with 26 checks passed: setup misses by
1.2 ps on one endpoint (open), and the RTL proof leaves three `u_window_control` registers unpaired and 16
macro inputs undecided. The same signoff proves the second pass's routed netlist of the same synthesis, so the
pairing breaks on what this pass's repairs changed around those registers (listed, exact cause not found).
The top's run ends SIGNOFF OPEN with 26 checks passed; open: slack (hold -19.3 ps at FF on 93 endpoints, -5.0 ps at TT), electrical (24 slew pins at SS, worst 466.9 ps on channel register outputs into partition 3) and levels (the partition's run). Only SIGNOFF PASS at every level would sign them off.

Closed by the third pass:
- the partition outline, frozen in the flow at 1,870 sites by 279 rows (7,798.4 um²), and its edge pins off
  every M5 strap's track, judged by the floorplan check for every pin;
- the partition's slew (10 pins over 320 ps before) and hold (-6.8 ps at FF before), by repair margins taken
  from the second pass's measured gap and a step that buffers the endpoints that hold repair leaves;
- the top's abutted core ports: a band of 1,412 port buffers of the top's own, so sign-off finds parasitics
  on every net and a buffer at every port, and its floorplan check judges the band (and fails on a bad one);
- the top's scan order (P0, P1, P2, P3, then the top's own flops), so the top's equivalence and RTL proofs
  pass, and every chain still shifts in simulation of the routed netlists at both levels;
- the top's register tree, a local tree per register region on its own trunk branch with the partitions
  matched to the top's mean: skew 50.2 ps at SS routed (156 ps before), top setup +0.5 ps (-11.9 ps before),
  clock-pin slew within 60 ps;
- the top's mutants, 28 of 30 (24 before), and a flat clock check of both levels;
- the partition's detailed route, 1 h 37 min (2 h 10 min before), with a violation report after every pass.

Open, each with its figure in [signoff/pending](signoff/pending):
- the timing ECO: the cause of the second pass's DRT-1231 was found (the router rerouted every net to which
  incremental global routing gave new guides) and fixed, but on this pass the ECO's router needed 35 minutes
  for two passes over 1,009 nets and then stopped with DRT-1231 on another kept net, so both levels were
  filled without it; the partition's -1.2 ps and the top's hold (-19.3 ps at FF on 93 endpoints) and 24 slew
  pins are what it would repair;
- the partition's detailed-route violations, 69% of them in the address array's match logic, where pin and
  wire demand, not cell area, is high (padding there is the next change, not yet run);
- the partition's RTL proof, above;
- the final revision: its RTL, model and bench patches pass (43 model tests, 11 partition and 18 top runs,
  store rate 0.9885 with register writes, mutants 28 of 30 at both levels, in a patched copy), and its
  partition is placed in the frozen outline at 54.1% at the floorplan, but at global route it misses setup
  by 486.8 ps behind chains of hold buffers on the core inputs and a clock spread of 107 ps, not yet
  investigated; its routing, top ECO, hand-off and sign-off were not run;
- stored-bit faults cannot be injected into the SRAM models by the bench (sign-off refuses a bench that reaches
  inside the design), so the two SECDED mutants survive and ECC correction is exercised only by the design's
  own runs;
- `make signoff` was not run as a whole.

The project's own scripts on the third pass: four-state, scan shift of the routed netlists at both levels (eight partition chains, nine top chains in the new order) and its failing case, the level report and its failing case, the partition floorplan check and both its failing cases, the top floorplan check on the final database and both its failing cases, the IR total (2.48% VDD, 2.43% VSS) and its failing case, the hand-off of the base revision and the pin comparison's failing case pass; flat timing fails on the top's hold at FF (its failing case passes); the flat clock check fails at SS on the partitions' offset from the top's mean (its failing case passes). `make pin-compare` needs the final revision's hand-off and was not run.

CI (`make ci`) passed, 8 of 8 steps in about 9 minutes, on a clean clone of commit d754f60; the commit after it changed only the README.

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
