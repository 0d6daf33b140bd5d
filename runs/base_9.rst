Runs base-9, eco-21 and signoff-18: the RTL of the three fault fixes through the flow
=====================================================================================

The RTL of commits 73bee64 and 62a7ac0 (the capture register of the residual path and the engine's
look-ahead, ``runs/rtl_faults_1.rst``) ran through release 1.2's flow from an empty build folder on a
new machine of the same kind, with ``make signoff SIGNOFF_FLAGS=--record`` and the Makefile's thread
counts. The flow's files were those of release 1.2 until the final stage, which changed twice on the
way (below). A CI run (``.ci/run`` on a fresh clone, eight threads) ran beside the clock tree and
global route stages, and nothing else ran during detailed routing and the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base-9 and eco-21
     - release 1.2 (signoff-16)
   * - synthesis
     - 3.8 min; 88,292 cells
     - 2.7 min; 84,474 cells
   * - floorplan and scan swap
     - 2.2 min; starting utilization 52.92%
     - 1.7 min; 52.01%
   * - placement
     - 11.1 min
     - 9.0 min
   * - clock tree and repair
     - 8.2 min; SS setup -0.1 ps, FF hold +1.9 ps, 41 hold buffers
     - 8.3 min
   * - global route and repair
     - 36.7 min; before repair SS -85.0 ps (the parser's request registers, now also read by the
       look-ahead ports), after it -14.1 ps (TNS -22.0 ps), FF hold +5.9 ps, 3,365 hold buffers
     - 32.7 min; 3,714 hold buffers
   * - detailed route
     - 68.6 min, 39.1 GB; markers 25,383, 2,505, 1,116, 12, 2, 2 and 0
     - 56.3 min; 23,804, 2,391, 1,141, 28, 1, 1 and 0
   * - ECO
     - 49.4 min, 41.4 GB; router call 40.0 min (iteration 0 about 17 min, iteration 1 20.3 min);
       markers 403, 4 and 0
     - 38.0 min; 71, 5 and 0
   * - final stage and GDS
     - 9.3 min with the threshold swaps
     - 5.7 min

Stage times come from ``flow/stage_times.py`` on the build folder's logs. The global route's repair
ended 14.1 ps short of setup because its hold repair, run after setup, took the margin back; the routed
extraction before the ECO read -5.9 ps (TNS -8.0 ps), FF hold +2.8 ps and 35 slew violations.

The ECO's buffer and the setup swaps
-------------------------------------

The ECO repaired on the routed extraction as in release 1.2: 3 slew buffers, 36 threshold swaps, 25
hold buffers, 55 nets rerouted, no clock buffer. It read SS setup +6.4 ps after its repair, and
-64.5 ps (TNS -1,453.8 ps) on the extraction after its router call::

    [INFO FLW-0930] eco-repaired slow: setup WNS 6.4 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
    [INFO FLW-0930] eco-after slow: setup WNS -64.5 ps TNS -1453.8 ps, hold WNS 16.0 ps TNS 0.0 ps
    [INFO FLW-0940] eco-after: 20 slew and 0 capacitance violations

Every failing endpoint was a bit of ``u_engine.context_q``, behind the buffer tree of
``u_contexts.ahead_way``, the register that selects the current cache set for the two look-ahead ports.
One of the ECO's slew buffers, ``wire23587`` (``BUFx8``), went in on that tree, and the repair timed its
new net with no wire load (EST-0027). Routed, it drives 80 loads and 70.2 fF, and the next buffer
(``place15135``, 58 loads) took 188.8 ps::

    80   70.2  120.6   37.8  698.1 ^ wire23587/Y (BUFx8_ASAP7_75t_L)
    58   49.5  119.6  188.8  887.0 ^ place15135/Y (BUFx5_ASAP7_75t_SL)
                                      -64.5   slack (VIOLATED)

A threshold swap keeps a cell's footprint, pins and wires, so the final stage now repairs setup with
swaps alone. The first version (commit 89d364a) ran ``repair_timing -sequence vt_swap`` inside the final
report's session. The resizer swaps cells only in the global router's incremental mode, and that mode
took the wires off every net of the 18 swapped cells; sign-off then failed ``parasitics`` and ``lvs``
on 54 open nets (``_001663_ (_136727_/A on M1 at 79.947 24.650 um does not reach _126331_/A)`` and 53
more), and that sign-off run was stopped. Commit 9053099 chooses the swaps in a plain session on the
ECO's database, which it does not write, and applies the list with ``swapMaster`` in the final stage::

    [INFO FLW-0973] 18 threshold swaps for setup
    [INFO FLW-0930] final-swapped slow: setup WNS 6.4 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
    [INFO FLW-0930] final-swapped fast: setup WNS 390.2 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps

``6_final.odb`` then has no signal net without wires, as ``5_route.odb``.

A third start of ``make signoff`` was stopped as well: ``make images``, started while that run was still
writing the GDS, found the GDS older than the final stage's input hash and built the final stage again
beside it, so both wrote the final files. The GDS was then removed and ``make signoff`` built the final
stage alone before signoff-18.

Sign-off
--------

Signoff-18 is the sign-off part of ``make signoff SIGNOFF_FLAGS=--record`` on that database. Every
check that had reported when these notes were written passed apart from ``electrical``::

    FAIL  electrical   9 of 13 items passed, 339 s
            fail slew/func/SS: 9 pins over; worst _129315_/A 0.3235 ns (at most 0.32), _129330_/A 0.3233 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _129315_/A 0.3312 ns (at most 0.32), _129330_/A 0.3311 ns (at most 0.32)

Passed: lock, placement, size, structure, grid, design, crossings, bench (16 of 16, sustained 358
cycles per MB), coverage, parasitics, slack (36 of 36), corners, lvs (7 of 7), equiv, power, macros,
ir (VDD 1.74%, 12.2 mV; VSS 1.27%, 8.9 mV), exceptions, constrained, clocks (16 of 16), sdc, gatesim
(24 of 24, with the macro models that do not hold their output), routing, drc and mutants (the one
survivor ``want_cached``). The last to report were rtl (7 of 7; 7 of 42,692 compare points rest on 20,000 random
cycles) and goals (2 of 2, ``bench_cycles_per_mb`` 358). The run ended::

    SIGNOFF FAIL galah_cabac (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 18 figures to ``runs/signoff.csv`` (SS setup 6.379 ps, hold 8.082 ps, 61.95 mW at the
virus against release 1.2's 60.40, cell area 13,634.3 um2, wire length 677,936 um). That file keeps
release 1.2's row, which a release run compares, so the candidate's row is not committed.

Every failing pin is a load of ``net23586``, which ``wire23587`` drives. In an own session on the final
database with the SS libraries, a swap of that buffer to ``BUFx8_ASAP7_75t_SL`` brought the SS pins to
0.3140 ns (0 over) but left 14 pins over at FF (0.3283 ns), so the net needs a larger buffer or a
split, and a reroute. That has not been run; the item stands in ``signoff/pending``. The project's own
checks that ``make signoff`` runs after sign-off (four-state, scan shift, SLVT share, floorplan check,
IR maps, power comparison, bad inputs) ran in part before the run was stopped to land the work: the
four-state runs on the RTL and the final netlist passed (``FOURSTATE PASS 332 core and 414 fab cycles,
5 stream words``, each), the scan shift passed (``SCAN PASS 16 chains of 851 to 851 flops, 13616 scan
flops``), the SLVT share passed (``SLVT share 5.5% of 97530 cells``), and the floorplan and scan check
passed on the placed and the final database (12 passed, 0 failed). The IR maps, the IR check without
the hot-spot section, the power comparison with the sustained run and the bad inputs were not run for
this database.

Eco-22, power-1 and signoff-19: the slew buffer among its loads
----------------------------------------------------------------

In an own session on the final database and sign-off's FF extraction, the loads of ``net23586`` saw
17 ps of slew at ``wire23587/Y`` and up to 324 ps at their pins, 108 ps of wire delay: the buffer stood
at (74.3, 41.3) um, 1.0 fF of wire from its driver ``place15136`` (``BUFx10``), and its 80 loads lay
in x 67.1 to 86.0 um and y 16.2 to 41.3 um, most below y = 26 um. The repair had put the buffer next to
the driver, which left the whole routed wire on the new net, where it sees no wire load (EST-0027).
A larger buffer there would not shorten that wire.

Commit 5a210f3 makes the ECO move each buffer that repair_design adds, and that drives more than one
load, to the centre of its loads' cells before legalization (``flow/eco.tcl``, message FLW-0987). The
ECO stage ran again on base-9's routed database (run eco-22, 45.7 min: extraction 0.8, repair and
router call 42.9, end 2.0; router call 39.8 min, markers 415, 8 and 0; the clean run below had its
placement and global route on eight threads beside it)::

    [INFO FLW-0987] eco: buffer wire23587 (BUFx8_ASAP7_75t_L, 80 loads) moved 18.1 um to the centre of its loads
    [INFO FLW-0930] eco-after slow: setup WNS 6.5 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
    [INFO FLW-0930] eco-after fast: setup WNS 390.2 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps
    [INFO FLW-0940] eco-after: 0 slew and 0 capacitance violations

The final stage's setup step found no violation and made no swap (``FLW-0973 0 threshold swaps for
setup``). Sign-off on that database (signoff-19, ``signoff run`` without ``--record``, 24 minutes on
eight threads) passed 27 checks with 6 not applicable and failed two::

    FAIL  electrical   13 of 14 items passed, 236 s
            fail pending/slew/*: nothing fails under the pending row galah_cabac:electrical:slew/*: remove the row
    FAIL  record       13 of 20 items passed, 0 s
            fail wire_length_um: 6.7795e+05, recorded as 6.3395e+05 (within 1.27e+04)

Every slew and capacitance item passed (worst slew 0.3056 ns at SS, 0.3051 ns at FF); the record
compares against release 1.2's row. Setup +6.5 ps at SS, hold +8.1 ps at FF, +16.5 at SS, +13.7 at TT;
clock slew 44.3 ps; IR VDD 1.74% (12.2 mV), VSS 1.27% (8.9 mV); 61.95 mW at the virus; gatesim 24 of 24;
rtl 7 of 7 (7 of 42,692 compare points on 20,000 random cycles); mutants 30 of 30 and 19 of 20. The
pending row is removed at commit 56975fb.

Before eco-22's final database existed, sign-off's power check alone ran with the sustained run as its
workload on eco-21's final database with its 18 swaps (run power-1, ``signoff run --only power -D
power_run=sustained``, 9 minutes): 60.76 mW, which the virus's 61.95 mW on the same database exceeds
1.020 times (release 1.2: 1.030 on the former, shorter sustained stream). The comparison on eco-22's
database belongs to the clean run.
