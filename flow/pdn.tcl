# Power grid: met1 rails, met4 straps, met5 stripes as the supply pins
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
#
# met5 runs east to west and stands for the chip's stripes, so it carries
# the block pins. met4 straps stop at the macro halos.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros
#
# Each macro's vccd1 and vssd1 rings have met4 sides that run north to
# south in every R0-family orientation; the met5 stripes cross them.
#
# The macro halo cuts the core grid's met4 straps, not its rails, so no strap
# and no via stack to the rails lies within the strap halo of a macro edge.
# With a 2 um halo a VDD strap ran 4.26 um east of a table macro, and its via
# stacks took four met2 tracks at the corner where the macro's pins leave.
set strap_halo [lrepeat 4 $rdc::strap_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $rdc::macro_master \
  -orient {R0 R180 MX MY} -halo $strap_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
