# Hawea-RSP extraction for the ECO, in a session of its own
#
# Reads EXTRACT_DB with the SDC beside it, extracts it with the kit's
# maximum RC rules for the slow corner and its minimum rules for the fast
# one, writes RESULTS_DIR/eco_EXTRACT_TAG_CORNER.spef, and reports the
# worst slack and the slew and capacitance violations against them
# (reports/eco_electrical_EXTRACT_TAG.rpt). Extraction reorders the wires
# in the database, so nothing is written back to it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set database $::env(EXTRACT_DB)
set tag $::env(EXTRACT_TAG)
read_db $database
read_sdc [file rootname $database].sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  set spef $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  read_spef -corner $corner $spef
}

puts "eco_extract: $tag"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set file $::env(REPORTS_DIR)/eco_electrical_$tag.rpt
report_check_types -max_slew -max_capacitance -violators > $file
set count 0
set channel [open $file]
foreach line [split [read $channel] "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    incr count
  }
}
close $channel
puts "eco_extract: $tag slew and capacitance violations: $count (with the SRAM pins' own 0.04 ns limit)"
