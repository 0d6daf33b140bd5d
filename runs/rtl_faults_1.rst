RTL faults: stalled coefficient word, engine rate, 8x8 reconstruction
======================================================================

Release 1.2's RTL was run against three reported faults. Two were found and mended at commits 73bee64
and 62a7ac0, and the third did not reproduce. Each bench figure below comes from a Verilator build of
the top-level bench or a unit bench, as sign-off builds them, and each run is named by the RTL it
used.

Coefficient word taken after the chip enable fell
-------------------------------------------------

Stage B of the residual path took a stalled word from the coefficient buffer's output. The read is
issued in cycle *t*; when ``coef_ready`` is low in *t* + 1 no access follows, so ``ce_in`` stays low
until the stall ends, and nothing promises that ``fakeram7_128x64`` keeps ``rd_out`` then. The kit's
models of the same family drive it unknown. The project's models held it, so no run could see the
fault.

The four macro models now give an unknown word in every cycle without a selected read, laid over the
last word turned one place in a twisted ring, because Verilator turns an X into a constant that can
pass for a held word. The residual unit bench's own buffer model does the same.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - with the capture register (73bee64)
   * - top-level bench, the twelve runs of release 1.2
     - 12 of 12 fail, first wrong word in MB 0 or 1 of each stream
     - 12 of 12 pass (``sustained`` 370 cycles per MB)
   * - residual unit bench, 13 cases
     - 9 fail, 4 pass (``rate_4x4``, ``rate_16x16``, ``rate_pcm``, ``rate_concealed``)
     - 13 pass, in Verilator and in Icarus by hand
   * - four-state run (``make fourstate``)
     - passes (its stream has no slice)
     - passes

Some of the first failing lines::

    sustained word 32 (MB 0 of the stream, luma 4x4 block 8, row 0): got ... 00ff00ff00ff00ff, expected ... 008d008c00890087
    slices word 72 (MB 0 ..., Cb 4x4 block 2, row 0): got ... 00b0008100650078, expected ... 008b00870080007d
    slow_consumer: ERROR cycle 605: MB 0 word 32: got fe7c079ff8e00094, expected 04fb028b032fff78

With only the coefficient buffer's model changed all twelve runs failed; with only the other three
changed all twelve passed, so no other unit relies on a held output. The mend captures the word in
the cycle after its read when stage B does not take it, and stage B reads it from that register while
it waits (64 flops). In Verilator the ring returns to the good word after exactly 128 stalled cycles,
so a stall of that length would go unseen there. Icarus sees X in every such cycle.

Engine rate on camera-like content
----------------------------------

A decision on a context other than the held one was accepted only to look it up and was decoded in
the next cycle, so every change of context cost two cycles. The former sustained stream (32 MBs
alternating near 60 and 360 bits) carried 0.87 bins a bit and hid it.

The sustained case is now one slice of 240 MBs with an encoder's statistics (``tests/cases/README.rst``):
208.9 bits, 199.1 decisions, 32.3 bypass and 1.0 terminate bins per MB, 1.113 bins a bit. In the
second cycle of a looked-up decision the engine now looks up the contexts of both registered next
requests in the current cache set and loads the one that the bin selects, so runs of decisions that
each change context take 1.5 cycles a bin.

.. list-table::
   :header-rows: 1

   * - stream, cycles per MB
     - release 1.2 engine
     - look-ahead engine (62a7ac0)
   * - new ``sustained`` (limit 411)
     - 416, ``CHECK R3 sustained stream at 416 cycles per MB: failed``
     - 358
   * - former ``sustained``
     - 370
     - 327
   * - a parse-bound stream, 561 decisions and 119 bypass bins per MB
     - 1,124 (1.71 cycles a decision)
     - 951 (1.40 cycles a decision)

The parse-bound stream was generated with the model outside the repository and is not a bench case.
A quick Yosys synthesis of the parser, engine and context store with OpenSTA at SS, ideal wires,
gave the new path from the parser's request registers through the look-ahead ports and the context
tables 366 ps of slack, against 372 ps on the routed design's known worst path into the context
register; placement and routing of the whole design had not been run when this was written. The
three units grew by about 308 um2, and the floorplan's starting utilization rose from 52.01% to
52.92% (the floorplan check allows 52 +- 1%).

8x8 I_NxN reconstruction
------------------------

The report gave 214.9 cycles per MB with four lanes and 219.8 with eight for slices of 40 I_NxN 8x8 MBs
without residual in a 20x2 8-bit picture. Built from that description, the same input measured well
under the budget of 200, on the release 1.2 RTL and on the mended one alike:

.. list-table::
   :header-rows: 1

   * - measurement, cycles per MB in steady state
     - 4 lanes
     - 8 lanes
   * - top-level bench, ``modes`` segment (8 lanes in a copy of the top)
     - 172.4
     - 152.9
   * - predictor unit bench, case ``nxn8_uncoded``
     - 168.0
     - 148.0

Both checks fail on a bad input: a two-lane build gives 320, and a deliberately slowed predictor 360
(top level) and 356 and 212 (unit bench). They stay in the bench. A predictor that filters the 25
reference samples in one cycle instead of ceil(25 / lanes) was built and measured (153.0 and 146.0
cycles per MB, about 1,200 cells more) and not adopted, since no budget was missed and the utilization
has 0.08 points left in its band. The 214.9 and 219.8 figures were not reproduced here, and the report
was later withdrawn: its stream's MBs carried residual (a random ``coded_block_pattern`` and one or two
levels at random scan positions in each coded 8x8 block), so parsing, not reconstruction, set the pace
of many of them.

Not run
-------

Sign-off's gate-level runs, coverage and mutants on the mended RTL, and the layout, belong to the
release run that follows these commits. With eight lanes the bench's ``virus`` run fails its
reconstruction busy count (1,536 against 3,072 expected), because the bench counts one busy cycle per
residual word, which holds only at four lanes; its samples match.
