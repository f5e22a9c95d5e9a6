# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid of the spine, the channels and the margins, and the mesh above
# the slices; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at the slices' M6 pitch, so each of their supply straps takes a V6 array every 5.4 um
# per rail; at 10.8 um the drop along the slices' north straps exceeds the top's 2% share
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
# the context tables sit 30 um from their nearest ground bump column, so the M8 straps
# that carry the current across are at the layer's widest and twice as dense as M9 needs
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 5.0
# each M9 strap is centred under a column of bump sites, which alternate between the
# rails every 25 um from x = 16 um
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 21.8 -pitch 50.0 -offset 13.84 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, whose M6 straps are their supply pins, taken up by the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells umq_slice -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# context table copies, whose M4 supply rails take vias from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
