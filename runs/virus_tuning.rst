Power virus tuning
==================

The virus follows the requirements' recipe: 8x8 blocks with large levels whose Exp-Golomb suffixes
make them bypass-heavy, intra modes that change from block to block, and random DMA data every
cycle. With many levels coded, parsing dominates and reconstruction idles (design review R12), so the
share of coded blocks, the levels per coded block and the chroma DC levels are generator options,
tuned until both units are busy. Each row is one generation (``model/gen_cases.py`` with the options
shown) and one bench run ``+test=virus`` on the RTL; the shares are the bench's, measured between the
two activity answers.

.. list-table::
   :header-rows: 1

   * - options
     - context bins per MB (model)
     - bypass bins per MB (model)
     - engine busy
     - reconstruction busy
   * - share 0.25, 8 levels, 8 chroma DC levels (first default)
     - not recorded
     - not recorded
     - 69.7%
     - 23.8%
   * - share 0.25, 3 levels, 8 chroma DC levels
     - 215
     - 70
     - 66.1%
     - 28.9%
   * - share 0.5, 2 levels, 8 chroma DC levels
     - 258
     - 87
     - 65.7%
     - 24.1%
   * - share 0.25, 4 levels, 1 chroma DC level (chosen)
     - 127
     - 58
     - 61.0%
     - 40.5%
   * - share 0.15, 4 levels, no chroma DC level
     - 103
     - 52
     - 55.4%
     - 43.3%

The chroma DC levels, not the 8x8 levels, held reconstruction back: sixteen chroma DC levels a MB cost
more context bins than a quarter of the 8x8 blocks with large levels. We kept a quarter of the 8x8
blocks coded with four levels of up to 1,000 and one chroma DC level per component. Reconstruction
stays below half busy because parsing an MB still takes about 300 cycles: a decision on a new context
costs the engine two cycles.

Not yet done: the requirement that the virus draws more power than the sustained run is checked only
when sign-off's power has been computed for both runs, which needs a routed database.
