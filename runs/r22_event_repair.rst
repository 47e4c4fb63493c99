r22: event repair after the freeze, directed cases, layout and partial sign-off
===============================================================================

Run r22 covers the one RTL change after the derivative's netlist freeze. Directed cases of the
``slots`` run showed the decision stage keeping a loss or ack with a packet that started after the
event was accepted, and never counting a second kept event as stale. The RTL was repaired (commit
ecabae3), synthesized again, laid out in the frozen outline with the unchanged scripts, and taken
through sign-off's power, IR, slack, equivalence, electrical, rtl and function checks.

Cause
-----

Whether an event is kept was decided at the decision stage, against the packets pending in that
cycle, not against those pending when the event was accepted:

* An ack is decided two edges after its acceptance, so a packet whose first beat came on one of the
  next two edges kept it. The packet went from FREE straight to RECLAIM, its STREAM frame advanced
  the row's ack_off to 500, and its later loss was stale.
* A loss waits in the loss queue while no staged list is free, and records are selected ahead of
  losses. A record of a packet that started after the loss was decided first, so the loss found the
  packet LIVE and walked it.
* ``memo_hit`` was the bare match of a pending entry, so a loss after a kept ack or loss, or an ack
  after a kept ack, was neither applied nor counted.

Both faults date from release 1.0's RTL.

Fix
---

Each event carries a bit for every pending entry, set when it is accepted and cleared when a packet
starts in that entry later. Only an entry whose bit is set can keep the event, and the record claims
read the same bits. A record waits while a loss accepted before its packet started is still queued.
A pending entry keeps a loss only while it holds no kept event, and an ack only while it holds no kept
ack; any other match is stale. The cost is 32 flops and a few gates; the decision stage still takes
one event a cycle.

The cases on the RTL before the repair, as the bench printed (``slots`` run, seed 7):

.. code-block:: text

   BENCH FAIL cycle 65742: ack_before_first_beat (slot 607, first beat 1 edges after the ack): row 107 ack_off 500, expected 0
   BENCH FAIL cycle 65742: ack_before_first_beat (slot 607, first beat 1 edges after the ack): 0 frames requeued after the loss, expected 2
   BENCH FAIL cycle 72582: loss_before_send (slot 501,   four lists staged): EVENT_STALE +0, expected +1
   BENCH FAIL cycle 72722: loss_before_send (slot 501,   four lists staged): 3 frames requeued with no loss after the send
   BENCH FAIL cycle 77862: second_kept_event (ack then loss): EVENT_STALE +0, expected +1

On the repaired RTL every run of the bench passes, in Verilator and in the four-state simulator. The
packet-map proof of mutant 107 (``make proof-mutant107``) follows the new ports and state and passes,
and its bad case still fails.

Layout and sign-off
-------------------

Synthesis of the repaired RTL gives 76,061 cells (76,039 standard cells and 22 macros) with 21,731
registers, against 77,037 and 21,699 for the frozen netlist, and the same 951 inferred clock gates for
7,173 bits. The netlist starts at 51.9% in the frozen outline (52.5% with taps). The layout flow ran
unchanged (4 threads, 6 minutes to the final DEF) and routed with no fault.

``signoff run signoff/violane_rfr_lp.toml --only power,ir,slack,equiv,electrical`` and a second run
of the rtl, design, structure, crossings, size, placement, macros, grid, routing, clocks, sdc,
constrained, exceptions, corners and parasitics checks all passed. The lock, bench, coverage, gatesim,
mutants and faults checks passed on the new bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen netlist (run r21)
     - Repaired RTL
   * - Function power (mW)
     - 124.4
     - 124.75
   * - Clock, sequential, combinational, macros (mW)
     - 8.8, 12.0, 8.4, 95.2
     - 9.3, 12.1, 8.2, 95.2
   * - Setup at SS, sign-off
     - +5.8 ps
     - +3.3 ps, ``rq_ready`` to the enable of ``clockgate$_728``
   * - Hold at FF, sign-off
     - +10.0 ps
     - +9.8 ps (shift), +10.5 ps (func)
   * - IR drop, VDD and VSS
     - 1.66%, 1.55%
     - 1.49%, 1.49%
   * - Starting and final utilization
     - 52.6%, 57.8%
     - 52.5%, 57.5%
   * - Mutants caught (all, control)
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The thinnest class is still ``rq_ready`` into the inferred gates of the requeue release entries. The
power margin under the 125.0 mW aim is 0.25 mW. The rtl check leaves 2 of 67,574 compare points
(``u_frame.kills_waiting[1]`` and ``[2]``) to 20,000 random cycles.

The mutant draw follows the changed RTL: one new mutant (23) hits the new match logic and the bench
catches it, and the survivors are now numbered 31 (reclaim request choice, caught by the probe), 32
(walker tail load, proved by ``make proof-mutant29``) and 108 (packet map read select, proved by
``make proof-mutant107``).
