Run signoff-3: the whole sign-off on base-4's routed database, without the ECO
===========================================================================

Base-4's ECO stage had not reached a routed database (runs/eco_route.rst), so we ran the final stage
and the whole sign-off on the route stage's own database, to see every check on base-4 before any ECO.
This run did not come from ``make``: the route stage's ``5_3_fillcell.odb`` and ``5_1_grt.sdc`` were
copied by hand into a flow variant ``base_route`` as its ``5_route.odb`` and ``5_route.sdc``, and the
stock final stage (``do-finish do-gds``, with ``flow/final_start.tcl`` and its hot-spot step
``flow/mesh_top.tcl`` at commit 09c491f) ran there. The feed points came from that final database
(``flow/bumps.py``), and are the committed ones. Then::

    signoff run signoff/galah_cabac.toml --out build/signoff_route -j 10 -D variant=base_route

It took 50 minutes and ended::

    SIGNOFF FAIL galah_cabac (not signed off): 18 passed; failed: rtl, power, ir, drc, lvs, parasitics;
    open: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    faults
    figures: bench_cycles_per_mb=370 synth_cells=84474 die_area_um2=40978 core_area_um2=39213
    cell_area_um2=12932 wire_length_um=6.2252e+05 power_mw=60.465 setup_slack_ns=-0.010145
    hold_slack_ns=-0.010865

The six failures are pending rows of signoff-2 under which nothing fails any more: each of those
checks passed all of its own items. The rows are removed.

Passed
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - figure
   * - lvs, parasitics
     - 0 shorts, 0 of 90,993 nets open, the GDS holds every wire and cell of the database; 0 of 90,991
       loaded nets without parasitics at each corner. Base-3 had 109 shorts and 64 such nets
   * - drc
     - no marker outside the rules that stock blocks break too (107,820 of those, not judged), in the 85
       of 425 windows that the deck ran on
   * - rtl
     - 340 of 340 outputs and 13,711 of 13,720 registers' next states proved equal to the RTL, with
       ``scan_en = 0``; the other 9 registers (``u_dequant.a_dc_half[35]``,
       ``u_predictor.g_edge[11].value[4]`` and 7 more) rest on 64 random runs of 20,000 cycles without
       a difference, which the check accepts but which is not a proof. Base-3 left 3,801 registers
       unproved
   * - power
     - 60.46 mW on the virus at TT, of which 47.92 mW in the macros
   * - ir
     - VDD 2.02% (14.1 mV) and VSS 1.63% (11.4 mV), both at ``u_ctx_bank0`` (limit 2.4%)
   * - gatesim
     - 24 runs on the synthesized and the layout netlist, the BIST run among them
   * - mutants
     - 100% (control 95%, the same survivor 95 in ``rtl/context_store.sv``)

The rest passed as in signoff-2: lock, design, bench, coverage, size, equiv, structure, crossings,
placement, macros, grid, goals, corners, sdc, constrained and exceptions.

The project's own checks ran on the same final database: the four-state simulation of the final
netlist passed (``FOURSTATE PASS 332 core and 414 fab cycles``), so did the scan shift through all 16
chains (``SCAN PASS 16 chains of 846 to 847 flops, 13551 scan flops``) and the SLVT share (4.9% of
90,332 cells). The IR maps of this run are ``runs/ir_after_VDD.png`` and ``runs/ir_after_VSS.png``.

Misses
------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - the tool's line
     - cause
   * - routing
     - ``rules/Metal_Spacing/M4: 1 ... coef_buf0_rdata[0] and inst:u_coef_buf1.u_macro at 131.728
       85.800 um``
     - the route stage's last marker, which its iterations 6 to 63 did not clear
   * - slack
     - ``setup/func/SS: -0.010145 ns, u_parser.inflight_q ... to u_engine.context_q[43]; 7 of 28586
       endpoints``; ``hold/func/FF: -0.010865 ns, u_contexts.init_scaled[29] to
       u_ctx_bank1.u_macro/wdata_in[22]; 91 of 28565``; ``hold/func/SS: -0.0045 ns, out_ready to
       u_output.skid_valid``; ``output_hold/shift/FF: -0.002306 ns ... to scan_out[6]``
     - the misses that the ECO stage repairs; the flow's own extraction read the same setup and FF
       hold figures
   * - clocks
     - ``slew/func/TT: 103.04 ps (at most 60), u_parser.cbw_we/CLK; 19 of 13556 pins over``
     - ``clknet_2_3__leaf_core_clk_regs``, a trunk net of the register tree across 86 by 68 um,
       drives one flop, one lockup latch and one macro's clock buffer besides its seven leaf buffers
   * - electrical
     - ``slew/func/SS: 11 pins over; worst _148711_/A 0.4013 ns (at most 0.32)``
     - the misses that the ECO stage repairs
   * - record
     - no row in runs/signoff.csv
     - follows a clean sign-off
