Run place-1: first full-size placement
======================================

The whole RTL, four reconstruction lanes, was synthesized, floorplanned, swapped to scan flops and
placed with the committed flow (``make place``; the RTL was a frozen copy taken while unit authors were
still editing, so the run repeats from its own copy). The goal at this stage is placed timing at SS,
with scan flops, clock gates, derates and uncertainty, within 5% of the period: a ``core_clk`` WNS of
at least -62 ps and a ``fab_clk`` WNS of at least -50 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 84,346 (13,650 flops, 348 clock gates)
   * - placed cells
     - 82,350, SLVT 5.4%
   * - core
     - 242.7 x 161.7 um, utilization 52.0% after the scan swap
   * - scan chains
     - 16 chains of 852 to 853 flops, one lockup latch on chain 15
   * - ``core_clk``
     - WNS -20.8 ps, TNS -104.7 ps, 19 failing endpoints
   * - ``fab_clk``
     - met
   * - floorplan and scan check
     - 11 of 11 pass; the bad input fails 7 of 11, as it should
   * - early sign-off
     - SIGNOFF PARTIAL, with lock, placement, sdc, constrained and exceptions passing

The core is larger than the plan's 206 by 137 um because the cell area is about 12,000 um2 against
the planned 6,500 (see the trial record of the reconstruction lanes for the count).

Worst path
----------

Every failing endpoint lies between the parser's request register and the engine's look-ahead
registers::

    Startpoint: u_parser.inflight_q$_SDFFE_PN0P_
    Endpoint: u_engine.after_lps[54]$_DFF_P_
       ... 31 cells, 4 of them buffers inserted by placement
                            1212.0   data arrival time
                            1191.3   data required time

This is the bin handshake between the parser and the engine: the parser's in-flight request selects the
next request, which the engine uses to precompute the LPS candidates a cycle ahead. An earlier RTL failed
on ``u_engine.bin_rsp_valid`` to the same registers by 34 ps at 47 endpoints.

Decisions
---------

- The trial netlist is accepted: -20.8 ps is within the 62 ps allowed at this stage, and the clock tree
  and repair stages are left to close it.
- Placement regions for the DMA stages made the global placer diverge (GPL-0307). The DMA flops are
  instead placed by bit beside their pins and held fixed during global placement, then released.
- ``scan_en`` is left free during placement so that its 13,870 loads get buffered (303 buffers); held
  at 0 by case analysis, repair left the net unbuffered.

Not yet checked at this stage: hold (no clock tree), routing congestion beyond global placement's
density overflow, and a repeat run to confirm that the result repeats.
