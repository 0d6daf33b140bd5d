Power virus tuning
==================

The virus follows the requirements' recipe: 8x8 blocks with large levels whose Exp-Golomb suffixes
make them bypass-heavy, intra modes that change from block to block, and random DMA data every
cycle. With many levels coded, parsing dominates and reconstruction idles (design review R12), so the
share of coded blocks, the levels per coded block and the chroma DC levels are generator options,
tuned until both units are busy. Each row is one generation (``model/gen_cases.py`` with the options
shown) and one bench run ``+test=virus`` on the RTL; the shares are the bench's, measured between the
two activity answers.

.. list-table::
   :header-rows: 1

   * - options
     - context bins per MB (model)
     - bypass bins per MB (model)
     - engine busy
     - reconstruction busy
   * - share 0.25, 8 levels, 8 chroma DC levels (first default)
     - not recorded
     - not recorded
     - 69.7%
     - 23.8%
   * - share 0.25, 3 levels, 8 chroma DC levels
     - 215
     - 70
     - 66.1%
     - 28.9%
   * - share 0.5, 2 levels, 8 chroma DC levels
     - 258
     - 87
     - 65.7%
     - 24.1%
   * - share 0.25, 4 levels, 1 chroma DC level (chosen)
     - 127
     - 58
     - 61.0%
     - 40.5%
   * - share 0.15, 4 levels, no chroma DC level
     - 103
     - 52
     - 55.4%
     - 43.3%

The chroma DC levels, not the 8x8 levels, held reconstruction back: sixteen chroma DC levels a MB cost
more context bins than a quarter of the 8x8 blocks with large levels. We kept a quarter of the 8x8
blocks coded with four levels of up to 1,000 and one chroma DC level per component. Reconstruction
stays below half busy because parsing an MB still takes about 300 cycles: a decision on a new context
costs the engine two cycles.

The requirement that the virus draws more power than the sustained run is checked only when sign-off's
power has been computed for both runs on one routed database; the section below has that figure.

Virus against the sustained run
-------------------------------

Sign-off's power check ran both workloads on base-4's route-stage database (variant ``base_route``,
the database of ``runs/signoff_3.rst``), the virus in signoff-3 and the sustained run with ``make
power-sustained``. The bench drives the DMA bus with new data every cycle only in the virus; every
other run holds each word for two cycles. ``flow/power_compare.py`` read::

    POWER virus 60.465 mW over 9499 ns (build/signoff_route/report.json)
    POWER sustained 58.739 mW over 14792 ns (build/signoff_power/sustained/report.json)
    POWER PASS virus draws 1.029 times the sustained power

.. list-table::
   :header-rows: 1

   * - mW at TT
     - virus
     - sustained
   * - total
     - 60.47
     - 58.74
   * - macros (Liberty and the specification's analysis power)
     - 47.92
     - 47.92
   * - standard cells
     - 12.54
     - 10.82
   * - of it, switching
     - 5.29
     - 4.31

The macros' share is the same in both runs, since most of it is their clock pins' internal power and
the fixed analysis power that sign-off adds, so the standard cells carry the whole difference: the
virus draws 16% more there.

On the ECO's database of eco-10, signoff-4's power check read the virus at 60.51 mW at TT (signoff-3:
60.47 mW); the sustained run was not run again on that database, so the comparison above stays the one
of base-4's route-stage database.

On the closing database
-----------------------

Signoff-6 ran the whole sign-off on the final database of eco-16 (flow of commit 635a071), with the
virus as its power workload, and ``make power-sustained`` ran the sustained stream through sign-off's
power check on the same database. ``flow/power_compare.py`` read::

    POWER virus 60.591 mW over 9499 ns (build/signoff/galah_cabac/report.json)
    POWER sustained 58.855 mW over 14792 ns (build/signoff_power/sustained/report.json)
    POWER PASS virus draws 1.029 times the sustained power

.. list-table::
   :header-rows: 1

   * - mW at TT (signoff-6)
     - virus
     - sustained
   * - total
     - 60.59
     - 58.86
   * - macros (Liberty and the specification's analysis power)
     - 47.92
     - 47.92
   * - switching
     - 5.31
     - 4.32
   * - combinational cells
     - 4.69
     - 3.67
   * - sequential cells
     - 3.64
     - 3.06
   * - clock network
     - 4.34
     - 4.20
   * - leakage
     - 1.46
     - 1.46

The virus's activity is sign-off's simulation of the final netlist with the virus stream
(``tests/cases``), counted over 1,334 to 10,833 ns. Sign-off writes it as ``activity/activity.tcl``
in its run folder, and ``make activity`` runs the power check alone to write it. The busy shares above are from the RTL bench; the netlist runs of both
streams passed in sign-off's gate-level simulation.
