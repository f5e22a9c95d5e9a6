# supply network of each rail as a resistor list, and the node of every supply terminal
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance per square and resistance per cut, in ohms, as the sign-off drop
# analysis applies them to asap7 (the technology LEF gives none)
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# terminals: the solver joins each one at the centre of its pin shapes
set terminals [open $::env(IR_OUT)/terminals.tsv w]
puts $terminals "instance\tmaster\tblock\tnet\tx\ty\tbox\torient\torigin"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    puts $terminals "[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? 1 : 0}]\t[$net getName]\t$x\t$y\t$outline\t[$inst getOrient]\t[$inst getOrigin]"
  }
}
close $terminals

# the currents are the solver's, so the grid tool is given none
foreach inst [$block getInsts] { psm::set_inst_power $inst [sta::cmd_scene] 0.0 }
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# the bump footprints replace the block's own supply pins as the feed points
source $::env(IR_OUT)/sources.tcl
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach box [dict get $sources $net_name] {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
  }
  $pin setPlacementStatus FIRM
  # the writer needs a solved grid
  analyze_power_grid -net $net_name
  write_pg_spice -net $net_name $::env(IR_OUT)/$net_name.sp
}
