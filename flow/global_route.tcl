# ==============================================================================
# global_route.tcl    spacing and layer reserve before global routing
# ==============================================================================
source [file join [file dirname [info script]] padding.tcl]

# Vertical layers keep 10% of their tracks in reserve instead of 20%. The
# detailed router finished every run without a violation, while global
# routing left one or two edges beside the macro faces one track over the
# 20% reserve although free tracks remained there.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.10
