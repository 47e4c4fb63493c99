Violane-RFR specification
=========================

Violane-RFR regenerates QUIC frames for retransmission in one transport slice. The packet builder
records every sent packet as a linked list of 128-bit frame descriptors. On a loss, a walker reads the
list through a crossbar, dedup trims each frame against the acknowledged state of its stream, and the
survivors go to the transmit scheduler. On an ack, reclaim advances the acknowledged offsets and returns
the descriptors to the free lists. The block is one flat level, ``violane_rfr``, on ASAP7 at 1 GHz
(1000 ps), with 76,039 cells and 22 SRAM macros. The behaviour at the ports and registers is in
the Violane-RFR interface note, and the requirements are in "Violane-RFR requirements".

Figures marked (est.) rest on the macros' typical-only timing view or on the cell area before trial
synthesis, and are replaced by measured figures as the flow produces them.

Block diagram
-------------

Data moves west to east:

* Loss and ack events enter at the west edge into ``rfr_events``. One decision stage reads the packet map
  (``rfr_pmap``, four 256x32 macros and 2,048 slot-state flops) and changes the slot state.
* A loss stages the packet's list for an idle walker. The walker (``rfr_walker``, seven of them) follows
  the list through ``rfr_xbar`` to the eight banks (``rfr_bank``, each a pair of 256x64 macros).
* Each walker fills its own output queue. ``rfr_merge`` takes one frame a cycle from those queues,
  ``rfr_dedup`` looks it up in the stream table (``rfr_stab``, two 256x128 macros), and
  ``rfr_requeue`` offers the result on the requeue port at the east edge.
* The send port enters at the east edge into ``rfr_send``, which pops free descriptors from a bank,
  writes the list and the packet map entry, and raises RECORD.
* An ack starts a reclaim job (``rfr_reclaim``). The job reads the list for ACK_ADVANCE, splices it
  onto its bank's free list and retires the slot.
* ``rfr_csr`` sits on ``pclk`` at the west edge. ``rfr_init`` builds the free lists and clears the packet
  map and stream table after a core reset.
* The through bus (``rfr_thru``) crosses north to south in two stations and touches nothing else.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Content
   * - ``rfr_events``
     - 1
     - event pipeline, decision stage, kill register, staged lists, events kept with unrecorded packets
   * - ``rfr_pmap``
     - 1
     - four packet map macros (macro = slot[1:0], row = slot[9:2]) and the slot-state flops
   * - ``rfr_send``
     - 1
     - three-beat skid buffer, bank choice, descriptor writes, packet map record, FC_RECORD
   * - ``rfr_reclaim``
     - 1
     - at least six jobs, list reads, ACK_ADVANCE, splice, retire
   * - ``rfr_init``
     - 1
     - 256-cycle sweep of every macro after reset
   * - ``rfr_bank``
     - 8
     - macro pair, address and data registers, arbiter, free list with eight-entry prefetch queue
   * - ``rfr_xbar``
     - 1
     - request and return stations between the walkers and the banks, maintenance return
   * - ``rfr_walker``
     - 7
     - one list at a time, request register, output queue of at least two entries
   * - ``rfr_merge``
     - 1
     - round-robin over the walker queues
   * - ``rfr_dedup``
     - 1
     - clip, drop or pass, kill filter
   * - ``rfr_stab``
     - 1
     - operation pipeline, forwarding, write buffer, side table of eight ranges, parking buffer of eight
   * - ``rfr_requeue``
     - 1
     - credit-based output queue, drop markers, release channel, port register with the kill copy
   * - ``rfr_csr``
     - 1
     - APB slave, counters, stream table commands, handshake to the core registers
   * - ``rfr_thru``
     - 1
     - two through-bus stations, no reset

The list hop
------------

A hop costs exactly six edges when nothing contends, for every walker and every bank. The next address
is the link of the last read, so a seventh station would only cost throughput.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Edge
     - Register
     - Segment that ends there
   * - 0
     - walker request register
     - walker logic, next index from the returned link
   * - 1
     - crossbar request station at the centre
     - per-bank grant over eight walkers and maintenance, round-robin
   * - 2
     - bank address register beside the macro pins
     - flight from the centre to the bank channel
   * - 3
     - macro read
     - address setup to the macro
   * - 4
     - bank data register beside the macro pins
     - macro clock to output
   * - 5
     - crossbar return station at the centre
     - flight back and an 8:1 select per walker
   * - 6
     - walker descriptor register and request register
     - short wire from the centre to the walker

The segment budgets follow from the period less 30 ps of setup uncertainty, with a 5% derate on cell and
wire delay: (1000 - 30) / 1.05 = 924 ps. The macros have a typical view only (218 ps clock to output,
50 ps setup), so they carry a 10% derate, which gives 240 ps and 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Segment
     - Content
     - Estimate against 924 ps
   * - 0 to 1
     - request mux and grant for up to nine requesters
     - about 300 ps (est.)
   * - 1 to 2
     - up to 153 um of buffered wire to an outer bank
     - about 250 ps (est.)
   * - 2 to 3
     - register to macro pins, 55 ps setup
     - about 150 ps (est.)
   * - 3 to 4
     - 240 ps clock to output, short wire to the data register
     - about 300 ps (est.)
   * - 4 to 5
     - up to 153 um back and a 128-bit 8:1 select
     - about 650 ps (est.)
   * - 5 to 6
     - walker select and link extraction
     - about 300 ps (est.)

Segment 4 to 5 is the tightest. We keep the return station at the geometric centre of the eight bank
channels. The plan expected about 135 um to the farthest bank; the placed trial netlist gives 153 um to
the outer banks and 105 um to the inner ones, and the segment still meets its budget (measured per walker
and bank on the routed database, see runs/).

Rates
-----

* Seven walkers offer 7/6 hops a cycle. The merge caps the walk at one descriptor a cycle, and the
  surplus covers bank conflicts and the gap between lists.
* The decision stage takes one event a cycle of any kind. A lost packet costs two (loss, release), an
  acked one one (ack), and every packet one record. Retires write the slot state through a second port
  beside the stage. In the workload (packets of 1 to 8 frames, 4.5 on average, walked at one descriptor a
  cycle, acks at 1/16 of a cycle) that is 0.22 x 2 + 0.06 + 0.28 = 0.78 events a cycle when every walked
  packet was sent in the window. One-frame packets lost back to back are limited to about 500 walked
  per 1000 cycles by this stage.
* Each bank takes, per descriptor, a write and a free-list pop when sent, a read per walk and a read
  when acked, and one splice write per packet.
* The stream table takes at most one LOOKUP a cycle. ACK_ADVANCE arrives at about 0.28 a cycle in the
  workload (4.5 frames per ack) and FC_RECORD at far less. Two operations can issue in one cycle in
  different macros.
* The send port records packets of up to eight frames at one beat a cycle, which the eight-entry
  prefetch queue covers. Longer packets drop to about one beat every two cycles past the eighth, because
  each further beat needs a pop read and a write on the same single-port bank.

Hazards and their rules
-----------------------

Slot states and the decision stage:

* Every change of a slot state happens at the decision stage, one event a cycle, in order. An event
  sees the state that the event before it left.
* A release passes the decision stage (WALK to RECLAIM) before its splice is queued. An ack decided
  later finds RECLAIM and starts no second job, so the list is freed once.
* A loss or ack for a packet that is accepted but not recorded is kept with it and applied at record.
* The release of a walked list is raised only when its last frame leaves the requeue port, or when the
  drop marker of a dropped last frame reaches the queue head. Frames of one list stay in list order from
  walker to port.
* A reclaim job of kind ACK waits until no walker and no staged list holds the list and no read of it is
  outstanding, so no freed descriptor is read after reuse.

Kill:

* The ack register raises kill = {valid, slot, gen} for exactly the cycle after an acceptance.
* It reaches the event pipeline (losses in flight, losses kept with unrecorded packets and undecided
  releases), the staged lists, the walker on that list, every walker queue entry, the merge, dedup, the
  stream table lookups, the requeue queue (frames and markers) and the port register.
* ``rfr_frame`` keeps its own copy of the ack register beside the port register. ``rq_valid`` is the port
  register's valid with the copy's match removed, which keeps the path to the pin short.

Stream table:

* The pipeline has four stages per macro: issue, read, compute and write. LOOKUP issues first and never
  waits. A retried ACK_ADVANCE, the head of the ACK_ADVANCE queue and the head of the FC_RECORD queue
  issue in that order in the cycles that LOOKUP leaves free, and at most one ACK_ADVANCE issues a cycle
  because the side table takes one update a cycle.
* Compute takes the row from the write stage if it holds the same row, else from the write buffer, else
  from the macro. The write buffer keeps one entry per row and drains into a macro in a cycle with no
  read of that macro.
* A read-modify-write issues only while the operations in flight and in the write buffer are fewer than
  the buffer's entries, so the buffer never overflows.
* The side table keeps ranges of one handle merged, so one fold pass reaches every range at or below a
  new offset.
* A range that finds the side table full is parked in a buffer of eight entries. A parked entry issues
  again, ahead of the ACK_ADVANCE queue head, when the side table has a free entry or when its kick bit
  is set, and never while an ACK_ADVANCE of its handle is in stage R or C. An advance that moves A kicks
  the parked entries of that row whose start it reached, compared a cycle later from registered copies
  of the handle and the new A. Keeping or extending a side range kicks every parked entry of the row, so
  parked ranges that touch it merge and leave. The issue of an entry clears its kick, with the set
  taking precedence. A retried range stays in its own entry when it finds no room.
* A new range that finds the side table and all eight parking entries full is forgotten. Stage C then
  writes its row with trim_lost (bit 124) set and clears every side entry and parking entry of that
  handle in the same cycle. A trim_lost row still moves A on an in-order range and keeps nothing above
  A. The condition is the store's capacity of sixteen waiting ranges, and a row that lost a range
  holds none of them. A STAB_CMD write keeps the row's trim_lost, so only an open clears it.
* ``adv_ready`` never waits on the side table or the parking buffer, because holding it can deadlock
  (see Models).
* While a STAB_CMD waits to issue, ``cmd_hold`` stops the merge from taking a frame, so the command
  finds its lane free within three cycles and is answered within 6, which the interface states as 8.
  The command costs the walk at most three frames.

Clocks and resets
-----------------

``clk`` (1000 ps) has its root at the west edge and reaches about 21,600 flops and all 22 macros.
``pclk`` (10 ns) clocks a few hundred flops of ``rfr_csr`` at the west edge. The two are asynchronous,
and every crossing goes through ``rfr_sync`` in a request and acknowledge handshake with held data.
Clock gates are ``rfr_clock_gate`` cells with ``scan_en`` on their test pin.

No clock offset is scripted, so the tree aims at one latency for every ``clk`` register and macro.
Its aim is a residual spread of 30 ps at SS, counted as the latest less the earliest arrival over
every ``clk`` clock pin. A hop segment can lose the whole spread once (a late launch and an early
capture), and the segment estimates of section The list hop leave the tightest segment about 270 ps
of its 924 ps for wire detours, repair and skew together, of which the spread takes about a tenth.

Each reset is synchronized in its own domain by two flops and a distribution register (four copies in
the core, one on APB), and the logic resets synchronously. Assertion and release each take three edges
to reach the logic.

* ``rst_n`` must stay low for at least 8 clk cycles. The three edges of the synchronizer need the input
  held across them, the asynchronous input can miss one edge, and the rest is margin. Init then stretches
  core_ready low for about 260 cycles, which is about 26 pclk cycles, so the APB side always sees a core
  reset even when ``rst_n`` is short.
* ``presetn`` must stay low for at least 8 pclk cycles. Three edges reach the APB logic, and the
  handshake needs the core-side acknowledge to return to idle (two clk edges and two pclk edges back)
  before the APB side leaves reset.
* The through-bus stations take no reset.

Test and scan
-------------

The design uses full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, so no chain
mixes clocks. About 21,600 core flops give chains of about 1,440, or about 14.4 us a load at the 100 MHz
shift clock. Flops are swapped to scan flops after the floorplan and stitched by location after a first
placement. In test mode a reset pin asserts reset past its synchronizer, which is built as
an AND with the synchronized value, not a mux, because a mux was synthesized with a consensus term
that let the raw pin reach the reset tree in functional mode. While ``scan_en`` is high the macro
enables are held low and the clock gates are open.

Floorplan
---------

RTL freeze
~~~~~~~~~~

Releases 1.0 to 2.1 share the outline fixed from release 1.0's frozen netlist, 13,988 um2 of standard
cells and 15,449 um2 of macros at 52.4% and 1.3:1: the core is 270.27 x 207.90 um, and with 1.08 um
of margin the die is 272.43 x 210.06 um, 57,227 um2. The derivative has an outline of its own (section
Outline below). After a freeze an RTL change needs a reason from a report, a review or a failing test.

Sizing
~~~~~~

We first sized the core from the trial netlist's 13,492 um2 of standard cells, counted with flops as scan flops
(run r02 in runs/), and 15,449 um2 of macros at 52% utilization. The plan's first estimate was 8,000 um2
of cells, which gave 242.1 x 186.2 um. The outline is computed by the floorplan script from the netlist
and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Figure
     - Derivation
   * - Descriptor banks
     - 11,236 um2
     - 16 x 16.72 x 42.0
   * - Packet map
     - 1,404 um2
     - 4 x 8.36 x 42.0
   * - Stream table
     - 2,809 um2
     - 2 x 16.72 x 84.0
   * - Core area, trial netlist
     - 55,030 um2
     - (13,492 + 15,449) / 0.52, 267.46 x 205.74 um
   * - Core outline, frozen
     - 270.27 x 207.90 um
     - (13,988 + 15,449) / 0.524 at 1.3:1, on the placement grid

Release 2.0 (release 1.1's function at 1.000 ns) starts at 53.1% with taps in this outline (52.5%
without its 331 um2 of taps), against the rule of 52% +-1 with taps and release 1.0's 52.5% at
freeze; one point is 562 um2 of cells. Where the area goes (run r14, on 2.0's floorplan netlist of
14,382 um2): registers 55.0% (7,910 um2 as scan flops), read multiplexers 14.6%, other logic 14.2%,
hold multiplexers of enable-loaded registers 7.6% (1,096 um2 on 10,679 bits), register output
inverters 4.2% (the kit's flip-flops have QN only), taps 2.3%; by unit the stream table 25.8%, the
banks 15.8%, the packet map 9.2%, the walkers 8.8% and the crossbar 7.6%.

The plan for release 2.1 took the largest lever that keeps every register's cycle behaviour: sets of
registers that share an enable load through a clock gate instead of a multiplexer on every bit (500 to
620 um2 less at synthesis for 400 to 950 gates). Its cost is in timing: a gate's clock pin sits
upstream of its registers, so port paths into gate enables lose the gate's depth, and the tree's mean
arrival, from which port budgets count, moves later. In four layouts (run r15) the area aim was met at
floorplan (52.0% to 52.2%) but setup missed by 67 to 128 ps at routing, on the port inputs into the send
skid and requeue port gates and on the stream table's read-modify-write, which close by a few ps in
release 2.0. A second lever keeps the tree as it is (run r17): the synthesis cell choice bars every
cell under one drive, as the platform's flow does, and in this kit those are the only small forms of
the inverting complex gates, so the read and hold multiplexers came out as AO32 and OA33x cells. With
the gates of drive 0.5 and up that have at most two transistors in series, the same RTL starts at
51.3% (1,025 um2 less: read multiplexers 450, output inverters 297, hold multiplexers 153 and other
logic 120 um2). That netlist met 1.000 ns only after the port-facing cells (the send skid and requeue
port gates, the send pending table and the requeue port registers) were held near their pins during
global placement, and then to -2.5 ps at the routed repair by the flow's timing, +7.9 ps by
sign-off's slack check. That layout is release 2.1 (run r18: SIGNOFF PASS, starting utilization
51.3% with taps). The other levers of the
plan (register copies beyond those kept for timing, the wide read multiplexers' structure under
one-hot or registered selects) need RTL changes with a design review and were not tried.

Placement, as the floorplan script builds it in the derivative's core of 265.356 x 204.12 um:

* Four bank pairs lie flush with the north edge of the core and four with the south edge. In each pair
  the left macro is mirrored, so both pin edges face a channel of 10 um that holds the bank's
  registers, arbiter and hold buffers. A pair is 2 x 16.72 + 10 = 43.4 um wide, and the pair pitch
  adds both 1 um halos to the 2 um gap, 47.4 um. The four pairs span 185.8 um in the middle of the
  core, which leaves a column of about 38.8 um on the west and on the east, halo aside.
* The through-bus stations are fenced at the north and south ends of the west and east columns, each
  lane in the column under its own pins. Each fence is 6.2 um tall. The central band between the bank
  rows is 204.12 - 2 x 42.0 = 120.1 um tall, 118 um inside the halos.
* The crossbar stations and the walkers are fenced at the middle of the central band, 52.1 x 51.8 um at
  45% density. The outer bank channels are 152 um Manhattan from its centre and the inner ones 105 um.
* The packet map (2 x 2 macros, 84 um tall) and ``rfr_events`` sit at the west end of the band, near the
  loss and ack pins. The stream table (two 84 um macros side by side), dedup, merge and the requeue queue
  sit at the east end, near the requeue pins.
* During global placement the send skid buffer's clock gates are held in the east column below the
  north station, the requeue port's gate and output registers south of the stream table by the
  ``rq_data`` pins, and the send pending table at the east edge of the crossbar fence, midway up to the
  north bank row. They are released before legalization.

Pins are spread evenly along each edge with 2 um kept clear at each corner, on M4 on the west and east
edges and on M5 on the north and south edges. The die is 267.516 x 206.28 um:

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Edge
     - Pins
     - Content
     - Pitch
   * - West
     - 187
     - clocks and resets 4, loss 34, ack 34, APB 81, test 34
     - (206.28 - 4) / 186 = 1.088 um
   * - East
     - 276
     - send 146, requeue 130
     - (206.28 - 4) / 275 = 0.736 um
   * - North
     - 577
     - ``dma_n_valid``, ``dma_n_be``, ``dma_n_data``
     - (267.516 - 4) / 576 = 0.457 um
   * - South
     - 577
     - ``dma_s_valid``, ``dma_s_be``, ``dma_s_data``
     - 0.457 um

The through bus keeps one pin order on both edges, each byte of data beside its enable, so every bit
leaves the south edge at the x where it entered the north edge. The lanes west of ``dma_n_valid`` go to
the stations in the west column and the rest to those in the east column, so the 577 wires between the
stations run down the columns, clear of the centre where 1,024 bank read wires converge. A pin is at
most about 95 um from its station, and the two stations of a column are about 198 um apart, inside one
924 ps segment with repeaters.

Port budgets
------------

An interface's budget covers both of its directions, counts from the mean clock arrival at the port
registers, and leaves (1000 - 30 - budget) / 1.05 of underated delay inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Interface
     - Budget
     - Inside the block
     - Register
   * - loss, ack
     - 450 ps
     - 495 ps
     - port registers in the west column
   * - send, requeue
     - 600 ps
     - 352 ps
     - skid buffer and port register in the east column
   * - through bus
     - 500 ps
     - 448 ps
     - stations at the ends of the west and east columns
   * - APB
     - 4 ns of 10 ns
     - about 5.7 ns
     - APB registers in the west column
   * - test, functional mode
     - 600 ps
     - 352 ps
     - 
   * - every port, shift mode
     - 4 ns of 10 ns
     - about 5.7 ns
     - 

The tightest output is ``rq_valid``: the kill copy's compare of slot and gen against the port register
and one AND must fit in 352 ps, which is why the copy sits beside the port register.

Power grid
----------

* M1 and M2 rails follow the cell rows.
* Straps run on M5, M6 and M7. In the core, M5 (0.12 um) and M6 (0.288 um) straps stand 5.4 um apart
  for each rail and M7 (0.544 um) straps 10.8 um apart. The rails are only 18 nm wide, so the M5 pitch
  sets most of the drop in the rows, above all at row ends beside a macro (run r06 in runs/).
* Over the macros, M5 straps 2.7 um apart for each rail cross the macros' M4 supply pins, because the
  macros block M1 to M4, and meet the core's M6.
* M8 straps are 1.6 um wide at a 10 um pitch and M9 straps 1.6 um at a 5.4 um pitch for each rail.
  The 5 um pitch tried first broke the 1.0 um spacing of wide metal.
* The slice is fed by bumps, 16 um pads on a 50 um lattice for each rail centred on the core, where the
  DPU's grid lands. Each pad feeds every M9 strap of its rail under it, at points 1.6 um apart, so one
  bump is many source points and no single via array carries its current (run r04 in runs/).

The limit is 2% a rail. The analysis runs at the typical corner's 0.7 V, so that is 14 mV. It is the
slice's share, measured from its own feed points, because the DPU grid's drop adds to it. The
specification's macro figures sum to 4 x 1.0 + 16 x 1.5 + 2 x 2.5 = 33 mW. Sign-off adds them to the
power that the macros' own Liberty views give on the workload, so the macros count about 89 mW of the
block's 122 mW (run r06). That is more pessimistic than the specification's figures, and the grid is
sized to pass it as run.

Signal routing uses M1 to M7. M8 and M9 carry only power.

Low-power derivative
--------------------

The derivative ``violane_rfr_lp`` keeps release 2.1's function, latencies and port behaviour at
1.000 ns and cuts the function power to at most 125.0 mW, 7 mW under release 2.1's 132.1 mW. That is
about a fifth of the 36.9 mW that the standard cells draw. The macros' 95.2 mW stay as they are, and
their clocks stay ungated, because the abstract SRAM model charges its clock-pin energy on every edge
whatever its enable, so a gated macro clock would lower the figure with no matching gain in a real
memory. Every power figure is sign-off's ``power_mw``: the whole ``workload`` test at the typical
corner, 13,254 cycles.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.1 (run r19, from run r18's sign-off) spends 20.0 mW in flops, 8.5 mW in the clock tree and
8.4 mW in other logic. The 9,673 flops that load on an enable through a hold multiplexer draw 12.1
mW, and the ungated branches of the tree that clock them and the 2,050 flops that load in every cycle
draw 5.8 mW more. Most enable-loaded groups load in under a tenth of the cycles: 100 of the 139 groups
of eight bits and more (6,326 bits), with the stream table's write-back rows, retry buffer, side table
and queues the largest. The hold multiplexers themselves draw 0.1 mW.

Clock gates
~~~~~~~~~~~

Synthesis puts a clock gate in front of every set of eight register bits or more that share an enable,
in place of the hold multiplexer on each bit. The gate is the cell of the RTL's clock-gate wrapper
(``ICGx1_ASAP7_75t_R``). No set that is already behind a gate of the RTL gets one, so no branch has two
gates in series. The test pin of each inferred gate comes tied low from synthesis and is joined to
``scan_en`` in the floorplan stage, beside the RTL's own gates, so that shift clocks every flop. The
netlist has 951 inferred gates for 7,173 bits. Sets of under eight bits (2,406 bits) keep their
multiplexers. In release 2.1 the 1,178 such groups hold 3.0 mW of flops, so a gate for each would save
little and add an enable path to time at every gate. No
register changes what it holds in any cycle: the equivalence check proves the placed netlist against
the RTL with the gates taken as enables, and no RTL file changes.

Effects on the tree and timing:

* The inferred gates hang from the shared trunk, which grows from 0.8 to 2.9 mW, while the ungated
  branches fall from 5.8 to 2.9 mW. The tree balances gated and ungated flops: at the routed trial the
  mean arrival at SS is 401.7 ps ungated, 405.2 ps behind the RTL's gates and 402.2 ps behind the
  inferred ones. The spread over every ``clk`` pin grows from 32.0 to 52.4 ps at SS (24.3 to 38.2 ps
  at FF), with a bank macro's clock pin latest, so the tree's aim of 30 ps stays open.
* Port classes. The RTL's port-facing gates (the send skid buffer's and the requeue port's) keep
  release 2.1's held placement. An inferred gate whose enable starts at a port loses about 190 ps, as
  those do, because its clock pin runs ahead of its registers' mean arrival. The eight gates of the
  requeue unit's release entries take ``rq_ready`` and are the thinnest paths of the trial (+5.8 ps at
  sign-off). If the closing work needs margin there, those entries keep their multiplexers.
* The stream table's read-modify-write, which lost up to 57 ps in run r15 on release 2.0's cell set,
  stands at +23.0 ps in the trial against +29.1 ps in release 2.1 (the flow's timer on sign-off's
  extraction), so its sets are gated with the rest.

Levers not taken. The 2,050 flops that load in every cycle (2.9 mW) hold values behind valid bits,
and a gate on a registered valid would stop them in idle cycles, but that changes what they hold and
needs an RTL change with its review. A send skid entry gated by the write pointer while it is free
would take the port out of the skid gates' enables, and is not needed while those keep 2.1's held
placement. The synthesis cell choice stays release 2.1's (drive 0.5 and up, at most two transistors
in series), which met timing in the trial.

Expected and measured power by part, in mW (run r20):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.1
     - Derivative
   * - Flops
     - 20.0
     - 12.0
   * - Clock tree and gates
     - 8.5
     - 8.8
   * - Other logic
     - 8.4
     - 8.4
   * - Macros
     - 95.2
     - 95.2
   * - Total
     - 132.1
     - 124.4

Outline
~~~~~~~

The outline was fixed from the netlist frozen at commit 32b1583 (77,015 cells from synthesis with
21,699 registers, 12,698 um2 of standard cells at floorplan without taps and 13,026 um2 with them), by
release 1.0's rule: standard cells without taps, flops counted as scan flops, and the macros at 52% and
1.3:1, the height rounded up to a pair of rows and the width to the site. After the freeze a change of
RTL or synthesis settings needs a reason from a report, a review or a failing test, and the netlist is
placed in the same outline. The current netlist has 76,039 cells with 21,731 registers and 951
inferred clock gates, and starts at 51.9% in the outline (52.5% with taps).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Figure
     - Derivation
   * - Standard cells, without taps
     - 12,698 um2
     - frozen netlist, flops as scan flops
   * - Macros
     - 15,449 um2
     - 16 x 256x64, 4 x 256x32, 2 x 256x128
   * - Core
     - 265.356 x 204.12 um, 54,164 um2
     - 28,147 / 0.52 at 1.3:1, on the placement grid
   * - Die
     - 267.516 x 206.28 um, 55,183 um2
     - 1.08 um of margin, 3.6% under release 2.1's 57,227 um2
   * - Starting utilization
     - 52.0%, 52.6% with taps
     - 13,026 um2 of cells with taps (current netlist 51.9%, 52.5%)

Macros, channels, halos, the through-bus regions, the grid, its feed points and the clock plan follow
the outline through the scripts' queries, and the send pending table is held at the east edge of the
crossbar fence, midway up to the north bank row. The crossbar fence is sized at 45% cell density, not
50%: in the smaller outline the first trial left 73 router faults inside it. Pins keep release 1.0's
edges, layers and order, spread by the same rule, so every position moves. The pin table of the
derivative is generated from the frozen floorplan.

Models
------

The descriptor lifecycle and the stream table pipeline are model-checked with rumur (``make model``, run
outside CI). They take about 65 s and 25 s on four threads, and the stream table's clock-level model
about 105 s.

``model/lifecycle.m`` exchanges messages between the sender, the decision stage, two walkers, their queues,
a two-entry requeue queue, the release channel and reclaim jobs, over two slots, two generations and one
bank of three descriptors. An event that a state does not expect (a release that finds no walk, a retire
that finds no reclaim) is an error. It checks that no frame leaves after its ack, that frames of a list
leave in order, that no descriptor is read or freed outside its list, that one list has at most one
reclaim job, that an ack which killed frames always advances the offsets, and that every run drains.

``model/stab_pipe.m`` steps the stream table one clock at a time over three rows (two in one macro),
offsets 0 to 3, a side table of one range, a retry buffer of one and a write buffer of two. It checks
that every operation computes on the newest row, that the offset never passes an unacknowledged gap,
that the table is written back and complete when quiet, and that the queues drain.

``model/stab_eco1.m`` is the stream table's clock-level model. It steps the table one clock at a time
over three rows (two in one macro), offsets 0 to 3, a side table of one range, two parking entries with
kick bits, a write buffer of three rows, trim_lost per row and an open of one row. Upstream, two reclaim
jobs each hold their list until the reclaim advance queue is empty, and an ack waits for a free job. The
retry is chosen a cycle ahead, and never while an advance of its row issues or is in stage R. A move of
A kicks the parked entries of its row that start at or below the new A one cycle after stage C, and a
range kept or extended in the side table kicks every parked entry of its row. It checks that every
operation computes on the newest row, that the offset never passes an unacknowledged gap, that a row
that is not trim_lost holds every acknowledged range above its offset and folds it once the gap is
acknowledged, and that in a quiet table its parked ranges lie above its offset and touch none of its
side ranges. It also checks that a trim_lost row holds no range, that no retry is in flight when its row
is forgotten, that the queues drain while every job waits behind a full side table and parking, and that
a command is answered within 8 cycles under a lookup every cycle (the model's worst case is 7, with one
more write stage than the RTL). It leaves out flow-control records, overlapping ranges, STAB_CMD read
and write, and acks of more than one advance, so the rule that a write keeps trim_lost is not modelled.
It explores 7.6 million states in about 105 s on four threads.

What the models found:

* A loss kept with an unrecorded packet, then an ack of that packet accepted before the record, let the
  record stage a walk after the kill had passed, and a frame left after its ack. The kill now drops a kept
  loss.
* Holding ``adv_ready`` low while the retry buffer is full deadlocks. A range waits in the retry buffer
  for an entry, the side table is full of ranges above their offsets, and the advance that would fold one
  of them cannot enter. We forget the range instead.
* The clock-level model found the same deadlock with parking full, where the gap-closing ack waited in
  the reclaim queue behind the held channel and its job could not retire. Without kicks a parked range
  stayed below its offset for good, and kicks from new advances alone were not enough, so a retried
  advance that moves the offset kicks too. A kick that left out the entry starting exactly at the new
  offset left that range parked, and without the kick on insert a quiet table kept a parked range beside
  the side range of its row that it touched. Without the retry block a retry reached stage C after its
  row had been forgotten. Each rule was removed once in a scratch copy and the model failed.

What their writer decided:

* The kill is applied at the ack's acceptance. It also drops an undecided release of the same slot and
  gen, so the ack finds WALK and advances the offsets, and a late release can never meet a reused slot.
* Stalls are in the guards, so a blocked event waits at the head of its queue and counts as a deadlock if
  it never moves.
* At most one ACK_ADVANCE issues a cycle, and forwarding prefers the write stage to the write buffer.

What they leave out: bank arbitration and hop timing, a third walker, dedup arithmetic (a frame passes or drops at will), the contents of ACK_ADVANCE, the
stream table commands and init, gen wrap (a slot is reused only when no event of it is queued), and more
than four sends a run. Bench runs cover these.

Each model was run once on a bad variant in a scratch copy. Without the C1 rule the lifecycle model
found a retire arriving while the slot was still in WALK, so a later ack would start a second job on the
freed list. Without forwarding from the write stage the pipeline model found a stale row.
