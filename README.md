# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

![Routed A database, metals only (run 2026-12-25-sram-output-net)](runs/2026-12-25-sram-output-net-layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 915274a (see *RTL freeze* in the specification).

The A database comes from one build: the flow of commit f8bd9c8 (clock tree, route and finish at 8 threads;
synthesis to placement from the rebuild of commit 2f613d3 at 6 threads, whose inputs to those stages are the
same), the first two passes of `make eco-a` at 14 threads with the scripts of commit b32e444, and the third
pass (`flow/eco_fix.tcl`) at 14 threads with the scripts of commit 919f2e3. A clean clone at another path
rebuilt all of it to identical databases: the base flow and B at commit 02bc053, A's three passes at commit
1902b4d, which changes only records (run record *Rebuild from a clean clone at another path*). The scripts of the first two
passes at the last commit are those of commit b32e444, and every stage stamp up to them matched, so `make
eco-a` ran only the third pass. **`signoff run signoff/oruro_rdc.toml` gives SIGNOFF PASS on this A** (29
checks, run through `tests/signoff.sh` with the pending list of commit e2c3457). The design as a whole is not
signed off: the specification's 45 % utilization is not met (below).

**B is signed off too: `signoff run signoff/oruro_rdc_b.toml` gives SIGNOFF PASS** (30 checks) on B of this A.
B comes from `make eco` in three passes: the first at commit 5d73d0d (11 threads), the second at commit
6ee876f (11 threads) and the third at commit b5461b5 (`make eco-b3`, 10 threads; `make eco` ends with it from
the next commit). Its sign-off ran at 11 threads with the pending list of the landing commit (run record *B:
new guides round the full SRAM corner, and passes on B's own routes*). The B rows below come from that run.
The design as a whole is still not signed off, because the specification's 45 % utilization is not met.

Figures from that run (run record *SRAM output on a new net: A signed off*, `runs/signoff.csv`) unless the row
names another:

| target (specification) | measured | from |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup WNS +0.804 ns, TNS 0; +4.556 ns at tt, +4.993 ns at ff | run 2026-12-25-sram-output-net, closed |
| no hold violation | +0.314 ns at ss, +0.133 ns at tt, +0.100 ns at ff | run 2026-12-25-sram-output-net, closed |
| transition 1.5 ns, capacitance of the Liberty | no transition over (1.341 ns worst); no capacitance over, SRAM outputs 15.73 fF worst at tt (80.4 fF on one detoured output before) | run 2026-12-25-sram-output-net, closed |
| clock port skew 0.5 ns | 0.430 ns at ss, 0.261 ns at tt, 0.155 ns at ff | run 2026-12-25-sram-output-net, closed |
| clock slew 150 ps at tt | 128 ps, no register clock pin over (289 ps and 123 pins after the second pass) | run 2026-12-25-sram-output-net, closed |
| routable on met1 to met4 | detailed route 0 violations in the flow and all three ECO passes | run 2026-12-25-sram-output-net, closed |
| DRC and LVS clean | `drc` 0 markers, `lvs` 10 of 10 | run 2026-12-25-sram-output-net, closed |
| antenna rule | 0 nets over the ratio | run 2026-12-25-sram-output-net, closed |
| static IR drop within 2 % per rail | 0.046 % (0.821 mV), ideal supplies on the met5 pins | run 2026-12-25-sram-output-net, closed |
| power | 129.6 mW at the sustained workload (estimate), 91.6 mW of it the macros at the specification's figures, clock 11.1 mW | run 2026-12-25-sram-output-net |
| beam sample every 4 cycles | 4 (`FIGURE beam_cycles`) | run 2026-12-25-sram-output-net, bench, closed |
| partial sum in to out at most 3 cycles | 3 | run 2026-12-25-sram-output-net, bench, closed |
| pattern bus exactly 2 cycles | 2; two register stages on all 128 bits of the routed netlist | run 2026-12-25-sram-output-net, closed |
| psum paths inside 6.46 ns (DR-8) | psum_in 2.334 ns, psum_out 2.200 ns on extracted parasitics | run 2026-12-25-sram-output-net, closed |
| about 38,000 cells (planned, 76,000 the bar) | 26,044 cells at `LINES` = 32 after synthesis; 45,377 placed with scan, tree, repairs, SRAM output buffers and antenna diodes | commit 915274a; run 2026-12-25-sram-output-net |
| utilization 45 % of the free core | 16.5 % at synthesis, 25.6 % after routing (407,857 um2 of 1.595 mm2); three placements at the 45 % outline left 54,530 to 179,949 tracks of global-route overflow, one at 24.2 % left 6,109 and one at 19.4 % left 7, and 149 after the clock tree, and one at 17.7 % 114 after the clock tree (specification, *RTL freeze*) | runs 2026-12-25-sram-output-net, 2026-12-26-outline-45 and 2026-12-26-outline-ladder, open |
| hold buffers under 8 % of cell area | 1.59 % (648 cells) | run 2026-12-25-sram-output-net, closed |
| mutants: 85 % of 30, 70 % of 20 control | 93.3 % and 100 % | run 2026-12-25-sram-output-net, closed |
| coverage 90 % of lines and branches | 100 % of lines, 98.8 % of branches; in CI from the freeze on | run 2026-12-25-sram-output-net, closed |
| scan: every chain flushes | 8 chains, 6,271 flops, all intact in gate simulation of the routed netlist | run 2026-12-25-sram-output-net, closed |
| no control output unknown after reset | passes on the routed netlist | run 2026-12-25-sram-output-net, closed |
| B: at most 2 % added or resized, 1 % moved | 0.97 % and 0.16 % (325 added, 115 resized, 73 moved of 45,387) | run 2026-12-26-b-corner, closed |
| B: hold 60 ps, setup at ss | setup +0.409 ns at ss; hold +0.262 / +0.095 / +0.046 ns at ss / tt / ff; clk_smp port skew 0.445 ns at ss | run 2026-12-26-b-corner, closed |
| B: 1.0 ns transition | none over (0.948 ns worst at ss); 47 pins over after the first pass, 7 after the second | run 2026-12-26-b-corner, closed |
| B: routed clean, frozen keys | detailed route 0; `drc` 0 markers, `lvs` 10 of 10, antenna 0; ports, logic, clock tree, pins and outline unchanged | run 2026-12-26-b-corner, closed |

Some figures are estimates, and sign-off leaves some things unchecked, as its notes on both runs say. The SRAM
macro has a typical Liberty view only, used at every corner with a 10 % derate, so slack on every path that
touches a macro is an estimate. Power and IR drop count the macros at the specification's 5 mW each on top of
their Liberty power, with activity from a simulation without cell delays (no glitch power), so both are
estimates. DRC and LVS take the macros as the kit's black boxes, DRC does not check metal density (fill is
inserted by the flow), and the router's checker skips some LEF58_ENCLOSURE rules. Equivalence and the RTL
comparison hold scan_en at 0 and leave out the scan outputs, which the own scan flush covers.

Checks that pass in A's sign-off run: lock, design, size, structure, equiv, placement, grid, crossings, macros,
parasitics, corners, coverage, bench, gatesim, power, routing, constrained, exceptions, sdc, mutants, ir, rtl,
lvs, drc, antenna, goals, slack, clocks and electrical (29). Own scripts that pass on the routed A: psum paths,
hold share, floorplan rules, scan flush, pattern stages and the four-state reset check. The estimate of B's
count before the freeze (`make eco-count`) now repairs as B's first pass does and counts 0.55 % added or resized
and 0.15 % moved, but leaves 4 pins over 1.0 ns on two SRAM write data nets (398 before), so it fails and is
listed (run record *B's change count on the routed A, repaired as B repairs*). `make handoff` ran on this A
(views in `build/handoff`, not committed), and `make handoff-b` on B (views in `build/handoff_b`). Each holds
the GDS, the abstract LEF, Liberty models at ss, tt and ff, the netlist, the SPEF, and the func and shift
constraints of its stepping with every port budget resolved to its reference register. B's also holds its list
of instances added, resized and moved against A, which is committed as `runs/2026-12-26-b-corner-changes.txt`.
CI (`make ci` through `.ci/run`): see the last line of this section.

Open items and weaknesses:

- B takes three passes. The third runs the second pass's script again, on the second's routes: the second
  pass's reroute took `net6354` round the kept corner, to 1.659 ns at ss, after its repairs had been judged.
  Whether another A would need the third pass, or a fourth, is not known.
- B's route at that corner needs its own rule: the changed nets whose guides cross it move to new nets and are
  routed again with the corner's capacity taken away (`flow/eco_b_reguide.tcl`, `flow/eco_renet.tcl`). Without the
  rule, B's detailed route did not close there (3 to 21 violations on two A databases). The rule is written for
  that one place on this A, found from the runs; another A needs its own reading. Nets lose their wires at the end
  of the pass's incremental global route without being on the change list (`net7765` and 84 others on B's second
  pass): the router takes the wires off every net that an event marked as changed, even one undone later, and gives
  new guides only where pins moved. Which event marked them was not found (run record *B: new guides round the full
  SRAM corner, and passes on B's own routes*, section *Nets that lose their wires*).
- Five clock gates' clock pins see more than 150 ps of clock transition at tt (up to 0.556 ns on three event
  register gates that the schedule moved up the tree; read on this A in a one-corner session with sign-off's tt
  parasitics); sign-off's clock slew counts register clock pins only, so this is not in its figure.
- The specification's 45 % utilization can't be met with this RTL: the 45 % outline leaves 146 um across and
  185 um of height for the strips that the wires need 410 and 417 um of (specification, *RTL freeze*). Three
  placements of the frozen RTL at that outline with the present flow, in the plan's strip proportions, in the
  routed outline's, and the first again with every routing track, asked for 75 to 102 % of all the tracks and
  left 54,530 to 179,949 tracks of overflow (run record *The specification's outline at 45 %*). Most of the
  overflow lies over the macros, and no single bus carries much of it: the largest register source, the first
  pattern stage, has 7.8 % of the wire over the macros, and nets whose pins all stand in one strip spill over
  too. The three placements were not taken past global routing. Three outlines in between, at 19.4 %, 24.2 % and
  30.6 % of the free core at synthesis, left 7, 6,109 and 59,091 tracks over, round the east table first. The
  19.4 % one and one at 17.7 % do not route either: taken on through the clock tree, their builds stopped at
  the flow's global route with 149 and 114 tracks over, in the channels beside the tables, and keeping those two
  channels wide while the rest shrank (18.9 %) left 242 there (run record *Outlines between the routed one and
  45 %*). Of the outlines tried, only the flow's own, at 16.5 %, routed.
  Letting signals use met5 too, which the specification keeps for power, took the overflow of the two 45 %
  placements only from 175,522 and 179,949 to 173,032 and 169,465 tracks, since met5 adds under 4 % of the
  tracks (run record *The specification's outline at 45 %*, section *Signals on met5, a relaxation outside
  the specification*).
- `signoff/oruro_rdc_b.toml` can't tighten the B stepping's limits over the included A limits (`max_slew_ns`
  is refused as already set, and a tighter clock entry never binds after the locked one; tried again on
  2026-12-26 with signoff 1.6d, when the `sdc` check with a second clk_smp entry of 60 ps passed a func SDC with
  A's 40 ps), so its `sdc` check holds the B constraints only to A's 40 ps and 1.5 ns. Slack and slew are
  still judged against the B SDC's 60 ps and 1.0 ns. This stays open as the pending row `b_sdc_limits`
  ('tool:'), and `tests/physical/b_limits.tcl` stands in: it reads each B constraint file through the timer
  and fails unless every clock has 60 ps of hold uncertainty and the design 1.0 ns of transition. It passes
  on both B files with the B database, runs in `make eco-signoff` and in CI (on the placed database), and
  fails on the two bad files in `tests/cases/`, which CI also runs.
- Thread counts differ between stages of the recorded run (6 for synthesis to placement, 8 for the rest of the
  flow, 14 for the three A passes, 11 for the first two B passes and 10 for the third), and a stage repeats
  exactly only at its own count. The Makefile runs each stage at its recorded count.
- Mutant survivors that no test at the ports can reach, each argued cycle by cycle: `rdc_capture.sv:46`
  (a per-lane beat copy without reset loads 0 at the first edge in reset anyway, and nothing valid reads it
  before), `rdc_sync.sv:13` (the clk_smp view of the hclk reset without reset differs only in the two edges after
  release, when the request toggle is already cleared for any reset of the minimum 160 ns) and, in an earlier
  draw, `rdc_sum.sv:87` (the beat valid without reset, the same pattern). The first two show only with reset
  pulses of 10 ns or less, the third only with a 3 ns pulse in test mode.
- A transfer that a master starts in the first two hclk cycles after `hresetn` rises is not seen by the slave,
  which still shows `hreadyout` high; the interface description tells masters to wait.

CI: `.ci/run` on a clean clone of commit cbdb298, with an empty environment and no home folder, passed 9 of 9
steps in 16.5 minutes at 4 threads (a placement trial ran beside it). The later commits change only records,
documents and the wording of one pending row.

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A PDK in `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/oruro_rdc.toml` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks: function with mutants and coverage, vectors, flow through global placement, `--early`, scan flush, pattern stages, B's constraint limits, reset check on the synthesized and the stitched netlist |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make cts`, `make route`, `make gds`, `make layout-picture` | the later stages and the layout picture from the GDS |
| `make eco-a`, `make signoff`, `make handoff` | the last repairs of A on the routed database in three passes, sign-off with the own scripts, the hand-off views (`build/handoff`) |
| `make eco`, `make eco-b1`, `make eco-b2`, `make eco-count`, `make eco-signoff`, `make handoff-b` | the B stepping: ECO on routed A in three passes (`eco_b`, `eco_b2`, then `eco_b3`, the B database), the first and second passes finished on their own, the change count estimate, B's sign-off, B's hand-off views with its list of instances added, resized and moved (`build/handoff_b`) |
| `python3 model/gen_cases.py tests/cases/NAME` | regenerate one vector case from its scenario |
| `tests/reset_x/run.sh NETLIST` | four-state reset simulation of a gate netlist |
| `RDC_DB=DB openroad -exit -no_init tests/physical/hold_share.tcl` | hold-buffer share of the cell area |
| `RDC_DB=DB openroad -exit -no_init tests/physical/psum_paths.tcl` | internal psum path delays at ss against 6.46 ns |
| `tests/scan/run.sh NETLIST_OR_ODB` | shift a pattern through every scan chain |
| `RDC_DB=DB RDC_SDC=SDC openroad -exit -no_init tests/physical/b_limits.tcl` | B's hold uncertainty and transition limit in one B constraint file |
| `python3 tests/pattern/check_pattern.py NETLIST` | two register stages on every pattern bit |

The test command is `make ci`. Set `NUM_CORES` to share the machine (CI places at that count too). The flow's
stages keep the thread counts of the recorded build (`PLACE_CORES` 6 for synthesis to placement, `ROUTE_CORES`
8 for the tree, route and finish, `ECO_A_CORES` 14, `ECO_B1_CORES` 11, `ECO_B2_CORES` 11, `ECO_B3_CORES` 10),
since a stage repeats exactly only at its own count. From a clean clone at another path, the base flow (47 min), the
three A passes (3 h 29 min) and B's three passes (1 h 59 min) came out identical to the recorded databases
(run record *Rebuild from a clean clone at another path*).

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
