r19: where release 2.1's power goes
===================================

Run r19 measures release 2.1's function power before the low-power derivative changes anything. It
reads the sign-off folder of run r18 (the clean-checkout ``make signoff`` of commit a62cd27, the
layout of release 2.1): ``power/instances.tsv``, the activity of every pin in ``activity/activity.tcl``
and the routed netlist. Every figure is sign-off's ``power_mw`` as release 2.1 was measured, the whole
``workload`` test of the bench (13,254 cycles at 1.000 ns) at the typical corner, with the
configuration's ``[power]`` table. ``make power-breakdown`` (``scripts/power_breakdown.py``) writes
the tables. The full output is ``r19_power_r18.rst``, generated from run r18's folder (linked at
``build/r18`` for the run). The instances and the fixed macro adders add up to 132.09 mW, sign-off's
figure, to the uW, and the four parts that the table sums agree with sign-off's own.

Power by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - Flops
     - 21,699
     - 20.0
   * - Clock tree buffers
     - 1,140
     - 8.4
   * - Clock gates (the RTL's)
     - 83
     - 0.1
   * - Hold multiplexers
     - 10,597
     - 0.1
   * - Read multiplexers
     - 17,604
     - 0.5
   * - Output inverters (QN to Q)
     - 9,064
     - 2.2
   * - Other logic and repair buffers
     - 41,981
     - 5.6
   * - Macros (Liberty 62.2, fixed adder 33.0)
     - 22
     - 95.2
   * - Total
     - 275,251
     - 132.1

The standard cells draw 36.9 mW, and the flops and their tree 28.4 mW of it. By unit, the largest
standard-cell parts are the stream table (6.2 mW of flops, 1.3 mW of clock buffers), the through-bus
stations (5.8 mW in all), the banks (2.7 mW of flops) and the packet map (2.5 mW of flops).

Flops by how they load
----------------------

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - mW
   * - Behind a clock gate of the RTL
     - 9,894
     - 4.9
   * - Loaded on an enable through a hold multiplexer
     - 9,673
     - 12.1
   * - Loaded on an enable, hold folded into a counter's logic
     - 82
     - 0.1
   * - Loaded in every cycle
     - 2,050
     - 2.9

The load share of a group is the share of cycles in which its enable is asserted, read from the
activity of the select input of its hold multiplexers over the whole workload test. Of the 139
enable-loaded groups of eight bits and more, 100 (6,326 bits, 7.7 mW of flops) load in under 10% of
cycles, 18 (249 bits, 0.3 mW) in 10 to 30%, and 21 (1,681 bits, 1.3 mW) in more. The smaller groups
hold 2,423 bits and 3.0 mW. The largest:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Flops (mW)
     - Load share
   * - ``u_frame.u_stab.wb_row``
     - 1,024
     - 1.3
     - 2.5%
   * - ``u_frame.u_stab.retry_op``
     - 696
     - 0.9
     - 0.0%
   * - ``u_frame.u_stab.side_end``, ``side_start``
     - 2 x 496
     - 1.2
     - 0.0%
   * - ``u_csr.counter``
     - 384
     - 0.5
     - 55.9%
   * - ``u_frame.u_stab.advq_op``
     - 348
     - 0.4
     - 2.2%
   * - ``u_frame.u_stab.fcq_op``
     - 284
     - 0.4
     - 3.6%
   * - ``u_ctrl.u_send.bwr``
     - 139
     - 0.2
     - 74.4%
   * - ``u_ctrl.u_send.prev_desc``
     - 117
     - 0.2
     - 74.4%
   * - ``u_frame.u_stab.cmd_q``, ``stab_rsp``
     - 139 + 128
     - 0.4
     - 0.0%

The workload never forgets a range or issues a STAB_CMD, so the side table, the retry buffer and the
command registers never load in it. Three groups change a bit in more cycles than the share shown
(``pend_started``, ``wb_valid``, ``splice_sent``), where a second select sits beside the main one;
their shares are lower bounds.

Clock tree by branch
--------------------

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers
     - mW
     - Clock runs
   * - Root and shared trunk
     - 81
     - 0.8
     - every cycle
   * - Macro channels (22 macro clock buffers)
     - 22
     - 0.4
     - every cycle
   * - Behind the RTL's gates (79 gates, 9,352 flops)
     - 654
     - 1.4
     - 25.2% of cycles
   * - Behind the port-facing gates (4 gates, 542 flops)
     - 42
     - 0.1
     - 32.4%
   * - Ungated branches (11,805 flops)
     - 341
     - 5.8
     - every cycle

A flop's own clock-pin power is part of its internal power and stays with the flops.

Timing that gating must keep
----------------------------

The ten worst setup endpoints at SS of release 2.1, from the flow's timer on sign-off's extraction
of run r18 (``scripts/time_layout.tcl`` with a bound of 40 ps; sign-off's slack check reads +7.9 ps
on the same layout):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``u_ctrl.u_send.g_skid[2].u_gate.u_icg/ENA``
     - -1.9
   * - ``u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA``
     - -0.03
   * - ``u_ctrl.u_send.g_skid[0].u_gate.u_icg/ENA``
     - +2.7
   * - ``u_frame.u_requeue.u_port_gate.u_icg/ENA``
     - +4.7
   * - ``u_frame.u_requeue.rel_count[2]``
     - +14.1
   * - ``u_frame.u_requeue.count[2]``
     - +14.3
   * - ``u_frame.u_requeue.count[1]``
     - +14.9
   * - ``u_frame.u_requeue.rel_count[1]``
     - +15.0
   * - ``u_frame.u_requeue.count[3]``
     - +15.8
   * - ``u_ctrl.u_send.pend_slot[54]``
     - +17.2

Classes under 15 ps: the send port into the skid gates (3 endpoints, -1.9 ps) and the requeue port
(4, +4.7 ps). Under 40 ps: send port 87 endpoints, requeue port 82, the stream table's
read-modify-write 25 (worst +29.1 ps) and control 2 (+30.3 ps).

What it means for the plan
--------------------------

The 7 mW aim is a fifth of the standard-cell power and lies within reach of the flops alone. The
9,673 enable-loaded flops outside a gate draw 12.1 mW, and their ungated branches 5.8 mW more, while
most of their groups load in under a tenth of the cycles. A gate in front of such a set stops both
the flops' clock-pin power and the tree's last buffers in the idle cycles. The hold multiplexers
themselves draw 0.1 mW, so their removal saves area, not power. The 2,050 flops that load in every
cycle draw 2.9 mW, and the macros' 95.2 mW stay as they are.
