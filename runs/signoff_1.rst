Run signoff-1: first whole sign-off run
=======================================

The whole sign-off ran once, on base-1 (RTL at commit 0564b5f) taken to its global-routed database.
Detailed routing had not finished (see the record of route-1 and base-1), so fill, the final database
and the GDS were made from the global-routed database outside the committed flow, as the variant
``base_grt``::

    signoff run signoff/galah_cabac.toml --out build/signoff/galah_cabac -j 8 -D variant=base_grt

It took 24 minutes and ended ``SIGNOFF FAIL``::

    SIGNOFF FAIL galah_cabac (not signed off): 15 passed; failed: rtl, routing, power, ir, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    figures: bench_cycles_per_mb=370 bench_virus_from_ns=1334 bench_virus_to_ns=10833 synth_cells=84037
    die_area_um2=40978 core_area_um2=39213 cell_area_um2=12919 wire_length_um=0

Passed
------

lock, design, bench, coverage, mutants, gatesim (24 runs on both netlists), size, equiv, structure
(the lockup latch listed under ``[[allow]]``), crossings (both resets), placement, macros, grid, drc
(85 of 425 windows, no marker outside the rules that stock blocks break) and goals (370 cycles per MB).

Failed
------

- routing and lvs: every signal net is open, since the database has no detailed wires.
- parasitics, and with it corners, slack, clocks, electrical, sdc, constrained, exceptions, power and
  ir: extraction found no routed net, so none of these ran. The flow's own slack on global routes is
  the best figure until then: SS setup -4.6 ps (TNS -12.3 ps), FF hold 0.0 ps.
- rtl: 3,802 of 12,789 registers are not proved equal to the RTL. 60 are proved different
  (``u_predictor.cur_sel`` and ``u_predictor.p_pred``), 291 are undecided and 3,742 have no partner,
  ``u_contexts.cache_bits`` among them. equiv (final against synthesized netlist) and gatesim pass, so
  the difference lies between the RTL as sign-off reads it and the synthesized netlist. It is not yet
  traced.
- record: ``runs/signoff.csv`` has no row. The figures are to be recorded on the first routed database.

The project's own checks on the same design: scan shift passes (16 chains of 852 to 853 flops), SLVT
share is 6.2%, the floorplan and scan check passes 11 of 11, the four-state RTL run passes, and the
four-state netlist run fails (outputs X in reset, as on the synthesized netlist). Every miss stands in
``signoff/pending`` with its figure. No IR map could be drawn, since the ir check did not run.
