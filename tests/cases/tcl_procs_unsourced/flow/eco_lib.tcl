# Calls a procedure of flow/setup.tcl without sourcing it
proc rdc_clock_sinks {block port} {
  if {[rdc::clock_port $block] eq $port} { return $block }
  return {}
}
