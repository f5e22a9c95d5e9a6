# the outline follows from the slices: two on each side of a spine that holds the context
# macros upright, a channel of at most 12 um between the slices of a side, and the die
# widened to 4:3
set channel 11.88
set keepout 2.16
set margin 2.16
set aspect [expr {4.0 / 3.0}]

proc size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size umq_slice] slice_width slice_height
lassign [size fakeram_256x64] table_width table_height

set spine [expr {ceil(($table_height + 2 * $keepout) / 0.54) * 0.54}]
set height [expr {2 * $slice_height + $spine}]
set height [expr {ceil($height / 0.54) * 0.54}]
set least_width [expr {2 * $slice_width + $channel + 2 * $keepout}]
set width [expr {ceil(max($least_width, $aspect * ($height + 2 * $margin) - 2 * $margin) / 0.54) * 0.54}]

# the outline is held at the figures of the RTL freeze (Design plan, section RTL freeze),
# which this rule gives for the frozen slice of 158.598 x 113.67 um; a slice of another
# size stops the flow here instead of moving the outline
set frozen_width 366.66
set frozen_height 273.78
if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
  utl::error FLW 906 [format "the slice (%.3f x %.3f um) gives a core of %.2f x %.2f um, not the frozen %.2f x %.2f um" \
    $slice_width $slice_height $width $height $frozen_width $frozen_height]
}
set width $frozen_width
set height $frozen_height
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
set ::env(TOP_SPINE) $spine
set ::env(TOP_CHANNEL) $channel

puts [format "outline: slices %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um (%.3f)" \
  $slice_width $slice_height $spine $channel $die_width $die_height [expr {$die_width / $die_height}]]
