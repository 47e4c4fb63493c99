r21: low-power derivative at netlist freeze, clean-checkout sign-off
====================================================================

Run r21 is ``make signoff`` on a clean checkout of commit 15de8d2 with an empty build folder, the
first commit at which main builds the derivative with its frozen netlist (commit 32b1583), its fixed
outline and ``signoff/pending``. The layout is that of run r20's attempt: the final DEF is byte for
byte the same.

Verdict
-------

``SIGNOFF OPEN violane_rfr_lp``: 29 checks pass, frozen, antenna, rebuilt and levels are not
applicable, and the record check is open, as listed in ``signoff/pending``
(``runs/signoff.csv has no row for violane_rfr_lp``). Every own check passes, and ``make signoff``
exits 0. The run took 70 minutes.

The own checks, as they printed:

* floorplan check: ``PASS starting utilization in the floorplan report: 52.6%``; ``make
  measure-util``: ``starting utilization 52.6% 52% +-1 pass``, final utilization 57.8%, aspect
  1.300, core 265.36 x 204.12 um.
* ``make check-pins``: ``PASS: 1617 pins against the 1.0 table, edges, layers and order only`` and
  ``PASS: 1617 pins against the frozen table, moved pins listed: none``; ``make check-pins-bad``
  misses on the swapped south-edge bits (``FAIL south edge: order differs from 1.0 at position 7``).
* ``make check-vt``: SLVT 8,419 of 101,102 cells, 8.3%.
* ``make scan-shift``: all 16 chains shift with no mismatch.
* ``make measure-clock``: ``clk`` 385.1 to 437.5 ps at SS (52.4 ps), 221.4 to 259.6 ps at FF (38.2
  ps), against the tree's 30 ps aim.
* ``make measure-hop``: worst segment +86.3 ps setup at SS (edge 1 to 2), +17.5 ps hold at FF (edge
  5 to 6).
* ``make measure-thru``: setup +81.9 ps at SS (south station to south pin), hold +23.8 ps at FF (north
  pin to north station); all 585, 585 and 577 endpoints pass.
* ``make handoff`` and ``make handoff-check``: the views of every corner pass against the flat
  timing (112 ports at each of SS, TT and FF).

Figures against release 2.1
---------------------------

Sign-off figures, functional mode; release 2.1's from run r18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - 2.1
   * - Function power (mW)
     - 124.4
     - 132.1
   * - Clock, sequential, combinational, macros (mW)
     - 8.8, 12.0, 8.4, 95.2
     - 8.5, 20.0, 8.4, 95.2
   * - Setup at SS
     - +5.8 ps, ``rq_ready`` to the enable of ``clockgate$_725``
     - +7.9 ps, ``snd_valid`` to a send skid gate
   * - Hold at FF
     - +10.0 ps
     - +7.5 ps
   * - Shift setup at SS
     - +198.5 ps
     - +208.3 ps
   * - IR drop, VDD and VSS
     - 1.66%, 1.55%
     - 1.61%, 1.38%
   * - Clock skew (sign-off's figure)
     - 35.8 ps
     - 30.3 ps
   * - Cells after synthesis, registers
     - 77,015, 21,699
     - 82,207, 21,699
   * - Routed cell area without taps
     - 15,519 um2
     - 15,469 um2
   * - Die
     - 267.516 x 206.28 um, 55,183 um2
     - 272.43 x 210.06 um, 57,227 um2
   * - Starting utilization with taps
     - 52.6%
     - 51.3%
   * - Walks per kcycle, forgotten ranges, STAB_CMD wait
     - 1000, 0, 4
     - 1000, 0, 4
   * - Mutants caught (all, control)
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The rtl check proves 21,708 of 21,711 registers' next states and leaves the 3 of
``u_frame.kills_waiting`` to 64 random runs of 20,000 cycles, as in release 2.1. Mutant 30 survives
the locked bench and the probe catches it; mutants 31 and 108 are proved equivalent.

Open
----

* The record check, until the run that signs the derivative off writes its figures with
  ``--record``.
* The clock spread of 52.4 ps at SS against the 30 ps aim, and the IR drop's rise over the ECO stage
  (run r20).
* The thinnest class, ``rq_ready`` into the inferred gates of the requeue release entries, at +5.8 ps
  by sign-off.
