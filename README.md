# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

![Routed layout, metals only (run 2026-12-24-first-route)](runs/2026-12-24-first-route-layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 915274a (see *RTL freeze* in the specification).
The full-size design (`LINES` = 32) now goes through detailed routing and GDS: the flow of commit 7db6cd8
gives 0 global-route overflow, 0 router violations, a clean DRC and LVS at sign-off, and a whole sign-off run in
the func and shift modes. That run fails on four checks, antenna, slack, clocks and electrical, and each miss
stands in `signoff/pending` with its figure; with that list the command's verdict is SIGNOFF OPEN. The last repairs on the routed database (`make eco-a`) stopped in
detailed routing (DRT-1010) and have not yet given a database, so the figures below are those of the routed
database before any repair there.

Figures from the sign-off run of the routed database (run 2026-12-24-first-route, flow of commit 7db6cd8,
`runs/signoff.csv`), unless the row names another:

| target (specification) | measured | from |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup WNS -1.066 ns, 5 endpoints, 3.212 ns in all (one path through a 6.1 ns transition); +4.593 ns at tt, +5.131 ns at ff | run 2026-12-24-first-route, open |
| no hold violation | -1.428 ns at ss, -0.924 ns at tt, -0.530 ns at ff (41 to 60 endpoints) | run 2026-12-24-first-route, open |
| transition 1.5 ns, capacitance of the Liberty | 283 pins over at ss (worst 6.108 ns), 90 over capacitance | run 2026-12-24-first-route, open |
| clock port skew 0.5 ns, clock slew 150 ps | 1.266 ns at ss; 1,217 ps at tt on one leaf (16 pins over) | run 2026-12-24-first-route, open |
| routable on met1 to met4 | global route 0 overflow (27.2 % of tracks); detailed route 0 violations | run 2026-12-24-first-route |
| DRC and LVS clean | `drc` 0 markers, `lvs` 10 of 10 | run 2026-12-24-first-route |
| antenna rule | 918 nets over the ratio (no repair in the flow yet) | run 2026-12-24-first-route, open |
| static IR drop within 2 % per rail | 0.046 % (0.821 mV), ideal supplies on the met5 pins | run 2026-12-24-first-route |
| power | 131.9 mW at the sustained workload, 91.7 mW of it the macros at the specification's figures | run 2026-12-24-first-route |
| beam sample every 4 cycles | 4 (`FIGURE beam_cycles`) | run 2026-12-24-first-route, bench |
| partial sum in to out at most 3 cycles | 3 | run 2026-12-24-first-route, bench |
| pattern bus exactly 2 cycles | 2; two register stages on all 128 bits of the routed netlist | run 2026-12-24-first-route |
| psum paths inside 6.46 ns (DR-8) | psum_in 2.323 ns, psum_out 2.156 ns on extracted parasitics | run 2026-12-24-first-route |
| about 38,000 cells (planned, 76,000 the bar) | 26,044 cells at `LINES` = 32 after synthesis; 31,718 placed after scan, tree and repair | commit 915274a; run 2026-12-24-first-route |
| utilization 45 % of the free core | 23.4 % after routing (373,979 um2 of 1.595 mm2); the 45 % outline can't route (specification, *RTL freeze*) | run 2026-12-24-first-route, open |
| hold buffers under 8 % of cell area | 2.63 % (982 cells) | run 2026-12-24-first-route |
| mutants: 85 % of 30, 70 % of 20 control | 93.3 % and 100 % | run 2026-12-24-first-route (seed 1) |
| coverage 90 % of lines and branches | 100 % of lines, 98.8 % of branches; in CI from the freeze on | run 2026-12-24-first-route |
| scan: every chain flushes | 8 chains, 6,271 flops, all intact in gate simulation of the routed netlist | run 2026-12-24-first-route |
| no control output unknown after reset | fails on the routed netlist: scan_out is X for 400 cycles (five chains end on flops without reset) | run 2026-12-24-first-route, open |
| B: at most 2 % added or resized, 1 % moved | 1.24 % and 0.34 % on routed A with extracted parasitics, but 254 transitions over 1.0 ns and a setup miss remain after B's repairs | run 2026-12-24-first-route, open |
| B: hold 60 ps, 1.0 ns slew, setup at ss | `make eco` not run on a routed database yet | open |

Checks that pass in the sign-off run: lock, design, size, structure, equiv, placement, grid, crossings, macros,
parasitics, corners, coverage, bench, gatesim, power, routing, constrained, exceptions, sdc, mutants, ir, rtl,
lvs, drc and goals (25). Own scripts that pass on the routed database: psum paths, hold share, floorplan rules,
scan flush and pattern stages. CI (`make ci` through `.ci/run`) passed 7 of 7 steps on a clean clone of commit
87e0b2c with an empty environment and no home folder, in 18.3 minutes.

Open items and weaknesses:

- Timing is not closed on the routed database. The flow makes its last repair after the clock tree on
  placement parasitics: every repair on global-route parasitics stopped the run on GRT-0232 (run record
  *Global route after the clock tree*), so it is skipped. `make eco-a` repairs on extracted parasitics; its
  first runs (RDC_ECO_ANTENNAS=0) made 233 resizes and 44 buffers in repair_design and 66 hold buffers, and
  then stopped in detailed routing: on non-orthogonal wires that extraction in the same session had left
  (DRT-1010; extraction now runs in a session of its own), then on a reset pin without an access point
  (DRT-1231). The script now routes afresh on the same placement when the incremental route stops; that fresh
  route stood at 7,092 violations after 7 rounds (241 for the first route of the unrepaired netlist), so no
  repaired database exists yet (run record *First routed database*).
- Antennas: the flow has no antenna repair. Its stock repair after detailed routing put 3,810 diodes on the 918
  nets and the reroute had not converged after 45 minutes.
- The clk_smp tree is deep (mean arrival 5.5 ns at ss, four delay buffers at the root to balance the SRAM clock
  pins), so port skew misses by 0.77 ns, and one leaf net reaches 1.2 ns of slew.
- The specification's 45 % utilization can't be met with this RTL: the 45 % outline leaves 146 um across and
  185 um of height for the strips that the wires need 410 and 417 um of (specification, *RTL freeze*).
- The four-state reset check reads X on scan_out after reset on the stitched netlist: the chains end on data
  flip-flops without reset. The check stays in as a miss.
- `make handoff` and `make eco` have not run: both start from the repaired A database (`make eco-a`).
- The routed run was made in stages by hand from the committed flow (synthesis to the clock tree at 6 threads,
  global route at 12, detailed route at 8, finishing at 12), in one work folder; `make signoff` from a clean
  checkout runs the same stages but has not been run end to end.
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
| `make cts`, `make route`, `make gds`, `make layout-picture` | the later stages and the layout picture from the GDS |
| `make eco-a`, `make signoff`, `make handoff` | the last repairs of A on the routed database, sign-off with the own scripts, the hand-off views |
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
