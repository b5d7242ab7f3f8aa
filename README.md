# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

![Placement on the widened outline](runs/2026-12-24-routing-outline-placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, testbench and flow through placement exist at full size
(`LINES` = 32). The placed database meets setup at ss with ideal clocks, but a global route of it still overflows,
so routing, GDS and the whole sign-off run are still open. A first clock tree has been built on it. The open items stand in
`signoff/pending`.

| target (specification) | measured | from |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | WNS +1.886 ns, TNS 0 after detailed placement, ideal clocks, placement parasitics | commit 915274a, run 2026-12-24-lane-buses |
| beam sample every 4 cycles | 4 (`FIGURE beam_cycles`) | commit c62b25d, `make ci` |
| partial sum in to out at most 3 cycles | 3 | commit c62b25d, `make ci` |
| pattern bus exactly 2 cycles | 2 | commit c62b25d, `make ci` |
| about 38,000 cells (planned, 76,000 the bar) | 26,044 cells at `LINES` = 32 after synthesis (25,784 before the lane-bus change) | run 2026-12-24-lane-buses |
| utilization 45 % of the free core | 25.3 % after detailed placement on the widened outline (35.3 % on the planned one) | run 2026-12-24-lane-buses, open |
| routable on met1 to met4 | global route overflow 25,905 after 20 iterations, not converging (169,135 on the planned outline) | run 2026-12-24-lane-buses, open |
| mutants: 85 % of 30, 70 % of 20 control | 93.3 % and 100 % (seed 1), 100 % and 95 % (seed 2) | commit a8946c4, `signoff --only mutants` |
| coverage 90 % of lines and branches | 100 % of lines, 98.8 % of branches | commit a8946c4, `signoff --only coverage` |
| hold buffers under 8 % of cell area | 3.21 % after the clock tree (placement parasitics, not routed) | run 2026-12-24-first-clock-tree |
| setup at ss and hold at ff after the tree | +0.563 ns and -0.048 ns (propagated clocks, placement parasitics) | run 2026-12-24-first-clock-tree, open |
| gate simulation from random starts | all nine runs pass on the synthesized and the clock-tree netlist (`signoff --only gatesim`) | run 2026-12-24-first-clock-tree |
| static IR drop within 2 % per rail | not run yet | open |
| setup, hold, slew, DRC, LVS, antennas | not run yet (no routed database) | open |
| B revision (hold 60 ps, 1.0 ns slew, ECO limits) | not started | open |

Checks that pass today: `signoff run signoff/oruro_rdc.toml --only lock,design,bench,mutants,coverage`, `gatesim` on
the clock-tree database, `size`,
`structure` and `crossings` on the placed database, `--early` on the globally placed database, the floorplan check,
the vector regeneration check, the scan flush of all eight chains and the two-stage check of the pattern bus on
the globally placed netlist, and the four-state reset check on the synthesized netlist.

Open items and weaknesses:

- Global routing overflows. The macros block met1 to met4, so the channel widths are set by the wires that cross
  them. Widening the spine, east margin and write channels cut the overflow to a fifth, and keeping weights and
  previous samples in the lanes cut it by another sixth. What is left is local, in the middle rows of the east
  half. The run records have the maps.
- The specification's 45 % utilization can't be met with this RTL: the design has 0.261 mm2 of synthesized cells
  against the plan's 0.42 mm2, and the channels that the wires need leave far more free core. RTL freeze has not
  been declared.
- Mutant survivors that no test at the ports can reach, each argued cycle by cycle: `rdc_capture.sv:46`
  (a per-lane beat copy without reset loads 0 at the first edge in reset anyway, and nothing valid reads it
  before), `rdc_sync.sv:13` (the clk_smp view of the hclk reset without reset differs only in the two edges after
  release, when the request toggle is already cleared for any reset of the minimum 160 ns) and, in the second
  draw, `rdc_sum.sv:87` (the beat valid without reset, the same pattern). The first two show only with reset
  pulses of 10 ns or less, the third only with a 3 ns pulse in test mode.
- A transfer that a master starts in the first two hclk cycles after `hresetn` rises is not seen by the slave,
  which still shows `hreadyout` high; the interface description tells masters to wait.

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A PDK in `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/oruro_rdc.toml` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks: function with mutants, vectors, flow through global placement, `--early`, scan flush, pattern stages, reset check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make cts`, `make route`, `make gds`, `make signoff` | the later stages (the tree has been built once; routing not yet) |
| `python3 model/gen_cases.py tests/cases/NAME` | regenerate one vector case from its scenario |
| `tests/reset_x/run.sh NETLIST` | four-state reset simulation of a gate netlist |
| `RDC_DB=DB openroad -exit -no_init tests/physical/hold_share.tcl` | hold-buffer share of the cell area |
| `RDC_DB=DB openroad -exit -no_init tests/physical/psum_paths.tcl` | internal psum path delays at ss against 6.46 ns |
| `tests/scan/run.sh NETLIST_OR_ODB` | shift a pattern through every scan chain |
| `python3 tests/pattern/check_pattern.py NETLIST` | two register stages on every pattern bit |

The test command is `make ci`. Set `NUM_CORES` to share the machine; runs repeat exactly at a fixed count.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `oruro_rdc` |
| tb/ | self-checking testbench, nine runs selected by `+test=` |
| model/ | bit-exact reference model and the vector generator |
| tests/ | vector cases, the reset check, the CI script |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow and its settings |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review |
| runs/ | run table, run records and pictures |
