# Hand-off parasitics of one corner

set corner $::env(HANDOFF_CORNER)
set rules [dict get {ss max tt nom ff min} $corner]
set spef $::env(HANDOFF_DIR)/hawea_rsp_$corner.spef

read_db $::env(HANDOFF_DB)

# set the cut resistances
# The technology LEF gives none, so extraction would take every via as a
# short. These are the contact resistances of the kit's Magic technology
# file (extract section), in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

# extract with the kit's rules
puts "handoff extract: $corner corner, rules.openrcx.sky130A.$rules.calibre"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
puts "handoff extract: wrote $spef"
