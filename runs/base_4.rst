Run base-4: the committed flow with the routing and closure changes
==================================================================

base-4 is the committed flow from synthesis on, at commit a7e6137 for the flow and the RTL (the later
commits of the session changed the bench, the Makefile's CI and view targets and the ECO stage, but no
input of the stages up to detailed routing), on eight threads and twelve in detailed routing. It carries
every change that the review of the first full pass called for (``doc/design_review.rst``, F1 to F6):
the ``mode_8x8`` register copies, the post-freeze synthesis settings, placement density 0.52, M5 and M6
straps at 10.8 um, shift mode's hold view in the repair steps, clock clusters of at most 20 sinks within
30 um, clock nets on M4 to M7, and no bound on the router's iterations.

Stages
------

Times are wall-clock; memory is the stage's peak.

.. list-table::
   :header-rows: 1

   * - stage
     - base-3
     - base-4
   * - synthesis
     - 17 min; 84,047 cells
     - 7 min; 84,484 cells (the ten ``mode_8x8`` copies and their fanout)
   * - floorplan and scan swap
     - 2 min
     - 6 min (4 min of it the stage's repair and metric reports); utilization 51.97%
   * - placement
     - 26 min; SS setup WNS -31.9 ps, TNS -720 ps (ideal clocks)
     - 30 min, 1.8 GB; SS setup WNS +15.4 ps, TNS 0 (ideal clocks)
   * - clock tree and repair
     - 22 min; 4,330 hold buffers; SS setup -2.8 ps
     - 20 min, 2.1 GB; 4,789 hold buffers; SS setup -31.2 ps, TNS -37.4 ps after hold repair (+0.04 ps
       before it); hold +7.3 ps (SS), +3.5 ps (FF)
   * - global route and repair
     - 49 min; SS setup -13.3 ps, TNS -19.4 ps; FF hold +0.1 ps
     - 28 min, 3.2 GB (pin access 11 min); overflow 0; SS setup -22.7 ps, TNS -86.2 ps; FF hold 0.0 ps

The placed logic now fills the core (``runs/layout_place.png``): the empty corners of base-3 are gone
but for the strips above the outer line macros. Placement timing improved by 47 ps, most of it from the
synthesis settings that keep the engine's table address registers ahead of the tables, as the trial of
``runs/rtl_freeze.rst`` showed. Hold repair after the tree cost 31 ps of setup, which the global-route
repair brought back to -22.7 ps.

Global routing
--------------

The spread placement routes longer: M2 demand rose from 228,968 to 255,088 and M3 from 278,469 to
307,874, while M3's capacity rose by 1.7% with half the strap via stacks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              553081        255088           46.12%             0 /  0 /  0
    M3              882494        307874           34.89%             0 /  0 /  0
    M4              885621        239736           27.07%             0 /  0 /  0
    M5              940837         84872            9.02%             0 /  0 /  0
    M6              812634        197090           24.25%             0 /  0 /  0
    M7              771974          1532            0.20%             0 /  0 /  0
    Total          4846641       1086192           22.41%             0 /  0 /  0

Detailed routing
----------------

The first iteration ran at much the pace of base-3's and with about an eighth fewer markers at each
step:

.. list-table::
   :header-rows: 1

   * - first iteration
     - base-3
     - base-4
   * - 30% done
     - 5:38, 5,198 markers
     - 4:58, 4,308 markers
   * - 60% done
     - 18:33, 10,588 markers
     - 17:13, 9,041 markers
   * - 80% done
     - 29:01, 13,637 markers
     - 26:52, 11,961 markers

The whole iteration and the later ones:

.. list-table::
   :header-rows: 1

   * - iteration
     - base-3 markers, time
     - base-4 markers, time
   * - 0
     - 26,932, 48 min
     - 23,538, 40 min (7.6 hours of processor time, peak 31 GB)
   * - 1
     - 3,142, 74 min
     - 2,682, 59 min (peak 34 GB)
   * - 2
     - not run (bound)
     - 1,308, 32 min
   * - 3
     - 
     - 31, 17 min
   * - 4 and 5
     - 
     - 4, then 1, two minutes together
   * - 6 on
     - 
     - 1 marker (M4 spacing) that the router's later iterations did not clear

M3 carried 25% fewer first-iteration markers than in base-3 (4,482 against 6,004), as the diagnosis
expected from halving the strap via stacks; M2 only 7% fewer (15,685 against 16,872), so the denser
centre was the smaller part of M2's trouble. The router converged in its fourth iteration once its
first two had run, which the two-iteration bound of base-3 never allowed.

After the first iteration the router's report is written every iteration (``5_route_drc.rpt-N.rpt``,
N counting from one, so the first iteration's own positions are still not on disk). After the second
iteration base-4's 2,379 distinct markers sit as follows (``flow/marker_map.py`` with the 10.8 um strap
pitch), against base-3's 2,533 at the same point:

- 118 logic tiles are more than half full of cells, against 167, and they hold 8.4 to 10.3 markers a
  tile, against 11.5 to 14.1;
- M3 holds 343 markers, against 470, and the M5 strap columns hold twice their share of them, against
  2.6 times;
- M2 holds 1,807, against 1,742.

The stage took 3 hours 19 minutes (peak 33.8 GB), of which 44 minutes went to iterations 6 to 63 on one
marker. No antenna violation was left.

ECO stage
---------

The first full run of ``flow/eco.tcl`` read, after OpenRCX extraction of the routed database, SS setup
-10.1 ps (TNS -28.5 ps), FF hold -10.9 ps (TNS -172.7 ps) with shift mode's hold view included, and 11
slew violations. Its router reported about a million violations a third into its first iteration, in
that run and in two more without the IR strap step that it then held; the cause, the fix (every
untouched net held as a special net while the router runs) and the runs that followed are in
``runs/eco_route.rst``. Signoff-3 ran the whole sign-off on this routed database without the ECO
(``runs/signoff_3.rst``).
