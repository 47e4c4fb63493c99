r23: sustained walk rate for five to eight walkers
==================================================

NUM_WALKERS is accepted from five to eight, and the interface's rates table gave seven alone. ``make
bench-walkers`` builds the bench four times, each copy with its walker count passed to the block, and
runs the workload test (seed 1) on the repaired RTL of run r22. Every run passed.

.. list-table::
   :header-rows: 1

   * - Walkers
     - Walk rate (per kcycle)
     - Bound (walkers / 6)
     - Send-fed window
     - Backlogged window
   * - 5
     - 794
     - 833
     - 788
     - 773
   * - 6
     - 955
     - 1000
     - 942
     - 925
   * - 7
     - 1000
     - 1000
     - 979
     - 981
   * - 8
     - 1000
     - 1000
     - 979
     - 981

The walk rate is the sustained window's ``FIGURE walks_per_kcycle``. With five and six walkers bank
conflicts and list changes take about 40 to 45 descriptors per kcycle of the bound, which seven
walkers cover. Eight walkers add nothing on this workload. The one-frame rate of the rates test stays
498 per kcycle, since every lost packet takes two events of the decision stage.
