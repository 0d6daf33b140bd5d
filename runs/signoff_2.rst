Run signoff-2: the whole sign-off on a routed database
======================================================

``make signoff`` ran the whole sign-off on base-3's final database, GDS and netlist (RTL of commit
0564b5f, routed with two router iterations), in both modes at every corner::

    signoff run signoff/galah_cabac.toml --out build/signoff/galah_cabac -j 12 -D variant=base

It took 43 minutes and ended::

    SIGNOFF FAIL galah_cabac (not signed off): 14 passed; failed: drc, corners, sdc, constrained,
    exceptions; open: rtl, routing, power, ir, lvs, parasitics, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_mb=370 synth_cells=84037 die_area_um2=40978 core_area_um2=39213
    cell_area_um2=12918 wire_length_um=5.7405e+05 setup_slack_ns=-0.046468 hold_slack_ns=-0.075534

Four of the five failures are pending rows of signoff-1 (corners, sdc, constrained, exceptions) under
which nothing fails any more, since extraction now finds the routed nets; the rows are removed. The
fifth is drc, which now sees router markers.

Passed
------

lock, design, bench, coverage, mutants, gatesim (24 runs on both netlists), size, equiv, structure,
crossings (both resets), placement, macros, grid and goals (370 cycles per MB, and the frozen die area),
and now also sdc, constrained, exceptions and corners.

Misses, with a first diagnosis
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - the tool's line
     - diagnosis
   * - routing
     - 2,324 router markers (1,044 ``Lef58EolKeepOut/M2``, 405 ``Metal_Spacing/M3``, 202
       ``Lef58SpacingEndOfLine/M2``), 182 shorts
     - detailed routing stopped after two iterations; the markers spread over the core
   * - lvs
     - ``109 shorts: VDD to _001168_ to _001690_ to _002534_, _023541_ to net12979 ...``; no open
     - the same router markers
   * - drc
     - 52 markers in ``M4.AUX.3``, ``M4.S.1``, ``M4.S.2``, ``V4.S.1-2-3``, ``V5.S.1-2-3``; "stock blocks
       have none"
     - the same router markers, seen by the deck in 85 of 425 windows
   * - parasitics
     - ``64 of 90071 loaded nets have no or partial parasitics: _002562_, _002613_ ...``
     - nets at router markers, and nets at the scan port buffers below
   * - power, ir
     - ``the parasitics do not fit the layout (instance scan_out\[4\]_buffer:A not found)``
     - the scan stitch named its port buffers after the ports, brackets included. The Verilog writes
       them as escaped names and the SPEF with escaped brackets, and the power run does not pair the
       two. The stitch script now leaves the brackets out, for the next run
   * - slack
     - ``setup/func/SS: -0.046468 ns, u_transform.mode_8x8 ... to u_transform.col_odd_q[17]; 20 of
       28775 endpoints miss``; ``hold/shift/SS: -0.075534 ns, scan_in[3] to
       u_contexts.cache_bits[688]/SI``; func hold -9.1 ps (SS) and -5.6 ps (FF)
     - setup: the ``mode_8x8`` fanout tree again, whose register copies are a post-freeze change;
       shift hold: the paths from the scan input pins to the chains' first flops, at the 0 ns minimum
       input delay, not yet traced further; func hold: scan-in paths of the dequantizer at the worst
   * - clocks
     - ``slew/func/TT: 98.908 ps (at most 60), u_transform.g_group[4].g_field[3].field_q[8]/CLK; 34 of
       13651 pins over``
     - leaves behind the transform's field clock gates; not yet traced
   * - electrical
     - slew over 0.32 ns on 7 (SS), 16 (TT) and 36 (FF) pins
     - no repair runs after detailed routing; not yet traced
   * - rtl
     - 3,801 of 12,789 registers unproved
     - as in run rtl-probe: synthesis recodes and renames registers
   * - record
     - ``runs/signoff.csv has no row``
     - the run with ``--record`` waits for a clean routed database

Every miss stands in ``signoff/pending`` with these figures. Timing is the tool's own, on extracted
parasitics with 5% derates; paths that touch a macro are estimates, since the macros' timing views
are typical only. Power and IR drop have no figure from this run, so no IR map could be drawn.

Own checks
----------

``make signoff`` then ran the project's own checks on the same final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain, final netlist
     - pass: ``SCAN PASS 16 chains of 852 to 853 flops, 13646 scan flops``
   * - SLVT share
     - pass: ``SLVT share 6.1% of 89786 cells``
   * - floorplan and scan targets
     - pass, 11 of 11 (``utilization 51.97% of a 242.46 x 161.73 um core``)
   * - four-state simulation, RTL
     - pass
   * - four-state simulation, final netlist
     - fail: ``in_ready: 3988 bad samples``, the pessimism traced in netlist_checks_1
   * - IR maps
     - fail: no ``VDD.voltage.csv``, since the ir check did not run
   * - each check on its bad input
     - each fails for its planted reason (four-state, SLVT, scan, IR map)
