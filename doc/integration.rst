Violane-RFR integration notes
=============================

The slice is a hard block that the DPU places eight times. It has signal pins on all four edges,
routes signals on M1 to M7 and carries power on M8 and M9. Its behaviour at the ports is in the
Violane-RFR interface note and its floorplan in the Violane-RFR specification.

Every measured figure here comes from the routed database of run r03 (runs/). That run has not
signed off. Setup and hold in functional mode met at every corner, and the misses were static IR
drop, clock slew behind the clock gates, the slew of ``scan_en`` and one hold path in shift mode (see
the run record). Figures that depend on the SRAM macros rest on their typical-only view and are marked
as estimates.

Block size
----------

The outline is a 1.3:1 rectangle sized at 52% starting utilization and fixed at RTL freeze. The core
is kept 1.08 um (four rows) inside the die on every side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - Die, also the LEF ``SIZE``
     - 269.622
     - 207.900
   * - Core
     - 267.46
     - 205.74

Run r03 ended at 55.2% utilization.

Pin order
---------

Pins are spread evenly along each edge with 2 um kept clear at each corner, then moved to the nearest
routing track, so the pitch varies by one track. West and east pins are on M4, north and south pins on
M5. A vector is placed in the order in which its range is written, so ``[31:0]`` starts with bit 31
and ``[0:15]`` with bit 0. The order below is read from the abstract, which we compared pin by pin with
the floorplan's committed pin order on all four edges.

West edge, north to south (187 pins, 1.056 to 1.104 um pitch):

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
     - ``loss_valid``, ``loss_ready``, ``loss_data[31:0]``
     - 34
   * - 4
     - ``clk``, ``rst_n``
     - 2
   * - 5
     - ``ack_valid``, ``ack_ready``, ``ack_data[31:0]``
     - 34
   * - 6
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 34

``clk`` lies 77.6 um above the south-west corner, between the loss and ack pins.

East edge, north to south (276 pins, 0.720 to 0.768 um pitch):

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

North and south edges, west to east (577 pins each, 0.432 to 0.480 um pitch). Byte k (k = 0 to 63) is
its enable followed by its eight data bits, lowest bit first:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Pins (north, with ``dma_s_`` in place of ``dma_n_`` on the south)
     - Count
   * - 1
     - bytes 0 to 31: ``dma_n_be[k]``, ``dma_n_data[8k:8k+7]``
     - 288
   * - 2
     - ``dma_n_valid``
     - 1
   * - 3
     - bytes 32 to 63: ``dma_n_be[k]``, ``dma_n_data[8k:8k+7]``
     - 288

Every through-bus bit leaves the south edge at exactly the x where it entered the north edge (checked
on the abstract), so slices stack north to south with straight abutting wires.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1111 ps) and ``pclk`` at 100 MHz. They are asynchronous to each other. In
shift mode both run at 10 ns. The slice expects balanced clocks at its pins and adds its own insertion
delay, which the timing models carry.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (run r03)
     - Slow corner
     - Fast corner
   * - ``clk`` insertion delay, flops and macros
     - 375.9 to 441.3 ps
     - 219.4 to 269.5 ps
   * - ``clk`` skew over all its sinks
     - 65.4 ps
     - 50.1 ps
   * - ``clk`` skew at the port registers
     - 27 ps
     -
   * - ``pclk`` insertion delay
     - 153.5 to 156.4 ps
     - 88.4 to 92.2 ps

Insertion delay is the late arrival at the clock pins with the 5% derate. The latest ``clk`` sink is a
bank macro's clock pin, and the skew over all sinks misses the flow's own bound of 30 ps. The port
register skew is that of the sign-off run.

Both resets are asynchronous and active low, and each is synchronized inside the slice. Their minimum
lengths and effects are given in the Violane-RFR interface note, section Resets. The through bus ignores
both.

Port budgets
------------

Each external delay covers both directions of its interface and counts from the mean clock arrival at
the port registers. The block's own constraints assume that every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. The timing models are written without that
driver, so the top's real drivers are counted once.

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
     - clk, and pclk for chain 15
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

The netlist leaves 50 input bits unconnected, so they have no arc in the timing models:
``loss_data[31:14]``, ``ack_data[31:14]``, ``snd_data[10:0]``, ``apb_paddr[1:0]`` and ``apb_penable``.
``test_mode`` and ``scan_en`` have no arc in the functional models either, because they are held at 0
there.

Through bus
-----------

``dma_s_*`` repeats ``dma_n_*`` exactly two ``clk`` cycles later. Both stations lie just inside their
edge, and neither is reset, so a core reset of one slice does not drop a beat. Data and byte enables
are only defined while valid is 1, because their stations are clock-gated by valid.

The worst slack of each segment was measured on the routed database of run r03 with the port budgets
above. No segment touches a macro, so none of these is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Segment (ps)
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - North pin to north station
     - 165.7
     - 35.7
     - 359.1
     - 20.9
   * - North station to south station
     - 324.0
     - 106.5
     - 677.8
     - 50.7
   * - South station to south pin
     - 154.0
     - 76.9
     - 383.9
     - 27.4

All 585 endpoints of each station and all 577 south pins were timed.

List hop
--------

A walker gets a descriptor from any bank, the farthest included, in exactly six cycles when nothing
contends. Each hop passes six registers, and the table gives the worst setup slack of each segment at
the slow corner over all seven walkers and eight banks, measured on the routed database of run r03.
Segments 2 to 3 and 3 to 4 end at or start from a macro and rest on its typical-only view, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Segment
     - Path
     - Worst setup slack
   * - 0 to 1
     - walker request to crossbar request station
     - 169.3 ps
   * - 1 to 2
     - crossbar station to bank address register
     - 116.6 ps
   * - 2 to 3
     - bank address register to macro
     - 505.1 ps (est.)
   * - 3 to 4
     - macro to bank data register
     - 754.1 ps (est.)
   * - 4 to 5
     - bank data register to crossbar return station
     - 186.5 ps
   * - 5 to 6
     - return station to walker registers
     - 384.9 ps

The worst segment is the flight out to bank 0. Hold on these segments was not measured apart from
the whole block, whose worst functional hold slack in run r03 was +10.2 ps at the fast corner.

Power
-----

VDD and VSS are pins on M9 over the full height of the block, 1.6 um wide: five VDD straps at x = 30.08
to 230.08 um and six VSS straps at x = 5.08 to 255.08 um, 50 um apart for each rail. The DPU's grid
lands on them at feed points on a 50 um grid for each rail. The static IR drop of 2% a rail is the
slice's share measured from those points, and the DPU grid's own drop comes on top. Run r03 missed it
(6.4% on VDD and 15.2% on VSS).

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15
is on ``pclk``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. The scan shift simulation
of the routed netlist of run r03 passed on every chain.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Length (flops)
   * - 0 to 14
     - 1,372 or 1,373
   * - 15
     - 82

Hand-off views
--------------

``make handoff`` writes every view into ``build/violane_rfr/handoff/`` from the finished layout, and
each view also has a target of its own. The targets never start a stage of the layout. They stop when
a file of the layout is missing or older than its database, and ``HANDOFF_INPUT`` can point them at a
copy of the finished files. Each rule checks its view before it ends.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - View
     - Files
     - Target
     - Content and check
   * - GDS
     - ``violane_rfr.gds``
     - ``handoff-gds``
     - The routed layout with the kit's cells merged and the macros as abstracts. It must not be
       empty.
   * - LEF
     - ``violane_rfr.lef``
     - ``handoff-lef``
     - Block abstract with 1,617 signal pins on M4 and M5, VDD and VSS on M9, and every layer in use
       blocked over the whole die. The size must equal the die, every port must have a pin, signal
       pins must be on M1 to M7 and power pins on M8 or M9.
   * - Liberty
     - ``violane_rfr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``handoff-lib``, ``handoff-lib-ss``, ``-tt``, ``-ff``
     - Timing model of one corner each, with arcs, checks, clock insertion and pin loads. Every port
       must be a pin, and ``clk`` must have arcs.
   * - Netlist
     - ``violane_rfr.v``
     - ``handoff-netlist``
     - The routed Verilog netlist. It must hold the module ``violane_rfr``.
   * - SPEF
     - ``violane_rfr.spef``, with ``_ss``, ``_tt`` and ``_ff`` links
     - ``handoff-spef``
     - Parasitics of the routed block from the flow's extraction. The header must name the design.
   * - SDC
     - ``violane_rfr_func.sdc``, ``_shift.sdc``, ``_views.sdc``
     - ``handoff-sdc``
     - The block's constraints by mode, and the functional constraints less ``set_driving_cell``, from
       which the models are written. That edit must remove exactly those lines.

Each timing model is written in a session that loads its corner alone. With several corners loaded,
every model would get the slow clock-to-output, which hides hold misses at the top. The kit's
extraction rules hold one set of wire parasitics, so the one SPEF serves all three corners. The SRAM
macros have a typical view only, which every corner's model uses, so any arc through a macro is an
estimate at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Timing model (run r03)
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - ``clk`` minimum period
     - 1082 ps (est.)
     - 778 ps
     - 629 ps (est.)
   * - ``pclk`` minimum period
     - 808 ps
     - 547 ps
     - 402 ps
   * - ``clk`` insertion, early and late
     - 322 to 395 ps
     - 242 to 300 ps
     - 194 to 247 ps
   * - ``rq_valid`` clock to output
     - 589 ps
     - 433 ps
     - 344 ps

Insertion and clock to output are given at the fastest input slew and the smallest load of their
tables. The models leave out path exceptions that name ``-to`` or ``-through``, so the clock crossing
bounds are missing from them and a model may be tighter than the block there. We checked the views only
as listed above. They have not been read into a top, and the abstract has not been compared with the
GDS.
