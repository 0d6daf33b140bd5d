# CORE AND MACROS
# floorplan.py lays out the frozen core and reports utilization from the cells as they are now, scan
# flops included, so it runs on a copy of this database and writes the commands that lay the floorplan
# out again.
set snapshot $::env(OBJECTS_DIR)/floorplan_input.odb
set layout $::env(OBJECTS_DIR)/floorplan_layout.tcl
write_db $snapshot
exec openroad -python -no_splash -exit $::env(FLOW_DIR)/floorplan.py $snapshot $layout >@ stdout 2>@ stderr
source $layout
