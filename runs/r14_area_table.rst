r14: release 2.0's standard-cell area by unit and kind
=====================================================

Run r14 measures where release 2.0's standard-cell area goes, before any change for area. It reads
the netlist of the floorplan stage of release 2.0 (the RTL and flow of commit 9dfa2c4, rebuilt from
the committed files; the layout equals run r13's), which is what the floorplan report counts: flops
already swapped for scan flops, and taps. The tables are written by ``scripts/area_table.py`` on
that netlist, with the slow Liberty views of the kit for cell areas and the tap cell's LEF size::

    python3 scripts/area_table.py build/violane_rfr/floorplan.v --libraries LIST --lefs LEF

Registers carry the RTL's names, so their unit is read off the name. Combinational cells have flat
names: each goes to the unit of the nearest register, clock gate, macro or output port that it feeds
(a breadth-first walk backwards from all of them at once). Logic that several units share goes to the
nearest one, so a unit's figure is an estimate within a few per cent; the totals are exact. 1,730
cells of 127 um2 reach no such sink through the walk (tie cells and cells behind continuous
assignments) and stand as "unread".

Starting utilization
--------------------

The floorplan report gives ``cells 14382 um2, macros 15449 um2, utilization 53.1%`` in the
270.27 x 207.90 um core (56,189 um2). The 14,382 um2 hold 331.3 um2 of taps (11,362 cells); without
them the start is 52.5%. One point of utilization is 562 um2 of cells, so the aim of 52.5% with taps
(release 1.0's start) needs about 330 um2 less, and the rule of 52% +-1 needs at least 50 um2 less.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share
     - Registers
     - Hold mux (um2)
   * - stream table
     - 21,931
     - 3,717.6
     - 25.8%
     - 5,365
     - 474.0
   * - banks (free lists, prefetch queues)
     - 13,258
     - 2,278.9
     - 15.8%
     - 3,712
     - 118.5
   * - packet map
     - 8,614
     - 1,328.1
     - 9.2%
     - 2,050
     - 221.0
   * - walkers
     - 7,663
     - 1,266.1
     - 8.8%
     - 2,177
     - 43.8
   * - crossbar
     - 6,112
     - 1,097.9
     - 7.6%
     - 1,158
     - 15.6
   * - send
     - 4,911
     - 803.1
     - 5.6%
     - 1,123
     - 81.9
   * - requeue
     - 2,948
     - 686.7
     - 4.8%
     - 1,397
     - 7.6
   * - reclaim
     - 3,193
     - 630.2
     - 4.4%
     - 1,190
     - 42.5
   * - CSR
     - 3,187
     - 486.5
     - 3.4%
     - 682
     - 57.2
   * - through-bus stations
     - 1,747
     - 450.1
     - 3.1%
     - 1,154
     - 0.0
   * - decision stage (events)
     - 2,875
     - 440.3
     - 3.1%
     - 361
     - 30.4
   * - dedup
     - 1,882
     - 336.8
     - 2.3%
     - 588
     - 0.0
   * - taps
     - 11,362
     - 331.3
     - 2.3%
     - 0
     - 0.0
   * - bank write ports
     - 709
     - 210.6
     - 1.5%
     - 556
     - 0.0
   * - merge
     - 825
     - 131.3
     - 0.9%
     - 136
     - 0.4
   * - unread
     - 1,730
     - 127.2
     - 0.9%
     - 0
     - 0.0
   * - frame control
     - 276
     - 35.7
     - 0.2%
     - 11
     - 0.0
   * - walk control
     - 74
     - 11.7
     - 0.1%
     - 20
     - 1.7
   * - initialisation
     - 46
     - 6.9
     - 0.0%
     - 10
     - 1.1
   * - reset synchronisers
     - 16
     - 3.7
     - 0.0%
     - 9
     - 0.0
   * - scan ports
     - 16
     - 1.2
     - 0.0%
     - 0
     - 0.0
By kind
-------

The kit's flip-flops have QN only and no enable pin. A register that loads on an enable therefore
has a hold multiplexer before D, the cell that reads the register's own output (synthesis often
folds a gate of the data logic into it), and every register that other logic reads as true has an
inverter on QN. A read multiplexer here is a cell that reads the outputs of registers of two or more
register groups: the first level of the wide read multiplexers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - register
     - 21,699
     - 7,910.0
     - 55.0%
   * - hold mux
     - 9,135
     - 1,096.0
     - 7.6%
   * - output inv
     - 13,596
     - 599.7
     - 4.2%
   * - read mux
     - 14,791
     - 2,102.0
     - 14.6%
   * - clock gate
     - 83
     - 21.8
     - 0.2%
   * - buffer/inv
     - 5,079
     - 278.7
     - 1.9%
   * - logic
     - 17,630
     - 2,042.8
     - 14.2%
   * - tap
     - 11,362
     - 331.3
     - 2.3%
The registers are 55% of the area, and their hold multiplexers and output inverters another 11.8%
(1,696 um2). The hold multiplexers alone are 1,096 um2 on 10,679 enable-loaded bits.

Register groups
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - On an enable
     - Behind a gate
     - Both
     - Groups of 16+
     - Their bits
   * - stream table
     - 5,365
     - 3,873
     - 772
     - 0
     - 11
     - 3,809
   * - banks (free lists, prefetch queues)
     - 3,712
     - 1,208
     - 2,048
     - 0
     - 16
     - 928
   * - walkers
     - 2,177
     - 1,225
     - 1,848
     - 924
     - 7
     - 924
   * - packet map
     - 2,050
     - 2,050
     - 0
     - 0
     - 0
     - 0
   * - requeue
     - 1,397
     - 67
     - 1,295
     - 0
     - 1
     - 56
   * - reclaim
     - 1,190
     - 482
     - 696
     - 0
     - 9
     - 437
   * - crossbar
     - 1,158
     - 136
     - 996
     - 0
     - 2
     - 88
   * - through-bus stations
     - 1,154
     - 0
     - 1,152
     - 0
     - 0
     - 0
   * - send
     - 1,123
     - 707
     - 399
     - 0
     - 9
     - 567
   * - CSR
     - 682
     - 662
     - 0
     - 0
     - 6
     - 640
   * - dedup
     - 588
     - 0
     - 0
     - 0
     - 0
     - 0
   * - bank write ports
     - 556
     - 0
     - 556
     - 0
     - 0
     - 0
   * - decision stage (events)
     - 361
     - 240
     - 0
     - 0
     - 4
     - 156
   * - merge
     - 136
     - 3
     - 132
     - 0
     - 0
     - 0
   * - walk control
     - 20
     - 16
     - 0
     - 0
     - 1
     - 16
   * - frame control
     - 11
     - 0
     - 0
     - 0
     - 0
     - 0
   * - initialisation
     - 10
     - 10
     - 0
     - 0
     - 0
     - 0
   * - reset synchronisers
     - 9
     - 0
     - 0
     - 0
     - 0
     - 0
Of 21,699 register bits, 10,679 load on an enable through a hold multiplexer and 9,894 already sit
behind one of the 83 clock gates that the RTL places. Only the walkers have bits that are both (924:
entry fields behind the entry gate with a field enable of their own). The stream table (3,873 bits),
the packet map's slot states (2,050 bits in 2-bit groups), the walkers, the banks' free lists and
prefetch queues, the CSR read data and the send unit hold the enable-loaded bits.

Power by part
-------------

Release 2.0's sign-off power run (run r13's release run, test=workload,seed=1, TT, func): 131.7 mW,
of which the clock tree 8.1 mW, flops 20.0 mW, logic 8.3 mW and the SRAM macros 95.2 mW (the
specification's macro power added to the Liberty power); leakage 3.0 mW.

Ten worst setup endpoints
-------------------------

Functional mode at SS on sign-off's extraction of run r13, by ``scripts/time_layout.tcl`` (our own
timer session; sign-off reads the worst at +1.6 ps on the same path class, the first row here):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``snd_valid``
     - ``u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA``
     - +6.17
   * - ``u_ctrl.u_reclaim.adv_count[0]$_DFF_P_``
     - ``u_ctrl.u_reclaim.reads_out[2]$_DFF_P_/D``
     - +6.96
   * - ``rq_ready``
     - ``u_frame.u_requeue.u_port_gate.u_icg/ENA``
     - +8.23
   * - ``snd_valid``
     - ``u_ctrl.u_send.g_skid[2].u_gate.u_icg/ENA``
     - +9.34
   * - ``u_ctrl.u_reclaim.adv_count[0]$_DFF_P_``
     - ``u_ctrl.u_reclaim.reads_out[3]$_DFF_P_/D``
     - +10.70
   * - ``rq_ready``
     - ``u_frame.u_requeue.count[1]$_DFF_P_/D``
     - +12.09
   * - ``rq_ready``
     - ``u_frame.u_requeue.rel_count[2]$_DFF_P_/D``
     - +12.33
   * - ``rq_ready``
     - ``u_frame.u_requeue.count[2]$_DFF_P_/D``
     - +12.96
   * - ``rq_ready``
     - ``u_frame.u_requeue.rd_ptr[1]$_DFFE_PP_/D``
     - +15.26
   * - ``rq_ready``
     - ``u_frame.u_requeue.rel_count[1]$_DFF_P_/D``
     - +16.24

The thinnest paths are the port inputs ``snd_valid`` and ``rq_ready`` into clock-gate enables of the
send skid buffer and the requeue port, and the reclaim advance count into its read outputs. Hold at
FF: +10.1 ps (sign-off).
