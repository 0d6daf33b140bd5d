# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![routed layout of the ECO's database (eco-12)](runs/layout_route.png)

The design is not signed off. The RTL is frozen (`runs/rtl_freeze.rst`, with three later changes that
each have a reason there). Run `base-4` of the committed flow took it from synthesis through detailed
routing to one router marker (`runs/base_4.rst`), which came from two abutted macros that the ECO stage
now moves apart; `base-5` repeated it from an empty build folder, identical through global routing, with
detailed routing bounded at 20 iterations (90 minutes, `runs/base_5.rst`). The ECO stage (two passes on
the routed database, `runs/eco_route.rst`) writes a routed database with no router marker. The whole
sign-off of its first version, `signoff-4` (`runs/signoff_4.rst`), failed routing, DRC, LVS and clock
slew on router patches that an extraction had dropped, while passing slack, slew, power, IR drop, the
RTL comparison and 19 more checks. A partial sign-off of the corrected stage's database (eco-12),
`signoff-5` (`runs/signoff_5.rst`), passes slack, slew, parasitics and LVS, and leaves 329
routing-check and 93 DRC markers (corner spacing and end of line, where the ECO routed against held
wires) and one clock pin at 75.5 ps against 60. Both are being fixed in the stage: a clean-up router
call with no net held (run `eco-14` found 2,163 router markers in the ECO's wiring with it, then stopped
on a pin without an access point), and leaf clock splits in the first pass. The changed passes have not
run to a database yet, and eco-12's is still the last one with sign-off figures. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained 206-bit MBs | at most 411 cycles per MB | 370 | bench `+test=sustained` |
| standard cells | at most 100,000 (plan 50,000) | 84,484 after synthesis | `base-4` |
| starting utilization | 52% | 51.97% (core 242.46 x 161.73 um, frozen outline) | `base-4` |
| `core_clk` setup at SS, placed | WNS at least -62 ps (5% of 1.25 ns) | +15.4 ps (ideal clocks) | `base-4` |
| `core_clk` setup at SS, global routes | met after routing | -22.7 ps (TNS -86.2 ps), flow's estimate | `base-4` |
| hold at FF, global routes | met | 0.0 ps, flow's estimate | `base-4` |
| global-route overflow | none | 0 | `base-4` |
| router markers after detailed routing | 0 | route stage: 1 (abutted macros) after 21 iterations (`base-5`; 64 in `base-4`); after the ECO's rounds: 0 (`eco-11` to `eco-14`) | `base-5`, `eco-13` |
| sign-off routing check | no marker | 329 markers (0 shorts, 0 opens): corner spacing and end of line beside held wires (`signoff-5`); 37,744 with the patches lost (`signoff-4`) | `signoff-5` |
| `core_clk` setup at SS, routed, sign-off | WNS at least 0 | met in both modes at SS, TT and FF (`signoff-5`); +16.7 ps on eco-10's database (`signoff-4`); -10.1 ps before the ECO (`signoff-3`) | `signoff-5`, `signoff-4` |
| hold, routed, sign-off, both modes | at least 0 | met in both modes at SS, TT and FF (`signoff-5`); on eco-10's database +6.8 ps at FF, with shift output hold +1.4 ps at FF (`signoff-4`) | `signoff-5`, `signoff-4` |
| clock slew at TT | at most 60 ps | 75.5 ps on 1 of 13,556 register clock pins (`signoff-4`: 80.6 ps on 22; `signoff-3`: 103 ps on a trunk) | `signoff-5` |
| signal slew | at most 0.32 ns | no pin over | `signoff-5`, `signoff-4` |
| LVS, DRC, parasitics, RTL against netlist | pass | LVS and parasitics pass (`signoff-5`); DRC: 93 corner-spacing markers in the deck's windows (`signoff-5`); RTL passes on eco-10's database, 12 of 42,494 compare points by simulation, not proved (`signoff-4`) | `signoff-5`, `signoff-4` |
| static IR drop at virus power | 2.4% per rail | VDD 2.02%, VSS 1.63% (3.39% and 2.56% before hot spot 1, on base-4's route-stage database) | `signoff-4`; before: `signoff-3`, `make ir-before` |
| power at the virus | virus above the sustained run | 60.51 mW in `signoff-4`; 60.47 mW (47.92 mW of it macros) against 58.74 mW for the sustained run on base-4's route-stage database | `signoff-4`; comparison: `signoff-3`, `make power-sustained` |
| scan chains | 16, lengths within one flop, shift through each | 16 of 846 to 847 flops, 13,551 scan flops, each shifted in simulation of the final netlist | eco-12's final database |
| four-state run on the final netlist | no control output unknown after reset | passes | eco-12's final database |
| bench coverage | 90% of lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (one survivor) | sign-off `mutants` |
| memory BIST on the final netlist | passes | passes (`final/test=bist`) | sign-off `gatesim`, `signoff-4` |
| CI run time | about 20 minutes | 27 minutes on four threads of a loaded machine | `ci-parallel` |

Figures come from the runs named in the last column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area.

## What is open

- Routing: sign-off's routing check on eco-12's database has 329 markers (292 corner spacing, 37
  end of line; 0 shorts, 0 opens) between ECO-routed nets and the neighbours that were held while they
  were routed; the router's own check reported none. The second ECO pass now ends with a clean-up
  router call with no net held. On a small design that cleared such markers (probe `eco-p3`); at full
  size (`eco-14`, probe `eco-p4`) it found about 2,160 markers in its first iteration, then stopped in
  its third on `DRT-1231` (a worker that gets a pin with none of its access points inside), on other
  pins each time, so it has not yet cleared them. The call now runs the router's iterations one at a
  time (an incremental sweep, then marker iterations at offsets that avoid the stop), which cleared
  such markers on the small design (probe `eco-p5`) and has not run at full size to its end.
- DRC: 93 corner-spacing markers (M2.S.6, M3.S.6, M4.S.2) in one cluster at 160 to 168 by 119 to
  126 um on eco-12's database, of the same cause.
- Clock slew: `u_dma.stage2[116]` at 75.5 ps at TT on eco-12's database. The first ECO pass now
  bisects the slow leaf nets (`eco-14`'s trial of that in the second pass removed the pin from the
  list but cost 14 ps of hold at FF on 142 DMA registers).
- The whole sign-off of a corrected database has not run: power, IR, RTL, gatesim and the bench checks
  ran only on eco-10's database (`signoff-4`), whose cells and clocks differ.
- The record row, and release 1.0 with the hand-off views of a signed-off database.
- The IR maps and the power comparison with the sustained run were not made on the ECO's database;
  they come from base-4's route-stage database (`signoff-3`). The scan shift, the four-state netlist
  run and the SLVT share (4.8% of 92,131 cells) pass on eco-12's final database.
- Shift-mode output hold at FF was +1.4 ps at `scan_out[6]` in `signoff-4` while the flow read more than
  its 8 ps margin there; the second ECO pass now repairs scan_out hold with 10 ps more.
- IR drop: sign-off adds the specification's macro analysis powers (20.8 mW) to the macros' Liberty
  power (27.1 mW), so the macros draw 47.9 mW of the virus's 60.5 mW in the analysis. The grid was
  sized for 60 mW spread over the core, which was wrong at the context banks; the final stage's
  straps above M6 clear it with 16% to spare (`runs/ir_drop.rst`).

## Known limits and weaknesses

- The ECO stage routes its nets with every other net held as a special net. The router does not hold
  new wires to the corner-spacing and end-of-line rules against held wires (`signoff-5`, probe
  `eco-p3`), which is what the clean-up call is for.
- The floorplan abuts `u_coef_buf0` on `u_coef_buf1`, and no route to the upper macro's lowest pin is
  clean there; the ECO moves the upper macro up 0.768 um. That leaves a 0.768 um gap between the two,
  which the plan's rule for macro channels (at least 10 um with soft blockages, or abutted) does not
  provide for. The floorplan check reads the placed database, before the move, and does not see it.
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
- A slice packet that ends after the samples of an I_PCM MB but before the 9 bits with which the engine
  restarts is not in the bench. The model conceals that MB; the RTL's behaviour there is unchecked.
- Sign-off's RTL comparison leaves 12 of 42,494 compare points (in `u_dequant` and `u_predictor`) to
  20,000 random cycles, not to a proof (`signoff-4`).

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage beside synthesis and the floorplan, then placement, the early sign-off run and the floorplan check (27 minutes on four threads, over the 20-minute aim) |
| `make check-faults` | each own check on its bad input, passing only when each fails for the planted reason |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make final` | every stage to the final database and GDS, the ECO stage included |
| `make views` | every hand-off view of the final database into `build/views/` (also part of `make`) |
| `make activity`, `make power-compare` | sign-off's power check with the virus, and with the sustained run, against each other |
| `make bumps` | the bump feed points of `signoff/galah_cabac.bumps.toml`, from the final database |
| `make ir-maps`, `make ir-before` | the IR maps of the last sign-off run, and sign-off's power and IR checks with their maps on the ECO's database before the final stage's hot-spot straps |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS, the whole sign-off run, the IR maps, the power comparison and the project's own checks with their bad inputs (from an empty build folder 2 h 20 min to the routed database in `base-5`, then the ECO's two passes and the sign-off run; not in CI); `SIGNOFF_FLAGS=--record` writes the record row |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: what chip integration needs: pins, clocks and resets, supply and IR budget, views.
- `runs/`: the record of each run that decided something.
