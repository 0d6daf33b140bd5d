# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![placed layout](runs/layout_place.png)

The design is not signed off. The RTL, its bench and the flow through global routing are in place,
and the whole sign-off has run once, on a global-routed database (run `signoff-1`, `SIGNOFF FAIL`
with 15 checks passing). Detailed routing has not finished yet, so the timing, power, IR-drop, routing
and LVS checks could not judge the layout. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained 206-bit MBs | at most 411 cycles per MB | 370 | bench `+test=sustained` |
| standard cells | at most 100,000 (plan 50,000) | 84,346 after synthesis | `place-1` |
| starting utilization | 52% | 52.0% (core 242.7 x 161.7 um) | `place-1` |
| `core_clk` setup at SS, placed | WNS at least -62 ps (5% of 1.25 ns) | -20.8 ps | `place-1` |
| `fab_clk` setup at SS, placed | WNS at least -50 ps | met | `place-1` |
| SLVT share | at most 28% of cells | 5.4% of 82,350 placed cells | `place-1` |
| bench coverage | 90% of lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (one proved equivalent, one survivor) | sign-off `mutants` |
| `core_clk` setup at SS, global routes | met after routing | -4.6 ps (TNS -12.3 ps), flow's estimate | `base-1` |
| hold at FF, global routes | met | 0.0 ps, flow's estimate | `base-1` |
| global-route overflow | none | 0 | `base-1` |
| gate-level bench, equivalence, crossings, structure, DRC | pass | pass | `signoff-1` |
| RTL against the netlist (sign-off `rtl`) | pass | 3,802 of 12,789 registers unproved | `signoff-1` |
| static IR drop at virus power | 2.4% per rail | not yet measured: no routed database | |
| router markers after detailed routing | 0 | not finished: 32,763 after the first iteration of `route-1` | `route-1` |

Figures come from the runs named in the last column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area. The bench, coverage and mutant figures were made on the
RTL of commit 8cdbfd6; `place-1` used a copy of the RTL from before the last two
behaviour-preserving fixes.

## What is open

- Detailed routing: the first iteration leaves about 33,000 markers, nine in ten on M2 and M3, and a
  full run takes over an hour and about 30 GB. The next try raises the global router's M2 and M3
  adjustment.
- Sign-off timing in both modes, power, IR drop and LVS: they need the routed database.
- Sign-off `rtl`: 60 registers of the prediction unit are proved different from the RTL and 291 are
  undecided, although `equiv` and the gate-level bench pass on the same netlist; the cause is not traced.
- The four-state check on the netlist: control outputs turn X after the first packet (see below).
- RTL freeze is not declared, because the `rtl` finding may call for an RTL change.
- `u_transform.mode_8x8` fans out to thousands of loads through six buffers (about 640 ps); it needs
  register copies in the RTL.

The block is flat: one level, one sign-off configuration, so there is no flat timing across levels to
write.

## Known limits and weaknesses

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
- One mutant survives the bench: the context store forgets a group hint after one cycle instead of
  keeping it until a set is free (`want_cached` stuck at 1 in `context_store`). In no bench run does
  the RTL fill from a hint that has waited, so the mutant changes no output word and no cycle (370
  cycles per MB in both). Such a hint waits behind a fill of an earlier guess, for example the
  4x4 luma group before `transform_size_8x8_flag` or an I_16x16 `mb_type` is known, and ends with a
  miss on the same group or a newer hint. The engine unit bench reaches the case and fails on the
  mutant, with no waited hint filled in 20 seeds against 43 in the RTL. The same wait is a
  weakness: a corrected hint does not prefetch in the bench runs, and its group costs a full fill at
  the miss.
  A PCM MB that runs out of payload is now caught by the `errors` case, in which a slice packet ends
  inside the samples of an I_PCM MB.
- The four-state check on a synthesized netlist fails on X-pessimism of the gate models: synthesis
  folds two of the parser's resets into a gate that reads q and not q. Two-state evaluation of those
  cones shows them reset; the check stays a listed miss until the netlist run passes.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through placement, the early sign-off run and the floorplan check (about 35 minutes on four cores, over the 20-minute aim) |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make final` | every stage to the final database and GDS |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks (hours; not in CI; not yet run end to end) |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the record of each run that decided something.
