# What-if on the 45 % outline: the flow's global route with signals on met5 as well as met1 to met4
#
# Usage: RDC_WHATIF_DB=3_place.odb RDC_WHATIF_DIR=DIR openroad -exit -no_init -threads 7 \
#   runs/2026-12-26-outline-45-met5.tcl
# RDC_WHATIF_DB is a placed database, here that of the 45 % run in the routed outline's proportions
# (runs/2026-12-26-outline-45-flow.patch). The specification keeps met5 for the chip's power stripes, so
# this measures a relaxation that the specification does not allow; it is not part of the flow.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDC_ROOT) $root
set out $::env(RDC_WHATIF_DIR)
file mkdir $out
read_db $::env(RDC_WHATIF_DB)
source $root/flow/route.tcl
set_global_routing_layer_adjustment met5 0
set_routing_layers -signal met1-met5 -clock met3-met4
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_db $out/global_route.odb
