# the swapped DEF read back with every cell library, checked for nets without wires, and
# timed on its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [regsub {_L_1x} $::env(SC_LEF) {_SL_1x}] $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_4_swapped.def

# a DEF carries the supply wires but not the cells' supply pins on their nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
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
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
if {$unpowered} { utl::error FLW 978 "$unpowered supply pins on no net in the swapped database" }

# written before the extraction, which joins the router's wire-end stubs into paths that
# the GDS writer cannot extend and drops the router's patches
write_db $::env(RESULTS_DIR)/5_4_repair.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_after_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_after_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
