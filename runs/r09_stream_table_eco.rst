r09: stream-table ECO on the 1.0 routed database, first attempt
================================================================

Run r09 is the first attempt at release 1.1 as a functional ECO on the routed database of run r08,
with the ECO stage of ``flow/eco1`` (commit 871647a). Its layout figures come from a 1.1 netlist
synthesized from an earlier version of ``eco/rtl.patch``, before the changes of the plan's review
(the E table of ``doc/design_review.rst``), not from the patch of commit 0300d14. A diff of the
committed patch's netlist against the routed 1.0 netlist, by simulation only, finds 2,244 changed
endpoints (941 of them walker registers, and 8 write-buffer bits in place of 1,024), 644 registers
added and 2 removed. The function figures below are those of the committed patch. The stage was run step by step with the commands of its make targets, at four
threads, in about 8 minutes (synthesis 17 s, endpoint comparison with proofs 31 s, patch 37 s,
layout 5.5 min). It did not close, and nothing of it is signed off.

Function of the patched copy, ``signoff run signoff/violane_rfr_eco1.toml --only
lock,design,bench,mutants,coverage`` (SIGNOFF PARTIAL, every check run passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 681 s
    figures: ... bench_walks_per_kcycle=1000 ... bench_stab_cmd_wait_max=5 bench_apb_core_access_wait_max=4
             bench_forgotten_ranges=0

Five mutants survived: 31 and 108 are mutants 29 and 107 of release 1.0 (the walker's, proved
equivalent by ``make proof-mutant29``, and the packet map's, argued). Survivors 24 and 28 remove the
drop of a forgotten row's parked ranges, which the retry's own drop on a trim_lost row hides unless
the side table stays full of other rows; survivor 104 keeps ``cmd_issued`` at 0, which only costs the
merge a held cycle. All three need better tests and are listed as open.

Changed endpoints (earlier patch)
---------------------------------

Both synthesized netlists were simulated on 4,096 random patterns with equal values on every register
output, port, macro output and clock-gate output, and every point that simulation found equal was
then proved by the equivalence checker, which found 1,268 more changed points. Result: 3,502 changed
endpoints, 572 registers added and 2 removed (``adv_r_entry``, ``adv_c_entry``, now wider).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Changed
   * - write buffer rows (``wb_row``)
     - 1,024
   * - walker registers (through the merge's pop)
     - 945
   * - side table starts and ends
     - 496 and 496
   * - parked advances (``retry_op``)
     - 174
   * - stream-table macro pins
     - 20
   * - merge frame clock-gate enable
     - 1

The patched database's netlist was proved equal to the 1.1 synthesized netlist at all 24,081 points
with ``scan_en`` at 0. New registers are scan flops, placed on the chain ahead of the nearest register
of their clock or clock gate.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r08, flow)
     - After the ECO
   * - Setup, SS
     - +11.5 ps
     - -90.7 ps at global route, 995 endpoints, TNS -22.7 ns
   * - Hold, FF
     - +10.05 ps
     - -43.8 ps (``retry_op[362]/D``)
   * - Router violations
     - 0
     - 388,094, the router stopped after its first pass

Worst paths before, func mode: setup ``adv_r[16]`` to ``c_low_start[15]`` +11.51, ``adv_r[21]`` to
``c_low_start[45]`` +12.35, ``adv_r[16]`` to ``c_low_start[34]`` +14.72 ps; hold ``wb_row[143]`` to
``wb_row[271]/SI`` +10.05, ``desc_q[7]`` to ``address_data[32]/SI`` +10.39, ``prev_desc[99]`` to
``bwr[82]/SI`` +11.20 ps. After the ECO the worst setup paths are the same stage-R side-table merge
paths that the parking logic widens, and the worst hold endpoint is a new parked-advance flop. The
after figures are global-route estimates, not an extraction.

Patch size, repair included: 18,937 cells added, 7,236 removed, 3,944 resized, 2,529 moved, 37,472
nets rerouted. The cone copy stops only at logic of the same structure in the database, so it copied
10,088 gates and swept 6,996. Global routing overflowed around x 215 to 250 um, y 98 to 124 um (the
stream table and dedup at the east end) and near x 130 um (the walkers' pop), and the legalizer moved
6,480 new cells up to 32 um.

Diagnosis and next attempt
--------------------------

The patch is far larger than the change. The 945 walker registers changed only because the merge's
pop gained ``&& !hold``, and the write buffer and side table endpoints only through their write
enables, yet each endpoint's whole cone was copied. The next attempt rectifies at the changed nets
(keep each database gate whose 1.1 counterpart has the same function and recurse into the input that
differs, so the walkers need one gate on the pop net), places new cells by incremental global
placement with the 1.0 cells fixed, repairs only the new logic on global-route parasitics, and finds
why the router stopped after one pass. Its log shows 1,078 nets carried over from wires that the
incremental global route had taken off (DRT-9862), a global-route overflow of about 41,000 at worst
248% near (228, 79) um, and a first pass of 568,453 violations, mostly shorts on M2 to M7, so stale
wires come on top of real crowding from the copied gates.
If the stream-table area still overflows, the fix needs whitespace there, which the frozen outline
does not give. The fix is not shrunk to fit.
