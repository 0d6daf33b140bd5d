Runs signoff-13 and signoff-14: release 1.1 from a clean checkout
=================================================================

Release 1.1 is named from this run. A fresh ``git clone`` of commit 85823b2 into a folder of its own
beside the lock of the limits, with an empty build folder (a link to an empty cache folder), ran::

    make signoff SIGNOFF_FLAGS=--record

on the machine of the earlier runs, with the Makefile's defaults (eight threads for the stages, twelve
in detailed routing, eight for sign-off). The command built every stage from synthesis to the final
database and GDS, ran the whole sign-off with ``--record``, then the IR maps, the IR check without the
hot-spot section, the power comparison with the sustained run and the project's own checks with their
bad inputs. A small router probe on the stock ``gcd`` design (eco-p7, four threads, under 1.1 GB) ran
beside it in its first hour.

Stages
------

Wall-clock time and peak memory from the ORFS and ECO logs, beside the runs whose databases signoff-12
signed (base-7, eco-18 and eco-19, ``make final``) and release 1.0's clean run (signoff-8).

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-13
     - base-7, eco-18, eco-19
     - release 1.0 (signoff-8)
   * - synthesis
     - 3.6 min
     - 3.1 min
     - 3.0 min
   * - floorplan and scan swap
     - 2.3 min
     - 2.0 min
     - 1.8 min
   * - placement
     - 11.6 min
     - 10.4 min
     - 8.7 min
   * - clock tree and repair
     - 9.5 min
     - 7.7 min
     - 8.0 min
   * - global route and repair
     - 12.2 min
     - 11.2 min
     - 10.4 min
   * - detailed route
     - 68.9 min, 37.8 GB, eight iterations
     - 68.7 min, 37.8 GB, eight iterations
     - 59.5 min, 35.0 GB, 21 iterations (bounded)
   * - to the routed database
     - 1 h 48 min
     - about 1 h 45 min
     - 1 h 32 min
   * - ECO, first pass
     - 19.3 min
     - 21 min
     - 20.6 min
   * - ECO, second pass
     - 111 min, of which the clean-up calls 42 and 58 min (38.0 GB)
     - 104 min
     - 48.0 min
   * - final stage and GDS
     - 8.0 min
     - 6.2 min
     - 5.8 min
   * - to the final GDS
     - 4 h 07 min
     - about 4 h over the three runs
     - 2 h 46 min
   * - sign-off and the project's checks
     - 47 min, of which sign-off 25.5 min
     - 46 min (signoff-12)
     - 41 min

The ECO's second pass is the longest stage. As in eco-19, its first clean-up call found 2,021 markers,
cut them to 62 and stopped in its next step on DRT-1231 at ``u_parser.g_level[13].level[12]/SE``; the
round routed that pin's net held, and the second clean-up call cleared 2,021, 55, 3, 2, 2 and 0
markers. Most stages took up to a quarter longer than in the runs of the candidate, at the same thread
counts; this record does not explain the difference.

Same database as signoff-12
---------------------------

Every stage repeated the candidate's database exactly. The sha1 of each stage's database equals that of
the build folder that signoff-12 read: ``1_synth.odb`` 78dac39f, ``2_floorplan.odb`` 359e216a,
``3_place.odb`` afe505a7, ``4_cts.odb`` d5fd2aa5, ``5_1_grt.odb`` 6f713587, ``5_2_route.odb``
66523b8d, the routed ``5_3_fillcell.odb`` e817f770, the ECO's first pass ``5_4_eco1.odb`` ab7242ca,
its second ``5_route.odb`` b8677a78, ``6_final.odb`` 1dcba1e1, ``6_final.def`` 223e85fb and the final
netlist ``6_final.v`` b9a55ca7. The GDS files differ only in their date records; ``flow/gds_digest.py``
reads 0bee588e for both (13,440,998 records). Only ``1_2_yosys.v`` differs as a file, in the
checkout's folder in the source paths of its ``src`` attributes, and in nothing else once those are
made equal; the synthesis database made from it is the same.

Every router call repeated the candidate's marker counts step for step: 24,215, 2,329, 1,209, 23, 2,
1, 1 and 0 in detailed routing; 967, 76, 49, 17, 17 and 5 in the ECO's first held call and 16, 1 and 0
in its round; 49, 8, 2, 1, 1 and 0 in the second pass's rerouting call; 2,021 and 62 in the first
clean-up call, 14, 2, 2 and 0 in the round after it, and 2,021, 55, 3, 2, 2 and 0 in the second
clean-up call.

Sign-off
--------

Signoff-13 is the sign-off run of ``make signoff SIGNOFF_FLAGS=--record``. It took 25.5 minutes on
eight cores and ended::

    SIGNOFF PASS galah_cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``lock`` passing (2 of 2 items). It wrote its 18 figures to ``runs/signoff.csv``, which now
holds release 1.1's row: ``setup_slack_ns=0.007923``, ``hold_slack_ns=0.007065``,
``power_mw=60.403``, ``cell_area_um2=13043``, ``wire_length_um=6.3603e+05``, and the rest as in
release 1.0. Every figure and every item text of its ``report.json`` equals signoff-12's, apart from
the folder names in a few texts and the RTL simulation's own time (6.4 against 5.2 s): SS setup +7.9
ps, hold +7.1 ps at FF, +12.3 ps at SS and +9.2 ps at TT, clock slew 49.0 ps at TT, port skew 39.7
ps on ``core_clk`` and 7.2 ps on ``fab_clk`` at SS, IR drop VDD 1.7237% (12.1 mV) at the clock buffer
of ``u_ctx_bank1`` and VSS 1.2093% (8.46 mV) at ``u_ctx_bank1``, 60.40 mW, 0 router violations, no
marker in a judged deck rule (85 of 425 windows), 98.6% of lines and 98.0% of branches covered,
mutants 100% and 95% in control logic with the one survivor ``want_cached`` in ``context_store``, 7
of 42,494 compare points of the RTL comparison on 20,000 random cycles.

The make target then ran the project's checks on the same database, and all passed ("make signoff:
every part passed"):

- four-state run on the RTL and on the final netlist: ``FOURSTATE PASS 332 core and 414 fab cycles, 5
  stream words``, each;
- scan shift: ``SCAN PASS 16 chains of 846 to 847 flops, 13551 scan flops``;
- SLVT share: ``SLVT share 4.8% of 91503 cells`` and ``SLVT PASS``;
- floorplan and scan check on the placed and the final database: 12 passed, 0 failed;
- IR without the hot-spot section (``make ir-before``, the grid built again on a copy of the final
  database): VDD 1.8341% and VSS 1.597%, both at ``u_ctx_bank1``, as in signoff-12; the four IR maps,
  written again from this run's voltage files, equal the committed ones byte for byte;
- power: ``POWER PASS virus draws 1.030 times the sustained power`` (60.403 mW against 58.657 mW);
- each own check on its bad input fails for the planted reason (four-state, SLVT, scan, IR map, power).

Signoff-14 ran sign-off again on the same database with the release bars, beside the last project
checks and ``make views``::

    signoff run signoff/galah_cabac.toml --out build/signoff_release/galah_cabac -j 6 -D variant=base --release

It took 30 minutes and ended::

    SIGNOFF PASS galah_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` carries ``"release": true`` and nothing not run. Sign-off found no pending row,
and its ``record`` check compared the 18 figures that signoff-13 had just written to
``runs/signoff.csv`` with its own (20 of 20 items passed). Every other figure read as in signoff-13,
apart from the RTL simulation's own time.

Views
-----

``make views NUM_CORES=4`` in the same checkout wrote all 11 views in 13.7 minutes and passed its own
check (``VIEWS PASS 11 views, 684 ports on their edges``). The four stand-alone SDC views gave the
block's port slack within 0.005 ps::

    SDC VIEW PASS func slow: 57777 slacks equal within 0.005 ps, largest difference 0.000458 ps
    SDC VIEW PASS func fast: 57777 slacks equal within 0.005 ps, largest difference 0.000504 ps
    SDC VIEW PASS shift slow: 7976 slacks equal within 0.005 ps, largest difference 0.000977 ps
    SDC VIEW PASS shift fast: 7976 slacks equal within 0.005 ps, largest difference 0.000977 ps
    compare_port_slack.py failed the bad view as it should

The database, netlist, abstract, both Liberty models and the four SDC views have the same sha1 as those
of views-3, written from the candidate's database, and so has the SPEF without its date line.

What this run does not cover
----------------------------

The limits of signoff-12 hold here too: the deck ran on 85 of the die's 425 windows; the macros are
black boxes taken as their LEF pins in DRC and LVS, and their timing and power rest on typical-only
views; 7 of 42,494 compare points of the RTL comparison rest on random simulation. The release repeats
one machine's result at the Makefile's thread counts. The ECO's second pass needed both clean-up calls
that the Makefile allows, so a third DRT-1231 would fail the stage.
