r16: clean-checkout sign-off of main after the area recovery fell back to release 2.0
=====================================================================================

None of run r15's layouts met 1.000 ns, so main keeps release 2.0's design: the sources,
``signoff/pending`` and ``runs/signoff.csv`` are exactly those of commit 9dfa2c4. Main adds only
run records, the table of runs, documents and two measurement scripts that no build step runs
(``scripts/area_table.py``, ``scripts/clock_arrivals.tcl``). Run r16 is ``make signoff`` on a clean
checkout of commit 4eca16e (the first commit after 9dfa2c4, whose sources equal main's) with an
empty build folder and the project tree's lock in place. It rebuilt synthesis and the whole layout,
ran the whole sign-off and every own check, and took 66 minutes.

Verdict
-------

::

    SIGNOFF PASS violane_rfr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    open, listed in signoff/pending:
    measure-util

``make signoff`` exited 0. The record check passed 41 of 41 figures against the committed
``runs/signoff.csv`` of release 2.0. Every own check passed but ``make measure-util``, which misses
on the starting utilization as before and which ``signoff/pending`` lists, so the Makefile counts it
as open::

    starting utilization            53.1%       52% +-1     MISS
    final utilization               55.9%            -        -
    cells 15957 um2, macros 15449 um2, growth since floorplan 2.8 points

This is run r13's verdict again, with the record compared instead of written.

Figures
-------

All equal run r13's: setup +1.6 ps (func SS), hold +10.1 ps (FF, both modes), shift setup +125.7 ps,
power 131.7 mW, IR drop VDD 1.67%, sign-off clock skew 28.1 ps, clock spread 34.2 ps at SS and
24.9 ps at FF (``make measure-clock``), SLVT 8.8% of 101,739 cells, walks 1000 per kcycle (one-frame
498), forgotten ranges 0, STAB_CMD wait 4 cycles. The rtl check again leaves 3 of 67,478 compare
points (``u_frame.kills_waiting[1:3]``) to 20,000 random cycles; the layout and the RTL are those of
release 2.0, so nothing changed there.
