Store-stream fingerprint checker interface
==========================================

The top level ``fingerprint_checker`` connects four cores, two L2 write ports and an APB3 register port.
Each core's interface leads straight to the core side of its partition ``checker_partition``, whose south
edge connects to the top's own logic. This document gives the ports of both levels, the register map and
what is seen at the ports when requests meet. The pipelines behind the ports are described in the
specification.

Handshakes
----------

The core and L2 request ports use valid and ready. A transfer takes place at a rising edge of ``clk`` at
which valid and ready are both high. The sender raises valid without waiting for ready, and once valid is
high it keeps valid high and the data stable until the transfer. No ready driven by this design depends on
valid in the same cycle, because the partition drives ready from a register. Response signals without a ready
(``coreN_forward_*``, ``coreN_decision_*``, ``coreN_window_closed``) must be taken by the core in the cycle
they are shown.

No port accepts a transfer while the logic behind it is in reset. A fabric reset drops both
``l2_write*_valid`` from the first ``clk`` edge with ``rst_n`` low, and every core port's ready from the
second edge until the pairing has been reloaded after the release. ``apb_pready`` is low from the second
``apb_clk`` edge with ``apb_rst_n`` low until after the release. A request that was valid when the reset
took effect is discarded and not offered again.

Top ports
---------

Core interfaces
~~~~~~~~~~~~~~~

The four cores have identical interfaces with the prefix ``coreN_`` (N = 0 to 3). All core ports are in the
``clk`` domain. In the partition the same ports are named with the prefix ``core_``, for example
``core_store_valid``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 6 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_store_valid``
     - in
     - 1
     - A retired store is offered.
   * - ``coreN_store_ready``
     - out
     - 1
     - The partition accepts a store. Low in reset, while stopped by a pause, while the window table holds
       16 windows, while 8 windows are closed and undecided, and while the buffer has no free entry. Ready
       counts the store in the partition's input register and one more transfer as allocated and as
       window-ending, so it can fall up to two transfers before a limit is reached.
   * - ``coreN_store_address``
     - in
     - 37
     - Doubleword address.
   * - ``coreN_store_data``
     - in
     - 64
     - Store data.
   * - ``coreN_store_mask``
     - in
     - 8
     - Byte mask, bit i for data bits 8i + 7 to 8i. A mask of 0 is an empty-mask transfer, which only ends
       the open window.
   * - ``coreN_store_last``
     - in
     - 1
     - The store ends its window.
   * - ``coreN_store_epoch``
     - in
     - 1
     - Epoch that the core last saw on ``coreN_epoch``. A store with another epoch than ``coreN_epoch`` in
       its transfer cycle is accepted and dropped. A store or empty-mask transfer accepted in the 2 cycles
       before a rollback is shown is discarded as well.
   * - ``coreN_load_valid``
     - in
     - 1
     - A load address is offered for forwarding.
   * - ``coreN_load_ready``
     - out
     - 1
     - The partition accepts a load. Low only in reset.
   * - ``coreN_load_address``
     - in
     - 37
     - Doubleword address of the load.
   * - ``coreN_forward_valid``
     - out
     - 1
     - Response to a load, 4 cycles after its transfer, one response per load, in load order.
   * - ``coreN_forward_hit``
     - out
     - 1
     - A held store matches the load address.
   * - ``coreN_forward_multiple``
     - out
     - 1
     - An older held store matches as well as the youngest hit. 0 when ``forward_hit`` is 0.
   * - ``coreN_forward_open``
     - out
     - 1
     - A matching held store lies in the open window. 0 when ``forward_hit`` is 0.
   * - ``coreN_forward_data``
     - out
     - 64
     - Youngest hit's data after ECC correction. No meaning when ``forward_hit`` is 0.
   * - ``coreN_forward_mask``
     - out
     - 8
     - Youngest hit's byte mask after ECC correction. No meaning when ``forward_hit`` is 0.
   * - ``coreN_read_valid``
     - in
     - 1
     - An L2 read is offered, only after every older store has been accepted. A younger store is offered
       only from the cycle after the read is accepted. An accepted read ends a non-empty open window.
   * - ``coreN_read_ready``
     - out
     - 1
     - The partition accepts a read. Low in reset, while 4 reads wait, and while 8 windows are closed and
       undecided. It uses the undecided count of ``coreN_store_ready``, counted ahead in the same
       way, since a store and a read taken together end at most one window.
   * - ``coreN_read_address``
     - in
     - 37
     - Doubleword address of the read.
   * - ``coreN_read_tag``
     - in
     - 8
     - Tag that travels with the read to L2.
   * - ``coreN_window_closed``
     - out
     - 1
     - One-cycle pulse for each window that closes, by count, by ``last``, by an empty mask or by a read,
       2 cycles after the window-ending transfer. A window end accepted in the 2 cycles before a rollback
       is shown gives no pulse, because its stores are discarded.
   * - ``coreN_window_short``
     - out
     - 1
     - Level. The open window's limit is 8 stores. It shows the limit applied to a store transferred in
       the previous cycle.
   * - ``coreN_decision_valid``
     - out
     - 1
     - One-cycle pulse with the decision for the oldest closed undecided window, in window order.
   * - ``coreN_decision_rollback``
     - out
     - 1
     - With ``decision_valid``, 1 for rollback and 0 for release.
   * - ``coreN_epoch``
     - out
     - 1
     - Current epoch. It flips in the same cycle as a rollback decision is shown. The rollback takes
       effect inside the partition one cycle earlier.
   * - ``coreN_regwrite_valid``
     - in
     - 1
     - A retired register write is offered. Final revision only, ignored in the base.
   * - ``coreN_regwrite_ready``
     - out
     - 1
     - Tied to 0 in the base revision. In the final revision, low in reset and while stopped by a pause,
       and high whenever ``coreN_store_ready`` is high. It does not follow the other limits of the store
       port.
   * - ``coreN_regwrite_index``
     - in
     - 6
     - Register index.
   * - ``coreN_regwrite_data``
     - in
     - 64
     - Register value.
   * - ``coreN_regwrite_epoch``
     - in
     - 1
     - Epoch that the core last saw, checked as for stores. A register write accepted in the 2 cycles
       before a rollback is shown is discarded as well.

L2, APB, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_write0_valid``, ``l2_write1_valid``
     - out
     - 1
     - ``clk``
     - A request is offered on the port.
   * - ``l2_write0_ready``, ``l2_write1_ready``
     - in
     - 1
     - ``clk``
     - L2 accepts the request.
   * - ``l2_write0_data``, ``l2_write1_data``
     - out
     - 128
     - ``clk``
     - L2 request word.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 select, enable and write.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid in the access phase of a read.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 0 while the APB domain is in reset, 1 otherwise, so a transfer completes in its first access cycle
       outside the reset.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Error response for a refused PAIRING write, in the access phase.
   * - ``irq_error``
     - out
     - 1
     - ``apb_clk``
     - Level interrupt, IRQ_STATUS bit 0 AND IRQ_ENABLE bit 0.
   * - ``clk``
     - in
     - 1
     -
     - Fabric clock, 0.937 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low, shared with the cores.
   * - ``scan_enable``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of the clock gates. 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation.
   * - ``scan_in``
     - in
     - 9
     - ``clk``, bit 8 ``apb_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 9
     - ``clk``, bit 8 ``apb_clk``
     - Scan chain outputs. In the RTL, bits 7 to 0 pass through the partitions and bit 8 is 0.

Partition ports
---------------

The partition's core side is the core interface above with the prefix ``core_``. The south-edge ports below
connect only to the top, are in the ``clk`` domain and are registered at the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Fabric clock.
   * - ``rst_n``
     - in
     - 1
     - Fabric reset, synchronized by the top and used as a synchronous reset. Every unit runs from one
       register of it at the pin. The three core-port ready registers also take it directly, so they are 0
       from the first ``clk`` edge with ``rst_n`` low and 1 again from the second edge after it rises at the
       earliest.
   * - ``release_valid``
     - out
     - 1
     - One L2 request, store or read, enters the release stream.
   * - ``release_request``
     - out
     - 128
     - L2 request word. Bits 119:118 are 0 and are set by the top.
   * - ``release_credit``
     - in
     - 1
     - One entry of this core's release queue was freed. The partition starts with 128 credits after reset
       and sends a request only with a credit.
   * - ``fingerprint_valid``
     - out
     - 1
     - A window closed. One cycle, 4 cycles after the window-ending transfer.
   * - ``fingerprint_crc``
     - out
     - 32
     - CRC-32C of the window.
   * - ``fingerprint_window``
     - out
     - 5
     - Window sequence number.
   * - ``fingerprint_epoch``
     - out
     - 1
     - Epoch of the window.
   * - ``decision_valid``
     - in
     - 1
     - Decision for the oldest closed undecided window of this partition.
   * - ``decision_rollback``
     - in
     - 1
     - With ``decision_valid``, 1 for rollback and 0 for release.
   * - ``status_window``
     - out
     - 5
     - Sequence number of the open window, or of the next window to open if the open window is empty.
   * - ``status_open_empty``
     - out
     - 1
     - The open window holds no store.
   * - ``status_low``
     - out
     - 1
     - Free entries are low. Asserted below 32 free entries, deasserted at 48 or more.
   * - ``status_stopped``
     - out
     - 1
     - ``pause`` is high, the open window is empty and no resume target is pending, so the partition
       accepts no store.
   * - ``status_idle``
     - out
     - 1
     - Stopped, every held store drained and every decision received.
   * - ``status_epoch``
     - out
     - 1
     - Current epoch.
   * - ``pause``
     - in
     - 1
     - Level. Stop accepting stores at the next window end, at once if the open window is empty. While it
       is high, the store and read ports together take at most one transfer every other cycle.
   * - ``resume_valid``
     - in
     - 1
     - While paused, accept stores again until ``status_window`` equals ``resume_window`` with the open
       window empty, then stop again. The target stays set until it is reached, and is cleared by a
       rollback, by ``restart`` or by ``pause`` falling. After a rollback the partition stops at the
       decided window.
   * - ``resume_window``
     - in
     - 5
     - Window sequence number for ``resume_valid``.
   * - ``restart``
     - in
     - 1
     - Pulse while paused and idle. Window sequence numbers return to 0 with full windows. The top then
       deasserts ``pause``.
   * - ``short_valid``
     - in
     - 1
     - Short-window command. A command in cycle s applies to stores transferred from cycle s + 2 on. The
       top sends a new command only after the previous switch has settled, so a second pending switch is
       a protocol error.
   * - ``short_enable``
     - in
     - 1
     - With ``short_valid``, 1 for a limit of 8 stores and 0 for the full limit of 32.
   * - ``short_window``
     - in
     - 5
     - With ``short_valid``, the switch window. A window at or beyond it in sequence order takes the new
       limit, including a window already open, and an earlier window keeps the previous one. The new limit
       holds for every window once no earlier window is open or undecided.
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, on the west edge.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, on the east edge, tied to 0 in the RTL until scan is stitched.

L2 request word
---------------

The same 128-bit format is used on ``release_request``, in the release queues and on ``l2_write*_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Store data, 0 for a read.
   * - 100:64
     - Doubleword address.
   * - 108:101
     - Byte mask, 0 for a read.
   * - 116:109
     - Read tag, 0 for a store.
   * - 117
     - 1 for a read, 0 for a store.
   * - 119:118
     - Core number, set by the top when the request enters the release queue.
   * - 127:120
     - Reserved, 0.

Only stores of vocal and unpaired cores and reads of all cores reach L2. The read response returns to the
core outside this design.

Core pin order
--------------

The core pin order is the order in which the floorplan places each core interface along the north edge of
its partition and of the top, from west to east. Buses run from their least significant bit in the west.
The pins of the partition and of the top lie one above the other.

.. list-table::
   :header-rows: 1

   * - Pins
     - Group
     - Signals in order
   * - 0 to 112
     - Store
     - ``store_valid``, ``store_ready``, ``store_address[0:36]``, ``store_data[0:63]``, ``store_mask[0:7]``,
       ``store_last``, ``store_epoch``
   * - 113 to 151
     - Load
     - ``load_valid``, ``load_ready``, ``load_address[0:36]``
   * - 152 to 227
     - Forward
     - ``forward_valid``, ``forward_hit``, ``forward_multiple``, ``forward_open``, ``forward_data[0:63]``,
       ``forward_mask[0:7]``
   * - 228 to 274
     - Read
     - ``read_valid``, ``read_ready``, ``read_address[0:36]``, ``read_tag[0:7]``
   * - 275 to 279
     - Window and decision
     - ``window_closed``, ``window_short``, ``decision_valid``, ``decision_rollback``, ``epoch``
   * - 280 to 352
     - Register write
     - ``regwrite_valid``, ``regwrite_ready``, ``regwrite_index[0:5]``, ``regwrite_data[0:63]``,
       ``regwrite_epoch``

APB registers
-------------

The registers are 32 bits wide at 12-bit byte addresses and follow the APB3 protocol. A write takes effect at
the end of its access phase, and read data is shown in the access phase. The full address is decoded.
Bits not listed read 0 and ignore writes, writes to read-only registers are ignored, and writing 0 to
IRQ_STATUS has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - PAIRING
     - RW
     - 0x00000000
     - Pairing last written, or reloaded after an APB reset alone.
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - Change pending and the active pairing's paired flags.
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Bit 0 enables the mismatch interrupt.
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - Bit 0 is set when a crossed mismatch count grows. Writing 1 clears it.
   * - 0x010
     - MISMATCH_A
     - RO
     - 0x00000000
     - Mismatch count of pair A, 32 bits, saturating at 0xFFFFFFFF.
   * - 0x014
     - MISMATCH_B
     - RO
     - 0x00000000
     - Mismatch count of pair B.
   * - other
     -
     - RO
     - 0x00000000
     - Reads 0, writes are ignored, no error.

.. list-table:: PAIRING fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Pair A enable.
   * - 2:1
     - Pair A vocal core.
   * - 4:3
     - Pair A mute core.
   * - 8
     - Pair B enable.
   * - 10:9
     - Pair B vocal core.
   * - 12:11
     - Pair B mute core.

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - A pairing change is pending, from the PAIRING write until the fabric domain has applied it.
   * - 4:1
     - Bit 1 + N is set when core N is paired in the active pairing. During a fabric reset the bits keep
       the flags from before it until the reloaded pairing has crossed, and a pending change may be applied
       by that reload.

Only the core numbers of enabled pairs are checked. A PAIRING write is refused with ``apb_pslverr`` and
changes nothing when an enabled pair has the same core as vocal and mute, when both pairs are enabled and
share a core, or when a change is pending. No other access gives an error.

The reset values hold after a reset of both domains. After an APB reset alone, PAIRING reads the active
pairing and STATUS reads the fabric's state, while IRQ_ENABLE and IRQ_STATUS are 0. The mismatch counts live
in the fabric domain and are cleared only by a fabric reset. A pairing change keeps them.

The counts cross to the ``apb_clk`` domain as whole values, and a new count shows in MISMATCH_A or
MISMATCH_B within about 110 ns of the rollback at the core pins. IRQ_STATUS bit 0 is set when a newly
crossed value of MISMATCH_A or MISMATCH_B is greater than the previous crossed value of the same count, so
every counted mismatch sets it once its count has crossed. During a fabric reset MISMATCH_A and MISMATCH_B
keep their last crossed values. The first exchange after the reset shows them as 0, and the counts that
cross after it set IRQ_STATUS as above. A mismatch counted up to about 70 ns before ``rst_n`` falls can be
cleared with its count before it crosses, and then sets nothing, as a count cleared by a fabric reset sets
nothing. The first value crossed after an APB reset is taken as the previous value, so a mismatch counted
while ``apb_rst_n`` is low, or before the first value crosses after it, sets nothing. ``irq_error`` is
IRQ_STATUS bit 0 AND IRQ_ENABLE bit 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A store and a load to the same address in the same cycle
     - The load does not see the store. Its response reflects only stores accepted in earlier cycles.
   * - A load whose matched entry is drained or rolled back between the match and the bank A read
     - The response is a miss, with ``forward_hit``, ``forward_multiple`` and ``forward_open`` at 0.
   * - A core read accepted while the open window holds stores
     - The read ends the open window, as an empty-mask transfer would, and is released after that window.
   * - A core read accepted on an empty open window
     - No window ends. The read waits only for stores of earlier windows.
   * - A core read and a store accepted in the same cycle
     - Never presented by a core, because the design takes a store accepted with a read as the older one.
       The store belongs to the window that the read ends, unless it ends that window itself, and reaches
       L2 ahead of the read.
   * - A core read to the address of a store that has just drained
     - The read is ordered behind that store in the release stream and in the queue, and reaches L2 after it.
   * - A core read accepted before a store
     - The read is ordered ahead of the store.
   * - A store in the cycle in which ``coreN_epoch`` flips
     - The store is checked against the new epoch, so a store tagged with the old epoch is dropped.
   * - A store, empty-mask transfer or read accepted in the 2 cycles before a rollback is shown
     - The store or empty-mask transfer is discarded with the rolled-back windows, and the read ends no
       window. No ``coreN_window_closed`` pulse is given. A read still enters the release stream.
   * - An empty-mask transfer on an empty open window
     - Nothing happens.
   * - Two cores with waiting requests on one L2 port
     - Round robin between the cores. Each core's order is kept. If the other port has credit, one core is no
       longer granted until its entries have left the shared port, then it moves to the other port. The order
       between cores in L2 is free.
   * - One core's requests and two ready ports
     - The core's requests stay on one port while any of them is in that port's output queue, so L2 sees
       them in order.
   * - The vocal and the mute copy of one store
     - The mute copy is never sent and leaves its queue only after L2 has accepted the vocal copy.
   * - Both partners' fingerprints of one window in the same cycle, or in any order
     - The pair is compared when both heads are present. The order of arrival is free.
   * - A pairing change against store traffic
     - The handshake stops each affected store port at a window end. Loads and reads continue. Stores are
       accepted again after the restart.
   * - A short-window command for a window already open
     - The limit applies to that window. If it already holds 8 or more stores, its next store closes it.
   * - A rollback to a window before a pending short-window switch
     - The replayed windows before the switch window keep the previous limit in both partners.
   * - Old partners at different windows in a pairing change, one of them stopped
     - The stopped partner behind is resumed to its partner's window, also while a buffer, table or queue
       limit holds the partner ahead in mid-window. The top repeats the resume step, with a rollback in
       flight too, until both partners are stopped at the same window.
   * - A reset against a transfer
     - No transfer is accepted in reset. A transfer in the cycle in which the reset takes effect is
       discarded, as are the held stores, queued requests and fingerprints of the domain.
   * - A PAIRING write while a change is pending
     - Refused with ``apb_pslverr``, nothing changes.
   * - A PAIRING write while the fabric domain is in reset
     - Accepted if no change is pending. STATUS bit 0 is set, and the value is applied by the pairing reload
       at the end of the fabric reset.
   * - An APB read of a mismatch count while the count increments
     - The value crosses as a whole, so the read returns either the old or the new value.
   * - An IRQ_STATUS clear in the same cycle as a new mismatch
     - The set wins and bit 0 stays 1.
   * - A register write and a store, an empty-mask transfer or a read in the same cycle (final revision)
     - The register write is older and is folded into the window that the transfer joins or ends. A
       younger register write is presented only after the transfer has been accepted.
