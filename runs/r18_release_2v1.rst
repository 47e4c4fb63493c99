r18: release 2.1, sign-off of the cell-choice layout at 1.000 ns
================================================================

Run r18 signs off the layout of run r17's best attempt as release 2.1: release 2.0's RTL and
function, synthesized with the kit's small inverting gates (drive 0.5 and up, at most two
transistors in series), with the send skid and requeue port gates, the send pending table and the
requeue port registers held near their pins during global placement, and a setup pass in the
routed repair. Nothing else of release 2.0 changed: RTL, constraints, outline, macros, pins, grid,
clock plan, configuration and locked limits.

Runs
----

* ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a62cd27 with an empty build
  folder, 70 minutes: ``SIGNOFF PASS violane_rfr_1ghz: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record`` (39 figures written to ``runs/signoff.csv``), every own check passing,
  exit 0. The layout is the one of run r17 (its final DEF is byte for byte the same as the rebuild
  of commit 86f5b5c there). ``runs/signoff.csv`` was committed from it (commit 4732444).
* ``signoff run signoff/violane_rfr_1ghz.toml --release`` with its own ``--out`` on the same
  checkout at commit 4732444, which holds the renewed CSV, so that its record check compares the
  layout against it: ``SIGNOFF PASS violane_rfr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
  (record 41 of 41 against the renewed CSV), 61 minutes.
* CI (``.ci/run`` with an empty HOME) on a clean clone of commit a62cd27: 10 passed, 0 failed, 10
  minutes; the log prints the floorplan report's 51.3% and the 53.2% case's miss.

The own checks of the record run, as they printed:

* floorplan check: ``PASS starting utilization in the floorplan report: 51.3%``, with 52% +-1 as in
  ``make measure-util``, which reads ``starting utilization 51.3% 52% +-1 pass``, final utilization
  55.6%; ``make measure-bad`` misses on the 53.2% case.
* ``make check-pins``: 1617 pins against the 1.0 table, no pin moved.
* SLVT 8,601 of 102,168 cells, 8.4% (limit 32%).
* scan shift: all 16 chains with no mismatch.
* clock spread at SS 32.0 ps (364.0 to 396.0 ps over 21,639 ``clk`` pins), at FF 24.3 ps.
* hop: worst setup segment +99.4 ps at SS (edge 1 to 2), worst hold +18.4 ps at FF (edge 5 to 6;
  +19.8 ps at edge 2 to 3, an estimate on the typical-only SRAM view).
* through bus: setup +77.3 ps at SS (south station to south pin), hold +10.0 ps at FF (north pin to
  north station); all 585, 585 and 577 endpoints pass.
* hand-off views and the view check pass.

Figures against release 2.0
---------------------------

Sign-off figures, functional mode; release 2.0's from run r13.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.0
   * - Starting utilization, with taps
     - 51.3% (13,357 um2 of cells)
     - 53.1% (14,382 um2)
   * - Setup at SS
     - +7.9 ps, ``snd_valid`` to ``u_ctrl.u_send.g_skid[2].u_gate.u_icg/ENA``
     - +1.6 ps, ``snd_valid`` to a send skid gate
   * - Hold at FF
     - +7.5 ps, ``dma_n_data[1]`` to ``u_thru.g_lane[0].north_data[1]``
     - +10.1 ps
   * - Shift setup at SS
     - +208.3 ps
     - +125.7 ps
   * - Function power (test workload, seed 1, TT)
     - 132.1 mW: clock tree 8.5, flops 20.0, logic 8.4, macros 95.2
     - 131.7 mW: 8.1, 20.0, 8.3, 95.2
   * - Static IR drop
     - VDD 1.61%, VSS 1.38%
     - VDD 1.67%, VSS 1.30%
   * - Routed cell area without taps
     - 15,469 um2, 102,168 placed cells
     - 15,626 um2
   * - Wire length
     - 1.363 m
     - 1.344 m
   * - Clock spread at SS, FF (own measurement); sign-off's skew figure
     - 32.0, 24.3 ps; 30.3 ps
     - 34.2, 24.9 ps; 28.1 ps
   * - Walks per kcycle; forgotten ranges; STAB_CMD wait
     - 1000; 0; 4
     - 1000; 0; 4

The netlist is smaller by 1,025 um2 at floorplan, the layout by 157 um2 after routing: the repair
sized up more of the small gates than it had to of 2.0's cells. Power rose by 0.4 mW with 1.4% more
wire; the logic's own figure barely moved.

Area at floorplan by unit (``scripts/area_table.py`` on the floorplan netlist, against release 2.0's):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share
     - Release 2.0 (um2)
     - Less (um2)
   * - stream table
     - 20,682
     - 3,294.5
     - 24.7%
     - 3,717.6
     - 423.1
   * - banks (free lists, prefetch queues)
     - 12,927
     - 2,156.8
     - 16.1%
     - 2,278.9
     - 122.1
   * - packet map
     - 7,959
     - 1,212.9
     - 9.1%
     - 1,328.1
     - 115.2
   * - walkers
     - 7,712
     - 1,201.6
     - 9.0%
     - 1,266.1
     - 64.5
   * - crossbar
     - 7,127
     - 977.3
     - 7.3%
     - 1,097.9
     - 120.6
   * - send
     - 4,924
     - 748.7
     - 5.6%
     - 803.1
     - 54.4
   * - requeue
     - 3,106
     - 656.0
     - 4.9%
     - 686.7
     - 30.7
   * - reclaim
     - 3,131
     - 594.8
     - 4.5%
     - 630.2
     - 35.4
   * - CSR
     - 3,353
     - 466.4
     - 3.5%
     - 486.5
     - 20.1
   * - through-bus stations
     - 1,747
     - 450.1
     - 3.4%
     - 450.1
     - 0.0
   * - decision stage (events)
     - 3,667
     - 438.2
     - 3.3%
     - 440.3
     - 2.1
   * - taps
     - 11,362
     - 331.3
     - 2.5%
     - 331.3
     - 0.0
   * - dedup
     - 1,886
     - 319.1
     - 2.4%
     - 336.8
     - 17.8
   * - bank write ports
     - 709
     - 210.7
     - 1.6%
     - 210.6
     - -0.1
   * - merge
     - 928
     - 124.5
     - 0.9%
     - 131.3
     - 6.8
   * - unread
     - 1,910
     - 120.1
     - 0.9%
     - 127.2
     - 7.2
   * - frame control
     - 292
     - 31.1
     - 0.2%
     - 35.7
     - 4.6
   * - walk control
     - 63
     - 10.7
     - 0.1%
     - 11.7
     - 0.9
   * - initialisation
     - 53
     - 6.9
     - 0.1%
     - 6.9
     - 0.1
   * - reset synchronisers
     - 15
     - 3.6
     - 0.0%
     - 3.7
     - 0.1
   * - scan ports
     - 16
     - 1.2
     - 0.0%
     - 1.2
     - 0.0

By kind: read multiplexers 1,652.1 um2 (449.9 less), register output inverters 302.4 (297.3 less),
hold multiplexers 942.7 (153.3 less), other logic 1,922.9 (119.9 less), buffers and inverters 273.5
(5.1 less); registers (7,909.9), clock gates (21.8) and taps (331.3) are unchanged. The register
groups are release 2.0's (run r14), since the RTL and the register policy are the same.

Worst paths
-----------

Sign-off's worst setup is the first row below, and its worst hold at FF is ``dma_n_data[1]`` into
the north through-bus station (+7.5 ps). The lists come from the project's own timer session
(``scripts/time_layout.tcl`` on sign-off's extraction, both corners loaded), which reads setup 9.8
ps worse than sign-off on this layout and 4.6 ps better on release 2.0's:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS (own session)
     - Slack (ps)
   * - 2.1
     - ``snd_valid`` to ``u_ctrl.u_send.g_skid[2].u_gate.u_icg/ENA``
     - -1.90
   * - 2.1
     - ``snd_valid`` to ``u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA``
     - -0.03
   * - 2.1
     - ``snd_valid`` to ``u_ctrl.u_send.g_skid[0].u_gate.u_icg/ENA``
     - +2.72
   * - 2.0
     - ``snd_valid`` to ``u_ctrl.u_send.g_skid[1].u_gate.u_icg/ENA``
     - +6.17
   * - 2.0
     - ``u_ctrl.u_reclaim.adv_count[0]`` to ``u_ctrl.u_reclaim.reads_out[2]``
     - +6.96
   * - 2.0
     - ``rq_ready`` to ``u_frame.u_requeue.u_port_gate.u_icg/ENA``
     - +8.23

.. list-table::
   :header-rows: 1

   * - Release
     - Hold at FF (own session)
     - Slack (ps)
   * - 2.1
     - ``u_walk.g_bank[2].u_bank.rcl_entry[5]`` to ``splice_added[1]/SI``
     - +11.75
   * - 2.1
     - ``u_thru.g_lane[4].south_data[53]`` to ``south_data[42]/SI``
     - +11.94
   * - 2.1
     - ``u_walk.g_bank[7].u_bank.rcl_entry[49]`` to ``rcl_entry[51]/SI``
     - +12.19
   * - 2.0
     - ``u_ctrl.u_send.fc[39]`` to ``u_frame.u_stab.fc_c[53]/SI``
     - +10.13
   * - 2.0
     - ``u_ctrl.u_send.prev_desc[66]`` to ``prev_desc[78]/SI``
     - +10.62
   * - 2.0
     - ``u_walk.g_bank[7].u_bank.rcl_entry[52]`` to ``u_walk.g_bank[4].u_bank.head_pending/SI``
     - +10.87

Endpoints under 15 ps of setup in the own session: 2.1 has 7 (send port input 3, worst -1.9 ps;
requeue port input 4, worst +4.7 ps), 2.0 had 8 (send port input 2 at +6.2 ps, control 2, requeue
port input 4). The class of port inputs into the send skid and requeue port gate enables, which
closes 2.0 by +1.6 ps at sign-off, closes 2.1 by +7.9 ps; the gates added by synthesis in run r15
are not in 2.1, so no new gate enable starts at a port.

Points of the release 2.0 review
--------------------------------

* The ECO stage's move of stacked macro clock buffers acts on 2.1's layout: it moved 7 buffers
  (``macro_clock_buffer_1``, 3, 7, 9, 11, 13 and 17) 2.16 um towards their macro pins. The VDD drop
  after it is 1.61% at sign-off; the drop before it was not measured on this layout.
* Clock spread: 32.0 ps at SS and 24.3 ps at FF (2.0: 34.2 and 24.9 ps), still over the 30 ps aim
  at SS.
* The rtl check still leaves 3 of 67,478 compare points (``u_frame.kills_waiting[1:3]``) to 64
  random runs of 20,000 cycles, as in 2.0; the RTL is the same.
* The thinnest class, ``snd_valid`` into the send skid gates: sign-off's worst +7.9 ps (2.0: +1.6
  ps); in the own session 3 endpoints under 15 ps at -1.9 ps worst (2.0: 2 at +6.2 ps).

Not changed, so not rerun apart from sign-off: the planted faults, probe mutants and mutant proofs
(no RTL changed; sign-off's faults and mutants checks pass, with survivors 30, 31 and 108 as in 2.0).
