r15: area recovery by inferred clock gates, four layouts at 1.000 ns
====================================================================

Run r15 holds four attempts to bring release 2.0's starting utilization (53.1% with taps, run r14)
down to release 1.0's 52.5% without a change of function, each taken from synthesis through routing
with release 2.0's floorplan, pins, power grid, clock plan and settings. None closed timing at
1.000 ns, so none went to sign-off and release 2.0's design stands (run r16). The attempts' sources
stand on the branch ``clock-gating-trial`` (commits 5490257 and 5b78f2f for attempt 2, 6a4b98e for
attempt 3), not on main.

The lever
---------

Run r14 shows 1,096 um2 of hold multiplexers on 10,679 enable-loaded register bits and 600 um2 of
output inverters, 11.8% of the standard-cell area together. The kit has no flip-flop with an enable,
so a set of registers that shares an enable can load through one clock gate instead of a multiplexer
on every bit. Synthesis can infer such gates (``ICGx1_ASAP7_75t_R``, the cell that the RTL's gates
use) for sets of a given size; it keeps the multiplexer of a late or untimed enable. The function and
every register's cycle behaviour stay; the register names stay, so the sign-off register comparison
still pairs them. The gates' test pins come tied low and were joined to ``scan_en`` in the floorplan
stage, as the RTL's gates are, so that scan shift clocks every flop.

Attempts
--------

Synthesis area is the standard-cell area of the synthesized netlist (12,469.2 um2 for 2.0, flops
not yet scan flops); the other figures are the flow's own, functional mode, setup at SS and hold at
FF in ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - 2.0
     - 1
     - 2
     - 3
     - 4
   * - Gated sets
     - RTL gates only
     - 16 bits and more
     - 16 bits and more, none behind an RTL gate
     - 8 bits and more, none behind an RTL gate
     - as 3, none in the stream table, send and requeue units
   * - Inferred gates
     - 0
     - 490
     - 427
     - 951
     - 372
   * - Synthesis area (change)
     - 12,469.2
     - 11,849.2 (-620.0)
     - 11,964.1 (-505.1)
     - 11,890.6 (-578.6)
     - 12,272.4 (-196.8)
   * - Hold multiplexers (um2)
     - 1,096.0
     - 401.3
     - 464.3
     - 345.7
     - 888.1
   * - Clock gates (um2)
     - 21.8
     - 150.4
     - 133.8
     - 271.4
     - 119.4
   * - Floorplan cells, utilization
     - 14,382, 53.1%
     - 13,762, 52.0%
     - 13,877, 52.2%
     - 13,804, 52.1%
     - 14,186, 52.7%
   * - Placement WNS
     - -20.7
     - -48.7
     - -84.6
     - -72.4
     - -44.1
   * - Clock tree WNS / TNS
     - -42.6 / -3,155
     - -185.6 / -22,810
     - -206.1 / -20,532
     - -112.4 / -5,626
     - -147.9 / -28,919
   * - Routed WNS / TNS
     - +3.6 / 0
     - -127.6 / -7,738
     - -123.7 / -1,622
     - -67.2 / -1,557
     - -109.7 / -17,619
   * - Routed hold
     - +10.8
     - +10.6
     - +11.1
     - +8.7
     - +10.4
   * - Routed cells (um2)
     - 15,956
     - 15,646
     - 15,644
     - 15,689
     - 15,923

Every attempt reaches the area aim at floorplan but the fourth, and every one misses the clock by
67 to 128 ps after routing. The routed cell area falls by less than the floorplan area (about 310
um2 against 500 to 620), since the gates take clock buffers and the repair adds more.

Why each attempt was run
------------------------

1. Sets of 16 bits or more, the size at which a gate's area (0.26 um2) and its enable's timing are
   repaid several times. The clock tree's mean arrival at the registers rose from 364 to 480 ps at
   the clock tree stage, and the send skid buffer's gate enables missed by 186 ps. The netlist had 63 inferred
   gates behind the RTL's own gates: two gates in series on those branches, whose depth the tree
   then spread to every register.
2. As 1, with no inferred gate behind a gate of the RTL. The chains went (0 gates in series) for
   115 um2 less saving, and the tree's mean arrival at routing came to 377 ps against 2.0's 354; the
   gated and ungated registers are balanced within the same 34 ps (``scripts/clock_arrivals.tcl``:
   ungated 374.0, behind RTL gates 379.3, behind inferred gates 376.8 ps mean). Timing by class
   (``scripts/time_layout.tcl`` and ``scripts/timing_classes.py`` on the routed database): send port
   input -123.7 ps (7 endpoints), requeue port input -63.8 (77), stream table to frame logic -27.0,
   stream table read-modify-write -21.3 (77), control -9.4.
3. As 2 with sets of 8 bits and more, to see whether the timing loss follows the number of gates or
   the mere presence of gates. It came out best (-67.2 ps): send port input -67.2 (30 endpoints),
   stream table read-modify-write -56.8 (23), stream table to frame logic -44.8, requeue port input
   -36.6 (15), control -17.2.
4. As 3 with the units of the failing classes left ungated (stream table, send, requeue), to test
   whether the loss comes from gates in those units. It did not: the same classes failed by more
   (send port input -109.7 ps over 156 endpoints, stream table read-modify-write -57.6 over 198),
   and the area saving fell to 197 um2 (52.7%).

What limits it
--------------

The failing paths are the classes that close by a few ps in release 2.0: port inputs into the
enables of the RTL's clock gates (``snd_valid`` into the send skid buffer's three gates,
``rq_ready`` into the requeue port's gate) and into the requeue counters, and the stream table's
read-modify-write.

* Port budgets count from the mean clock arrival at the registers. A clock gate's own pin sits
  upstream of its registers by the gate's delay and its subtree, so a port path into a gate's enable
  has that much less time. Gates in front of a quarter of the registers moved the mean arrival 10 to
  23 ps later (2.0: 353.9 ps on the same extraction), while the send skid gates' clock pins stayed
  at 174 to 185 ps: the gap between the mean and those pins grew from 172.5 ps (2.0) to 193 to 206
  ps.
* The port paths themselves came out 50 to 100 ps longer than 2.0's 125 ps (``snd_valid`` to the
  skid gate: 178.6 ps in attempt 3, with three logic levels where 2.0 has two). The send skid gates
  stand 95 to 115 um from the east edge in every attempt, as in 2.0; the placement of the enable
  logic between them moved with the netlist, and the repair rebuilt the path differently.
* Attempt 4 shows that the loss is not caused by gates in the failing units: it comes with any
  gating, through the tree and the placement.

A fifth attempt would need a cure for the port class, not another gating setting: the send skid and
requeue port gates placed within reach of their pins, or clocked later (useful skew) with the
launch slack of their registers checked, or the port's enable logic fenced beside its pins. None of
these was tried in this run.

Checks on the branch
--------------------

The branch also holds the one utilization rule in the CI floorplan check (52% +-1 with taps, read from
the floorplan report as ``make measure-util`` reads it, and printed in every CI log) and a bad case at
53.2%. On attempt 4's floorplan and placement the check passes with the stage's report (52.7%) and
fails on the bad case (``FAIL starting utilization in the floorplan report: 53.2%``) and on release
2.0's report (53.1%). The rule is not on main, where release 2.0's 53.1% stands open and listed.

Functional checks on the best attempt
-------------------------------------

Attempt 3 was built again to GDS from the branch (commit 6a4b98e, the same netlist and layout: routed
-67.17 ps, final -67.21 ps) and given the checks that the inferred gates could break, all of which
passed:

* ``make equiv`` (the placed netlist with scan against the RTL): equivalent, with the inferred gates
  taken as enables.
* ``make scan-shift``: all 16 chains shift with no mismatch, so every inferred gate's test pin
  reaches the scan enable.
* ``signoff run signoff/violane_rfr_1ghz.toml --only rtl,equiv,gatesim,structure,crossings,clocks,electrical,ir``
  with its own ``--out`` (SIGNOFF PARTIAL, 8 passed): rtl, equiv, gatesim (22 runs on both netlists),
  structure, crossings, clocks and electrical pass; the rtl check leaves the same 3 of 67,478
  compare points to random cycles as 2.0. Sign-off's clock skew figure is 40.5 ps (2.0: 28.1 ps).
  ir passes at VDD 1.45% and VSS 1.27% on 123 mW (release 2.0: 1.67% and 1.30% on 132 mW), so the
  gates take about 9 mW off the function power.

What stands between this layout and sign-off is setup timing alone, as far as these checks show;
slack, drc, routing and the rest were not run on it.
