Release run on a clean checkout
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
cf53ca5 with an empty build folder: synthesis and the layout flow from
floorplan to GDS (about twelve minutes, the layout at four threads), the
whole sign-off at six jobs (47 minutes) and the project's own checks (four
minutes). The frozen RTL
of commit 29317c1 is unchanged. The layout is the one of run r06, rebuilt
from committed files, and its figures came out equal to r06's.

Verdict: **SIGNOFF PASS**, 29 checks passed, and frozen, antenna, rebuilt,
levels and record not applicable (record because this run wrote
``runs/signoff.csv``). Every own check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 736 s
   PASS  electrical   13 of 13 items passed, 729 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 2495 s
   PASS  mutants      2 of 2 items passed, 2696 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 119 s
   SIGNOFF PASS violane_rfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func SS
     - +23.8
     - +30.2
   * - func TT
     - +146.3
     - +17.4
   * - func FF
     - +213.8
     - +8.1
   * - shift SS
     - +158.5
     - +30.2
   * - shift FF
     - +565.3
     - +8.1

- IR drop: ``drop/VDD: 1.3851 % (at most 2), 9.7 mV at input10036 (61.29,
  208.71)`` and ``drop/VSS: 1.1823 % (at most 2), 8.28 mV at
  u_ctrl.u_pmap.g_pmap[0].u_sram.u_macro``, on 121.5 mW, of which the macros
  count 89.3 mW.
- Electrical: no pin over the slew or capacitance limits in either mode at any
  corner (worst slew 268.8 ps at SS), every port buffered.
- Goals: ``bench_walks_per_kcycle`` 1000 (at least 1000), die 57,227 um2,
  macros 15,449 um2.
- Mutants: 29 of 30 caught, 19 of 20 in control logic. Coverage: 98.8% of
  lines, 97.6% of branches.
- Own checks: utilization 52.5% at floorplan and 55.4% routed, aspect 1.300,
  SLVT 6.6%, clock skew 31.6 ps at SS and 25.3 ps at FF (insertion 351.8 to
  383.4 ps at SS), hop worst segment +75.6 ps setup at SS and +17.8 ps hold
  at FF, through bus +119.0 ps setup at SS and +32.4 ps hold at FF, scan shift
  through all 16 chains with no mismatch, four-state check, hand-off views and
  their view check at SS, TT and FF (110 ports each within 5 ps).

Release bars
------------

The release run (``signoff run signoff/violane_rfr.toml --release``) on the
same layout, at commit 9f30acc, which holds the figures this run recorded:

**SIGNOFF PASS**, 30 checks passed (record now compared, 36 of 36 figures
within their bounds of ``runs/signoff.csv``), with frozen, antenna, rebuilt and
levels not applicable, in 43 minutes at six jobs. Its figures equal those
above.

.. code-block:: text

   PASS  faults       4 of 4 items passed, 102 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS violane_rfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run or not judged: antenna rules, which the kit does not have, and a
reading of the hand-off views into a real top level.
