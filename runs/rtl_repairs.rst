RTL repairs of the pairing change, the fabric reset and the status crossing
===========================================================================

Four faults at the top level's ports were repaired in both revisions (commit 567b3d3). Each has a test that
fails on the RTL before the repair (commit 0ee67d9) and passes after it. The bench lines below come from
``signoff run signoff/fingerprint_checker.toml --only bench`` with the tests of commit ea60b54, before and
after the repair. The final revision's bench gave the same results.

Pairing change against a held partner
-------------------------------------

With PAIRING 0x0013 and core 2 idle, core 1 filled its 64 entries with three closed windows of 20 stores and
4 open stores. PAIRING was then written 0x0000. Core 2 stopped at once, and core 1 could not reach its window
end, because only decisions that need core 2's windows free its buffer. The top resumed the partner behind
only when both partners reported ``status_stopped``::

   BENCH FAIL pairing cycle 12473: pairing change to 0 with core 1 holding three closed windows of 20 stores
   and 4 open stores still pending 6023 cycles after the write (STATUS 0000000d): core 1 store_ready 0
   read_ready 0, core 2 took 0 stores

The same happened with two windows of 31 stores and 2 open stores, and with 4 waiting reads and 1 open store.
The top now resumes a stopped partner behind to its partner's window whether or not the partner ahead has
stopped. The three cases completed 586, 586 and 331 cycles after the write. The pairing run's earlier check
that core 0 takes no store while core 1 is resumed toward window 10 described the old rule and now checks
that core 0 never opens a window past core 1's.

The protocol model (``make model``) now holds at most 3 stores per partition. With the old rule it reports the
deadlock, with the new one no error:

=======================================  ===========  ==========================
configuration                            states       result
=======================================  ===========  ==========================
pairing changes, old resume rule         769,905      deadlock (required)
pairing changes, new resume rule         2,322,690    no error
short-window commands                    20,480,964   no error
=======================================  ===========  ==========================

The change was reviewed as the requirements ask (design review R28 to R33). The review found that a pair
whose windows mismatch in every window never completes a change (R29). The hand-run test
``review_livelock`` shows it on the repaired RTL::

   BENCH FAIL review_livelock cycle 9595: review livelock, trial 1: pairing change to 0 still pending 8060
   cycles after the write (STATUS 0000000d), 336 rollbacks since the write

The same run on the RTL before the repair fails with the same line, so the livelock does not depend on the
repair. It is open, and the test is not in the sign-off bench.

Short reset pulse
-----------------

An ``rst_n`` pulse between two ``clk`` edges reset the top for two edges, while each partition took the reset
through ``partition_reset_stageN`` and its own register, two edges later. The partitions' last requests then
reached a top that had left reset with its pairing cleared::

   BENCH FAIL resets cycle 9044: L2 port 0 store of mute core 2 from before the fabric reset of cycle 9037
   reached L2 7 cycles after it

The top's logic now takes ``fabric_rst_n`` from a third flop after the reset synchronizer. The ``resets`` run,
with pulses of 0.35 ns and of 2, 3 and 4 cycles under traffic of both pairs, passes. Counted from the first
``clk`` edge after the release, the core ports are ready from edge 36 to 45 after 2 to 40 cycles of reset and
from edge 36 to 58 after a 0.35 ns pulse (8 phases of ``apb_clk``).

Interrupt after a fabric reset
------------------------------

The APB side's count copies survived a fabric reset, and the first exchange after it carries no status, so a
new count below the old copy set nothing::

   BENCH FAIL mismatch cycle 7015: IRQ_STATUS 00000000 and irq_error 0 after a mismatch counted since the
   clear, the first after a fabric reset (MISMATCH_A 25 before the reset, 1 after)

That exchange now clears the copies. In the ``mismatch`` run ``irq_error`` rose 45.7 to 65.5 ns after a
rollback at the core pins.

Reset pin on the status crossing
--------------------------------

The ``rst_n`` pin cleared the APB side's request synchronizer directly, so a pin edge near an ``apb_clk`` edge
could load part of the status word. The unit bench ``tests/apb_registers_reset_tb.sv`` (``make
test-apb-reset``) drops the pin 0.02 to 9.98 ns after an ``apb_clk`` edge::

   before: apb_registers_reset: FAIL, rst_n fell 0.02 ns after an apb_clk edge with respond 1, and respond,
           reload or irq_set changed 0.020 ns after that edge, at 665.020 ns, before the next edge
   after:  apb_registers_reset: PASS, rst_n fell 6 times while respond was 1, from 0.02 to 9.98 ns after an
           apb_clk edge; respond, reload and irq_set changed 252 times, each at an apb_clk edge

The synchronizer is now cleared with the crossing registers (both domains in reset). The crossing check on
the release build's clocked top lists the pin's reach as the waivers now name it::

   func  rst_n  asynchronous  fabric_rst_n                               clk      reset/rst_n
   func  rst_n  asynchronous  u_fabric_reset.first_stage                 clk      reset/rst_n
   func  rst_n  asynchronous  u_fabric_reset_apb.first_stage             apb_clk  reset/rst_n
   func  rst_n  asynchronous  u_pairing.u_acknowledge_sync.first_stage   clk      reset/rst_n#2

Not run: a gate-level simulation with delays, which is where a partial load would show.

Exchange after a short fabric reset
-----------------------------------

Once the request synchronizer was cleared only with the crossing registers, a fabric reset alone left it
holding the exchange request from before the reset for up to two ``apb_clk`` edges. The fabric raised its
first request four cycles after the reset and took the APB side's acknowledge of the old request as the
answer. The APB side loaded the status word of before the reset (the count 3 with ``status_valid`` 1) into
its copies, so the next count of 1 set nothing. The ``resets`` run now repeats the case 64 times: pairing
0x0013, three mismatches counted and IRQ_STATUS cleared, ``rst_n`` low for a pulse between two ``clk`` edges
or 1 to 13 cycles at a random time against ``apb_clk``, then one mismatching window. The bench of commit
53c8e8b on the RTL before the repair (commit 7721c58) and after it::

   before: BENCH FAIL resets cycle 54328: IRQ_STATUS 00000000 and irq_error 0 after the first mismatch since
           rst_n was low for a pulse between two clk edges (0.07 ns, repeat 9), with MISMATCH_A 3 before the
           reset and 1 after it; expected bit 0 and irq_error set
   after:  BENCH PASS

In 200 repeats of the case, 13 failed before the repair. The APB side now raises ``exchange_ready`` three
``apb_clk`` edges after its synchronizer of ``rst_n`` has released, by when its request synchronizer has
emptied and any acknowledge of the old request has fallen, and the fabric raises its first request only
when the synchronized ready shows. This moved the time to ready, counted from the first ``clk`` edge after
the release as 1 (``resets`` run, 8 resets of each length at random phases of ``apb_clk``, and the 64
repeats):

==================================  ==================  ==============
``rst_n`` low                       before the repair   after it
==================================  ==================  ==============
pulse between two ``clk`` edges     edge 12 to 68       edge 81 to 91
1 cycle                             edge 12 to 62       edge 83 to 91
2 to 40 cycles                      edge 12 to 66       edge 80 to 91
==================================  ==================  ==============

The run releases ``rst_n`` 0.3 of a ``clk`` period after an edge, so it reaches 12 of the 13 edges over
which one ``apb_clk`` period (10.67 ``clk`` cycles) and the release's place in a ``clk`` cycle spread the
ready edge. The ``resets`` run of commit 8a437f2 with the release moved to a random phase of ``clk``, run by
hand with 12 seeds (a changed copy of the bench, not committed), gave edge 80 to 92 over 4,704 resets, and
edge 92 in 11 of the 12 seeds; the same 12 seeds on the bench as committed gave 80 to 91.

Edges 12 to 26 before the repair are the fault itself, the first exchange ending at once on the old
acknowledge. The ``fabric_reset`` run's bound on the first access after a reset went from 64 to 100 cycles.
The review of the fence (design review R35) found that the new crossing had no constraint, and the timing
run of two flops with the constraints' clocks gave -126.2 ps of setup at SS. ``u_registers.fence*`` now
joins the APB handshake cells in both modes' constraints.

Pairing change on a pair that mismatches in every window
--------------------------------------------------------

Design review R29, open in release 1.2. The resume target survived a rollback, so after each rollback one
partner ran through the rolled-back window again toward a target while the other waited, and the pair never
stood at one window with no decision in flight. The ``pairing`` run now dissolves such a pair (core 2
inverts data bit 5 of every store, core 2 presents a store in 60% to 100% of cycles, the write 10 to 160
cycles after the start) in 96 trials. The bench of commit dbdd12e on the RTL before the repair, and that of
commit 53c8e8b on the RTL after it::

   before: BENCH FAIL pairing cycle 24776: pairing change to 0 of a pair that mismatches every window (trial
           17, core 2 showing stores in 60% of cycles, write 36 cycles after the start) still pending 4030
           cycles after the write (STATUS 0000000d), 150 rollbacks since the write; core 1 in window 1 with 5
           stores, core 2 in window 1 with 2 stores
   after:  BENCH PASS, each change applied 127 to 256 cycles after the write with 3 to 7 rollbacks

Trials 17, 33, 55, 82, 90 and 92 failed before the repair. A rollback now clears the partition's resume target
(``window_control``), and the top restarts its 15-cycle settle time after each rollback that it sends to an
affected core (``pairing_control``). The run's earlier case of a rollback while core 1 is resumed toward core
0's window 10 now checks that both cores stop at window 5 and that the change applies there. With the target
kept (the bench of commit 53c8e8b on the RTL before the repair) it fails::

   BENCH FAIL pairing cycle 5345: core 1 took no store in cycle 5345 after program index 20, so its port was
   still paused after the rollback

The Python reference model clears the target on a rollback, and its test of the case fails with the old rule.
The Murphi protocol model's pairing configuration has 2,056,064 states with no error, and the old resume rule
still deadlocks as required. The changed rules were reviewed as design review R34 to R36.
