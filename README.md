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
the top's own cells in the south channel and the west end (final database of the top's first full pass, flow of
commit 45b9565, RTL of a8a5c2e). The routed partition's GDS is in
[runs/checker_partition_routed.png](runs/checker_partition_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). "Sign-off" is the full `signoff run` of
each level (no `--only`) on the first full pass: both levels routed with the flow of commit 45b9565 on the RTL of
commit a8a5c2e, the partition judged on the database of its route stage and the top on its routed database
filled without the timing ECO (`ECO_REPAIR=0`) and with its clock nets renamed (`flow/top/net_names.tcl`). The top
was placed and routed against the partition's global-route views (the same abstract as the routed one) and signed
off against the routed partition's views, as [runs/runs.rst](runs/runs.rst) describes. "CI" is the run of `make ci` on a clean clone of commit 94c3aa0.
Figures from the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition -19.0 ps (38 endpoints); top -34.6 ps (5 endpoints, the core input `core3_store_valid` into partition 3) | sign-off |
| hold at SS and FF | slack not negative | partition +20.0 ps (SS), +2.6 ps (FF); top -54.2 ps (SS), -64.7 ps (FF), 474 endpoints | sign-off |
| placed timing at SS | within 5% of the period (-47 ps) | partition -45.8 ps, top -1.0 ps | CI; top placement with scan |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | sign-off bench at both levels |
| comparison latency | 8 cycles to release (12 at the core pins) | 8 to 10 cycles at the core pins | CI, bench run workload |
| partition size | about 24,000 cells | 16,750 synthesized, 22,199 placed and routed | sign-off |
| top's own size | about 12,000 cells | 12,772 synthesized, 19,592 placed and routed | CI; top routing run |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| partition utilization | 51% at the start | 50.8% at the floorplan, 59.0% routed | CI; sign-off |
| channels between partitions | at most 10 um | 6.37 um | level report |
| strip | about 5:1 | 513.3 by 95.9 um (5.36:1) | sign-off |
| SLVT share | at most 28% at each level | partition 3.0%, top 2.7% | level report |
| clock tree | port registers within 5% of the period or 30 ps of the mean | partition 41.8 ps (fails only the clock-pin slew of 60 ps, 69.7 ps behind clock gates); top passes | sign-off clocks |
| static IR drop | at most 3% per rail (2% top, 1% partition) | partition 1.54% (VSS), 1.44% (VDD); top 19.6% (VSS), 2.66% (VDD); both added 21.1% and 4.1% (IR total) | sign-off |
| power | | partition 39.0 mW; top 226.8 mW with the four partitions | sign-off |
| routing | no router violation, DRC and LVS clean | partition 0, DRC 0, LVS passes; top 0, DRC 0 in the 104 of 520 windows that the deck sampled, LVS passes | sign-off |
| layers | M1 to M6 in partitions, M7 at the top, M8 and M9 power | set in the flow, held by the floorplan checks | CI |
| coverage | 90% of lines and branches | partition 99.6% and 98.2%, top 99.6% and 99.0% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 20 of 20; top 24 of 30 and 15 of 20 | sign-off |

## Status

The RTL is frozen at commit a8a5c2e (the specification's RTL freeze section): a later RTL change names its
reason from a report, a review or a failing test in its commit.

Closed: the specification, interface and review documents; the reference model (31 tests) and the two Murphi
models (`make model`, about four minutes, no error); the RTL of both levels at full size; the top-level bench
(twelve runs) and the partition bench (eight runs), both passing, with coverage and mutants in CI; the first full
pass of both levels to a routed GDS with no router violation, DRC clean (at the top in the 104 of 520 windows
that the deck sampled) and LVS clean, and a full `signoff run` of each;
scan swapped and stitched (eight `clk` chains through all four partitions and an `apb_clk` chain) and flushed in
simulation of the routed netlists at both levels; the four-state simulation; the level report; and CI.

Open, each with its figure in [signoff/pending](signoff/pending): the partition's setup (-19.0 ps, the load match)
and the top's hold (-64.7 ps at FF), which the timing ECO stage's repair brought to +2.0 ps and -5.0 ps on the
routed databases before its routing, which did not finish in this pass; the partition's IR drop over its 1% budget and the clock-pin slew behind its clock gates; the top's
clock skew (177 ps), slew, its VSS drop and the core inputs into partition 3; the top's abutted core ports, which sign-off reads as
ports without buffer or parasitics (a tool row, with the top floorplan check standing in); the RTL proof, whose
register pairing is incomplete; the top's mutants at 24 of 30 against 26; and the final revision. Nothing is
signed off: both full runs ended SIGNOFF FAIL, before their failed items were entered in
[signoff/pending](signoff/pending), where each now has a row; only SIGNOFF PASS at every level would sign
them off.

The project's own scripts on the first full pass: four-state, scan shift of the routed netlists at both levels
(eight partition chains, nine top chains) and its failing case, the level report and its failing case, and the
IR total's failing case pass; the IR total fails (VSS 21.1% added over 3%); flat timing fails before it times
anything (734 drivers without parasitics in the flat view, listed in pending). `make signoff` was not run as a
whole in this pass: its steps ran one by one, with the top's ECO replaced by `ECO_REPAIR=0` as described above.
The timing ECO stage (`make checker_partition-eco`, `make top-eco`) has not yet finished a run.

CI (`make ci`, 8 passed and 0 failed in about 8 minutes) last ran on a clean clone of commit d653325; the commit after it changed only the README and the specification.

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
| `make checker_partition-grt`, `-route`, `-eco`, `-views` | the partition's global route, detailed route (2 h 12 min on eight threads in the first pass), timing ECO with fill and GDS, and its abstract and timing views (one corner a session) |
| `make top-grt`, `top-route`, `top-eco`, `top-gds` | the same for the top, against the views in `PARTITION_VIEWS` (default the routed partition's), with the partition's GDS merged in |
| `make signoff` | every level to GDS, both `signoff run`s and the project's own scripts (four-state, scan shift at both levels and its failing case, flat timing, level report and its failing case, IR total); outside CI, hours |
| `make handoff REVISION=base` | the views handed to chip integration, with the pin order file |
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
