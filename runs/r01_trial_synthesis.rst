Trial synthesis and the walker count
====================================

The first synthesis of the whole design counted cells with seven walkers and
with eight, to set ``NUM_WALKERS`` by the sizing rule of the architecture
(Violane-RFR architecture, Sizing). Both runs used the committed synthesis
script at the slow corner (LVT and SLVT logic, LVT flops, registers kept with
their names and polarity) on the RTL of commit f70a637 with the reset
synchronizer change of the next commit.

.. list-table::
   :header-rows: 1

   * - ``NUM_WALKERS``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack at 1111 ps
   * - 7
     - 75,234
     - 20,480
     - 26,609
     - +30 ps
   * - 8
     - 77,632
     - 20,937
     - 26,939
     - +41 ps

Both counts lie above the planned 50,000, so seven walkers, the nearer, stay.
An eighth walker costs 2,398 cells. The count is 50% over the plan, and the
plan's size is corrected to about 75,000 cells rather than cutting function.
It stays under the specification's ceiling of 100,000.

Where the cells go, from the group syntheses:

- Walk path (eight banks with free lists and prefetch queues, crossbar
  stations, seven walkers with two-entry queues): about 23,500 cells.
- Frame path: about 24,000 cells, of which the stream table is 18,700. The
  side table's eight 62-bit ranges with their compares and the forwarding
  network take most of it.
- Control: about 17,500 cells, of which the packet map is 10,300 (2,048
  slot-state flops and their two 1,024:1 read ports).

The standard-cell area of 11,473 um2 is the figure from which the floorplan
derives the outline (Violane-RFR specification, Floorplan).
