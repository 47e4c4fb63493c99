First whole sign-off run
========================

The RTL of commit 13a2133 went through the committed flow (309cb7f) to a
routed GDS, and the whole sign-off ran on it in both modes at SS, TT and FF
(`signoff run signoff/violane_rfr.toml`, 44 minutes on six cores). Verdict:
SIGNOFF FAIL, 20 checks passed.

Passed: lock, placement, size, structure, design, grid, lvs, equiv, rtl,
parasitics, corners, macros, coverage, power, gatesim, routing, drc, sdc,
constrained, exceptions. Setup and hold in func met at every corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func SS
     - +48.6
     - +28.1
   * - func TT
     - +180.9
     - +18.5
   * - func FF
     - +243.2
     - +10.2
   * - shift SS
     - +197.8
     - -8.9
   * - shift FF
     - +579.5
     - -15.4

Failed, by class:

- ir: ``drop/VDD: 6.4047 % (at most 2), 44.8 mV`` and ``drop/VSS: 15.21 %
  (at most 2), 106 mV at u_walk.g_bank[5].u_bank.u_hi.u_macro``. Total power
  120.4 mW, of which 89.2 mW is in the macros: the macros' Liberty power and
  the specification's 1.0, 1.5 and 2.5 mW per macro both count. One feed point
  per bump on M9 and the grid's vias are the first suspects.
- clocks: ``slew/func/TT: 127.54 ps (at most 60),
  u_walk.g_bank[1].u_bank.address_write/CLK; 301 of 20667 pins over``. The
  gated branches behind the clock gates get too weak a tree.
- electrical: 109 pins over the 320 ps slew limit at SS, all on ``scan_en``
  (worst ``u_thru.g_lane[0].u_north_gate.u_icg/SE`` at 524 ps), which has no
  buffer tree.
- slack: one hold miss in shift mode, ``rst_n`` to ``u_core_reset.meta`` by
  9 to 15 ps, since the flow repairs hold in func only.
- goals: ``bench_walks_per_kcycle: 742 (at least 1000)``.
- record: no row yet in runs/signoff.csv.
- bench, mutants, crossings: pending rows that no longer matched a failure
  (the bench passes, 28 of 30 and 17 of 20 mutants are caught, and the reset
  crossing passes after the reset bypass change).

Figures of this run: 76,206 cells, cell area 14,603 um2, core 267.46 x
205.74 um, die 269.62 x 207.90 um, utilization 55.2%, clock latency 378 ps,
clock skew 56 ps, port skew 27 ps. Macro figures rest on the typical-only
SRAM views and are estimates.
