# Hawea-RSP floorplan constraints

# scan_replace builds new flop instances, and exceptions that named the old
# ones come out of write_sdc with empty lists. Write the floorplan's SDC
# again from the project's SDC, against the scan-replaced netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan.sdc

# Stop here if any list is still empty.
set handle [open $::env(RESULTS_DIR)/2_1_floorplan.sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*-(from|to|through) \\$} $text]} {
  utl::error FLW 940 "2_1_floorplan.sdc still has an empty object list"
}
