# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan_mode low selects the synchronized resets and lets the macros' chip enables through.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low selects D on every scan flop and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
# The macros have only a typical view, so they carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fab_reference [at_mean_arrival fab_clk]

# STREAM INPUT (core_clk, south)
set stream_inputs [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_reference -max 560 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 560 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# SAMPLE OUTPUT (core_clk, north)
set sample_outputs [get_ports {out_data[*] out_valid out_last out_status}]
set_output_delay {*}$core_reference -max 625 $sample_outputs
set_output_delay {*}$core_reference -min 0 $sample_outputs
set_input_delay {*}$core_reference -max 625 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]

# DMA BUS (fab_clk, west to east)
set_input_delay {*}$fab_reference -max 400 [get_ports {dma_in[*]}]
set_input_delay {*}$fab_reference -min 0 [get_ports {dma_in[*]}]
set_output_delay {*}$fab_reference -max 400 [get_ports {dma_out[*]}]
set_output_delay {*}$fab_reference -min 0 [get_ports {dma_out[*]}]

# RESETS
# Each reset pin is asynchronous and reaches only the first stage of its own synchronizer in this mode.
# A bound of one period keeps that wire short, and hold has no meaning for an asynchronous pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# SCAN PATHS
# The tester uses scan_in and scan_out only in shift mode, and with scan_en low no SI pin is selected, so
# these pins carry nothing here. They keep a bound of one period and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1250 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# A lockup latch joins a chain's core_clk part to its fab_clk part, and the path through it is a scan path
# that never carries data while scan_en is low. It keeps a bound of one fab_clk period and no hold check.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 1000 -ignore_clock_latency -through [get_pins -of_objects $lockups -filter "direction == output"]
  set_false_path -hold -through [get_pins -of_objects $lockups -filter "direction == output"]
}
