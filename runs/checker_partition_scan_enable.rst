checker_partition: scan enable at the port
==========================================

The partition's slow Liberty view, written from the placed database, gave
``scan_enable`` an input capacitance of 4676.6 fF, which is the SE pin of every
scan flop and the SE pin of every clock gate on one net. Both the functional
and the shift constraints hold ``scan_enable`` by case analysis, and the
resizer takes a net held at a constant as needing no repair, so neither
``repair_design`` nor the port buffering touched it.

The placement script now lifts that case analysis before repair and puts one
buffer at every port (``buffer_ports -inputs -outputs``), after which
``repair_design`` builds the enable's tree. The case stays lifted through
clock tree synthesis and routing, so that the shift paths (QN to SI) also get
hold repair. Sign-off still times both modes with ``scan_enable`` held, as the
constraints say.

::

   [INFO RSZ-0027] Inserted 224 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 260 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 75 buffers in 1 nets.

========================================  ===========  ==========
placed database, slow corner              before       after
========================================  ===========  ==========
``scan_enable`` capacitance in the view   4676.6 fF    1.23 fF
largest other input capacitance           2.7 fF       2.7 fF
worst setup slack, ideal clocks           +8.3 ps      +6.9 ps
worst hold slack, ideal clocks            +9.0 ps      +12.3 ps
utilization                               53.1 %       54.8 %
========================================  ===========  ==========

The two columns come from different RTL revisions (19,742 placed cells before,
19,121 after with the port buffers), so only the capacitance rows compare like
with like.
``test_mode`` has no load inside the partition and got no buffer. Its view
shows 0 fF.
