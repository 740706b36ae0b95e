# Hand-off timing model of one corner

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
source [file dirname [info script]]/views.tcl

# load the corner alone
# With several corners in one session every model gets the slow
# clock-to-output, so each corner is written by a session of its own.
# write_timing_model sets the SDC's derates aside, so the libraries carry
# them instead.
puts "handoff model: $corner"
read_derated_views $corner $out_dir/work
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $out_dir/work/model_$corner.sdc

# write the model
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set raw $out_dir/work/hawea_rsp_$corner.lib
write_timing_model -library_name hawea_rsp_$corner -cell_name hawea_rsp $raw
puts "handoff model: wrote $raw"
