# Stord-SFC store-stream fingerprint checker

The store-stream fingerprint checker of a four-core processor, in ASAP7 at 1.067 GHz. Any two cores can be
paired for redundant execution. Each core has a hardened checker partition (`checker_partition`, placed four
times as `u_partition0` to `u_partition3`) that holds the core's retired stores in a window buffer, folds each
window into a CRC-32C fingerprint and forwards held data to the core's loads. The top level
(`fingerprint_checker`) compares the partners' fingerprints, releases or rolls back their windows, queues the
released stores and the cores' L2 reads in order, and writes them to the L2 fabric through two 128-bit ports.
Pairing, mismatch counts and the error interrupt are on APB3.

![routed top level](runs/fingerprint_checker_routed.png)

The routed top level: four partitions (purple) under their cores, the eight queue memories at the center, and
the top's own cells in the south channel and the west end (final database of the second pass, described under
Targets and results). The routed partition is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). "Sign-off" is the full `signoff run --record`
of each level (no `--only`) on the second full pass, on the RTL of commit a8a5c2e. The partition was built from
synthesis to detailed routing with the flow of commit 4a43ee6 (synthesis of d17fe1c) and judged on its route
stage's database, since its timing ECO did not route (below). The top was built with the flow of commit
6d67ff0 against the first pass's routed partition views (the same abstract, 6 ps less clock latency), and
judged on its routed database filled without the ECO (`ECO_REPAIR=0`), against the second pass's partition
views and GDS. [runs/runs.rst](runs/runs.rst) describes both. "CI" is the run of `make ci` on a clean clone of
commit 94c3aa0. Figures from the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition -4.4 ps (2 endpoints, the load match); top -11.9 ps (2 endpoints in `u_compare`) | sign-off |
| hold at SS and FF | slack not negative | partition +25.5 ps (SS), -6.8 ps (FF, one scan shift endpoint); top -20.7 ps (SS, 7 endpoints), -30.1 ps (FF, 165 endpoints) | sign-off |
| flat timing of both levels | slack not negative | setup -11.9 ps; hold -33.2 ps (SS), -32.5 ps (FF) | flat timing |
| placed timing at SS | within 5% of the period (-47 ps) | partition -45.8 ps, top -1.0 ps | CI; top placement with scan |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench at both levels |
| comparison latency | 8 cycles to release (12 at the core pins) | 8 to 10 cycles at the core pins | CI, bench run workload |
| partition size | about 24,000 cells | 16,829 synthesized, 22,697 placed and routed | sign-off |
| top's own size | about 12,000 cells | 12,760 synthesized, 19,530 placed and routed | sign-off |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| partition utilization | 51% at the start | 50.8% at the floorplan, 59.3% routed | CI; sign-off |
| channels between partitions | at most 10 um | 6.37 um | level report |
| strip | about 5:1 | 513.3 by 95.9 um (5.36:1) | sign-off |
| SLVT share | at most 28% at each level | partition 1.0%, top 3.1% | level report |
| clock tree | port registers within 5% of the period or 30 ps of the mean, clock-pin slew at most 60 ps | partition 35.6 ps, slew 41.8 ps; top 40.8 ps, slew 60.8 ps on one pin | sign-off clocks |
| static IR drop | at most 3% per rail (2% top, 1% partition) | partition 0.66% (VSS), 0.67% (VDD); top 1.74% (VSS), 1.68% (VDD); both added 2.40% and 2.35% | sign-off; IR total |
| power | | partition 39.1 mW; top 227.0 mW with the four partitions | sign-off |
| routing | no router violation, DRC and LVS clean | partition 0, DRC 0 in the 36 of 88 windows that the deck sampled, LVS passes; top 0, DRC 0 in 104 of 520 windows, LVS passes | sign-off |
| layers | M1 to M6 in partitions, M7 at the top, M8 and M9 power | set in the flow, held by the floorplan checks | CI |
| coverage | 90% of lines and branches | partition 99.6% and 98.2%, top 99.6% and 99.0% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 20 of 20; top 24 of 30 and 15 of 20 | sign-off |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit. The second pass changed synthesis and the flow,
not the RTL.

Closed: the specification, interface and review documents; the reference model (31 tests) and the two Murphi
models (`make model`, about four minutes, no error); the RTL of both levels at full size; the top-level bench
(twelve runs) and the partition bench (eight runs), both passing, with coverage and mutants in CI; two full
passes of both levels to a routed GDS with no router violation, DRC clean in the deck's sampled windows and LVS
clean, with a full `signoff run` of each; scan swapped and stitched (eight `clk` chains through all four
partitions and an `apb_clk` chain) and flushed in simulation of the routed netlists at both levels; the
four-state simulation; the level report; the top floorplan check on the final database; the IR total; and CI.
Closed by the second pass: the partition's IR drop (macro straps), its clock-pin slew (wide gated leaves
split), its RTL proof (registers kept apart in synthesis), and the top's VSS drop (a rail without vias under
the partitions) and the setup of the core inputs into partition 3.

Open, each with its figure in [signoff/pending](signoff/pending): the partition's setup (-4.4 ps) and hold
(-6.8 ps at FF) and 10 slew pins, and the top's setup (-11.9 ps), hold (-30.1 ps at FF), 43 slew pins and one
clock pin's slew, all of which the timing ECO stage repairs but whose routing stops at both levels with DRT-1231
on a flop that the repair did not touch (wider wire removal around the changed cells did not cure it); the skew
of the top's register tree (156 ps at SS), whose late leaves hold the top's setup and hold misses; the top's
abutted core ports, which sign-off reads as ports without buffer or parasitics, and partition 2's stitched scan
inputs in the equivalence and RTL proofs (tool rows, with the top floorplan check and the scan shift simulation
standing in); the partition floorplan check, which judges edge pins against the core grid's straps only and
counts the 37 above the upper macros; the top's mutants at 24 of 30 against 26; and the final revision. Nothing is signed off: the
partition's run ends SIGNOFF OPEN with 25 checks passed and the top's SIGNOFF OPEN with 21, and only SIGNOFF PASS at every level would sign them off.

The project's own scripts on the second pass: four-state, scan shift of the routed netlists at both levels
(eight partition chains, nine top chains) and its failing case, the level report and its failing case, the top
floorplan check on the final database and its failing case, the IR total and its failing case pass; flat timing
fails on slack (the paths above) and its failing case passes. `make signoff` was not run as a whole: its steps
ran one by one, the partition's views were written from its route stage and the top's final database without
the ECO, as described above.

CI (`make ci`, 8 passed and 0 failed in about 5 minutes) last ran on a clean clone of commit e2432b8; the commits after it changed only the run records, `signoff/pending`, the README and a comment in `flow/top/eco.tcl`.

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
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (2 h 10 min on eight threads in the second pass), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top, against the views in `PARTITION_VIEWS` (default the routed partition's), with the partition's GDS merged in |
| `make signoff` | every level to GDS, both `signoff run`s (`SIGNOFF_FLAGS=--record` records them) and the project's own scripts with their failing cases (four-state, scan shift at both levels, flat timing, level report, top floorplan check on the final database, IR total); outside CI, hours |
| `make handoff REVISION=base` | the views handed to chip integration, with the pin order file |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
