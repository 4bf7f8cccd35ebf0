# Stord-SFC store-stream fingerprint checker

The store-stream fingerprint checker of a four-core processor, in ASAP7 at 1.067 GHz. Any two cores can be
paired for redundant execution. Each core has a hardened checker partition (`checker_partition`, placed four
times as `u_partition0` to `u_partition3`) that holds the core's retired stores in a window buffer, folds each
window into a CRC-32C fingerprint and forwards held data to the core's loads. The top level
(`fingerprint_checker`) compares the partners' fingerprints, releases or rolls back their windows, queues the
released stores and the cores' L2 reads in order, and writes them to the L2 fabric through two 128-bit ports.
Pairing, mismatch counts and the error interrupt are on APB3.

![placed top level](runs/fingerprint_checker_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
