Store-stream fingerprint checker specification
==============================================

Design
------

The Stord-SFC checker sits in a strip between a cluster of four cores and the L2 row. Any two cores can be
paired for redundant execution, with one vocal core whose stores reach L2 and one mute core whose stores are
checked and then suppressed, as in "Fingerprinting Across On-Chip Memory Interconnects", section 2. Each core
has its own checker partition. The partition holds the core's retired stores in a window buffer, folds each
store into a CRC-32C fingerprint of its window and forwards held data to the core's loads. When a window
closes, its fingerprint goes to the top level, which compares it with the partner's fingerprint of the same
window and returns release or rollback to both partitions. Released stores drain in order into the top's
release queue for that core. The queue also orders the core's L2 reads behind its stores and empties through
two 128-bit write ports to the L2 fabric. Pairing, mismatch counts and the error interrupt are on APB3.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Partition
     - ``checker_partition``
     - four, ``u_partition0`` to ``u_partition3``, one hardened block placed four times without mirroring
   * - Top
     - ``fingerprint_checker``
     - one, which contains the four partitions

This document describes the base revision. The final revision adds a register-write fold and copies of the
load address register, and is described in its own section near the end. The ports and registers are specified in the interface document.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - Fabric
     - ``clk``
     - 0.937 ns (1.067 GHz, the DDR4-2133 memory clock at 1:1)
     - 10 ns
   * - APB
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is met at the SS corner
(0.63 V, 100 C) and hold at the SS and FF corners. Timing uses 5% on-chip variation on cells and wires, and
10% on the SRAMs, whose timing views exist for the typical corner only. Figures that rest on those views are
estimates. In ``func`` the constants ``scan_enable`` = 0 and ``test_mode`` = 0 apply, and in ``shift`` both
are 1. The partition has ``clk`` and ``rst_n`` only.

A signal that crosses between ``clk`` and ``apb_clk`` goes through a two-flop ``synchronizer``. Multi-bit
values (the pairing and the mismatch counts) cross as a whole under a request and acknowledge handshake, so
the receiving side sees either the old value or the new one. After a fabric reset the APB side may still
hold the request from before it in its synchronizer, and answer it. The fabric side therefore raises its
first request only when the APB side's ``exchange_ready`` shows through a synchronizer. The APB side
raises it three ``apb_clk`` edges after its own synchronizer of ``rst_n`` has released, by when its request
synchronizer has emptied and any acknowledge of the old request has fallen, so no later request is
answered by it.

Resets
~~~~~~

``rst_n`` resets the fabric domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously at the
pin and released through its own ``reset_synchronizer`` in the west end of the strip. Inside the design
the flops use the synchronized reset as a synchronous reset, because no scan flop of the ASAP7 library has
an asynchronous reset. Only the synchronizers and the APB side's ``exchange_ready`` register reset
asynchronously. The cores share the fabric reset, so no
core waits across it for a decision.

The top registers the synchronized fabric reset once more for each partition, in ``partition_reset_stage0``
to ``partition_reset_stage3``. Each stage is placed near its partition because the reset wire from the west
end runs about 460 um to ``u_partition3``. A stage stays in reset until the pairing has been reloaded, so no
core port accepts a transfer before the reload. The partition registers its ``rst_n`` once at the pin
(``partition_rst_n``) and runs every unit from that flop, which gives its reset tree a whole cycle. Only the
ready registers of the store, load and read ports also take ``rst_n`` directly, so that ready drops at the
first edge of the partition's reset. What a reset of one domain alone does is specified under special cases.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Store port
     - Registers the store at the pins, checks its epoch, encodes SECDED with 8 check bits over the 72 bits
       of data and mask, and allocates the tail entry.
   * - Address array
     - 64 entries of 37-bit address, valid bit and window sequence number in flops, one ``clock_gate`` per
       entry. Matches one load address per cycle against the valid entries and selects the youngest hit.
   * - Window buffer
     - Banks A and B, each two ``sram_64x64`` wide, written together. Bank A is read for forwarding and
       bank B for the drain.
   * - Forward unit
     - Reads bank A at the hit entry, corrects ECC and returns data and mask.
   * - Fingerprint unit
     - Folds one store per cycle into CRC-32C with one input stage and one 32-bit state stage.
   * - Window control
     - Head and tail pointers, the table of 16 windows, window close, decisions, epochs, short windows,
       pause and restart, status outputs and port ready signals.
   * - Drain unit
     - Reads bank B and the address array at the head of a released window, one store per cycle, and merges
       the core's reads into one ordered release stream against credits.
   * - Register fold
     - Final revision only, absent from the base.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Compare unit
     - A queue of eight fingerprints and a 1-bit epoch per core, and per pair the next window sequence
       number to compare. Compares the heads of a pair and returns release or rollback to both partitions.
       Releases an unpaired core's windows at once. Sends short-window commands and counts mismatches.
   * - Release queues
     - Four queues of 128 entries, each two ``sram_128x64`` wide, one 128-bit L2 request per entry, written
       one request per cycle from the core's release stream.
   * - L2 arbiter
     - Serves the four queue heads on the two write ports in round robin. Each port has a three-entry output
       queue next to its pins.
   * - Pair order
     - Holds each mute store in its queue until the vocal copy of the same store has been accepted by L2.
   * - Pairing control
     - The active pairing and the pairing change handshake, in the fabric domain.
   * - APB registers
     - Pairing, status, interrupt enable and status, and the crossed mismatch counts, in the ``apb_clk``
       domain at the west end of the strip.
   * - Channel registers
     - One register stage in each direction for the buses of partitions 0 and 3, in the south channel.

Normal operation
----------------

Store path
~~~~~~~~~~

The partition takes one store per cycle. A store is accepted when ``core_store_valid`` and
``core_store_ready`` are both high at a rising edge of ``clk``. Cycles below are counted from that transfer
at the partition pins in cycle 0. Each of the top's core pins reaches its partition pin through one buffer
and no register, so the same count holds at the top.

.. list-table:: Store pipeline
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Transfer at the pins, captured by the input registers.
   * - 1
     - Epoch check, ECC encode, tail entry allocated. The address array entry and both banks are written at
       the end of the cycle. The CRC input stage is registered. Window close is decided.
   * - 2
     - CRC state updated.
   * - 3
     - Fingerprint registered in the output register if the window closed.
   * - 4
     - ``fingerprint_valid`` with the CRC, window sequence number and epoch at the partition's south pins.

Windows
~~~~~~~

Window buffer depth is 64 entries, within the accepted range of 48 to 64. A full window holds half of the
depth, 32 stores, and a short window holds 8. A window closes at the accepted store that reaches its limit,
at an accepted store with ``core_store_last`` set, at an empty-mask transfer (``core_store_mask`` = 0), or
when a core read is accepted. An empty-mask transfer carries no data, is not stored and is not folded. An
empty-mask transfer or a read on an empty open window ends nothing. When a store and a read are accepted in
the same cycle, the store is the older of the two, so it belongs to the window that the read ends unless it
ends that window itself. Each window that closes gives one pulse on ``core_window_closed`` and one
fingerprint. Windows end by count or at a point in the core's program,
never by time, so both partners of a pair end each window at the same store.

A window holds its slot in the table of 16 windows from its first store until its last store has drained.
An empty open window holds no slot. The limits on accepting stores are given under backpressure.

Fingerprint
~~~~~~~~~~~

The fingerprint is CRC-32C with generator polynomial 0x1EDC6F41, not reflected, with the initial value
0xFFFFFFFF at the start of each window and no final XOR. Each accepted store with a non-empty mask folds
the 109-bit word {``mask[7:0]``, ``address[36:0]``, ``data[63:0]``} most significant bit first, so
``mask[7]`` is folded first and ``data[0]`` last. For each input bit b, the state s becomes s shifted left
by one, XORed with the polynomial when s[31] XOR b is 1. The state when the window closes is
``fingerprint_crc``. The following values were computed with this rule and serve as checks.

.. list-table:: CRC-32C check values
   :header-rows: 1

   * - Stores of the window (mask, address, data)
     - ``fingerprint_crc``
   * - 0xFF, 0x0000000000, 0x0000000000000000
     - 0xB25346C2
   * - 0xFF, 0x0000001000, 0x0123456789ABCDEF
     - 0x782C3F42
   * - the store above, then 0x0F, 0x1FFFFFFFFF, 0xFFFFFFFFFFFFFFFF
     - 0x3ADF29FC

Load forwarding
~~~~~~~~~~~~~~~

Each cycle the partition can take one load address and match it against every valid entry, in closed and
open windows, decided or not, that has not yet drained. The response carries the youngest hit's data and
mask after ECC correction, ``forward_multiple`` when an older valid entry matches as well, and
``forward_open`` when any matching valid entry lies in the open window. The match is fixed at one cycle
because the forwarded data, read from bank A in the next cycle, must reach the core together with its L1
data. It is the longest path of the design and is held to one cycle by registering the hit index before the
bank A read.

Bank A is read only if the hit entry is still valid in the read cycle. A load whose hit entry has drained or
was rolled back between the match and the read gets a miss response, with ``forward_hit``,
``forward_multiple`` and ``forward_open`` at 0. A store never allocates an entry freed on the same edge,
because free space is counted from the registered entry count. Bank A is therefore never read and written
at one entry on one edge.

.. list-table:: Load pipeline
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Load transfer at the pins, captured by the input register.
   * - 1
     - Match against the valid addresses, youngest hit and hit index registered.
   * - 2
     - Bank A read at the hit index.
   * - 3
     - ECC corrected, response registered.
   * - 4
     - ``core_forward_valid`` and the response at the core pins.

A load therefore sees every store accepted in an earlier cycle, and not a store accepted in the same cycle.

Comparison and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

The compare unit keeps a queue of eight fingerprints per core. It compares the heads of a pair when both are
present. Equal CRCs give release to both partitions, and different CRCs give rollback to both. An unpaired
core's fingerprints are released on arrival. A partition applies a decision to its oldest closed undecided
window and shows it to the core on ``core_decision_valid`` and ``core_decision_rollback``, one decision per
window, in window order.

.. list-table:: Fingerprint to decision, counted from the later fingerprint of the pair
   :header-rows: 1

   * - Cycle
     - Partitions 1 and 2
     - Partitions 0 and 3
   * - 0
     - Fingerprint leaves the partition output register.
     - The same.
   * - 1
     - Compare unit input register.
     - Channel register.
   * - 2
     - Compared, decision registered.
     - Compare unit input register.
   * - 3
     - Partition decision input register, head window released.
     - Compared, decision registered.
   * - 4
     - ``core_decision_valid`` at the core pins.
     - Channel register.
   * - 5
     -
     - Partition decision input register, head window released.
   * - 6
     -
     - ``core_decision_valid`` at the core pins.

A pair of a middle and an end partition is compared in the cycle after the end partition's fingerprint
reaches the compare unit's input register. With both fingerprints at the partition pins in cycle 0, the
middle partition shows the decision at its core pins in cycle 5 and the end partition in cycle 6, 9 and 10
cycles from the window-ending transfer, each one cycle after its head window is released.

Drain
~~~~~

A released window's stores drain in order at one store per cycle through bank B while the partition has
release credits. Cycle R below is the cycle in which the window at the buffer head is released.

.. list-table:: Drain pipeline
   :header-rows: 1

   * - Cycle
     - Action
   * - R
     - Head window marked released.
   * - R + 1
     - Bank B read at the head entry, address taken from the address array. The store enters the release
       stream in this cycle, so the entry's valid bit is cleared and one credit is used.
   * - R + 2
     - ECC corrected, L2 request word built and registered.
   * - R + 3
     - ``release_valid`` and ``release_request`` at the partition's south pins.

The partition starts with 128 credits, one for each entry of its release queue, gets one back on each
``release_credit`` pulse and sends a request only with a credit. A rolled-back store never enters the
release stream.

Release queue to L2
~~~~~~~~~~~~~~~~~~~

The top writes each request of a release stream into that core's queue, with the core number in bits
119:118, and serves the queue heads on the two L2 write ports. Cycle Q is the cycle in which a request is at
the partition's south pins.

.. list-table:: Release queue pipeline, empty queue and ready port
   :header-rows: 1

   * - Cycle
     - Partitions 1 and 2
     - Partitions 0 and 3
   * - Q
     - Request at the partition pins.
     - The same.
   * - Q + 1
     - Queue input register.
     - Channel register.
   * - Q + 2
     - Written at the queue tail.
     - Queue input register.
   * - Q + 3
     - Head read, granted to a port.
     - Written at the queue tail.
   * - Q + 4
     - Read data into the port's output queue.
     - Head read, granted to a port.
   * - Q + 5
     - ``l2_write*_valid`` and ``l2_write*_data`` from the output queue head.
     - Read data into the port's output queue.
   * - Q + 6
     -
     - ``l2_write*_valid`` and ``l2_write*_data`` from the output queue head.

The head read follows the write of the same entry by at least one edge, because the SRAM model returns X
for a read of the address written on the same edge. A mute core's store leaves the queue without a grant
once the pair order allows it. A ``release_credit`` pulse is sent when an entry leaves the queue. The
testbench checks order and rate on the drain and queue paths, not their latency. The latencies as built are
listed under implementation figures.

L2 arbitration
~~~~~~~~~~~~~~

The arbiter grants the four queue heads to the two ports in round robin. Each port has a three-entry output
queue next to its pins, advanced by its ``l2_write*_ready`` each cycle and filled against credits, so a
port accepts a request in each cycle that it is ready. A core's requests stay on one port, in order, while
any of them is in that port's output queue. When two cores with waiting requests share one port and the
other port has credit, one of them is no longer granted until its entries have left the shared port, and it
then moves to the other port. The order of requests of different cores in L2 is free.

Pairs and pair order
~~~~~~~~~~~~~~~~~~~~

Two pair slots exist, A and B, each with an enable, a vocal core and a mute core. The vocal core's released
stores go to L2. The mute core's released stores are kept in its queue and not sent. Each mute store leaves
the queue only after the vocal core's copy of the same store has been accepted by L2, which the top counts
per pair. The mute core's reads are sent to L2 in its own order, so they follow the vocal core's writes.
Releasing after comparison in this way follows "Fingerprinting Across On-Chip Memory Interconnects",
section 3.2.

Order of stores, reads and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reads are merged into the release stream. A read is ordered behind every store accepted before it,
including a store accepted in the same cycle, and ahead of every store accepted after it. Because an accepted
read ends a non-empty open window, every store ahead of a read lies in a closed window. The read waits in the
partition's read queue until those windows have been released and their stores have entered the release
stream. Stores and register writes are presented in program order. A register write presented in the same
cycle as a store is older than that store, and a younger register write is presented only after the store has
been accepted.

Core obligations
~~~~~~~~~~~~~~~~

The design relies on the following from each core:

* The core presents retired stores and register writes in program order and tags each with the epoch last
  seen on ``core_epoch``.
* The core presents stores and reads in program order. A read is presented only after every older store has
  been accepted, and a younger store only from the cycle after the read has been accepted. Both partners
  therefore end a window at the same read.
* A core that retires 64 instructions without a store while its open window holds a store ends that window
  with an empty-mask transfer. The count of 64 is the same in both partners and is taken in retired
  instructions, not cycles, because a mute core's read can wait longer than its partner's.
* A load that needs bytes which the youngest hit does not carry, while ``forward_multiple`` shows that an
  older held store matches, waits for the drain of that store and is replayed. If the load is the core's
  oldest instruction and its response shows ``forward_open``, the core first ends the window with an
  empty-mask transfer. Both partners hold the same stores in the open window at that point, so both end it
  at the same store.
* After a rollback decision the core resumes execution from the first instruction of the rolled-back window.
* The core is reset with the fabric.

Special cases
-------------

Rollback and epochs
~~~~~~~~~~~~~~~~~~~

A rollback decision for window W, the oldest undecided window, discards W and every younger window including
the open one, frees their entries, flips the partition's epoch and sets the open window's sequence number to
W. ``core_epoch`` shows the new epoch in the same cycle as ``core_decision_rollback``. A store whose epoch
differs from ``core_epoch`` in its transfer cycle is accepted and dropped. It is not stored, not folded and
not counted, and its ``last`` flag or empty mask ends no window. In the compare unit a rollback flips both
cores' epochs, flushes both queues and adds one to the pair's mismatch count. Fingerprints of a core's old
epoch are dropped on arrival.

The epoch check is made where the store is allocated, one cycle after its transfer, against the epoch that
holds after the decision taken in that cycle. A rollback takes effect inside the partition one cycle before
it is shown at the core pins. For a rollback shown in cycle t, every store and empty-mask transfer accepted
in cycle t − 2 or t − 1 is therefore discarded with the rolled-back windows, and a read accepted in those
cycles ends no window. Such a transfer gives no ``core_window_closed`` pulse. Without this rule a store
tagged with the old epoch would be written into the replayed window. A read accepted in those cycles still
enters the release stream, behind the stores released before the rollback.

Window sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~

Window sequence numbers are 5 bits wide and the table slot is their low 4 bits. A partition never holds more
than 16 windows, so held windows differ in their low 4 bits. Order between two numbers a and b is the sign
of a − b taken as a 5-bit two's complement number. Because at most 8 windows of a partition are closed and
undecided, the open windows of two partners never differ by more than 8, well inside the 15 that the signed
difference can order.

Short windows
~~~~~~~~~~~~~

``status_low`` is asserted when fewer than 32 entries (half the depth) are free and deasserted when 48 or
more (three quarters) are free. When either partner's ``status_low`` rises, or falls with both deasserted,
the top sends both partitions ``short_valid`` with ``short_window`` = D + 9 and ``short_enable`` set to the
new state. D is the sequence number of the pair's oldest window whose decision has not been sent, counting a
decision sent in the same cycle. An unpaired core gets ``short_window`` = ``status_window`` + 2.

The partition keeps a base setting and at most one pending switch (``short_enable``, ``short_window``). The
open window uses the switch's setting when its sequence number is at or beyond ``short_window``, in sequence
order and including a window already open, and the base setting otherwise. A window holds at most 8 stores
when its setting is 1 and the full 32 when it is 0. The switch settles and becomes the base once no window
before ``short_window`` is open or undecided, that is when the oldest undecided window, or the open window
if none is undecided, is at or beyond it. It must not settle earlier, because a rollback can reopen any
undecided window. A partner that had already switched would then replay the older windows with the new
limit and the other with the old one, and every replayed window would mismatch again. A released window is
never reopened. If the open window already holds 8 or more stores when its limit drops to 8, its next store
closes it. A command at the ``short_*`` pins in cycle s applies to stores transferred from cycle s + 2 on.

The top sends the next command to a pair only when the pair's D, not counting a decision of the same cycle,
is at or beyond the previous switch window. The release of the window before the switch has then been sent
ahead of the command, so both partitions have settled the previous switch when the new one arrives, and a
partition never holds two pending switches. A change of ``status_low`` waits until then, and the command
carries the state at that time. The same rule applies to an unpaired core with its own D.

Decisions and all other commands to a partition travel on one in-order pipeline of fixed latency, and a
partition's fingerprints reach the compare unit in order. When a command arrives, window D is still
undecided in both partners and at most 8 windows are closed and undecided, so neither partner has opened
window D + 9 and both switch at the same window. The in-order delivery also means that no fingerprint of the
epoch before last can arrive, so a 1-bit epoch is enough.

Pairing change
~~~~~~~~~~~~~~

A write to PAIRING starts a change for each pair slot whose enable, vocal core or mute core changes, and
the change affects every core of such a slot in the old and in the new pairing. STATUS bit 0 shows the
change pending until it has been applied. The delay from the write to the stop of the affected store ports
is free, and it varies by tens of cycles with the phase of the crossing. The change runs as a handshake in
the fabric domain:

1. The top asserts ``pause`` to each affected partition. Each stops accepting stores at its next window end,
   at once if its open window is empty. While ``pause`` is high, the store and read ports together take at
   most one transfer every other cycle, so that a window end is seen before the next transfer is taken. A
   partition reports ``status_stopped`` when ``pause`` is high, its open window is empty and no resume
   target is pending.
2. Whenever a partner of an old pair reports ``status_stopped`` with a ``status_window`` behind its
   partner's, the top sends it ``resume_valid`` with ``resume_window`` set to the partner's number, whether
   or not the partner ahead has stopped. A partner ahead that its buffer, window table, undecided or read
   queue limit holds in mid-window can only reach its window end after decisions that need the windows of
   the partner behind. The resumed partition accepts stores until ``status_window`` equals
   ``resume_window`` with its open window empty, then stops again. The target stays set until it is
   reached, and is cleared by a rollback, by ``restart`` or by the deassertion of ``pause``. A rollback
   moves both partners back to the decided window, where both stop, so a pair that mismatches in every
   window still comes to rest with both partners at one window. The step repeats as often as needed,
   because the partner ahead can stop at a later window, and a rollback decision still in flight can move
   both partners back after a resume was sent. The top acts only on status sampled after every command it
   sent to that partition has arrived, and waits 15 cycles after each ``pause`` or ``resume_valid`` command
   and after each rollback decision that it sends to an affected core.
3. Each affected partition drains its released windows and receives its remaining decisions, then asserts
   ``status_idle``.
4. When all affected partitions are idle, the partners of each old pair in a changed slot show the same
   ``status_window``, the compare queues of the affected cores are empty, their release queues hold no store
   and the pair-order count is zero, the top applies the new pairing, pulses ``restart`` and deasserts
   ``pause``. ``restart`` sets the window sequence numbers to 0 with full windows. Loads and reads are
   served throughout.

Epochs are kept across the change, and the compare unit keeps one epoch per core. A write to PAIRING while a
change is pending is refused with PSLVERR and changes nothing.

Backpressure
~~~~~~~~~~~~

``core_store_ready`` is low while the partition is in reset, while it is stopped by ``pause``, while the
window table is full, while 8 windows are closed and undecided, and while the buffer has no free entry.
Because ready is a registered output, it looks one transfer ahead. The store in the input register and a
store that can still be taken at the pins in the current cycle both count as allocated, and each as ending
its window, against the 64 entries, the 16 table slots and the 8 undecided windows. Ready therefore falls
up to two transfers before a limit is reached, and no ninth window is closed undecided and no held entry is
overwritten.

A read can end a window as well, and a store and a read processed together end at most one window.
``core_read_ready`` therefore counts the undecided windows together with the store port, in the same way. It
is also low in reset and while 4 reads wait in the read queue, again counting the transfers in flight.
Without the common count a read could close a ninth undecided window, the compare queue of 8 would overflow
and the pair would stop.

When a release queue is full, its partition runs out of credits and its drain stops. A stalled L2 port
therefore fills the queues that use it, then the buffers, and stalls the cores' stores. Loads are still
served.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A transfer in the cycle in which a reset
takes effect is discarded, as is all state in flight in the domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the window buffers, the compare queues, the release queues and the output queues, and clears
       the mismatch counts. Both ``l2_write*_valid`` are low from the first ``clk`` edge of ``rst_n`` and
       the ready of each core port from the second edge, one later because of the partition reset stage.
       After release, the active pairing is reloaded from the APB PAIRING register before any port accepts a
       transfer. A pending change is applied by that reload. Epochs and window sequence numbers restart at
       0.
   * - ``apb_rst_n`` alone
     - Clears IRQ_ENABLE and IRQ_STATUS. The active pairing lives in the fabric domain and is kept, and
       PAIRING reads it back after the reset. A change whose request has reached the fabric domain
       completes, and one whose request has not is dropped. ``apb_pready`` is low from the second
       ``apb_clk`` edge of ``apb_rst_n`` until after its release, so no APB transfer completes. A transfer
       set up during the reset completes once ``apb_pready`` rises.
   * - Both, overlapping
     - A domain in reset presents the unpaired value across the crossing, so all cores are unpaired after
       both resets have ended, in either order of release.

Only a software write to PAIRING, or a reset of both domains, unpairs cores. In particular a mute core's
stores never reach L2 across an APB reset alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro and wrapper
     - Count
     - Word
   * - Window buffer banks A and B
     - ``fakeregfile_64x64`` in ``sram_64x64``
     - 4 per partition, 16 in all
     - data 64, mask 8, check bits 8 (two macros wide)
   * - Release queue
     - ``fakeregfile_128x64`` in ``sram_128x64``
     - 2 per core, 8 in all
     - one 128-bit L2 request (two macros wide)

Each macro sits behind a wrapper with one write port and one read port, both on ``clk``. Reads are
synchronous, and read data is valid in the cycle after the read edge and holds until the next read. The
project models the macros itself because the kit's behavioural models do not match the LEF ports. A read of
the address written on the same edge returns X and never occurs, which the release queue and the forward
unit ensure as described under normal operation.

Budgets
-------

Comparison latency
~~~~~~~~~~~~~~~~~~

Serializing instructions stall the core for the whole comparison latency ("Fingerprinting Across On-Chip
Memory Interconnects", section 3.3), so the latency is bounded.

.. list-table::
   :header-rows: 1

   * - Span
     - Bound
     - Partitions 1 and 2
     - Partitions 0 and 3
   * - Later fingerprint at the partition pins to ``core_decision_valid`` at the core pins
     - 8 cycles
     - 4
     - 6
   * - Window-ending transfer at the core pins to ``core_decision_valid`` at the core pins
     - 12 cycles
     - 8
     - 10

The second line adds the 4 cycles of the store pipeline to the first. The head window is released one cycle
before the decision is shown. The end partitions need their
channel registers because their hop to the center would otherwise be about 200 um in one cycle. The
placement puts each channel register under the partition pin that it serves (``flow/top/global_place.tcl``),
and a register that drives its pin through an inverter (the scan flop has only an inverted output) goes
there with that inverter, so that the long wire lies on the register's input, which the top's repair buffers,
and not between the register and the partition. The partition's timing views state a 320 ps slew limit on
every input, so that the top's repair and sign-off judge slew at the partition pins.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left inside the design at SS
   * - Core ports
     - 500 ps
     - 470 ps
     - 937 − 28 − 500 = 409 ps in, 937 − 28 − 470 = 439 ps out
   * - L2 ports
     - 380 ps
     - 400 ps
     - 529 ps from ``l2_write*_ready`` to the flops it enables, 509 ps from clock to the data and valid pins
   * - APB and ``irq_error``
     - 5 ns
     - 5 ns
     - half of the 10 ns period each way
   * - Scan ports in ``shift``
     - 5 ns
     - 5 ns
     - half of the 10 ns period each way

Core ports are registered at the partition pins in both directions. L2 outputs are driven from flops, and
``l2_write*_ready`` only enables flops near the pins.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off on its own, so its port budgets are derived from the top's. The top's core pins
lie directly above the partition's, with one port buffer of the top's own between each pair, and the top's
side of a core port, buffer and wiring, is taken as at most 30 ps. The south-edge
ports are driven and captured by top flops. The longest top hop, from a south pin to the compare unit, a
queue input register or a channel register, is about 100 um across plus the channel height. The top keeps
520 ps for its flop, that wire and the skew between the levels, and the partition keeps the rest of the
cycle for a flop and a buffer.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Derivation
     - Input delay
     - Output delay
     - Left inside the partition at SS
   * - Core inputs
     - top budget 500 ps plus 30 ps for the top's port buffer and wiring
     - 530 ps
     -
     - 937 − 28 − 530 = 379 ps to the input register
   * - Core outputs
     - top budget 470 ps plus 30 ps for the top's port buffer and wiring
     -
     - 500 ps
     - 937 − 28 − 500 = 409 ps from clock to pin
   * - South-edge inputs
     - top flop and wire, 520 ps
     - 520 ps
     -
     - 937 − 28 − 520 = 389 ps to the input register
   * - South-edge outputs
     - top wire and flop, 520 ps
     -
     - 520 ps
     - 389 ps from clock to pin
   * - Scan ports in ``shift``
     - as the top
     - 5 ns
     - 5 ns
     - half of the 10 ns period

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate was 24,000 cells per partition and 12,000 cells of the top's own logic. The frozen RTL,
with the window buffer at its largest allowed depth of 64 entries, synthesizes to about 16,800 cells per
partition, and placement, scan, the clock tree and repair bring it to about 22,700 placed and routed cells.
The top's own logic synthesizes to about 12,800 cells. At most 28% of the cells at each level are SLVT,
which is the package's thermal budget.

Floorplan
---------

The strip is about 5:1. Partitions 0 and 1 sit west of the center and partitions 2 and 3 east of it, each
below its core. The top owns the center, a south channel below all partitions, the vertical channels between
them, a west end region, an east end beside partition 3 and a band of rows for the port buffers above the
partitions. The partition outline was first estimated from the requirements' cell count and then derived
again from the synthesis of the frozen RTL with the same arithmetic, each edge snapped to the site
(0.054 um) and row (0.27 um) grid. Outline and pins freeze with the base revision, and the flow gives the
frozen core size instead of deriving it again, so that later synthesis changes cannot move it.

.. list-table:: Partition outline, frozen
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Standard cells
     - synthesis of the frozen RTL, 16,833 cells, each flop counted as its scan flop
     - 2,935.0 um²
   * - SRAMs
     - 4 × 234.1 um² (8.36 × 28 um)
     - 936.3 um²
   * - Placed area
     - 2,935.0 + 936.3
     - 3,871.3 um²
   * - Core area at 51%
     - 3,871.3 / 0.51
     - 7,590.8 um²
   * - Width
     - about 101 um, 1,870 sites × 0.054 um
     - 100.98 um
   * - Height
     - 7,590.8 / 100.98 = 75.17 um, rounded up to 279 rows × 0.27 um
     - 75.33 um
   * - Die
     - core and a margin of 10 sites and 2 rows on each side, 102.06 × 76.41 um
     - 7,798.4 um², 50.9% at the floorplan
   * - Core pins
     - 353 pins of one core interface in 100.98 um on M5 (0.048 um pitch, 2,103 tracks), clear of every M5
       strap's track
     - 177 gaps of 5 tracks, 156 of 6 and 19 wider ones over the straps

The first estimate, from 24,000 cells at about 0.14 um² each, gave 309 rows (83.43 um) at the same width.
The final revision's register fold adds about 200 um² of cells in the same outline, 54.1% at the
floorplan.

.. list-table:: Strip, as built
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - South channel wires
     - about 200 south-edge signals per partition, two partitions' buses under partitions 1 and 2, and about
       20 wires to the APB crossing under partitions 0 and 1
     - about 420
   * - South channel height
     - 72 rows give 405 M4 tracks (0.048 um) and 303 M6 tracks (0.064 um), 708 in all, so 420 wires use
       59% of them, and 79% of the 531 left after the router's stock 0.25 reduction. The partitions' M4 pins
       on the west and east edges need a y that is a multiple of both the row and the M4 pitch (2.16 um),
       which 72 rows give and 69 do not.
     - 19.44 um
   * - Vertical channels
     - at most 10 um, snapped so that each partition's pins land on the top's M5 tracks (0.432 um)
     - 5.99 to 6.37 um
   * - West end
     - APB registers and synchronizers
     - 9.94 um
   * - Center
     - eight queue SRAMs of 281 um² (8.36 × 33.6 um), 2,247 um², and part of the top's 12,800 cells
     - 70.36 um
   * - East end
     - room for partition 3's scan outputs to reach the top's chain segment
     - 6.05 um
   * - Strip width
     - 9.94 + 4 × 102.06 + 6.37 + 6.05 + 70.36 + 5.99 + 6.37 + 6.05, on the site grid
     - 519.372 um
   * - Strip height
     - 19.44 um south channel + 76.41 um partition + 1.62 um port buffer band
     - 97.470 um
   * - Die and aspect ratio
     - 519.372 × 97.470 um, limit 51,300 um²
     - 50,623 um², 5.33:1

The mismatch counters are fabric-domain registers placed in the west end beside their crossing, so the
channel carries their two increment wires instead of two 32-bit counts.

Every core port has exactly one buffer of the top's own, ``BUFx3_ASAP7_75t_SL``, so each partition pin meets
a top driver or load of known size and the top's side of the port is timed as the top's. The buffers stand in
a band of top rows between the partitions and the north die edge, each directly under its port pin. Each top
core pin keeps the layer, width and x position of the partition pin below it and lies on the north die edge,
so the core's pin order holds. The floorplan reads the pin positions from the partition's abstract, so a pin
that moves in the partition moves with it at the top. The band's height follows from the buffer count, the
cell width and the pin pitch.

.. list-table:: Port buffer band, as built
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Buffers
     - one for each north core pin of a partition
     - 353 a partition, 1,412 in all
   * - Closest pin pitch
     - 5 M5 tracks of 0.048 um
     - 0.240 um
   * - Buffer width
     - 6 sites of 0.054 um
     - 0.324 um
   * - Buffer rows
     - 0.324 / 0.240 = 1.35, rounded up, since a buffer under one pin covers the next pin's column and
       neighbouring pins take turns between the rows
     - 2
   * - Row fill
     - 353 × 0.324 / (2 × 102.06)
     - 56%
   * - Band height
     - 2 buffer rows, 2 rows of keep-out above the partitions and 2 rows between the core edge and the die
       edge, 6 × 0.27 um
     - 1.62 um
   * - Die
     - 513.32 + 6.05 um east end by 95.85 + 1.62 um
     - 519.37 × 97.47 um, 50,623 um² of at most 51,300 um², 5.33:1

Going east, each buffer takes the row in which it can stand furthest west with its pin still over it, which
leaves the most room for the next, and then moves back towards the middle of its pin as far as its neighbours
allow. The band rows' taps stand one above the other every 25 um, so a tap under a buffer moves aside within
its row by a few sites. The band is a placement region of its own that holds the port buffers alone, and the
buffers and both nets of each are marked dont_touch, so no repair sizes, moves or removes them or buffers
their nets again. The SLVT cell keeps the top's side of a core port inside its 30 ps at SS.

Inside a partition, the core pins and input registers lie along the north edge, in the core's pin order, on
M5. The address array lies below them and the fingerprint unit beside the store port. Bank A lies toward the
north so that forwarded data returns to the core pins, and bank B toward the south so that the drain leaves
through the south edge. The SRAMs sit flush with the core edge in facing pairs, so each pair's pins share
one channel. The south edge carries the top interface, the clock and the reset, and the west and east edges
carry ``scan_in[7:0]`` and ``scan_out[7:0]``.

At the center, the eight queue SRAMs stand in two rows of facing pairs, cores 0 and 1 to the west and
cores 2 and 3 to the east. The compare unit, the arbiter and the L2 output registers lie below them, next to
the L2 pins, which are centered on the south edge. The APB registers and the reset synchronizers lie in the
west end, so only synchronized signals run along the channel. APB, clocks, resets, the interrupt and the
scan ports are on the west edge, with the scan outputs low beside ``clk`` and ``rst_n``.

Partitions route on M1 to M6. The top routes on M1 to M7 and uses only M7 over the partitions, so top-level
horizontal buses use the south channel. M8 and M9 carry power only.

Clock, power and scan
---------------------

``clk`` enters at the west edge and runs along the south channel to a root at the center. From the root, one
pair of runs west and east drives the four partition clock pins, in the middle of each south edge, and a
second pair, behind a top root, drives the taps of the top's own tree. The top's registers are grouped into
regions by where they are placed, one for each partition's span of the strip and one for the center, split
where the registers leave a gap of more than 30 um. Each region has a tap for its free registers and one
for its clock gates, each SRAM has a tap of its own, and a local tree is built below each tap and each
clock gate. Delay buffers in front of the taps, the clock gates and the top root balance these groups
against each other (the SRAM taps' delay buffers stand in the south channel below the tap, since beside it,
between the queue SRAMs, they shared a 4.2 um row segment with three clock drivers and dropped VSS by 2.04%,
over the top's 2%, in the fifth and sixth release runs), at the mean of the slow arrival and the fast one scaled to the slow corner, and put
the mean of each partition's registers 6 ps ahead of the mean of the top's registers at SS. The lead is
what routing moves them apart, the middle of the offsets that the routed netlists of both levels gave in
the release runs (``runs/release_run.rst``), where the partitions' means came out between 13.2 ps ahead
and 0.3 ps behind the top's with a lead of 12 ps. A smaller lead brings the top's groups earlier rather
than the partitions later, which takes hold at FF from the paths into the queue SRAMs; the top's ECO
repairs what that leaves. What spread the
partitions is the global routes: their clock pins came out of global routing up to 13 ps apart at SS, and
the global route stage trims each partition's branch towards the latest pin by swapping the flavor of
buffers that drive only that branch (its tap, its delay buffers and, for the end partitions, the three
trunk repeaters in front of the tap), one swap or a pair of opposite swaps a round, which keeps every
footprint and wire. With the taps and delay buffers alone the trim could not slow partition 3, whose tap
was already RVT (seventh release run); with the trunk repeaters and pairs the pins ended 0.4 ps apart on
the global routes and 1.9 ps apart routed, and the partitions 3.4 to 5.3 ps ahead of the top's mean at SS
(ninth release run). A partition's registers
are taken to arrive at its clock pin's arrival plus the middle of the shortest and longest clock path that
its timing view states, which on the routed netlists of both levels lay within 2 ps of the mean of its
registers. Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper and take ``scan_enable`` on
their test enable. ``apb_clk`` has a small tree in the west end.

Across both levels, the clock skew over every register of the top and of the four partitions is at most
the partition's own clock skew plus 25 ps at SS and 20 ps at FF, and the mean clock arrival at each
partition's registers lies within 10 ps of the top registers' mean at SS and 20 ps at FF. The partition's
tree sets most of the figure and is signed off with the partition (78 ps at SS on the routed partition).
The top's registers, whose own skew is under 35 ps, lie inside that spread when both levels share a mean.
The core ports' boundary budget allows 5 ps between the routed means at SS, and 5 ps more is left for
what routing moves beyond the tree's lead, so 10 ps. The flat figure grows by the offsets on
both sides, twice 10 ps, and by about 5 ps between the four partition pins, which gives 25 ps. At FF the
partitions' branches, which hold more wire than the top's delay buffers, arrive up to 15 ps after the
top's mean, which the 20 ps allow, while the partition's own spread shrinks with its delays.

The partition grid has M1 and M2 rails, M5 and M6 straps and supply pins on M6. The top adds M7 straps,
which also connect to the partitions, and an M8 and M9 mesh fed at modelled bump positions. The port buffer
band's rows have M1 and M2 rails like every top row. The top grid's M5 straps would stand on the tracks of
the port pins there, so the band takes its M5 strap pairs in the gaps that each partition leaves between its
north pins for its own straps, 19 a partition, and these join the rails to an M6 pair of 0.416 um lines along
the band, which meets the top grid's M5 straps in the channels, the center and both ends. Static IR drop
is at most 3% per rail in all, because the drops of the two levels add, and is shared as 2% for the top from
the bumps to the partition supply pins and 1% inside the partition. SRAM power is 2 mW for each
``fakeregfile_64x64`` (8 mW per partition) and 1.5 mW for each ``fakeregfile_128x64`` (12 mW at the top).

Scan replaces all flops except the synchronizer flops by an ``SDFH*`` scan flop through the project's
OpenDB script, and chains are stitched by location. Eight ``clk`` chains run from ``scan_in[i]`` through
partitions 0, 1, 2 and 3, as the RTL connects them, and then through the top's own flops to ``scan_out[i]``,
so stitching changes no partition input. The top's segment of chain i starts at partition 3's
``scan_out[i]``, which the east end takes down to the south channel, and runs west along lane i of the south
channel, the i-th eighth of its ``clk`` flops counted from the south. Where the lane passes under a region
between the partitions, the segment goes up through the i-th eighth of that region's ``clk`` flops and back.
It ends near ``scan_out[i]``, low on the west edge, so no link of a chain crosses a partition far from a
channel, where a repair buffer would find no site. A ninth chain, ``scan_in[8]`` to ``scan_out[8]``, holds the
``apb_clk`` flops. Both clocks shift at 10 ns.

Final revision
--------------

The final revision extends the fingerprint to each core's retired register writes. The partition takes one
register write per cycle on ``core_regwrite_*`` and folds it into the window that is open when it is
accepted. Register writes carry the epoch, and a write whose epoch differs from ``core_epoch`` is accepted
and dropped. ``core_regwrite_ready`` is low in reset and while the partition is stopped by ``pause``. In the
base revision it is tied low.

The register fold is a second CRC unit beside the first. It uses CRC-32 with generator polynomial
0x04C11DB7, not reflected, with the initial value 0xFFFFFFFF at each window start and no final XOR, and
folds the 70-bit word {``index[5:0]``, ``data[63:0]``} most significant bit first. The fingerprint is the
store CRC XOR the register CRC, so ``fingerprint_crc`` stays 32 bits wide, and the top and all pins are
unchanged. A window without register writes has a register CRC of 0, so its fingerprint is the store CRC
alone, as in the base revision. The initial value applies from the first register write of a window.

A register write passes through the cycles of a store: the input register in cycle 0, the epoch check and
the CRC input stage in cycle 1 and the CRC state in cycle 2. The fingerprint, 4 cycles after the
window-ending transfer, therefore includes every register write accepted up to and including the cycle of
that transfer. A register write accepted in the same cycle as a store, an empty-mask transfer or a read is
older than that transfer and is folded into the window that the transfer joins or ends. The core presents a
younger register write only after the transfer has been accepted, and it then belongs to the next window.
Register writes accepted while the open window holds no store stay in that window until a store joins it,
also across a pause, a resume and a restart.

The epoch check and the discard rule of stores apply to register writes unchanged. A rollback discards the
register writes of the rolled-back open window, and a register write accepted in the 2 cycles before the
rollback is shown is discarded as well.

``core_regwrite_ready`` is low only in reset and while the partition is stopped, that is while ``pause`` is
high, the open window holds no store and no resume target is pending. The limits of the store port do not
apply to it, so it is high whenever ``core_store_ready`` is high, and a register write presented together
with a younger store is never left behind that store. Ready falls 2 cycles after the window-ending transfer
at which a partition stops, so a register write accepted in the cycle between them is folded into the next
window. When ``pause`` arrives on an empty open window and the partition stops at once, the cycle of the
fall is free, like that of the pause itself. The ready register takes ``rst_n`` directly, as the other ready registers do.

The second polynomial is required because CRC is linear. A fault that corrupts a value before it is both
written to a register and stored changes both folds. When the corrupted bits are followed by the same number
of folded bits in both streams, for example in the last register write and the last store of a window, the
two changes are equal under one polynomial and the XOR cancels them. Under two different polynomials the
changes are equal only for about one error pattern in 2³².

The register fold adds about 8% to the partition logic. In the frozen base outline this gives
(3,360 × 1.08 + 936) / 8,424 = 54.2%, about 55%. The final revision is a patch applied to a copy of the RTL
and is implemented in the base's outline, pins and macro places, with the same limits.

The address array holds the registered load address in eight copies, one for each group of eight entries,
and each entry compares against the copy of its group. The copies load ``core_load_address`` in every cycle
on the free-running clock, so that an accepted load is matched exactly as in the base revision, where the
one register loads only with ``core_load_valid``. A match is used only for an accepted load, since the
forward unit takes the lookup result under ``lookup_valid``. The copies are placed with their groups rather
than at the north edge. In the routed final partition one register's wire across the whole array set the
one-cycle match, and a shared clock gate for the copies would clock them apart from the entries and the
input ports that they meet. The copies have no reset and are scan flops. They add 259 scan flops, about
94 um², which gives about 55.3% at the floorplan.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A transaction-level model in Python holds the rules of this document: the CRC-32C fold, window formation,
decisions and rollback, the read rule, forwarding results, short windows, the pairing handshake, APB
behaviour across resets, pair order and a cycle model of the L2 arbiter. Its 31 tests run in CI with
pytest. The fold is cross-checked against polynomial division and a byte-wise table, and each test has been
seen to fail on a model with one rule broken. Read order and pair order are modelled per transaction,
without cycle timing, except in the L2 arbiter.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The testbench ``fingerprint_checker_tb`` drives the four core interfaces, both L2 ports and APB. Its core
model keeps the core obligations. It presents stores and reads in program order, expects a window end at
every read behind stores, ends a window after 64 retired instructions without a store and at a
``forward_open`` load, and replays a rolled-back window. The bench checks the L2 requests against each
core's program, mute suppression and pair order, every decision and its latency (at most 12 cycles), one
``core_window_closed`` pulse per window end within 16 cycles, the forwarding results and the APB registers.
A run is selected with ``+test=NAME`` and ``+seed=N``, and ``workload`` is the default.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents and checks
   * - ``workload``
     - Both pairs at full L2 rate. Each core offers 99% stores and 1% reads, sets ``last`` on 0.2% of its
       stores and presents a load in 30% of cycles. Steady-state store rate of at least 0.97 per core and
       cycle, and the decision latency.
   * - ``forwarding``
     - Partial stores, multiple hits, window ends at ``forward_open`` loads and loads that wait for a drain,
       with both L2 ports ready only part of the time.
   * - ``mismatch``
     - 25 one-bit differences in mask, address and data, each of which must roll back both partners.
       Mismatch counts, the interrupt's enable, status and clear, and a swap of pair A after an odd number
       (7) of rollbacks. Then the count latency, and a mismatch counted just after a 40-cycle fabric reset,
       which must set IRQ_STATUS and ``irq_error``.
   * - ``short``
     - A leader 8 windows ahead of a partner held in window 0, then L2 backpressure. Every core must close
       windows at 8 stores and see ``window_short`` clear again. Then every core alone, so that the latency
       from a release decision to ``l2_write*_valid`` is measured with empty queues.
   * - ``pairing``
     - Refused PAIRING writes and their PSLVERR, unmapped addresses, a swap of pair A and a split of pair B
       under store traffic and L2 backpressure, a write refused while the change is pending, and cores 2
       and 3 paired again. Pair A (core 1 vocal, core 0 mute) dissolved with core 0 stopped at window 10
       and core 1 resumed from window 5 toward it, when a difference in core 1's window 5 rolls both back.
       Both cores must stop at window 5 and the change must apply there, so each core replays window 5 at
       one store per cycle, and core 0's stores from that window on must reach L2 as those of an unpaired
       core. Pair A dissolved while core 1 is held in mid-window by its buffer (three windows of 20 stores
       and 4 open, two of 31 and 2 open) or by 4 waiting reads, with core 2 idle: the change must complete
       and both cores' stores reach L2. Pair A of cores 1 and 2 dissolved in 96 trials while core 2
       inverts data bit 5 of every store, so that every window rolls back, with core 2 showing stores in
       60 to 100% of cycles and the write 10 to 160 cycles after the start. The change must apply within
       4,000 cycles of the write, and both cores must release windows after it.
   * - ``l2port``
     - All cores through port 0 while port 1 is stalled. Then port 1 holds mute reads while two vocal
       cores start on port 0, and after port 1 recovers cores 0 and 2 must each take at least 540 stores in
       600 cycles.
   * - ``table``
     - Both L2 ports stalled. Each core must stop with 144 to 147 stores not yet in L2, a mute core with
       144.
   * - ``fabric_reset``
     - Fabric reset in mid-traffic. The edges at which the L2 valids and the core ports' ready drop, the
       first store, load and read within 100 cycles of the release, and the reloaded pairing. The bound is
       the last edge at which the ports become ready (implementation figures) with 9 cycles of margin.
   * - ``apb_reset``
     - APB reset alone in mid-traffic. ``apb_pready`` and ``irq_error`` during the reset, the first read
       after it, PAIRING read back, and no mute store in L2.
   * - ``load_only``
     - Stores followed by loads only. Each core must end its open window once by the 64-instruction rule,
       and its stores must reach L2.
   * - ``resets``
     - Three mismatches, then a PAIRING write during a fabric reset, which the reload must apply and which
       leaves the mismatch counts cleared. Both resets together must unpair every core in either order of
       release. ``rst_n`` low for a pulse between two ``clk`` edges and for each length from 1 to 40
       cycles, eight times each at random phases of ``apb_clk`` with the cores idle, then pulses of 2, 3
       and 4 cycles and of 0.35 ns under traffic of both pairs: no request presented before a reset may
       reach L2 after it. Last, 64 fabric resets of a pulse or 1 to 13 cycles at random phases of
       ``apb_clk``, each against the exchange of pair A's count of 3 and followed by a mismatch at the
       first ready edge, which must read 1 in MISMATCH_A and set IRQ_STATUS and ``irq_error``. The edge
       from which every core store port is ready again is measured after each of these resets.
   * - ``held``
     - Full and wrapped buffers with many held stores matching one load, injected mismatches and full L2
       stalls. The youngest hit, ``forward_multiple`` and ``forward_open`` must follow the held stores.

All twelve runs pass on the base and the final RTL. Two more runs, ``review_mute_after_dissolve`` and
``review_reset_exchange``, test findings R30 and R36 of the design review and are run by hand, outside the
sign-off bench. ``review_mute_after_dissolve`` dissolves pair A of cores 1 and 2 in 216 trials that sweep
the write over the release of the pair's last window, and no store of the mute core may reach L2.
``review_reset_exchange`` pulses ``rst_n`` for 0.35 ns, one cycle or two cycles in 198 trials spread over
the ``apb_clk`` period and the steps of the exchange in flight, and the first mismatch after each pulse
must set IRQ_STATUS. Both pass. The bench has been seen to fail on
altered copies of the RTL with these faults: a mute store sent to L2, pair order ignored, wrong forward
data, one core on both ports, no rollback, ``regwrite_ready`` driven high, no PSLVERR, a table limit of 15,
an undecided limit of 1 (store rate 0.30), ``load_ready`` high in reset, and mismatch counts not cleared by
a fabric reset.

The top-level bench does not check:

* CRC values, because only the partners' agreement is visible at the top,
* the latency of the drain, the release queues and the channel registers, only their order and rate (the
  ``short`` run prints the latency from a release decision to ``l2_write*_valid``),
* fingerprint timing, and ``core_window_closed`` latency beyond 16 cycles,
* the limit of 8 undecided windows except loosely (at most 11 as the core sees them),
* reads and loads across a rollback,
* which stores are mute during the ambiguous part of a pairing change,
* count saturation, the IRQ_STATUS set against clear race and the first count crossed after an APB reset,
* ECC correction, register writes (final revision) and scan.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The partition-level testbench ``checker_partition_tb`` drives one partition's core side and south-edge
interface directly and plays the top's part. It checks every fingerprint against 136 windows computed by the
reference model (``tests/cases/partition_crc_vectors.hex``, generated by ``model/make_partition_vectors.py``),
which include every single-bit position of the folded word, and the fingerprint timing of 4 cycles. It also
checks the release stream word by word against the credits, the status outputs with the hysteresis of
``status_low``, pause, resume across the sequence number wrap, restart, the short-window switch at its exact
window, forwarding across all 64 entries through rollbacks, and the limits of 8 undecided windows, 16 held
windows and a full buffer. It has eight runs (``crc``, ``windows`` with two seeds, ``short``, ``pause``,
``forward``, ``drain``, ``limits``). ECC correction cannot be reached from the ports, because no port can
corrupt a stored word.

Murphi models
~~~~~~~~~~~~~

Two Murphi models are checked with rumur. The protocol model holds two partitions, the command pipeline, the
compare unit, short-window commands and the pairing handshake. The window buffer model holds one partition's
store, forwarding, decision and drain pipeline at cycle level. Both are cut down to finish within five minutes
each, with these sizes against the design's: 3-bit window sequence numbers (5), 2 undecided windows (8), a
window table of 4 (16), and a window limit of 2 stores (32) or 1 (8). The protocol model uses a switch window
of D + 3 (D + 9) and holds at most 3 stores of undecided windows and the open window (64 entries), so that
a partner can be held in mid-window by its buffer. Released stores are not counted, because they drain
without the partner. The window buffer model uses 4 entries (64) and one load address. The protocol model
runs twice, with short-window commands and with pairing changes, because both together exceed the time. Its
partitions drop the resume target on a rollback, and its top uses no status sampled before a pause, resume
or rollback that it sent to that partition has arrived.

.. list-table:: Murphi results of ``make model``, 3 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Protocol, short-window commands, no pairing change
     - 20,480,964
     - 109,335,832
     - 136 s
     - no error
   * - Protocol, pairing changes, no short-window commands
     - 2,056,064
     - 9,310,722
     - 12 s
     - no error
   * - Window buffer pipeline, liveness "buffer empties"
     - 119,296
     - 1,512,192
     - 16 s
     - no error
   * - Protocol, pairing changes, a partner behind resumed only when both partners have stopped
     - 515,280
     - 2,200,590
     - 2 s
     - deadlock, as required

The last line is the resume rule that step 2 of the pairing change replaced, and ``make model`` fails unless
it deadlocks: the partner ahead holds 3 stores with a window closed and undecided, and the partner behind is
stopped and never resumed. The state count of that run varies with the threads' timing. With the
short-window switch settled at its window instead of after the release of the windows before it, the
protocol model reports partners that close a window at different stores. Without the repeated resume step
it reports a deadlock. With the resume target kept across a rollback it reports no error, because the
livelock that this allows on a pair that mismatches in every window is not a deadlock. The window
buffer model reports an invariant failure when ready does not count the store stage and when a store in the
rollback cycle is kept. These rules are stated above.

The models leave out register writes, ECC, the release queue and its SRAM timing, reset behaviour and core
reads, so the read rule is not in them. The protocol model leaves out forwarding, the release stream and
mute suppression, and checks deadlock as a state with no enabled rule rather than as liveness, so it cannot
show a livelock. Its buffer limit cannot hold two undecided full windows, which the design's 64 entries
allow. The window
buffer model leaves out stored data and short windows. Short-window commands and pairing changes together,
and two load addresses in the window buffer model, have not been run.

RTL freeze
~~~~~~~~~~

The base revision's RTL is frozen at commit a8a5c2e, the last commit that changed ``rtl/`` or ``macros/``.
Coverage met its bar there: in the sign-off coverage check of the CI run of commit 94c3aa0, 99.6% of lines
and 98.2% of branches in the partition and 99.6% and 99.0% in the top, against 90% of each. The coverage
check runs in every CI run. The flow runs of the first and second full passes (placement, clock trees,
global and detailed routing) have asked for no RTL change so far; the second pass changed synthesis only. A later change to the frozen RTL names its reason in
its commit: a timing, layout or sign-off report, a review finding or a failing test. The final revision is a
patch applied to a copy of the frozen RTL.

Implementation figures
----------------------

The following figures depend on the RTL or the flow. Each measured value names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - ``clk`` edge after ``rst_n`` release at the pin from which every core store port is ready,
       counting the first edge after the release as 1
     - 80 to 92 after every assertion from a pulse between two ``clk`` edges to 40 cycles, pairing reload
       and ``exchange_ready`` included; its derivation and the runs that gave it are in the integration
       notes, section Resets
   * - ``apb_clk`` edge after ``apb_rst_n`` release at the pin from which ``apb_pready`` is high
     - the third, counting the first edge after the release as 1, from the RTL (two synchronizer stages
       and the ready register)
   * - Cycles from the window-ending transfer to ``core_window_closed``
     - 2, ``mismatch`` run
   * - Cycles from the window-ending transfer to ``core_decision_valid`` at the core pins
     - 8 to 10 over the four partitions, ``workload`` run
   * - Stores accepted per core and cycle in steady state, both pairs, L2 ready
     - 0.9885, ``workload`` run
   * - Cycles from release at the buffer head to ``l2_write*_valid``, empty queue and ready port
     - 8 for partitions 1 and 2 and 9 for partitions 0 and 3, measured as 7 and 8 from
       ``core_decision_valid`` at the core pins, ``short`` run
   * - Core reads held per partition while they wait for older stores
     - 4, the read queue depth of the RTL
   * - Cycles from an APB PAIRING write to STATUS bit 0 set
     - set by the accepted write itself, from the RTL, not measured by a bench run
   * - Time from a rollback at the core pins to the new count in MISMATCH_A or MISMATCH_B
     - ``irq_error`` rises 45.7 to 65.5 ns after it, and MISMATCH_A reads the new count by 55.7 to 105.3 ns
       (each between two APB reads 40 ns apart), ``mismatch`` run, four rounds
   * - Partition cells and area after synthesis
     - 16,833 cells, 3,561 um2 and 3,990 flops, synthesis of the second pass (16,754 cells and 3,979
       flops in the CI run of commit 94c3aa0, before synthesis kept equal registers apart)
   * - Partition core outline from the synthesized area at 51%
     - 100.980 by 75.330 um (279 rows), CI run of commit 94c3aa0
   * - Modelled bumps of the M8 and M9 mesh
     - 16 um pads, each net's bumps 50 um apart, top flow settings
   * - Scan chain lengths, ``clk`` chains and ``apb_clk`` chain
     - 498 or 499 flops in each partition, 2,440 to 2,447 through the four partitions and then the top's own
       segment, and 132 on the ``apb_clk`` chain, scan check of the routed top of the third pass
   * - Partition after routing
     - 22,430 cells at 59.1%, 234,279 um of wire, clock latency 227 ps and skew 43 ps at SS, 39.1 mW,
       sign-off run of the third full pass
   * - Top after routing, partitions aside
     - 18,900 cells, 236,839 um of wire, clock latency 556 ps and skew 50 ps at SS, 228.5 mW with the
       four partitions, sign-off run of the third full pass
