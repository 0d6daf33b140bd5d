Runs ci-serial and ci-parallel: CI run time
===========================================

``make ci`` holds sign-off's RTL checks (lock, design, bench, coverage, mutants), the flow through
placement, the floorplan and scan check with its bad case, and the early sign-off run on the placed
database. It took 50 minutes here against the 20-minute aim. We timed it as committed (run
``ci-serial``, commit a7e6137) and after the change below (run ``ci-parallel``), each from an empty build
folder in its own checkout, with ``make ci CI_CORES=4`` on the same 15-core machine. A flow run of the
full design was using about eight cores of the machine during both runs, so the figures carry its load
(one-minute load average 7 to 19 during ci-parallel, 10.9 at the one reading taken during ci-serial).

Where the time went
-------------------

- Every part ran one after another, although the RTL checks need no layout.
- ORFS wrote its metric reports after the floorplan and after each of the three placement steps. Nothing
  in CI reads them, and they took 11 minutes, more than synthesis::

    19:00:48 Report metrics stage 2, floorplan final...
    19:03:35 floorplan final report_design_area
    ...
    19:19:09 Report metrics stage 3, resizer...
    19:22:29

- Each call into ORFS spent 19 to 55 s before its first step. ``flow/config.mk`` computes
  ``VERILOG_FILES`` with a shell call, and ORFS expands the variable many times while it reads its
  makefiles. Reading them takes 8.8 s with the variable left to ``config.mk`` and 1.0 s with it given on
  the command line.

No synthesis is repeated. The RTL checks read the RTL into Yosys for the mutants but map nothing, so
the flow's Yosys run is the only synthesis in CI.

Change
------

- The Makefile gives ORFS the RTL list once, on the command line. The list is the same as before, and
  so is the netlist (``1_2_yosys.v``).
- ``make ci`` runs in two parts. The RTL checks run beside synthesis and the floorplan on ``CI_CORES``
  less one (``-j 3`` here), and the flow gets one thread. Placement waits until both have passed and
  then gets every core. The early run, on ``CI_CORES`` less one, runs beside the two floorplan checks,
  which run one after the other. No more than ``CI_CORES`` threads run at any time.
- A failure in the first part still stops CI before placement. With ``-k``, when one of a pair fails,
  the other still runs to its end and reports.
- CI passes ``SKIP_REPORT_METRICS=1`` to ORFS. The full flow keeps its reports.
- ORFS runs under ``-j 1``, because it hands the steps of a stage to one make as separate goals, and a
  parallel make would start them together. Under ``make -j``, each ORFS call now prints
  ``warning: -j1 forced in submake: resetting jobserver mode``.

The change does not alter what CI checks. Both runs placed the same design: ``1_synth.odb``,
``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_4_place_resized.odb`` and ``3_place.odb`` are equal byte
for byte (``3_place.odb`` sha1 8247b68f38f99c2f5f0157edb2ffa75fae375c97). The flow run of the same
commit on eight threads logged the same hash prefix for ``3_place.odb``, so the thread count does not
change the result. Both sign-off reports have the same verdicts and items, and only
``rtl_simulation_s`` differs (8.4 and 9.5 s). ``3_place.sdc`` holds the same lines, but two
``set_timing_derate`` lines of ``fakeram_256x128`` are written in another order. Neither CI check reads
that file.

Before and after
----------------

Wall-clock seconds, from the timestamped output of ``make ci`` and from the ORFS logs. ``CI_CORES=4`` in
both runs.

.. list-table::
   :header-rows: 1

   * - part
     - ci-serial
     - ci-parallel
   * - RTL checks (lock, design, bench, coverage, mutants)
     - 494 (``-j 4``, first)
     - 533 (``-j 3``, beside synthesis and floorplan)
   * - synthesis, from the first ORFS call to ``1_synth.odb``
     - 602
     - 462
   * - of which ABC mapping
     - 399
     - 306
   * - floorplan, steps 2_1 to 2_4
     - 392
     - 133
   * - placement, steps 3_1 to 3_5
     - 1,353
     - 774
   * - metric reports, within floorplan and placement
     - 649
     - skipped
   * - ORFS start-up of four calls, within the three stages
     - 132
     - 6
   * - floorplan check and its bad case
     - 21
     - 19 (beside the early run)
   * - early sign-off run
     - 169 (``-j 4``)
     - 245 (``-j 3``)
   * - ``make ci``
     - 3,031
     - 1,616

Processor time, which the other run's load affects less, shows the same. The detailed placement step
took 364 s of user and system time in ci-serial and 88 s in ci-parallel, and the floorplan step took
267 s and 67 s.

What still takes the time
-------------------------

ci-parallel takes 27 minutes, which is still over the aim. Nearly all of it is on one path:
synthesis, floorplan, placement and the early run. We could not shorten these parts without changing
the design or sign-off:

- ABC maps the flat block in one process (306 to 399 s). Splitting the design or changing the script
  would change the netlist.
- Timing-driven and routability-driven global placement takes 497 to 508 s. It uses only 1.6 of its four
  threads, so more threads would help little, and its settings decide the placement.
- The early run is sign-off's own STA, six runs and two audits (169 to 245 s).
- Each of the ten OpenROAD steps spends 14 to 18 s reading the Liberty files of both corners.
  Macro placement and the two first placement steps write a database equal to their input, because
  ``flow/floorplan.py`` has already placed the macros and pins. Leaving them out would save about
  50 s, but we kept them, because they are the stock ORFS steps and would have work to do after a
  change to the floorplan.

Not measured
------------

- CI's default of ``CI_CORES=8``, and a machine with no other load. If the RTL checks end after the
  floorplan, placement waits for them. In ci-parallel they ended one minute before it.
- Repeat runs. The ABC step, the same work in both runs, took 306 s in one and 399 s in the other,
  which shows how much the other run's load moves these figures.
- A run in which a check fails. The exit status of the two-part make (a failure in the first part
  stops the second, and ``make ci`` fails) was tested on a small makefile of the same form, not on
  this one.

CI service
----------

The CI service runs ``.ci/run`` (``make ci`` with the default ``CI_CORES=8``) on a clean checkout of each
landing. On commit 7f96864 it passed in 915 s, under the 20-minute aim. That run is the service's own
figure; it is not broken down by part, and we did not time ``make ci`` on that commit here.

We also ran ``.ci/run`` on a fresh clone of commit 68055f5 here, with an empty ``HOME``, while the
last 12 minutes of a ``make signoff`` run (sign-off's power and ir checks on four and three threads,
then the own checks) shared the machine. It passed in 634 s.

On commit 994107f (release 1.0's README), ``.ci/run`` on a fresh clone here, with an empty ``HOME`` and
no other flow on the machine, passed in 640 s. The CI service passed the landing of commit 97a647b in
694 s.
