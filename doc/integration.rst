Violane-RFR integration notes
=============================

These notes are for assembling the slice into the DPU, where it is placed eight times. The block is a
hard macro of 242.1 x 186.2 um (est., fixed at RTL freeze) with signal pins on all four edges, routing on
M1 to M7 and power on M8 and M9. Its behaviour at the ports is in the Violane-RFR interface note, and
its floorplan in the Violane-RFR specification. Figures marked "to be measured on the routed database"
are filled in from the signed-off layout. Those that depend on the SRAM macros rest on their typical-only
view and stay estimates.

Pin order
---------

Pins are spread evenly along each edge with 2.5 um kept clear at each corner. Vectors run from bit 0
upward in the direction given.

West edge, north to south (187 pins, 0.97 um pitch):

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Pins
     - Count
   * - 1
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
   * - 2
     - ``pclk``, ``presetn``
     - 2
   * - 3
     - ``clk``, ``rst_n``
     - 2
   * - 4
     - ``loss_valid``, ``loss_ready``, ``loss_data[31:0]``
     - 34
   * - 5
     - ``ack_valid``, ``ack_ready``, ``ack_data[31:0]``
     - 34
   * - 6
     - ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs for i = 0 to 15
     - 34

``clk`` lands about 103 um above the south edge, near the middle of the west edge, where the tree's root
is placed.

East edge, north to south (276 pins, 0.66 um pitch):

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Pins
     - Count
   * - 1
     - ``snd_valid``, ``snd_ready``, ``snd_data[143:0]``
     - 146
   * - 2
     - ``rq_valid``, ``rq_ready``, ``rq_data[127:0]``
     - 130

North and south edges, west to east (577 pins each, 0.41 um pitch). Byte k (k = 0 to 63) is its enable
followed by its eight data bits:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Pins (north, with ``dma_s_`` in place of ``dma_n_`` on the south)
     - Count
   * - 1
     - bytes 0 to 31: ``dma_n_be[k]``, ``dma_n_data[8k+7:8k]``
     - 288
   * - 2
     - ``dma_n_valid``
     - 1
   * - 3
     - bytes 32 to 63: ``dma_n_be[k]``, ``dma_n_data[8k+7:8k]``
     - 288

Every through-bus bit leaves the south edge at the x where it entered the north edge, so slices stack
north to south with straight abutting wires.

Through bus
-----------

``dma_s_*`` repeats ``dma_n_*`` exactly two ``clk`` cycles later. Both stations lie just inside their
edge, and neither is reset, so a core reset of one slice does not drop a beat. Data and byte enables
are only defined while valid is 1, because their stations are clock-gated by valid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Latency, pin to pin
     - 2 cycles
   * - North pin to north station
     - to be measured on the routed database
   * - North station to south station
     - to be measured on the routed database
   * - South station to south pin
     - to be measured on the routed database

Port budgets
------------

The block assumes the following external delays, each covering both directions of its interface and
counted from the mean clock arrival at the port registers. Every port is assumed to be driven by
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Clock
     - External delay
   * - loss, ack
     - clk
     - 450 ps
   * - send, requeue
     - clk
     - 600 ps
   * - through bus
     - clk
     - 500 ps in, 500 ps out
   * - APB
     - pclk
     - 4 ns
   * - test pins, functional mode
     - clk
     - 600 ps
   * - every port, shift mode
     - both at 10 ns
     - 4 ns
   * - ``rst_n``, ``presetn``
     - asynchronous
     - at most 1.0 ns to the synchronizers

Every interface ends at a register inside the block, with no combinational path from an input to an
output. The one output that is not straight from a register is ``rq_valid``, which is the port
register's valid gated by the kill copy.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1111 ps) and ``pclk`` at 100 MHz, asynchronous to each other. In shift mode
both run at 10 ns. The slice expects balanced clocks at its pins and adds its own insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - ``clk`` insertion delay, slow and fast corner
     - to be measured on the routed database
   * - ``pclk`` insertion delay
     - to be measured on the routed database
   * - ``clk`` skew at the port registers
     - to be measured on the routed database

Both resets are asynchronous and active low, and each is synchronized inside the slice. The minimum
lengths and the effect of each reset are in the interface note. The through bus ignores both.

List hop
--------

A walker gets a descriptor from any bank, the farthest included, in exactly six cycles when nothing
contends.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Hop latency
     - 6 cycles
   * - Worst slack of the hop segments, slow corner
     - to be measured on the routed database (estimate, typical-only SRAM view)

Power
-----

VDD and VSS are brought in on M9 at feed points on a 50 um grid for each rail, where the DPU's grid
lands. The static IR drop of 2% a rail is the slice's share measured from those points, and the DPU
grid's own drop comes on top.

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15
is on ``pclk``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. Chain lengths are to be
measured on the routed database.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the routed layout with the kit's macros merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and power pins on M9
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast corner
   * - Netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints by mode (functional and shift)
