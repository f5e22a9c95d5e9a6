source $::env(FLOW_LIB)/scan.tcl

# the outline is the one fixed at the RTL freeze (Design plan, section RTL freeze): the
# frozen netlist's standard cells with their scan flops over the core less the macros at
# 46%, at an aspect ratio of 1.4, with the height on the row grid and the width on the
# site grid. It is held as those figures, so that a later netlist keeps the outline, and
# the utilization of this netlist is printed and recorded for check_floorplan.tcl.
set margin 1.08
set row 0.27
set site 0.054
set core_sites 2897
set core_rows 413

set block [ord::get_db_block]
set synchronizers [read_synchronizers]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_synchronizer [$inst getName] $synchronizers] && [scan_master $master] ne "NULL"} {
    set master [scan_master $master]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set width [expr {$core_sites * $site}]
set height [expr {$core_rows * $row}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $die_width $die_height \
  [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]

# the netlist's cell area, which check_floorplan.tcl holds the outline to
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record "cell_area $cell_area"
close $record
