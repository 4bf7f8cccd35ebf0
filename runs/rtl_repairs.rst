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
