# fan-out limit for the repair at placement only
# in run c03 one BUFx10 drove 106 search tag gates in a box of 17 x 13 um; its routed slew
# was 338 ps (327.6 ps after an SLVT swap) against 320 ps, where the placement estimate had
# it inside the repair's 70% target. Nets of more than 48 loads get a buffer tree here. The
# limit is not part of the constraints, so later stages and the sign-off do not check it.
set_max_fanout 48 [current_design]

# long wires
# in run c06 the flat session missed setup by 22.0 ps on scan_in[1], whose net runs 288 um
# from a BUFx6f beside the port to u_slice0's pin (270 ps at SS); the top's own timing,
# through the slice's view, passed it. Wires longer than 250 um get repeaters here; the
# repair below then takes the fan-out limit as before.
repair_design -max_wire_length 250 -verbose
