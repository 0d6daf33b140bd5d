Run base-5: the committed flow again from an empty build folder
===============================================================

The build cache of base-4 and of the ECO runs was not available to this run, so the flow ran again
from synthesis on, at commit 652fb86, on eight threads and twelve in detailed routing. The RTL and
every input of the stages up to global routing are those of base-4. The only change to the route
stage is a bound on the router's iterations (``flow/route.mk``): in base-4 the markers fell to one at
the fifth iteration, from the abutted coefficient buffers, and iterations 6 to 63 kept it for 44
minutes. The router now ends after its 20th iteration; the ECO's first pass moves the macro and
reroutes that marker's net.

The stages up to global routing repeat base-4 exactly. ``3_place.odb`` has the sha1 of base-4's and
of the CI runs (8247b68f38f99c2f5f0157edb2ffa75fae375c97), and the tree and global route give the
same figures::

    [INFO FLW-0930] cts slow: setup WNS -31.2 ps TNS -37.4 ps, hold WNS 7.3 ps TNS 0.0 ps
    [INFO FLW-0930] grt slow: setup WNS -22.7 ps TNS -86.2 ps, hold WNS 9.5 ps TNS 0.0 ps
    [INFO FLW-0930] grt fast: setup WNS 372.8 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

Stages
------

Wall-clock times from the ORFS logs. The machine ran no other flow at the time, which explains most
of the difference to base-4, whose stages shared the machine with other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - base-4
     - base-5
   * - synthesis
     - 7 min
     - 4 min; 84,484 cells
   * - floorplan and scan swap
     - 6 min
     - 2.6 min
   * - placement
     - 30 min
     - 13.5 min
   * - clock tree and repair
     - 20 min
     - 13.2 min
   * - global route and repair
     - 28 min
     - 16.4 min
   * - detailed route
     - 3 h 19 min, 33.8 GB, 64 iterations
     - 89.7 min, 35.1 GB, 21 iterations

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - time
   * - 0
     - 23,538 (base-4: 23,538)
     - 22.3 min
   * - 1
     - 2,682 (base-4: 2,682)
     - 32.4 min
   * - 2
     - 1,308 (base-4: 1,308)
     - 15.7 min
   * - 3
     - 31 (base-4: 31)
     - 6.9 min
   * - 4 and 5
     - 4, 4
     - 0.8 min
   * - 6 to 20
     - 1, but 6 after the 17th
     - 7.6 min together

The marker left is base-4's, an M4 spacing between ``u_coef_buf1.u_macro`` and
``coef_buf0_rdata[0]`` at (131.72, 85.78) um. No antenna violation was left. The route stage took
90 minutes; the whole flow from an empty folder to the routed database took 2 h 20 min.
