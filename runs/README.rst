Runs
====

Each row is one run of the flow or of the sign-off that decided something.
Timing figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV) for setup
and at the fast corner (FF) for hold, in ps, from the flow's own reports
unless the row says sign-off.
``signoff.csv`` holds the main figures of the release 2.1 run (r18) and of the low-power derivative's
run (r24), each written by ``signoff run`` with ``--record``. Those of runs r08 (release 1.0) and r10 (release 1.1) stand in it at commit ba6a63e, and
those of release 2.0 (r13) at commit 9dfa2c4. Area is the standard-cell area in um2 without
fill, taps and macros (15,449 um2 of macros come on top).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - f70a637
     - synthesis
     - +30 (est.)
     - 0
     -
     -
     -
     - 11,473
     - r01_trial_synthesis.rst
   * - r02
     - 309cb7f
     - routed, trial netlist
     - +11.9
     - 0
     - +10.7
     - 0
     - 0
     - 14,842
     - r02_first_layout.rst
   * - r03
     - 13a2133
     - routed
     - +28.8
     - 0
     - +10.9
     - 0
     - 0
     - 14,933
     - r03_signoff_full.rst
   * - r04
     - 06bf9e1
     - routed, shift-mode ECO
     - +37.2
     - 0
     - +10.0
     - -
     - 0
     - 15,506
     - r04_closure.rst
   * - r05
     - 29317c1
     - whole sign-off at freeze
     - +12.3 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 15,498
     - r05_signoff_freeze.rst
   * - r06
     - 260d399
     - routed, partial sign-off
     - +23.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 15,663
     - r06_electrical_ir.rst
   * - r07
     - 5ecef7f
     - bench and mutants (sign-off)
     -
     -
     -
     -
     -
     -
     - r07_walk_figure.rst
   * - r08
     - cf53ca5
     - whole sign-off, clean checkout, and release run
     - +23.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 15,663
     - r08_release.rst
   * - r09
     - 871647a
     - stream-table ECO on r08's routed database, not closed
     - -90.7 (global route)
     - -22,700
     - -43.8
     - yes, east end
     - 388,094
     -
     - r09_stream_table_eco.rst
   * - r10
     - 4053d99, b3516ec
     - stream-table ECO on r08's routed database, closed; clean-checkout sign-off of both levels
     - +23.7 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 16,271
     - r10_stream_table_eco.rst
   * - r11
     - 9a57a6d
     - r10's 1.1 routed database timed at 1000 ps, before any change
     - -91.9
     - -18,775
     - +10.9
     - 0
     - 0
     - 16,271
     - r11_1ghz_plan.rst
   * - r12
     - a94f4a4, 9a57a6d
     - release 2.0 routed at 1000 ps from synthesis, whole sign-off: ir failed (VDD 2.0003%), fixed by
       the ECO stage's move of stacked macro clock buffers
     - +1.4 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 15,626
     - r12_1ghz_layout.rst
   * - r13
     - bcfd1aa
     - release 2.0, clean-checkout ``make signoff``: SIGNOFF PASS, own checks pass but the starting
       utilization (open)
     - +1.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 15,626
     - r13_1ghz_release.rst
   * - r14
     - 9dfa2c4
     - release 2.0's floorplan netlist measured by unit and kind (area table, register groups, power by
       part, ten worst setup endpoints)
     -
     -
     -
     -
     -
     - 14,051 at floorplan
     - r14_area_table.rst
   * - r15
     - 5490257, 5b78f2f, 6a4b98e
     - four layouts with clock gates inferred by synthesis, routed; best of the four (sets of 8 bits
       and more, none behind an RTL gate) shown; none met 1000 ps, so none went to sign-off
     - -67.2
     - -1,557
     - +8.7
     - -
     - 0
     - 15,358
     - r15_clock_gating.rst
   * - r16
     - 4eca16e
     - clean-checkout ``make signoff`` of main after the fallback to release 2.0's design: SIGNOFF PASS,
       record 41 of 41, own checks pass but the starting utilization (open)
     - +1.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 15,626
     - r16_fallback_signoff.rst
   * - r17
     - 86f5b5c
     - synthesis with the kit's gates under one drive (two in series at most; 51.3% at floorplan) and
       the port-facing cells held during global placement, through the routed repair; best of nine
       layouts shown (flow timing); sign-off's slack check alone reads +7.9 ps setup, +7.5 ps hold
     - -2.5
     - -3.6
     - +11.9
     - 0
     - 0
     - 15,470
     - r17_cell_choice.rst
   * - r18
     - a62cd27
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of release 2.1: SIGNOFF PASS, every own
       check passing, starting utilization 51.3%; then the ``--release`` run on the commit with its CSV
     - +7.9 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 15,469
     - r18_release_2v1.rst
   * - r19
     - 15de8d2
     - release 2.1's sign-off power (run r18) by kind, unit, register group with its load share, and
       clock branch; ten worst setup endpoints
     -
     -
     -
     -
     -
     - 15,469
     - r19_power_table.rst
   * - r20
     - 32b1583
     - low-power derivative, inferred clock gates (8 bits and more) in its own outline, routed and
       through the ECO stage; sign-off's power 124.4 mW, slack and equivalence checks pass
     - +5.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 15,519
     - r20_lp_trial.rst
   * - r21
     - 15de8d2
     - clean-checkout ``make signoff`` of the derivative at netlist freeze: SIGNOFF OPEN, 29 passed,
       record open, every own check passing
     - +5.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 15,519
     - r21_lp_freeze.rst
   * - r22
     - ecabae3
     - event repair after the freeze: directed cases fail on the frozen RTL and pass on the repaired
       one; synthesis, layout in the frozen outline and sign-off's power, IR, slack, equivalence,
       electrical, rtl and function checks, all passing
     - +3.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 15,359
     - r22_event_repair.rst
   * - r23
     - 9043407
     - workload test with five to eight walkers (``make bench-walkers``): 794, 955, 1000 and 1000
       descriptors per kcycle
     -
     -
     -
     -
     -
     -
     - r23_walker_counts.rst
   * - r24
     - 9043407
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of the derivative with the event repair:
       SIGNOFF PASS, 29 passed, every own check passing, 39 figures recorded
     - +3.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 15,359
     - r24_lp_signoff.rst
   * - r25
     - a400bed
     - clean-checkout ``make signoff`` with the derivative's recorded figures: SIGNOFF PASS, 30
       passed, record 41 of 41, every own check passing
     - +3.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 15,359
     - r24_lp_signoff.rst
