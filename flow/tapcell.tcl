# Rows, halos and well taps
source [file join [file dirname [info script]] setup.tcl]

# The halo is cut out of the rows, so no cell of any kind can land next to a
# macro pin. Rows left shorter than a few sites are dropped.
cut_rows -halo_width_x $rdc::halo -halo_width_y $rdc::halo -row_min_width 20

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $rdc::halo -halo_width_y $rdc::halo
