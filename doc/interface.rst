Violane-RFR interface
=====================

The regenerator keeps every sent packet of one transport slice as a linked list of frame descriptors.
The packet builder records packets on the send port. The loss-detection block reports each packet as
lost or acknowledged on the loss and ack ports. A lost packet's frames are read back, trimmed against
the acknowledged state of their stream, and offered to the transmit scheduler on the requeue port. An
acknowledged packet's descriptors return to the free lists. The DMA engine's payload bus crosses the
block unchanged, and software reaches counters and the stream table over APB.

This note gives what is visible at the ports and registers. Sizes are those of ``rfr_pkg``: 1,024 slots,
2,048 descriptors in eight banks of 256, 512 stream table rows and at most 32 frames a packet.

Ports
-----

Every transfer on a valid/ready port happens on a rising ``clk`` edge at which both valid and ready are
1. A source holds valid and its data stable from the cycle it asserts valid until the transfer. The one
exception is ``rq_valid``, which can fall without a transfer (see Kill).

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1 GHz (1000 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``loss_valid``, ``loss_ready``
     - in, out
     - 1
     - clk
     - loss event handshake, ``loss_ready`` is registered
   * - ``loss_data``
     - in
     - 32
     - clk
     - loss event
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1
     - clk
     - ack event handshake, ``ack_ready`` is registered
   * - ``ack_data``
     - in
     - 32
     - clk
     - ack event
   * - ``snd_valid``, ``snd_ready``
     - in, out
     - 1
     - clk
     - send beat handshake, ``snd_ready`` is registered
   * - ``snd_data``
     - in
     - 144
     - clk
     - send beat
   * - ``rq_valid``, ``rq_ready``
     - out, in
     - 1
     - clk
     - requeue handshake
   * - ``rq_data``
     - out
     - 128
     - clk
     - requeued frame
   * - ``dma_n_valid``
     - in
     - 1
     - clk
     - through bus in, north
   * - ``dma_n_be``, ``dma_n_data``
     - in
     - 64, 512
     - clk
     - through bus in, north
   * - ``dma_s_valid``
     - out
     - 1
     - clk
     - through bus out, south
   * - ``dma_s_be``, ``dma_s_data``
     - out
     - 64, 512
     - clk
     - through bus out, south
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, pclk
     - scan chains (``scan_out`` is 0 until the chains are stitched)

Formats
-------

Bit fields are listed from the least significant bit. All fields are unsigned.

Descriptor (128 bits). This is the body of a send beat and of a requeued frame.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - link
     - ignored on send. On requeue, [9:0] is the lost packet's slot and [10] is 0.
   * - [18:11]
     - type
     - QUIC frame type
   * - [27:19]
     - handle
     - stream table row of the frame's stream (of the connection for MAX_DATA)
   * - [89:28]
     - value
     - offset of a STREAM frame, or the value of a MAX_DATA or MAX_STREAM_DATA frame
   * - [105:90]
     - length
     - data length of a STREAM frame
   * - [127:106]
     - reserved
     - carried unchanged

Send beat (144 bits).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - descriptor
     - one frame of the packet
   * - [137:128]
     - slot
     - packet slot, 0 to 1023
   * - [141:138]
     - gen
     - generation of this use of the slot
   * - [142]
     - first
     - first beat of the packet
   * - [143]
     - last
     - last beat of the packet

Loss or ack event (32 bits).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - slot
     - packet slot
   * - [13:10]
     - gen
     - generation, compared with the one recorded for the slot
   * - [31:14]
     - reserved
     - ignored

Stream table row (128 bits, as seen through STAB_DATA0 to STAB_DATA3).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [61:0]
     - ack_off
     - acknowledged offset, every byte below it is acknowledged
   * - [123:62]
     - fc_value
     - highest flow-control value sent
   * - [124]
     - trim_lost
     - an acknowledged range of the row was forgotten, and the row keeps no range above A until it is
       opened. A status bit, which a STAB_CMD write leaves as it was
   * - [127:125]
     - spare
     - written and read back, no effect

Frame types are decoded from the type field as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Type
     - Handling
   * - 0x08 to 0x0f
     - STREAM, with bits OFF (0x04), LEN (0x02) and FIN (0x01). Trimmed against ack_off. The length field
       is used whatever LEN says.
   * - 0x10
     - MAX_DATA, compared with fc_value of the connection's row
   * - 0x11
     - MAX_STREAM_DATA, compared with fc_value of the stream's row
   * - any other
     - passed unchanged

Send port
---------

A packet is 1 to 32 beats, sent back to back with no beat of another packet between them. The first beat
has ``first`` set, the last has ``last`` set, and a one-frame packet has both. Every beat of a packet
carries the same slot and gen. Beats need not be on consecutive cycles.

A slot is reused only after its previous packet was acknowledged or declared lost. The sender should give
each use of a slot a gen that differs from the previous one, because events are matched on slot and gen
and a late event of the old use would otherwise apply to the new one.

The block accepts a beat whenever ``snd_ready`` is 1. Accepted beats wait in a skid buffer of three beats.
A beat whose slot is not FREE stays there, and ``snd_ready`` stays 0, until that slot is retired. The
packet is recorded (PACKET_RECORDED counts it) once its last beat and its packet map entry are written.
A packet starts in a bank with at least 32 free descriptors, so the send port can wait while up to
8 x 31 descriptors are free.

Each MAX_DATA or MAX_STREAM_DATA beat raises its row's fc_value to at least its value. With no other
stream table traffic this takes effect within 16 cycles of the beat's acceptance.

A packet of more than 32 beats, a beat without ``first`` after a ``last``, or a change of slot or gen
within a packet is a sender error. The block does not detect it and the result is undefined.

Loss and ack ports
------------------

Each port accepts at most one event a cycle. All events (loss, ack, and the block's own record and
release events) pass one decision stage in acceptance order, one a cycle. The retire that ends a reclaim
writes the slot state beside that stage, since an event that finds RECLAIM or FREE is stale either way. A loss and an ack accepted
on the same edge are decided ack first.

An event applies to a slot when the slot is not FREE and its gen equals the gen recorded for the slot.
The slot then changes as below. An event that applies to no state in the table is stale. It is dropped
and counted in EVENT_STALE, and it has no other effect.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - State
     - Event
     - Next
     - Action
   * - FREE
     - record
     - LIVE
     - packet recorded
   * - LIVE
     - loss
     - WALK
     - the list is walked and its frames requeued (see Requeue port)
   * - LIVE
     - ack
     - RECLAIM
     - acknowledged offsets advanced for every STREAM frame, list freed
   * - WALK
     - ack
     - RECLAIM
     - remaining frames killed, then as for LIVE
   * - WALK
     - release
     - RECLAIM
     - list freed, no offsets advanced
   * - RECLAIM
     - release
     - RECLAIM
     - absorbed, not counted as stale
   * - RECLAIM
     - retire
     - FREE
     - slot can be reused on the send port

A loss or ack whose slot and gen match a packet that has been accepted on the send port but not yet
recorded is kept with that packet and applied, in order, when it is recorded. Such an event is not stale.
A packet is pending from the edge on which its first beat is accepted. An event accepted on that edge or
later is kept with it, and one accepted earlier is judged without it.
A kept ack makes the packet go from FREE straight to RECLAIM and it is never walked. A kept loss alone
makes it go to WALK. A second kept event follows the table, so a loss after a kept ack, or a second kept
ack, is stale.

``loss_ready`` and ``ack_ready`` are 0 while the core is in reset, during init, and when the event
pipeline or reclaim is full. Reclaim holds at least six lists at once. An ack is complete when its retire
has written FREE into the slot state, and the longest ack delay is measured from acceptance to that point.

Kill
----

The edge on which an ack is accepted is its acceptance edge. Every accepted ack, stale or not, raises a
kill of its (slot, gen) for exactly the next cycle. No frame of that slot and gen is transferred on the
requeue port on any later edge. A requeue transfer on the acceptance edge itself counts as before the
ack.

A killed frame is discarded wherever it is (a walker's read, a walker queue, the merge, dedup, the
requeue queue or the requeue port register). It is counted in FRAME_KILLED and raises no release. When
the frame in the requeue port register is killed, ``rq_valid`` is 0 in the cycle after the acceptance
edge and the frame is not offered again. This is the only case in which ``rq_valid`` falls without a
transfer.

The kill also reaches the events that have not been decided yet. A loss of the same slot and gen in the
event pipeline is dropped and counted as stale. A loss kept with an unrecorded packet is dropped, so the
packet is recorded as LIVE and the ack then reclaims it. A release of the same slot and gen that has not
passed the decision stage is dropped, so the ack finds WALK and advances the offsets. Neither is
counted in EVENT_STALE.

Requeue port
------------

``rq_data`` is the descriptor after dedup with the link field replaced by the lost packet's slot
(``rq_data[9:0]``, with ``rq_data[10]`` = 0). The generation is not carried. Every frame of a walked list
leaves as exactly one of: a requeue transfer (FRAME_REQUEUED), a drop by dedup (FRAME_DROPPED) or a kill
(FRAME_KILLED). Frames that an aborted walker has not read yet are not counted.

A walk reads exactly the recorded frame count. If its last read is not the recorded tail,
TAIL_MISMATCH counts the walk and its frames are still offered.
A walk that a kill ends is not counted.

Frames of one walked list leave in list order, which is send order. Frames of different lists interleave
in any order.

A walked list is released (WALK to RECLAIM, no offsets advanced) when its last frame is transferred on
the requeue port or, if dedup dropped the last frame, when that drop reaches the head of the requeue
queue behind the list's earlier frames. The release is then decided once a reclaim job is free besides
the one kept for the ack port, so while seven lists are in reclaim it waits for one of them to retire.
An ack accepted before the release is decided finds WALK and advances the offsets.

Dedup
-----

Each frame is compared with its row as it stands when its lookup issues. For a STREAM frame let
``off`` = value, ``len`` = length, ``end`` = off + len, and ``A`` = ack_off. The sender must keep end at
or below 2\ :sup:`62` - 1. The first row of the table that matches applies.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Frame
     - Condition
     - Result
   * - STREAM, FIN = 0
     - end <= A
     - dropped (a frame of length 0 at off = A is dropped)
   * - STREAM, FIN = 0
     - off < A < end
     - clipped: value = A, length = end - A
   * - STREAM, FIN = 0
     - A <= off
     - passed unchanged
   * - STREAM, FIN = 1
     - any
     - never dropped: value = max(off, min(A, end)), length = end - value, FIN kept
   * - MAX_DATA, MAX_STREAM_DATA
     - value < fc_value
     - dropped
   * - MAX_DATA, MAX_STREAM_DATA
     - value >= fc_value
     - passed unchanged
   * - other types
     -
     - passed unchanged

A frame whose value was moved is clipped (FRAME_CLIPPED), and its type gets the OFF bit (0x04) set. All
other type bits, the handle and the reserved bits are kept. A FIN frame with A above end leaves with
value = end and length 0. Dedup never looks at the side table.

The acknowledged offset of a row moves through ACK_ADVANCE, one for every STREAM frame of an acknowledged
packet, in list order, after the ack. For a range [off, end):

* off <= A < end: A becomes end, and then every side table range of the row that starts at or below the
  new A is folded in (A becomes the largest end among them).
* end <= A: no change.
* off > A: the range is kept in the side table, merged with any range of the same row that it overlaps or
  touches.

A range of length 0 changes nothing: it is never kept, parked or counted.

The side table holds eight ranges for all rows together. A range that finds no range of its row to merge
with and no free entry waits in a parking buffer of eight entries. A parked range is tried again when
the side table has a free entry, when an ACK_ADVANCE moves its row's A to or past its start, and when a
range of its row is kept or extended in the side table. It is not tried while an ACK_ADVANCE of its row
is in the stream table's pipeline. A retried range that now starts at or below A moves A as above, one
that still starts above A is kept or merged if there is room, and otherwise it stays parked, so a
retried range is never forgotten. When the ninth row's gap is acknowledged while eight other rows hold
the side table, its A therefore moves past the gap and then to the end of its parked range. Parked
ranges of one row are not merged with each other, so the store holds sixteen ranges (eight merged side
table ranges and eight parked ones), not sixteen rows.

A range is forgotten only when it is new (not a retry), its row is not trim_lost, it finds no range of
its row to merge with, the side table is full and all eight parking entries are taken. The write of
that range's row then sets trim_lost and drops every side table and parking range of the row. While
trim_lost is 1, an ACK_ADVANCE with off <= A < end still moves A to end, and one with off > A is
dropped. SIDE_TABLE_FULL counts the forgotten range and each range dropped later on a trim_lost row,
but not the row's ranges dropped with the first. Only that row loses trimming above its gap, it holds
no entry, and only an open (or a core reset) clears trim_lost, since a STAB_CMD write leaves bit 124
as it was. A range whose gap is never acknowledged keeps its entry until its row is opened. Forgetting
never makes dedup drop data that was not acknowledged, since dedup trims against A alone.

``adv_ready`` never depends on the side table or the parking buffer.

The advance of one packet's ack is not bounded in time (reclaim reads the list one descriptor per hop).
Every requeued STREAM frame therefore satisfies: its new value is at or below the highest acknowledged
offset that the acks accepted so far can justify, and at or above its sent offset.

Registers
---------

APB (AMBA 3, without pprot and pstrb) on ``pclk``. Addresses are byte addresses of 32-bit words, and
``apb_paddr[1:0]`` is ignored. Registers in the APB domain answer with no wait state. Registers in the
core domain are reached through a request and acknowledge handshake and add wait states
(``apb_pready`` = 0 for several cycles). An access that ends in error has no wait state, except a core
access that a core reset cuts off.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 8 50

   * - Address
     - Name
     - Access
     - Domain
     - Content and reset value
   * - 0x000
     - ID
     - RO
     - apb
     - 0x52465231
   * - 0x004
     - STATUS
     - RO
     - apb
     - bit 0 core_ready (synchronized to pclk), other bits 0
   * - 0x008
     - WALKER_ENABLE
     - RW
     - core
     - one bit per walker, reset (1 << NUM_WALKERS) - 1, bits at and above NUM_WALKERS read 0
   * - 0x00C
     - NUM_WALKERS
     - RO
     - apb
     - number of walkers built (7 by default)
   * - 0x010
     - LOSS_ACCEPTED
     - RO
     - core
     - loss transfers
   * - 0x014
     - ACK_ACCEPTED
     - RO
     - core
     - ack transfers
   * - 0x018
     - EVENT_STALE
     - RO
     - core
     - stale loss, ack and release events
   * - 0x01C
     - PACKET_RECORDED
     - RO
     - core
     - packets recorded
   * - 0x020
     - LIST_RECLAIMED
     - RO
     - core
     - slots retired (after an ack or a release)
   * - 0x024
     - WALK_STARTED
     - RO
     - core
     - lists taken by a walker
   * - 0x028
     - TAIL_MISMATCH
     - RO
     - core
     - walks whose last read was not the recorded tail
   * - 0x02C
     - FRAME_REQUEUED
     - RO
     - core
     - requeue transfers
   * - 0x030
     - FRAME_DROPPED
     - RO
     - core
     - frames dropped by dedup
   * - 0x034
     - FRAME_CLIPPED
     - RO
     - core
     - frames whose start was moved by dedup
   * - 0x038
     - FRAME_KILLED
     - RO
     - core
     - frames discarded by a kill
   * - 0x03C
     - SIDE_TABLE_FULL
     - RO
     - core
     - acknowledged ranges above A that were not kept (the forgotten range, then each one dropped on
       its trim_lost row)
   * - 0x040
     - STAB_CMD
     - RW
     - core
     - [1:0] op (0 none, 1 read, 2 write, 3 open), [24:16] handle, reads back every bit of the last value
       written
   * - 0x044
     - STAB_DATA0
     - RW
     - core
     - row bits [31:0]
   * - 0x048
     - STAB_DATA1
     - RW
     - core
     - row bits [63:32]
   * - 0x04C
     - STAB_DATA2
     - RW
     - core
     - row bits [95:64]
   * - 0x050
     - STAB_DATA3
     - RW
     - core
     - row bits [127:96]

All core-domain registers reset to 0 on a core reset unless the table says otherwise. Counters are 32
bits wide, wrap, and count one for each event named. They are cleared only by a core reset. A counter
counts its event within 3 core cycles, and a read returns the count as it stands at a core cycle between
the access's setup and its completion.

A walker whose WALKER_ENABLE bit is 0 takes no new list and finishes the one it holds. With every bit 0,
lost packets wait in the event pipeline and ``loss_ready`` falls once it is full.

A write to STAB_CMD completes (``apb_pready`` = 1) only when the command is done:

* read: STAB_DATA0 to STAB_DATA3 then hold the row.
* write: the row is replaced by STAB_DATA0 to STAB_DATA3, except bit 124 (trim_lost), which keeps its
  value. The side table and the parking buffer are not touched.
* open: the row is cleared to 0, spare bits included (ack_off, fc_value and trim_lost 0), and its side
  table ranges and any queued, parked or waiting ACK_ADVANCE of that row are dropped.
* op 0: no command, the write completes at once.

A command that waits in the stream table holds the frame merge, so no LOOKUP issues from the next cycle
on, and ACK_ADVANCE and FC_RECORD already wait while a command is pending. The stream table answers a
command within 8 core cycles of taking it, whatever the traffic, and the merge loses at most three
cycles of frames for each command. The APB access to STAB_CMD then has at most 6 wait states, against 4
for any other core register, since 8 core cycles can span two pclk edges.

Software opens a handle before it is reused for a new stream, and only after every packet that holds a
frame of the old stream has been retired (LIST_RECLAIMED has counted it). If a packet of the old stream
is still live, frames and acknowledgements of the old stream may be trimmed against the new row, and the
new row may be advanced by them.

The access ends with ``apb_pslverr`` = 1 and has no effect when:

* the address is not in the table,
* the access writes a read-only register,
* the access needs the core while the synchronized core_ready is 0.

Reads that end in error return 0. ID, STATUS and NUM_WALKERS work at all times outside an APB reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Loss and ack of one slot on the same edge
     - ack decided first, the loss is stale, no frame requeued
   * - Ack on any cycle of a walk (list staged, being read, frames in walker queues, merge, dedup,
       requeue queue or port register)
     - from the cycle after the acceptance edge no frame of the packet leaves, offsets advanced for every
       STREAM frame of the packet, list freed exactly once
   * - Ack and the list's release (last frame transferred, or its drop at the queue head) on or about
       the same edge, or while the release waits for a reclaim job
     - order free: if the release has not been decided, the kill drops it and the ack finds WALK (offsets
       advanced). If it has, the ack is stale (EVENT_STALE counts it, no offsets advanced).
   * - Loss or ack for a packet accepted on send but not recorded
     - kept and applied at record. An ack wins over a kept loss, whichever is decided first.
   * - Ack or loss of a slot whose gen differs, or of a FREE slot with no pending packet
     - stale
   * - Send beat for a slot that is not FREE
     - held, ``snd_ready`` = 0 until the slot retires
   * - Two walkers on one bank, or a walker and maintenance (pop, send write, reclaim, init) on one bank
     - round-robin, a loser retries next cycle, only the rate changes
   * - LOOKUP, ACK_ADVANCE and FC_RECORD on one row
     - each takes effect in issue order, a row in flight is forwarded, never read stale. Issue order is not
       visible at the ports, so a frame looked up near an advance of its row may leave trimmed or not.
   * - STAB_CMD on a row with traffic
     - ordered with the other operations of that row, open drops the row's waiting and parked advances
       and clears trim_lost
   * - STAB_CMD during a stream of lookups
     - the command issues ahead of the next lookup, which waits in its walker queue, and is answered
       within 8 core cycles
   * - A parked range and an advance of its row that moves A to or past its start
     - the parked range is tried again after the advance and moves A to its end
   * - Slot reused after retire
     - frames of the old gen no longer exist (all left or were killed before the retire)
   * - Handle reused
     - software opens it first (see Registers)
   * - Two acknowledged ranges for one row that cover a gap in either order
     - same final ack_off, unless a range was forgotten (then that row alone stops at its gap)

Counts that depend on the order of the decision stage (EVENT_STALE, FRAME_KILLED) are exact when every
event of a slot comes at least 16 cycles, plus one for each event that the decision stage takes in
between, after the previous event or requeue transfer of that slot, and no release of the slot waits for
a reclaim job.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low. Each is synchronized in its own clock domain by
two flops and a distribution register, so the logic enters and leaves reset three edges after the input
changes. In test mode (``test_mode`` = 1) the pin asserts reset at the distribution register
directly, one edge after it falls, and release still passes the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n`` alone
     - 8 clk cycles
     - all core state cleared, frames in flight lost, core registers reset, init runs for about 260
       cycles. ``loss_ready``, ``ack_ready`` and ``snd_ready`` are 0 and ``rq_valid`` is 0 from the
       third edge after ``rst_n`` falls until init is done (at most 300 cycles after ``rst_n`` rises).
       core_ready is 0 for that time, so core register accesses end with ``apb_pslverr``.
   * - ``presetn`` alone
     - 8 pclk cycles
     - APB side cleared, a transfer in progress is abandoned, ``apb_pready`` = 0 while in reset. The core
       keeps running and its registers keep their values. A core write in progress may or may not take
       effect.
   * - both
     - as above
     - as both rows above
   * - either
     -
     - the through bus is not reset

A core reset empties the side table, the parking buffer with its kicks and any command waiting in
the stream table. Init then clears every row, trim_lost included.

A transfer that starts while the APB side is still leaving reset is held with ``apb_pready`` = 0 and
completes normally afterwards. After a core reset the first access that needs the core and completes
without error is the first one started after STATUS bit 0 reads 1. STATUS bit 0 reads 0 in every read
whose setup phase starts 3 pclk cycles or more after ``rst_n`` falls, until init is done. ``pclk`` may
stop between APB transfers, and the core does not need it.

Through bus
-----------

``dma_s_valid``, ``dma_s_be`` and ``dma_s_data`` after an edge equal ``dma_n_valid``, ``dma_n_be`` and
``dma_n_data`` sampled two edges earlier. There is no ready. Byte enables and data are defined only while
the matching valid is 1. The stations take no reset, so ``dma_s_valid`` is unknown until two edges after
``dma_n_valid`` is first driven, and a core reset never drops a beat.

Test
----

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` = 1 the reset pins assert reset
without the synchronizers, and while ``scan_en`` = 1 every macro enable is held low and every clock gate is open. There are
16 scan chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Rate
   * - Walk, sustained workload, five walkers
     - 794 descriptors per 1000 cycles
   * - Walk, sustained workload, six walkers
     - 955 descriptors per 1000 cycles
   * - Walk, sustained workload, seven walkers (default)
     - 1000 descriptors per 1000 cycles (``FIGURE walks_per_kcycle``)
   * - Walk, sustained workload, eight walkers
     - 1000 descriptors per 1000 cycles
   * - Decision stage (all event kinds together)
     - one event a cycle
   * - Send, packets of up to 8 frames
     - one beat a cycle
   * - Send, packets of 9 to 32 frames
     - about one beat every two cycles past the eighth
   * - Requeue port
     - one frame a cycle

The sustained walk rate holds while a loss of an already recorded packet of 1 to 8 frames waits at the
loss port in every cycle, with one send beat every 4 cycles, an ack of another packet every 16 cycles
and ``rq_ready`` at 1. When the loss port runs dry the walkers soon run out of lists, so a workload
whose losses come only from packets sent in the same window also measures its own supply. Every lost
packet costs two decision stage events (loss, release), so a run made only of one-frame packets walks at
498 descriptors per 1000 cycles (``FIGURE walks_per_kcycle_one_frame``).

Each walker reads one descriptor every six cycles. Five or six walkers stay under their 833 or 1000
per 1000 cycles, because bank conflicts and list changes take the rest. The figures for five, six and
eight walkers come from the workload test with that walker count (``make bench-walkers``).
