Trial: reconstruction lanes
===========================

The plan sets ``RECON_LANES`` to 2, 4 or 8, whichever gives a cell count nearest 50,000 while the
throughput goal holds. The first synthesis of the full design at four lanes counted 87,200 cells
(run ``synth-1``), so fewer lanes would come nearer the estimate. We therefore built the top-level
bench once with two lanes (a local copy of the top with the default changed; the committed RTL was
not edited) and ran the sustained and virus streams.

.. list-table::
   :header-rows: 1

   * - lanes
     - prediction unit cells (quick synthesis)
     - sustained ``cycles_per_mb``
     - reconstruction cycles per MB, worst MB type (unit bench)
   * - 2
     - 11,614
     - 419 (over the 411 limit)
     - 320
   * - 4
     - 12,988
     - 370
     - 168
   * - 8
     - 16,628
     - not run
     - 148

The bench's lines for two lanes::

    FIGURE cycles_per_mb 419
    CHECK R3 sustained stream at 419 cycles per MB: failed

Two lanes save about 1,400 cells, 1.6% of the design, and miss the throughput goal, because
reconstruction then takes up to 320 cycles per MB against the plan's 200. Eight lanes add about 3,600
cells and only shorten the wait for intra neighbours. ``RECON_LANES`` stays at 4.

The count is well above the plan's 50,000 for other reasons: the context cache (about 10,000 cells in
the context store), the residual path (about 23,000 cells, twice its estimate, mostly transpose arrays,
residual queue and four scaling multipliers) and the MB record registers. The limit of 100,000 cells
holds. The plan's estimate was replaced by this count, as the plan foresees.
