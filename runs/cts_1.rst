Runs cts-1 and cts-2: first clock tree, macro clock pins and hold
=================================================================

The clock tree stage was first run on the placed database of place-1 (``make cts`` on that variant, eight
threads). The ten macros' twelve clock pins are taken off the port net before
``clock_tree_synthesis`` and joined to the register tree afterwards, and the SDC is read again for the
port budgets before timing repair, which then works on setup at SS and hold at both corners.

First try (cts-1)
-----------------

Each macro clock pin was joined straight to the nearest leaf net of the ungated register tree. That
tree is small, because the tree builder puts the 348 clock gates on a tree of their own and leaves only
439 flops on the ungated one::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 348 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 439 sinks.
    [INFO FLW-0922] u_line_chroma_hi.u_macro/clk on clknet_leaf_44_core_clk_regs, 116.316 um from its driver
    [INFO FLW-0922] u_line_chroma_lo.u_macro/clk on clknet_leaf_44_core_clk_regs, 89.586 um from its driver

The four line macros in the north band were clocked through wires of 53 to 116 um, so late that the
writes into them missed hold by up to 182 ps at the fast corner. With a hold margin of 15 ps, repair
started on 9,602 endpoints::

    [INFO RSZ-0046] Found 9602 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -182.491 | -97237.789 | u_line_chroma_lo.u_macro/wd_in[9]

We stopped the run after 1,000 hold buffers, since the worst path had moved by only 16 ps.

Fix (cts-2)
-----------

- Each macro clock pin gets a ``BUFx4`` of its own beside it. The buffer is fed from the nearest leaf
  that reaches ``core_clk`` through buffers alone and clocks flops or clock gates, so the gate tree's
  leaves count too. The line macros are then 39 to 69 um from their leaf, with the long wire on the
  buffer's input.
- The hold margin is 5 ps on top of the SDC's 8 ps uncertainty. Every scan flop's SI pin is a hold
  endpoint, so each picosecond of margin costs hundreds of buffers.
- The HB delay cells, which the platform's ``*xp*`` pattern bars, are allowed for hold repair. It chose
  ``HB4xp67`` for every hold fix.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1 (stopped)
     - cts-2
   * - hold endpoints before repair
     - 9,602
     - 4,300
   * - hold WNS before repair, fast corner
     - -182.5 ps (line macro write data)
     - -68.9 ps (scan SI)
   * - hold buffers inserted
     - over 1,000, not finished
     - 4,026
   * - setup WNS / TNS at SS after repair
     - +0.9 ps / 0 ps
     - -2.2 ps / -2.2 ps
   * - hold WNS after repair, SS / FF
     - not reached
     - 5.4 ps / 4.9 ps
   * - cells after the stage
     - not reached
     - 89,869
   * - stage time
     - stopped after 8 minutes
     - 10 minutes

Slack is the flow's own, with placement parasitics and M5 clock wires. Clock latency at SS is 200 to
460 ps, and the tree's setup skew reads 290 ps, between the clock gates and the reset synchronizer.
Not yet checked at this stage: clock-pin slew and port-register skew against sign-off's limits.
