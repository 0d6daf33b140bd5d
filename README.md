# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![routed layout of release 1.3's final database (run signoff-20)](runs/layout_route.png)

This is release 1.3. A fresh clone of commit 5a210f3 (with commit 56975fb, which empties
`signoff/pending`, pulled in during global route) with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record`, which built every stage to the final GDS and gave `SIGNOFF PASS` with 28
checks passed and 6 not applicable (run `signoff-20`), and every project check passed on the same
database. Sign-off with the release bars passed on it too, 29 checks with the record compared (run
`signoff-21`), and `make views` wrote every hand-off view (run `views-6`, `runs/release_1_3.rst`). The
final DEF, netlist and GDS equal those of the candidate's runs `eco-22` and `signoff-19` in the
long-standing build folder. Release 1.2 (commit f27094e, `runs/release_1_2.rst`) has its figures in
the last column of the table below.

Release 1.3 keeps release 1.2's outline, grid and limits, and changes the RTL against two faults
reported in release 1.2 (`runs/rtl_faults_1.rst`):

- The residual path took a stalled coefficient word from the buffer macro after its chip enable had
  gone low, which no document says the macro holds. A register now captures the word in the cycle
  after its read, and the project's macro models give an unknown read word in every cycle without a
  selected read, as the kit's models do (every bench run failed on them with release 1.2's RTL).
- A decision on a new context cost the engine two cycles. The engine now looks up the next request's
  context for both outcomes in the second cycle of a looked-up decision, so runs that change context
  take 1.5 cycles a bin. The sustained bench stream now has an encoder's statistics (240 MBs, 208.9
  bits and 1.11 bins a bit per MB), on which release 1.2's engine took 416 cycles per MB and this one
  takes 358, against 411.

8x8 I_NxN MBs without residual take about 172 reconstruction cycles per MB with four lanes and 153
with eight (run `rtl-faults-1`), within 200; the bench and the predictor's unit bench hold them to 200.

The flow is release 1.2's with two steps added. The ECO moves each buffer that its slew repair adds
and that drives more than one load to the centre of its loads, since the repair times the new net with
no wire load: in `eco-21` the buffer `wire23587` stood 20 um from its 80 loads, whose routed slew then
read 0.3312 ns against 0.32 ns and whose paths missed setup by 64.5 ps; moved 18.1 um in `eco-22`,
the routed database has no slew violation and +6.5 ps of setup. The final stage repairs setup with
threshold swaps alone, chosen on the extraction of the ECO's routed database, since a swap keeps each
cell's footprint, pins and wires; it made 18 swaps on `eco-21`'s database and none on `eco-22`'s.

Release 1.2 kept release 1.1's RTL, outline, grid and limits and moved each repair to the stage that
owns it (`doc/specification.rst`, clock tree and implementation flow; `doc/design_review.rst`, review
of release 1.1):

- The tree stage holds every clock leaf to a radius of 30 um, derived from release 1.1's routed
  slews: registers on trunk nets move to a leaf, sibling leaves share their sinks by place, and wider
  leaves get one more buffer. The tree meets the clock slew limit as built (42.8 ps at TT on the tree
  stage's estimate, 44.0 ps routed, 35.6 ps in sign-off against 49.0 ps in release 1.1), the ECO adds
  no clock buffer, and no flow script names a generated net or instance (`make clock-report`; runs
  `triage-1`, `base-8`).
- Placement frees `scan_mode` as it frees `scan_en`, so its port buffer drives no net over 86 um.
- The global-route repair keeps 3 ps of setup and 12 ps of hold margin, set from the spread between
  its estimate and the routed extraction (`make slack-spread`), and the flow's view of the tester's
  output hold now reads 3 ps stricter than sign-off's, so the extra `scan_out` margin is gone.
- The ECO is the stock incremental round: the repairs on the routed extraction, legalization of the
  new cells only, one router call with no net held and no clean-up call. It took 38 minutes in `signoff-16` against
  release 1.1's 130, over the target of about 30; the router walks the whole die twice in its
  incremental mode whatever is left to route (`runs/base_8.rst`).
- The root nets of the clock tree get a rule that doubles the spacing on M4 to M7 only, where their
  wires run, so the router does not hold their pin-access vias to it (probe `eco-p8`).
- The grid estimate reads sign-off's virus activity and finds the worst point where sign-off does
  (`ir-estimate-1`), and the IR maps share one mV scale, with their difference maps.

Release 1.2 ended some figures worse than release 1.1's, all inside their limits:

- The VSS drop, 1.53% against 1.21%: two large clock drivers share one VSS rail end 9.1 um from its
  stack east of the coefficient buffers (`vss-trace-1`).
- The port skew of `fab_clk`, 14.2 against 7.2 ps (50 ps allowed): release 1.1's ECO splits had
  delayed the west capture registers next to a slow east trunk arm, and in release 1.2 that arm also
  couples 7.5 fF to a bus net (`skew-trace-1`).
- Sign-off's clock skew figure, 94.3 against 79.8 ps, and the shift mode's port skew of `core_clk`,
  47.3 against 43.0 ps (500 ps allowed): the tree builder's balancing above the clock gates came out
  differently on the new placement, not the leaf step (`skew-trace-1`). The functional port skew of
  `core_clk` fell from 39.7 to 35.9 ps.
- The shift mode's output hold at FF, +13.6 against +38.7 ps, at `scan_out[7]`: release 1.1's ECO
  kept 10 ps more hold margin on `scan_out` than elsewhere, which release 1.2 drops; the rest of the
  difference was not traced.
- The global-route stage, 33 minutes against 12 minutes, since it now repairs hold at a 12 ps margin
  (3,714 buffers), where release 1.1's ECO added 1,668.

Releases 1.3, 1.2, 1.1 (commit 85823b2, runs `signoff-13` and `signoff-14`, `runs/release_1_1.rst`) and
1.0 (commit 97a647b, runs `signoff-8` and `signoff-9`, `runs/release_1_0.rst`) stay buildable from
their commits.

## Targets and results

| target | limit | release 1.3 | run | release 1.2 (`signoff-16`) |
|---|---|---|---|---|
| throughput, sustained 206-bit MBs | at most 411 cycles per MB | 358 on the stream with an encoder's statistics (208.9 bits per MB) | `signoff-20` (bench `+test=sustained`) | 370 on the former stream; 416 on this one (`rtl-faults-1`) |
| standard cells | 100,000 in the limits, which sign-off holds to 1.5 times that (plan 50,000) | 88,282 after synthesis (sign-off's count); the size check passes (81,715 without buffers and ties) | `signoff-20` | 78,138 without buffers and ties (sign-off's count), 84,474 after synthesis, 93,470 in the final database |
| die area | at most 40,978 um2 (frozen outline) | 40,977.8 um2 (core 242.46 x 161.73 um) | `signoff-20` | the same |
| starting utilization | 52% | 52.92% on the floorplan database, with scan flops, taps and macros (52.93% in the floorplan check) | `base-9`, `signoff-20` | 52.01% |
| `core_clk` setup, routed, sign-off | WNS at least 0 at SS, TT and FF, both modes | +6.5 ps at SS (func), with no threshold swap in the final stage | `signoff-20` | +11.5 ps |
| hold, routed, sign-off, both modes | at least 0 at SS, TT and FF | +8.1 ps at FF, +16.5 ps at SS, +13.7 ps at TT | `signoff-20` | +8.0 ps at FF, +11.1 ps at SS, +10.6 ps at TT; output hold +13.6 ps at FF |
| `fab_clk` DMA bus, three cycles, 400 ps budgets | met | met in both modes; port skew 20.2 ps at SS | `signoff-20` | met; port skew 14.2 ps at SS (50 ps allowed) |
| `core_clk` port skew and clock slew at TT | at most 62.5 ps (func), 500 ps (shift); 60 ps | 27.0 ps (func, SS), 50.9 ps (shift, SS); clock slew 44.3 ps | `signoff-20` | 35.9 ps (func), 47.3 ps (shift); clock slew 35.6 ps |
| signal slew and capacitance | at most 0.32 ns, Liberty's capacitance | no pin over; worst slew 0.3056 ns at SS; capacitance met | `signoff-20` | no pin over; worst slew 0.304 ns at SS |
| router markers | 0 | 0 after detailed routing with no bound (seven iterations), and 0 after the ECO's one router call (415, 8, 0) | the route and ECO stages of `signoff-20` | 0 (71, 5, 0 in the ECO) |
| sign-off routing, DRC, LVS | pass | pass (routing 6 of 6, DRC 3 of 3, LVS 7 of 7 items) | `signoff-20` | the same |
| static IR drop at virus power | 2.4% per rail | VDD 1.74% (12.2 mV), VSS 1.27% (8.9 mV) | `signoff-20` | VDD 1.66% (11.7 mV), VSS 1.53% (10.7 mV) |
| power at the virus | virus above the sustained run | 61.95 mW at the virus, 1.020 times the sustained run's 60.76 mW (240 MBs) on the same database | `signoff-20`, `make signoff` | 60.40 mW against the sustained run's 58.65 mW (1.030 times) |
| RTL against the final netlist | pass | equiv passes; the RTL comparison passes, 7 of 42,692 compare points by 20,000 random cycles, not proved | `signoff-20` | pass; 7 of 42,494 compare points by 20,000 random cycles |
| memory BIST on the final netlist | passes | passes (gatesim 24 of 24 items, with macro models that do not hold their output) | `signoff-20` gatesim | passes |
| scan chains | 16, lengths within one flop, shift through each | 16 of 851 flops, 13,616 scan flops, each shifted in simulation of the final netlist | `make signoff` in `signoff-20` | 16 of 846 to 847 flops, each shifted |
| four-state run, RTL and final netlist | no control output unknown after reset | passes on both | `make signoff` in `signoff-20` | passes on both |
| SLVT share | at most 28% of cells | 5.5% of 97,530 cells | `make signoff` in `signoff-20` | 4.7% of 93,470 cells |
| bench coverage and mutants | 90% of lines and branches; 26 of 30, and 14 of 20 in control logic | 98.6% and 97.9%; 30 of 30, 19 of 20 (survivor `want_cached`) | `signoff-20` | 98.6% and 98.0%; 30 of 30, 19 of 20 |
| ECO stage | adds no clock buffer, holds no net, no clean-up call, about 30 minutes | no clock buffer, no net held, one router call; 48.7 minutes (router call 41.1) | `signoff-20` (logs' times) | 38 minutes |
| CI run time | about 20 minutes | 1,004 s for `.ci/run` on a fresh clone of 10c548e here, beside sign-off | `.ci/run` | 638 s on the CI service |

Figures come from the runs named in the fourth column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area. The setup of +6.5 ps is the ECO's own result after its
router call; `eco-21`'s database, with the slew buffer beside its driver, read -64.5 ps there
(`runs/base_9.rst`).

## What is open

- IR drop: sign-off adds the specification's macro analysis powers (20.8 mW) to the macros' Liberty
  power (27.7 mW), so the macros draw 48.5 mW of the virus's 61.95 mW in the analysis (`signoff-20`), while the
  specification gives the analysis powers alone for IR. The locked limits hand those powers to
  sign-off as its macro power, which it adds to Liberty's. The drop passes under either reading,
  since the specification's draws less current; we list it because the two differ by 27 mW.
- Hold at FF has 8.1 ps of margin (`signoff-20`; release 1.2's 8.0 ps was on a scan path from
  `u_transform.g_group[3].g_field[3].field_q[34]` to `u_transform.g_group[1].g_field[3].field_q[34]`).
  A top that times the block flat may read less: flat timing of ASAP7 blocks has read hold 4 to 6 ps worse than the block alone,
  which this margin covers with about 2 ps to spare.
- ECO time: the ECO stage took 38 minutes in `signoff-16`, 49.4 minutes in `eco-21` (router call
  40.0 minutes, markers 403, 4 and 0) and 48.7 minutes in `signoff-20` (router call 41.1 minutes,
  markers 415, 8 and 0), over the target of about 30 minutes (release 1.1: 130). In `signoff-16` its
  router call took 31.4 minutes of it, because the router walks the whole die twice in its
  incremental mode, each pass as long as routing the die from nothing, whatever is left to route
  (15.8 and 15.4 minutes in `signoff-16`, `runs/release_1_2.rst`). Two attempts have been made: the
  stock round itself, and probe `eco-p9`, which freed the wires of 1,531 neighbouring nets so that the
  first pass might end clean and left 1,417 markers instead of 71 (`runs/eco_route.rst`). The target
  needs a routed database that leaves the ECO nothing to route, or an ECO that ends clean after the
  router's first pass; before the ECO, base-8's routed database missed SS setup by 0.9 ps on two
  endpoints and had 5 slew violations, and its hold was positive everywhere.
- Release 1.3, like releases 1.0 to 1.2, repeats one machine's result at the Makefile's thread counts;
  the same commit on another machine or at other thread counts has not been run to the end here. A
  slower machine may take more than the 4 h 30 min of `signoff-20` for `make signoff`.
- Verilator turns an unknown into a constant, so the macro models lay it over a word that turns one
  place in a twisted ring each cycle. That word returns to the good one after exactly 128 cycles
  without a read, so a stall of that length would go unseen in Verilator (Icarus sees X throughout).

## Known limits and weaknesses

- The global-route stage takes 33 minutes (`signoff-16`, 36.7 in `base-9`) against release 1.1's 12,
  most of it in hold repair at its 12 ps margin (3,714 buffers, 3,365 in `base-9`).
- Two large clock drivers of `core_clk` share one VSS rail end east of `u_coef_buf0`, 9.1 um from
  its first stack, and the clock buffers of the two coefficient buffers share the next rail (run
  `vss-trace-1`). The tree builder places drivers with no regard to the rails. A tree-stage step that
  allows one driver over 10 uA per rail end, or an M5 pair just east of the halo, would bring the VSS
  drop back to about 1.21% (an estimate, not solved).
- In release 1.0 the floorplan abuts `u_coef_buf0` on `u_coef_buf1`, and no route to the upper
  macro's lowest pin is clean there; the ECO moves the upper macro up 0.768 um, which leaves a gap that
  the plan's channel rule does not provide for. Release 1.1 turns the upper buffer R180 instead. The
  two then stand 0.024 um apart, less than one M4 track, because `place_macro` puts their pins on M4
  tracks, and the floorplan check counts that as abutment.
- The virus draws only 1.020 times the sustained run's power in release 1.3 (61.95 against 60.76 mW,
  `signoff-20`), down from 1.030 in release 1.2, since the sustained stream now has an encoder's
  statistics and keeps the engine busier.
- The power virus of record is the tuned stream of release 1.0. The stream that follows the
  specification's recipe as written draws less (57.54 against 60.40 mW) and drops less (VDD 1.69%
  against 1.72%) on release 1.1's database (`runs/virus_tuning.rst`).
- AC coefficient levels are held in 16 bits and saturate beyond them (status bit 20). The standard
  allows larger AC levels only with scaling weights far below flat at QP'Y below 6. The DC levels of
  Intra 16x16 and chroma are kept at 18 bits.
- A decision on a new context costs the engine two cycles unless the decision before it was looked up
  too, so runs of decisions that each change context take 1.5 cycles a bin. The sustained stream, with
  an encoder's statistics at 208.9 bits and 1.11 bins a bit, takes 358 cycles per MB against 411. The
  plan's look-ahead second bin is not built.
- The design counts about 84,000 cells against the plan's 50,000; the context cache, the residual path
  and the MB record registers are each about twice their estimates.
- The power virus keeps reconstruction 41% busy and the engine 61% busy; reconstruction cannot be kept
  busier while parsing takes about 300 cycles per MB.
- The bench cannot make a BIST fail (it does not reach inside the block); the BIST unit bench injects
  four macro faults instead.
- One mutant survives the bench: `want_cached` stuck at 1 in `context_store`, which drops a group
  hint that has to wait for a free cache set. No bench run fills from such a hint, so the mutant
  changes no output word and no cycle (358 cycles per MB in both). The hint waits behind the fill of
  an earlier guess (the 4x4 luma group before `transform_size_8x8_flag` or an I_16x16 `mb_type` is
  known) and, while the input keeps up with the decoder, ends in a miss on the same group. The engine
  unit bench reaches the case and fails on the mutant. The same wait is a weakness: a corrected hint
  does not prefetch, and its group costs a full fill at the miss. Run `mutant-1` looked for a top-level
  case with a check at the ports. The mutant changes no output word in any stream; when `in_valid`
  stays low exactly at a decision that ends a group, it delays later words by 7 to 16 cycles. No
  port check separates the two without a rule that the RTL itself breaks at another hold (16 cycles
  late in a 4x4 stream), or a bound fitted to the RTL's cycle count, so no test was added and the
  mutant stays listed (`runs/mutant_1.rst`).
- A hold of the input at a decision that ends a group can send the hint for the group after next
  early. When the next group is still cached from an earlier MB, that hint's fill replaces it, and it
  misses after the hold (16 cycles in run `mutant-1`).
- Sign-off's RTL comparison leaves 7 of 42,494 compare points (in `u_dequant` and `u_predictor`) to
  20,000 random cycles, not to a proof (`signoff-16`, as in release 1.1; 12 in release 1.0).

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage beside synthesis and the floorplan, then placement, the early sign-off run and the floorplan check (11 to 15 minutes on eight threads) |
| `make check-faults` | each own check on its bad input, passing only when each fails for the planted reason |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make final` | every stage to the final database and GDS, the ECO stage included |
| `make views` | every hand-off view of the final database into `build/views/` (also part of `make`), with the SDC views of each mode and corner timed in plain sta against the mode SDCs |
| `make check-sdc-views-bad` | the SDC view comparison on a view with one port delay moved, passing only when the comparison fails there (run by `make views`) |
| `make activity`, `make power-compare` | sign-off's power check with the virus, and with the sustained run, against each other |
| `make power-ir-virus`, `make power-ir-recipe` | sign-off's power and ir checks on the final database with the tuned virus or the recipe virus (`runs/virus_tuning.rst`) |
| `make bench` | one bench test on the RTL with an own Verilator build, by default the recipe virus, which sign-off's bench check does not run (`BENCH_TEST=name` for another) |
| `make bumps` | the bump feed points of `signoff/galah_cabac.bumps.toml`, from the final database |
| `make ir-maps`, `make ir-before`, `make ir-difference` | the IR maps of the last sign-off run on one mV scale, sign-off's power and IR checks with their maps on the final database with the grid built again without its hot-spot sections, and the maps of the drop before minus after |
| `make ir-estimate` | the flow's own drop estimate of the grid on the placed database, from the virus activity of the last sign-off run (sizes the grid, signs off nothing) |
| `make clock-report` | worst register clock-pin slew at TT and each clock's insertion delay and skew, on the tree stage's and the global route's estimates and on the routed extraction |
| `make stage-times` | each stage's wall-clock time and peak memory to the final GDS, and the router's markers after each iteration, from the build folder's logs |
| `make slack-spread` | the same endpoints' setup and hold slack on the global route's estimate and on the routed extraction, from which the global-route repair's margins are set |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS, the whole sign-off run, the IR maps, the power comparison and the project's own checks with their bad inputs (from an empty build folder 3 h 24 min to the final GDS, 15 minutes of it held, and 66 minutes of sign-off and checks in `signoff-20`; not in CI); `SIGNOFF_FLAGS=--record` writes the record row |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: what chip integration needs: pins, clocks and resets, supply and IR budget, views.
- `runs/`: the record of each run that decided something.
