# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![placed layout](runs/layout_place.png)

The design is not signed off. The RTL, its bench and the flow through placement are in place; clock
tree, routing, GDS and the whole sign-off run are still to come, and every open item is listed below
and in `signoff/pending`.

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
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | sign-off `mutants` |
| static IR drop at virus power | 2.4% per rail | not yet measured | |
| hold at FF | met | not yet measured | |

Figures come from the runs named in the last column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area. The bench, coverage and mutant figures were made on the
RTL of commit 8cdbfd6; `place-1` used a copy of the RTL from before the last two
behaviour-preserving fixes.

## What is open

- Clock tree, routing, GDS and the whole sign-off run in both modes.
- IR drop, hold at the fast corner, DRC and LVS: need the routed database.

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
- Two mutants survive the bench: a PCM MB that runs out of payload (the parser unit bench catches it)
  and a hinted context fill that is dropped, which changes only timing.
- The four-state check on a synthesized netlist fails on X-pessimism of the gate models: synthesis
  folds two of the parser's resets into a gate that reads q and not q. Two-state evaluation of those
  cones shows them reset; the check stays a listed miss until the netlist run passes.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through global placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS and the whole sign-off run (hours; not in CI) |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the record of each run that decided something.
