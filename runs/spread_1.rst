Run spread-1: padded placement at a lower density
=================================================

The first detailed route (route-1) left nine in ten of its markers on M2 and M3, where every cell pin
is reached. One remedy is more room between cells. spread-1 placed the same synthesized netlist as base-3
with a target density of 0.55 instead of 0.62, and one site of padding on each side of every cell in
global and detailed placement (``PLACE_DENSITY=0.55 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1
CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1`` on the command line, variant ``spread``, not committed).

It cost too much timing, so we stopped it in the clock tree's setup repair and kept the committed
placement. The routing remedy was moved to global routing instead (see the record of base-3).

.. list-table::
   :header-rows: 1

   * - figure
     - base-3 (0.62, no padding)
     - spread-1 (0.55, one site)
   * - placement area after global placement
     - 12,877 um2 (+3.5%)
     - 15,434 um2 (+3.9%), padding included
   * - SS setup after detailed placement, ideal clocks
     - WNS -31.9 ps, TNS -720 ps
     - WNS -70.6 ps, TNS -2,702 ps
   * - SS setup during the tree's setup repair
     - -6.9 ps at iteration 86 (ended at -2.8 ps)
     - -48.1 ps at iteration 130 (stopped), TNS -341 ps

The failing paths of spread-1 are the ones that limit base-3 as well (the engine's look-ahead registers
``u_engine.after_lps``, the transform's ``col_odd_q``), so padding lengthens exactly the wires of the
critical cluster. Its routing was never tried.
