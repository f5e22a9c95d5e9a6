# setup repair before the clock tree, with ideal clocks, so that the placed database is
# judged after sizing and buffering of its critical paths and not after slew repair alone
repair_timing_helper -setup

# a net of many loads in one column routes longer than placement estimates it (run r03:
# 57 loads, 326 ps at FF after routing against 320), so loads are split 24 to a driver here;
# the bound holds in this session only and is not a sign-off limit
set_max_fanout 24 [current_design]
repair_design -verbose

# buffers that repair adds join the supply nets, which ORFS leaves to the final report
global_connect
