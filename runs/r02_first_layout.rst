First layout on the trial netlist
=================================

The flow of commit 309cb7f ran from floorplan to GDS on the netlist of the
trial synthesis (RTL of f70a637, 75,234 cells), on four threads in about four
minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 266.76 x 205.20 um, aspect 1.300, 52.5% with taps
   * - Placement
     - WNS +4.45 ps, TNS 0 at SS (estimated wires)
   * - Global route
     - no overflow, 22.2% usage, worst tile 120% at (68, 200) by the north pins
   * - Clock tree
     - skew about 19 ps, latency 394 to 413 ps
   * - Route and finish
     - no DRC marker, WNS +11.9 ps, TNS 0, worst hold +10.7 ps

Three things in this run set the flow:

- The fences that hold the through-bus stations and the crossbar band were
  first kept through routing. Hold repair then pushed its buffers to the fence
  edges and the router ran short of tracks there (345 DRC markers). The fences
  now end at the clock-tree stage, once placement has settled the stations.
- Registers wired to macro pins drifted out of their bank channel during
  global placement, pulled by their fan-out. They are moved into the channel
  after global placement, which keeps segments 2 to 3 and 3 to 4 short.
- Chains stitched by location alone crossed clock leaves, and 2,844 of 8,759
  such links missed hold, against none of 11,632 links within a leaf. After
  the clock tree each chain is regrouped by leaf, which cut the hold delay
  cells from 14,089 to 8,111.

Figures are the flow's own extraction, not sign-off's. Shift mode, IR drop,
DRC and LVS decks were not run here.
