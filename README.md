# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

<img src="runs/2026-12-26-rebuild-r3-a-layout.png" alt="A of the rebuild, metals only (run 2026-12-26-rebuild-r3, commit d9aa70f)" width="360">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for placing four slices in the chip in
[doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
How each database was built is in the run records under [runs/](runs/).

## Status

The design is **not signed off**. Both steppings were rebuilt for review findings R3-1 to R3-5 (*Oruro-RDC design
review*) in run 2026-12-26-rebuild-r3: the flow of commit cf59dda to the routed base, A's ECO loop in three passes
(scripts of commits 74ff3f2, dcfaa81 and 802c8a1), then B's ECO and both sign-off runs with the own scripts at
commit d9aa70f. `signoff run` gives:

- **A: SIGNOFF FAIL**, 27 checks passed, `clocks` failed, `goals` open (the outline).
- **B: SIGNOFF FAIL**, 27 checks passed, `clocks` and `electrical` failed, `goals` open (the outline).

Every failure is on the clock tree. The third ECO pass moved 50 pattern registers, which the schedule had put on
an upper tree net 1.6 mm from its driver, behind one clkbuf_16 beside them. That buffer's input is still the long
net, so the 51 register clock pins behind it see 200.8 ps at tt (sign-off's limit 150 ps) and arrive 0.547 ns
after the mean at ss (port skew, limit 0.5 ns), and B's 1.0 ns transition limit fails on 12 pins of the same nets
(1.252 ns worst). The tree builder's upper nets reach up to 2,483 um, and the own clock-tree check finds 446 pins
over the 0.2 ns clock-path limit at ss. A distribution laid along the channels met that limit on placement
estimates and routed to 0 violations in a trial, but it is not yet in the flow (run record *Clock distribution
along the channels*, patch in runs/). The outline goal stays open as before (specification, *RTL freeze*).

| target (specification) | A, rebuild (run 2026-12-26-rebuild-r3, commit d9aa70f) | B, rebuild (same run) | last signed-off A and B (runs 2026-12-25-sram-output-net, 2026-12-26-b-corner) |
|---|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup +0.651 ns, TNS 0 | +0.651 ns, TNS 0 | A +0.804 ns; B +0.409 ns |
| no hold violation | +0.233, +0.042 and +0.019 ns at ss, tt and ff | +0.287, +0.130 and +0.071 ns | A +0.100 ns at ff; B +0.046 ns |
| transition 1.5 ns (B 1.0 ns) | 0.915 ns worst, 0 over | **1.252 ns, 12 clock pins over** | A 1.341 ns; B 0.948 ns |
| register clock pins 150 ps at tt, port skew 0.5 ns at ss (sign-off) | **200.8 ps (51 pins over); 0.547 ns (51 port registers over)** | **the same, A's tree** | A 128 ps, 0.430 ns; B 129 ps, 0.445 ns |
| clock transition 0.2 ns at every tree pin, every corner (own check) | **446, 340 and 137 pins over at ss, tt and ff; 1.252 ns worst** | **the same pins** | not met (416 pins over at ss on A) |
| routable on met1 to met4, DRC and LVS clean, antenna rule | 0 router violations, 0 DRC markers, LVS 10 of 10, 0 antenna nets | the same | the same |
| static IR drop within 2 % per rail | 0.293 % on VDD, 0.219 % on VSS | 0.293 % | 0.046 % (grid before R3-2) |
| psum in to out: internal paths within 6.46 ns | 2.399 ns in, 1.735 ns out | 2.399 ns, 1.735 ns | A 2.334 ns, 2.200 ns |
| beam sample every 4 cycles; psum latency at most 3; pattern exactly 2 | 4, 3 and 2 (bench) | the same RTL | 4, 3 and 2 |
| utilization 45 % of the free core | 25.2 % (402,235 um2 over 1.595 mm2); 73.7 % as the tools report it | 25.2 %; 73.7 % | A 25.6 %; 73.8 % |
| die area at most 3,510,000 um2 (outline goal) | 4,528,100 um2, open | the same | 4,528,100 um2 |
| hold buffers under 8 % of cell area | 1.50 % (602 cells) | 1.50 % (603 cells) | A 1.59 % |
| B: at most 2 % added or resized, 1 % moved | | 1 added, 0 resized, 0 moved: 0.00 % and 0.00 % | 0.97 % and 0.16 % |
| mutants 85 % of 30, 70 % of 20 control; coverage 90 % | 93.3 % and 100 %; 100 % lines, 98.9 % branches | the same RTL | 93.3 % and 100 % |
| about 38,000 cells | 26,146 at synthesis, 42,732 placed instances | 42,733 | 26,044 at synthesis |

Utilization has two meanings here. The specification's figure is the standard-cell area over the core less the
macros. Placement and routing tools report cells and macros together over the whole core, 73.7 % on the rebuilt
A, because the ten macros take 64 % of the core. The block is macro-dominated and its channels are full; it is not
a sparse layout. The own scripts on both rebuilt databases pass psum paths, hold share, floorplan rules, scan
flush through all 8 chains, pattern stages and the four-state reset, and B's change count; the clock-tree check
fails on both, and the pre-freeze estimate of B's count (`eco_count`) on A fails on the same 12 clock pins. The
figures come from `runs/signoff.csv` and the run record *Rebuild after review R3*.

Closed: the first AHB transfer after `hresetn` rises is served (R3-1); the power grid keeps its straps and via
stacks off the macro edges, and A and B each close with one generic ECO loop with no coordinates or net names
(R3-2); one thread count for every stage (R3-4); a short README with both utilization figures (R3-5). Open: the
clock tree (R3-3, and the sign-off failures above), the outline goal, `eco_count`, a `make eco-a` run of the
present scripts from a clean build, and release 1.0 (`make handoff` and `make handoff-b` ran on the rebuilt
databases, whose views are not for release while sign-off fails). `signoff/pending`
lists the open items with their figures. Weaknesses:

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

The test command is `make ci`. A clean clone of commit 107afe6 passed its 9 steps in 24.8 min with `NUM_CORES=4`, an environment holding only `PATH`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, and no home folder, beside a clock-stage run on the same machine; later commits change only documents, run records and `signoff/pending`. `NUM_CORES` sets the threads of sign-off and the checks. Every flow and ECO stage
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
