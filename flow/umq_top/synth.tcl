yosys -import
rename hierarchy read_hierarchy

proc hierarchy {args} {
  read_hierarchy {*}$args

  # the spine register of each slice reset shares its inputs with the other three, and
  # yosys would merge them into one flop, so they are mapped to single gates and kept
  set spine {umq_reset_sync$umq_top.g_slice_reset*}
  techmap $spine/t:\$aldff
  setattr -set keep 1 $spine/t:\$_ALDFF_PN_
  select -assert-count 4 $spine/t:\$_ALDFF_PN_ a:keep %i

  # the black box slices carry the parameters that slang elaborated, which the netlist
  # reader of OpenROAD rejects; the slice is hardened at its defaults, so they go
  set names {}
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:umq_slice]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:umq_slice
  }
}

source $::env(FLOW_LIB)/synth.tcl
