Galah-CABAC specification
=========================

Galah-CABAC decodes one H.264 High 4:2:2 Intra stream coded with CABAC and reconstructs its samples.
It sits in a professional camera and editing SoC that carries two such streams, one per playback
channel, and one copy of the block serves each. The block is one flat ASAP7 design, ``galah_cabac``, of
about 50,000 cells and ten SRAM macros, clocked at 800 MHz. A 272-bit DMA bus of the SoC passes through
it on its own 1 GHz clock.

The ports, packet formats, status word and output order are given in the interface note
(*Galah-CABAC interface*). This note covers the design behind them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - clocks
   * - ``core_clk``
     - 1.25 ns
     - all decoding logic, the memory BIST, all ten macros (both ports of the context banks)
   * - ``fab_clk``
     - 1.0 ns
     - the DMA pipeline only, asynchronous to ``core_clk``

No functional signal crosses between the two clocks, so the block needs no data synchronizer. Each
reset pin passes through its own two-flop synchronizer (``reset_sync``), whose output is the synchronous
reset of every other flop in that domain. ASAP7 scan flops have no asynchronous reset, so the reset is
synchronous throughout and the clock must run for at least four cycles during reset.

Every register group of eight bits or more with a load enable sits behind an ICG cell in the
``clock_gate`` wrapper. Its enable is the load enable or the synchronized reset, so gated registers take
their reset (design review R7). The DMA stages load every cycle and are not gated.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - mode
     - pins
     - behaviour
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - normal operation
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - the tester drives both clocks in phase at 100 MHz; the reset pins drive the reset nets directly
       and every macro's chip enable is held low

Scan uses 16 balanced chains of ``SDFHx1`` flops, stitched by location, with a ``DLLx1`` lockup latch
wherever a chain changes clock domain. The four synchronizer flops are not scanned.

The core and fab resets act alone as the interface note states. The port gates on ``in_ready`` and
``out_valid`` follow their registers, and both synchronizers assert on the clock, so the ports close at
the first edge at which the logic behind them takes reset (R11).

Clock tree
~~~~~~~~~~

The tree is built of LVT ``BUFx12`` cells, with its wires estimated at M5's resistance and routed on M4
to M7, where a wire has half the resistance of M2 and M3. Large nets get clusters of up to 20 sinks
within 30 um. The macros' clock pins join the register tree after it is built, each through a ``BUFx4``
beside the pin fed from the nearest leaf of its clock, so that a macro is clocked about when the flops
around it are.

Sign-off allows 60 ps of slew at a register's clock pin at the typical corner. On release 1.1's routed
database every leaf net whose farthest sink lay within 30 um of its driver read at most 43 ps, and
leaves reaching 40 to 60 um read up to 92 ps (``runs/triage_1.rst``). So the tree stage holds every leaf
to a radius of 30 um. A gated net of under about 200 sinks is built by the tree builder without sink
clustering, with sinks handed to leaves by count, so the stage then moves a register that hangs on a
trunk net beyond the radius to the nearest leaf below it, shares the sinks of sibling leaves out again by
place and moves each leaf buffer to the centre of its sinks, and splits a leaf that is still wider with
one more buffer of the same kind on the same parent net. The tree keeps its depth throughout.

The root nets of each tree have double spacing on M4 to M7 (rule ``clock_root``). The tree builder's own
rule doubles the spacing on every layer, and the router then holds the pin-access vias of those nets on
M1 and M2 to it when it reads routed wires back, which leaves markers that an incremental route cannot
clear (probe ``eco-p7``). The rule on the clock layers alone removes them (probe ``eco-p8``).

Units and pipeline
------------------

Data flows from the south edge to the north edge.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - unit
     - modules
     - job
   * - stream front end
     - ``stream_frontend``
     - input register, packet framing and resynchronization, emulation-prevention removal, byte FIFO
       and bit shifter, configuration and scaling-list registers, table loads, control packet order
   * - syntax parser
     - ``syntax_parser``, ``neighbor_syntax``
     - MB-layer and residual state machines, binarization, context selection, left syntax registers,
       top syntax line, concealment
   * - arithmetic decoding engine
     - ``arith_decoder``, ``context_store``
     - range and offset loop, decision, bypass and terminate decoding, context cache, context
       initialization
   * - residual path
     - ``dequant``, ``inverse_transform``
     - level scaling with scaling lists, luma DC and 4:2:2 chroma DC transforms, 4x4 and 8x8 inverse
       transforms
   * - prediction
     - ``intra_predictor``, ``recon_add_clip``, ``neighbor_lines``
     - 4x4, 8x8 (with reference filtering), 16x16 and 8x16 chroma prediction, add and clip, left
       neighbours in registers, top neighbours in the line macros
   * - sample output
     - ``sample_output``
     - output registers, skid buffer, status collector and status words
   * - DMA pipeline
     - ``dma_pipeline``
     - three 272-bit register stages on ``fab_clk``
   * - memory BIST
     - ``mbist_controller``
     - March C- over all ten macros
   * - wrappers
     - ``sram_ctx_bank``, ``sram_256x64``, ``sram_128x64``, ``sram_256x128``, ``clock_gate``, ``reset_sync``
     - one module for each macro type, the ICG cell and the synchronizer

The parser and reconstruction run concurrently on the two coefficient buffers. The parser fills one
buffer while the residual path reads the other, and each MB's record (position, kind, prediction
modes, availability, QP'Y, QP'Cb, QP'Cr, transform size, coded flags and the 18-bit DC levels) travels
beside its buffer. The residual path runs ahead of prediction through a short FIFO, so only
prediction, add and clip wait for reconstructed neighbours.

Arithmetic decoding loop
~~~~~~~~~~~~~~~~~~~~~~~~

The range and offset update of a context-coded bin closes in one cycle and holds no memory read. Its
path is the 4:1 select of rLPS by ``range[7:6]``, the 9-bit subtraction ``range - rLPS`` and the compare
with the offset in parallel, and the renormalization shift of range and offset, which takes its new
bits from the bit shifter's output register. The four rLPS candidates, the LPS shift amounts and both
next states of the context are looked up a cycle ahead from the context's state. Two bypass bins are
decoded a cycle by comparing the offset with one, two and three times the range.

The contexts of the group being decoded (the MB layer, or the coded-block, significance, last and level
contexts of one residual block category, at most 64) sit in a register cache of two sets. The next
group fills one set while the current group decodes from the other, and a set is written back with the
banks' write masks when its group ends. The banks are interleaved by word (bank = ctxIdx[3]), so a fill
reads sixteen contexts a cycle. The rules for a fill that meets a pending write-back, and for a new
slice, are in the interface note (R1, R2, second review S2).

A decision on the same context as the previous bin, a bypass bin or pair and a terminate bin are
decoded in the cycle they are accepted. A decision on a new context takes a second cycle, because the
cache lookup and the range update do not fit in one cycle together. In that second cycle the engine
also looks up, in the current cache set, the contexts of the parser's next request for both outcomes
of the bin, which the parser holds in registers, and loads the one that the bin selects. A decision
on that context then takes one cycle, so a run of decisions that each change context costs 1.5
cycles a bin. A fill loads one cache row of up to eight contexts a cycle, one half-word from each
bank.

Memories
--------

Every macro sits behind a wrapper with a BIST port, and sign-off simulates them with the project's own
behavioural models, which use the macros' Liberty pin names. A model's read word is unknown in every
cycle in which the macro, or its read port, is not selected, so a read word is good only in the cycle
after the read. The organisation of each macro is given in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - macro
     - count
     - area (um2)
     - use
   * - ``fakeram_256x128``
     - 4
     - 1,404.5 each
     - top-neighbour lines, a luma pair and a chroma pair
   * - ``fakeram_256x64``
     - 2
     - 702.2 each
     - context initialization table, top-MB syntax line
   * - ``fakeram7_128x64``
     - 2
     - 361.2 each
     - coefficient ping-pong buffers
   * - ``fakeregfile_64x64``
     - 2
     - 234.1 each
     - context banks

The macros take 8,213 um2 together. Their views are typical only, so timing derates them by 10%.

The context initialization table holds data that the host loads. The reference model and the bench use
a table that the model generates within the standard's value ranges; it is not the standard's table.
BIST overwrites every macro, so the host reloads the table after a BIST.

Throughput budget
-----------------

At 2160p60 there are 240 x 135 x 60 = 1,944,000 MBs a second, so 800 MHz leaves 800e6 / 1.944e6 = 411
cycles per MB. At 400 Mbit/s the average MB carries 400e6 / 1.944e6 = 206 bits.

Two coefficient buffers let the parser run one MB ahead of reconstruction, so MB *n* costs the larger
of parsing MB *n* and reconstructing MB *n* - 1. The budget is the mean of that larger figure, not the
larger of the two means (R3).

- Reconstruction needs 128 cycles per MB at four samples a cycle, plus the wait for each block's
  reconstructed neighbours. We hold it to 200 cycles for every MB type.
- The engine decodes a context bin in one cycle when its context is held or was looked up ahead,
  and in two otherwise, and two bypass bins a cycle. Camera content carries about 1.1 bins a bit,
  most of them decisions that change context, so we budget 1.8 cycles a bit for parsing, MB-layer
  elements and group changes included, which is 371 cycles at 206 bits.

The sustained bench run is one 2160p MB row of 240 MBs with the statistics of an encoder's intra
output, at an average of at least 206 bits. It reports the figure ``cycles_per_mb`` in steady state at
the output, whose limit is 411. Above 390, the look-ahead second bin is the first remedy. The ``modes``
run holds 8x8 I_NxN MBs without residual to 200 reconstruction cycles per MB.

Floorplan
---------

The core is a landscape rectangle of aspect 1.5 at 52% starting utilization, counting standard cells,
taps and macros on the floorplan database after the scan flops are swapped in. The size was derived
from the synthesized cell area of the frozen RTL and is now fixed in the floorplan script, so later
netlists are placed in the same outline and their utilization is checked against 52%.
For the first placement (run ``place-1``) the cells took 12,002 um2 after the scan swap, the taps
about 198 um2 and the macros 8,213 um2, so the core needs 20,413 / 0.52 = 39,255 um2, which at 1.5:1
is 242.7 by 161.7 um. The plan's estimate of 206 by 137 um assumed 6,500 um2 of cells.

- North band: the four 84 um line macros stand on the north edge, two either side of the
  reconstruction cluster, pins facing it. The cluster sits north of centre under the ``out_`` pins.
- Middle: the two coefficient buffers sit between the parser and the residual path, pins facing the
  residual path. They are stacked on their long edges, the lower one turned MY and the upper one R180.
- Macros are flush with the core edge or at least 14 um from it, because shorter rows get no taps.
  Channels between macros are at least 10 um wide and carry soft blockages, or the macros abut.
- South band: the front end sits over the ``in_`` pins. The engine sits between the two context banks,
  whose pins face it. The initialization table and the syntax line stand on the south edge beside the
  parser.
- DMA: its pins take the middle 60 um of the west and east edges. Stage 1 sits within 15 um of the west
  edge, stage 2 near the centre and stage 3 within 15 um of the east edge. The bus runs on M4 and M6 and
  may cross macros, which block only M1 to M4. No macro lies within 15 um of the west or east edge in
  that band.

Every macro's obstruction covers M1 to M4 over its whole outline, and its pins lie on M4 along one
side. Where two macros abut, a pin next to the shared edge has no clean access, because the router's
wire to it on M4 must keep its spacing from the other macro's obstruction. The 128x64 buffer has
``rd_out[0]`` 0.048 um above its lower edge and ``clk`` 0.216 um below its upper edge, so both buffers
turned MY put ``rd_out[0]`` of the upper one 0.048 um from the lower one's obstruction, and no route to it
was clean in release 1.0 (``runs/eco_route.rst``). Turned R180, the upper buffer keeps its pins on the east
side and brings ``clk`` to the shared edge, so each side of that edge has its nearest pin at least
0.216 um away, the clearance that the lower buffer's ``clk`` had in release 1.0 and routed clean with.
The floorplan script checks that no pin lies closer than 0.2 um to an abutted edge.

``place_macro`` puts every macro pin on an M4 track (0.048 um pitch). The buffer's pins lie 0.060 um
plus whole tracks above its lower edge, or 0.228 um plus whole tracks when it is turned R180, so the
two orientations need body positions that differ by half a track. The upper buffer therefore stands
0.024 um above the lower one (y = 85.800 and 85.776 um in run base-6), too little for a wire or a row,
and the floorplan check counts a stack gap under one M4 track as abutment. It also holds the placed
and the final database to the floorplan's macro places.

Every cell pin is reached on M2 and M3, so the global router keeps those layers freer than the
platform does. It derates M2 by 50%, M3 by 40% and M4 to M7 by 20%, against 25% on every layer in the
stock flow. In run ``base-3`` this took a quarter of the wire off M2 with no overflow (see the run
records). The placer keeps the stock derating, since at these values it inflates the cells of a flat
block.

Power grid and IR drop
----------------------

Signals use M1 to M7; the power mesh uses M8 and M9. Below it are M1 and M2 rails and M5, M6 and M7
straps, and the macros join through M4 to M5 macro grids.

Bumps stand at a 50 um pitch in both directions, centred at (25 + 50 *i*, 25 + 50 *j*) um from the die
origin, VDD where *i* + *j* is even and VSS elsewhere. Each bump feeds the M9 straps of its net under its
16 by 16 um pad. Sign-off's power sources cover that contact: points one strap width apart along the
16 um of each such strap, since sign-off makes each point a square as wide as the strap.

The limit is a static drop of 3% per rail at 1.25 times power-virus power. Static drop is linear in
current, so this equals 3 / 1.25 = 2.4% at the virus power that sign-off computes, which is the limit
that sign-off applies.

Grid pitches
~~~~~~~~~~~~

We size the grid for 2.4% of the 0.7 V typical supply, 16.8 mV on each rail, at the plan's virus
estimate of 60 mW. The macros take 20.8 mW of it at their analysis powers, so the standard cells draw
about 40 mW over the 31,000 um2 outside the macros, or 1.8 uA/um2 on average. We size every level below
the mesh for 4 uA/um2, about twice the average, because the virus concentrates its current in the
transform and prediction cluster. Resistances are the platform's design-time values (per micron of
minimum-width wire and per cut). Each strap of one net is fed at both ends by the next level up, so a
segment of length L carrying i' per micron drops r i' L\ :sup:`2` / 8.

.. list-table::
   :header-rows: 1

   * - level
     - pitch per net
     - drop at 4 uA/um2
   * - M9 and M8 mesh, 1.6 um straps, fed under each 16 um bump pad (8 VDD bumps, 10.8 mA each)
     - 10.8 um
     - 5.1 mV, at the average current
   * - M7 straps, 0.544 um, between M8 crossings
     - 10.8 um
     - 0.5 mV
   * - M6 straps, 0.288 um, between M7 crossings
     - 10.8 um
     - 0.8 mV
   * - M5 straps, 0.12 um, between M6 crossings
     - 10.8 um
     - 2.4 mV
   * - V2 to V5 stacks from the rails to M6
     - at every strap crossing
     - 1.8 mV
   * - M1 and M2 rails in parallel, between M5 straps
     - 0.54 um
     - 0.9 mV
   * - total
     -
     - 11.5 mV, 1.6% of 0.7 V

The mesh term treats M8 and M9 as one sheet of 0.4 x 10.8 / 1.6 = 2.7 ohm/sq, fed over a disc of 8 um
radius in a cell of 4,900 um2 for each bump: (10.8 mA x 2.7 ohm / 2 pi) x (ln(39.5 / 8) - 1/2).

At 10.8 um the grid meets the limit with about 30% to spare at the estimate. Halving the M5 and M6 pitch
would take the total to about 7.4 mV but doubles the V2 to V4 stacks that cross M3 and M4 over every
row, which is where the router's M3 markers gather (``runs/route_diagnosis.rst``).

The estimate proved wrong in where the current enters. Sign-off counts 61 mW at the virus, close to
the estimate, but 47.9 mW of it in the macros, because it adds the specification's analysis power of
each macro to the macro's own Liberty power, and only 13 mW in the standard cells. About three
quarters of the current therefore enters through the macros, and the context banks draw 5.6 mW each
on 234 um2, twelve times the core's average density. A macro reaches the core grid only through its M5
grid where M6 straps cross it, and from there through the straps above M6, so those straps set the
drop at the banks. Sign-off read 3.42% at ``u_ctx_bank0`` on the grid of the table above
(``runs/ir_drop.rst``, probe ir-probe-5).

Grid as built
~~~~~~~~~~~~~

The grid script builds at the floorplan, before any signal is routed:

.. list-table::
   :header-rows: 1

   * - level
     - straps
     - pitch per net
   * - M1 and M2 rails
     - 0.018 um, every row
     - 0.54 um
   * - M5
     - 0.12 um
     - 10.8 um
   * - M6
     - 0.288 um
     - 10.8 um
   * - M7
     - 0.544 um, VDD and VSS alternating every 2.7 um
     - 5.4 um
   * - M8 and M9
     - 1.6 um, VDD and VSS alternating every 2.7 um
     - 5.4 um
   * - macro grids
     - M5 over each macro, 0.12 um, joined to its M4 supply pins and to the core grid's M6
     - 2.16 um
   * - context banks (hot spot 1)
     - M5 as the other macro grids, and M6 of 0.288 um over each bank and its 2 um halo
     - M5 2.16 um, M6 5.4 um

Above M6 each net repeats every 5.4 um. Sign-off's probe of exactly this grid on base-4's placement
(ir-probe-7) read VDD 1.84% and VSS 1.60%, against 3.42% and 2.58% with 10.8 um above M6, so the
limit of 2.4% holds with 23% to spare. M8 and M9 carry no signal. M7 has a 0.064 um track pitch, so
a 0.544 um strap with its spacing takes about ten of the 84 tracks in every 5.4 um, and the two straps
of a period take about a quarter of M7's tracks. Signal routing keeps the other three quarters,
against 0.24% of M7's capacity that global routing used in run base-6. M5 and M6 keep 10.8 um,
because they carry most of the signal wire above M4 and the DMA bus.

The flow's own drop analysis (``make ir-estimate``) sizes the grid on the placed database before
routing. It reads the virus activity that sign-off's power check wrote, matched by pin name, adds each
macro's IR analysis power to its Liberty power as sign-off does, and solves both rails at the typical
corner from the specification's bumps. On base-7's placed database it puts the worst point at
``u_ctx_bank1`` on both rails, as sign-off does on the final database: VDD 10.1 mV (1.44%) and VSS
8.2 mV (1.17%), against sign-off's 12.1 and 8.5 mV (``runs/ir_estimate_1.rst``). The placed database
has no clock tree or hold buffers, so the estimate reads low by about the clock buffers' share. Its
earlier form, with activity propagated from the inputs at the slow corner, ran the dequantizer's DC
paths at full rate and put the worst point at the south-east corner, where sign-off sees 2 mV. Sign-off's
ir check judges the grid on the final database. A hot spot that the sign-off map shows is cleared
locally, near the macro or cluster that drops most, in a section of its own in the grid script, with
sign-off's map before and after. For IR analysis each macro draws 3.0 mW (256x128), 2.0 mW (256x64) or 1.2 mW (128x64 and 64x64).

Hot spot 1: context banks
~~~~~~~~~~~~~~~~~~~~~~~~~

Every sign-off map of the grids above put the worst drop on or beside ``u_ctx_bank0`` and
``u_ctx_bank1`` (``runs/ir_drop.rst``), and ir-probe-8 showed that M6 at 5.4 um lowers it (1.62%
against 1.84% for VDD), while M5 does not matter. The banks' current reaches the core grid only where
M6 crosses their M5 macro grid, so the grid script's first hot-spot section gives the two banks a macro
grid of their own with M6 straps every 5.4 um over each bank and its halo. pdngen cuts the core grid's
M6 out of that area, and the section's offset puts every second pair on the core grid's own track, so
the bank area keeps the core's straps and gains one pair between each two. This adds three M6 pairs a
bank, over the macro, where no standard cell sits and M6 carries only wires that cross it. The section
is built at the floorplan, so the router sees it.

The flow's estimate on base-7's placed database (``make ir-estimate``, and the same with ``HOT_SPOTS``
empty) reads the worst drop over each bank and 5 um around it:

.. list-table::
   :header-rows: 1

   * - rail
     - without the section
     - with it
   * - VDD, ``u_ctx_bank0`` and ``u_ctx_bank1``
     - 12.4 and 12.5 mV
     - 10.0 and 10.1 mV
   * - VSS, ``u_ctx_bank0`` and ``u_ctx_bank1``
     - 11.0 and 10.9 mV
     - 7.9 and 8.2 mV

``make ir-before`` builds the grid again without the hot-spot sections on a copy of the final database
and maps sign-off's drop there, beside sign-off's own map of the final database. On the final database
of run signoff-12 the section took the drop at ``u_ctx_bank1`` from 1.83% to 1.72% on VDD and from
1.60% to 1.21% on VSS (``runs/signoff_12.rst``). The worst VDD point is then the bank's clock buffer,
just outside the section's area, where the core grid's M6 straps stop short of the bank's own; the
next lies at the coefficient buffers' clock buffer. Both are within the limit with 28% to spare.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - budget
   * - ``core_clk`` setup
     - 1,250 - 30 ps uncertainty = 1,220 ps, with 5% derates at SS and 10% on the macros; a macro read
       costs about 240 ps of it
   * - ``core_clk`` hold
     - 8 ps uncertainty, met at FF
   * - stream input
     - 560 ps input delay, so 1,250 - 560 - 30 = 660 ps from pin to the input register
   * - ``in_ready``
     - 560 ps output delay, so 660 ps from its register to the pin
   * - sample output
     - 625 ps output delay, so 595 ps from the output registers to the pins
   * - ``out_ready``
     - 625 ps input delay, so 595 ps to the load enable of the 67 output registers
   * - DMA bus
     - 400 ps input and output delay: 1,000 - 400 - 30 = 570 ps from the west pin to stage 1 and from
       stage 3 to the east pin, and about 100 um a stage in between
   * - scan shift
     - 10 ns period, 4.0 ns input and output delay on ``scan_*``

Port delays count from the mean clock arrival at the registers, and port registers sit within 5% of
the period of that mean. The first synthesis is accepted when placed timing at SS, with scan flops,
clock gates, derates and uncertainty, is within 5% of the period: a ``core_clk`` WNS of at least -62 ps
and a ``fab_clk`` WNS of at least -50 ps.

LVT is the first Vt flavour (flops and clock tree); SLVT is used for repair and is limited to 28% of the
cells.

Implementation flow
-------------------

Each repair runs in the stage that owns what it repairs, and the routed database gets only the last few
misses.

- Placement frees ``scan_en`` and ``scan_mode``, which the functional SDC holds low, so that the port
  buffers and ``repair_design`` see both nets switch as they do between shift and capture. ``scan_en``
  has a load on every scan flop and clock gate, and ``scan_mode`` reaches the reset selects and the
  macros' chip enables.
- The tree stage builds the tree as above and repairs setup and hold on its estimate, with 5 ps of hold
  margin.
- The global-route stage repairs electrical limits, then setup with 3 ps of margin and hold with 12 ps, on
  its own estimate. On release 1.1's databases every endpoint under 20 ps of setup gained at least
  6.8 ps once routed, and hold lost up to 16.3 ps, most at the macro inputs (median 4.3 ps); a 12 ps
  margin left 198 of 5,874 near endpoints under 8 ps after routing (``runs/triage_1.rst``). Setup
  repair swaps cells to SLVT as one of its moves.
- Detailed routing runs without an iteration bound, until no marker is left.
- The ECO stage is the stock incremental round. It reads the routed database with its own extraction,
  repairs on it with 5 ps of setup margin (a changed net has no wire load until it is routed again) and
  8 ps of hold margin (sign-off also times the typical corner, which the flow does not load), moves
  each buffer that its slew repair adds and that drives more than one load to the centre of its loads,
  so that the new net it cannot time stays short and the long wire falls on the buffer's input, places
  the new and resized cells with every other cell locked, takes the wires off the nets that changed, and
  calls the router once on the whole database with no net held. The stage fails on any marker, unrouted
  net or antenna violation.
- The final stage repairs setup with threshold swaps alone (5 ps of margin), chosen on the extraction of
  the ECO's routed database in a session that writes no database, since the resizer's swaps take the
  wires off their nets there. The routed database then gets the same swaps, which change no footprint,
  pin or wire, and the stage fails if hold goes negative. A net that the ECO buffers is timed there with
  no wire load, so its router call can leave a miss (-64.5 ps in eco-21, with the slew buffer beside
  its driver, cleared by 18 swaps; none was left in eco-22, and the stage made no swap).

The shift-mode hold of ``scan_in``, ``scan_out`` and the reset pins is added to the functional SDC in
every repair (``flow/shift_hold.tcl``). On release 1.1's final database this view read every ``scan_out``
port 3 ps stricter than sign-off's shift mode at FF.

Verification
------------

The Python reference model gives the expected output words of every bench case, bit for bit. The
self-checking top-level testbench streams the model's cases and checks every output word, the picture
and concealment counts, the reset behaviour of both domains and the DMA bus. One run is the sustained
workload that measures ``cycles_per_mb``; another is the power virus whose activity sign-off uses for
power and IR drop.
