# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

<img src="runs/2026-12-26-rebuild-r3-a-layout.png" alt="A of the rebuild after review R3, metals only (run 2026-12-26-rebuild-r3, commit d9aa70f)" width="360">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for placing four slices in the chip in
[doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
How each database was built is in the run records under [runs/](runs/).

## Status

The design is **not signed off**. Commit fcacc6a changed the register crossing after the RTL freeze (specification,
*RTL freeze*): a table read cut by `hresetn` while it waited for the prefetch gave its answer to the next transfer,
and a reset that fell while a transfer of the first hclk cycles waited kept `hreadyout` low at its first edge. The
bench run `reset_cut` fails on the RTL before it (80 misses) and passes after it. A and B are being rebuilt from
that RTL, and no database of it has been signed yet:

- Synthesis and floorplan: run 2026-12-28-crossing-fix (record *Rebuild after the crossing fix*), 26,135 cells.
- Placement to routed base: run 2026-12-28-chains-in-line (record *Rebuild with the pattern chains in line*,
  commit cde579f), with every pattern flop in a column under its own pin. 20.9 % of the free core, 8 scan chains,
  floorplan rules hold; the clock stage ends with 0 clock pins over 0.2 ns on placement estimates (0.190 ns).
- Global route: no overflow after 19 extra rounds (44 in the run before, whose north-west corner ran out of
  tracks). Detailed route: 0 violations in 43 min.
- The flow's final report on the routed base, before A's ECO (flow SDC): setup +0.38 ns, TNS 0, 12 hold endpoints
  below 0, 2,878 pins over the flow's 1.0 ns transition, 93 antenna nets.
- The routed base of the run before (crossing fix, north-west chains not in line) passed a partial sign-off run
  (`size`, `structure`, `equiv`, `crossings`, `gatesim`, `routing`, `rtl`, `lvs`, `drc`; `antenna` failed before
  the ECO), but A's ECO on it did not finish a pass in two starts. That partial run has not been repeated on this
  base.
- A's first ECO pass on this base (scripts of commit 4c9ef1f) ended its detailed route with 57 shorts, all on five
  nets whose global-route guides crossed the table macro `delay_table[1]`. Its slew rounds had put 189 repeaters on
  long wires, 143 of them next to a macro edge, and 44 nets had guides over a macro. Commit 4a47a20 drops that
  repeater option (16 such nets in the same repair session) and commit c8728e9 gives such nets fresh guides (1
  left), both judged at global route (run record *Rebuild with the pattern chains in line*, section *Cause:
  repeaters over the macros*). `make eco-a` runs again with them: its detailed route reached 0 violations in
  its seventh round (checkpoint written), and its first antenna round (99 nets) was running at this commit. A pass now writes checkpoints, and `RDC_ECO_FIRST_PASS=1 RDC_ECO_RESUME=1 make eco-a` goes on from the
  latest.
- B's ECO, both sign-off runs, the own scripts on A and B, `eco_count`, the hand-off views and release 1.0 have
  not run on the rebuild.

The last complete sign-off is run 2026-12-26-rebuild-r3 (commit d9aa70f, RTL of commit 8b21856, the tree builder's
clock tree), whose A and B are no longer at hand:

- **A: SIGNOFF FAIL**, 27 checks passed, `clocks` failed, `goals` open (the outline).
- **B: SIGNOFF FAIL**, 27 checks passed, `clocks` and `electrical` failed, `goals` open (the outline).

Its failures were all on the clock tree, which the flow now lays as a distribution along the channels
(specification, *Power grid and routing*; commit ebf5cdb).

| target (specification) | A, run 2026-12-26-rebuild-r3, commit d9aa70f | B, same run | routed base of the rebuild, before A's ECO (run 2026-12-28-chains-in-line, commit cde579f) |
|---|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup +0.651 ns, TNS 0 | +0.651 ns, TNS 0 | +0.38 ns, TNS 0 (flow's report, before repair) |
| no hold violation | +0.233, +0.042 and +0.019 ns at ss, tt and ff | +0.287, +0.130 and +0.071 ns | **12 endpoints below 0** (flow's report) |
| transition 1.5 ns (B 1.0 ns) | 0.915 ns worst, 0 over | **1.252 ns, 12 clock pins over** | 2,878 pins over the flow's 1.0 ns, before repair |
| register clock pins 150 ps at tt, port skew 0.5 ns at ss (sign-off) | **200.8 ps (51 pins over); 0.547 ns (51 port registers over)** | **the same, A's tree** | not run on this base (the base before it: 123.67 ps, 0.342 ns) |
| clock transition 0.2 ns at every tree pin, every corner (own check) | **446, 340 and 137 pins over at ss, tt and ff; 1.252 ns worst** | **the same pins** | 0 over, 0.190 ns worst on placement estimates; not run on extraction |
| routable on met1 to met4, DRC and LVS clean, antenna rule | 0 router violations, 0 DRC markers, LVS 10 of 10, 0 antenna nets | the same | 0 router violations; 93 antenna nets before A's ECO |
| static IR drop within 2 % per rail | 0.293 % on VDD, 0.219 % on VSS | 0.293 % | not run |
| psum in to out: internal paths within 6.46 ns | 2.399 ns in, 1.735 ns out | 2.399 ns, 1.735 ns | not run |
| beam sample every 4 cycles; psum latency at most 3; pattern exactly 2 | 4, 3 and 2 (bench) | the same RTL | 4, 3 and 2 (bench, RTL of fcacc6a) |
| utilization 45 % of the free core | 25.2 % (402,235 um2 over 1.595 mm2); 73.7 % as the tools report it | 25.2 %; 73.7 % | 20.9 % after placement; 72 % as the tools report it |
| die area at most 3,510,000 um2 (outline goal) | 4,528,100 um2, open | the same | the same outline |
| hold buffers under 8 % of cell area | 1.50 % (602 cells) | 1.50 % (603 cells) | not run (428 hold buffers at the clock stage) |
| B: at most 2 % added or resized, 1 % moved | | 1 added, 0 resized, 0 moved: 0.00 % and 0.00 % | not run |
| mutants 85 % of 30, 70 % of 20 control; coverage 90 % | 93.3 % and 100 %; 100 % lines, 98.9 % branches | the same RTL | 93.3 % and 100 %; 100 % lines, 98.9 % branches (RTL of fcacc6a, bench of b5c883d, CI rehearsal) |
| about 38,000 cells | 26,146 at synthesis, 42,732 placed instances | 42,733 | 26,135 at synthesis |

Utilization has two meanings here. The specification's figure is the standard-cell area over the core less the
macros. Placement and routing tools report cells and macros together over the whole core, 73.7 % on the A of
run 2026-12-26-rebuild-r3, because the ten macros take 64 % of the core. The block is macro-dominated and its
channels are full; it is not a sparse layout. On that A and B the own scripts passed psum paths, hold share,
floorplan rules, scan flush through all 8 chains, pattern stages and the four-state reset, and B's change count;
the clock-tree check failed on both, and the pre-freeze estimate of B's count (`eco_count`) on A failed on the
same 12 clock pins. Those figures come from `runs/signoff.csv` and the run record *Rebuild after review R3*; the
rebuild's from the run record *Rebuild after the crossing fix*. No ECO or metal change carries the crossing fix
into an older layout: the rebuild is a new run from synthesis, so no such script is kept.

Closed: the first AHB transfer after `hresetn` rises is served (R3-1), a transfer cut by `hresetn` gives no
answer to a later one and `hreadyout` is 1 throughout every reset (commit fcacc6a, run `reset_cut`); the power grid
keeps its straps and via stacks off the macro edges, and A and B each close with one generic ECO loop with no
coordinates or net names (R3-2); one thread count for every stage (R3-4); a short README with both utilization
figures (R3-5). Open: A and B of the rebuild and their sign-off, the clock tree (R3-3) until they are signed with
the distribution, the outline goal, `eco_count`, and release 1.0 (hand-off views from signed databases).
`signoff/pending` lists the open items with their figures. Weaknesses:

- The two flops that hold a transfer of the first hclk cycles are cleared by the `hresetn` pin and released
  without retiming. That is safe only because masters drive IDLE in reset, as AMBA requires and *Oruro-RDC
  integration notes* asks of the top; a NONSEQ at the edge where the pin rises could leave them metastable.
  Sign-off prints that crossing as listed and not verified.
- `reset_cut` cuts table reads waiting for the prefetch, table reads in the read pipeline and pending weight
  reads, but the bench may not look inside the design, so it infers from its own clk_smp edge counts where each cut
  landed (127 of 128, 17 of 24 and 6 of 24 in their windows; the run fails if a kind lands in none). Its rounds with
  `hresetn` falling again run in IDLE only.
- Two mutant survivors (`rdc_capture.sv:46`, `rdc_sync.sv:13`) differ only in cycles where every reset of the
  minimum 160 ns gives the same result, so no legal test can kill them.
- The bench's clocks keep a near 2:3 ratio (clk_smp at 13.334 ns, since its half period rounds at 1 ps), so
  their relative phase repeats every 40 ns and drifts about 2 ps per repeat. `reset_access` and `reset_ports`
  release every reset case at ten offsets spread over that pattern, but no other ratio of the two clocks is
  simulated.
- The in-line pattern chains leave the north-west 90 um area fuller (87.5 % in the trial of the run record
  *Rebuild after the crossing fix*), and whether B's repairs near the pattern stages still fit there has not been
  checked.
- The ECO's clean-up routes after router leftovers start the router's whole schedule again, so each disturbs far
  more than the nets it frees (57 violations went to 347 on A's stopped pass); they are bounded at 10 rounds.
- The antenna repair of clock nets relies on `repair_antennas` skipping nets marked special, which this OpenROAD
  build does and its manual does not state.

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
| `make eco-a`, `make eco` | A's last repairs on the routed base, then the B stepping on A, each in passes of `flow/eco_loop.sh`; with `RDC_ECO_FIRST_PASS=K RDC_ECO_RESUME=1` a stopped pass K goes on from its latest checkpoint |
| `make signoff` | everything above, then `signoff run` on both steppings and the own scripts |
| `make handoff`, `make handoff-b`, `make eco-count`, `make layout-picture`, `make layout-picture-b` | hand-off views, B's count estimate on A, the layout pictures of A and B |
| `tests/reset_x/run.sh NETLIST` | four-state reset simulation of a gate netlist |
| `tests/scan/run.sh NETLIST_OR_ODB` | shift a pattern through every scan chain |
| `RDC_DB=DB RDC_SPEF_DIR=DIR RDC_SDC="SDC..." RDC_VIEWS=DIR openroad -exit -no_init tests/physical/clock_slew.tcl` | clock transition at every clock-tree pin, each corner and mode |
| `RDC_DB=DB openroad -exit -no_init tests/physical/hold_share.tcl` | hold-buffer share of the cell area |
| `RDC_DB=DB RDC_SPEF=SPEF openroad -exit -no_init tests/physical/psum_paths.tcl` | internal psum path delays at ss against 6.46 ns |
| `python3 tests/physical/change_count.py A_LIST B_LIST` | B's instances added, resized and moved against A |
| `python3 tests/pattern/check_pattern.py NETLIST` | two register stages on every pattern bit |

The test command is `make ci`. A clean clone of commit 3df3fbc passed its 9 steps in 40.3 min with `NUM_CORES=4`, an environment holding only `PATH`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, and no home folder, beside a flow run at 8 threads on the same machine; later commits change only documents and run records. `NUM_CORES` sets the threads of sign-off and the checks. Every flow and ECO stage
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
