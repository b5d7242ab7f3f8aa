# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

<img src="runs/2026-12-26-rebuild-r3-base-layout.png" alt="Routed base of the rebuild of commit cf59dda, before the ECO, metals only (run 2026-12-26-rebuild-r3)" width="360">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for placing four slices in the chip in
[doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
How each database was built is in the run records under [runs/](runs/).

## Status

The design is **not signed off**. Two things stand between it and sign-off:

- The outline goal of the locked limits (die area at most 3,510,000 um2, the specification's 45 % utilization)
  is not met: the die is 4,528,100 um2. Of the outlines tried, only the flow's own routes (specification,
  *RTL freeze*). It stands in `signoff/pending` for both steppings.
- The RTL, the power grid, the clock tree and both ECO stages changed after the last signed-off databases, for
  review findings R3-1 to R3-4 (*Oruro-RDC design review*). The rebuild of both steppings from a clean checkout
  has reached the routed base (commit cf59dda: global route clean, detailed route 0 violations) and A's ECO
  loop. The first pass of that loop ran to its check (188 misses), and sign-off's timing, routing and layout
  checks on its database, with trial second passes, found five faults in the ECO scripts: two SRAM output nets
  left unrouted, a clock delay cell left driving 16 registers, detoured SRAM output nets over their capacitance,
  a second pass that could not start, and one that stopped in the detailed route on idle clock delay cells. Each
  is fixed (run record *Rebuild after review R3*), and A's loop was started again from its first pass. No pass
  after the first has yet run to its check, B's ECO and both whole sign-off runs have not run, and so no
  database of the present commit is signed off.

The last signed-off databases are A of run 2026-12-25-sram-output-net and B of run 2026-12-26-b-corner, built
with the RTL of commit 915274a and the flow of commits f8bd9c8 to b5461b5. Both gave SIGNOFF PASS (29 and 30
checks) before the outline goal was locked, and both would now end SIGNOFF OPEN on that goal. They can no longer be
rebuilt from this commit. The table gives their figures, and the rebuilt ones where the rebuild has reached them.

| target (specification) | last signed-off A and B | rebuild: routed base, and A's first ECO pass (sign-off's own checks, scripts before the fixes; the fixed first pass's own check: setup +0.680 ns, 15 hold endpoints, 62 transition pins, 0 unrouted nets) |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | A setup +0.804 ns, TNS 0; B +0.409 ns | routed base +0.032 ns (flow's own report); first pass +0.636 ns, TNS 0 |
| no hold violation | A +0.100 ns at ff; B +0.046 ns at ff | routed base -0.111 ns (flow's own report); first pass -0.018, -0.069 and -0.074 ns at ss, tt and ff (16 endpoints at ff) |
| transition 1.5 ns (B 1.0 ns) | A 1.341 ns worst; B 0.948 ns | first pass 72 pins over at ss (3.98 ns worst), 6 over their capacitance |
| clock transition 0.2 ns at every tree pin, every corner (added for R3-3) | not met: 416 pins over at ss on A, up to 0.951 ns | not met: routed base 439 pins over at ss (worst 1.048 ns), 274 at tt; a tree rebuilt to it (patch in runs/) left 2,056 tracks of global-route overflow |
| clock port skew 0.5 ns | A 0.430 ns; B 0.445 ns at ss | after the clock stage, every port register within 0.5 ns of the mean (worst +0.246 ns at ss, placement estimates); first pass 0.612 ns (3 registers over); register clock pins at tt: 51 over 150 ps (552 ps worst) |
| routable on met1 to met4, DRC and LVS clean, antenna rule | A and B: 0 router violations, 0 DRC markers, LVS 10 of 10, 0 antenna nets | routed base: global route 0 overflow, detailed route 0 violations; first pass: 0 router violations, 0 antenna nets, 2 open nets; DRC and LVS not run |
| static IR drop within 2 % per rail | A 0.046 % | not measured yet |
| beam sample every 4 cycles; psum in to out at most 3; pattern exactly 2 | 4, 3 and 2 (bench) | bench passes all 11 runs on the RTL of 8b21856, with the new runs `reset_access` and `reset_ports` (function run of commit 537e071) |
| utilization 45 % of the free core | 16.5 % at synthesis, 25.6 % routed (A); the place-and-route tools' figure, cells and macros over the whole core, is 73.3 % | 20.9 % placed, 26.0 % routed base (415,420 um2); 73.4 % as the tools report it |
| die area at most 3,510,000 um2 (outline goal) | 4,528,100 um2 | 4,528,100 um2, open |
| hold buffers under 8 % of cell area | A 1.59 % | not measured yet |
| B: at most 2 % added or resized, 1 % moved | 0.97 % and 0.16 % | not yet run |
| mutants 85 % of 30, 70 % of 20 control; coverage 90 % | 93.3 % and 100 %; 100 % lines, 98.8 % branches | 93.3 % (28 of 30) and 100 %; 100 % lines, 98.9 % branches (function run of commit 537e071) |
| about 38,000 cells | 26,044 at synthesis (RTL 915274a) | 26,146 at synthesis (RTL 8b21856) |

Utilization has two meanings here. The specification's figure is the standard-cell area over the core less the
macros (16.5 % at synthesis). Placement and routing tools report cells and macros together over the whole core,
which is 73.3 % on the last A, because the ten macros take 64 % of the core. The block is macro-dominated and
its channels are full; it is not a sparse layout.

Closed in this commit: the first AHB transfer after `hresetn` rises is served (R3-1); the power grid keeps its
straps and via stacks off the macro edges and the global router is told what the via stacks take (R3-2); B and A
each run one generic ECO loop with no coordinates or net names (R3-2); one thread count for every stage (R3-4).
The integration notes and the hand-off views with parasitics and a timing model for each corner are in place;
`make handoff` ran on the last signed-off A's database to try them. Open: the rebuild and its sign-off, the
outline goal, the clock-transition limit (the tree builder's own options leave 331 to 985 pins over; run record
*Tree builder options against the clock-path limit*), the port-skew figure on a routed database, the pre-freeze
estimate of B's count (`eco_count`, listed in `signoff/pending`), and release 1.0, which waits for the rebuilt
A and B. Weaknesses:

- The first AHB transfer after `hresetn` relies on AMBA's rule that masters drive IDLE in reset. A bench trial
  with a NONSEQ transfer driven while `hresetn` was low saw `hreadyout` low in reset, and a reset that falls again
  within two hclk cycles of rising while such a transfer waits keeps `hreadyout` low for up to two edges of the
  new reset (*Oruro-RDC ports and registers*, Resets). Neither case has a bench run.
- Two mutant survivors (`rdc_capture.sv:46`, `rdc_sync.sv:13`) differ only in cycles where every reset of the
  minimum 160 ns gives the same result, so no legal test can kill them.
- The reset runs release the two resets at few phases of the two clocks (three lags for `rst_smp_n` alone, one
  for the rest).

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A PDK in `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function with mutants and coverage, vectors, the change-count check's own cases, flow through global placement, `--early`, scan flush, pattern stages, reset check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make eco-a`, `make eco` | A's last repairs on the routed base, then the B stepping on A, each in passes of `flow/eco_loop.sh` |
| `make signoff` | everything above, then `signoff run` on both steppings and the own scripts |
| `make handoff`, `make handoff-b`, `make eco-count`, `make layout-picture`, `make layout-picture-b` | hand-off views, B's count estimate on A, the layout pictures of A and B |
| `tests/reset_x/run.sh NETLIST` | four-state reset simulation of a gate netlist |
| `tests/scan/run.sh NETLIST_OR_ODB` | shift a pattern through every scan chain |
| `RDC_DB=DB RDC_SPEF_DIR=DIR RDC_SDC="SDC..." RDC_VIEWS=DIR openroad -exit -no_init tests/physical/clock_slew.tcl` | clock transition at every clock-tree pin, each corner and mode |
| `RDC_DB=DB openroad -exit -no_init tests/physical/hold_share.tcl` | hold-buffer share of the cell area |
| `RDC_DB=DB RDC_SPEF=SPEF openroad -exit -no_init tests/physical/psum_paths.tcl` | internal psum path delays at ss against 6.46 ns |
| `python3 tests/physical/change_count.py A_LIST B_LIST` | B's instances added, resized and moved against A |
| `python3 tests/pattern/check_pattern.py NETLIST` | two register stages on every pattern bit |

The test command is `make ci`. A clean clone of commit 7ffc686 passed its 9 steps in 25.6 min with `NUM_CORES=4`, an empty environment and no home folder, beside two ECO runs on the same machine. `NUM_CORES` sets the threads of sign-off and the checks. Every flow and ECO stage
runs at `THREADS` (8), which is set once in the Makefile, since a stage repeats exactly only at its own count.
Make `build/` a link to a folder outside the clone to keep results between checkouts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `oruro_rdc` |
| tb/ | self-checking testbench, runs selected by `+test=` |
| model/ | bit-exact reference model and the vector generator |
| tests/ | vector cases, the own checks, the CI script |
| constraints/ | SDC for the func and shift modes of both steppings |
| flow/ | the Tcl flow and its settings |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, review |
| runs/ | run table, run records and pictures |
