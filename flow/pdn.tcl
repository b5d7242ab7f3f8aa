# Power grid: met1 rails, met4 straps, met5 stripes as the supply pins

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
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
