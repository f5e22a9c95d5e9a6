set ::load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set skip_ports $::env(CLOCK_SKIP_PORTS)
set skip_cells $::env(CLOCK_SKIP_CELLS)
set failures {}

# flops by instance name, with their clock pins and without macros
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set cell [get_property [get_cells $inst] ref_name]
  if {[lsearch -glob $skip_cells $cell] >= 0} continue
  dict set clock_pin $inst $pin
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# flops that the pins reach through wires and logic, without leaving the instances under
# the prefix: forwards to their data pins, or backwards to their outputs
proc flops_reached {pins prefix direction} {
  if {$direction eq "forwards"} {
    lassign {out_edge_iterator to_pin} edges_of far_pin
  } else {
    lassign {in_edge_iterator from_pin} edges_of far_pin
  }
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    if {$direction eq "forwards" && ![$pin is_top_level_port]} {
      set inst [instance_of $pin]
      if {[dict exists $::clock_pin $inst] && [get_property $pin direction] eq "input"} {
        dict set found $inst 1
        continue
      }
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex $edges_of]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$direction eq "backwards" && $role eq "Reg Clk to Q"} {
          set inst [instance_of $pin]
          if {[dict exists $::clock_pin $inst]} { dict set found $inst 1 }
        } elseif {$role in {wire combinational}} {
          set next [$edge $far_pin]
          if {![sta::is_clock $next]} { lappend queue $next }
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

# leaf pins under the prefix that a hierarchical pin connects to
proc leaves_inside {pin prefix} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [string match $prefix* [get_full_name $other]]} { lappend found $other }
  }
  $pins finish
  return $found
}

# clock arrival at a pin, midway between its early and late rising edges
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# port registers of the top
set groups {}
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skip_ports [get_full_name $port]] < 0} { lappend inputs [sta::get_port_pin $port] }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $skip_ports [get_full_name $port]] < 0} { lappend outputs [sta::get_port_pin $port] }
}
dict set groups top [lsort -unique [concat [flops_reached $inputs "" forwards] [flops_reached $outputs "" backwards]]]

# slice registers behind each slice port
foreach inst $blocks {
  set after {}
  set before {}
  foreach pin [get_pins $inst/*] {
    if {[lsearch -exact $skip_ports [get_property $pin lib_pin_name]] >= 0} continue
    set leaves [leaves_inside $pin $inst/]
    if {[get_property $pin direction] eq "input"} {
      lappend after {*}$leaves
    } else {
      lappend before {*}$leaves
    }
  }
  dict set groups $inst [lsort -unique [concat [flops_reached $after $inst/ forwards] [flops_reached $before $inst/ backwards]]]
}

# arrivals by clock
puts "\n== port registers"
puts [format "%-10s %-10s %9s %9s %9s %9s" group clock registers min max mean]
set by_clock {}
dict for {group flops} $groups {
  set times {}
  foreach inst $flops {
    set pin [dict get $clock_pin $inst]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set time [arrival $pin]
      dict lappend times $name $time
      dict lappend by_clock $name [list $group $inst $time]
    }
  }
  dict for {name values} $times {
    puts [format "%-10s %-10s %9d %9.1f %9.1f %9.1f" $group $name [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  if {![dict size $times]} {
    lappend failures "no port registers found for $group"
    puts [format "%-10s %-10s %9d" $group - 0]
  }
}

# the limit is the larger of 5% of the period and 30 ps
puts "\n== skew across the levels"
dict for {name entries} $by_clock {
  set period [get_property [get_clocks $name] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set values [lmap entry $entries { lindex $entry 2 }]
  set insertion [mean $values]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
    list [expr {abs([lindex $entry 2] - $insertion)}] {*}$entry }]] 0]
  figure ${name}_registers [llength $values]
  figure ${name}_insertion_ps [format %.1f $insertion]
  figure ${name}_skew_ps [format %.1f $skew]
  figure ${name}_limit_ps [format %.1f $limit]
  figure ${name}_worst_offset_ps [format %.1f [lindex $worst 0]]
  puts "  farthest from the mean: [lindex $worst 2] ([lindex $worst 1]) at [format %.1f [lindex $worst 3]] ps"
  if {[lindex $worst 0] > $limit} {
    lappend failures [format "%s register %s is %.1f ps from the mean of %.1f ps, over %.1f ps" \
      $name [lindex $worst 2] [lindex $worst 0] $insertion $limit]
  }
}

# trunk ends, at the first leaf pins on each slice's clock net
puts "\n== slice clock pins"
set ends {}
foreach inst $blocks {
  foreach pin [get_pins $inst/*] {
    set leaves [leaves_inside $pin $inst/]
    if {![llength $leaves] || ![sta::is_clock [lindex $leaves 0]]} continue
    set port [get_property $pin lib_pin_name]
    foreach leaf $leaves {
      set time [arrival $leaf]
      dict lappend ends $port $time
      puts [format "%-10s %-10s %-44s %9.1f" $inst $port [get_full_name $leaf] $time]
    }
  }
}
dict for {port times} $ends {
  figure ${port}_slice_pin_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

puts "\n== result"
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $corner: $failure" }
} else {
  puts "PASS $corner"
}
puts "END clock_levels"
