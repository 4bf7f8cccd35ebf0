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

The routed top level from the ninth release run, which the release 1.0 and 1.1 runs rebuilt with the same figures: four partitions (purple) under their cores and the 1.6 um
band of port buffers above them, the eight queue memories at the center, and the top's own cells in the south
channel and the west end. The partition's placed and routed pictures are in [runs/](runs/), with its cells
coloured by unit for the base ([runs/checker_partition_units.png](runs/checker_partition_units.png)) and the
final revision ([runs/checker_partition_final_units.png](runs/checker_partition_final_units.png)), where the
register fold sits in the north-east corner and the address array with its match logic fills the center.

## Targets and results

Release 1.1 is commit a2ab275. Its figures come from the release 1.1 run, one `make signoff
SIGNOFF_FLAGS=--record` of both revisions in a clean clone of that commit with an empty `build/`, which took
3 h 36 min on one machine (15 cores, 48 GB) with the partitions routed on four threads. The run and its
stage times are recorded in [runs/release_run.rst](runs/release_run.rst), its step list and sign-off figures
in [runs/signoff_steps.txt](runs/signoff_steps.txt) and [runs/signoff.csv](runs/signoff.csv), the final
revision's closure attempts in [runs/final_revision.rst](runs/final_revision.rst), and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). The final revision's flat timing, flat clock and level report
were not part of that `make signoff` (commit a2ab275 ran them for the base only): they come from `make
flat-timing`, `make flat-clock-routed` and `make level-report`, each with `REVISION=final`, of commit ac6a4d2
run on the release 1.1 run's build. A release 1.2 run of commit ea83393, with the repair that routes at
every level, was stopped after 5 h 43 min with neither top judged, and its figures do not enter the
table (runs/release_run.rst). The top's picture is the ninth release run's, whose base top the release
runs rebuilt with the same figures. Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | base revision | final revision | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 27 passed; top **SIGNOFF PASS**, 28 passed | partition **SIGNOFF PASS**, 28 passed; top **not signed off**: SIGNOFF OPEN, 27 passed, open slack (in `signoff/pending`) and frozen (its start changed after the run; it passes with the new start on the same build) | `signoff run` |
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +10.5 ps, top +11.5 ps | partition +10.7 ps; top -5.8 ps (partition 0's core store address inputs, 18 endpoints) | sign-off |
| hold at SS, TT and FF | slack not negative | partition +3.3 ps and top +4.0 ps, both at FF | partition +11.9 ps at FF; top -0.8 ps at FF (partition 0's `core_load_address[30]`, 1 endpoint, func and shift) | sign-off |
| flat timing of both levels | slack not negative | func setup +11.5 ps at SS, hold +4.0 ps at FF; shift hold +4.0 ps at FF | func setup +2.0 ps at SS, hold +0.4 ps at FF; shift hold +4.0 ps at FF | flat timing |
| flat clock skew and offset | at FF, the partitions' own skew + 20 ps; each partition's mean within 10 ps (SS), 15 ps (TT), 20 ps (FF) of the top's | flat skew 72.8 ps at SS, 61.9 ps at TT, 55.8 ps at FF (limit 77.4); the partitions 3.4 to 5.3 ps ahead of the top's mean at SS | passes at SS, TT and FF: flat skew 81.7, 71.3 and 66.3 ps; the partitions 5.1 to 7.0 ps ahead of the top's mean at SS | flat clock |
| port register clock skew | 5% of the period (46.85 ps) from the port registers' mean | partition 40.3 ps at SS | partition 39.8 ps at SS | sign-off |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | 0.9885 | sign-off bench |
| partition size | the frozen outline, 7,700 to 7,800 um² | 7,798.4 um²; 16,784 cells synthesized, 22,837 routed | the same outline; 18,492 cells synthesized, 22,587 routed | sign-off; level report |
| partition utilization, cells and SRAMs over the core | 51% in the base and 54.2% (about 55%) in the final revision, from synthesis | 50.9% at the floorplan; 59.6% routed | 54.1% at the floorplan; 62.1% routed | floorplan (third full pass); sign-off |
| top outline | at most 51,300 um², about 5:1 | 519.372 by 97.470 um, 50,623 um², 5.33:1 | the same | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | the same | RTL |
| SLVT share | at most 28% at each level | partition 2.5%, top 7.7% | partition 1.1%, top 7.7% | level report |
| static IR drop | at most 3% per rail summed | 2.39% VDD, 2.62% VSS (top 1.74% and 1.97% of its 2%, partition 0.64% and 0.65% of its 1%) | partition 0.78% of its 1%; top 1.97% of its 2% | IR total; sign-off |
| slew | 320 ps on data, 60 ps on clock pins | partition and top pass, the partitions' pins included | partition and top pass, the partitions' pins included | sign-off |
| routing | no router violation, DRC and LVS clean | 0 router violations at both levels; DRC and LVS pass at both levels | the same | sign-off |
| pins of both revisions | the same | the same ports, pins, pin order files and partition abstract (`make pin-compare` passed) | the same | pin comparison |

The final top's two timing misses are read against the final partition's timing views. Timed flat, with both
levels' routed netlists and extracted wires, the same revision passes setup (+2.0 ps) and hold (+0.4 ps); the
views are the hand-off's timing model of the partition, and sign-off judges with them.

## Status

A level counts as signed off only when the installed `signoff` command reports SIGNOFF PASS for it. The RTL
is frozen at commit a8a5c2e (the specification's RTL freeze section). A later RTL change names its reason
from a report, a review or a failing test in its commit. The final revision's RTL, reference model and bench
changes are patches in `eco/` that `make final-sources` applies to a copy.

Closed:
- the base revision, both levels SIGNOFF PASS in the release 1.1 run, with every own script passing in the
  same `make signoff`, each with its failing case where it has one; its figures equal the release 1.0 and
  ninth runs'
- the final partition, SIGNOFF PASS in the release 1.1 run (28 passed, its frozen check among them), after
  the third closure attempt in its ECO: the slew net split by the repair that routes, setup +10.7 ps, hold
  +11.9 ps
- one `make signoff` of both revisions from a clean checkout, with both hand-offs and the pin comparison
  passing (release 1.1 run, 3 h 36 min)
- the flat clock offset at SS, the top's setup, hold, slew and IR drop at every corner with the partitions'
  pins included, and flat timing at every corner (base revision); the final revision's flat timing, flat
  clock and level report pass on the release 1.1 run's build (run after it, with commit ac6a4d2)
- the ECO's threshold swaps, applied with every wire kept, and its plan kept free of the resizer's pin swaps
- the partition's timing models, corrected for the derates that the model writer leaves out and carrying its
  slew limit
- in the final partition: setup, hold, slew, the port registers' clock skew (the load address copies, 48.7 ps
  in the first attempt, 39.8 ps now) and the clock-pin slew; at the final top, the scan input setup (-30.2 ps
  in the first attempt), the release requests' hold (-1.3 ps in the release 1.0 run) and their slew
- the ECO's repair that routes: it runs as the ECO stage's `ECO_FULL=1` mode, routed clean on the base
  partition in its test (`make test-eco-route`, with its two failing cases), on the final partition in the
  release 1.1 run, and at the top on a copy of the base top (runs/eco_reroute.rst)

- the final top's frozen check: its start is now the base top's routed database, from which the final
  top's ECO begins, in place of the base top's final database, which equals the final top's byte for byte
  when both ECOs make the same swaps and which the check refuses as a start ("frozen.start is the final
  layout itself"). On the release 1.1 run's build, `signoff run --only frozen` with that start passed all
  four items (ports, pins, pin order, outline: 0 changes; 11 cells resized). The `tool:` row is withdrawn

Open, each in `signoff/pending` with its figure where sign-off judges it:
- the final revision is not signed off: its top misses setup by 5.8 ps at SS on partition 0's core store
  address inputs, whose path inside the partition runs through two kit hold buffers that the core inputs'
  hold budget asked for at the tree stage, and hold by 0.8 ps at FF on partition 0's `core_load_address[30]`,
  where the final partition's fast view asks 16 ps more hold than the base's since the pin drives the eight
  load address copies. The frozen top's tree, set with the base revision, clocks partition 0 about 42 ps
  early against the top's registers on these paths. Both stay after the three closure attempts that the
  requirements allow. Its hand-off views are built from the release 1.1 run's databases
- the repair that routes at every level: `ECO_FULL` defaults to 1 from commit b2785dc, but the levels are
  signed off with the ECOs of release 1.1, which were swap-only at every level but the final partition. The release 1.2 run,
  which runs it at every level, was stopped before its tops were judged (runs/release_run.rst). In that run
  the base partition's ECO split one net, routed 32 nets clean and gave SIGNOFF PASS (setup +10.5 ps, hold
  +3.1 ps at FF), the final partition's ECO routed clean in 39 of its 40 minutes and gave SIGNOFF PASS
  with the release 1.1 figures, and the base top's repair ran out of the 40 minutes, so that its swaps alone
  were applied. `ECO_TIME_LIMIT` is now 90 minutes. A complete release run is still needed to sign off both tops with it
- the release run's length: on the machine of the release 1.2 run every stage took about twice as long as
  in the release 1.1 run, so that the whole run needs about 7.5 hours and does not fit a session with time
  to land
- thin margins at sign-off: the top's VSS drop passes by 0.03% (1.97% of 2%), the top's hold by 4.0 ps at FF
  and the partition's hold by 3.3 ps at FF; the final revision's flat hold by 0.4 ps at FF; the base
  partition's load match passes by 10.5 ps when routed on four threads and failed by 11.0 ps in the fifth
  release run, routed on ten
- the shift paths' hold margin inside the partition and a density screen over the address array's band were
  not tried; the band's cell density was 56.9% at global route in the first attempt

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

CI (`make ci`) status: passed, 8 of 8 steps, in 12 min 3 s, on a clean clone of commit bef6b1c with an empty `HOME`; the commit after it changes only the README.
