# repair_timing_helper in calls of its own: setup first, then hold, called again while the
# worst hold slack improves. The hold repair takes back a buffer that brings the worst
# setup slack under the setup margin, and its count of buffers then starts from zero, so
# that it ends after the pass in which that happened. Once the top met its setup margin
# after the clock tree (probe p02, with the response port's load tree rebuilt), one call
# left the search input registers 34 ps short of the hold margin at the clock tree and
# the response port registers 19.5 ps short at global route.
# A hold buffer goes in only where the path keeps HOLD_SETUP_MARGIN of setup slack; at
# the top's setup margin (40 ps), no buffer could go on resp_ready's paths to the response
# port registers, which arrived 19.5 ps short of the hold margin at global route in probe
# p02, with 35 ps of setup slack.
# Sourced by a hook (inside a procedure), so the procedures are named from the root.
if {![llength [info procs ::repair_timing_once]]} {
  rename ::repair_timing_helper ::repair_timing_once
  proc ::repair_timing_helper {args} {
    if {"-setup" in $args || "-hold" in $args} {
      return [repair_timing_once {*}$args]
    }
    repair_timing_once -setup {*}$args
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
    for {set call 1} {$call <= 8} {incr call} {
      set before [worst_slack -min]
      repair_timing_once -hold {*}$args
      set after [worst_slack -min]
      utl::info FLW 936 [format "hold repair call %d: worst hold slack %.1f to %.1f ps" $call $before $after]
      if {$after >= $::env(HOLD_SLACK_MARGIN) || $after <= $before + 0.1} break
    }
    set ::env(SETUP_SLACK_MARGIN) $setup_margin
  }
}
