Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. Later changes to the
architecture get the same review. Each finding below was shown with a concrete case, and the specification
carries its fix.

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
     - workload (``store_rate`` at least 0.97), l2_stall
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
     - final revision bench run, not built yet
   * - R4
     - A pairing change applied when a partition first looks empty lets the core deliver more stores before
       the restart, which are released unchecked or misalign the partners. An unpair with unsent vocal
       stores in a queue lets the former mute's copies overtake them in L2.
     - high
     - The pairing handshake. Partitions stop at a window end, drain and report idle after their last
       decision, and the top applies the change only when the queues hold no store and the pair-order
       count is zero.
     - pairing, with one change under L2 backpressure
   * - R5
     - Resetting a partition's epoch at a pairing change drops every store that the core still tags with
       the old epoch, and no rollback replays them.
     - high
     - Epochs are kept across pairing changes, and the compare unit keeps one epoch per core.
     - pairing, with a change after an odd number of rollbacks
   * - R6
     - Without a ready, a load offered during a fabric reset is taken while the match array is in reset and
       is never answered. Register writes have the same fault.
     - medium
     - ``coreN_load_ready`` and ``coreN_regwrite_ready``, low from reset until the pairing reload is done.
     - reset_fabric, reset_apb
   * - R7
     - Two partitions' buses meet in the south channel under partitions 1 and 2. A 12 um channel has 328
       M4 and M6 tracks after the router's reduction, with M2 taken by repeaters and registers, so it
       overflows after the outline has frozen.
     - high
     - The south channel is 69 rows (18.6 um), paid for by a lower partition, so the strip stays at 5:1.
     - global route of the top, floorplan check in CI
   * - R8
     - Cells and SRAMs in a 101 by 90 um partition give 47.3% utilization for the base and 50.2% for the
       final revision, below 51% and 55%.
     - medium
     - The core area is sized from the synthesized area at 51% and snapped to the grid, which gives about
       54% for the final revision.
     - floorplan check in CI, both revisions
   * - R9
     - One-store windows under L2 backpressure leave up to 64 released windows in the buffer, so 4-bit
       window numbers repeat among held windows.
     - medium
     - A table of 16 windows. A window keeps its slot until its last store drains, and no store is accepted
       while the table is full.
     - table_full
   * - R10
     - Windows closed before a fabric reset never get a decision, so a core stalled on a serializing
       instruction would wait forever.
     - medium
     - The cores share the fabric reset.
     - reset_fabric
   * - R11
     - At a pairing change one partner has 3 stores in window 5 while the other is still in window 4. Each
       stops at its own window end, and applying the change then restarts the pair at different stores.
     - high
     - The top compares ``status_window`` of the stopped partners and resumes the one behind until it has
       closed the same window. Only then are both idle and the change applied.
     - pairing
   * - R12
     - With both folds on one polynomial, a corrupted value that is both written to a register and stored
       changes the two CRCs by the same amount, and their XOR hides the error.
     - high
     - The register fold uses CRC-32 (0x04C11DB7). The fingerprint stays the store CRC XOR the register
       CRC, so no pin changes.
     - final revision bench run, not built yet
   * - R13
     - With cores 0 (vocal) and 1 (mute) paired, an APB reset alone in mid-traffic returned the pairing to
       unpaired, and core 1's stores reached L2.
     - high
     - The active pairing lives in the fabric domain and PAIRING reads it back after an APB reset alone.
       Only a software write or a reset of both domains unpairs.
     - reset_apb
   * - R14
     - A core that stores and then only loads leaves its open window open, so its stores never reach L2.
     - high
     - The core ends a non-empty open window with an empty-mask transfer after 64 retired instructions
       without a store, the same count in both partners.
     - idle_core
   * - R15
     - The leader runs low 7 windows ahead of a partner that holds 5 stores in window 0. A switch window
       taken from the open windows can fall on a window that one partner has already opened, so the
       partners switch to short windows at different stores.
     - high
     - 5-bit window sequence numbers. The switch window is D + 9, where D is the pair's oldest window whose
       decision has not been sent, and the limit applies at or beyond it, including a window already open.
     - short_windows
   * - R16
     - Port 1 stalls holding mute reads, core 2 starts on port 0 beside another busy core, and port 1
       recovers. The stay-on-one-port rule keeps both cores on port 0 at half rate.
     - medium
     - When two cores with waiting requests share a port and the other port has credit, one is no longer
       granted until its entries have left, then it moves to the other port.
     - l2_stall
