Whole sign-off at RTL freeze
============================

The frozen RTL (commit 29317c1) went through the committed flow in the
frozen outline (core 270.27 x 207.90 um, 52.5% at floorplan) with the grid,
clock and scan-enable changes of r04, and the whole sign-off ran on it in
both modes at SS, TT and FF (six cores, about 45 minutes). Verdict: SIGNOFF
FAIL, 25 checks passed, ir, electrical and goals failed; with those three
now in signoff/pending a rerun gives SIGNOFF OPEN. DRC, mutants (28 of 30,
17 of 20), clocks, sdc, constrained and exceptions passed.

The last RTL change before freeze came from the equivalence report, not from
a test: synthesis warned that reads of the send skid buffer at pointer code
3, which never occurs, were undefined (``SV-276 ... this read of skid_beat can
pass the end of [2:0]``), and the equivalence check of the synthesized and
placed netlists came back inconclusive from an arbitrary start. Defining
every code made both prove equivalent (35 s for the placed netlist).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func SS
     - +12.3
     - +30.3
   * - func TT
     - +159.1
     - +18.6
   * - func FF
     - +224.9
     - +10.7
   * - shift SS
     - +294.6
     - +30.3
   * - shift FF
     - +634.1
     - +10.7

Against r03, slack, clocks and scan-enable slew now pass, and VSS drop
passes. What stays open:

- ir: ``drop/VDD: 2.2857 % (at most 2), 16 mV at _083641_ (230.283, 7.29)``,
  beside the south bank macros. VSS passes at 1.86%.
- electrical: ``slew/func/SS: 16 pins over; worst hold25896/A 0.3524 ns (at
  most 0.32), input14082/Y 0.351 ns`` and ``port_buffers: ... ack_data[9]``.
  The shift-mode hold repair of the ECO stage put hold buffers on input nets
  without a slew repair after them, and one took the place of the port's
  input buffer. The next ECO round must run slew repair and keep the port
  buffers fixed.
- goals: the walk figure is 998 per kcycle (bench workload).

Own checks on this layout: utilization 52.5% and 1.300:1, SLVT 3.7%, clock
skew 31.5 ps at SS and 28.7 ps at FF (insertion 361 to 393 ps at SS), every
walker-to-bank hop segment positive (worst +38.7 ps, flight to an outer
bank), through bus +140.2 ps setup and +20.2 ps hold, and the scan shift
simulation through all 16 chains passes.
