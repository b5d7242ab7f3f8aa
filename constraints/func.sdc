# Oruro-RDC functional mode

# Clocks
create_clock -name clk_smp -period 13.333 [get_ports clk_smp]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Clock tree transition
# 0.2 ns at ss holds a clock buffer's output under 150 ps at tt. The timer's
# slew check skips this limit on propagated clocks, so
# tests/physical/clock_slew.tcl measures it on the layout.
set_max_transition -clock_path 0.2 [all_clocks]

# Mode
# Functional mode: scan shift off, reset synchronizers and SRAM selects active.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set smp_clock [at_mean_arrival clk_smp]
set ahb_clock [at_mean_arrival hclk]

# clk_smp: sample bus
set sample_bus [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$smp_clock -max 5.3 $sample_bus
set_input_delay {*}$smp_clock -min 0.0 $sample_bus

# clk_smp: partial sum
set_input_delay {*}$smp_clock -max 6.0 [get_ports psum_in_*]
set_input_delay {*}$smp_clock -min 0.0 [get_ports psum_in_*]
set_output_delay {*}$smp_clock -max 6.0 [get_ports psum_out_*]
set_output_delay {*}$smp_clock -min 0.0 [get_ports psum_out_*]

# clk_smp: pattern bus and sequence start
set transmit [get_ports {pat_in[*] seq_start}]
set_input_delay {*}$smp_clock -max 6.7 $transmit
set_input_delay {*}$smp_clock -min 0.0 $transmit
set_output_delay {*}$smp_clock -max 6.7 [get_ports pat_out[*]]
set_output_delay {*}$smp_clock -min 0.0 [get_ports pat_out[*]]

# clk_smp: scan and test ports, held to the default budget
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$smp_clock -max 6.7 $test_inputs
set_input_delay {*}$smp_clock -min 0.0 $test_inputs
set_output_delay {*}$smp_clock -max 6.7 $test_outputs
set_output_delay {*}$smp_clock -min 0.0 $test_outputs

# hclk: AHB-Lite
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb_clock -max 8.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 8.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# hclk: scan chain 0
set_input_delay {*}$ahb_clock -max 6.7 [get_ports scan_in[0]]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$ahb_clock -max 6.7 [get_ports scan_out[0]]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports scan_out[0]]

# Asynchronous resets
# rst_smp_n is asynchronous and reaches only its reset synchronizer, so the
# assertion path is bounded to one clk_smp period.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_smp_n]
# rst_smp_n has no clock, and its release is retimed by the synchronizer.
set_false_path -hold -from [get_ports rst_smp_n]
# hresetn is asynchronous and reaches its reset synchronizer and the two
# flops that hold a transfer of the first hclk cycles, so the assertion path
# is bounded to one hclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no clock. Its release is retimed by the synchronizer, and the
# two flops have a 0 input at the edge where the pin rises, since masters
# drive IDLE in reset.
set_false_path -hold -from [get_ports hresetn]

# Clock crossings
#
# clk_smp and hclk are asynchronous. A request or acknowledge crosses as a
# toggle through a four-flop synchronizer, a reset through a two-flop one,
# and the address, data and response beside a toggle are held until it has
# passed. Each path is therefore bounded to one period of the receiving clock.

# clk_smp to hclk: acknowledge toggle, response and the clk_smp reset view.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# clk_smp to hclk: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
# hclk to clk_smp: request toggle, latched transfer and the hclk reset view.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# hclk to clk_smp: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
