Violane-RFR integration notes
=============================

.. include:: integration/run.rst

The slice is a hard block that the DPU places eight times, stacked north to south on the through bus.
It has signal pins on all four edges, routes its signals on M1 to M7 and carries its supplies on M8 and
M9. Its behaviour at the ports is given in the Violane-RFR interface note and its floorplan in the
Violane-RFR specification.

Every figure in this note comes from the routed database and the sign-off run of run |run|. The tables
are generated from the database, so they follow a later run by the one command in section Regenerating.
Figures that rest on the typical-only view of the SRAM macros are marked as estimates.

Releases 2.0 and 2.1 run ``clk`` at 1 GHz where releases 1.0 and 1.1 ran it at 900 MHz. Release 2.1
is release 2.0's function in a smaller netlist, laid out again, and for slice assembly its outline,
macros, pins, power grid and port budgets are those of release 1.0.

The low-power derivative ``violane_rfr_lp``, which main builds, keeps release 2.1's ports, port
budgets, macros and their orientation, and the pins' edges, layers and order, but has an outline of
its own: the die is 267.516 x 206.28 um (55,183 um2) where 2.1's is 272.43 x 210.06 um, so every pin
position, the grid's feed points and the macro positions move with it. ``make check-pins`` compares
its pins with the pin table generated from its frozen floorplan and their order with release 1.0's
table. The derivative is signed off (run r24), the tables below are its own, and the top must take
its hand-off views in place of 2.1's.

Pin order
---------

Pins are spread evenly along each edge, 2 um clear of each corner, and moved to the nearest routing
track, so the spacing varies by one track. West and east pins are on M4, north and south pins on M5. A
vector is placed in the order in which its range is written, so ``[31:0]`` starts with bit 31 and
``[0:15]`` with bit 0. The core outline is that of the specification, section Floorplan.

.. include:: integration/pins.rst

Clocks and resets
-----------------

``clk`` runs at 1 GHz (1000 ps) and ``pclk`` at 100 MHz, asynchronous to each other. In shift mode
both run at 10 ns. The slice expects balanced clocks at its pins and adds its own insertion delay, which
the timing models carry. Insertion is the late arrival at the clock pins of flops and macros with the 5%
derate, and skew is the spread of those arrivals. The specification sets no skew limit, and the flow's
tree aims at 30 ps.

.. include:: integration/clocks.rst

Both resets are asynchronous and active low, and each is synchronized inside the slice. ``rst_n`` must
stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles, with both clocks
running. After ``rst_n`` rises, the core ports stay not ready until its initialization ends, at most
300 ``clk`` cycles later. The effects of each reset are given in the interface note, section Resets.
The through bus ignores both.

Port budgets
------------

The budgets are those of the specification, section Port budgets. Each counts from the mean clock
arrival at the port registers, which sign-off takes at the register nearest that mean. The block's
constraints assume that every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with
5 fF.

The hand-off constraints hold the same budgets against the clock port, with that register's arrival
at the corner added in. Inputs then read as in sign-off. Outputs read tighter by the reconvergence
credit between their own register and the reference register, which only a pin inside the block
earns. Section View check gives both on the sampled ports.

Every interface ends at a register inside the block, with no combinational path from an input to an
output. The one output that is not straight from a register is ``rq_valid``, which is the port
register's valid gated by the kill copy.

Through bus
-----------

``dma_s_*`` repeats ``dma_n_*`` exactly two ``clk`` cycles later. Both stations lie just inside their
edge, and neither is reset, so a core reset of one slice does not drop a beat. Data and byte enables
are only defined while valid is 1, because their stations are clock-gated by valid. The slack below is
against the 500 ps port budgets, with every station register and south pin timed. No segment touches a
macro, so none is an estimate.

.. include:: integration/thru.rst

List hop
--------

A walker gets a descriptor from any bank, the farthest included, in exactly six cycles when nothing
contends, from its request register to its own registers through six single-cycle segments. Segments
2 to 3 and 3 to 4 end at or start from a macro and rest on its typical-only view, so they are
estimates.

.. include:: integration/hop.rst

Power
-----

VDD and VSS are pins on M9 and M8 over the whole block, as the grid has them. On M9 each rail has a
1.6 um strap every 5.4 um, running north to south, and on M8 a 1.6 um strap every 10 um, running west
to east. The DPU's bumps land on the M9 straps at feed points, each rail's bumps 50 um apart with pads
of 16 um. Integration must provide that bump or grid pitch, or a denser one, on both rails. The drop
below is the slice's share from those points, and the DPU grid's own drop comes on top.

Sign-off adds the specification's power for each macro (1.0, 1.5 and 2.5 mW) to the power that the
macro's own Liberty view gives on the workload, so the macros count about 95 mW where the
specification's figures sum to 33 mW. The drop below is therefore judged at more current than those
figures alone would give.

.. include:: integration/power.rst

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15
is on ``pclk``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. The scan shift simulation
of the routed netlist (``make scan-shift``) lists the length of every chain and checks each one.

Hand-off views
--------------

``make handoff`` writes every view into the hand-off folder of the build from the routed layout, and
each view has a target of its own. The targets never start a stage of the layout. They stop when a
file of the layout is missing or older than its database, and ``HANDOFF_INPUT`` can point them at a
copy of the finished files. Each rule checks its view before it ends.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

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
     - Abstract with the signal pins, VDD and VSS with every M8 and M9 strap of the grid, and M1 to M7
       blocked over the whole die. The size must equal the die, every pin must have exactly the
       layer and shapes of the layout, and no other layer may be blocked.
   * - Liberty
     - ``violane_rfr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``handoff-lib``, ``handoff-lib-ss``, ``-tt``, ``-ff``
     - Timing model of one corner each, with arcs, checks, clock insertion and pin loads. Every port
       must be a pin, and ``clk`` must have arcs.
   * - Netlist
     - ``violane_rfr.v``
     - ``handoff-netlist``
     - The routed netlist with the scan chains stitched. Every flop must be a scan flop, and
       ``scan_in`` and ``scan_out`` must be 16 bits wide.
   * - SPEF
     - ``violane_rfr.spef``, with ``_ss``, ``_tt`` and ``_ff`` links
     - ``handoff-spef``
     - Parasitics of the routed block from the flow's extraction. The header must name the design.
   * - SDC
     - ``violane_rfr_func_ss.sdc`` and so on, for ``func`` and ``shift`` at each corner
     - ``handoff-sdc``, ``handoff-sdc-ss``, ``-tt``, ``-ff``
     - The block's constraints with the port budgets counted from the clock port, and no path or
       helper of the build machine. Each file names the reference register of each clock and its
       arrival.

The kit's extraction rules hold one set of wire parasitics, so the one SPEF serves all three corners.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads its corner alone, because with several corners
loaded every model would get the slow clock-to-output, which hides hold misses at the top. The models
are written from the functional constraints without ``set_driving_cell``, so that no arc counts the
driver of the clock port. They leave out path exceptions that name ``-to`` or ``-through``, so the
clock crossing bounds are missing from them.

The setup and hold checks of a model already hold the block's 5% derate, while its delay arcs hold
none. The top must therefore derate the model's cell delays as it does any other cell's, and must not
derate its checks. Each output has two arcs from its clock, an early and a late one, and a timer
takes the smaller for hold and the larger for setup.

The SRAM macros have a typical view only, which every corner's model uses, so any arc through a macro
is an estimate at SS and FF. The minimum periods follow the block's worst internal paths on the
hand-off parasitics, which come from the flow's extraction. Sign-off extracts its own, and the last
table compares the two.

.. include:: integration/model.rst

View check
~~~~~~~~~~

``make handoff-check`` times each corner's model in a shell that holds the block once, by its abstract
and its model, and the routed block itself with its own parasitics, both with that corner's hand-off
functional constraints. It compares the worst setup and hold slack at a sample of ports of every
interface: control bits, a stride through each bus and the most loaded pin of each interface. A port
may read at most 5 ps apart in the two, the hold margin that the layout keeps for flat timing at the
top. The same ports are also timed with the block's own constraints, and the hand-off constraints may
read none of them looser. ``make handoff-bad`` shows the check missing on a model that the top
derates twice, and the LEF and pin checks missing on edited copies of their inputs.

The table gives the largest difference of each interface, the model's slack less the routed block's,
in ps.

.. include:: integration/views.rst

The model stands for each port's wire by one pin capacitance, which the top's driver sees at once.
Where the first cell of a port sits far from its pin, the model therefore reads setup worse and hold
better than the routed block does, which is why the most loaded pin of each interface is sampled.

Moved pins
----------

.. include:: integration/moved_pins.rst

Regenerating
------------

The tables of this note are written by one command from a routed build folder and a sign-off run
folder, here for a run named r13::

    make integration-tables BUILD_DIR=build/violane_rfr SIGNOFF_RUN=build/signoff/violane_rfr_1ghz INTEGRATION_RUN=r13

It builds the hand-off views, reruns the clock, hop and through-bus measurements and the view check,
and writes the run's name into every table. A measurement or check that misses still gives its table,
with the miss in it. The generated files are then committed with this note.
