Runs signoff-8 and signoff-9: release 1.0 from a clean checkout
===============================================================

Release 1.0 is named from this run. A fresh ``git clone`` of commit 97a647b into a folder of its own,
with no build folder, ran::

    make signoff SIGNOFF_FLAGS=--record

on the machine that ran the earlier flows, with the Makefile's defaults (eight threads for the
stages, twelve in detailed routing, eight for sign-off) and no other flow beside it. The command built
every stage from synthesis to the final database and GDS, ran the whole sign-off with ``--record``,
then the IR maps, the power comparison with the sustained run and the project's own checks with their
bad inputs. ``make views`` then wrote the hand-off views in the same folder.

Stages
------

Wall-clock time and peak memory from the ORFS and ECO logs of this run, beside base-5 (the last run
from an empty build folder) and eco-16 (the ECO run whose database signoff-7 signed).

.. list-table::
   :header-rows: 1

   * - stage
     - earlier run
     - signoff-8
   * - synthesis
     - 4 min (base-5)
     - 3.0 min
   * - floorplan and scan swap
     - 2.6 min
     - 1.8 min
   * - placement
     - 13.5 min
     - 8.7 min
   * - clock tree and repair
     - 13.2 min
     - 8.0 min
   * - global route and repair
     - 16.4 min
     - 10.4 min
   * - detailed route
     - 89.7 min, 35.1 GB, 21 iterations
     - 59.5 min, 35.0 GB, 21 iterations
   * - to the routed database
     - 2 h 20 min
     - 1 h 32 min
   * - ECO, first pass
     - 27 min (eco-16)
     - 20.6 min
   * - ECO, second pass
     - 52 min, of which the clean-up call 39 min (35.2 GB)
     - 48.0 min, of which the clean-up call 37 min (34.3 GB)
   * - final stage and GDS
     - 6 min
     - 5.8 min
   * - to the final GDS
     - 3 h 45 min over base-5, eco-16 and ``make final``
     - 2 h 46 min

Same database as signoff-7
--------------------------

Every stage repeated the signed-off database exactly. The sha1 of each stage's database equals that of
the build folder that signoff-7 read: ``3_place.odb`` 8247b68f (as in base-4, base-5 and the CI
runs), ``4_cts.odb`` 64b6b90f, ``5_1_grt.odb`` 58798a5d, the routed ``5_3_fillcell.odb`` 625b697e, the
ECO's first pass ``5_4_eco1.odb`` 7b5e5790, its second ``5_route.odb`` dea6e3af, ``6_final.odb``
ce21e89c, ``6_final.def`` e5159a4a and the final netlist ``6_final.v`` 691655c5. The GDS files differ
only in the dates of their library and cell header records (192 records); with those dates left out,
both read 31c51c71 (a record-by-record sha1). Only ``1_2_yosys.v`` differs as a file, in the source paths of
its ``src`` attributes (the checkout's folder), and in nothing else once those are made equal; the synthesis database made from it is the same (78dac39f).

The router's marker counts repeat base-5's and eco-16's step for step: 23,538, 2,682, 1,308 and 31 in
the first four iterations of detailed routing, and 2,177, 180, 14 and 0 in the ECO's clean-up call.
Every stage took less time than in base-5 and eco-16, at the same thread counts; this record does not
explain the difference.

The run from the empty folder first ran sign-off in a checkout under a cache folder, where no lock of
the limits lies beside the checkout, so sign-off's ``lock`` check read ``N/A`` ("nothing was
compared"). That sign-off run was stopped in its first minute. The checkout was then moved, whole and
unchanged, beside the lock of the limits, and ``make signoff SIGNOFF_FLAGS=--record`` ran again there:
every stage hash matched, so no stage ran again, and sign-off compared the lock (below).

Sign-off
--------

Signoff-8 is the sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in the moved checkout. It
took 22 minutes on eight cores and ended::

    SIGNOFF PASS galah_cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``lock`` passing (2 of 2 items). The 18 figures that it wrote to ``runs/signoff.csv`` equal
signoff-7's, so the committed file did not change: ``setup_slack_ns=0.015823``,
``hold_slack_ns=0.005247``, ``power_mw=60.591``, ``synth_cells=84474``, ``die_area_um2=40978``,
``bench_cycles_per_mb=370``, ``wire_length_um=6.2509e+05``. The figures that are not recorded read as
in signoff-7 too: IR drop VDD 2.0196% (14.1 mV) and VSS 1.6283% (11.4 mV) at ``u_ctx_bank0.u_macro``;
hold +10.7 ps at SS and +11.4 ps at TT; clock slew 54.9 ps at TT; 0 router violations, 0 judged deck
markers (85 of 425 windows); 98.6% of lines and 98.0% of branches covered; mutants 100% and 95% in
control logic, with the one survivor ``want_cached`` in ``context_store``; 12 of 42,494 compare points
of the RTL comparison on 20,000 random cycles.

The make target then ran the project's checks on the same database, and all passed ("make signoff:
every part passed", 41 minutes with sign-off):

- four-state run on the RTL and on the final netlist: ``FOURSTATE PASS 332 core and 414 fab cycles, 5
  stream words``, each;
- scan shift: ``SCAN PASS 16 chains of 846 to 847 flops, 13551 scan flops``;
- SLVT share: ``SLVT PASS``;
- floorplan and scan check: 11 passed, 0 failed;
- IR before the final stage's straps (``make ir-before`` on the ECO's database): VDD 3.3929%, VSS
  2.5643%, at ``u_ctx_bank0.u_macro``, as in ``runs/ir_drop.rst``; the IR maps, written again from this
  run's voltage files, equal the committed ones byte for byte;
- power: ``POWER PASS virus draws 1.029 times the sustained power`` (60.591 mW against 58.855 mW);
- each own check on its bad input fails for the planted reason (four-state, SLVT, scan, IR map, power).

Signoff-9 ran sign-off again on the same database with the release bars, beside ``make views``::

    signoff run signoff/galah_cabac.toml --out build/signoff_release/galah_cabac -j 10 -D variant=base --release

It took 20 minutes and ended::

    SIGNOFF PASS galah_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` carries ``"release": true``. With ``--release`` nothing may be open; sign-off found
no pending row, and its ``record`` check compared the 18 recorded figures of ``runs/signoff.csv`` with
this run's own (20 of 20 items passed, every figure equal to its record). Every other check read as in
signoff-8.

Views
-----

``make views NUM_CORES=4`` wrote all nine views from this database in 2 minutes and its own check
passed: ``VIEWS PASS 9 views, 684 ports on their edges`` (south 54, north 84, west 274, east 272), 990
timing groups in each Liberty model, 92,866 nets in the SPEF. The database, the netlist, the LEF
abstract, both Liberty models and both SDC files have the same sha1 as the views written from eco-16's
database (``doc/integration.rst``); the SPEF differs only in its ``*DATE`` line, and the GDS only in its
dates (the same ``flow/gds_digest.py`` digest, 31c51c71).

``flow/gds_digest.py`` was seen to fail on bad input: with one byte of the final GDS changed at offset
60,000,000 its digest became 52fc0994, and a copy cut after 1,000 bytes stopped with "bad record
length" and exit status 1.

What this run does not cover
----------------------------

The limits of signoff-7 hold here too: the deck ran on 85 of the die's 425 windows; the macros are
black boxes taken as their LEF pins in DRC and LVS, and their timing and power rest on typical-only
views; 12 of 42,494 compare points of the RTL comparison rest on random simulation. The release
repeats one machine's result: the same commit on another machine, or at other thread counts, was not
run.

After the release
-----------------

Commit 492f7b2 adds two slice packets to the bench's ``errors`` case. Each holds the same 10-bit
I_PCM slice as the one cut inside the samples, cut at the last sample byte and one byte later, inside
the 9 bits with which the engine restarts. Each is followed by a status request, which reports bit 19
and three concealed MBs, as the model expects. The RTL matched the model on both at the first run,
and the errors run grew from 0.65 to 0.74 seconds.

Signoff-10 is ``make signoff SIGNOFF_FLAGS=--record`` on that commit in the long-standing build
folder. No stage was rebuilt, since the design and flow inputs were unchanged, so it judged the
release database. It ended::

    SIGNOFF PASS galah_cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and "make signoff: every part passed". The 18 recorded figures equal signoff-8's, so
``runs/signoff.csv`` did not change. Bench, gate simulation, coverage (98.6% of lines, 98.0% of
branches) and mutants (30 of 30, 19 of 20 in control logic, the survivor ``want_cached`` in
``context_store`` as before) read as in signoff-8 with the longer errors run.

Signoff-11 ran ``signoff run --release`` on the same commit and database (22 minutes) and ended::

    SIGNOFF PASS galah_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its ``record`` check comparing 20 of 20 items equal to ``runs/signoff.csv``.
