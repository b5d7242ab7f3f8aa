# Bad input for tests/physical/clock_slew.tcl: both clocks, without a clock-path transition limit
create_clock -name clk_smp -period 13.333 [get_ports clk_smp]
create_clock -name hclk -period 20.0 [get_ports hclk]
