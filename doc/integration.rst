Galah-CABAC integration notes
=============================

``galah_cabac`` is one flat ASAP7 hard block of 246.78 by 166.05 um (die), with its core 2.16 um inside
the die edge. It decodes one H.264 High 4:2:2 Intra stream on ``core_clk`` at 800 MHz and carries a
272-bit DMA bus of the SoC from its west edge to its east edge on ``fab_clk`` at 1 GHz. The SoC holds
two copies, one per playback channel. Ports, packets and reset behaviour are specified in
*Galah-CABAC interface*, and the floorplan, grid and budgets in *Galah-CABAC specification*. These notes
give what a chip team needs to place, supply, time and test the block.

These notes describe release 1.3 (flow and RTL of commit 5a210f3). A clean checkout built the final
database with ``make signoff``, which gave ``SIGNOFF PASS`` (run signoff-20), and sign-off with the
release bars passed on it too (run signoff-21, ``runs/release_1_3.rst``). Its final DEF, netlist and
GDS equal those of the ECO's run eco-22, which signoff-19 read, and the views below are written from
it. Releases 1.2 (commit f27094e, ``runs/release_1_2.rst``), 1.1 (commit 85823b2,
``runs/release_1_1.rst``) and 1.0 (commit 97a647b, ``runs/release_1_0.rst``) have the same ports, pin
places, clocks and bump map, and releases 1.1 and 1.2 the same grid; their figures differ as noted.

Pins
----

Signal pins sit on the die edge, 0.192 um long. The outline and the pin places are frozen in the
floorplan script, so the spans below hold for every run from the frozen outline. They were read from
the abstract of run ``base-3``.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - pins
     - edge
     - layer
     - span (um from the die's lower left corner)
   * - ``in_data[31:0]``, ``in_valid``, ``in_ready``
     - south
     - M5
     - x 182.6 to 195.3, in that order, at a pitch of 0.384
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - south
     - M5
     - x 180.7 to 181.8, just west of the stream pins
   * - ``scan_in[15:0]``
     - south
     - M5
     - spread over x 13.8 to 233.0, clear of the group above
   * - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_status``, ``out_ready``
     - north
     - M5
     - x 110.3 to 136.0, in that order, at a pitch of 0.384
   * - ``scan_out[15:0]``
     - north
     - M5
     - spread over x 13.5 to 233.3, clear of the sample pins
   * - ``dma_in[271:0]``
     - west
     - M4 and M6, alternating
     - y 53.1 to 112.9, bit 0 lowest, at a pitch of about 0.22
   * - ``fab_rst_n``, ``fab_clk``
     - west
     - M4
     - y 52.2 and 52.6, just below the DMA band
   * - ``dma_out[271:0]``
     - east
     - M4 and M6, alternating
     - y 53.1 to 112.9, each bit level with the same bit of ``dma_in``
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - the M9 straps of the grid (see Supply and bumps)

The abstract blocks M1 to M9 over the whole outline, so the top routes nothing across the block. Each
DMA bit leaves the east edge at the height at which it enters the west edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - clock
     - period
     - pin
     - clocks
   * - ``core_clk``
     - 1.25 ns
     - south
     - decoding, memory BIST and all ten macros
   * - ``fab_clk``
     - 1.0 ns
     - west
     - the three DMA register stages only

The two clocks are asynchronous, and no functional signal crosses between them inside the block, so
the top needs no relation between them. Each clock has its own tree inside the block, and the Liberty
models give its insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin).
The top must balance its launching and capturing registers to that delay, because the port budgets
count from the mean clock arrival at the block's registers.

Both reset pins are asynchronous and active low. Each passes through a two-flop synchronizer on its own
clock, which asserts and releases on the clock edge, so the clock must run for at least four cycles
while the reset is low. The resets need no order between them.

- ``core_rst_n`` alone stops decoding and drops ``in_ready`` and ``out_valid`` at the first ``core_clk``
  edge at which the synchronized reset is seen. The configuration returns to its defaults and the
  macros keep their contents. After release the host must send a picture configuration and any scaling
  lists again, and the stream source may go on in mid-packet. The DMA bus is not affected.
- ``fab_rst_n`` alone drives ``dma_out`` to zero from the first ``fab_clk`` edge at which the
  synchronized reset is seen until the third word after release. Decoding is not affected.

The full rules are in *Galah-CABAC interface*, section Clocks and resets.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, with no pins of its own on the die edge. The grid ends
in M8 and M9 straps 1.6 um wide, and the abstract gives the M9 straps as the shapes of one port for
each net (44 for ``VDD`` and 45 for ``VSS`` since release 1.1). The whole grid is built at the floorplan,
and the final stage adds no strap. The top must not route over the block, so the block is fed only
from the bumps above it.

The bumps stand at a 50 um pitch in both directions, centred at (25 + 50 *i*, 25 + 50 *j*) um from the
die origin, ``VDD`` where *i* + *j* is even and ``VSS`` elsewhere. Over this die that is 15 bumps, 8 for
``VDD`` and 7 for ``VSS``, with 16 by 16 um pads. Each bump feeds the M9 straps of its net that lie under
its pad. The top's bump map must keep this pattern over the block, or the block's IR figure no longer
holds.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 3% per rail at 1.25 times power-virus power, which is
2.4% at virus power, since static drop is linear in current. The drops of the levels add, so the
block's drop and the top's drop share this limit.

- The block's share is its own drop from the bump pads to its cells at virus power, as sign-off
  measures it with the bumps as ideal sources. Sign-off adds the specification's analysis power of
  each macro (20.8 mW for the ten) to the macro's own Liberty power (27.7 mW at the virus), so the
  macros count 48.5 mW in that analysis.
- The top may add, on each rail, 2.4% less the block's drop on that rail, for whatever lies between
  its supply and the block's bump pads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure at virus power (``signoff-20``, release 1.3)
     - value
   * - block power
     - 61.95 mW at TT, 48.51 mW of it in the macros
   * - block drop on ``VDD``
     - 1.74% (12.2 mV), at the read clock buffer of ``u_ctx_bank1``
   * - block drop on ``VSS``
     - 1.27% (8.9 mV), at ``clkbuf_regs_0_core_clk`` beside ``u_coef_buf1``
   * - share left to the top
     - 0.66% on ``VDD`` and 1.13% on ``VSS``

Signoff-19 and signoff-20 read these figures on the same design. Release 1.2 read 1.66% on ``VDD`` and
1.53% on ``VSS`` at 60.40 mW (signoff-16), leaving the top 0.74% and 0.87%. Release 1.1 has the same grid and
read 1.72% on ``VDD`` and 1.21% on ``VSS`` (signoff-13), leaving the top 0.68% and 1.19%. In release 1.2
two large clock drivers shared one ``VSS`` rail end east of ``u_coef_buf0`` (``runs/vss_trace_1.rst``). The
top sees M8 and M9 straps of each net every 5.4 um, as in release 1.0, where the final stage added half
of them after routing and the block's drop was 2.02% on ``VDD`` and 1.63% on ``VSS``, leaving the top
0.38% and 0.77%.

Timing views
------------

``make views`` writes every hand-off view of the final database into ``build/views/VARIANT`` and fails
unless each file is there and not empty, and unless the abstract holds every port on the edge given
above. ``make`` builds the views after the GDS. The database comes from ``RESULTS``, which can be set on
the command line to write the views of another run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - view
     - file
     - written by
     - run
   * - routed database
     - ``galah_cabac.odb``
     - copy of the flow's ``6_final.odb``
     - signoff-20
   * - layout
     - ``galah_cabac.gds``
     - copy of the flow's ``6_final.gds``
     - signoff-20
   * - abstract
     - ``galah_cabac.lef``
     - ``write_abstract_lef``, supply ports on the M9 straps
     - signoff-20
   * - timing model, slow
     - ``galah_cabac_slow.lib``
     - ``write_timing_model``, SS libraries only
     - signoff-20
   * - timing model, fast
     - ``galah_cabac_fast.lib``
     - ``write_timing_model``, FF libraries only
     - signoff-20
   * - netlist
     - ``galah_cabac.v``
     - ``write_verilog``, without taps, fillers and decaps
     - signoff-20
   * - parasitics
     - ``galah_cabac.spef``
     - OpenRCX with the platform's rules
     - signoff-20
   * - constraints, each mode at each corner
     - ``galah_cabac_MODE_CORNER.sdc`` (``func`` and ``shift``, ``slow`` and ``fast``)
     - ``flow/sdc_view.tcl`` from the mode's SDC (see SDC views)
     - signoff-20

.. list-table:: Corners
   :header-rows: 1
   :widths: 14 30 56

   * - corner
     - libraries
     - use
   * - slow
     - SS, 0.63 V, 100 C
     - setup, at 800 MHz on ``core_clk`` and 1 GHz on ``fab_clk``
   * - fast
     - FF, 0.77 V, 0 C
     - hold

Notes on the views:

- Each model is written in an OpenROAD session of its own with only its corner's libraries. With both
  corners loaded, the fast model takes the slow clock-to-output, which hides hold misses at the top.
- The models come from the functional SDC with ``set_driving_cell`` removed, because
  ``write_timing_model`` counts the clock port's driving cell into every arc. The top
  gives its own drivers and loads.
- The models hold functional mode only (``scan_mode`` and ``scan_en`` low by case analysis). Shift-mode
  timing at the top needs the netlist, the SPEF and the shift SDC.
- ``write_timing_model`` sets the SDC's derates aside, so the models carry none. On ``base-3`` the
  slow model's clock-to-output of ``out_valid`` at 4 fF (761.8 ps) equals the flat path without
  derates (762.0 ps), against 800.1 ps with them. The top must derate the block's arcs as it derates
  its own cells. The macros' additional 5% (they have only a typical view) cannot be applied inside a
  model.
- ASAP7 ships one set of extraction rules, for one process corner, so the one SPEF serves the slow
  and the fast corner alike. Sign-off extracts with the same single set.
- The macros' Liberty views are typical only and are read at both corners.
- The SDC views stand alone. They source no file and use no variable or procedure of the sign-off
  command or the flow (see SDC views).

SDC views
~~~~~~~~~

The mode SDCs that sign-off reads count every port budget from the clock arrival at the block's
register nearest the mean arrival, which ``sdc.tcl`` of the sign-off command finds in the built tree.
That arrival differs between corners, so each mode has one SDC view for each corner, with the arrival
written in as a number. ``flow/sdc_view.tcl`` writes them in an OpenROAD session with the final
database, the view SPEF and the corner's Liberty. It reads the mode SDC as sign-off does, records the
register that each port delay takes as its reference, and writes the mode SDC out again with these
changes:

- ``set_propagated_clock [all_clocks]`` replaces the ``source`` line, followed by a comment that names
  each clock's reference register with its early and late arrival.
- Each port delay takes in that arrival. An input delay adds it and an output delay subtracts it, the
  late arrival for ``-max`` and the early one for ``-min``, which is how OpenSTA times a reference pin.
- Variables are replaced by the queries that they held, and the lockup-latch exception is kept only
  when the netlist has a lockup latch.

Clocks, uncertainty, case analysis, derates and the exceptions with their reasons are as in the mode
SDC, and so are the BUFx4 driver on every input and the 4 fF load on every output. Note that the
arrivals include that driver on the clock ports, so a session that gives the clock ports another driver
moves the registers' clock arrival but not the port delays. The first line of each view says that it
is generated and from what.

``make views`` reads each view in a fresh ``sta`` session with only the view netlist, the corner's
Liberty of the kit and the macros, the view SPEF and the view. A warning or error while the view is
read fails the target. The session reports the worst setup and hold slack from every input, to every
output and at every register data pin, and ``flow/compare_port_slack.py`` compares each with the same
report under the mode SDC in the session that wrote the view. A difference above 0.005 ps fails. The
view writes delays to 0.001 ps, and OpenSTA keeps times in single precision, whose last place is about
0.001 ps at the 10 ns shift period. The comparison also fails on a view that sources a file, uses a
variable or names a reference pin. ``make check-sdc-views-bad``, which ``make views`` runs last, moves
the ``-max`` output delay of ``dma_out`` by 1 ps in the functional view at the slow corner, and passes
only when the comparison fails on the setup slack of ``dma_out`` and nothing else.

On the final database of eco-19 (run views-3, ``runs/signoff_12.rst``) all four views passed, with
the largest difference 0.000977 ps over 57,777 slacks in ``func`` and 7,976 in ``shift``, and the bad
view failed on ``dma_out`` setup only. Before a final database was at hand, the SDC steps of the
recipe ran unchanged on two stand-in inputs, each as the final database with its own netlist:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - input
     - parasitics
     - result
   * - synthesized netlist, clocks propagated without a tree
     - none
     - all four views pass, largest difference 0.000977 ps (30,658 slacks in ``func``, 5,864 in
       ``shift`` at each corner); the bad view fails on ``dma_out`` setup only
   * - clock-tree database of a build whose floorplan scripts differ from this commit's, one lockup
       latch
     - ``estimate_parasitics -placement``
     - all four views pass, largest difference 0.000977 ps (57,777 slacks in ``func``, 8,010 in
       ``shift``); the bad view fails on ``dma_out`` setup only; the four views took 11.5 minutes

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make views NUM_CORES=4`` ran in the clean checkout of release 1.3 after signoff-20, on its final
database (run views-6, ``runs/release_1_3.rst``). It wrote all 11 views in 14.1 minutes and passed its
own check: 684 signal ports on their edges, 990 timing groups in each Liberty model, 98,184 nets in the
SPEF, and each of the four SDC views equal to the block's port slack within 0.005 ps (largest difference
0.000977 ps over 58,037 slacks in ``func`` and 8,028 in ``shift``), with the bad view failing on
``dma_out`` setup only. Each Liberty model was written in a session of its own with only its corner's
libraries. The views are built, not committed, and ``make views`` writes them again from the same
database.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

``make views NUM_CORES=4`` ran in the clean checkout of release 1.2 after signoff-16, on its final
database (run views-5, ``runs/release_1_2.rst``). It wrote all 11 views in 14.6 minutes and passed its
own check: 684 signal ports on their edges, 990 timing groups in each Liberty model, 94,118 nets in the
SPEF, and each of the four SDC views equal to the block's port slack within 0.005 ps (largest difference
0.000977 ps over 57,777 slacks in ``func`` and 8,006 in ``shift``), with the bad view failing on
``dma_out`` setup only. The views are built, not committed, and ``make views`` writes them again from
the same database.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make views NUM_CORES=4`` ran in the clean checkout of release 1.1 after signoff-13, on its final
database (``runs/release_1_1.rst``). It wrote all 11 views in 13.7 minutes and passed its own check:
684 signal ports on their edges, the supply ports on 44 M9 straps for ``VDD`` and 45 for ``VSS``, and
each of the four SDC views equal to the block's port slack within 0.005 ps, with the bad view failing
on ``dma_out`` setup only. Each view equals the one written before from eco-19's final database in the
long-standing build folder (run views-3): the same sha1 for the database, netlist, abstract, Liberty
models and the four SDC views, and for the SPEF once its date line is left out. The views are built,
not committed, and ``make views`` writes them again from the same database.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

``make views`` ran in the clean checkout of release 1.0 after signoff-8, on its final database
(``runs/release_1_0.rst``). It wrote all nine views in 2 minutes and passed its own check: 684 signal
ports on their edges (south 54, north 84, west 274, east 272), 990 timing groups in each Liberty model,
92,866 nets in the SPEF. Each view equals the one written before from eco-16's final database in this
project's long-standing build folder: the same sha1 for the database, netlist, abstract, Liberty
models and SDC files, and for the SPEF and GDS once their dates are left out. Eco-16 first made that
database. Its SDC views still sourced the sign-off command's ``sdc.tcl`` and were not meant for the top.

Views of base-3
~~~~~~~~~~~~~~~

The target was run on the final database of ``base-3``, which is not signed off. It wrote every view,
and the abstract held all 684 signal ports on their edges (south 54, north 84, west 274, east 272).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``base-3``)
     - slow
     - fast
   * - ``out_valid`` clock-to-output at 4 fF, in sta on the model
     - 761.8 ps
     - 440.6 ps
   * - ``dma_out[0]`` clock-to-output at 4 fF, in sta on the model
     - 340.7 ps
     - 209.2 ps
   * - ``core_clk`` insertion delay, rise, min to max
     - 322.8 to 449.6 ps
     - 205.5 to 271.2 ps
   * - ``fab_clk`` insertion delay, rise, min to max
     - 213.0 to 257.6 ps
     - 142.4 to 176.5 ps

The scan port buffers of ``base-3`` carry brackets in their names (``scan_out[4]_buffer``), so the timing
model sessions could not annotate their 32 nets from the SPEF and warned for each. The stitch script
now names them without brackets.

Scan and BIST access
--------------------

In shift mode ``scan_mode`` and ``scan_en`` are driven high, both clocks come from one tester source in
phase at 100 MHz, and the reset pins drive the reset nets directly. Every macro's chip enable is held
low in this mode.

- There are 16 chains, from ``scan_in[k]`` on the south edge to ``scan_out[k]`` on the north edge. Their
  lengths differ by one flop at most (851 each in release 1.3, 846 to 847 in release 1.2), and the
  stitching writes them to ``scan_chains.rpt`` of each run.
- The scan flops (``SDFHx1``) have only an inverted output, so a chain of an odd number of flops returns
  its pattern inverted.
- Where a chain passes from its ``core_clk`` part to its ``fab_clk`` part, a ``DLLx1`` lockup latch
  (``scan_lockup_*``) joins them (one in ``base-3``, in chain 15).
- ``scan_in``, ``scan_en``, ``scan_mode`` and the functional pins have 4.0 ns input delay and ``scan_out``
  4.0 ns output delay in shift mode, against the 10 ns period.
- In functional mode ``scan_mode`` and ``scan_en`` must be held low.

Only the shift is timed and simulated. A capture mode and ATPG patterns are not part of the block's
views.

The ten macros are tested by the memory BIST, not by scan. A BIST start packet on the stream input
(type 0x05) starts a March C- pass over all ten macros on ``core_clk``. A status request then returns the
result in bits 9:0 (one fail bit per macro) and bit 10 (a BIST has completed) of the status word, as
*Galah-CABAC interface*, section Status and activity words, gives. BIST leaves every macro all zero and
clears ``table_valid``, so the host must load the context table again before decoding. The block has no
separate BIST pins.

DMA latency
-----------

The DMA bus has three register stages on ``fab_clk`` and no handshake. A word that stands on ``dma_in`` in
cycle *c* is taken by the first stage at the end of that cycle and stands on ``dma_out`` in cycle
*c* + 3, three ``fab_clk`` cycles later. Each side has 400 ps of the 1 ns cycle outside the block,
counted from the mean arrival of ``fab_clk`` at the block's registers, which leaves 570 ps from the west
pin to the first stage and from the last stage to the east pin after 30 ps of uncertainty.

Known limits
------------

- Hold at FF has 8.1 ps of margin inside the block (run signoff-20; 8.0 ps in release 1.2, on a scan
  path in the inverse transform).
- The IR figures count the specification's macro analysis powers on top of the macros' Liberty power
  (see IR budget), which is the more demanding reading.
- The macros are the kit's ``fakeram`` and ``fakeregfile`` models. They have typical-corner Liberty only and
  no layout, so the GDS holds them as empty cells and is not a complete layout. Timing through them
  rests on the typical views.
- The timing models hold functional mode only and leave out every path inside the block. Flat timing
  of the top through the block needs the netlist and the SPEF.
- One SPEF serves both corners, because the kit has one set of extraction rules.
- The SDC views hold the port delays of one corner each.
