Closing the first sign-off misses
=================================

The whole sign-off on the routed design of RTL 13a2133 passed setup, hold in
the functional mode, routing, DRC and LVS, but failed IR drop, clock slew,
electrical slew and hold in shift mode. This run fixes the flow for all four
and was routed again on the RTL of 06bf9e1 (76,000 cells, 6 threads, about
four minutes from floorplan to GDS).

IR drop
-------

The feed points sat on their M9 straps, but the VSS rows lay halfway between
two VSS M8 straps, so every VSS bump current ran about 25 um along a 1.6 um M9
strap before it reached the mesh. At 0.4 ohm a square that alone is about
50 mV, which is why the whole VSS map sat 50 mV high. The VDD points were 4 um
from their M8 strap and still read 6.4%, since one point a bump pushed the
whole bump current through one via array, and the M8 and M9 straps 50 um apart
spread it poorly.

- Each bump is now a 16 um pad on a lattice centred on the core, 50 um a rail,
  with the two rails alternating along the rows and from row to row (20 bumps
  a rail). With the rails in columns of their own, the west edge lay 41 um
  from a VSS bump and VSS read 2.23%. Staggered, it reads 1.86%. The pad
  feeds the grid at points every 1.6 um along each M9 strap of its rail under
  it, 600 points a rail.
- M9 straps are 1.6 um wide at a 5.4 um pitch for each rail, so every pad
  covers two or three of its own. M8 straps are 1.6 um at a 10 um pitch. The
  first try at a 5 um pitch broke the wide-metal spacing (1.0 um for straps
  over 1 um wide), which the router reported as 107 markers.

The drop is now mostly at the north and south edges, 29 um from the nearest
bump row, beside the bank macros there. The current there still
climbs through the macro grid's 0.12 um M5 straps and the sparse M5 to M6 and
M6 to M7 crossings (660 and 500 for the whole core).

Clock slew and skew
-------------------

The macros come off the clock before the tree is built and went back onto the
nearest ungated leaf net, up to 37 um from its buffer. The three bank macros
on one leaf slowed it to 128 ps at the registers. Each macro now has its own
buffer, placed beside that leaf buffer and fed from the same net. The measured
skew at SS fell from 65 ps to between 31 and 41 ps over the runs. The latest
sinks are now registers behind the through-bus clock gates, so the remainder
is the tree's own balance of gated branches.

Scan enable
-----------

Synthesis and the timing-driven placer had buffered ``scan_en`` into inverter
chains, and repair never fixed their slew, since the enable is a constant in
both modes. At stitching, the buffers and inverters behind the port are now
removed. Chain flops get a leaf buffer per 24 neighbours as before, clock gate
test pins and macro enables get one per 50 um tile (an inverter where they read
the enable inverted), and all leaves are joined by a tree of branch buffers
built by splitting groups down to 12 loads and 100 um. The nets are marked
don't-touch. A first version drove all trunks from one net across the die,
which read 1.28 ns.

Hold in shift mode
------------------

The reset inputs are plain ports in shift mode with a 0 ps minimum input
delay. The ECO stage now times the routed database with the shift
constraints, repairs hold (20 buffers on two endpoints) and routes only the
touched nets again. The stage now runs before finish, so the final database
holds the ECO.

Results
-------

Sign-off figures, before on the layout of 13a2133, after on this run.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - IR drop VDD
     - 6.40% (44.8 mV)
     - 2.38% (16.6 mV)
   * - IR drop VSS
     - 15.21% (106 mV)
     - 1.86% (13.0 mV)
   * - Mean drop VDD / VSS
     - 18.5 / 63.8 mV
     - 3.3 / 2.7 mV
   * - Clock slew TT
     - 127.5 ps, 301 pins over
     - 32.6 ps, 0 pins over
   * - Slew SS
     - 109 pins over, 524 ps
     - 0 pins over
   * - Hold shift FF
     - -15.4 ps (rst_n)
     - +10.2 ps
   * - Setup func SS
     - +48.6 ps
     - +12.8 ps
   * - Clock skew SS (own measurement)
     - 65.4 ps
     - 40.6 ps

::

   fail drop/VDD: 2.3777 % (at most 2), 16.6 mV at input11760 (156.195, 208.71)
   pass drop/VSS: 1.864 % (at most 2), 13 mV at input11718 (116.181, 208.98)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       slew/func/TT: 32.613 ps (at most 60), 0 of 21057 pins over

What is still open:

- VDD drop is 0.38 points over the limit at the north edge. The next step is a
  denser path from the macro pins to M7 over the bank macros.
- The staggered feed points were judged on the same routed database. They
  come from the committed feed-point code but not yet from a whole flow run,
  so the build's stage digests will rerun the layout from the floorplan.
- The skew target of 30 ps is still missed at SS by the gated branches.
- Only ir, slack, electrical and clocks were run on this layout. DRC, LVS,
  equivalence and gate simulation were not run again.
