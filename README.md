# Stord-SFC store-stream fingerprint checker

The store-stream fingerprint checker of a four-core processor, in ASAP7 at 1.067 GHz. Any two cores can be
paired for redundant execution. Each core has a hardened checker partition (`checker_partition`, placed four
times as `u_partition0` to `u_partition3`) that holds the core's retired stores in a window buffer, folds each
window into a CRC-32C fingerprint and forwards held data to the core's loads. The top level
(`fingerprint_checker`) compares the partners' fingerprints, releases or rolls back their windows, queues the
released stores and the cores' L2 reads in order, and writes them to the L2 fabric through two 128-bit ports.
Pairing, mismatch counts and the error interrupt are on APB3.

![placed top level](runs/fingerprint_checker_placed.png)

The placed top level: four partitions (purple) under their cores, the eight queue memories at the center, and
the top's own cells in the south channel and the west end (top placement with scan, RTL of commit a8a5c2e).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). "CI" is the run of `make ci` on a clean
clone of commit 94c3aa0; the bench figures are from that run's sign-off checks. The partition's clock tree and
global route ran on the same RTL. Figures from the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS, setup | 0.937 ns, slack not negative | partition +1.5 ps at global route; top +5.0 ps at global route | partition and top routing runs |
| placed timing at SS | within 5% of the period (-47 ps) | partition -45.8 ps, top -1.0 ps | CI; top placement with scan |
| hold at SS and FF | slack not negative | partition +21.3 ps (SS), +10.4 ps (FF) at global route; top -103.4 ps (SS), -154.7 ps (FF) | partition and top routing runs |
| store rate, sustained two-pair workload | at least 0.97 per core per cycle | 0.9885 | CI, bench run workload |
| comparison latency | 8 cycles to release (12 at the core pins) | 8 to 10 cycles at the core pins | CI, bench run workload |
| partition size | about 24,000 cells | 16,754 synthesized, 22,060 after clock tree and repair | CI; partition routing run |
| top's own size | about 12,000 cells | 12,772 synthesized, 18,842 after clock tree and repair | CI; top global route |
| SRAMs | 24 | 16 `fakeregfile_64x64` in the partitions, 8 `fakeregfile_128x64` at the top | RTL |
| partition utilization | 51% at the start | 50.8% at the floorplan, 55.3% placed | CI |
| channels between partitions | at most 10 um | 6.37 um | top floorplan |
| strip | about 5:1 | 513.3 by 97.5 um (5.27:1) | top floorplan |
| SLVT share | at most 28% at each level | partition 2.0%, top 1.7% | CI; top global route |
| static IR drop | at most 3% per rail (2% top, 1% partition) | not measured | |
| layers | M1 to M6 in partitions, M7 at the top, M8 and M9 power | set in the flow, held by the floorplan checks | CI |
| coverage | 90% of lines and branches | partition 99.6% and 98.2%, top 99.6% and 99.0% | sign-off coverage check on 94c3aa0 |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 20 of 20; top 24 of 30 and 15 of 20 | CI |

## Status

Closed: the specification, interface and review documents; the reference model (31 tests) and the two Murphi
models (`make model`, about four minutes, no error); the RTL of both levels at full size; the top-level bench
(twelve runs, about 4 s) and the partition bench (eight runs), both passing; the flow of both levels through
placement with timing within 5% of the period at SS; scan swapped and stitched (eight `clk` chains through all
four partitions and an `apb_clk` chain) and flushed in simulation; the four-state simulation; and CI.

Open, each with its figure in [signoff/pending](signoff/pending) or in the runs: the partition's detailed
routing, which had 13,121 router violations after its first pass and did not finish; the top's hold after its
clock tree (-154.7 ps at FF) and its detailed routing, stopped with 1,838 violations at 80% of the first
pass; therefore no GDS, no full `signoff run` at either level, no IR drop, DRC, LVS or
flat timing figure yet; the top's mutants at 24 of 30 against 26; the RTL freeze; and the final revision.
Nothing is signed off: only SIGNOFF PASS at every level would sign it off.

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
| `make model` | the Murphi models of the protocol and the window buffer pipeline (outside CI, about four minutes) |

`.ci/run` installs what CI uses and calls `make ci`. `build/` is where every result goes. It is not committed,
and every result is rebuilt from the committed files.
