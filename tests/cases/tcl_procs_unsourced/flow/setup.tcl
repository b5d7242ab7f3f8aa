# Defines the procedure that the library calls
namespace eval rdc {}
proc rdc::clock_port {iterm} {
  return clk_smp
}
