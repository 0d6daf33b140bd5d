# Runs

One row per flow run that reached a stage worth recording. Slack is at the slow corner with 5%
derates (10% on the macros) and 30 ps setup uncertainty; clocks are ideal before the clock tree.
Each run that decided something has a short record beside this table.

| run | RTL | stage reached | core_clk WNS (ps) | core_clk TNS (ps) | fab_clk WNS (ps) | hold WNS (ps) | overflow | DRC | cells | utilization | record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| synth-1 | RTL as of 04:55, four lanes | synthesis | | | | | | | 87,200 | | [trial_recon_lanes.rst](trial_recon_lanes.rst) |
| place-1 | frozen copy of 06:17, four lanes | detailed placement | -20.8 | -104.7 | 0.0 | not judged | 0.19 at the end of global placement (density overflow) | not run | 84,346 synthesized, 82,350 placed | 52.0% | [place_1.rst](place_1.rst) |
