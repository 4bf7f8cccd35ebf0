checker_partition: clock tree
============================

The tree is built from the ``clk`` pin in the middle of the south edge with
LVT buffers (BUFx4, BUFx8 and BUFx12f, BUFx12f at the root), clock wires
estimated on M5. The four window buffer macros are taken off ``clk`` before
the build and clocked from the register tree afterwards. Timing repair then
runs with the constraints read again after ``clock_tree_built`` is set, so
that every port budget counts from the registers' mean clock arrival, and
with ``scan_enable`` free, so that the shift paths get hold repair too.

First run
---------

The builder stopped at its balancing step::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_R.

The tree is now built with ``-dont_use_dummy_load``.

Second run
----------

The macros' clock pins were joined to the nearest register leaf. Two pins of
25 fF each on a leaf that also carried 11 flops gave that leaf 110 fF, and the
macro clock arrived 140 ps after the registers' mean with a slew of 220 ps,
far past the kit's 60 ps clock slew limit::

     13  110.41  195.29   62.68  290.87 ^ clkbuf_leaf_4_clk_regs/Y (BUFx8_ASAP7_75t_L)
                 219.92   81.70  372.57 ^ u_window_buffer.u_bank_b_data.u_macro/rclk (fakeregfile_64x64)

Each macro now gets a BUFx8 of its own, placed in the pin channel beside its
clock pins and fed from the net above the nearest register leaf, so that it
sits at the registers' depth. The run was stopped before routing.

Third run
---------

Each bank's clock now arrives through its own leaf buffer. The table gives
the stage's own figures, from placement parasitics, after repair, for the
second run and for the run that went on to routing.

=================================  ===============  ===============
slow corner (SS), placement RC     second run       final run
=================================  ===============  ===============
registers                          3,940            3,979
register clock arrival, mean       233.6 ps         247.1 ps
register clock arrival, range      202.3 to 278.0   211.2 to 263.6
worst setup slack                  +9.3 ps          +5.8 ps
worst hold slack, slow / fast      +15.3 / +15.0    +18.7 / +15.0
hold buffers                       1,199            1,438
utilization                        57.7 %           58.8 %
=================================  ===============  ===============

The two columns also differ in RTL revision. Before repair, the final run
had a worst setup slack of -65.9 ps (TNS -603.5 ps) and a worst hold slack of
-45.5 ps at the fast corner. Most hold buffers sit on the shift paths (QN to
SI of neighbouring flops on different leaves) and on the macro inputs, with a
hold margin of 15 ps kept for flat timing at the top. At the fast corner the
registers' clock arrives between 118.6 and 151.7 ps (mean 140.7 ps).

Port registers must lie within 5% of the period (47 ps) of the mean arrival.
The whole register population lies within 36 ps of it at the slow corner, so
the port registers do as well, by the flow's own estimate. Sign-off measures
it again on extracted wires.
