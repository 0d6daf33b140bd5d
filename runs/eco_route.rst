ECO routing: a million violations, and nets held as special nets
================================================================

The ECO stage (``flow/eco.tcl``) repairs the routed database, takes the wires off every net whose pins
changed, and routes those nets again with the router, while every other net keeps its wires. Its first
three runs on base-4's routed database never finished the router's first iteration.

.. list-table::
   :header-rows: 1

   * - run
     - stage as committed
     - router, first iteration
     - result
   * - eco-1
     - commit b9a50dc, with the IR strap step
     - 996,788 violations at 30%, 40 GB
     - stopped; the strap step was suspected and taken out
   * - eco-2
     - commit 9557b97, without it
     - 996,874 violations at 30% after 17 minutes, 37.9 GB
     - stopped
   * - eco-3
     - the same, bounded to the first iteration to read its markers
     - 996,874 at 30%, 37.9 GB
     - stopped before the iteration ended, because the machine was 1 GB from full

For comparison, the route stage's own first iteration, which started with no wires at all, stood at 0
violations at 20% and 4,308 at 30%, at 23 GB, after 5 minutes.

Cause
-----

The repair itself was ordinary: 95 new cells, 3 resized, 201 nets to route again. The router, however,
sees that the database holds routed nets and runs its first three iterations in its incremental mode,
in which a worker routes only the nets without wires. In the router's published source (OpenROAD's
``FlexDR::main``, ``FlexDRWorker::initNets_initDR`` and ``route_queue_init_queue``; we read it, not
the installed build) the nets with wires are left out of each worker in this mode, so their wires put
no cost into the maze search, while the worker's design-rule check still sees them. New routes are then
drawn across the wires around them. This fits the count, the same to within 0.01% in three runs
whatever the strap step did, and the time and memory per worker, four times the route stage's; we did
not prove it further.

We did not read the markers themselves: eco-3 was stopped before its report was written. A check of
the unchanged routed database with the router's own rule check (``drt::check_drc`` on a 30 by 30 um
window) found 13 markers (spacing and end-of-line rules on M2 and M5) where sign-off's routing check
finds one marker in the whole core; we did not find out why, and it does not explain a million.

Fix
---

The stage now holds every net that keeps its wires as a special net while the router runs: its wires
are copied into special wiring, which the router takes as fixed shapes in the maze search as well as in
the check, the net's own wire is detached, and its route guides are cleared, since the router stops on
the guides of a special net (``DRT-0218 Guide is not connected to design``, eco-4). After routing, the
copies are destroyed and each net gets its own wire back, unchanged. The route stage's last marker net
is among the nets routed again.

With the untouched nets held, the stage went through four more runs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router
     - result
   * - eco-4
     - 89,317 nets held, their guides kept
     - stopped at once with ``DRT-0218 Guide is not connected to design`` on held nets
     - guides of held nets are cleared
   * - eco-5
     - guides cleared; hold repair keeps 8 ps and setup 5 ps (1,664 hold buffers, 1,670 cells, 3,341
       nets to route)
     - first iteration 11 minutes, 28.8 GB, 911 violations; then 89, 51, 21, 21, and 14 from the
       fifth to the eleventh iteration
     - stopped: the markers left lie against held wires, which the router cannot move
   * - eco-6
     - each router call bounded to eight iterations; the nets of each marker left, with every net that
       has a wire within 1 um of it, lose their wires and get their guides back, and are routed again
       with the rest held, in up to three rounds
     - the same 911 to 14 in eight iterations, 33 minutes, 35.6 GB; then a crash as the router wrote its
       result (signal 11 in ``dbITerm::setAccessPoint``, from ``io::Writer::updateDbAccessPoints``)
     - the new and resized cells had no access points while the others kept the route stage's; every
       cell's access points are now cleared before each router call, so that the router computes them
       all again, and each call is bounded to six iterations
   * - eco-7
     - access points cleared before each call, calls bounded to six iterations (the committed
       ``flow/eco.tcl``)
     - first call: the same 911 to 14 in six iterations, 27 minutes, and no crash; round 1 freed 903
       nets (the markers' nets and every net within 1 um) and held 92,658
     - the second call stopped at once: ``DRT-0215 Pin ... not covered by guide`` on 1,001 pins and
       ``DRT-0218 Guide is not connected to design`` on 591 freed nets, whose guides the stage had
       saved when it held them and created again when it freed them. Not yet understood

The stage therefore still writes no routed database. The first router call is now sound: it routes
3,341 nets in 27 minutes to 14 markers against held wires, with no crash. What is left is to route the
nets of those markers again.

Eco-8 tried new guides for the freed nets: in the rerouting round, each freed net lost its restored
guides and had one pin disconnected and connected again between ``global_route -start_incremental``
and ``-end_incremental``, so that the incremental global route would take it as changed. The second
router call stopped the same way (``DRT-0215`` on 1,001 pins, then ``DRT-0218``), so the saved guides
are not the cause; whether the global route gave those nets any guides was not read, since it printed
nothing. That change is not in the committed stage. Still to check: whether the freed nets' pins lose
their access to the held wires' shapes around them, and whether freeing only the new nets of each
marker lets the round run.
