r17: area recovery by the cell choice, and port paths held by placement, at 1.000 ns
===================================================================================

Run r17 is the fifth approach to release 2.0's starting utilization (53.1% with taps, run r14) and the
first that leaves the clock tree as release 2.0 has it. It changes no RTL: the netlist comes from
the same sources as release 2.0 (commit 9dfa2c4), synthesized with a wider choice of cells, and the
layout flow holds a few port-facing cells in place during global placement. The best layout ends
the routed repair at -2.5 ps on six endpoints by the flow's own timing; sign-off's slack check, on
its own extraction and one corner at a time, reads it at +7.9 ps setup and +7.5 ps hold and passes.
Its sources are commits ba29bc9, 79c017a and 86f5b5c.

The lever
---------

Run r14 shows read multiplexers at 2,102 um2, hold multiplexers at 1,096 um2 and register output
inverters at 600 um2 of release 2.0's 14,382 um2. The synthesized netlist builds them of AO32x1 (1,589
um2), OA331x1 and OA332x1 (1,145 um2) and AO221x1 cells. The cause is the cell choice: synthesis, as
the platform's own flow, bars every cell of under one drive (the pattern ``*xp*``), and in this kit
those are the only small forms of the inverting complex gates (OAI22, AOI22, OAI21, AOI221, NAND3 and
the rest exist at xp33 to xp75 only, or with a much larger x1 form). With them, synthesis builds the
same multiplexers of OAI22xp5 and NAND2xp5 cells, and an inverting gate absorbs most output inverters.

Three cell sets, same RTL and settings (synthesis area without macros, flops not yet scan flops;
floorplan figures from the floorplan report, with taps):

.. list-table::
   :header-rows: 1

   * - Cell set
     - Synthesis (um2)
     - Floorplan cells (um2)
     - Utilization
   * - release 2.0: no cell under one drive
     - 12,469.0
     - 14,382
     - 53.1%
   * - all cells under one drive
     - 11,131.5
     - 13,045
     - 50.7%
   * - drive 0.5 and up (no xp33, xp25, xp2)
     - 11,244.7
     - 13,158
     - 50.9%
   * - drive 0.5 and up, at most two transistors in series at that drive
     - 11,443.4
     - 13,357
     - 51.3%

The first two fall below the rule's lower edge (52% -1), since the outline was sized for release 1.0's
netlist and stays. The last set keeps out the half-drive gates with three or four transistors in
series (AOI211, AOI221, AOI322, OAI211, OAI221, O2A1O1I at xp5; AOI31, OAI31 at xp67; NAND4, NOR4 at
xp75), which are the slowest on any wire, and lands inside the rule at 51.3%; the layout's repair may
still size any cell up. Its floorplan netlist by kind (``scripts/area_table.py``, against release
2.0's):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Release 2.0 (um2)
     - Less (um2)
   * - register
     - 21,699
     - 7,909.9
     - 7,910.0
     - 0.1
   * - hold mux
     - 10,588
     - 942.7
     - 1,096.0
     - 153.3
   * - output inv
     - 6,812
     - 302.4
     - 599.7
     - 297.3
   * - read mux
     - 16,736
     - 1,652.1
     - 2,102.0
     - 449.9
   * - clock gate
     - 83
     - 21.8
     - 21.8
     - 0.0
   * - buffer/inv
     - 5,025
     - 273.5
     - 278.7
     - 5.1
   * - logic
     - 21,264
     - 1,922.9
     - 2,042.8
     - 119.9
   * - tap
     - 11,362
     - 331.3
     - 331.3
     - 0.0

In all 13,356.6 um2 against 14,382, 1,025 um2 less; by unit the stream table gives 423 um2, the banks
122, the crossbar 121, the packet map 115 and the walkers 65. Registers, clock gates and taps are
unchanged, so the register names, polarity and the RTL's 83 gates stand as in release 2.0.

The port classes
----------------

The smaller netlist, taken through release 2.0's flow unchanged, missed 1.000 ns on the same port
classes as every netlist before it: all cells under one drive routed at -119.3 ps (send port input
-119.3 ps over 158 endpoints, requeue port input -104.1 ps over 73, stream table read-modify-write
-30.0 ps over 23, control -25.1 ps over 2). The paths show why:

* ``snd_valid`` enters at the north-east corner (272.4, 208.0 um), and the send skid buffer's three
  gates stood at 158 to 169 um x, 143 to 148 um y: eight INVx6 repeaters, about 160 ps, before two
  gates of enable logic. At placement (ideal clock) they had stood at 108 to 110 um x. Global
  placement weighs a gate's output net, 133 registers each, at next to nothing, so the gate follows
  its enable logic towards the send control at the west; the gates' own registers centre at 206 um x.
* The send pending table (144 registers that load a packet's first beat on ``snd_valid``) stood at 29
  to 51 um x, pulled by its compares towards the decision stage, 230 um from its pin.
* The requeue port gate stood at 108 um x, 165 um from ``rq_ready``, which enters behind the stream
  table macros; its 143 registers (``rq_data`` and the port flags) spread from 51 to 270 um x.
* A gate's pin sees the edge 180 to 190 ps before the registers' mean arrival, from which port budgets
  count, so a port path into a gate's enable has about 400 - 30 - 190 - 65 (the gate's setup) = 115 ps.

Steps, each on the netlist of its row, routed at 4 threads (flow figures, functional mode):

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist
     - Placement WNS
     - Tree WNS
     - Routed WNS / TNS
     - After routed repair
   * - release 2.0's flow
     - all under one drive (50.7%)
     - -54.6
     - -168.4
     - -119.3 / -7,426
     - -
   * - an ideal-clock latency estimate on the gates' pins during placement (354 ps for the registers,
       174 ps for gate pins)
     - release 2.0's
     - -64.6
     - -167.6
     - -67.2
     - -
   * - the four port gates held between their pins and their registers during global placement,
       released before legalization
     - drive 0.5 and up (50.9%)
     - -9.5
     - -73.6
     - -32.9 / -1,297
     - -
   * - as above, gates fixed to the end
     - drive 0.5 and up (50.9%)
     - -81.7
     - -194.3
     - -101.6
     - -
   * - gates held, and the pending table held midway (150, 150 um)
     - drive 0.5 and up (50.9%)
     - +0.7
     - -55.0
     - +2.6 / 0, hold +10.7
     - -
   * - the same flow
     - two in series (51.3%)
     - -2.5
     - -57.0
     - -16.6 / -77.8
     - -12.8 (setup repair on extracted wires)
   * - and the requeue port registers held by the ``rq_data`` pins
     - two in series (51.3%)
     - -88.6
     - -53.1
     - -1.6
     - -2.5 / -3.6, hold +11.9, 0 router violations
   * - and port buffers of BUFx4 (RVT) in place of the HB1xp67 delay cells that ``buffer_ports`` picks
     - two in series (51.3%)
     - -0.7
     - -45.7
     - -5.1
     - -3.3 (one endpoint, the requeue port gate)
   * - as above with BUFx4 (LVT)
     - two in series (51.3%)
     - +7.4
     - -25.4
     - detailed routing stopped on 170 faults at the crossbar
     - -
   * - the best layout's flow with the 83 clock gates swapped to LVT before global placement (45 ps
       of enable setup at SS against the RVT gate's 62)
     - two in series (51.3%)
     - -34.8
     - -82.1
     - -16.0
     - -

Findings:

* The latency estimate did not serve: the tree builder reported that a latency on the gates' pins
  kept it from timing the tree and left the 9,894 registers behind gates ideal in the tree stage's
  repair, and ``unset_clock_latency`` in the clock plan did not take it off. It was dropped.
* Holding the gates during global placement only, and letting the tree builder move them towards their
  registers afterwards, gave 90 ps at the tree stage; fixing them at the pins lost 70 ps, since the
  gates' subtrees then spanned 220 um and the tree's mean arrival rose to 406 ps.
* The pending table held midway closed the send class on the 50.9% netlist (+2.6 ps routed); on the
  51.3% netlist the requeue port gate then led (-16.6 ps), and holding its registers by the pins
  brought it to +2.1 ps.
* The routed repair's setup pass (added to the ECO stage) took 3.8 ps on one layout (-16.6 to
  -12.8 ps) and none on the best, which reads -1.6 ps at routing and -2.5 ps after the ECO stage's
  hold buffers and rerouting. The repair stops with the message that further steps cost more area
  than they gain; a higher price of area in the repair gained nothing. The tree builder's copies of
  clock gates and its wait for late inputs changed no figure, since the 30 ps skew limit is taken up
  by its reserve for routing.
* Each change of a cell's master or place moves the whole placement: the LVT gates shortened the tree
  (mean 343 ps against 384) but the requeue port's counters and release entries came out 60 to 70 ps
  short at the tree stage, and the layout routed at -16.0 ps.
* The best layout (the sources of commit 86f5b5c) ends the routed repair at -2.54 ps on six endpoints,
  ``snd_valid`` into the send skid gates 2 and 1 (-2.54, -1.00 ps), with the requeue port gate at +2.15
  ps, the stream table read-modify-write at +14.2 ps and 13 endpoints under 15 ps in all, on the
  flow's extraction (release 2.0, on sign-off's extraction of run r13: +6.2 ps worst, 8 endpoints
  under 15 ps). Routed cell area 15,801 um2 against release 2.0's 15,956.

What limits it
--------------

By the flow's timing, what is left is the gate-enable budget itself: about 190 ps by which the gates' pins lead the mean
arrival and 64 to 66 ps of gate setup leave 115 ps for a path that starts at a port buffer and passes
two levels of enable logic. The next step is on the clock side, not in placement: a gate whose pin
comes later (a gate per register group near its registers, so that each subtree is short, which the
RTL places and the equivalence check proves as enables), or a skew limit for the tree that leaves
room for skew on purpose (the tree builder reports that about 54 to 58 ps would), which touches the
specification's 30 ps clock spread aim. Neither was tried in this run.

Checks on the best layout (commit 86f5b5c, built again from its committed files: routed -1.59 ps,
after the ECO stage -2.54 ps, the same figures):

* ``make equiv`` (the placed netlist with scan against the RTL): equivalent.
* The floorplan check with the one rule (52% +-1 with taps, from the floorplan report) passes at
  51.3% (``PASS starting utilization in the floorplan report: 51.3%``) and fails on the 53.2% bad
  case (``FAIL starting utilization in the floorplan report: 53.2%``).
* ``signoff run signoff/violane_rfr_1ghz.toml --only slack,electrical`` with its own ``--out`` (SIGNOFF
  PARTIAL, 2 passed, 8.5 minutes): slack passes 36 of 36 items at setup +7.9 ps and hold +7.5 ps;
  electrical passes 13 of 13. The flow's -2.5 ps is its own session with both corners loaded;
  sign-off reads each corner alone on its own extraction, and release 2.0 read 2 ps the other way
  (+3.6 ps in the flow, +1.6 ps at sign-off).

The rest of sign-off was not run on it here; the whole run is run r18.
