# Oruro-RDC slice, A stepping: the specification's limits
kind = "block"
kit = "sky130hd"

# planned at about 38,000 cells, with twice that as the bar
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# The specification assumes 5 mW a sample macro and 1 mW a table macro.
# Both kinds share one master, so each carries the larger figure.
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_slew_ns = 1.5

# Clocks

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.4]

# Ports in functional mode, against the mean clock arrival at the registers

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["psum_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["psum_out_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# seq_start comes from the transmit sequencer with the pattern bus
[[timing.port]]
name = ["pat_in*", "seq_start"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["pat_out*"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Scan shift at 25 MHz

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads in every mode

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_beam_cycles"
max = 4.0

[[goal]]
figure = "bench_max_psum_latency"
max = 3

[[goal]]
figure = "bench_min_pattern_latency"
min = 2

[[goal]]
figure = "bench_max_pattern_latency"
max = 2

# Outline, fixed at RTL freeze: 262,816 um2 of standard cells at 45 % of the
# free core, plus the ten macros, give a core of 3.429 mm2 (1,512 x 2,268 um
# at 3:2) and, with the 10 um ring, a die of 3.507 mm2.
[[goal]]
figure = "die_area_um2"
max = 3510000
