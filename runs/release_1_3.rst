Runs signoff-20, signoff-21 and views-6: release 1.3 from a clean checkout
==========================================================================

Release 1.3 is named from this run. A fresh ``git clone`` of commit 5a210f3 into a folder of its own
beside the lock of the limits, with an empty build folder (a link to an empty cache folder), ran::

    make signoff SIGNOFF_FLAGS=--record

on the machine of base-9 and eco-22, with the Makefile's defaults (eight threads for the stages, twelve
in detailed routing and in the ECO's router call, eight for sign-off). While the clone was in global
route, commit 56975fb, which only empties ``signoff/pending``, was pulled into it; no stage input
changed (each stage's content hash, the logs and the results below). Beside the synthesis, placement,
clock tree and global route ran the ECO of eco-22 and the first minutes of signoff-19 in the
long-standing build folder. To keep the two from exceeding the machine's memory, detailed routing was
held (SIGSTOP) from 07:59:53 to 08:15:09, a minute after it started, until signoff-19 had ended; from
then on nothing ran beside the router but work on text files. CI on a fresh clone of 10c548e
(``.ci/run``, 1,004 s, passed) ran beside the sign-off.

Stages
------

Wall-clock time and peak memory of each stage (``make stage-times``; for the ECO's steps the logs'
times), beside the candidate's runs in the long-standing build folder (base-9, eco-22) and release 1.2's
clean run (signoff-16).

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-20
     - base-9 and eco-22
     - release 1.2 (signoff-16)
   * - synthesis
     - 3.4 min, 0.5 GB
     - 3.8 min
     - 2.7 min
   * - floorplan and scan swap
     - 2.1 min, 1.0 GB
     - 2.2 min
     - 1.7 min
   * - placement
     - 12.8 min, 1.8 GB
     - 11.1 min
     - 9.0 min
   * - clock tree and repair
     - 10.2 min, 2.3 GB
     - 8.2 min
     - 8.3 min
   * - global route and repair
     - 36.0 min, 3.5 GB
     - 36.7 min
     - 32.7 min
   * - detailed route, fill
     - 80.6 min including the 15.3 min held, 39.7 GB; markers 25,383, 2,505, 1,116, 12, 2, 2 and 0
     - 68.6 min, 39.1 GB; the same markers
     - 56.3 min
   * - ECO
     - 48.7 min, 41.9 GB: extraction 0.8 min, repair and router call 45.5 min (router call 41.1
       min), end 2.4 min; markers 415, 8 and 0
     - 45.7 min (eco-22), router call 39.8 min; the same markers
     - 38.0 min
   * - final stage and GDS
     - 8.9 min, 5.2 GB
     - 7.3 min
     - 5.7 min
   * - to the final GDS, wall clock
     - 3 h 24 min, 15 min of it held
     - (stages run apart)
     - 2 h 35 min

Same design as eco-22
---------------------

Every router call repeated the long-standing build's marker counts step for step, every stage's log
its slack and repair figures, and the ECO moved the same buffer ``wire23587`` 18.1 um. The final
``6_final.def`` and the final netlist ``6_final.v`` equal those of eco-22's final database byte for byte
(sha1 be8e8554 and 3ae99237), and ``flow/gds_digest.py`` reads the same digest for both GDS files
(b1fd4f36, 14,129,229 records). The databases of synthesis to the clock tree have the same sha1 as the
long-standing build's; from the global route on the ``.odb`` files differ as files, though the global
route's log equals base-9's line for line apart from its times, and the DEF written from the final
database is the same. That difference was not traced further.

Sign-off
--------

Signoff-20 is the sign-off run of ``make signoff SIGNOFF_FLAGS=--record``. It took 31 minutes on eight
cores (its slowest check, rtl, 1,871 s) and ended::

    SIGNOFF PASS galah_cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 18 figures to ``runs/signoff.csv``, which now holds release 1.3's row:
``setup_slack_ns=0.006468``, ``hold_slack_ns=0.008084``, ``power_mw=61.948``, ``cell_area_um2=13634.3``,
``wire_length_um=677952``, ``synth_cells=88282``, ``timed_endpoints=58132``, ``bench_cycles_per_mb=358``.
Every figure of its ``report.json`` equals signoff-19's apart from the RTL simulation's own time (7.6
against 6.5 s), and every item text equals signoff-19's apart from the folder names in four of them:
SS setup +6.5 ps, hold +8.1 ps at FF, +16.5 ps at SS and +13.7 ps at TT, worst signal slew 0.3056 ns at
SS, clock slew 44.3 ps at TT, port skew of ``core_clk`` 27.0 ps in the functional mode and 50.9 ps in
the shift mode, of ``fab_clk`` 20.2 ps, IR drop VDD 1.7449% (12.2 mV) at the clock buffer of
``u_ctx_bank1`` and VSS 1.2729% (8.91 mV) at ``clkbuf_regs_0_core_clk``, 61.95 mW, 0 router violations,
no marker in a judged deck rule, 98.6% of lines and 97.9% of branches covered, mutants 100% and 95% in
control logic with the one survivor ``want_cached`` in ``context_store``, 7 of 42,692 compare points of
the RTL comparison on 20,000 random cycles.

The make target then ran the project's checks on the same database, and all passed ("make signoff:
every part passed"), 66 minutes after the GDS was written and 4 h 30 min after the clone:

- four-state run on the RTL and on the final netlist: ``FOURSTATE PASS 332 core and 414 fab cycles, 5
  stream words``, each;
- scan shift: ``SCAN PASS 16 chains of 851 to 851 flops, 13616 scan flops``;
- SLVT share: ``SLVT share 5.5% of 97530 cells`` and ``SLVT PASS``;
- floorplan and scan check on the placed and the final database: 12 passed, 0 failed;
- IR without the hot-spot section (``make ir-before``): VDD 12.9 mV (1.85%) at ``u_ctx_bank1`` and VSS
  11.3 mV (1.61%) at ``u_ctx_bank0``; the section takes up to 2.4 mV (VDD) and 3.1 mV (VSS) off a node
  (the six maps in ``runs/`` are this run's);
- power: ``POWER PASS virus draws 1.020 times the sustained power`` (61.948 mW against 60.761 mW, on
  the sustained stream of 240 MBs);
- each own check on its bad input fails for the planted reason (four-state, SLVT, scan, IR map, power).

Signoff-21 ran sign-off again on the same database with the release bars, beside the project checks'
last minutes and ``make views``::

    signoff run signoff/galah_cabac.toml --out build/signoff_release/galah_cabac -j 6 -D variant=base --release

It took 36 minutes and ended::

    SIGNOFF PASS galah_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` carries ``"release": true`` and nothing not run. Sign-off found no pending row, and
its ``record`` check compared the 18 figures that signoff-20 had just written to ``runs/signoff.csv``
with its own (20 of 20 items passed). The survivor of its mutant check is ``want_cached`` in
``context_store`` again.

Views
-----

``make views NUM_CORES=4`` in the same checkout (run views-6) wrote all 11 views in 14.1 minutes, beside
signoff-21, and passed its own check (``VIEWS PASS 11 views, 684 ports on their edges``; 990 timing
groups in each Liberty model). Each Liberty model was written in a session of its own with only its
corner's libraries. The four stand-alone SDC views gave the block's port slack within 0.005 ps::

    SDC VIEW PASS func slow: 58037 slacks equal within 0.005 ps, largest difference 0.000336 ps
    SDC VIEW PASS func fast: 58037 slacks equal within 0.005 ps, largest difference 0.000420 ps
    SDC VIEW PASS shift slow: 8028 slacks equal within 0.005 ps, largest difference 0.000977 ps
    SDC VIEW PASS shift fast: 8028 slacks equal within 0.005 ps, largest difference 0.000977 ps
    compare_port_slack.py failed the bad view as it should

``make images`` then drew the layout pictures of ``runs/``: the placed picture is byte for byte the one
committed from base-9, the routed one is this run's final database.

Done criteria of release 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - criterion
     - signoff-20 and signoff-21
   * - ``make signoff`` from a clean checkout: ``SIGNOFF PASS`` and every project check on one database
     - met
   * - sign-off with the release bars, record compared
     - met: 29 passed, 20 of 20 record items
   * - the three reported RTL faults: a test that fails before the mend and passes after it
     - met for the stalled coefficient word and the engine rate (``runs/rtl_faults_1.rst``); the 8x8
       reconstruction figures were not reproduced, and the tests built from the report's description
       pass before and after
   * - the ECO adds no clock buffer, holds no net and needs no clean-up call
     - met: 3 slew buffers and 25 hold buffers, none on a clock net; one router call, 415, 8 and 0 markers
   * - the ECO takes at most about 30 minutes
     - not met: 48.7 minutes, of which the router call 41.1

What this run does not cover
----------------------------

The macros are black boxes taken as their LEF pins in DRC and LVS, and their timing and power rest on
typical-only views; 7 of 42,692 compare points of the RTL comparison rest on random simulation. The
release repeats one machine's result at the Makefile's thread counts. The reported 8x8 reconstruction
figures of 214.9 and 219.8 cycles per MB were later withdrawn by their report, whose stream carried
residual (``runs/rtl_faults_1.rst``).
