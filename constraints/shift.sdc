# Oruro-RDC scan shift mode

# Clocks
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Clock tree transition
# 0.2 ns at ss holds a clock buffer's output under 150 ps at tt. The timer's
# slew check skips this limit on propagated clocks, so
# tests/physical/clock_slew.tcl measures it on the layout.
set_max_transition -clock_path 0.2 [all_clocks]

# Mode
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset pins drive the registers directly and SRAM selects are held off.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains: chain 0 on hclk, chains 1 to 7 on clk_smp
set_input_delay {*}$ahb_clock -max 20.0 [get_ports scan_in[0]]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$ahb_clock -max 20.0 [get_ports scan_out[0]]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports scan_out[0]]
set chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$smp_clock -max 20.0 $chain_inputs
set_input_delay {*}$smp_clock -min 0.0 $chain_inputs
set_output_delay {*}$smp_clock -max 20.0 $chain_outputs
set_output_delay {*}$smp_clock -min 0.0 $chain_outputs

# Functional ports, held to the shift budget
set smp_inputs [get_ports {smp_valid smp_first smp_data[*] psum_in_* pat_in[*] seq_start scan_en test_mode}]
set smp_outputs [get_ports {psum_out_* pat_out[*]}]
set_input_delay {*}$smp_clock -max 20.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs
set_output_delay {*}$smp_clock -max 20.0 $smp_outputs
set_output_delay {*}$smp_clock -min 0.0 $smp_outputs
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb_clock -max 20.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 20.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Asynchronous resets
# rst_smp_n is asynchronous. In test mode it drives the clk_smp registers'
# resets directly, and the path is bounded to one clk_smp period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_smp_n]
# rst_smp_n has no clock, and scan shift holds it inactive.
set_false_path -hold -from [get_ports rst_smp_n]
# hresetn is asynchronous. In test mode it drives the hclk registers' resets
# directly, and the path is bounded to one hclk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no clock, and scan shift holds it inactive.
set_false_path -hold -from [get_ports hresetn]

# Clock crossings
#
# clk_smp and hclk stay asynchronous in shift mode. Every chain runs on one
# clock, so only functional crossings remain, and each is bounded to one
# period of the receiving clock as in functional mode.

# clk_smp to hclk: acknowledge toggle, response and the clk_smp reset view.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# clk_smp to hclk: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
# hclk to clk_smp: request toggle, latched transfer and the hclk reset view.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# hclk to clk_smp: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
