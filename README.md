# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![routed layout of the final database (eco-19, release 1.1 candidate)](runs/layout_route.png)

This is release 1.0, commit 97a647b. From a clean checkout of that commit, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` built every stage to the final GDS in 2 h 46 min and gave
`SIGNOFF PASS` for `galah_cabac` (run `signoff-8`: 28 checks passed, 6 not applicable), and every
project check of the target passed on the same database: the scan shift through all 16 chains, the
four-state runs on the RTL and the final netlist, the SLVT share, the floorplan and scan check, the IR
maps, the IR check before the final stage's straps, the power comparison with the sustained run and the
bad inputs of the own checks. `signoff run --release` on that database, with the release bars (nothing
may be open), gave `SIGNOFF PASS` as well (run `signoff-9`). IR drop and timing close on that one
database, and memory BIST passes in simulation of its netlist. `make views` wrote every hand-off view
from it.

The clean checkout repeated the database that had been signed off before in a build folder of long
standing (ECO run `eco-16`, sign-off run `signoff-7`) bit for bit: every stage's database has the same
sha1, and sign-off's figures are the same to the last digit (`runs/release_1_0.rst`). The commits
after 97a647b change only documents, records and the bench's `errors` case, and add
`flow/gds_digest.py`, which no stage runs. Commit 492f7b2 adds two I_PCM slice packets to the
`errors` case, cut at the end of the MB's samples and one byte later. The design, the flow and the
database are unchanged, and `make signoff` on that commit in the long-standing build folder gave
`SIGNOFF PASS` with the same figures, every project check passing (run `signoff-10`), and
`signoff run --release` on it passed as well (run `signoff-11`).

## Release 1.1, in progress

Release 1.1 fixes at their causes the results that release 1.0 reached through repairs downstream, on
the same RTL, outline and limits. This commit is its candidate, and it is not yet a release: it was
built stage by stage in a long-standing build folder, and the clean-checkout `make signoff` that makes
a release has not run on it.

- The coefficient buffers stand MY under R180, so no pin lies next to their shared edge and no macro
  moves after the floorplan. The floorplan check holds the final database to the floorplan's macro
  places, and detailed routing runs with no iteration bound: zero markers after eight iterations in run
  `base-7` (68.7 minutes, 37.8 GB, `runs/base_7.rst`).
- The grid is built whole at the floorplan: M7, M8 and M9 repeat each net every 5.4 um, and the grid
  script's hot-spot section gives the context banks M6 straps every 5.4 um. The final stage adds no
  strap (`doc/specification.rst`, grid as built and hot spot 1).
- The ECO keeps release 1.0's held-net calls and clean-up call. A stock incremental route with no net
  held (probe `eco-17`) made no million violations once the extraction had a session of its own, but
  stopped in its third iteration on DRT-1231 and left 758 M1 spacing markers uncleared
  (`runs/eco_route.rst`).
- The recipe virus runs through sign-off's power and ir checks beside the tuned one, and the tuned one,
  with the larger drop, stays the virus of record.
- `make views` writes stand-alone SDC views, one a mode and corner, and checks their port slack against
  the block's SDC.

`make signoff` on this flow (base-7, ECO runs `eco-18` and `eco-19`, final stage, run `signoff-12`)
gave `SIGNOFF PASS` for `galah_cabac` (29 checks passed, 5 not applicable):

| target | limit | release 1.1 candidate (`signoff-12`) | release 1.0 (`signoff-8`) |
|---|---|---|---|
| `core_clk` setup, sign-off | at least 0 | +7.9 ps at SS | +15.8 ps |
| hold, both modes | at least 0 | +7.1 ps at FF, +12.3 ps at SS | +5.2 ps at FF |
| clock slew at TT | at most 60 ps | 49.0 ps | 54.9 ps |
| router markers | 0 | 0 | 0 |
| static IR drop, virus of record | 2.4% per rail | VDD 1.72% (12.1 mV), VSS 1.21% (8.5 mV) | VDD 2.02%, VSS 1.63% |
| power at the virus | above the sustained run | 60.40 mW (tuned); the recipe stream 57.54 mW with VDD 1.69% | 60.59 mW |
| SLVT share | at most 28% | 4.8% of 91,503 cells | 4.8% of 92,207 |

Setup has less margin than in release 1.0 because the second ECO pass found SS setup already positive
(+8.8 ps in the flow) and swapped no cell to SLVT, where release 1.0's swapped 54. Both drops peak at
the clock buffer of `u_ctx_bank1`, just west of the bank's hot-spot grid.

## Targets and results

The figures below are release 1.0's, from commit 97a647b; the release 1.1 candidate's are above.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained 206-bit MBs | at most 411 cycles per MB | 370 | `signoff-8` (bench `+test=sustained`) |
| standard cells | 100,000 in the limits, which sign-off holds to 1.5 times that (plan 50,000) | 78,138 without buffers and ties (sign-off's count), 84,474 after synthesis, 92,207 in the final database | `signoff-8`, own SLVT check |
| die area | at most 40,978 um2 (frozen outline) | 40,977.8 um2 (core 242.46 x 161.73 um) | `signoff-8` |
| starting utilization | 52% | 52.01% on the floorplan database, with scan flops, taps and macros | `signoff-8` (floorplan script and floorplan check) |
| `core_clk` setup, routed, sign-off | WNS at least 0 at SS, TT and FF, both modes | +15.8 ps at SS (func) | `signoff-8` |
| hold, routed, sign-off, both modes | at least 0 at SS, TT and FF | +5.2 ps at FF, +10.7 ps at SS; output hold +27.6 ps at FF | `signoff-8` |
| `fab_clk` DMA bus, three cycles, 400 ps budgets | met | met in both modes; port skew 15.6 ps (50 ps allowed) | `signoff-8` |
| clock slew at TT | at most 60 ps | 54.9 ps, 0 of 13,556 register clock pins over | `signoff-8` |
| signal slew and capacitance | at most 0.32 ns, Liberty's capacitance | no pin over; worst slew 0.314 ns at SS | `signoff-8` |
| router markers | 0 | 0 after the ECO's clean-up call (2,177 found and cleared) | the ECO stage of the clean checkout, as in `eco-16` |
| sign-off routing, DRC, LVS | pass | routing 0 violations, 0 shorts, 0 opens; DRC no marker in a judged rule (85 of 425 windows); LVS pass | `signoff-8` |
| static IR drop at virus power | 2.4% per rail | VDD 2.02% (14.1 mV), VSS 1.63% (11.4 mV); before the hot-spot straps 3.39% and 2.56% | `signoff-8`; before: `make ir-before` in `signoff-8` |
| power at the virus | virus above the sustained run | 60.59 mW against 58.86 mW (1.029 times), 47.92 mW of each in the macros | `signoff-8`, `make power-sustained` in `signoff-8` |
| RTL against the final netlist | pass | pass; 12 of 42,494 compare points by 20,000 random cycles, not proved | `signoff-8` |
| memory BIST on the final netlist | passes | passes (`final/test=bist`) | `signoff-8` gatesim |
| scan chains | 16, lengths within one flop, shift through each | 16 of 846 to 847 flops, 13,551 scan flops, each shifted in simulation of the final netlist | `make signoff` in `signoff-8` |
| four-state run, RTL and final netlist | no control output unknown after reset | passes on both | `make signoff` in `signoff-8` |
| SLVT share | at most 28% of cells | 4.8% of 92,207 cells | `make signoff` in `signoff-8` |
| bench coverage | 90% of lines and branches | 98.6% of lines, 98.0% of branches | `signoff-8`; the same with the added slices in `signoff-10` |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (one survivor) | `signoff-8`; the same in `signoff-10` |
| CI run time | about 20 minutes | 694 s on the CI service for commit 97a647b; 640 s for a fresh clone of commit 994107f here | `runs/ci_time.rst` |

Figures come from the runs named in the last column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area.

## What is open

- IR drop: sign-off adds the specification's macro analysis powers (20.8 mW) to the macros' Liberty
  power (27.1 mW), so the macros draw 47.9 mW of the virus's 60.6 mW in the analysis, while the
  specification gives the analysis powers alone for IR. The locked limits hand those powers to
  sign-off as its macro power, which it adds to Liberty's. The drop passes under either reading,
  since the specification's draws less current; we list it because the two differ by 27 mW. In release
  1.0 the grid was sized for 60 mW spread over the core, which was wrong at the context banks, and the
  final stage's straps above M6 cleared it with 16% to spare (`runs/ir_drop.rst`). This commit builds
  the grid at the floorplan, and `signoff-12` reads 1.72% on it.
- Hold at FF has 5.2 ps of margin (`u_dma.stage1[127]` to `u_dma.stage1[131]`, a scan path), and the
  flow read 5.3 ps on the same database. A top that times the block flat may read less: flat timing of
  ASAP7 blocks has read hold 4 to 6 ps worse than the block alone, which would use up this margin.
- Release 1.0 repeats one machine's result at the Makefile's thread counts; the same commit on another
  machine or at other thread counts has not been run.

## Known limits and weaknesses

- The ECO stage routes its nets with every other net held as a special net. The router does not hold
  new wires to the corner-spacing and end-of-line rules against held wires (`signoff-5`, probe
  `eco-p3`), so the second pass ends with a clean-up call with no net held. In `eco-19` that call found
  2,021 such markers, stopped once on DRT-1231 at a scan-enable pin, and cleared them on its second
  try; the pass took 104 minutes, 95 of them in the two calls. The stock route with no net held
  (`eco-17`) did not converge. Its 758 M1 spacing markers lie between clock root nets and the rails,
  and probe `eco-p7` on a small design found that the router holds those nets' pin-access vias to
  their double-spacing rule once it reads them back from the database; taking the rule off first has
  not been tried on this block (`runs/eco_route.rst`). A third DRT-1231 in the clean-up call would
  fail the stage.
- In release 1.0 the floorplan abuts `u_coef_buf0` on `u_coef_buf1`, and no route to the upper
  macro's lowest pin is clean there; the ECO moves the upper macro up 0.768 um, which leaves a gap that
  the plan's channel rule does not provide for. This commit turns the upper buffer R180 instead. The
  two then stand 0.024 um apart, less than one M4 track, because `place_macro` puts their pins on M4
  tracks, and the floorplan check counts that as abutment.
- The power virus of record is the tuned stream of release 1.0. The stream that follows the
  specification's recipe as written draws less (57.54 against 60.40 mW) and drops less (VDD 1.69%
  against 1.72%) on the same database (`runs/virus_tuning.rst`).
- AC coefficient levels are held in 16 bits and saturate beyond them (status bit 20). The standard
  allows larger AC levels only with scaling weights far below flat at QP'Y below 6. The DC levels of
  Intra 16x16 and chroma are kept at 18 bits.
- A decision on a new context costs the engine two cycles, so the sustained figure (370 cycles per MB)
  has about 10% margin. The plan's look-ahead second bin is not built.
- The design counts about 84,000 cells against the plan's 50,000; the context cache, the residual path
  and the MB record registers are each about twice their estimates.
- The power virus keeps reconstruction 41% busy and the engine 61% busy; reconstruction cannot be kept
  busier while parsing takes about 300 cycles per MB.
- The bench cannot make a BIST fail (it does not reach inside the block); the BIST unit bench injects
  four macro faults instead.
- One mutant survives the bench: `want_cached` stuck at 1 in `context_store`, which drops a group
  hint that has to wait for a free cache set. No bench run fills from such a hint, so the mutant
  changes no output word and no cycle (370 cycles per MB in both). The hint waits behind the fill of
  an earlier guess (the 4x4 luma group before `transform_size_8x8_flag` or an I_16x16 `mb_type` is
  known) and ends in a miss on the same group. The engine unit bench reaches the case and fails on the
  mutant. The same wait is a weakness: a corrected hint does not prefetch, and its group costs a full
  fill at the miss.
- Sign-off's RTL comparison leaves 12 of 42,494 compare points (in `u_dequant` and `u_predictor`) to
  20,000 random cycles, not to a proof (`signoff-7`).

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
| `make ir-maps`, `make ir-before` | the IR maps of the last sign-off run, and sign-off's power and IR checks with their maps on the final database with the grid built again without its hot-spot sections |
| `make ir-estimate` | the flow's own drop estimate of the grid on the placed database (sizes the grid, signs off nothing) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS, the whole sign-off run, the IR maps, the power comparison and the project's own checks with their bad inputs (from an empty build folder 2 h 46 min to the final GDS and 41 minutes of sign-off and checks in `signoff-8`; not in CI); `SIGNOFF_FLAGS=--record` writes the record row |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: what chip integration needs: pins, clocks and resets, supply and IR budget, views.
- `runs/`: the record of each run that decided something.
