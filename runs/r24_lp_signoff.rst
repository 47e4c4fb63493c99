r24: low-power derivative with the event repair, clean-checkout sign-off
========================================================================

Run r24 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9043407 with an empty
build folder: the repaired RTL of run r22, the bench with its new cases, the unchanged scripts and
outline, the surviving mutants' new numbers in the configuration and no row in ``signoff/pending``.
It rebuilt synthesis and the layout from the sources, and the final DEF is byte for byte the one of
run r22.

Verdict
-------

``SIGNOFF PASS violane_rfr_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``.
The record check is not applicable because the run writes its figures (``39 figures were written to
runs/signoff.csv, not compared``); the file was committed from it in commit a400bed. Every own check
passes and ``make signoff`` exits 0. The run took 61 minutes.

The own checks, as they printed:

* floorplan check: ``PASS starting utilization in the floorplan report: 52.5%``; ``make
  measure-util``: ``starting utilization 52.5% 52% +-1 pass``, final utilization 57.5%, aspect 1.300,
  core 265.36 x 204.12 um.
* ``make check-pins``: ``PASS: 1617 pins against the 1.0 table, edges, layers and order only`` and
  ``PASS: 1617 pins against the frozen table, moved pins listed: none``; ``make check-pins-bad``
  misses on the swapped south-edge bits (``FAIL south edge: order differs from 1.0 at position 7``).
* ``make check-vt``: SLVT 9,059 of 100,315 cells, 9.0%.
* ``make scan-shift``: all 16 chains shift with no mismatch.
* ``make measure-clock``: ``clk`` 376.0 to 416.5 ps at SS (40.5 ps), 223.7 to 253.9 ps at FF (30.2
  ps), against the tree's 30 ps aim; the latest sink is a bank macro's clock pin.
* ``make measure-hop``: worst segment +61.0 ps setup at SS (edge 1 to 2), +17.8 ps hold at FF (edge 5
  to 6).
* ``make measure-thru``: setup +88.3 ps at SS (south station to south pin), hold +20.6 ps at FF
  (north pin to north station); all 585, 585 and 577 endpoints pass.
* ``make handoff`` and ``make handoff-check``: the views of every corner pass against the flat
  timing (113 ports at each of SS, TT and FF).

CI (``.ci/run`` with an empty HOME) on a clean clone of the same commit, beside the sign-off run: 10
passed, 0 failed, 12 minutes.

Record check (run r25)
----------------------

Run r25 is ``make signoff`` on a clean checkout of commit a400bed, which adds the 39 rows of
``runs/signoff.csv`` to commit 9043407, so that the record check compares the rebuilt layout with
them: ``SIGNOFF PASS violane_rfr_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
with ``record 41 of 41 items passed``, in 58 minutes. The final DEF is byte for byte run r24's, and
every own check passes again with the same figures.

Figures against the frozen netlist
----------------------------------

Sign-off figures, functional mode; the frozen netlist's from run r21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired RTL
     - Frozen netlist
   * - Function power (mW)
     - 124.75
     - 124.4
   * - Clock, sequential, combinational, macros (mW)
     - 9.3, 12.1, 8.2, 95.2
     - 8.8, 12.0, 8.4, 95.2
   * - Setup at SS
     - +3.3 ps, ``rq_ready`` to the enable of ``clockgate$_728``
     - +5.8 ps, ``rq_ready`` to the enable of ``clockgate$_725``
   * - Hold at FF
     - +9.8 ps (shift), +10.5 ps (func)
     - +10.0 ps
   * - Shift setup at SS
     - +142.7 ps
     - +198.5 ps
   * - IR drop, VDD and VSS
     - 1.49%, 1.49%
     - 1.66%, 1.55%
   * - Clock skew (sign-off's figure)
     - 25.4 ps
     - 35.8 ps
   * - Cells after synthesis, registers
     - 76,039, 21,731
     - 77,015, 21,699
   * - Routed cell area without taps
     - 15,359 um2
     - 15,519 um2
   * - Starting utilization with taps
     - 52.5%
     - 52.6%
   * - Walks per kcycle, forgotten ranges, STAB_CMD wait
     - 1000, 0, 4
     - 1000, 0, 4
   * - Mutants caught (all, control)
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - Line and branch coverage
     - 98.9%, 97.9%
     -

The rtl check proves all but 2 of 67,574 compare points and leaves ``u_frame.kills_waiting[1]`` and
``[2]`` to 20,000 random cycles. Mutant 31 survives the bench and the probe catches it; mutants 32
and 108 are proved equivalent.

Open
----

* The thinnest class, ``rq_ready`` into the inferred gates of the requeue release entries, at +3.3 ps
  by sign-off, and the power margin of 0.25 mW.
* The clock spread of 40.5 ps at SS against the 30 ps aim.
* ``make bench-bad`` (``stab_cmd_bound_short`` no longer fails) and the message of one patch of ``make
  bench-mutants``, neither of which runs in CI or in ``make signoff``.
