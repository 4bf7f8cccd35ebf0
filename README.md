# Stord-SFC store-stream fingerprint checker

The store-stream fingerprint checker of a four-core processor, in ASAP7 at 1.067 GHz. Any two cores can be
paired for redundant execution. Each core has a hardened checker partition (`checker_partition`, placed four
times as `u_partition0` to `u_partition3`) that holds the core's retired stores in a window buffer, folds each
window into a CRC-32C fingerprint and forwards held data to the core's loads. The top level
(`fingerprint_checker`) compares the partners' fingerprints, releases or rolls back their windows, queues the
released stores and the cores' L2 reads in order, and writes them to the L2 fabric through two 128-bit ports.
Pairing, mismatch counts and the error interrupt are on APB3. The final revision adds each core's register
writes to the fingerprint in the same outline and pins.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

![routed top level](runs/fingerprint_checker_routed.png)

The routed top level from the ninth release run: four partitions (purple) under their cores and the 1.6 um
band of port buffers above them, the eight queue memories at the center, and the top's own cells in the south
channel and the west end. The partition's placed and routed pictures are in [runs/](runs/), with its cells
coloured by unit for the base ([runs/checker_partition_units.png](runs/checker_partition_units.png)) and the
final revision ([runs/checker_partition_final_units.png](runs/checker_partition_final_units.png)), where the
register fold sits in the north-east corner and the address array with its match logic fills the center.

## Targets and results

The base revision's figures come from the ninth release run, one
`make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record` in a clean clone of commit 09cbbce with an empty
`build/`. It took 2 h 36 min on one machine (15 cores, 48 GB) with the partition routed on four threads, and
it left the final revision out. The final revision's figures come from its first closure attempt (commit
ad77a5a's flow, built stage by stage in a clone on this machine and signed off with `signoff run`, not a
release run), recorded in [runs/final_revision.rst](runs/final_revision.rst). Where that attempt measured
nothing, the figure is the second release run's and names it. The release runs are recorded in
[runs/release_run.rst](runs/release_run.rst), and the ninth run's step list and sign-off figures are in
[runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv). Figures that rest
on the SRAMs' typical-only views are estimates.

| target | specification | base, ninth release run | final revision, first closure attempt | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 27 passed; top **SIGNOFF PASS**, 28 passed | partition SIGNOFF FAIL, 27 passed, failed clocks (port register skew) and record; top SIGNOFF FAIL, 27 passed, failed slack, levels (the partition's verdict) and record | `signoff run` |
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps, top +11.5 ps | partition +11.5 ps; top -30.2 ps (partition 0's scan inputs, 27 endpoints) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.3 ps and top +4.0 ps, both at FF | partition +7.2 ps at FF; top -9.1 ps at FF (partition 0's load address inputs, 5 endpoints) | sign-off |
| flat timing of both levels | slack not negative | func setup +11.5 ps at SS, hold +4.0 ps at FF; shift hold +4.0 ps at FF | not measured | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew (57.4 ps) + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 72.8 ps at SS, 61.9 ps at TT, 55.8 ps at FF (limit 77.4); the partitions at most 5.3 ps (SS), 6.0 ps (TT) and 11.4 ps (FF) off the mean | not measured | flat clock |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,837 routed | the same outline; 18,492 cells synthesized, 22,587 placed | sign-off; level report |
| partition utilization, cells and SRAMs over the core | 51% in the base and 54.2% (about 55%) in the final revision, from synthesis | 50.9% at the floorplan (third full pass); 59.1% routed | 54.1% at the floorplan (third full pass); routed not measured, since the level report reads the base only | floorplan; level report |
| partition utilization routed, other measures | no target of its own | 59.6% at sign-off; the ECO report's figure not recorded | 62.2% at sign-off, the same measure as the base's 59.6% | sign-off; final ECO |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 (third full pass, floorplan unchanged since) | the same | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | the same | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.7% | not measured | level report |
| static IR drop | at most 3% per rail summed | 2.39% VDD, 2.62% VSS (top 1.74% and 1.97% of its 2%, partition 0.64% and 0.65% of its 1%) | partition 0.78% of its 1%; top passes | IR total; sign-off |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass, the partitions' pins included (worst 312 ps at SS, top) | partition and top pass (no slew or clock-pin slew; the second release run had 6 slew pins and 2 clock pins in the partition) | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at both levels; partition DRC and LVS pass; top LVS passes | partition 0 router violations, DRC and LVS pass; top DRC and LVS pass | sign-off |
| pins of both revisions | the same | not run (final revision left out) | the frozen check passes at both levels (ports, pins, pin order and outline the base's); `make pin-compare` last ran in the second release run | pin comparison |

## Status

A level counts as signed off only when the installed `signoff` command reports SIGNOFF PASS for it. The RTL
is frozen at commit a8a5c2e (the specification's RTL freeze section). A later RTL change names its reason
from a report, a review or a failing test in its commit. The final revision's RTL, reference model and bench
changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed:
- both levels of the base revision, SIGNOFF PASS in the ninth release run, with every own script passing in
  the same `make signoff`, each with its failing case where it has one
- one `make signoff` from a clean checkout for the base revision
- the flat clock offset at SS, the top's setup, hold, slew and IR drop at every corner with the partitions'
  pins included, and flat timing at every corner
- the ECO's threshold swaps, applied with every wire kept, and its plan kept free of the resizer's pin swaps
- the partition's timing models, corrected for the derates that the model writer leaves out and carrying its
  slew limit
- the final partition's global route, both revisions' hand-off views and the pin comparison (second release
  run)
- the final partition's load match, slew and clock-pin slew: in the first closure attempt its setup reads
  +11.5 ps at SS and hold +7.2 ps at FF at sign-off, with no slew or clock-pin slew, and its shift paths take
  206 hold buffers where they took 802
- the final top's frozen check, which passes now that the final partition's views differ from the base's

Open:
- thin margins at sign-off: the top's VSS drop passes by 0.03% (1.97% of 2%, at a row segment between two
  queue SRAMs), the top's hold by 4.0 ps at FF (a release queue register into its SRAM) and the partition's
  hold by 3.3 ps at FF
- the base partition's load match passes by 10.5 ps when the partition is routed on four threads, and it
  failed by 11.0 ps in the fifth release run, routed on ten
- the final revision is not signed off (first of its three closure attempts, not a release run). Its
  partition misses only the port registers' clock skew, where the load address copies sit 48.7 ps from the
  port registers' mean against 46.85 ps (a row in `signoff/pending` under `checker_partition_final`), and the
  record of the second run's figures. Its top misses setup by 30.2 ps on partition 0's scan inputs, where the
  partition's view now asks 65 ps of setup (the restitched chains' first links are the likely cause, not yet
  read), and hold by 9.1 ps at FF on partition 0's load address inputs, whose hold repair inside the
  partition stopped 24 ps short of its margin at global route
- the ECO's rerouting repair has not converged in any run, so every ECO runs without it (`ECO_FULL=0`), and a
  hold miss with no cell to swap cannot be mended there. Its causes are found ([runs/eco_reroute.rst](runs/eco_reroute.rst)):
  the clock nets' non-default rules, read back without their pin stubs' taper, give markers all over the
  block, and DRT-1231 comes from tile boundaries that cut a pin's M2 shape. With both dealt with, a scratch
  session routed a buffer edit on the base partition clean in 608 s, but the flow's ECO stage does not run
  that sequence yet
- no release run since the ninth: the current commit's flow changes for the final revision are switched on
  for it alone (`flow/final.mk`), so the base should build as in the ninth run, but no run has shown it
- release 1.0 is not made and no release note is written

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, the partition flow through placement with its checks, the top through placement with its checks, and the early sign-off of both levels |
| `make checker_partition-place`, `make top-place` | the flow of one level up to a placed database, in `build/LEVEL/` |
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route, timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases, both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make unit-pictures` | the pictures of both revisions' final partitions with their cells coloured by unit, from `build/` into `runs/` |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.

## Tools

The project needs the machine's installed tools: `signoff` (the project's sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with pytest, and the ASAP7
kit with its OpenROAD flow platform files in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur` and a C compiler.

CI (`make ci`) status: passed, 8 of 8 steps, in about 8 minutes, on a clean clone of commit 6e794ba; the commits after it change only the README and run records in `runs/`.
