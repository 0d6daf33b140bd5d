Runs signoff-6 and signoff-7: the whole sign-off of eco-16's final database
===========================================================================

Eco-16 (``runs/eco_route.rst``) wrote a routed database with no router marker: its second pass ended
with the clean-up call, which found 2,177 markers beside held wires and cleared them in three marker
steps. ``make final`` then built the final database and GDS in 6 minutes.

Signoff-6 was the whole sign-off run on that database, with ``--record``, beside the project's own
checks, ``make ir-before`` and ``make power-sustained``::

    signoff run signoff/galah_cabac.toml --out build/signoff/galah_cabac -j 9 -D variant=base --record

It took 22 minutes and ended ``SIGNOFF FAIL galah_cabac (not signed off): 25 passed; failed: routing,
drc, clocks, record``. Each of the four failed only on its item ``pending/*``: nothing failed under
the pending row any more, and sign-off asks for such a row to be removed. Every other item of the four
passed. Because the run failed, its record row was deleted from ``runs/signoff.csv``; the four rows
left ``signoff/pending``, and signoff-7 repeated the whole run through ``make signoff
SIGNOFF_FLAGS=--record`` (below).

.. list-table:: Signoff-6, the checks that had failed before
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure
   * - routing
     - pass
     - 0 rule violations, 0 shorts, 0 of 92,866 signal nets open, nothing above M7 (signoff-5: 329
       markers)
   * - drc
     - pass
     - the deck's 258 rules on 85 of the die's 425 windows, no marker in a judged rule; 107,609 markers
       lie in 17 rules that stock blocks break too, which sign-off does not judge (signoff-5: 93 judged
       markers); the GDS holds every wire, via, pin and cell of the database
   * - lvs
     - pass
     - 7 of 7 items, 0 shorts, 0 of 92,868 nets open, every port labelled
   * - clocks
     - pass
     - slew 54.9 ps at TT against 60 ps at ``u_transform.g_group[5].g_field[1].field_q[16]``, 0 of 13,556
       pins over (signoff-5: 75.5 ps); port skew at most 19.3 ps on ``core_clk`` (62.5 ps allowed) and
       15.6 ps on ``fab_clk`` (50 ps) in mode func

.. list-table:: Signoff-6, the other figures
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - setup, func, SS
     - +15.8 ps, ``u_predictor.g_lane[2].pick[3]`` to ``u_predictor.g_edge[2].value[8]``
   * - hold, func and shift, FF
     - +5.2 ps, ``u_dma.stage1[127]`` to ``u_dma.stage1[131]`` (SI)
   * - hold, func and shift, SS and TT
     - +10.7 ps and +11.4 ps
   * - output hold, FF
     - +27.6 ps at ``dma_out[136]``
   * - signal slew and capacitance
     - no pin over in any mode or corner; worst slew 0.314 ns at SS (0.32 ns allowed)
   * - power, virus, TT
     - 60.59 mW, 47.92 mW of it in the macros
   * - IR drop
     - VDD 2.02% (14.1 mV), VSS 1.63% (11.4 mV), both at ``u_ctx_bank0``, against 2.4%
   * - RTL against the final netlist
     - pass; 12 of 42,494 compare points rest on 20,000 random cycles, not on a proof
   * - gate-level simulation
     - all 12 bench runs on the synthesized and on the final netlist, BIST among them
   * - mutants
     - pass, one survivor (``want_cached`` in ``context_store``), as before

The project's own checks on the same final database all passed: the four-state run on the RTL and on
the final netlist (``FOURSTATE PASS 332 core and 414 fab cycles, 5 stream words``), the scan shift
through all 16 chains (``SCAN PASS 16 chains of 846 to 847 flops, 13551 scan flops``), the SLVT share
(``SLVT PASS``, 4.8% of 92,207 cells), the floorplan and scan check (11 passed, 0 failed) and the bad
inputs of ``make check-faults``. ``make ir-before`` read VDD 3.39% and VSS 2.56% without the final
stage's straps (``runs/ir_drop.rst``), and the virus drew 1.029 times the sustained run's power
(``runs/virus_tuning.rst``).

Signoff-7
---------

With the four rows gone from ``signoff/pending`` (commit a4a4ead), ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran the whole sign-off on the same database, then the
project's checks one after another. Sign-off took 20 minutes and ended::

    SIGNOFF PASS galah_cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv``, equal signoff-6's: ``setup_slack_ns=0.015823``,
``hold_slack_ns=0.005247``, ``power_mw=60.5909``, ``synth_cells=84474``, ``die_area_um2=40977.8``,
``bench_cycles_per_mb=370``, ``wire_length_um=625091``. The items of every check read as in the tables
above. Not applicable: ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block),
``frozen``, ``rebuilt`` and ``faults`` (nothing listed), and ``record``, which writes the figures
without comparing them.

What the run does not cover: the deck ran on 85 of the die's 425 windows (sign-off's choice; ``--seed``
draws others); the macros are black boxes taken as their LEF pins in DRC and LVS, and their timing and
power rest on typical-only views, so paths and power through them are estimates; 12 of 42,494 compare
points of the RTL comparison rest on random simulation.
