r13: release 2.0, clean-checkout sign-off at 1.000 ns
=====================================================

Run r13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit bcfd1aa, with the
project tree's lock in place. It rebuilt synthesis and the whole layout, with the ECO stage's move of
stacked macro clock buffers (run r12), ran the whole sign-off and then every own check. It took
57 minutes. The layout equals the one that run r12's fix was judged on, cell for cell.

Verdict
-------

::

    SIGNOFF PASS violane_rfr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    open, listed in signoff/pending:
    measure-util

``make signoff`` exited 0. Record is not applicable because this run wrote ``runs/signoff.csv``, which
is committed from it. Every own check passed: the four-state check, the floorplan check, the pin
comparison with 1.0 and its bad case, the SLVT share, the scan shift through all 16 chains, the
clock, hop and through-bus measurements at both corners, the hand-off views and the view check at SS,
TT and FF. ``make measure-util`` misses on the starting utilization (53.1% with taps against
52% +-1), which ``signoff/pending`` lists with its cause, so the Makefile counts it as open.

Notes of the command: the rtl check leaves 3 of 67,478 compare points (``u_frame.kills_waiting[1:3]``)
to 20,000 random cycles, and the mutants check passes with survivors 30, 31 and 108, whose reasons
stand in the configuration's comments.

The protocol models were run once for this release with ``make model`` (rumur 2025.02.02 from the
Debian package), on the sources of commit a94f4a4, whose stream table is that of this release: the
descriptor lifecycle (17.5 million states, 63 s), the stream table pipeline (1.6 million states,
24 s) and the stream table's clock-level model (7.6 million states, 107 s) each ended with "No error
found".

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS (sign-off)
     - +1.6 ps, ``snd_valid`` to ``u_ctrl.u_send.g_skid[1].u_gate.u_icg``
   * - Setup, shift, SS (sign-off)
     - +125.7 ps
   * - Hold, func and shift, FF (sign-off)
     - +10.1 ps
   * - Drop, VDD and VSS
     - 1.67% (11.7 mV), 1.30% (9.1 mV)
   * - Power, with the macros' stated figures
     - 131.7 mW, of which macros 95.2 mW
   * - Clock spread, every ``clk`` pin, SS and FF (own measurement)
     - 34.2 ps and 24.9 ps (sign-off's own skew figure 28.1 ps)
   * - Hop, worst segment, setup at SS and hold at FF
     - +70.6 ps (edge 1 to 2), +16.1 ps (edge 2 to 3, est.)
   * - Through bus, setup at SS and hold at FF
     - +80.7 ps, +24.1 ps
   * - SLVT share
     - 8.8% of 101,739 cells
   * - Cells after synthesis, standard-cell area routed
     - 82,013, 15,626 um2
   * - Bench goals
     - walks 1000 per kcycle, forgotten ranges 0, STAB_CMD wait 4

Worst paths
-----------

Sign-off timing, ps.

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
     - ``u_ctrl.u_send.g_skid[1].u_gate.u_icg``
     - func
     - SS
     - +1.6
   * - setup
     - ``rq_ready``
     - ``u_frame.u_requeue.u_port_gate.u_icg``
     - func
     - SS
     - +3.7
   * - setup
     - ``snd_valid``
     - ``u_ctrl.u_send.g_skid[2].u_gate.u_icg``
     - func
     - SS
     - +4.7
   * - hold
     - ``u_ctrl.u_send.fc[39]``
     - ``u_frame.u_stab.fc_c[53]``
     - func and shift
     - FF
     - +10.1
   * - hold
     - ``u_ctrl.u_send.prev_desc[66]``
     - ``u_ctrl.u_send.prev_desc[78]``
     - func and shift
     - FF
     - +10.6
   * - hold
     - ``u_walk.g_bank[7].u_bank.rcl_entry[52]``
     - ``u_walk.g_bank[4].u_bank.head_pending``
     - func and shift
     - FF
     - +10.9

The three setup paths are port inputs into clock-gate enables: the send port's valid into the skid
buffer's entry gates, and ``rq_ready`` into the gate of the requeue port register, each inside the
352 ps that the 600 ps budget leaves. The hold paths are scan-input paths between neighbouring flops.

Before and after
----------------

Against run r11, the release 1.1 layout timed at 1000 ps (setup at SS in ps; r11 from our own timing
on its sign-off extraction, r13 from sign-off).

.. list-table::
   :header-rows: 1

   * - Item
     - r11 (1.1 layout at 1000 ps)
     - r13 (release 2.0)
   * - Worst setup, func SS
     - -91.9 (stream table read-modify-write)
     - +1.6 (send port input)
   * - Failing setup endpoints
     - 844
     - 0
   * - ``rq_ready`` to the requeue port's clock gate
     - -86.1
     - +3.7
   * - ``snd_valid`` to the send skid buffer's clock gates
     - -65.3
     - +1.6
   * - Hop edge 1 to 2 (own measurement)
     - -39.0
     - +70.6
   * - Through bus, north pin to north station
     - +9.2
     - +80.7
   * - Hold, FF
     - +10.9
     - +10.1
   * - Drop, VDD
     - 1.39% (at 900 MHz)
     - 1.67%
   * - Clock spread at SS (own measurement)
     - 37.7
     - 34.2

Release run
-----------

``signoff run signoff/violane_rfr_1ghz.toml --release`` on the same clean checkout, after run r13
had written ``runs/signoff.csv``, took 49 minutes and gave::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS violane_rfr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars found nothing open. The project's own open row (``measure-util``) is not a check of
the command, so it stays open in the Makefile's count only.
