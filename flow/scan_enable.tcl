# SCAN ENABLE
# func.sdc holds scan_en low, and repair leaves a constant net alone. The placement steps free it, so
# that its net, with a load on every scan flop and clock gate, gets port buffers and a buffer tree.
# Sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]

# buffer_ports passes over inputs under case analysis, so scan_mode gets its port buffer here, once.
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
set scan_mode_loads [$scan_mode_net getITerms]
if {[llength $scan_mode_loads] != 1 || ![string match BUF* [[[[lindex $scan_mode_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
}
