# Global routing settings

# Layer adjustments are set here and not at the floorplan, where the placer
# would read them too and inflate every cell by half.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

source [file join [file dirname [info script]] padding.tcl]
