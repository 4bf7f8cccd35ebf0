Design review
=============

Each finding below is given with a concrete failing case, and the specification carries its fix. R1 to R16
concern the architecture, R17 to R21 the design as built, R22 to R26 the second full pass and the
floorplan change that followed it, R27 the final revision's load match, R28 to R33 the change of the
pairing handshake's resume step and its review, and R34 to R36 the review of the resume target cleared by a
rollback and of the exchange fence after a fabric reset. The last column names the testbench runs, models
and flow checks that exercise the case, which are described in the specification's verification section.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With both L2 ports ready, a core offered its next request only after the previous one was accepted,
       so a vocal core wrote once every two cycles and its store rate fell to 0.5 once its queue filled.
       Spreading one core over both ports instead lets a later request reach L2 first.
     - high
     - A three-entry output queue per port next to the pins, advanced by ready in every cycle and filled
       against credits. A core's requests stay on one port while any of them is queued there.
     - workload (store rate at least 0.97), l2port
   * - R2
     - Two partial stores to one doubleword (masks 0x0F and 0xF0) and a load of it forward only the younger
       store. If the older one is in the open window the core waits forever for its drain, and a core that
       ends the window on any multiple hit splits from a partner whose older store has already drained.
     - high
     - ``forward_open`` added. The core ends the window with an empty-mask transfer only when its oldest
       instruction is a load whose response shows ``forward_open``, and otherwise waits for the drain. A
       merge bank was not added because the SRAM count is fixed at 24.
     - forwarding
   * - R3
     - A window-ending store and the register write after it can reach the two partners in different cycles,
       so the register write is folded into different windows and the pair rolls back in normal running.
       Wrong-path register writes after a rollback carry no epoch.
     - high
     - ``coreN_regwrite_ready`` and ``coreN_regwrite_epoch`` are on the base outline and tied off there.
       Register writes follow program order with stores, stale epochs are dropped, and a write joins the
       window open when it is accepted.
     - not yet covered, the final revision is not built
   * - R4
     - A pairing change applied when a partition first looks empty lets the core deliver more stores before
       the restart, which are released unchecked or misalign the partners. An unpair with unsent vocal
       stores in a queue lets the former mute's copies overtake them in L2.
     - high
     - The pairing handshake. Partitions stop at a window end, drain and report idle after their last
       decision, and the top applies the change only when the queues hold no store and the pair-order
       count is zero.
     - pairing (changes under L2 backpressure), the Murphi model of the protocol with pairing changes
   * - R5
     - Resetting a partition's epoch at a pairing change drops every store that the core still tags with
       the old epoch, and no rollback replays them.
     - high
     - Epochs are kept across pairing changes, and the compare unit keeps one epoch per core.
     - mismatch (pair A swapped after 7 rollbacks)
   * - R6
     - Without a ready, a load offered during a fabric reset is taken while the match array is in reset and
       is never answered. Register writes have the same fault.
     - medium
     - ``coreN_load_ready`` and ``coreN_regwrite_ready``, low from reset until the pairing reload is done.
     - fabric_reset, resets
   * - R7
     - Two partitions' buses meet in the south channel under partitions 1 and 2. A 12 um channel has 328
       M4 and M6 tracks after the router's reduction, with M2 taken by repeaters and registers, so it
       overflows after the outline has frozen.
     - high
     - The south channel is 69 rows (18.6 um) in the estimate and 72 rows (19.44 um) as built, the next
       height that keeps the partitions' M4 scan pins on the top's tracks, paid for by a lower partition, so
       the strip stays at 5:1.
     - the top's global route, the top floorplan check in CI
   * - R8
     - Cells and SRAMs in a 101 by 90 um partition give 47.3% utilization for the base and 50.2% for the
       final revision, below 51% and 55%.
     - medium
     - The core area is sized from the synthesized area at 51% and snapped to the grid, which gives about
       54% for the final revision.
     - the partition floorplan check in CI, base revision only
   * - R9
     - One-store windows under L2 backpressure leave up to 64 released windows in the buffer, so 4-bit
       window numbers repeat among held windows.
     - medium
     - A table of 16 windows. A window keeps its slot until its last store drains, and no store is accepted
       while the table is full.
     - table
   * - R10
     - Windows closed before a fabric reset never get a decision, so a core stalled on a serializing
       instruction would wait forever.
     - medium
     - The cores share the fabric reset.
     - fabric_reset
   * - R11
     - At a pairing change one partner has 3 stores in window 5 while the other is still in window 4. Each
       stops at its own window end, and applying the change then restarts the pair at different stores.
     - high
     - The top compares ``status_window`` of the stopped partners and resumes the one behind until it has
       closed the same window. Only then are both idle and the change applied.
     - pairing, the Murphi model of the protocol with pairing changes
   * - R12
     - With both folds on one polynomial, a corrupted value that is both written to a register and stored
       changes the two CRCs by the same amount, and their XOR hides the error.
     - high
     - The register fold uses CRC-32 (0x04C11DB7). The fingerprint stays the store CRC XOR the register
       CRC, so no pin changes.
     - not yet covered, the final revision is not built
   * - R13
     - With cores 0 (vocal) and 1 (mute) paired, an APB reset alone in mid-traffic returned the pairing to
       unpaired, and core 1's stores reached L2.
     - high
     - The active pairing lives in the fabric domain and PAIRING reads it back after an APB reset alone.
       Only a software write or a reset of both domains unpairs.
     - apb_reset
   * - R14
     - A core that stores and then only loads leaves its open window open, so its stores never reach L2.
     - high
     - The core ends a non-empty open window with an empty-mask transfer after 64 retired instructions
       without a store, the same count in both partners.
     - load_only
   * - R15
     - The leader runs low 7 windows ahead of a partner that holds 5 stores in window 0. A switch window
       taken from the open windows can fall on a window that one partner has already opened, so the
       partners switch to short windows at different stores.
     - high
     - 5-bit window sequence numbers. The switch window is D + 9, where D is the pair's oldest window whose
       decision has not been sent, and the limit applies at or beyond it, including a window already open.
     - short, the Murphi model of the protocol with short-window commands
   * - R16
     - Port 1 stalls holding mute reads, core 2 starts on port 0 beside another busy core, and port 1
       recovers. The stay-on-one-port rule keeps both cores on port 0 at half rate.
     - medium
     - When two cores with waiting requests share a port and the other port has credit, one is no longer
       granted until its entries have left, then it moves to the other port.
     - l2port
   * - R17
     - A short-window switch for window D + 9 reaches one partner, which opens that window and takes the new
       limit, while the other partner's copy is still behind decisions. Window D + 2 then mismatches. One
       partner replays the windows before the switch with 8 stores and the other with 32, so every replayed
       window mismatches again and the mismatch count keeps rising.
     - high
     - The partition keeps a base setting and one pending switch, which settles only when no window before
       the switch window is open or undecided. The top sends the next command only after the previous
       switch has settled.
     - the Murphi model of the protocol with short-window commands, the reference model, mismatch and short
       (rollbacks with short-window commands in flight, no case aimed at this order)
   * - R18
     - At a pairing change one partner stops at window 2 and the other at window 1, and the top resumes the
       second. Window 0 then mismatches, both roll back to window 0, and the resumed partner replays up to
       window 2 while the other stays stopped at 0. The resumed partner's windows wait for fingerprints
       that never come, so the change never completes.
     - high
     - The top repeats the resume step whenever both partners are stopped at different windows, acts only
       on status sampled after its commands have arrived, and applies the change only with both idle at
       the same window and both compare queues empty.
     - the Murphi model of the protocol with pairing changes, the reference model, pairing (no rollback
       during a change)
   * - R19
     - A store with ``last`` in the store stage closes the eighth undecided window in the cycle in which
       the next store is let in, and that store closes a ninth. The same path overflows the buffer and the
       window table.
     - high
     - ``core_store_ready`` counts the store in the input register and one more transfer as allocated and
       window-ending, against entries, table slots and undecided windows.
     - the Murphi model of the window buffer pipeline, table
   * - R20
     - A store transferred with the old epoch in the cycle before a rollback takes effect is written at
       the edge at which the rollback moves the tail back. It lands in the replayed window and is folded
       into its fingerprint.
     - high
     - The epoch is checked where the store is allocated, against the epoch after that cycle's decision.
       Transfers in the 2 cycles before the rollback is shown at the pins are discarded and give no
       ``core_window_closed``.
     - the Murphi model of the window buffer pipeline, mismatch
   * - R21
     - A core read waits for every older store to enter the release stream, which needs the open window
       closed and decided. The in-order core cannot retire the read, so it retires nothing, its
       64-instruction rule never fires and no window end comes. Ending the window after a number of
       cycles instead splits the partners when a mute core's read waits longer.
     - high
     - An accepted read ends a non-empty open window, and the core presents stores and reads in program
       order, so both partners end the window at the same read. Read ready shares the undecided limit
       with the store port, otherwise a read can close a ninth undecided window and the pair stops.
     - fabric_reset and pairing (where the deadlock appeared), workload, l2port, the reference model
   * - R22
     - The top's register tree is one builder tree across the 513 um strip (west end, channel registers
       under partitions 0 and 3, center). Its skew is 156 ps at SS, and its late leaves give -11.9 ps of
       setup in ``u_compare``, -30.1 ps of hold at FF on 165 endpoints, -33 ps of flat hold from
       ``u_partition1`` status_window into ``u_pairing`` and a clock pin at 60.8 ps.
     - high
     - A local tree for each register region, each on its own branch of the hand-built trunk, with the
       branches matched to each other and to the partitions' internal latency. Hold buffers are not used
       to cover skew.
     - top sign-off (clocks, slack), flat timing, flat clock figure (checks/flat_clock.tcl)
   * - R23
     - The partitions abut the north die edge, so each of the top's 1,412 core ports is a partition pin
       with no wire and no buffer of the top's own. Sign-off finds 1,420 nets without parasitics and 1,416
       ports without a buffer.
     - medium
     - A band of top rows between the north die edge and the partitions holds one top buffer for each
       core port, under its pin, with the top's pins in the core's pin order above each partition.
     - top floorplan check (band rules, and its failing case), top sign-off (parasitics, port buffers)
   * - R24
     - With the band, the top's side of a core port is about 21 ps of its 30 ps allowance at SS, but the
       top times the core ports against its own registers' mean clock arrival, and the partitions'
       registers sit up to 28 ps earlier. At global route ``coreN_store_valid`` misses setup in all four
       partitions (-1.8 to -17.9 ps), and setup and hold together leave under 2 ps at each partition.
     - high
     - The boundary budget is the buffer plus the clock offset between the partitions' registers and the
       top's mean plus variation, within 30 ps. The top's tree puts each partition's registers within
       5 ps of the top registers' mean at SS, in the base revision, since the final revision keeps the
       base's tree and buffers.
     - top sign-off (core port setup and hold at SS and FF), flat timing, flat clock figure
   * - R25
     - The ``clk`` chains run P0, P1, the top's own flops, P2, P3, so top flops drive partition 2's scan
       inputs. The top's equivalence and RTL proofs then see eight partition inputs changed.
     - medium
     - The top's own segment is stitched last: P0, P1, P2, P3, the top, then ``scan_out[i]``. Stitching
       changes no partition input.
     - scan shift of every chain at both levels on the routed netlists, top sign-off (equiv, rtl)
   * - R26
     - The floorplan tables still gave the first estimate, a 104 um high strip of 53,283 um², over the
       51,300 um² limit, and one core pin every sixth track, which needs 2,112 tracks of the 2,103.
     - low
     - The tables give the frozen outline from the frozen RTL's synthesis and the strip as built.
     - the specification's floorplan section, the floorplan checks of both levels
   * - R27
     - In the routed final partition the load match missed setup by 123.8 ps before the ECO and 39.9 ps after
       it, on paths from the one ``load_address`` register whose buffered net reaches all 64 entries' comparators
       across the array. Copies of that register behind one clock gate, as first proposed, put 296 flops on a
       single gated branch, which the tree clocked 56 ps before the input ports' reference register at SS and
       16 ps after it at FF, narrowing the inputs' window between setup and hold, and the tree's mean arrival
       rose from 240 to 271 ps at SS.
     - medium
     - Eight copies of the load address, one for each group of eight entries, loaded in every cycle on the
       free-running clock. An accepted load matches as before, since the forward unit takes the result only
       under ``lookup_valid``. Worked cases: loads during and right after reset, loads while ready is low,
       loads in consecutive cycles hitting entries of different groups, a hit in entries 7 and 8 with the tail
       between them, a free and an allocation in the match cycle, and scan shift.
     - bench on the final RTL and netlist, RTL and equivalence proofs of the final partition, final
       partition sign-off (load match setup, core input hold)
   * - R28
     - A pairing change never completed when the partner ahead was held in mid-window by its own buffer,
       table, undecided or read queue limit. With PAIRING 0x0013 (vocal 1, mute 2), core 2 idle and core 1
       holding three closed windows of 20 stores and 4 open stores, a write of 0x0000 stopped core 2 at
       once, and core 1 never reached its window end, because only decisions that need core 2's windows
       free its buffer. The top resumed the partner behind only when both partners had stopped.
     - high
     - Step 2 of the handshake resumes a stopped partner behind to its partner's window whether or not the
       partner ahead has stopped. Worked cases without a fault: each of the four limits holding the partner
       ahead, a partner ahead that keeps running to its window end, a one-off rollback in flight, a
       partner behind that has not yet stopped, window numbers that wrap, both pairs changing at once.
     - pairing (three held cases: 20-store windows, 31-store windows, reads waiting), the Murphi protocol
       model with a held-store limit
   * - R29
     - A pair whose windows mismatch every time (a stuck data bit in one core) is dissolved. The resume
       target is kept across a rollback, and the resume sent from status before the rollback lands after
       it, so after every rollback one partner holds a target, the partners never stop at the same window
       and STATUS bit 0 stays set until ``rst_n``. The RTL before R28 fails the same way.
     - high
     - Fixed. A rollback clears the partition's resume target, and the top restarts its 15-cycle settle time
       after each rollback decision that it sends to an affected core (specification, section Pairing
       change, step 2). Both partners then stop at the decided window, no resume computed from status before
       the rollback follows it, and the change applies.
     - pairing (a pair whose windows always mismatch, dissolved at several moments). Before the fix the case
       failed with the change still pending 8,060 cycles after the write and 336 rollbacks (core 2 inverts
       data bit 5 in every store). With it, the 96 trials of the run apply the change 127 to 256 cycles after
       the write
   * - R30
     - The last released stores are still between a partition's drain output and the top's release queue
       when both partitions show ``status_idle``, so the new pairing can be applied before the mute core's
       copy is written into its queue, which then sends it to L2 as a store of an unpaired core.
     - medium
     - Open. The proposed fix asserts ``status_idle`` only when the drain's output stages are empty and counts
       the top's channel and queue input registers as queue contents.
     - ``review_mute_after_dissolve``, run by hand: no mute store reached L2 in 216 trials that sweep the
       write over the last window's release, with partitions 1 and 2 only. It fails when 10 cycles are added
       on the path from partition to release queue and not with 5, so the design's margin lies between
   * - R31
     - An APB reset alone during a change reloads PAIRING with the pairing active at that moment, the old
       one. Once the change completes, PAIRING no longer reads the fabric's pairing, and a later fabric
       reset alone reloads the old pairing from it.
     - medium
     - Open. PAIRING would take the value that the fabric holds once its pending change completes.
     - not covered
   * - R32
     - Final revision: a register write accepted in the cycle after the window end at which a partition
       stops for a pairing change stays in the open window across the restart, so it is folded into the
       first window of the new pair in one partner only and gives a mismatch.
     - medium
     - Open. While ``pause`` is high the register write port would take a transfer only every other cycle,
       as the store and read ports do.
     - not covered
   * - R33
     - The affected cores were described as those whose pair, role or enable changes, which can be read as
       leaving a vocal core that keeps its slot running while its old partner chases it. The Murphi protocol
       model checks deadlock as a state with no enabled rule, so it cannot show a livelock such as R29.
     - low
     - The specification names the affected cores by pair slot, in the old and the new pairing, as the top
       pauses them, and limits the equal-window test to old pairs of changed slots. The model's limits are
       stated with its results.
     - the specification's Pairing change and Murphi sections
   * - R34
     - The ``pairing`` run fails at cycle 5415 once a rollback clears the resume target, and passes on the RTL
       before that change. Its case of a rollback while core 1 is resumed toward core 0's window 10 still
       expects core 1 to keep its target, so that both cores reach window 10 paused. Under the new rule both
       stop at window 5 and the change applies there, so core 1 takes stores in consecutive cycles at program
       index 22. The interface document (``resume_valid``) and the specification's description of the run
       still give the old rule.
     - medium
     - The case checks the new rule. Both cores stop at window 5 after the rollback, the change applies there,
       and core 0's stores from program index 20 on reach L2 as those of an unpaired core. The ``resume_valid``
       row and the run's description follow step 2. Worked cases without a fault: a resume that arrives one,
       two or more cycles before the rollback or in its cycle, a rollback sent before the pause, a pair of a
       middle and an end partition (decisions and commands share one pipeline, so their order holds at
       both), a partner ahead held in mid-window, and rollbacks in a row, which restart the settle time only
       a few times, because each one flushes both compare queues and leaves both partners stopped.
     - pairing (96 trials of a pair that mismatches in every window, dissolved 10 to 160 cycles after the
       start)
   * - R35
     - The APB side's ``exchange_ready`` (``u_registers.fence[2]``) crosses to ``clk`` through
       ``u_pairing.u_ready_sync``, but the functional constraints give a crossing exception only to the
       handshake's request, status, acknowledge and pairing flops. With no other relation between the clocks,
       timing treats the path as synchronous, with a setup requirement of 3 ps and a hold requirement of 0.
       Two ASAP7 flops and an inverter with no wire give -126.2 ps of setup and +67.2 ps of hold at SS with
       ideal clocks. A latency difference between the trees gives one check what it takes from the other, so
       the sum of -59 ps means that no clock tree passes both.
     - high
     - ``u_registers.fence*`` joins the APB handshake cells in the constraints of both modes, with a one-period
       maximum delay to ``clk`` and no hold check, as the acknowledge has. Its rise follows the last fall of
       the acknowledge by a whole ``apb_clk`` cycle, so the bound keeps their order at the fabric side.
     - top sign-off (setup at SS and hold at FF into ``u_pairing.u_ready_sync``), a timing run of the two
       flops with the constraints' clocks
   * - R36
     - The ``fabric_reset`` run fails at cycle 1301 with the exchange fence. Core 0's store port is ready 88
       cycles after the release of a 40-cycle reset, and the run requires the first store within 64. The
       ``resets`` run now measures every core port ready 80 edges or more after the release for each length
       from 0.35 ns to 40 cycles, where the specification (implementation figures) and the integration notes
       (Resets) give 36 to 45, and 36 to 58 after a 0.35 ns pulse. The fence counts from the release of the
       APB side's reset synchronizer, so it adds 40 to 50 ns after every reset, long or short.
     - medium
     - The run's limit is raised to 100 cycles, and both documents give one range for every length and
       drop the reason given for slower short pulses. Worked cases of the fence without a fault: pulses of
       0.35 ns and of one to three cycles at each phase of ``apb_clk``, an old request answered before,
       during or after the pulse, a metastable first stage in the fabric reset's APB synchronizer, the
       request synchronizer and the ready synchronizer, an APB reset alone during the count, both resets in
       either order of release, and a stopped ``apb_clk``, which keeps the ports in reset until it runs.
     - fabric_reset, resets, ``review_reset_exchange`` run by hand: 198 pulses of 0.35, 0.94 and 1.87 ns
       spread over the ``apb_clk`` period and the steps of the exchange in flight, each followed by a
       mismatch that must set IRQ_STATUS. It passes with the fence and fails without it (trial 44,
       IRQ_STATUS 0 with the ports ready after ``clk`` edge 13)
