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

The routed base top level of the release 1.4 run: four partitions (purple) under their cores and the 1.6 um
band of port buffers above them, the eight queue memories at the center, and the top's own cells in the south
channel and the west end. The partition's placed and routed pictures of earlier runs are in [runs/](runs/),
and its cells coloured by unit in the release 1.4 run for the base
([runs/checker_partition_units.png](runs/checker_partition_units.png)) and the final revision
([runs/checker_partition_final_units.png](runs/checker_partition_final_units.png)), where the register fold
sits in the north-east corner and the address array with its match logic fills the center.

## Targets and results

Release 1.4's layout and every figure below come from commit a74101f; later commits change the documents,
run records and the pending list only, and no stage input of the layout. The figures come from the release
1.4 run, one run of both revisions in a clean clone with an empty `build/` on one machine (15 cores, 48 GB)
with the partitions routed on four threads: the partitions and the top built up to their detailed routes
from commit 8a437f2, then `make signoff SIGNOFF_FLAGS=--record` of commit a74101f, which ran the four ECOs on
their changed inputs and found every earlier stage built. The final
partition's and final top's sign-off runs were run again from commit 1e00a05 once their pending rows were
written. The run is recorded in [runs/release_run.rst](runs/release_run.rst), its step list and sign-off
figures in [runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv), the RTL
repairs in [runs/rtl_repairs.rst](runs/rtl_repairs.rst), the final revision's closure attempts in
[runs/final_revision.rst](runs/final_revision.rst), and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Figures that rest on the SRAMs' typical-only views are
estimates.

| target | specification | base revision | final revision | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 27 passed; top **SIGNOFF PASS**, 28 passed | **not signed off**: partition SIGNOFF OPEN, 27 passed, clocks open; top SIGNOFF OPEN, 27 passed, slack and levels open (in `signoff/pending`) | `signoff run` |
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.4 ps, top +11.5 ps | partition +12.7 ps, top +0.4 ps | sign-off |
| hold at SS, TT and FF | slack not negative | partition +4.1 ps and top +2.7 ps, both at FF | partition +3.5 ps; top **-20.6 ps** at FF (160 core input endpoints, the worst `core0_load_address[4]`) | sign-off |
| flat timing of both levels | slack not negative | func setup +7.2 ps at SS, hold +3.0 ps at FF; shift hold +5.3 ps at FF | func setup **-7.3 ps** at SS (4 endpoints), hold **-10.7 ps** at FF (5); shift hold **-9.3 ps** at FF (4) | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | passes: the partitions' means 3.4 ps ahead to 1.2 ps behind the top's at SS, 2.9 to 11.3 ps behind at TT, 3.4 to 17.6 ps behind at FF; flat skew 71.8, 61.9 and 60.6 ps | **fails at TT and FF**: partition 0 15.1 ps behind at TT and **21.8 ps** at FF; SS passes (0.7 ps ahead to 3.9 ps behind) | flat clock |
| port register clock skew | 5% of the period (46.85 ps) from the port registers' mean | partition 41.4 ps, top 22.7 ps at SS | partition **63.6 ps** at SS (9 load address copies), top 22.7 ps | sign-off |
| clock slew | 60 ps on clock pins | passes at both levels | passes at both levels | sign-off |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,809 cells synthesized, 22,148 routed | the same outline; 18,408 cells synthesized, 23,565 routed | sign-off; level report |
| partition utilization, cells and SRAMs over the core | 51% in the base and 54.2% (about 55%) in the final revision, from synthesis | 58.3% routed | 62.7% routed | level report |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | the same | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | the same | RTL |
| SLVT share | at most 28% at each level | partition 1.7%, top 6.3% | partition 1.9%, top 6.2% | level report |
| static IR drop | at most 3% per rail summed | passes (top 1.75% VDD and 1.98% VSS of its 2%, partition 0.57% and 0.57% of its 1%) | partition 0.66% and 0.80% of its 1% | IR total; sign-off |
| routing | no router violation, DRC and LVS clean | DRC and LVS pass at both levels | the same | sign-off |
| scan and four-state | a scan shift through every chain; no control output unknown after reset | scan shift and four-state pass | scan shift and four-state pass | scan shift; four-state |
| pins of both revisions | the same | the same ports, pins, pin order files and partition abstract (`make pin-compare` passed) | the same | pin comparison |
| top mutants | at least 85% of all and 70% of control-logic mutants caught | 27 of 30 and 16 of 20 (CI run of commit 0c7e320) | the same top RTL | sign-off mutants |

## Status

A level counts as signed off only when the installed `signoff` command reports SIGNOFF PASS for it. The RTL
was frozen at commit a8a5c2e (the specification's RTL freeze section). A later RTL change names its reason
from a report, a review or a failing test in its commit, as the repairs of commits 567b3d3 and 8513d83 do. The
final revision's RTL, reference model and bench changes are patches in `eco/` that `make final-sources`
applies to a copy.

Closed:
- an interrupt lost after a short fabric reset: the first exchange after an `rst_n` assertion could complete
  on the APB side's acknowledge of the request from before it, which loaded the old count into the APB copies.
  The APB side now raises `exchange_ready` three `apb_clk` edges after it has seen the reset, and the fabric
  raises its first request only then (commit 8513d83). The `resets` run repeats the case 64 times and fails on
  the RTL before the repair; the time to ready is in the integration notes, Resets
- design review R29: a pairing change on a pair that mismatches in every window never completed. A rollback
  now clears the resume target and restarts the top's settle time (specification, Pairing change, step 2); the
  `pairing` run dissolves such a pair in 96 trials and fails on the RTL before the repair. The changed rules
  were reviewed (design review R34 to R36): the fence's crossing now has its constraint, and the `pairing` and
  `fabric_reset` runs and the partition bench follow the new rules. The Python and Murphi models follow them
- the four RTL repairs of release 1.2 at the top's ports, each with its test (runs/rtl_repairs.rst)
- the base revision's partition and top, SIGNOFF PASS in the release 1.4 run, with its flat timing, routed
  flat clock at every corner, scan shift, four-state run, level report, IR total and hand-off passing in the
  same `make signoff`. The flat clock had failed at SS in release 1.3 (partitions 10.2 to 13.2 ps ahead of the
  top's mean); the top's tree now puts them 6 ps ahead of its registers at SS in place of 12 ps, and they
  came out 3.4 ps ahead to 1.2 ps behind
- the final top's setup: +0.4 ps at SS in the release 1.4 run, the first final top on the present RTL to meet
  it (-32.6 ps in release 1.3), with the final partition's ECO taking its core inputs' kit hold buffers to
  faster flavors where hold had room (runs/final_revision.rst); the final partition's clock slew passes again

Open, each in `signoff/pending` with its figure:
- the final revision is not signed off. Its top misses hold by 20.6 ps at FF on 160 core input endpoints
  (127 into partition 0), its flat timing fails (setup -7.3 ps, hold -10.7 ps, shift hold -9.3 ps), its
  routed flat clock fails at TT and FF (partition 0 15.1 and 21.8 ps behind the top's mean), and its partition
  fails sign-off's port register skew (63.6 ps against 46.85 ps). Two causes meet there: in the final
  partition, the load address copies of one leaf (`g_load[3]`) arrive 64 ps after the port registers' mean at
  SS, since global routing made their branch of the register tree slow, and its core inputs keep hold only to
  the flow's budget; and the top's tree, which the frozen final top shares with the base and which now puts
  the partitions 6 ps ahead of its registers at SS in place of 12 ps, clocks partition 0 latest at FF. This is the fourth attempt; release 1.2 passed the final top's hold and
  partition sign-off with -17.6 ps of setup on RTL before the present repairs. What was not tried is in
  runs/final_revision.rst. The final hand-off is built from the release 1.4 run's databases
- design review R30 to R32 (a mute store after a dissolve, PAIRING after an APB reset during a change, a
  register write carried across a restart in the final revision) are open findings with proposed fixes; R30
  did not show in 216 hand-run trials
- the time to ready after `rst_n` is `clk` edge 80 to 92 after the release (integration notes, Resets; design
  review R36); no requirement bounds it
- thin margins at sign-off: the top's VSS drop at 1.98% of its 2%, the base top's hold at 2.7 ps and the
  partition's at 4.1 ps at FF, the final top's setup at 0.4 ps, and the top's mutants at 27 of 30 (bar 26)
- the ECO's reroute routes nets of each level without their non-default rule, and the effect on those nets
  was not measured; the shift paths' hold margin inside the partition and a density screen over the address
  array's band were not tried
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

CI (`make ci`) status: passed, 9 of 9 steps, in 5 min 23 s, on a clean clone of commit e49e747 with an empty `HOME`; the commits after it change only the README.
