r12: release 2.0, the 1.1 RTL implemented again at 1.000 ns
===========================================================

Run r12 is the first layout of release 2.0: the RTL of commit a94f4a4 (release 1.1's function,
unchanged), synthesized at 1000 ps and taken through the whole flow with the floorplan, pins, power
grid, clock plan and routing settings of release 1.0. No RTL, constraint or flow setting was changed
for the new period beyond the ``clk`` period itself. It closed at the first attempt, so the levers
that run r11 lists (useful skew at the bank address registers, pin moves, RTL changes on the port
paths) were not needed.

Why it closed
-------------

Every path that failed in run r11 belongs to logic that synthesis and repair had sized for 1111 ps,
and the stream table's new logic had been placed by the ECO among locked 1.0 cells. Synthesized for
1000 ps, the netlist has the same registers (21,699) and 1,616 cells fewer than the 1.1 synthesis at
1111 ps (82,035 against 83,651), with 0.5% less area. Placement, the tree and repair then work on the whole netlist at the new
period, where the ECO of 1.1 could only add its cells among locked ones.
Synthesis estimated the clock missed by 39 ps (``rst_n_out`` to ``rq_valid``), which the layout
does not show.

Flow
----

Functional mode, flow timing at SS and FF, in ps. Area is the standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells (um2)
     - Utilization
   * - floorplan
     -
     -
     -
     - 14,382
     - 53.1%
   * - global placement
     - -20.7
     - -129.3
     - -12.2
     - 15,484
     - 55.1%
   * - clock tree
     - -42.6
     - -3,154.5
     - +6.6
     - 15,861
     - 55.7%
   * - routed
     - +3.6
     - 0
     - +10.8
     - 15,956
     - 55.9%
   * - shift-mode ECO and finish
     - +3.6
     - 0
     - +10.8
     - 15,957
     - 55.9%

Global routing ended with no overflow after ten extra passes (51, 3 and 1 edge short at the last
three), and the router ended with no violation (12,925 in the first pass). The whole flow took
about 6 minutes on four threads.

Timing by class, before and after
---------------------------------

Functional mode, setup at SS on the sign-off extraction, worst slack of each class in ps
(``scripts/time_layout.tcl`` with ``TIME_SLACK_MAX=60``, so a class without a path under 60 ps is
shown as over 60). Before is run r11, the 1.1 layout at 1000 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - r11
     - r12
   * - Stream table read-modify-write
     - -91.9
     - +16.9
   * - Requeue port input (``rq_ready``)
     - -86.1
     - +8.2
   * - Stream table to dedup
     - -72.5
     - +37.3
   * - Send port input (``snd_valid``)
     - -65.3
     - +6.2
   * - Control (reclaim, events, send)
     - -53.6
     - +7.8
   * - Loss port input
     - -31.8
     - over 60
   * - Control to walk
     - -28.3
     - over 60
   * - Hop, crossbar to bank address
     - -17.5
     - over 60
   * - Send and requeue port outputs
     - -8.9
     - +25.3
   * - Whole block, setup at SS
     - -91.9 (844 endpoints)
     - +6.2 (0 endpoints)
   * - Whole block, hold at FF
     - +10.9
     - +10.1

Worst paths of the routed database (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Mode
     - Corner
     - Slack
   * - setup
     - ``snd_valid``
     - ``u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA``
     - func
     - SS
     - +6.2
   * - setup
     - ``u_ctrl.u_reclaim.adv_count[0]``
     - ``u_ctrl.u_reclaim.reads_out[2]/D``
     - func
     - SS
     - +7.8
   * - setup
     - ``rq_ready``
     - ``u_frame.u_requeue.u_port_gate.u_icg/ENA``
     - func
     - SS
     - +8.2
   * - setup
     - ``u_csr.hold_index[3]`` (pclk)
     - ``u_csr.core_rdata[26]/D`` (clk, 1000 ps bound)
     - shift
     - SS
     - +125.3
   * - hold
     - ``u_ctrl.u_send.fc[39]``
     - ``u_frame.u_stab.fc_c[53]/SI``
     - func and shift
     - FF
     - +10.1
   * - hold
     - ``u_ctrl.u_send.prev_desc[66]``
     - ``u_ctrl.u_send.prev_desc[78]/SI``
     - func and shift
     - FF
     - +10.6
   * - hold
     - ``u_walk.g_bank[7].u_bank.rcl_entry[52]``
     - ``u_walk.g_bank[4].u_bank.head_pending/SI``
     - func and shift
     - FF
     - +10.9

Hop, through bus and clock
--------------------------

.. list-table::
   :header-rows: 1

   * - Hop segment (edge)
     - 0-1
     - 1-2
     - 2-3 (est.)
     - 3-4 (est.)
     - 4-5
     - 5-6
   * - Setup at SS, r11
     - +22.0
     - -39.0
     - +280.1
     - +655.3
     - +83.6
     - +311.9
   * - Setup at SS, r12
     - +98.8
     - +69.3
     - +454.2
     - +649.5
     - +120.1
     - +380.1
   * - Hold at FF, r12
     - +21.2
     - +42.8
     - +19.9
     - +145.4
     - +46.8
     - +18.6

The through bus reads +80.8, +262.7 and +107.1 ps of setup at SS on its three segments (north pin to
north station, between the stations, south station to south pin) and +24.1 ps of hold at FF. SLVT is
8.8% of the cells (limit 32%).

The clock spread is 34.2 ps at SS (339.7 to 374.0 ps of insertion) and 23.9 ps at FF, over the
specification's 30 ps aim at SS. We tried the tree with a 25 ps bound (``cts_max_skew``) on the same
netlist: the tree builder met its own bound, but the routed layout lost 19 ps of setup (-15.4 ps,
TNS -32.6 ps) for it, so the 30 ps bound stays and the spread stays open, with no limit of the
specification on it.

Starting utilization
--------------------

The floorplan starts at 53.1% with taps in the frozen 270.27 x 207.90 um core (52.5% without the
331 um2 of taps), against 52% with taps and a one-point tolerance in ``make measure-util``. The
outline was sized at RTL freeze of 1.0, when the same count gave 52.5%. The stream table of 1.1
adds 642 registers, and the die-area goal locks the outline. We tried three syntheses for a smaller
netlist: high effort and the area goal both kept the netlist of the default run (FLOW-047), and a
free register policy, which lets synthesis merge equal registers, gave 0.7% more cell area (84,204
cells). The item stays open in ``signoff/pending``. The CI floorplan check, which allows 1.5 points
with taps, passes.

Sign-off
--------

The whole sign-off of this layout (``make signoff SIGNOFF_FLAGS=--record`` at commit 9a57a6d) gave::

    SIGNOFF FAIL violane_rfr_1ghz (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL  ir           1 of 2 items passed, 1855 s
            fail drop/VDD: 2.0003 % (at most 2), 14 mV at _110230_ (13.041, 97.47)

Every other check passed. Sign-off reads setup +1.4 ps at SS in functional mode, on ``snd_valid`` to
the clock gate of the send skid buffer's entry 1 (+3.6 ps on ``rq_ready`` to the requeue port's
clock gate), which is 4.8 ps less than our own timing of the same extraction reads, and hold
+10.1 ps at FF in both modes. Power is 131.7 mW, of which the macros' stated figures give 95.2 mW,
against 121.5 mW at 900 MHz.

The VDD drop sat at the west end of row 356, in the channel of the lower packet-map pair. Three BUFx8
stood there within 1 um: the leaf buffer ``clkbuf_leaf_278_clk`` and the two macro clock buffers that
the clock plan had placed beside it, one for each macro of the pair (16.8 uW each, against 2.5 uW for a
flop of the channel). The ECO stage now moves a macro clock buffer that stands within 2 um of an earlier
one 8 rows (2.16 um) towards its own macro's clock pin, and routes its nets again (51 nets). Seven
buffers moved, one at each pair whose two macros had found the same leaf. On that layout
(``--only ir`` and ``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Item
     - r12 as routed
     - After the ECO stage's move
   * - ``drop/VDD``
     - 2.0003%, 14.0 mV at (13.0, 97.5)
     - 1.67%, 11.7 mV at the same cell
   * - ``drop/VSS``
     - 1.43%, 10.0 mV at the same cell
     - 1.30%, 9.1 mV at ``clkbuf_leaf_302_clk`` (13.2, 136.6)
   * - Setup, func SS (sign-off)
     - +1.4
     - +1.6
   * - Flow setup and hold after the ECO stage
     - +3.6, +10.8
     - +3.6, +10.8

A first version of the fix in the clock plan gave each leaf one macro buffer at most. It sent the low
macro of bank 1 to a leaf 59.5 um from its pin and lost 20 ps of setup (-16.9 ps), so the move was
made in the ECO stage on the routed database instead, where the tree and every other cell stay as
they are.

Two faults of ours in this run: the first version of the ECO change was saved while the run's own
checks were going, and ``make check-pins`` rebuilt the ECO and finish stages from it, so the own
checks after it (SLVT, scan shift, measurements) read that layout, and the hand-off views stopped on
a GDS older than the rebuilt database. Run r13 repeats every check on a clean checkout. The rtl check
passed with a note that 3 of 67,478 compare points (``u_frame.kills_waiting[1:3]``) rest on 20,000
random cycles, not on a proof. The mutants check passed with three survivors within its bars: 31
and 108, proved equivalent, and a new one, 30, which the configuration's comments explain.
