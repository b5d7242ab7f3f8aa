# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

![Routed A database, metals only (run 2026-12-25-clock-tree)](runs/2026-12-25-clock-tree-layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 915274a (see *RTL freeze* in the specification).

The A database comes from a clean clone: the flow of commit f8bd9c8 (clock tree, route and finish at 8 threads;
synthesis to placement from the rebuild of commit 2f613d3 at 6 threads, whose inputs to those stages are the same)
and `make eco-a` of commit 339354a at 8 threads. `make signoff` on that A, with the pending list of this commit,
gives **SIGNOFF OPEN**: 26 checks pass, setup and hold are met at every corner, and antenna, clocks and electrical
are open with their figures in `signoff/pending`. The B stepping (`flow/eco.sh` with an incremental route,
scripts of commit ee099d3, 6 threads) ran on that A, and its sign-off (`signoff/oruro_rdc_b.toml`) gives
**SIGNOFF OPEN** with 27 checks passing; slack (one hold endpoint at tt by 0.7 ps), clocks (A's tree) and
electrical are open. The flow scripts of the last commit are those of commit ee099d3, whose A repairs differ from
339354a's only in that tie cells may move when the new cells are legalized; the changed script content means that
`make signoff` at the last commit runs `make eco-a` again.

Figures from those runs (run record *Clock tree without latency balancing, and the A repairs made to see their
own nets*, `runs/signoff.csv`) unless the row names another:

| target (specification) | measured | from |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup WNS +0.647 ns, TNS 0; +4.555 ns at tt, +5.025 ns at ff | run 2026-12-25-clock-tree, closed |
| no hold violation | +0.323 ns at ss, +0.040 ns at tt, +0.046 ns at ff | run 2026-12-25-clock-tree, closed |
| transition 1.5 ns, capacitance of the Liberty | 9 pins over at ss (worst 1.722 ns), 10 SRAM dout1 pins over 27.6 fF (worst 126.2 fF) | run 2026-12-25-clock-tree, open |
| clock port skew 0.5 ns, clock slew 150 ps | 1.221 ns at ss (107 of 432 port registers over), 0.711 ns at tt (1 over); 623 ps at tt (78 pins over) | run 2026-12-25-clock-tree, open |
| routable on met1 to met4 | global route 0 overflow (25.1 % of tracks); detailed route 0 violations, in the flow and the ECO | run 2026-12-25-clock-tree, closed |
| DRC and LVS clean | `drc` 0 markers, `lvs` 10 of 10 | run 2026-12-25-clock-tree, closed |
| antenna rule | 3 nets over the ratio (86 on the previous A) | run 2026-12-25-clock-tree, open |
| static IR drop within 2 % per rail | 0.046 % (0.821 mV), ideal supplies on the met5 pins | run 2026-12-25-clock-tree, closed |
| power | 128.5 mW at the sustained workload, 91.6 mW of it the macros at the specification's figures, clock 10.4 mW | run 2026-12-25-clock-tree |
| beam sample every 4 cycles | 4 (`FIGURE beam_cycles`) | run 2026-12-25-clock-tree, bench, closed |
| partial sum in to out at most 3 cycles | 3 | run 2026-12-25-clock-tree, bench, closed |
| pattern bus exactly 2 cycles | 2; two register stages on all 128 bits of the routed netlist | run 2026-12-25-clock-tree, closed |
| psum paths inside 6.46 ns (DR-8) | psum_in 1.073 ns, psum_out 2.221 ns on extracted parasitics | run 2026-12-25-clock-tree, closed |
| about 38,000 cells (planned, 76,000 the bar) | 26,044 cells at `LINES` = 32 after synthesis; 43,866 placed with scan, tree, repairs and antenna diodes | commit 915274a; run 2026-12-25-clock-tree |
| utilization 45 % of the free core | 25.0 % after routing (398,174 um2 of 1.595 mm2); the 45 % outline can't route (specification, *RTL freeze*) | run 2026-12-25-clock-tree, open |
| hold buffers under 8 % of cell area | 1.17 % (464 cells) | run 2026-12-25-clock-tree, closed |
| mutants: 85 % of 30, 70 % of 20 control | 93.3 % and 100 % | run 2026-12-25-clock-tree, closed |
| coverage 90 % of lines and branches | 100 % of lines, 98.8 % of branches; in CI from the freeze on | run 2026-12-25-clock-tree, closed |
| scan: every chain flushes | 8 chains, 6,271 flops, all intact in gate simulation of the routed netlist | run 2026-12-25-clock-tree, closed |
| no control output unknown after reset | passes on the routed netlist | run 2026-12-25-clock-tree, closed |
| B: at most 2 % added or resized, 1 % moved | 0.47 % (151 added, 54 resized) and 0.07 % (31 moved) of 43,876 instances | run 2026-12-25-clock-tree (B), closed |
| B: hold 60 ps, setup at ss | setup +0.628 ns at ss; hold +0.304 ns at ss, +0.013 ns at ff, -0.0007 ns at tt on one shift endpoint | run 2026-12-25-clock-tree (B), open |
| B: 1.0 ns transition | 438 pins over at ss (worst 1.524 ns), 1 at tt; one SRAM output at 31.1 fF | run 2026-12-25-clock-tree (B), open |
| B: antenna, DRC, LVS, equivalence | 0 nets over the ratio, `drc` 0, `lvs` 10 of 10, `equiv` and `rtl` pass | run 2026-12-25-clock-tree (B), closed |

Checks that pass in A's sign-off run: lock, design, size, structure, equiv, placement, grid, crossings, macros,
parasitics, corners, coverage, bench, gatesim, power, routing, constrained, exceptions, sdc, mutants, ir, rtl,
lvs, drc, slack and goals (26). Own scripts that pass on the routed A: psum paths, hold share,
floorplan rules, scan flush, pattern stages and the four-state reset check. The estimate of B's count before the
freeze (`make eco-count`) stopped in its legalization check and is listed; B's real count is in the table. CI
(`make ci` through `.ci/run`) passed 8 of 8 steps on a clean clone of commit 573c3ba with an empty environment and
no home folder, in 14.2 minutes at 4 threads; later commits change only records and the README. `make handoff` wrote the hand-off views (GDS, LEF, netlist, SPEF, SDC and a Liberty view for each corner) from this A database.

Open items and weaknesses:

- Port skew: the latest port register, `regs.psum_delay[2]`, is 1.2 ns after the mean at ss on a gated leaf of the
  register file that spans 442 um, and 107 port registers lie over 0.5 ns at ss. The A repairs move port
  registers' clock pins only among leaves of one clock gate.
- Clock slew: 64 of the 78 slow clock pins are on one leaf that took 64 moved port registers, the rest on leaf
  nets over 400 um. Capping the moves at three a leaf and splitting the long leaf nets under clock buffers
  passed the clock-slew check in a trial, but made port skew 1.761 ns at ss and missed hold by 245 ps at tt,
  so those steps were taken out again (run record, section *A with the long leaves split*).
- Ten SRAM dout1 pins drive more than their 27.6 fF: their capture flops are within 80 um, so they got no
  buffer, but their routes detour through the read channel. Nine transitions over 1.5 ns remain at ss.
- Antennas: 3 nets after three rounds of repair on the detailed routes.
- B misses hold at tt by 0.7 ps on one shift endpoint and leaves 438 transitions between 1.0 and 1.5 ns at ss;
  its repairs judge the nets they change on placement estimates.
- The specification's 45 % utilization can't be met with this RTL: the 45 % outline leaves 146 um across and
  185 um of height for the strips that the wires need 410 and 417 um of (specification, *RTL freeze*).
- `signoff/oruro_rdc_b.toml` can't tighten the B stepping's limits over the included A limits (`max_slew_ns`
  is refused as already set, and a tighter clock entry never binds after the locked one), so its `sdc` check holds
  the B constraints only to A's 40 ps and 1.5 ns. Slack and slew are still judged against the B SDC's 60 ps and
  1.0 ns.
- Thread counts differ between stages of the recorded run (6 for synthesis to placement, 8 for the rest of A,
  6 for B); a stage repeats exactly only at its own count.
- Mutant survivors that no test at the ports can reach, each argued cycle by cycle: `rdc_capture.sv:46`
  (a per-lane beat copy without reset loads 0 at the first edge in reset anyway, and nothing valid reads it
  before), `rdc_sync.sv:13` (the clk_smp view of the hclk reset without reset differs only in the two edges after
  release, when the request toggle is already cleared for any reset of the minimum 160 ns) and, in an earlier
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
| `make ci` | the landing checks: function with mutants and coverage, vectors, flow through global placement, `--early`, scan flush, pattern stages, reset check on the synthesized and the stitched netlist |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make cts`, `make route`, `make gds`, `make layout-picture` | the later stages and the layout picture from the GDS |
| `make eco-a`, `make signoff`, `make handoff` | the last repairs of A on the routed database and its new route, sign-off with the own scripts, the hand-off views (`build/handoff`) |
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
