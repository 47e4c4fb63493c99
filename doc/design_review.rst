Violane-RFR design review
=========================

The plan was reviewed twice against the requirements. The first review (R1 to R11) worked cases through
the plan of record before any design work. The second (C1 to C6) worked cases through the protocol of
the descriptor lifecycle and the stream table. Every fault below was shown with a failing case, and the
plan now carries the fix. Bench runs are named by their ``+test=`` argument, and the two protocol models
are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lost packet is walked and never acknowledged. Only an ack freed a list, so the slot and its
       descriptors were held for good and the pool drained in about 2,000 cycles of walking.
     - serious
     - Every walk ends with a release that splices the list and retires the slot, with no list read and
       no offset advance. A later ack is stale.
     - ``pool`` (more than 2,048 descriptors lost, no acks, free counts checked at the end)
   * - R2
     - Loss (37,5) is staged while all walkers are busy, then ack (37,5) is accepted. The kill missed the
       staged list, reclaim freed the list, the index was reused, and a walker later read it and requeued
       frames tagged (37,5).
     - serious
     - One decision stage for every event, slot states in flops, kill to every place a frame or a list
       can be, splice only when no walker, staged list or read holds the list.
     - ``ackrace`` (ack on every cycle from the loss to the last requeue), ``slots``
       (``ack_while_staged``), ``random``, bench assertions on killed frames and reads after reuse,
       ``model/lifecycle.m``
   * - R3
     - Losses of consecutive slots all fell in packet map macro 0, so one-frame bursts walked at 500 per
       kcycle.
     - serious
     - Macro = slot[1:0], row = slot[9:2], one macro read per event.
     - ``rates`` (one-frame packets lost in send order, walk rate reported)
   * - R4
     - At one LOOKUP a cycle, ACK_ADVANCE and FC_RECORD found no free cycle, and a concurrent ack stream
       cut the walk to 833 per kcycle.
     - serious
     - LOOKUP has priority, the other operations queue for free cycles and the other macro and hold off
       the ack and send ports when full.
     - ``workload`` (walks_per_kcycle, longest ack delay), ``acks`` (acks at the loss rate, no
       deadlock), ``dedup`` (``stab_back_to_back``, ``open_drops_waiting_advance``)
   * - R5
     - Reclaim walked one acknowledged list at a time, so descriptors came back at 167 per kcycle.
     - serious
     - Reclaim keeps at least six lists in flight.
     - ``acks`` (back-to-back acks with reclaim_descriptors_per_kcycle, ``parallel_acks_under_load``)
   * - R6
     - A 32-frame packet needs a pop read and a write per beat on one bank, so the send port carried 0.53
       beats a cycle.
     - moderate
     - Prefetch queue of at least eight free indices per bank. Rates for longer packets are stated.
     - ``rates`` (8 and 32-frame packets)
   * - R7
     - Stream 9 loses [0,1000), then [1000,3000) is acknowledged first. The offset stopped at 1000 for
       good and dedup stopped trimming that stream.
     - serious
     - Side table of eight acknowledged ranges above a row's offset, folded in when the offset reaches
       them.
     - ``dedup`` (acknowledged ranges out of order, ``side_table_deadlock``)
   * - R8
     - A lost STREAM frame with FIN at offset 0 and length 0 ended at the offset and was dropped, so the
       stream's end was never resent.
     - serious
     - A FIN frame is never dropped, only clipped, and keeps FIN at length 0.
     - ``dedup`` (FIN and clipping at, below and above the offset)
   * - R9
     - An APB write during init was later cleared, a short core reset could pass unseen by pclk, and the
       walker mask changed with an APB reset alone.
     - serious
     - core_ready flag synchronized to pclk, pslverr while it is low, core registers in the core domain,
       minimum reset lengths in the interface.
     - ``resets`` (each reset alone and both, at minimum length, in mid-traffic, on every cycle of an APB
       transfer, first-cycle access)
   * - R10
     - A core reset held ``dma_s_valid`` low and dropped DMA beats, which have no ready.
     - moderate
     - The through-bus stations take no reset.
     - ``resets`` (through-bus beats checked across every reset), ``random``
   * - R11
     - Eight walkers to approach 50,000 cells read as logic added to reach a size.
     - minor
     - None. The walker count is set by trial synthesis within five to eight, and an eighth walker adds
       walk capacity.
     - trial synthesis record in runs/
   * - C1
     - An ack lands while a walk's release is being spliced. The release had not passed the decision
       stage, so the ack started a second reclaim job and the list was freed twice.
     - serious
     - The release passes the decision stage (WALK to RECLAIM) before any splice, so a later ack finds
       RECLAIM and starts no job.
     - ``slots`` (``release_then_ack``), ``model/lifecycle.m``
   * - C2
     - A stream handle is reused and the new stream inherits the old acknowledged offset, so its first
       frames are dropped.
     - serious
     - OPEN clears the row, its side table ranges and its waiting advances. Software opens a handle
       after the old stream's packets are retired.
     - ``dedup`` (handle reuse, ``open_drops_waiting_advance``)
   * - C3
     - An ack for a packet still in the send skid buffer was stale and discarded, the packet was then
       recorded as LIVE, and the slot was never freed, so the send port hung at its reuse.
     - serious
     - A loss or ack matching an accepted, unrecorded packet is kept and applied at record.
     - ``slots`` (ack in the skid buffer, ``kept_loss_then_ack``, ``loss_in_skid_hang``),
       ``model/lifecycle.m``
   * - C4
     - A STREAM frame sent at offset 0 (OFF = 0) was clipped to start above 0 and kept OFF = 0, so the
       receiver read the data at offset 0 and corrupted the stream.
     - serious
     - Dedup sets OFF whenever it moves the start.
     - ``dedup`` (FIN and clipping at, below and above the offset)
   * - C5
     - The walk's release retired the slot while its last frames were still queued, and an ack that
       killed those frames found the slot retired, so the offsets were never advanced.
     - moderate
     - The release is raised only when the last frame leaves the requeue port, or its drop reaches the
       queue head in list order.
     - ``dedup`` (an ack that kills queued frames after the walker let go), ``model/lifecycle.m``
   * - C6
     - A range that found the side table full was forgotten, so the offset stopped below the gap and
       dedup stopped trimming that stream for good.
     - moderate
     - Partly fixed. A range that finds the table full waits in a retry buffer of two. A range that finds
       both full is still forgotten and counted, because holding off the advance channel instead can
       deadlock (see below). Release 1.0 leaves it open. Release 1.1 fixes it (E1 to E5 below).
     - ``dedup`` (``side_table_deadlock``, open of a row whose range waits in the retry buffer),
       ``model/stab_pipe.m``

The C6 fix as first written let a full retry buffer hold ``adv_ready`` low. The stream table model found
that this deadlocks: the advance that would fold a range and free an entry sits behind the held channel,
and no entry ever frees. Forgetting the range at that point keeps acks moving and costs only trimming.

The decision stage takes one event a cycle. As first built, a lost packet cost three events (loss,
release and retire), so one-frame packets walked at 333 per kcycle. Retire now writes the slot state
beside the stage, a lost packet costs two events, and one-frame packets walk at about 500 per kcycle.
That run reports its figure rather than 1000, and the remaining limit is listed as open.
Later probes found two more weaknesses, which stay open:

- A walk's last frame can wait for release room. A release needs a free reclaim job, and eight ack jobs
  can hold all of them, each for its whole list read, since a bank serves a reclaim read once every
  eight cycles. This cost up to 18 cycles in 4,000 of the send-fed workload window on some seeds and
  none in the sustained window (run r07 in runs/).
- A STAB_CMD open waits for a free lane of the stream table. Behind a stream of lookups it waited 650 to
  1,160 core cycles in the ``open_after_retire`` case, and the APB access stays in wait states for that
  long, which a longer lookup stream would push past an APB master's time-out. Release 1.1 fixes it
  (``cmd_hold``, below).

Release 1.1 review
------------------

The plan of the stream-table ECO (parking buffer of eight with kicks, trim_lost, ``cmd_hold``) was
reviewed against the requirements before its RTL was final, by working the C6 case, a row that loses a
range, every reclaim job held, a command during a lookup stream and a core reset in mid-traffic
through it. No case folded an unacknowledged range or deadlocked. The faults found, and the plan's
fix for each, are below. The stream table model of release 1.1 (``model/stab_eco1.m``) checks the
fixed rules.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Eight rows hold the side table and a ninth row acknowledges eight packets above its gap. Each
       touching range took its own parking entry, a tenth row's first range was forgotten, and after a
       side entry freed, seven parked ranges stayed behind a side range that they touched.
     - moderate
     - Keeping or extending a side range kicks every parked range of its row, so touching ranges merge
       and leave. The store is stated as sixteen ranges, not sixteen rows.
     - ``dedup`` (``reorder_workload``, several packets above each gap, forgotten_ranges)
   * - E2
     - A parked range of a row issued in the cycle in which a new range of the same row was forgotten,
       and its own stage C would have parked it again in an entry already freed, with a count.
     - moderate
     - A parked range does not issue while an ACK_ADVANCE of its row is in stage R or C. A retry that
       still meets trim_lost moves A or is dropped, with no count, and leaves its entry alone.
     - ``model/stab_eco1.m`` (coverage point: a retry in flight when its row is forgotten),
       ``dedup`` (``row_loses_range``)
   * - E3
     - Software reads a row, a range of the row is forgotten, and the write-back clears trim_lost. The
       row's later ranges then take entries that can never fold.
     - moderate
     - A STAB_CMD write keeps bit 124. Only an open or a core reset clears it.
     - ``dedup`` (``row_loses_range``, write of a trim_lost row)
   * - E4
     - In-order acks of a row below its second gap kicked all eight parked ranges of the row after each
       advance, and the futile retries slowed that row to one advance in about 18 cycles.
     - minor
     - An advance kicks only the parked ranges whose start it reached, compared a cycle later.
     - ``model/stab_eco1.m``, ``dedup`` (``c6_ninth_row``)
   * - E5
     - SIDE_TABLE_FULL counted one forgetting event and then every later range of the row, against its
       definition as ranges forgotten.
     - minor
     - The counter is defined as ranges not kept: the forgotten range and each later range dropped on a
       trim_lost row.
     - ``dedup`` (``row_loses_range``)

The review also asked that an open drop the row's parked ranges and kicks, since a parked range of the
old stream would otherwise advance the new stream's offset over data that was never acknowledged. The
interface states it and ``open_drops_waiting_advance`` covers it. The worst STAB_CMD wait is 6 core
cycles, and the interface states 8.

Two mutants of the 1.1 draw first survived the cases above: the drop of a forgotten row's parked
ranges (hidden whenever a retry of that row reaches stage C, which drops the range itself) and a
``cmd_issued`` that never sets (which holds the merge until the answer, not until the issue). The
cases ``forget_drops_parked`` (the side table stays full of other rows while a row loses a range with
all eight parking entries its own) and ``stab_cmd_walk_rate`` (the walk rate at the requeue port under
back-to-back commands, against three lost cycles a command) catch them. The layout of 1.1 passed its release
run in run r10.

Release 2.0 plan at 1 GHz
-------------------------

Release 2.0 has the function of release 1.1 at a 1 GHz speed grade (``clk`` at 1.000 ns), with the same
outline, macros, pins and port budgets. Its plan was reviewed against the requirements and the locked
limits of the new level. The faults found, and the plan's fix for each, are below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Edge 1 to 2 of the hop is still short, so the die is widened or ``rq_ready`` is moved along the
       east edge to close its port path. The locked die-area goal then fails, and the pin-order
       comparison with 1.0 fails on every run.
     - serious
     - The outline and the pin sides stay as they are. A pin moves along its edge only for a port path
       that cannot close otherwise, and is listed with its report line in the Violane-RFR integration
       notes. The pin-order check accepts exactly the listed pins.
     - die-area goal, ``make check-pins`` (``scripts/pin_order.py`` against
       ``flow/violane_rfr/pins_1v0.txt``), seen to fail on two swapped south-edge bits by
       ``make check-pins-bad``
   * - G2
     - The first commit applies the patches and nothing more. It fails the lock because the 1 GHz limits
       file is missing, and ``make eco1-src`` and ``make eco1-check`` apply the patches again to sources
       that already hold them and fail, so nothing lands. From then on an in-tree checkout of the 1.1
       commit fails the lock too.
     - serious
     - The first landing copies in the locked files and takes the release 1.1 steps out of CI and the
       Makefile. The README states that 1.0 and 1.1 are rebuilt from commit ba6a63e outside the project
       tree.
     - CI on the first landing
   * - G3
     - A new mutant survivor within the bars is given a row in the pending list. The row covers nothing,
       because the mutants check judges only its ``all`` and ``control`` items, and the run fails on the
       unused row.
     - serious
     - A survivor within the bars is named with its reason or its proof in the comments of the sign-off
       configuration. A pending row is added only when an item fails.
     - mutants check of the release run
   * - G4
     - Useful skew at the macros or at the walker registers only moves slack between hop segments. Edge
       1 to 2 gains only from a later clock at the bank address registers, which costs hold at FF on the
       paths into those registers (one at +10.4 ps in the 900 MHz run). The skew figure also counts any
       scripted offset.
     - moderate
     - Edge 2 is the only lever for that segment, and its hold cost is checked with it. The skew aim
       applies to the spread left around the scripted offsets.
     - hop measurement at both corners, hold in both modes, clock skew measurement
   * - G5
     - The layout misses 1.000 ns and the plan asks for the period at which the database signs off. The
       limits of this level accept no longer period and the 1.111 ns configurations are gone, so no
       such period exists.
     - moderate
     - A timing run of our own gives the period at which setup is met, named as such, and the README
       states plainly that 2.0 is not signed off.
     - README status, the named timing run

The review also recomputed, at 1.000 ns, the worst path (about -87 to -90 ps on the 900 MHz layout), the
hop segments (only edge 1 to 2 is negative, at about -35 ps), the through bus (+8 ps on the north pin
segment), the port budgets (352 ps inside the block for send and requeue), the IR drop (about 1.5%) and
the clock crossings at 1 GHz, and found the locked limits and the locked testbench consistent with the
plan.

Run r12 met 1.000 ns with no pin move, no clock offset and no RTL change, so G1, G4 and G5 were not
invoked, and their checks ran on the release layout. The review's IR estimate held for the rails
but missed a local cluster: three BUFx8 clock buffers at one row end of a packet-map channel gave
2.0003% on VDD, which the ECO stage brings to 1.67% (run r12).

Release 2.1 plan: area recovery at 1 GHz
----------------------------------------

Release 2.1 was planned as release 2.0's function at 1.000 ns in fewer or smaller cells, so that the
netlist starts within the outline's rule (52% +-1 with taps, 52.5% as at release 1.0's freeze). The
plan was reviewed against the requirements before the work began; its five faults and their fixes are
below. The work tried two levers, neither of which changes the RTL: clock gates inferred by synthesis,
in four layouts (run r15), and the kit's small inverting gates in synthesis with the port-facing
cells held during global placement (run r17, 51.3% at floorplan, -2.5 ps at the routed repair by the
flow's timing and +7.9 ps by sign-off's). The second became release 2.1 (run r18). The team's own
review of RTL changes has no rows, since there were none.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - A fallback to 2.0 that reverts only the RTL leaves measure-util failing and unlisted and a
       changed ``runs/signoff.csv``, so main fails its own sign-off.
     - serious
     - The fallback keeps the sources, ``signoff/pending`` and ``runs/signoff.csv`` exactly as at commit
       9dfa2c4; only run records, the table of runs, documents and two measurement scripts that no
       build step runs are added.
     - run r16: a clean-checkout ``make signoff`` of main after the fallback
   * - H2
     - A plain ``make signoff`` of 2.1 against 2.0's ``runs/signoff.csv`` fails the record check,
       since routed cell area moves by more than 2%.
     - serious
     - A 2.1 layout renews the record with ``SIGNOFF_FLAGS=--record`` on a clean checkout and is
       released by ``--release`` on the commit that holds its CSV.
     - run r18: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a62cd27, the CSV
       committed from it, and the ``--release`` run on the commit that holds it
   * - H3
     - The two utilization checks hold different tolerances (1.5 points in the CI floorplan check, 1
       in ``make measure-util``), and only the looser runs in CI, so a regression to 53.4% lands unseen.
     - moderate
     - One rule in both checks, the starting figure printed in every CI log, and a bad case at 53.2%,
       from the landing that brings the start within the rule.
     - release 2.1 (runs r17 and r18): the floorplan check and ``make measure-util`` hold 52% +-1
       with taps, CI prints the floorplan report's figure (51.3%) and runs the 53.2% case, which
       fails with ``FAIL starting utilization in the floorplan report: 53.2%``; ``make measure-bad``
       misses on it too
   * - H4
     - Merging a register copy that the specification keeps for timing (the requeue port's ack copy,
       reset and kick copies) moves its compare across the core and fails ``rq_valid`` or the stream
       table's read-modify-write.
     - serious
     - No such copy is merged; the timing class table is read at placement before and after any merge.
     - not exercised: the attempts merged no register (synthesis keeps every register by name, in
       runs r15 and r17)
   * - H5
     - Planted faults, probe patches and mutant proofs are keyed to RTL text in the units that the
       levers touch, and break silently in CI.
     - moderate
     - A landing that touches those units rebases its patches and proof patterns in the same commit and
       runs the faults check, ``make bench-probe-mutants`` and the proofs with their -bad twins.
     - not exercised: no RTL changed (runs r15 and r17); run r16's faults and mutants checks ran on
       the unchanged text

Low-power derivative at 1 GHz
-----------------------------

The derivative ``violane_rfr_lp`` is planned as release 2.1's function at 1.000 ns with the
standard-cell power cut by about a fifth, in an outline of its own fitted at 52% from its frozen
netlist. The plan was reviewed against the requirements before the work began, and the five faults
below were fixed in it. The power work needed no RTL change: synthesis infers the clock gates, and the
equivalence check proves them as enables (runs r19 and r20). The one RTL change after the freeze, the
event repair below, has its own table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - A gate of -50 ps at the clock tree stage would have stopped release 2.1's own layout (-53.1 ps
       there, +7.9 ps at sign-off), and an attempt that is not routed has no sign-off power figure.
     - serious
     - An attempt counts only when it is routed, taken through the ECO stage and run through
       sign-off's power and slack checks.
     - run r20: the attempt stood at -49.5 ps at the tree stage and reads +5.8 ps and 124.4 mW by
       sign-off's slack and power checks
   * - J2
     - The freeze needs the power aim and setup within 15 ps, but the fallback began only on a power
       miss, so three attempts like run r15's third (123 mW, -67.2 ps) could neither freeze nor fall
       back.
     - serious
     - The fallback begins when three attempts miss the bar, each row judged on both parts.
     - run r20's attempt table, each attempt set against the power aim and the setup bar
   * - J3
     - A new locked limits file fails the lock check on every commit without an equal copy: main's CI
       until the copy lands, release 2.1's commit and later ones.
     - serious
     - The lock is copied first, release 2.1 rebuilds from commit 9f205ed outside the project tree,
       and the closing job copies the limits again.
     - CI's lock check on the commit that copies the limits, and the README's releases section
   * - J4
     - A skid entry gated by the write pointer alone loads the port's beat into the unread head when
       the skid is full (three entries, write pointer equal to read pointer), so a wrong descriptor
       reaches the banks.
     - serious
     - The gate opens only while that entry is free.
     - not exercised: the send skid keeps release 2.1's gates and their enables
   * - J5
     - An activity table over the sustained window (1,200 of about 13,250 cycles) disagrees with an
       aim on the whole workload run about fourfold on the send-side sets (250 against 982 beats per
       kcycle).
     - moderate
     - Every power figure and the activity table come from the same whole run at the typical corner.
     - run r19: the table of release 2.1 adds up to 132.09 mW, sign-off's figure of run r18

Event repair
------------

Directed cases found two faults in how the decision stage keeps a loss or ack with a packet that the
send port has accepted but not yet recorded. Both were present from release 1.0. Each case fails on
the frozen RTL and passes on the repaired one (run r22).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - An ack is decided two edges after its acceptance, so a packet whose first beat came one or two
       edges after the ack kept it: the packet went from FREE to RECLAIM, its row acknowledged data
       that the peer never acknowledged, and its loss requeued nothing.
     - serious
     - Every event carries a bit for each pending entry, set on acceptance and cleared when a packet
       starts in that entry later. Only entries whose bit is set can keep the event, and the record
       claims use the same bits.
     - ``slots`` (``ack_before_first_beat``, first beat 0 to 3 edges after the ack)
   * - K2
     - A loss waiting for a free staged list is passed by records, so it was decided after a packet
       of its slot and gen that started later was recorded, and walked that packet.
     - serious
     - A record waits while a loss accepted before its packet started is queued, and that loss then
       finds the slot FREE with no packet that may keep it.
     - ``slots`` (``loss_before_send``, with the staged lists full and with the pipeline idle)
   * - K3
     - A second kept event (a loss after a kept ack or loss, or an ack after a kept ack) was neither
       applied nor counted in EVENT_STALE.
     - moderate
     - A pending packet keeps a loss only while it holds no kept event, and an ack only while it holds
       no kept ack. Any other match is stale and counted.
     - ``slots`` (``second_kept_event``: ack then loss, two acks, two losses), reference model's
       EVENT_STALE count
