# Global routing settings

# Layer adjustments are set here and not at the floorplan, where the placer
# would read them too and inflate every cell by half.
#
# On the clock-tree database of commit 8c796e5 (60 rounds, rules below
# taken off), 0.45/0.35/0.10/0.10 on met1 to met4 left 1,616 overflowed
# tracks, 0.30/0.20/0.05/0.05 left 210, all on met3 and met4 in the channel
# north of the tables, and 0.30/0.20/0/0 left none (runs record
# 2026-12-24-global-route). The channels' met3 and met4 are needed in full.
# Those trials had no constraints loaded, so the clock nets went as signals.
# In the flow the 1,251 clock nets, held to met3 and met4, left 141 tracks
# (83 on met3) at the north edge and north of the tables; with met2 to met4
# open to them the same trial with the constraints ended at none.
#
# Clock nets between tree buffers go on met3 and met4 only (the router keeps
# leaf nets, those that reach registers, on the signal layers). With met2 to
# met4 open to them, the first routed database had 40 % of its clock wire on
# met2 and 26 % on met1 (detailed routes), whose resistance is
# 5.7 times that of met3 and met4 in the platform's estimate, while the tree
# was built for met3: level-5 nets of 2.5 mm then gave leaf buffers 1.8 ns of
# delay at ss and the clk_smp port skew reached 1.27 ns. On that clock-tree
# database, clocks on met3 to met4 left 129 tracks over with 0.30/0.20/0/0,
# and none with 0.25/0.15/0/0 (25.7 % of tracks; runs record
# 2026-12-24-clock-layers).
set ::rdc_layer_adjustment [dict create met1 0.25 met2 0.15 met3 0.0 met4 0.0]
dict for {layer adjustment} $::rdc_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] pdn_tracks.tcl]

# The tree builder gives its root nets a non-default rule. The global router
# drops such a rule one net at a time when a round leaves overflow, and then
# starts all its rounds again: with 367 such nets after the tree, a route did
# not end in four hours. Repair at global route also stopped on one of them
# (GRT-0183). The rules are taken off here; the clock nets keep their layers.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 974 "Non-default rule taken off $ndr_nets clock nets."

source [file join [file dirname [info script]] padding.tcl]

