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

The routed top level of the release 1.2 run: four partitions (purple) under their cores and the 1.6 um
band of port buffers above them, the eight queue memories at the center, and the top's own cells in the south
channel and the west end. The partition's placed and routed pictures of earlier runs are in [runs/](runs/),
and its cells coloured by unit in the release 1.2 run for the base ([runs/checker_partition_units.png](runs/checker_partition_units.png)) and the
final revision ([runs/checker_partition_final_units.png](runs/checker_partition_final_units.png)), where the
register fold sits in the north-east corner and the address array with its match logic fills the center.

## Targets and results

Release 1.2's layout and every figure below come from commit c78a4d3; later commits change documents, run
records and the pending list only. The figures come from the release 1.2 run, one run of both revisions in a clean clone with an empty `build/` that took
3 h 59 min on one machine (15 cores, 48 GB) with the partitions routed on four threads. It was made in three
steps in that clone: the partitions from commit 0ee67d9, whose partition inputs are the release's, the top
from commit 567b3d3, and then `make signoff SIGNOFF_FLAGS=--record` of commit 47b6bb8, which found every
stage built and ran the tops' ECOs, the sign-off runs, the project's scripts, the hand-offs and the pin
comparison. The final top's sign-off was run again from commit c78a4d3 after its pending rows changed. The run
and its stage times are recorded in [runs/release_run.rst](runs/release_run.rst), its step list and sign-off
figures in [runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv), the RTL
repairs that it carries in [runs/rtl_repairs.rst](runs/rtl_repairs.rst), the final revision's earlier closure
attempts in [runs/final_revision.rst](runs/final_revision.rst), and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Figures that rest on the SRAMs' typical-only views are
estimates.

| target | specification | base revision | final revision | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 27 passed; top **SIGNOFF PASS**, 28 passed | partition **SIGNOFF PASS**, 28 passed; top **not signed off**: SIGNOFF OPEN, 28 passed, open slack (in `signoff/pending`) | `signoff run` |
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps, top +11.0 ps | partition +10.7 ps; top -17.6 ps (28 core input endpoints of the four partitions, the worst `core0_store_data[42]`) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.1 ps and top +5.2 ps, both at FF | partition +11.9 ps and top +2.2 ps, both at FF | sign-off |
| flat timing of both levels | slack not negative | func setup +8.7 ps at SS, hold +4.3 ps at FF; shift hold +5.2 ps at FF | func setup **-11.1 ps** at SS (8 endpoints, the same paths as the top's miss), hold +3.1 ps at FF; shift hold +5.2 ps at FF | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | passes at SS, TT and FF: flat skew 78.1, 56.5 and 51.3 ps; the partitions' means 6.8 ps ahead of the top's to 0.3 ps behind it at SS | passes at SS, TT and FF: flat skew 87.0, 65.9 and 61.9 ps | flat clock |
| port register clock skew | 5% of the period (46.85 ps) from the port registers' mean | partition 40.3 ps, top 15.3 ps at SS | partition 39.8 ps at SS | sign-off |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,838 routed | the same outline; 18,492 cells synthesized, 22,587 routed | sign-off; level report |
| partition utilization, cells and SRAMs over the core | 51% in the base and 54.2% (about 55%) in the final revision, from synthesis | 50.9% at the floorplan; 59.1% routed | 54.1% at the floorplan; 61.6% routed | floorplan (third full pass); level report |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | the same | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | the same | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.1% | partition 1.1%, top 7.1% | level report |
| static IR drop | at most 3% per rail summed | 2.37% VDD, 2.34% VSS (top 1.73% and 1.69% of its 2%, partition 0.64% and 0.65% of its 1%) | partition 0.78% and 0.69% of its 1% | IR total; sign-off |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass, the partitions' pins included | partition and top pass, the partitions' pins included | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at both levels; DRC and LVS pass at both levels | the same | sign-off |
| scan and four-state | a scan shift through every chain; no control output unknown after reset | 8 partition chains of 498 to 499 flops, top chains of 2,441 to 2,447 flops and 132 shift; four-state passes | 8 restitched partition chains of 548 to 549 flops, top chains of 2,641 to 2,647 and 132 shift; four-state passes | scan shift; four-state |
| pins of both revisions | the same | the same ports, pins, pin order files and partition abstract (`make pin-compare` passed) | the same | pin comparison |

The final top's setup miss is read against the final partition's timing views, and the flat timing of both
levels' routed netlists finds the same paths failing, so it lies in the layout.

## Status

A level counts as signed off only when the installed `signoff` command reports SIGNOFF PASS for it. The RTL
was frozen at commit a8a5c2e (the specification's RTL freeze section). A later RTL change names its reason
from a report, a review or a failing test in its commit, as the repairs of commit 567b3d3 do. The final
revision's RTL, reference model and bench changes are patches in `eco/` that `make final-sources` applies to a
copy.

Closed:
- four faults of the RTL at the top's ports, each with a test that fails on the RTL before the repair and
  passes after it (runs/rtl_repairs.rst): a pairing change that never completed while the partner ahead was
  held in mid-window (the `pairing` run, and the Murphi protocol model, which deadlocks with the old resume
  rule), requests from before a short `rst_n` pulse that reached L2 (the `resets` run), a mismatch counted
  soon after a fabric reset that set no interrupt (the `mismatch` run), and the `rst_n` pin acting on the APB
  side's status registers between `apb_clk` edges (`make test-apb-reset`); the reset crossing's waivers name
  the registers they cover
- the base revision, both levels SIGNOFF PASS in the release 1.2 run, with every own script of the base
  revision passing in the same `make signoff`, each with its failing case where it has one
- the final partition, SIGNOFF PASS in the release 1.2 run (28 passed, its frozen check among them)
- the final revision's scan shift of both levels (the partition's chains restitched in clock-leaf order) and
  its four-state run, now part of `make signoff`, and its flat clock and level report, all passing
- the final top's hold, +2.2 ps at FF in the release 1.2 layout, so its hold rows left `signoff/pending`
- the ECO's repair that routes (`ECO_FULL=1`) at every level: all four ECOs applied it and routed clean in the
  release 1.2 run
- the partition's timing models, corrected for the derates that the model writer leaves out and carrying its
  slew limit

Open, each in `signoff/pending` with its figure where sign-off or an own script judges it:
- the final revision is not signed off: its top misses setup by 17.6 ps at SS on 28 core input endpoints of
  the four partitions, the worst `core0_store_data[42]` into partition 0, where the final partition's view asks
  103 ps of setup behind the fixed port buffer band; the final revision's flat timing fails on the same paths
  by 11.1 ps. Three closure attempts were made on the earlier layout (best -5.8 ps in release 1.1), none on
  this one. Its hand-off views are built from the release 1.2 run's databases
- design review R29: a pair whose windows mismatch in every window never completes a pairing change (STATUS
  bit 0 stays set until `rst_n`). The hand-run bench test `review_livelock` fails on the repaired RTL and on
  the RTL before it; it is not in the sign-off bench. R30 to R32 (a mute store after a dissolve, PAIRING after
  an APB reset during a change, a register write carried across a restart in the final revision) are open
  findings with proposed fixes; R30 did not show in 216 hand-run trials
- thin margins at sign-off: the partition's hold by 3.1 ps at FF, the top's mutants at 27 of 30 and 15 of
  20 in control logic (bars 26 and 14), and the base partition's load match, which passes by 10.5 ps when
  routed on four threads and failed by 11.0 ps in the fifth release run, routed on ten
- the ECO's reroute routes 114 to 209 nets of each level without their non-default rule (its log's `nets
  routed without their non-default rule`), and sign-off's routing check holds nets with a rule to the LEF's
  spacing; every level passes, but the effect on those nets was not measured
- the shift paths' hold margin inside the partition and a density screen over the address array's band were
  not tried
- `flow/top/net_names.tcl` renamed the clock nets of the first full pass's top database (commit bbd4ef2). The
  present flow names its nets apart from its cells, so the script is kept in the tree and no build or CI step
  runs it

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: the model tests, the four-state run, the unit bench of the APB registers against `rst_n` (`make test-apb-reset`), the bench, coverage and mutants at both levels, the partition flow through placement with its checks and early sign-off, the top's synthesis with its early sign-off on the synthesized netlist, and the top floorplan check's failing cases (the top is placed only in `make signoff`) |
| `make checker_partition-place`, `make top-place` | the flow of one level up to a placed database, in `build/LEVEL/` |
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route, timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top: placed, clocked and routed against the partition's global-route views (`PARTITION_VIEWS`), its ECO and GDS against the routed ones (`PARTITION_FINAL_VIEWS`) |
| `make final-sources`, `make final` | the final revision's patched sources, and both levels of the final revision built in the base revision's databases |
| `make signoff` | both revisions of every level to GDS (the top routed beside the partition), all four `signoff run`s (`SIGNOFF_FLAGS=--record` records them), the project's own scripts with their failing cases (the four-state run, the scan shift of both levels, the flat timing, the routed flat clock and the level report, each for both revisions), both hand-offs and the pin comparison, with each stage's wall time in `build/checks/signoff_steps.txt`; `SIGNOFF_REVISIONS=base` leaves the final revision's steps out (listed as SKIP); outside CI, hours |
| `make four-state`, `make scan-partition`, `make scan-top`, `make flat-timing`, `make flat-clock-routed`, `make level-report` (each with `REVISION=final` for the final revision) | the four-state RTL simulation; the scan shift through every chain of the partition and of the top with its partitions; both levels' signoff netlists and SPEF timed flat (setup and hold, func and shift, SS and FF); the flat clock skew and the partitions' offsets from the top's mean (SS, TT, FF); utilization, channels, SLVT share and core pin order of both levels |
| `make handoff REVISION=base` or `final` | the views handed to chip integration, with the pin order files; `make pin-compare` compares the revisions' pins |
| `make unit-pictures` | the pictures of both revisions' final partitions with their cells coloured by unit, from `build/` into `runs/` |
| `make test-eco-route` | the ECO's repair that routes, on the routed base partition: 20 buffers must route clean, and a net left open or a route cut short must fail it (about 45 minutes) |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.

## Tools

The project needs the machine's installed tools: `signoff` (the project's sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with pytest, and the ASAP7
kit with its OpenROAD flow platform files in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur` and a C compiler.

CI (`make ci`) status: passed, 9 of 9 steps, in 5 min 21 s, on a clean clone of commit 31ca9d9 with an empty `HOME`; the commits after it change only the README.
