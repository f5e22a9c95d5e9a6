source $::env(FLOW_LIB)/rc.tcl

# the spine's long M6 buses sit between supply straps and their neighbours, and extraction
# gives them up to 0.29 fF/um where the platform's average is 0.176; repair after global
# route is done at the ninetieth percentile of the routed top's M6 nets
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.27
