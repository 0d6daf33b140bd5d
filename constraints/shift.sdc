# CLOCKS
# The tester drives both clocks from one source, in phase, so paths between them are ordinary paths here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: scan_mode high lets the reset pins drive the reset nets and holds every macro's chip enable low.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan_en high selects SI on every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# TEST (core_clk)
set test_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_reference -max 4000 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# RESETS
# In shift mode the tester drives the reset pins straight onto the reset nets, as it drives the scan pins.
set_input_delay {*}$core_reference -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_reference -max 4000 [get_ports fab_rst_n]
set_input_delay {*}$fab_reference -min 0 [get_ports fab_rst_n]

# FUNCTIONAL PORTS
# The tester holds the functional pins while it shifts; they get the test pins' budget.
set core_inputs [get_ports {in_data[*] in_valid out_ready}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports {in_ready out_data[*] out_valid out_last out_status}]
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$fab_reference -max 4000 [get_ports {dma_in[*]}]
set_input_delay {*}$fab_reference -min 0 [get_ports {dma_in[*]}]
set_output_delay {*}$fab_reference -max 4000 [get_ports {dma_out[*]}]
set_output_delay {*}$fab_reference -min 0 [get_ports {dma_out[*]}]
