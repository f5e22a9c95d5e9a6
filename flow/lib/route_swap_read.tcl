# the swapped DEF read back with every cell library, checked for nets without wires, and
# timed on its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [regsub {_L_1x} $::env(SC_LEF) {_SL_1x}] $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_4_swapped.def
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set wireless 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr wireless }
}
if {$wireless} { utl::error FLW 974 "$wireless nets without wires in the swapped database" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_after_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_after_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_4_repair.odb
