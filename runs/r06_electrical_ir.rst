Closing slew, port buffers and IR drop
======================================

Run r05 failed electrical and ir on the frozen RTL. This run fixed both in
the flow, with the RTL unchanged, and judged each fix with partial sign-off
runs (``--only slack,electrical,clocks`` and ``--only ir``) on layouts routed
from floorplan to GDS in about five minutes at four threads. The figures below
are from the last layout, flow at commit 260d399.

Slew and port buffers
---------------------

The sixteen slew misses of r05 were not in the shift-mode ECO's hold buffers,
as first thought. Ten were input buffers of the through bus and of the scan
inputs that hold repair had turned into ``HB1xp67`` and ``HB2xp67`` delay cells,
too weak for the wire to their first register (``input14082/Y 0.351 ns``,
``scan_in[8]``). The same repair put a delay cell between ``ack_data[9]`` and its
buffer. The other four were clock-gate test pins.

- Port buffers are now held against repair once ``buffer_ports`` has placed
  them, and each stands at its pin. ``test_mode``, which the functional
  constraints hold constant, gets its own buffer. Hold repair then adds its
  delay cells behind the port buffer.
- Slew and capacitance are repaired with 10% margin on the global routes and
  again on the extracted routed database, where only the touched nets are
  routed again.
- The layout stages read ``constraints/layout.sdc``, the functional constraints
  with the reset inputs' hold exception taken back, so the shift-mode hold of
  the first synchronizer stages is repaired before routing. The ECO stage no
  longer changes modes.

With those, four clock-gate test pins still read 327 ps. Their scan-enable
tile net ran 250 um along the south edge: the through-bus stations had one
fence of two boxes, global placement left every lane's clock gate in the
west box, and the tree builder later moved the east lanes' gates to their
registers. Each lane now has a fence in the column under its own pins. The
next layout showed the bank address gates at 339 ps for the same reason,
since the tree builder moves every clock gate to the centre of its
registers (``u_frame.u_requeue.u_port_gate.u_icg`` moved 70 um). The
scan-enable tiles are now drawn again after the clock tree, each tile
buffer on the nearest leaf of the enable tree, and no tile net spans more
than 70 um.

IR drop
-------

The VDD drop of r05 sat at the row ends beside bank 7's macro on the south
edge, where the nearest M5 strap was 9 um away along 18 nm rails, and at the
packet-map macros on the west edge, which reached M6 through two M5 straps a
rail. The voltage along row 22 rose from 684.0 mV at the macro halo to
690.8 mV at the first M5 strap, and along that strap from 690.8 mV at the row
to 696.0 mV at the M6 crossing 5.5 um above.

- Core M5 straps at 5.4 um instead of 10.8 um, and M6 at 5.4 um too, so the
  M5 straps meet M6 twice as often.
- Macro grid M5 straps at 2.7 um instead of 5.4 um.
- The bump lattice is unchanged: 16 um pads, 50 um apart a rail, the two
  rails staggered, 600 feed points a rail.

A first try put M6 straps into the macro grid as well. They replaced the core
M6 over the macros and did not reach a VSS M7 strap over the west packet-map
macros, which then read 7.38% on VSS. With M6 at 10.8 um and the other two
changes, the drop was 1.71% and 1.64%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r05 (frozen RTL, commit 29317c1)
     - This run (commit 260d399)
   * - ``drop/VDD``
     - 2.29%, 16 mV at (230.3, 7.3)
     - 1.39%, 9.7 mV at ``input10036`` (61.3, 208.7)
   * - ``drop/VSS``
     - 1.96%, 13.7 mV at (230.3, 7.6)
     - 1.18%, 8.3 mV at the ``g_pmap[0]`` macro (7.4, 126.9)
   * - ``slew/func/SS`` and ``slew/shift/SS``
     - 16 pins over, worst 352 ps
     - 0 pins over
   * - ``port_buffers``
     - ``ack_data[9]``
     - pass
   * - Setup, func SS
     - +12.3 ps
     - +23.8 ps
   * - Hold, func and shift FF
     - +10.7 ps
     - +8.1 ps
   * - Standard-cell area
     - 15,498 um2
     - 15,663 um2
   * - Detailed-route violations
     - 0
     - 0

Worst paths of this run (sign-off timing):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Slack (ps)
     - Start
     - End
   * - func SS
     - setup
     - +23.8
     - ``rq_ready``
     - ``u_frame.u_requeue.u_port_gate.u_icg``
   * - func SS
     - setup
     - +25.6
     - ``u_frame.u_stab.adv_r[16]``
     - ``u_frame.u_stab.c_low_start[15]``
   * - func SS
     - setup
     - +26.8
     - ``u_frame.u_stab.adv_r[16]``
     - ``u_frame.u_stab.c_low_start[34]``
   * - func and shift FF
     - hold
     - +8.1
     - ``u_frame.u_requeue.g_entry[2].desc_q[7]``
     - ``u_walk.g_bank[6].u_bank.address_data[32]``
   * - func and shift FF
     - hold
     - +9.8
     - ``u_frame.u_stab.wb_row[143]``
     - ``u_frame.u_stab.wb_row[271]``
   * - func and shift FF
     - hold
     - +10.9
     - ``u_frame.u_dedup.d_end[48]``
     - ``u_frame.u_dedup.d_frame[87]``

The hand-off view check passes at SS, TT and FF on this layout (110 ports
within 5 ps). On r05's layout it missed at three or four ports a corner, each
with 14 to 22 fF of wire between its pin and its first cell, which the port
buffers at the pins removed.

Not run here: the rest of the sign-off (bench, mutants, DRC, LVS and the
others), which the release run covers.
