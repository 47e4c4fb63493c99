r11: the release 1.1 layout timed at 1.000 ns
=============================================

Before any change for the 1 GHz speed grade, we timed the routed database of release 1.1 (run r10,
rebuilt by the clean-checkout ``make signoff`` of commit 0833eb7) against the 2.0 constraints, which
differ from those of 1.1 only in the ``clk`` period (1000 ps for 1111 ps). Setup is at SS and hold at
FF, both on the sign-off extraction of that run, in both modes. ``scripts/time_layout.tcl`` lists
every violating endpoint with its worst path, and ``scripts/timing_classes.py`` sorts them into the
block's path classes. The hop, through-bus and clock measurements are those of ``make measure`` on the
same database.

Failing endpoints by class
--------------------------

Functional mode, setup at SS, in ps. Hold at FF and both checks in shift mode had no violation (hold
+10.9 ps, as at 1.111 ns, since the shift clock and the hold checks do not move with the period).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS
     - TNS
   * - Stream table read-modify-write (``u_frame.u_stab`` to itself)
     - 612
     - -91.9
     - -13,339.7
   * - Requeue port input (``rq_ready``)
     - 80
     - -86.1
     - -2,762.2
   * - Stream table to dedup (``res_hit_q`` to ``d_drop``, ``d_moved``)
     - 3
     - -72.5
     - -189.0
   * - Send port input (``snd_valid``, two ``snd_data`` bits)
     - 121
     - -65.3
     - -2,001.1
   * - Control (reclaim advance count to the event state, send skid count)
     - 15
     - -53.6
     - -348.2
   * - Loss port input (``loss_valid``)
     - 4
     - -31.8
     - -67.0
   * - Control to walk (ack slot to walker entry heads)
     - 3
     - -28.3
     - -31.6
   * - Hop, crossbar station to bank address register
     - 1
     - -17.5
     - -17.5
   * - Send and requeue port outputs (``snd_ready``, ``rq_valid``)
     - 2
     - -8.9
     - -13.7
   * - Requeue kill copy to the frame logic's kill count
     - 3
     - -2.9
     - -5.3
   * - Through bus, APB crossing, scan
     - 0
     - 
     - 
   * - All
     - 844
     - -91.9
     - -18,775.2

Worst lines of the summary::

    u_frame.u_stab.adv_r[18]$_DFF_P_/QN  u_frame.u_stab.c_low_start[26]$_DFF_P_/D           -91.87
    u_frame.u_stab.adv_r[17]$_DFF_P_/QN  u_frame.u_stab.c_low_start[5]$_DFF_P_/D            -90.50
    rq_ready (input)                     u_frame.u_requeue.u_port_gate.u_icg/ENA            -86.13
    u_frame.u_stab.g_read[1].res_hit_q   u_frame.u_dedup.d_drop$_DFF_P_/D                   -72.48
    snd_valid (input)                    u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA           -65.34

The plan expected about -90 ps on ``rq_ready`` to the requeue port's clock gate. That path reads
-86.1 ps, but the stream table's side-table merge (stage R of 1.1, whose parking logic the ECO placed
beside the 1.0 cells) is worse, at -91.9 ps, and has three quarters of the failing endpoints.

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
   * - Setup at SS
     - +22.0
     - -39.0
     - +280.1
     - +655.3
     - +83.6
     - +311.9
   * - Hold at FF
     - +25.6
     - +32.2
     - +20.1
     - +162.8
     - +54.7
     - +17.4

The hop measurement takes the worst walker and bank pair for each segment, so its edge 1 to 2 figure
(-39.0 ps, as the plan expected) is worse than the one endpoint of the timer's class table. The
through bus reads +9.2 ps from the north pin to the north station, +173.4 ps between the stations and
+28.6 ps from the south station to the south pin at SS. Clock skew is 37.7 ps at SS and 24.8 ps at
FF.

Budgets at 1.000 ns
-------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget inside the block
     - On the 1.1 layout at 1.000 ns
     - Needs
   * - Hop segment, one edge to the next
     - (1000 - 30) / 1.05 = 924 ps, with the flight to the farthest pair
     - edge 1 to 2 short by 39 ps, the others met
     - placement or a later bank address clock
   * - Stream table read-modify-write, back to back
     - 924 ps
     - short by 92 ps
     - synthesis and placement at the new period
   * - Through bus, pin to station and station to pin
     - (1000 - 30 - 500) / 1.05 = 448 ps
     - met by 9 ps
     - nothing
   * - Send and requeue ports
     - (1000 - 30 - 600) / 1.05 = 352 ps
     - inputs short by 65 and 86 ps
     - synthesis and repair at the new period, or a pin move
   * - Loss and ack ports
     - (1000 - 30 - 450) / 1.05 = 495 ps
     - ``loss_valid`` short by 32 ps
     - synthesis and repair at the new period
   * - APB crossing, scan shift
     - 1000 ps flight bound, 10 ns shift
     - met
     - nothing

None of the misses needs a new pipeline stage: every short path belongs to logic that the 1.1 layout
had synthesized and repaired for 1111 ps. The first step was therefore to implement the 1.1 RTL again
from synthesis at 1.000 ns, unchanged, and to read its paths (run r12) before changing any RTL.
