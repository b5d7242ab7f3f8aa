include = "signoff/oruro_rdc_b.limits.toml"
design = "design.json"
patience = 4

[vars]
start = "build/flow/results/sky130hd/oruro_rdc/eco_a"
results = "build/flow/results/sky130hd/oruro_rdc/eco_b"

# B is a timing ECO, so its netlist is compared with A's synthesis.
[files]
synth = "$start/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# ECO
[frozen]
start = "$start/6_final.odb"
keep = [
  "ports",       # same ports as A
  "logic",       # timing only: sizes and buffers
  "clock_tree",  # buffers, gates, their places and every sink, the SRAM clock pins among them
  "pins",        # pin shapes, so B still abuts the slices above and below
  "pin_order",
  "outline",     # die and core, so the macro slots stay
]
reason = "The B stepping is a timing ECO on the routed A database with macros, pins and the clock tree frozen. The placement key is left out because the ECO may move up to 1% of the instances; flow/eco_detail.tcl stops if a macro's place or orientation changes."

# Memories
# The layout is made with a run-time copy of the kit's LEF that gives every input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "The SRAM Liberty allows 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd cell meets at ss with the pin's own load; the pins are held to the SDC's 1.0 ns, and wmask0 is tied high."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Every flip-flop becomes a scan flop on the floorplan and the chains are stitched after global placement."

# Ports without a function
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite BUSY transfers are answered like IDLE ones, so only htrans[1] is decoded."

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["ahb.early_accept", "ahb.early_held"]
modes = ["func"]
reason = "The two flops that hold a transfer of hclk edges 1 and 2 after hresetn rises are cleared by the pin itself, so that hreadyout is high from the fall of hresetn, and they must capture at edge 1, before the synchronizer releases. Their release is not retimed: at the hclk edge where the pin rises a master is still in reset and drives IDLE, so their input is 0 and they stay 0 whichever way the release falls. The run test=reset_cut checks hreadyout at every hclk edge of a reset that falls while they hold a transfer."

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "hresetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released by a two-flop reset synchronizer in their own domain."

[[crossing]]
scheme = "synchroniser"
from = ["hclk_reset.release_stages[1]", "smp_reset.release_stages[1]"]
reason = "Each domain sees the other domain's internal reset through a two-flop synchronizer with synchronous assert and release."

[[crossing]]
scheme = "synchroniser"
from = ["ahb.request_toggle", "regs.acknowledge_toggle"]
stages = 4
reason = "Request and acknowledge toggles cross through four-flop synchronizers, so the other domain's reset view arrives two cycles ahead of any toggle change caused by that reset."

[[crossing]]
scheme = "qualified"
from = ["ahb.request_address*", "ahb.request_write", "ahb.request_size*", "ahb.request_write_data*", "regs.response_error", "regs.response_read_data*"]
reason = "The latched transfer and the response are held stable until the toggle that announces them has passed its synchronizer, which enables their capture. A reset of the hclk side clears both toggles and drops every read still in flight on the clk_smp side, so no toggle change announces a response that the hclk side did not ask for."
