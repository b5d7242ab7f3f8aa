# Outline, macros, halos and blockages of the routed base
set results build/flow/results/sky130hd/oruro_rdc/base
read_db $results/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set halo_text [expr {$halo eq "NULL" ? "none" : [box $halo]}]
  puts "macro [$inst getName] [$inst getOrient] [box [$inst getBBox]] halo $halo_text"
}

foreach blockage [$block getBlockages] {
  puts "placement blockage [box [$blockage getBBox]] soft [$blockage isSoft] max_density [$blockage getMaxDensity]"
}
set routing 0
foreach obstruction [$block getObstructions] { incr routing }
puts "routing obstructions $routing"
puts "regions [llength [$block getRegions]] groups [llength [$block getGroups]]"
