# Oruro-RDC receive delay-and-sum slice

Oruro-RDC is one receive slice of a row-column ultrasound probe ASIC in sky130hd. It stores 32 receive lines of
12-bit samples in eight 512x32 SRAM macros, reads every line back at a delay that a second-order recurrence moves
once per sample, interpolates, applies an apodization weight and adds the 32 contributions to the 24-bit partial sum
coming from the slice above. One beam sample leaves every four cycles of `clk_smp` (75 MHz). Two more macros hold
the delay tables of the two transmit roles, an AHB-Lite slave on `hclk` configures it, and the transmit pattern bus
crosses it in exactly two register stages. The chip carries four slices stacked north to south.

<img src="runs/2026-12-29-sram-load-eco-a-layout.png" alt="A, metals only (run 2026-12-29-sram-load-eco)" width="360">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for placing four slices in the chip in
[doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
How each database was built is in the run records under [runs/](runs/).

## Status

The design is **not signed off**. Sign-off gives SIGNOFF OPEN on both steppings: every check passes except the
outline goal, which is on the pending list. The own clock-transition check fails at ss, also pending. Commit fcacc6a changed the register crossing after the RTL freeze; the specification's *RTL
freeze* section names the change and its reason. The A and B of that RTL are those of run
2026-12-29-sram-load-eco (record *ECO for the SRAM output load and B's address transitions*). Its routed base
(`make gds` at commit 105dafb) and A's ECO passes 1 and 2 (commit 540c0bc) come from run
2026-12-29-clean-rebuild. A's third ECO pass ran at commit 3f28216 and B's two passes at commit 8178654, and
`make signoff NUM_CORES=6` ran at commit 5379f1c. All flow and ECO stages ran at the flow's 8 threads.

- **A: SIGNOFF OPEN**, 28 checks passed, `goals` open (the outline, pending). No check fails.
- **B: SIGNOFF OPEN**, 29 checks passed (B's netlist proved equal to the synthesized netlist of this RTL),
  `goals` open (the outline, pending). No check fails.
- Own scripts on A and B: psum paths, hold share, floorplan rules, scan flush through 8 chains, pattern stages,
  four-state reset, A's `eco_count` and B's change count pass. **`clock_slew` fails on both** (5 clock-tree buffer
  pins over 0.2 ns at ss, 0.202 ns worst), as pending.
- A's ECO chose its third pass and B's ECO its second, each with 0 counted misses and one clock net at 0.201 ns,
  which the loop does not count. The hand-off views and release 1.0 have not been made from these databases.

| target (specification) | A, run 2026-12-29-sram-load-eco | B, same run |
|---|---|---|
| clk_smp 13.333 ns at ss 1.60 V 100 C | setup +1.687 ns | +1.687 ns |
| no hold violation | +0.324, +0.154 and +0.100 ns at ss, tt and ff | +0.304, +0.134 and +0.080 ns |
| transition 1.5 ns (B 1.0 ns) | 0 over; 1.065 ns worst (SRAM `addr0`) | 0 over; 0.937 ns worst (SRAM `addr0`) |
| capacitance within each pin's limit | 0 over; 24.58 fF worst (SRAM `dout1`, limit 27.56 fF) | 0 over; 24.58 fF worst |
| register clock pins 150 ps at tt, port skew 0.5 ns at ss (sign-off) | 114.90 ps; 0.324 ns | 114.90 ps; 0.324 ns |
| clock transition 0.2 ns at every tree pin, every corner (own check) | **5 pins over at ss, 0.202 ns worst**; 0.125 ns at tt, 0.094 ns at ff | **the same pins** |
| routable on met1 to met4, DRC and LVS clean, antenna rule | 0 router violations, 0 DRC markers, LVS passes, 0 antenna nets | the same |
| static IR drop within 2 % per rail | 0.240 % (4.3 mV) | 0.240 % |
| psum in to out: internal paths within 6.46 ns | 3.445 ns in, 2.042 ns out | the same |
| beam sample every 4 cycles; psum latency at most 3; pattern exactly 2 | 4, 3 and 2 (bench) | the same RTL |
| utilization 45 % of the free core | 25.2 % (402,490 um2 over 1.595 mm2); 73.7 % as the tools report it | 25.2 %; 73.7 % |
| die area at most 3,510,000 um2 (outline goal) | 4,528,100 um2, open | the same |
| hold buffers under 8 % of cell area | 2.13 % (857 cells) | 2.13 % (857 cells) |
| B: at most 2 % added or resized, 1 % moved | A's estimate (`eco_count`): 0.00 % and 0.00 % | 2 added, 45 removed (antenna diodes), 0 resized, 0 moved: 0.11 % and 0.00 % (own count, which takes a removed cell as changed) |
| mutants 85 % of 30, 70 % of 20 control; coverage 90 % | 93.3 % and 100 %; 100 % lines, 98.9 % branches | the same RTL |
| about 38,000 cells | 26,135 at synthesis, 41,791 placed instances | 41,748 |

Utilization has two meanings here. The specification's figure is the standard-cell area over the core less the
macros. Placement and routing tools report cells and macros together over the whole core, 73.7 % on this A,
because the ten macros take 64 % of the core. The block is macro-dominated and its channels are full; it is not a
sparse layout. The figures above come from `runs/signoff.csv` (written by both sign-off runs with `--record`) and
the run record *ECO for the SRAM output load and B's address transitions*. No ECO or metal change carries the
crossing fix into an older layout: the base is a new run from synthesis, so no such script is kept. A's third pass
and B were made by the ECO scripts of commits 3f28216 and 8178654 (later commits change only comments in them) on
passes that older scripts made; a rebuild
from an empty build folder at the present commit, which would run every pass with the present scripts, has not
been run.

Closed: the first AHB transfer after `hresetn` rises is served (R3-1), a transfer cut by `hresetn` gives no
answer to a later one and `hreadyout` is 1 throughout every reset (commit fcacc6a, run `reset_cut`); the power grid
keeps its straps and via stacks off the macro edges, and A and B each close with one generic ECO loop with no
coordinates or net names (R3-2); one thread count for every stage (R3-4); a short README with both utilization
figures (R3-5); `make signoff` runs through every stage of A and B and both sign-off runs, CI checks that every
flow and check script defines the project procedures it calls and runs the ECO check on its placement database,
and `test=sequences` drives `seq_start` at every edge of the drain after a sequence, where RUN ends at edge
`k3(last) + 12 + PSUM_DELAY`; the register clock pins and port skew pass sign-off's clocks check on A and B. The
ECO check now counts transition and capacitance misses as sign-off does (commit 3f28216; CI's `eco_check` step
fails with the earlier script), and sign-off's `electrical` check passes on A and B (run 2026-12-29-sram-load-eco).
Open: the own clock-transition check at ss, the outline goal, and release 1.0 (hand-off views from signed
databases). `signoff/pending` lists the open items with their figures. Weaknesses:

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
- CI's run of the ECO check reads the global-placement database, which has no wires, with parasitics of one
  wireless net, so its figures are not judged; it shows that each of the check's queries runs, and a second run
  with the parasitics of one SRAM output net shows that a capacitance miss under 1 fF is counted. The other ECO
  scripts, the hand-off script and the own sign-off scripts do not run in CI: for them only the procedure check
  stands, which reads only calls of procedures named `rdc_*` or `rdc::*` in command position and does not find a
  misspelt tool command, a wrong argument or a call through a variable.
- The ECO loop's count leaves out clock nets over 0.2 ns, so the chosen A and B passes each kept one at 0.201 ns;
  the own clock check at sign-off judges them.
- The SRAM address nets whose pins lie on the far edge of their macro run across it with no site for a repeater.
  B's repairs keep them under 1.0 ns (0.937 ns worst) with buf_16 drivers and a buf_16 beside the pin, but a
  reroute of one of them changes the transition of its neighbours by several tens of ps.
- The antenna repair can crash (signal 11 in its diode placement) on such a net. The ECO route runs a crashed round
  again once without the 30 % ratio margin; the cause inside the repair is not known, and the repeater beside the
  pin is what took away the need for diodes on the one net where it happened.
- `tests/physical/eco_count.tcl` estimates B's change on A with the repair steps of B's first pass, but not with
  the newer steps that move SRAM output buffers, upsize drivers, add repeaters at SRAM inputs and take diodes off
  rerouted nets.
- The procedure check does not see the order in which a script sources others, so a file that wraps a procedure
  of another file sourced after it passes the check and fails at run time.

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A PDK in `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function with mutants and coverage, vectors, the change-count check's own cases, the flow scripts' procedure check, flow through global placement, a run of the ECO check (with an SRAM output 0.5 fF over its capacitance limit, which it must count), `--early`, scan flush, pattern stages, reset check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stage by stage; a stage is redone when its inputs' content changes |
| `make eco-a`, `make eco` | A's last repairs on the routed base, then the B stepping on A, each in passes of `flow/eco_loop.sh`; with `RDC_ECO_FIRST_PASS=K` the loop takes passes 1 to K-1 from their results, checks them again and goes on at pass K, and with `RDC_ECO_RESUME=1` as well a stopped pass K goes on from its latest checkpoint |
| `make signoff` | everything above, then `signoff run` on both steppings and the own scripts |
| `make handoff`, `make handoff-b`, `make eco-count`, `make layout-picture`, `make layout-picture-b` | hand-off views, B's count estimate on A, the layout pictures of A and B |
| `tests/reset_x/run.sh NETLIST` | four-state reset simulation of a gate netlist |
| `tests/scan/run.sh NETLIST_OR_ODB` | shift a pattern through every scan chain |
| `RDC_DB=DB RDC_SPEF_DIR=DIR RDC_SDC="SDC..." RDC_VIEWS=DIR openroad -exit -no_init tests/physical/clock_slew.tcl` | clock transition at every clock-tree pin, each corner and mode |
| `RDC_DB=DB openroad -exit -no_init tests/physical/hold_share.tcl` | hold-buffer share of the cell area |
| `RDC_DB=DB RDC_SPEF=SPEF openroad -exit -no_init tests/physical/psum_paths.tcl` | internal psum path delays at ss against 6.46 ns |
| `python3 tests/physical/change_count.py A_LIST B_LIST` | B's instances added, resized and moved against A |
| `python3 tests/pattern/check_pattern.py NETLIST` | two register stages on every pattern bit |
| `python3 tests/flow/tcl_procs.py` | every project procedure that a flow or check script calls is defined in what the script sources |

The test command is `make ci`. A clean clone of commit 8178654 passed its 11 steps in 22.1 min with `NUM_CORES=4`, an environment holding only `PATH`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, and no home folder, beside sign-off runs (commit 07cf1d1: 17.9 min on an otherwise idle machine); later commits change `tests/physical/eco_count.tcl`, which CI reads only in its procedure check, the pending list, the README and the run records. `NUM_CORES` sets the threads of sign-off and the checks. Every flow and ECO stage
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
