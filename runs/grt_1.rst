Runs grt-1 to grt-3: global route and its timing repair
=======================================================

Global routing of cts-1 is easy. With the platform's layer adjustment and M2 to M7 for signals, no layer
overflows and the busiest layer, M2, is 36% used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              832925        300227           36.04%             0 /  0 /  0
    M3             1133521        306964           27.08%             0 /  0 /  0
    Total          5097174       1007357           19.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 738791 um

Timing on the global routes is another matter. Before any repair, SS setup reads -130.8 ps and FF hold
-33.0 ps::

    grt-before-repair slow: setup WNS -130.8 ps TNS -3837.1 ps, hold WNS -8.8 ps TNS -56.0 ps
    grt-before-repair fast: setup WNS 329.2 ps TNS 0.0 ps, hold WNS -33.0 ps TNS -2008.2 ps

Causes
------

- Setup: ``u_transform.mode_8x8`` fans out to several thousand loads through a tree of six placement
  buffers (fanouts 80, 77, 56, 34, 68, 97). On the routed estimate the tree alone takes 640 ps, and
  nine nets of the design break the slew limit. ``repair_design`` mends them (12 buffers), after which
  setup repair starts at -13 ps on 124 endpoints.
- Hold: the leaf ``clkbuf_leaf_15_u_dequant.gclk_mb`` drives 36 fF once its wires are routed, so its
  flops are clocked 80 ps after their buffer. Their scan and data inputs, launched from the parser's
  leaves, then miss hold by up to 33 ps at FF.

Stalled repair
--------------

In grt-1 the stock incremental repair (``SKIP_INCREMENTAL_REPAIR = 0``) ran hold repair with the clock tree's
5 ps margin. It stopped improving at -15.5 ps and went on adding about one buffer an iteration::

            0 |       0 |       0 |            0 |    +0.0% | -33.013 | -2000.639 | u_dequant.dc_cb[22]$_DFF_P_/D
           60 |       0 |     105 |            0 |    +0.0% | -15.454 | -849.411 | u_dequant.dc_cr[128]$_DFF_P_/SI
          560 |       0 |     607 |            0 |    +0.2% | -15.454 | -163.694 | u_dequant.dc_cr[128]$_DFF_P_/SI

We stopped it there. In grt-2 the repair was skipped altogether, which left the -130.8 ps above, so
for grt-3 it went back in as ``flow/global_route_end.tcl``: the stock steps, with hold repaired to no
margin and at most 300 iterations. It converged in 220.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - grt-2, no repair
     - grt-1, stock repair (stopped)
     - grt-3, bounded repair
   * - SS setup WNS / TNS
     - -130.8 / -3837.1 ps
     - +0.4 ps after setup repair
     - -1.9 / -3.0 ps
   * - FF hold WNS / TNS
     - -33.0 / -2008.2 ps
     - -15.5 / -163.7 ps, not converging
     - -0.6 / -0.6 ps
   * - hold buffers
     - 0
     - over 600
     - about 200
   * - overflow
     - 0
     - 0
     - 0

The stage takes 16 minutes, 6 of them in pin access. The long control nets of the transform (such as
``mode_8x8``) are a weakness of the netlist that repair can only buffer. A register copy for each
group of loads would take the 640 ps off the path, and is left to the RTL.
