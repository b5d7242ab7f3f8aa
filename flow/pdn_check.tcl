# Supply connections of the finished grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every macro must reach both supplies through its own pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {vccd1 vssd1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      utl::error FLW 950 "[$inst getName]/$pin is not on a supply net."
    }
  }
}
