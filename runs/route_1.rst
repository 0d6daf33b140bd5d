Runs route-1 and base-1: detailed routing did not finish
=======================================================

route-1 took grt-3 (the frozen RTL copy of 06:17) into detailed routing with ``make route`` on eight
threads. base-1 is the first run of the committed flow from synthesis on the RTL at commit 0564b5f,
with every stage as in route-1. Neither reached a routed database in this pass.

Detailed routing of grt-3
-------------------------

Pin access took 6 minutes. The first iteration took 40 minutes and 29 GB, and left 32,763 markers,
nearly nine in ten of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 32763.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1767      0    275      0    167      0      8      0      6      0      0
    Metal Spacing       87    782      0   1787      0    598      0    107      0     41      0      0
    Recheck             27   6226      0   3798      0    823      0    118      0     27      0      2
    Short                0   2875     99    617     20    490     30     99      6     72      4      0
    eolKeepOut           0   9348      0   1026      0    816      0     57      0     21      0      0
    [INFO DRT-0267] cpu time = 05:00:30, elapsed time = 00:39:35, memory = 28581.89 (MB), peak = 30778.50 (MB)

The second iteration ran at 10% in 4.5 minutes, so it would have taken about 45 minutes more. We
stopped it, since it could not end in the time left, and two routers of 30 GB each do not fit the
machine's 47 GB beside the other work.

Global routing had left M2 at 36% and no layer over capacity, so the markers come from pin access and
local crowding, not from the global plan. The next try raises the global router's M2 and M3 adjustment above the
platform's 0.25, so that fewer routes stay low, and is judged by the first iteration's marker count.

base-1
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 84,047 cells, 18,998 um2
   * - scan swap
     - 13,646 scan flops (core_clk 12,830, fab_clk 816), one lockup latch on chain 15
   * - placement
     - 52.0% of a 242.5 x 161.7 um core, 11 of 11 floorplan and scan checks pass
   * - clock tree
     - 4,330 hold buffers; SS setup WNS -2.8 ps, TNS -18.1 ps; hold +5.2 ps (SS) and +4.9 ps (FF)
   * - global route, before repair
     - SS setup WNS -121.5 ps, TNS -6,717.7 ps; FF hold -11.8 ps
   * - global route, after repair
     - SS setup WNS -4.6 ps, TNS -12.3 ps; hold +5.3 ps (SS) and 0.0 ps (FF); overflow 0;
       733,032 um of wire; 89,799 cells
   * - SLVT share
     - 6.2% of 89,799 cells
   * - scan shift
     - 16 chains of 852 to 853 flops pass on the global-routed database

Its detailed routing was started and stopped in pin access, for the reasons above. The fill, final
database and GDS of the whole sign-off run were made from its global-routed database (variant
``base_grt``, outside the committed flow), so that every check could be run once. The checks that
read extracted wires (timing, power, IR drop) could not run on it.

base-2
------

To reach a routed database however dirty, base-1's global-routed database was routed again with
``DETAILED_ROUTE_END_ITERATION = 1`` (variant ``base_drt1``, outside the committed flow), so that the
router stops after its first iteration and the flow goes on to fill, the final report and the GDS. At
90% of that iteration, after 35 minutes, it held 16,589 markers. It had not finished when this record
was written, so no whole sign-off run has read a routed database yet.
