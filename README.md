# Galah-CABAC

Galah-CABAC is an H.264 High 4:2:2 Intra CABAC decoder with reconstruction, built as one flat ASAP7
block (`galah_cabac`) with ten SRAM macros at 800 MHz. It takes one intra-only stream as packets on a
32-bit valid/ready port and returns reconstructed 4:2:2 samples, four per word, on a 64-bit
valid/ready port. A 272-bit DMA bus of the SoC passes through it on its own 1 GHz clock.

![routed layout of base-3](runs/layout_route.png)

The design is not signed off. The RTL is frozen (`runs/rtl_freeze.rst`), and the committed flow has
taken it from synthesis to a routed database and GDS (run `base-3`), on which the whole sign-off has
run in both modes (run `signoff-2`, `SIGNOFF FAIL` with 14 checks passing). Detailed routing is bounded
to its first two iterations, because each takes about an hour at this size, so the routed database
still holds router markers, and setup misses by 46.5 ps. Every miss stands in `signoff/pending` with
its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained 206-bit MBs | at most 411 cycles per MB | 370 | bench `+test=sustained` |
| standard cells | at most 100,000 (plan 50,000) | 84,047 after synthesis | `base-3` |
| starting utilization | 52% | 51.97% (core 242.46 x 161.73 um) | `base-3` |
| `core_clk` setup at SS, placed | WNS at least -62 ps (5% of 1.25 ns) | -31.9 ps | `base-3` |
| `fab_clk` setup at SS, placed | WNS at least -50 ps | met | `base-3` |
| `core_clk` setup at SS, global routes | met after routing | -13.3 ps (TNS -19.4 ps), flow's estimate | `base-3` |
| hold at FF, global routes | met | +0.1 ps, flow's estimate | `base-3` |
| global-route overflow | none | 0 | `base-3` |
| scan chains | 16, lengths within one flop | 16 of 852 to 853 flops, one lockup latch | `base-3` |
| bench coverage | 90% of lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (one proved equivalent, one survivor) | sign-off `mutants` |
| RTL against the netlist (sign-off `rtl`) | pass | 3,801 of 12,789 registers unproved | `signoff-2` |
| router markers after detailed routing | 0 | 3,142 after the two iterations of `base-3` (26,932 after the first); sign-off counts 2,324 | `signoff-2` |
| `core_clk` setup at SS, routed and extracted | WNS at least 0 | -46.5 ps, 20 endpoints (TNS -324 ps) | `signoff-2` |
| hold, routed and extracted | at least 0 | func -9.1 ps (SS), -5.6 ps (FF); shift -75.5 ps (SS) | `signoff-2` |
| clock slew | at most 60 ps | 98.9 ps on 34 of 13,651 clock pins (TT) | `signoff-2` |
| gate-level bench, equivalence, crossings, structure, SDC, exceptions | pass | pass | `signoff-2` |
| LVS and DRC | no short or open; no marker beyond a stock block's | 109 shorts, no open; 52 deck markers | `signoff-2` |
| static IR drop at virus power | 2.4% per rail | not measured: sign-off's power run could not pair the parasitics with the scan port buffers' names | `signoff-2` |

Figures come from the runs named in the last column; `runs/README.md` lists every run with its
stage, slack, overflow, DRC count and area. The bench, coverage and mutant figures are from sign-off
runs on the frozen RTL.

## What is open

- Detailed routing to no marker. Each of the router's first two iterations takes about an hour and
  36 GB here, so the stage stops after them and the database keeps the markers left. The global router
  now keeps M2 and M3 freer (a quarter less wire on M2), which cut the first iteration's markers from
  32,763 to 26,932; the second iteration left 3,142, a third of them end-of-line keep-outs on M2. More
  iterations on the routed database, as a stage of their own, are the next step.
- Timing on the routed database: setup -46.5 ps on the `mode_8x8` fanout, hold in both modes and
  clock slew miss (`runs/signoff_2.rst`). An ECO stage on the routed database is not written yet.
- Power and IR drop: sign-off's power run stopped on the scan port buffers' names, which held
  brackets. The stitch script now names them without brackets, so that the next run can give the first IR map.
- Two changes with reasons from signoff-2 are committed for the next synthesis
  (`runs/rtl_freeze.rst`): the parser's position registers, for the four-state netlist run, and
  synthesis that keeps register names and encodings, for sign-off `rtl`. In a trial on a copy they
  left no register unproved, passed the four-state netlist run and placed with no setup miss. The
  figures above are from `base-3`, before them. The register copies of `u_transform.mode_8x8`, for
  the worst setup path, are not yet written.
- The outline is frozen in `flow/floorplan.py` (core 242.46 x 161.73 um).
- The hand-off views LEF and Liberty have no make target yet; the flow writes the GDS, the final
  netlist, its SDC and SPEF.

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
- One mutant survives the bench: `want_cached` stuck at 1 in `context_store`, which drops a group
  hint that has to wait for a free cache set. No bench run fills from such a hint, so the mutant
  changes no output word and no cycle (370 cycles per MB in both). The hint waits behind the fill of
  an earlier guess (the 4x4 luma group before `transform_size_8x8_flag` or an I_16x16 `mb_type` is
  known) and ends in a miss on the same group. The engine unit bench reaches the case and fails on the
  mutant. The same wait is a weakness: a corrected hint does not prefetch, and its group costs a full
  fill at the miss.
- A slice packet that ends after the samples of an I_PCM MB but before the 9 bits with which the engine
  restarts is not in the bench. The model conceals that MB; the RTL's behaviour there is unchecked.
- The four-state check fails on every netlist of the frozen RTL: synthesis folds the reset of eight
  parser position registers into a multiplexer selected by the register's own output, and the gate
  models keep X there although every real value resets them (a SAT run on the netlist proves it). The
  RTL recoding that removes this structure is the first change after the freeze
  (`runs/netlist_checks_1.rst`).

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants and coverage, the flow through placement, the early sign-off run and the floorplan check (about 30 minutes, over the 20-minute aim) |
| `make check-faults` | each own check on its bad input, passing only when each fails for the planted reason |
| `make place` | synthesis, floorplan and placement into `build/` |
| `make final` | every stage to the final database and GDS |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | the unit benches of each RTL unit |
| `make signoff` | every stage to GDS, the whole sign-off run, the IR maps and the project's own checks with their bad inputs (about five hours on eight threads; not in CI) |

`build/` holds everything that is built; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, packets, status words, output order and reset behaviour.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the record of each run that decided something.
