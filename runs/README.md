# Runs

One row per flow run that reached a stage worth recording. Slack is at the slow corner with 5%
derates (10% on the macros) and 30 ps setup uncertainty; clocks are ideal before the clock tree.
Each run that decided something has a short record beside this table.

| run | RTL | stage reached | core_clk WNS (ps) | core_clk TNS (ps) | fab_clk WNS (ps) | hold WNS (ps) | overflow | DRC | cells | utilization | record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| synth-1 | RTL as of 04:55, four lanes | synthesis | | | | | | | 87,200 | | [trial_recon_lanes.rst](trial_recon_lanes.rst) |
| place-1 | frozen copy of 06:17, four lanes | detailed placement | -20.8 | -104.7 | 0.0 | not judged | 0.19 at the end of global placement (density overflow) | not run | 84,346 synthesized, 82,350 placed | 52.0% | [place_1.rst](place_1.rst) |
| cts-1 | frozen copy of 06:17 | clock tree, stopped in hold repair | +0.9 | 0 | met | -182.5 at FF before repair | | | | | [cts_1.rst](cts_1.rst) |
| cts-2 | frozen copy of 06:17 | clock tree and repair | -2.2 | -2.2 | met | +4.9 at FF | | | 89,869 | | [cts_1.rst](cts_1.rst) |
| grt-1 | frozen copy of 06:17 | global route, stopped in hold repair | +0.4 | 0 | met | -15.5 at FF, not converging | 0 | | | | [grt_1.rst](grt_1.rst) |
| grt-2 | frozen copy of 06:17 | global route without repair | -130.8 | -3,837.1 | met | -33.0 at FF | 0 | | | | [grt_1.rst](grt_1.rst) |
| grt-3 | frozen copy of 06:17 | global route, bounded repair | -1.9 | -3.0 | met | -0.6 at FF | 0 | | 90,130 | | [grt_1.rst](grt_1.rst) |
| route-1 | frozen copy of 06:17 | detailed route, stopped in its second iteration | | | | | 0 | 32,763 router markers after the first iteration | 90,130 | | [route_1.rst](route_1.rst) |
| base-1 | commit 0564b5f | global route (detailed route stopped in pin access) | -4.6 | -12.3 | not read | 0.0 at FF | 0 | not run | 84,047 synthesized, 89,799 after global route | 52.0% | [route_1.rst](route_1.rst) |
| signoff-1 | commit 0564b5f | whole sign-off on base-1's global-routed database: SIGNOFF FAIL, 15 checks pass | not run | not run | not run | not run | 0 | no marker outside stock rules (85 of 425 windows), every signal net open | 84,037 synthesized | 52.0% | [signoff_1.rst](signoff_1.rst) |
| base-2 | commit 0564b5f | detailed route limited to one iteration; the process ended at 90% of the iteration without writing a database, when the work that started it stopped | | | | | 0 | 16,589 router markers at 90% of the iteration | | | [route_1.rst](route_1.rst) |
| spread-1 | commit 0564b5f | clock-tree setup repair, stopped: density 0.55 and one site of padding cost 40 ps | -48.1 during repair | -341 during repair | | | | | | 52.0% | [spread_1.rst](spread_1.rst) |
| rtl-probe | commit 0564b5f | sign-off `rtl` on base-3's synthesized netlist | | | | | | | 84,047 synthesized | | [netlist_checks_1.rst](netlist_checks_1.rst) |
| base-3 | commit 0564b5f | final database and GDS, two router iterations (global route: SS -13.3 ps, TNS -19.4 ps, FF hold +0.1 ps) | -46.5 | -323.9 | met | -9.1 at SS, -5.6 at FF | 0 | 3,142 router markers after two iterations | 84,047 synthesized, 89,786 final | 52.0% | [base_3.rst](base_3.rst) |
| signoff-2 | commit 0564b5f | whole sign-off on base-3: SIGNOFF FAIL, 14 checks pass, 5 fail, 10 open | -46.5 | -323.9 | met | -9.1 func SS, -75.5 shift SS | 0 | 2,324 router markers, 52 deck markers | 84,037 synthesized | 52.0% | [signoff_2.rst](signoff_2.rst) |
| ci-serial | commit a7e6137 | `make ci` as committed, four threads, from an empty build folder: 3,031 s | | | | | | | | | [ci_time.rst](ci_time.rst) |
| ci-parallel | commit a7e6137 with the CI change | `make ci` with the RTL checks beside synthesis and no stage metric reports: 1,616 s, databases identical | | | | | | | | | [ci_time.rst](ci_time.rst) |
| ir-probe-1 to 9 | commit 0564b5f (base-3's database, scan port buffers renamed) | sign-off power and ir only, on base-3's routing with other grids and feed points: 61.15 mW; VDD drop from 3.67% (base-3's grid) to 3.42% (base-4's) and 2.03% (base-4's with the ECO's straps) | | | | | | | | | [ir_drop.rst](ir_drop.rst) |
| base-4 | commit a7e6137 (flow and RTL) | detailed route to one marker after 64 iterations (3 h 19 min, 33.8 GB); ECO stage and sign-off follow | -10.1 (flow's extraction, before the ECO) | -28.5 | met | -10.9 at FF before the ECO | 0 | 23,538 after the first iteration, 1 at the end | 84,484 synthesized | 51.97% | [base_4.rst](base_4.rst) |
| ir-probe-10, 11 | commit 09c491f (base-3's database with base-4's grid) | sign-off power and ir only, with the hot-spot straps of `flow/mesh_top.tcl`: VDD 2.54% with M8 and M9 alone, 2.04% (VSS 1.64%) with M7 as well | | | | | | | | | [ir_drop.rst](ir_drop.rst) |
| signoff-3 | commit 09c491f (flow), a7e6137 (RTL) | whole sign-off on base-4's route-stage database without the ECO, final stage run by hand in variant `base_route`: SIGNOFF FAIL, 18 checks pass, the 6 failures are pending rows to remove, 5 open (routing, slack, clocks, electrical, record); IR VDD 2.02%, VSS 1.63%; 60.46 mW | -10.1 | -28.5 | met | -10.9 at FF, -4.5 at SS | 0 | 1 router marker, 0 deck markers | 84,474 synthesized, 90,332 placed | 54.4% at the end | [signoff_3.rst](signoff_3.rst) |
| eco-1 to eco-8 | commits b9a50dc to fcdb46e (ECO stage on base-4's routed database) | ECO stage, never to a routed database: the router reported about a million violations until the untouched nets were held as special nets; then 911 violations after the first iteration and 14 after the sixth (27 minutes), and the rerouting round of the markers' nets stopped on DRT-0218, with saved or new guides | -10.1 before repair (flow) | -28.5 | met | -10.9 at FF before repair | | 14 router markers after the first call of eco-7 | 1,670 cells added or resized by repair | | [eco_route.rst](eco_route.rst) |
| eco-p1, eco-p2 | commit c145abb (probes on base-4's route-stage database and on eco-9's first call) | router probes in fresh sessions: 37 nets that eco-7's round had rejected routed with no DRT-0218 (33, then 1 violation); eco-9's 22 first-call markers cleared in one call by freeing their 32 nets alone (172 to 0 violations, 21.8 minutes) | | | | | | | | | [eco_route.rst](eco_route.rst) |
| eco-9 | commit a3a115c (ECO first pass on base-4's routed database) | routed database, one router call a session: u_coef_buf0 moved 0.768 um off u_coef_buf1, register trunk split, 1,673 hold buffers; 22 markers after the first call, 2 after round 1, 0 after round 2 (1 h 34 min in all) | -7.4 (flow's extraction) | -15.3 | met | -0.3 at FF | | 0 router markers | 1,682 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-10 | commit 65f1b3a (ECO second pass on eco-9's database) | routed database: 61 cells to SLVT on setup paths, 2 buffers on the scan_mode net, 149 hold buffers; 0 markers after one call (13 minutes) | +16.7 (flow's extraction) | 0 | met | +6.9 at FF, +9.2 at SS | | 0 router markers, 0 antenna violations | 151 cells new, resized or moved, 61 swapped | | [eco_route.rst](eco_route.rst) |
| signoff-4 | commit 65f1b3a (eco-10's database, final stage by `make final`) | whole sign-off: SIGNOFF FAIL, 24 checks pass (slack in both modes at SS, TT and FF, electrical, power, ir, rtl among them), 4 fail: routing, drc and lvs on the router patches that the ECO's extraction dropped, clocks (80.6 ps on leaf nets); IR VDD 2.02%, VSS 1.63%; 60.51 mW | +16.7 | 0 | met | +6.8 at FF, +1.4 shift output hold at FF | 0 | 37,744 routing-check markers (31,358 minimum area), 25,993 deck markers in 4 judged rules | 84,474 synthesized | | [signoff_4.rst](signoff_4.rst) |
| eco-11 | commit 5039079 (ECO first pass again, extraction in its own session) | routed database with the router's patches (159,900 RECT pieces): 22 markers after the first call, 0 after one round of the markers' 32 nets (55 minutes for the pass) | -3.2 (flow's extraction) | -5.6 | met | +0.5 at FF | | 0 router markers | 1,682 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-12 | commit 5039079 (ECO second pass on eco-11's database) | routed database: 6 leaf clock nets split, 48 cells to SLVT, 2 scan_mode buffers, 114 hold buffers; 2 markers after the call, 0 after one round (2 nets) | +16.0 (flow's extraction) | 0 | met | +5.6 at FF, +10.8 at SS | | 0 router markers, 0 antenna violations | 122 cells new, resized or moved, 48 swapped | | [eco_route.rst](eco_route.rst) |
| signoff-5 | commit 5039079 (eco-12's database, final stage by `make final`) | partial sign-off (routing, lvs, drc, clocks, slack, electrical, parasitics): slack, electrical, parasitics and LVS pass; DRC 93 corner-spacing markers in one cluster; routing check 329 markers (0 shorts, 0 opens); clock slew 75.5 ps on 1 pin; own checks (scan shift, four-state netlist, SLVT 4.8%) pass | +16.0 | 0 | met | +5.6 | 0 | 329 routing-check markers, 93 deck markers in 3 judged rules | 92,131 cells at the end | | [signoff_5.rst](signoff_5.rst) |
| base-5 | commit 652fb86 (flow), a7e6137 (RTL) | the flow again from an empty build folder to the routed database in 2 h 20 min: identical to base-4 through global route (same 3_place.odb sha1 and slack), detailed route bounded at 20 iterations (90 minutes, 35.1 GB) | -22.7 (global route) | -86.2 | met | 0.0 at FF (global route) | 0 | 23,538 after the first iteration, 1 at the end (base-4's) | 84,484 synthesized | 51.97% | [base_5.rst](base_5.rst) |
| eco-13 | commit 416a460 (ECO first pass on base-5's routed database) | routed database in 32 minutes: the same repair as eco-11 (1,682 cells, 3,520 nets); 20 markers after the first call, 0 after one round of 31 nets | -3.1 (flow's extraction) | -5.5 | met | +1.2 at FF | | 0 router markers | 1,682 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-14 | commit 416a460 (ECO second pass on eco-13's database) | stopped: 6 leaf clock nets bisected (15 buffers), 48 cells to SLVT; 0 markers after the rounds; the clean-up call with no net held found 2,163 markers and stopped in its third iteration on DRT-1231; the end run by hand on the rounds' database: FF hold -13.9 ps on 142 DMA registers | +15.7 (flow's extraction, before the clean-up) | 0 | met | -13.9 at FF | | 2,163 router markers found by the clean-up call | 136 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-p3 | commit 652fb86 (the ECO procedures on the stock ORFS gcd design, two threads) | probe: a held reroute of 106 of 441 nets left 7 corner-spacing markers for the router's checker where the router counted 0; a clean-up call with no net held found 4 and left the stock route's 1 (32 s) | | | | | | 7, then 1 checker marker | | | [eco_route.rst](eco_route.rst) |
| eco-p4 | commit 09c3b26 (the clean-up call by hand on eco-14's last round) | probe: with -no_pin_access the router stopped at once (DRT-0218); as committed, 2,165 and 2,157 markers in iterations 0 and 1, then DRT-1231 on two other pins in iteration 2 (58 minutes, 34 GB) | | | | | | 2,157 router markers | | | [eco_route.rst](eco_route.rst) |
| eco-p5 | commit 0e47e81 (the router's iterations one at a time on eco-p3's gcd database) | probe: one incremental sweep then marker iterations (`-single_step_dr`, `drt::step_dr`): 4 markers found, 0 left, the checker's 1 stock-route marker in the result (22 s) | | | | | | 1 checker marker | | | [eco_route.rst](eco_route.rst) |
| eco-p6 | commit 5fe0229 (the committed clean-up call by hand on eco-14's last round) | stopped at 20% of the first marker iteration, when the session ended: the sweep found 2,165 markers in 24 minutes; no DRT-1231 by then | | | | | | 2,165 router markers | | | [eco_route.rst](eco_route.rst) |
| eco-15 | commit 7f96864 (both ECO passes on base-5's routed database) | stopped in the second pass's rerouting call: the first pass bisected 4 leaf nets, and the worst leaf (75.4 ps at SS, 26 pins over 60 ps) was passed over because it also carried a dummy load of the tree | -4.6 (flow's extraction, after the first pass) | -8.5 | met | -6.3 at FF after the first pass | | 0 router markers after the first pass | 1,693 cells new, resized or moved in the first pass | | [eco_route.rst](eco_route.rst) |
| eco-16 | commit 635a071 (both ECO passes on base-5's routed database) | routed database with no router marker in 79 minutes: 7 leaf nets bisected in the first pass, 54 cells to SLVT and hold repair in the second, whose clean-up call with no net held found 2,177 markers and cleared them in three steps (39 minutes, 35.2 GB) | +15.8 (flow's extraction) | 0 | met | +5.3 at FF, +11.4 at SS | | 0 router markers, 0 antenna violations | 1,701 cells new, resized or moved in the first pass, 179 in the second, 54 swapped | | [eco_route.rst](eco_route.rst) |
| signoff-6 | commit 635a071 (flow; eco-16's final database by `make final`) | whole sign-off with `--record`: SIGNOFF FAIL, 25 checks pass; routing, drc, clocks and record failed only because nothing failed under their pending rows any more; the row written to runs/signoff.csv was deleted | +15.8 | 0 | met | +5.2 at FF | 0 | 0 routing violations, 0 judged deck markers | 84,474 synthesized, 92,207 final | | [signoff_6.rst](signoff_6.rst) |
| signoff-7 | commit a4a4ead (the same database, pending rows removed) | `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS, 28 checks pass, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record); IR VDD 2.02%, VSS 1.63%; 60.59 mW; record row in runs/signoff.csv | +15.8 | 0 | met | +5.2 at FF | 0 | 0 routing violations, 0 judged deck markers | 84,474 synthesized, 92,207 final | | [signoff_6.rst](signoff_6.rst) |
| signoff-8 | commit 97a647b, a clean checkout with an empty build folder (release 1.0) | `make signoff SIGNOFF_FLAGS=--record`: every stage in 2 h 46 min to the final GDS, each stage's database equal to base-5's and eco-16's by sha1 (the GDS apart from its dates); SIGNOFF PASS, 28 checks pass, 6 not applicable, lock compared; every project check passed; figures equal signoff-7's | +15.8 | 0 | met | +5.2 at FF | 0 | 0 router markers (2,177 cleared in the ECO's clean-up call), 0 routing violations, 0 judged deck markers | 84,474 synthesized, 92,207 final | 52.01% at the floorplan | [release_1_0.rst](release_1_0.rst) |
| signoff-9 | commit 97a647b, the same database | `signoff run --release`: SIGNOFF PASS, 29 checks pass, 5 not applicable; record compared, 20 of 20 items equal; `make views` beside it wrote all nine views | +15.8 | 0 | met | +5.2 at FF | 0 | 0 routing violations, 0 judged deck markers | 92,207 final | | [release_1_0.rst](release_1_0.rst) |
| signoff-10 | commit 492f7b2 (release database; bench errors case with two more I_PCM cuts) | `make signoff SIGNOFF_FLAGS=--record` in the long-standing build folder, no stage rebuilt: SIGNOFF PASS, 28 checks pass, 6 not applicable; every project check passed; figures equal signoff-8's | +15.8 | 0 | met | +5.2 at FF | 0 | 0 routing violations, 0 judged deck markers | 84,474 synthesized, 92,207 final | 52.01% at the floorplan | [release_1_0.rst](release_1_0.rst) |
| signoff-11 | commit 492f7b2, the same database | `signoff run --release`: SIGNOFF PASS, 29 checks pass, 5 not applicable; record compared, 20 of 20 items equal | +15.8 | 0 | met | +5.2 at FF | 0 | 0 routing violations, 0 judged deck markers | 92,207 final | | [release_1_0.rst](release_1_0.rst) |
| base-6 | commit 78d99b6 (release 1.1 floorplan, grid and route settings), RTL of release 1.0 | detailed route and fillers, zero markers after seven iterations with no bound (76 min, 37.8 GB); ECO, final stage and sign-off not run | -0.9 (flow, global route) | -1.9 | met | 0.0 at FF (flow, global route) | 0 | 23,228 after the first iteration, 0 at the end | 84,474 synthesized | 52.01% | [base_6.rst](base_6.rst) |
| base-7 | commit 3827e8e (hot spot 1 at the floorplan), RTL of release 1.0 | routed database: detailed route to zero markers after eight iterations with no bound (68.7 min, 37.8 GB) | -0.7 (flow, global route) | -0.7 | met | 0.0 at FF (flow, global route) | 0 | 24,215 after the first iteration, 0 at the end | 84,474 synthesized | 52.01% | [base_7.rst](base_7.rst) |
| eco-17 | commit d0d7409 (probe: the ECO's first pass with one stock router call, no net held, on base-7's routed database) | stopped in the router's third iteration on DRT-1231 (two scan-enable pins), after 3,323 and 1,902 markers, 758 of them M1 spacing that iteration 1 did not clear; 44 minutes of routing, 39.6 GB | +7.5 (flow's extraction, before repair) | 0 | met | -6.5 at FF before repair | | 1,902 router markers | 1,683 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-18 | commit 946fb13 (ECO first pass, held-net call and rounds, on base-7's routed database) | routed database in 21 minutes: 10 leaf nets split, first call 967 to 5 markers in six iterations, round 1 16 to 0 | +8.8 (flow's extraction) | 0 | met | +1.8 at FF, +12.5 at SS | | 0 router markers, 0 antenna violations | 1,683 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| eco-19 | commit 946fb13 (ECO second pass on eco-18's database) | routed database in 104 minutes: hold repair, 86 cells new, resized or moved; rerouting call 0 markers; clean-up call 1 stopped on DRT-1231 after 2,021 and 62 markers, the pin's net routed in a round, clean-up call 2 cleared 2,021 markers in five steps (38.7 GB) | +7.9 (flow's extraction) | 0 | met | +7.1 at FF, +12.3 at SS | | 0 router markers, 0 antenna violations | 86 cells new, resized or moved | | [eco_route.rst](eco_route.rst) |
| signoff-12 | commit 946fb13 (flow; eco-19's final database by `make final`, release 1.1 candidate) | `make signoff` in the build folder of base-7: SIGNOFF PASS, 29 checks pass, 5 not applicable; IR VDD 1.72%, VSS 1.21% (1.83% and 1.60% without hot spot 1); 60.40 mW, 1.030 times the sustained run | +7.9 | 0 | met | +7.1 at FF, +12.3 at SS | 0 | 0 routing violations, 0 judged deck markers | 84,474 synthesized, 91,503 final | | [signoff_12.rst](signoff_12.rst) |
| virus-ir-1 | commit 946fb13 (the same database, `make power-ir-recipe`) | sign-off's power and ir checks with the recipe stream: 57.54 mW, VDD 1.69%, VSS 1.20%, worst points as with the tuned virus, so the tuned virus stays the virus of record | | | | | | | | | [virus_tuning.rst](virus_tuning.rst) |
| views-3 | commit 946fb13 (the same database, `make views NUM_CORES=4`) | 11 views, 684 ports on their edges; the four stand-alone SDC views give the block's port slack within 0.005 ps (57,777 slacks in func, 7,976 in shift), and the bad view fails on dma_out setup as it should; 12.5 minutes | | | | | | | | | [signoff_12.rst](signoff_12.rst) |
| eco-p7 | stock ORFS `gcd` of the asap7 platform, its tree's double-spacing rule on the clock root net, four threads | probe: a router call on the routed database, with or without a small ECO, finds M1 and M2 spacing markers on the clock root net at its pin-access vias (4 on the stock design, 6 with BUFx16f roots, against rails there) that iterations 1 and 2 keep and iteration 3 clears; none with the rule taken off the net first | | | | | | 4 and 6 router markers | | | [eco_route.rst](eco_route.rst) |
| signoff-13 | commit 85823b2, a clean checkout with an empty build folder (release 1.1) | `make signoff SIGNOFF_FLAGS=--record`: every stage in 4 h 07 min to the final GDS, each stage's database equal to base-7's, eco-18's and eco-19's by sha1 (the GDS apart from its dates); detailed route to 0 markers after eight iterations with no bound; SIGNOFF PASS, 28 checks pass, 6 not applicable, lock compared; every project check passed; figures equal signoff-12's; record row written | +7.9 | 0 | met | +7.1 at FF, +12.3 at SS | 0 | 0 router markers (2,021 cleared in the ECO's second clean-up call), 0 routing violations, 0 judged deck markers | 84,474 synthesized, 91,503 final | 52.01% at the floorplan | [release_1_1.rst](release_1_1.rst) |
| signoff-14 | commit 85823b2, the same database | `signoff run --release`: SIGNOFF PASS, 29 checks pass, 5 not applicable; record compared, 20 of 20 items equal | +7.9 | 0 | met | +7.1 at FF | 0 | 0 routing violations, 0 judged deck markers | 91,503 final | | [release_1_1.rst](release_1_1.rst) |
| views-4 | commit 85823b2, the same database (`make views NUM_CORES=4`) | 11 views in 13.7 minutes, each equal to views-3's by sha1 (the SPEF apart from its date); the four SDC views give the block's port slack within 0.005 ps, and the bad view fails on dma_out setup | | | | | | | | | [release_1_1.rst](release_1_1.rst) |
| triage-1 | release 1.1's databases (base-7, eco-18, eco-19, signoff-12), read by `flow/clock_report.tcl`, `flow/endpoint_slack.tcl` and `flow/slack_spread.py` | the tree missed the clock slew limit as built: 93.3 ps at TT on the tree stage's estimate, 96.0 ps at global route, 92.4 ps routed (22 pins over 60), 49.0 ps only after the ECO's splits; leaves within 30 um of their driver read at most 43 ps routed; setup gains 6.8 to 48.9 ps from global route to routing, hold loses up to 16.3 ps (macro inputs 4.3 ps at the median); the flow's scan_out hold view 2.9 to 3.0 ps stricter than sign-off's at FF | +7.5 routed before the ECO | | | -6.5 at FF routed before the ECO | | | | | [triage_1.rst](triage_1.rst) |
| ir-estimate-1 | release 1.1's placed and final databases, `make ir-estimate` and a scratch analysis with sign-off's power | the estimate's worst point at the south-east corner (VDD 58.4 mV) came from its activity, which ran the idle DC paths at full rate; with sign-off's virus activity, the macros' IR powers and the typical corner it peaks at `u_ctx_bank1` as sign-off does: VDD 10.1 mV (1.44%), VSS 8.2 mV (1.17%) on the placed database, against sign-off's 12.1 and 8.5 mV on the final one | | | | | | | | | [ir_estimate_1.rst](ir_estimate_1.rst) |
| mutant-1 | commit 4b8ec71, `signoff run --only mutants` and a monitored copy of the bench | the survivor `want_cached` stays: no output word differs in any stream; with `in_valid` held low at a decision that ends a group, later words come 7 to 16 cycles late; no port rule separates it that the RTL itself keeps, so no test was added | | | | | | | | | [mutant_1.rst](mutant_1.rst) |
| eco-p8 | stock ORFS `gcd` and its BUFx16f-root variant, the root nets' rule doubling the spacing on M4 to M7 only, four threads | probe: the stock incremental call finds no marker on a clock root net, with or without the small edit (0 markers without it, where eco-p7 found 4 and 6); a rule with no layer rule below M4 crashes OpenROAD (signal 11), so the rule keeps default layer rules on M1 to M3 | | | | | | 0 | | | [eco_route.rst](eco_route.rst) |
| base-8 | frozen RTL, release 1.2's flow (leaf radius, root rule on M4 to M7, `scan_mode` freed at placement, global-route margins 3 and 12 ps) | final GDS, stage by stage in base-7's build folder; tree stage: 0 clock pins over 60 ps at TT (42.8 ps), global route 46.1 ps; global route +1.0 ps SS setup, +7.4 ps FF hold after 3,714 hold buffers (42 min); detailed route to 0 markers after seven iterations, 60.5 min, 38.0 GB | +11.5 after the ECO | 0 | met | +8.0 at FF | 0 | 0 | 93,470 final | 52.01% at the floorplan | [base_8.rst](base_8.rst) |
| eco-20 | the same | the stock incremental round on base-8's routed database: 40 cells changed (38 hold buffers), 79 nets rerouted, one router call with no net held, 71, 5 and 0 markers, no DRT-1231, 0 antenna violations; 41 minutes, router 33 min at 39.7 GB | +11.5 | 0 | met | +8.0 at FF | | 0 | | | [base_8.rst](base_8.rst) |
| signoff-15 | the same (release 1.2 candidate) | `make signoff` in the build folder: SIGNOFF PASS, 29 passed, 5 not applicable; every project check passed; clock slew 35.6 ps, `core_clk` port skew 35.9 ps (func), 47.3 ps (shift), IR VDD 1.66%, VSS 1.53%, 60.40 mW (1.030 times the sustained run) | +11.5 | 0 | met | +8.0 at FF, +11.1 at SS, +10.6 at TT | 0 | 0 routing violations | 84,474 synthesized, 93,470 final | | [base_8.rst](base_8.rst) |
| vss-trace-1 | signoff-15's and signoff-13's IR and power files and final DEF files, nothing run again | the grid is the same in both; the VSS worst point (10.70 mV) is the end of the rail at 96.66 um, 9.1 um from its first stack east of `u_coef_buf0`, where the register tree's level-2 buffer (25.6 uA) and leaf 26 of `core_clk` (12.1 uA) share one VSS rail (6.99 mV along the rail); the tree builder placed them, not the tree stage's leaf moves; VDD fell because the clock buffers of `u_ctx_bank1` no longer share a VDD rail; at most one clock driver over 10 uA per rail end would give back about 8.46 mV (estimate, not solved) | | | | | | | | | [vss_trace_1.rst](vss_trace_1.rst) |
| skew-trace-1 | release 1.1's final database (signoff-13) and the candidate's final, global-route and routed databases (base-8, eco-20, signoff-15), own timing sessions and sign-off's files | sign-off's clock skew figure (registers only, func SS) rose from 79.8 to 94.3 ps because the tree builder's balancing above the clock gates came out differently on the new placement (gate arrivals -61.9 to +38.4 ps, delay below the gates +0.1 ps median), not from the leaf step; func port skew of `core_clk` fell from 39.7 to 35.9 ps, and 47.3 ps is the shift mode's; `fab_clk` port skew rose from 7.2 to 14.2 ps because release 1.1's ECO splits had delayed the west capture registers next to a slow east arm, which in release 1.2 also couples 7.5 fF to a bus net; the five routed slew violations are two nets of about 105 um that read 273 to 277 ps on the global-route estimate (capacitance 22 to 47% under the extraction, no slew margin at global route) | | | | | | | | | [skew_trace_1.rst](skew_trace_1.rst) |
| signoff-16 | commit f27094e, a clean checkout with an empty build folder (release 1.2) | `make signoff SIGNOFF_FLAGS=--record`: every stage in 2 h 35 min to the final GDS, each stage's database equal to base-8's and eco-20's by sha1 (the GDS apart from its dates); detailed route to 0 markers after seven iterations (56.3 min, 37.6 GB), ECO 38.0 min with one router call (71, 5, 0 markers; 31.4 min, 39.5 GB); SIGNOFF PASS, 28 checks pass, 6 not applicable, lock compared; every project check passed; figures equal signoff-15's; record row written | +11.5 | 0 | met | +8.0 at FF, +11.1 at SS, +10.6 at TT | 0 | 0 router markers, 0 routing violations, 0 judged deck markers | 84,474 synthesized, 93,470 final | 52.01% at the floorplan | [release_1_2.rst](release_1_2.rst) |
| signoff-17 | commit f27094e, the same database | `signoff run --release`: SIGNOFF PASS, 29 checks pass, 5 not applicable; record compared, 20 of 20 items equal (30 min beside views-5) | +11.5 | 0 | met | +8.0 at FF | 0 | 0 routing violations, 0 judged deck markers | 93,470 final | | [release_1_2.rst](release_1_2.rst) |
| views-5 | commit f27094e, the same database (`make views NUM_CORES=4`) | 11 views in 14.6 minutes; the four SDC views give the block's port slack within 0.005 ps (largest difference 0.000977 ps), and the bad view fails on `dma_out` setup | | | | | | | | | [release_1_2.rst](release_1_2.rst) |
| eco-p9 | signoff-16's routed database and extraction, `flow/eco.tcl` with the signal nets of every cell within 1 um of a changed cell freed too (scratch checkout) | 1,610 nets without wires against 79; the router's first pass took 17.3 min and left 1,417 markers against 71, so the call could not stop after it; stopped after pass 0; the flow keeps the stock round | | | | | | 1,417 after pass 0 | | | [eco_route.rst](eco_route.rst) |
| rtl-faults-1 | commits 75451a0 (release 1.2's RTL), 73bee64 and 62a7ac0; Verilator builds of the bench and the unit benches | stalled coefficient word: with the non-holding macro models 12 of 12 bench runs and 9 of 13 residual unit cases fail on release 1.2's RTL and pass with the capture register; sustained stream with an encoder's statistics: 416 cycles per MB with release 1.2's engine, 358 with the look-ahead; 8x8 I_NxN without residual: 172.4 and 152.9 cycles per MB (4 and 8 lanes), the reported 214.9 and 219.8 not reproduced (report withdrawn later: its stream carried residual) | | | | | | | | | [rtl_faults_1.rst](rtl_faults_1.rst) |
| base-9 | commit 62a7ac0, empty build folder on a new machine | detailed route, seven iterations to 0 markers (global route: SS -14.1 ps, FF hold +5.9 ps, 3,365 hold buffers) | -5.9 (routed extraction before the ECO) | -8.0 | met | +2.8 at FF | 0 | 25,383 after the first iteration, 0 at the end | 88,292 synthesized | 52.92% | [base_9.rst](base_9.rst) |
| eco-21 | commit 62a7ac0, base-9's routed database | ECO stage in 49.4 min, one router call (markers 403, 4, 0), 3 slew buffers, 25 hold buffers, 36 threshold swaps, no clock buffer; setup after the router call -64.5 ps on `u_engine.context_q` behind its slew buffer `wire23587`, and 20 slew violations | -64.5 | -1,453.8 | met | +8.1 at FF | | 0 | | | [base_9.rst](base_9.rst) |
| final-swap-1 | commit 89d364a, eco-21's database | final stage with threshold swaps made inside the final report's session: SS setup +6.4 ps, but the wires of the 18 swapped cells' nets were gone (sign-off: 54 nets open); sign-off stopped | +6.4 | 0 | met | +8.1 at FF | | 54 open nets | | | [base_9.rst](base_9.rst) |
| signoff-18 | commit 9053099, eco-21's database | `make signoff SIGNOFF_FLAGS=--record`: final stage with 18 threshold swaps, then SIGNOFF FAIL, 27 checks pass, electrical fails (9 pins at SS and 20 at FF over 0.32 ns, worst 0.3312 ns, all on the ECO's slew buffer net `net23586`); IR VDD 1.74%, VSS 1.27%, 61.95 mW; four-state, scan shift, SLVT 5.5% and floorplan check pass; IR maps, power comparison and bad inputs not run | +6.4 | 0 | met | +8.1 at FF | 0 | 0 router markers, DRC and LVS pass | 88,282 synthesized (sign-off), 97,530 final | 52.92% | [base_9.rst](base_9.rst) |
| power-1 | commit 5a210f3, eco-21's final database with the final stage's 18 swaps | `signoff run --only power -D power_run=sustained`: the sustained stream (240 MBs) draws 60.76 mW, below the virus's 61.95 mW on the same database (1.020 times) | | | | | | | | | [base_9.rst](base_9.rst) |
| eco-22 | commit 5a210f3, base-9's routed database | ECO stage in 45.7 min, one router call (markers 415, 8, 0), its slew buffer `wire23587` moved 18.1 um to the centre of its 80 loads; after the router call 0 slew violations, SS setup +6.5 ps; the final stage made no threshold swap | +6.5 | 0 | met | +8.1 at FF | | 0 | | | [base_9.rst](base_9.rst) |
| signoff-19 | commit 5a210f3, eco-22's final database | `signoff run`: SIGNOFF FAIL, 27 checks pass, 6 not applicable; electrical fails only on its stale pending row (no slew or capacitance item over, worst slew 0.3056 ns), record fails against release 1.2's row (wire length); IR VDD 1.74%, VSS 1.27%, 61.95 mW | +6.5 | 0 | met | +8.1 at FF | 0 | 0 routing violations, 0 judged deck markers | 97,530 placed | | [base_9.rst](base_9.rst) |
| signoff-20 | fresh clone of commit 5a210f3 (56975fb pulled in during global route), empty build folder | `make signoff SIGNOFF_FLAGS=--record`: every stage (markers 25,383 to 0 in routing, 415, 8, 0 in the ECO), SIGNOFF PASS, 28 checks pass, 6 not applicable, record written; every project check passes (power 1.020 times the sustained run, IR without the hot-spot section VDD 1.85%, VSS 1.61%); final DEF, netlist and GDS equal eco-22's | +6.5 | 0 | met | +8.1 at FF | 0 | 0 routing violations, 0 judged deck markers | 97,530 placed | 52.92% | [release_1_3.rst](release_1_3.rst) |
| signoff-21 | the same checkout and database | `signoff run --release`: SIGNOFF PASS, 29 checks pass, 5 not applicable; record compared, 20 of 20 items equal (36 min) | +6.5 | 0 | met | +8.1 at FF | 0 | 0 routing violations, 0 judged deck markers | 97,530 placed | | [release_1_3.rst](release_1_3.rst) |
| views-6 | the same checkout and database (`make views NUM_CORES=4`) | 11 views in 14.1 minutes, each Liberty model in a session of its own; the four SDC views give the block's port slack within 0.005 ps (largest difference 0.000977 ps), and the bad view fails on `dma_out` setup | | | | | | | | | [release_1_3.rst](release_1_3.rst) |
