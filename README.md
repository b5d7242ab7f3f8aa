# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

![Placement on the routing outline](runs/2026-12-24-east-margin-placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, testbench and flow through the clock tree exist at full size
(`LINES` = 32), and the RTL is frozen at commit 915274a (see *RTL freeze* in the specification). On the current
outline (commit 133f713) a 20-round global route estimate of the placement overflows by 47 GCell tracks, none
over the macros. The flow's own global route of the clock-tree database had not finished when these figures were
taken, so detailed routing, GDS, the whole sign-off run and the B ECO on a routed database are still open. The
open items stand in `signoff/pending` and below.

| target (specification) | measured | from |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | WNS +1.472 ns, TNS 0 after the clock tree (propagated clocks, placement parasitics) | commit 133f713, run 2026-12-24-east-margin |
| no hold violation at ff (40 ps) | WNS +0.046 ns after the clock tree (placement parasitics) | commit 133f713, run 2026-12-24-east-margin |
| beam sample every 4 cycles | 4 (`FIGURE beam_cycles`) | commit c62b25d, `make ci` |
| partial sum in to out at most 3 cycles | 3 | commit c62b25d, `make ci` |
| pattern bus exactly 2 cycles | 2 | commit c62b25d, `make ci` |
| about 38,000 cells (planned, 76,000 the bar) | 26,044 cells at `LINES` = 32 after synthesis (25,784 before the lane-bus change) | commit 915274a, run 2026-12-24-lane-buses |
| utilization 45 % of the free core | 20.2 % placed, 23.6 % after the 1.0 ns repair and the tree; the 45 % outline can't route (specification, *RTL freeze*) | run 2026-12-24-east-margin, open |
| routable on met1 to met4 | global route estimate 47 after 20 rounds (25,905 on the previous outline); the flow's route not finished | run 2026-12-24-east-margin, open |
| mutants: 85 % of 30, 70 % of 20 control | 93.3 % and 100 % (seed 1), 100 % and 95 % (seed 2) | commit a8946c4, `signoff --only mutants` |
| coverage 90 % of lines and branches | 100 % of lines, 98.8 % of branches; in CI from the freeze on | commit a8946c4, `signoff --only coverage` |
| hold buffers under 8 % of cell area | 3.07 % after the clock tree (placement parasitics, not routed) | run 2026-12-24-east-margin |
| gate simulation from random starts | all nine runs pass on the synthesized and the clock-tree netlist (`signoff --only gatesim`) | run 2026-12-24-first-clock-tree |
| static IR drop within 2 % per rail | not run yet | open |
| setup, hold, slew, DRC, LVS, antennas | not run yet (no routed database) | open |
| B: at most 2 % added or resized, 1 % moved | 0.14 % and 0.04 % (16 added, 30 resized, 13 moved of 31,888) by `tests/physical/eco_count.tcl` on the clock-tree database of commit 133f713, placement parasitics, a lower bound; not yet on routed A | run 2026-12-24-east-margin, open |
| B: hold 60 ps, 1.0 ns slew, setup at ss | the A flow repairs to 1.0 ns; the ECO stage `flow/eco.tcl` and `signoff/oruro_rdc_b.toml` are written but not run on a routed database | open |

Checks that pass today: `signoff run signoff/oruro_rdc.toml --only lock,design,bench,mutants,coverage`, `gatesim` on
the clock-tree database, `size`,
`structure` and `crossings` on the placed database, `--early` on the globally placed database, the floorplan check,
the vector regeneration check, the scan flush of all eight chains and the two-stage check of the pattern bus on
the globally placed netlist, and the four-state reset check on the synthesized netlist.

Open items and weaknesses:

- Global routing is not yet shown to converge in the flow itself. The macros block met1 to met4, so the channel
  widths are set by the wires that pass them. The east half of the pattern bus and the register file now share a
  180 um east margin, and the channel north of the tables is 107.86 um, which took the estimate from 25,905 to 47.
  The run records have the maps.
- The specification's 45 % utilization can't be met with this RTL: the 45 % outline leaves 146 um across and
  185 um of height for the strips that the wires need 410 and 417 um of (specification, *RTL freeze*).
- `make signoff` (`tests/signoff.sh`: the command, then the psum, hold-share, floorplan, scan, pattern, reset and
  B-count scripts on the routed database), `make handoff` (`flow/handoff.tcl`) and `make eco` (`flow/eco.tcl`)
  are written but have not run, since no routed database exists yet.
- `signoff/oruro_rdc_b.toml` can't tighten the B stepping's limits over the included A limits (`max_slew_ns`
  is refused as already set, and a tighter clock entry never binds after the locked one), so its `sdc` check holds
  the B constraints only to A's 40 ps and 1.5 ns. Slack and slew are still judged against the B SDC's 60 ps and
  1.0 ns. Macro placement is held by `flow/eco.tcl` itself, since the `[frozen]` placement key rejects any move.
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
| `make ci` | the landing checks: function with mutants and coverage, vectors, flow through global placement, `--early`, scan flush, pattern stages, reset check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make cts`, `make route`, `make gds`, `make signoff`, `make handoff` | the later stages, sign-off with the own scripts, and the hand-off views (routing not finished yet) |
| `make eco`, `make eco-count`, `make eco-signoff` | the B stepping: ECO on routed A, its change count, its sign-off |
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
