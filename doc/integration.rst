===========================
Oruro-RDC integration notes
===========================

The chip carries four Oruro-RDC slices for its 128 receive lines, stacked north to south in one column. Every
slice is the same block with the same views, and only two fields of its CTRL register tell the slices apart.
Slice 0 at the north end is the chain head. The partial sum runs down from it through slices 1 and 2 to slice 3,
whose ``psum_out`` is the chip's beam sample. The transmit pattern bus enters slice 0 at its north edge and
leaves slice 3 at its south edge, two clk_smp cycles later per slice. The top brings the sample bus to the west
edge of every slice, and the clocks, resets, ``seq_start`` and an AHB-Lite port to its east edge.

These notes are for ``LINES`` = 32. The slice is specified in *Oruro-RDC receive delay-and-sum slice*, and its
ports and registers are given in *Oruro-RDC ports and registers*. Figures measured on a layout name their run.
The last signed-off databases are A of run 2026-12-25-sram-output-net and B of run 2026-12-26-b-corner. The
databases of run 2026-12-26-rebuild-r3 fail sign-off on their clock tree, so both sets of figures are given where
they differ. The flow now lays the clock distribution along the channels, and the RTL of commit fcacc6a changes
the register crossing. A and B have not yet been made and signed with both (run 2026-12-28-crossing-fix). The
clock latency is longer with the distribution: the mean register arrival of clk_smp at ss is 6.48 ns on the
routed base of run 2026-12-28-crossing-fix (sign-off's figure), against 4.34 ns on the routed tree of run
2026-12-26-rebuild-r3 (the ECO's own reading).

Abutment
========

The slices abut with no channel between them. Every slice is placed in R0 at the same x, and the north die edge
of slice k+1 lies on the south die edge of slice k. The die is 1,795.84 x 2,521.44 um, so the slices stand
2,521.44 um apart. Each output on the south edge sits at exactly the x of the input of the same bit on the north
edge, and the two pin shapes touch across the common edge. Slice k's ``psum_out_*`` and ``pat_out`` therefore
meet slice k+1's ``psum_in_*`` and ``pat_in`` by abutment, without a wire of the top's.

==============================  ======================  ================================================
North edge, input               South edge, output      x of the pin centre (um)
==============================  ======================  ================================================
``pat_in[i]``, i = 0 to 63      ``pat_out[i]``          11.73 + 0.92 i, from 11.73 to 69.69
``psum_in_valid``               ``psum_out_valid``      815.81
``psum_in_data[i]``             ``psum_out_data[i]``    817.65 + 1.84 i, from 817.65 to 859.97
``pat_in[i]``, i = 64 to 127    ``pat_out[i]``          1,784.11 - 0.92 (i - 64), from 1,784.11 to 1,726.15
==============================  ======================  ================================================

The x positions count from the slice's west die edge. Every pin on these two edges is a met2 rectangle 0.28 um
wide that reaches 1.0 um into the die from its edge, placed on a met2 track (0.46 um pitch, first track at
0.23 um). Pattern pins take every second track (0.92 um) and psum pins every fourth (1.84 um). The pattern
halves lie over the west and east margins and the psum pins over the spine. ``flow/pins.tcl`` places them, and
the layout of the A of run 2026-12-25-sram-output-net has them at exactly these positions.

At the ends of the chain, slice 0's ``psum_in_*`` are ignored because it is the head, but the top still ties
them low. Slice 0's ``pat_in`` comes from the transmit sequencer, and slice 3's ``pat_out`` and ``psum_out_*``
go to the top. The west edge (98 pins) and the east edge (110 pins) carry their pins on met3 and are routed by
the top. The abstract LEF blocks every layer that the slice uses over its whole area, met5 included, so no wire
of the top crosses a slice.

Clocks and resets
=================

Both clocks and both resets enter every slice at its east edge. The clocks are asynchronous to each other and
the slice carries its own synchronizers, so the top needs no phase relation between them. Within clk_smp, the
four slices must be clocked together, since the sample bus, ``seq_start`` and the links between slices are
timed on it (section *Port budgets and the psum link*).

=======  ==================  ==============  =============  =======================  ======================
Clock    func                shift           Reset pin      Mean arrival, ss/tt/ff   Transition at the pin
=======  ==================  ==============  =============  =======================  ======================
clk_smp  13.333 ns (75 MHz)  40 ns (25 MHz)  ``rst_smp_n``  3.94 / 2.21 / 1.46 ns    at most 0.2 ns
hclk     20 ns (50 MHz)      40 ns (25 MHz)  ``hresetn``    0.82 / 0.46 / 0.31 ns    at most 0.2 ns
=======  ==================  ==============  =============  =======================  ======================

The mean arrival is the delay from the clock pin to the slice's registers, averaged over them, on the A of run
2026-12-25-sram-output-net. The port budgets count from it. The clock-path transition limit of the specification
covers the clock ports as well, at every corner and in both modes.

Each reset pin must stay low for at least 160 ns with both clocks running, which is 8 hclk or 12 clk_smp
periods (*Oruro-RDC receive delay-and-sum slice*, section *Reset length*). The pins are asserted asynchronously
and released through the slice's own synchronizers, and they may rise in either order. The AHB master must
drive ``htrans`` IDLE while ``hresetn`` is low, as AMBA requires. The slave relies on it at the edge where the
pin rises, because the two flops that hold a transfer of the first hclk cycles are cleared by the pin and
released without retiming.

The table sums up what the ports do after each reset rises. Edges count the rising edges of the port's own
clock after the pin rises. With both resets released, every group behaves as under ``rst_smp_n``, and AHB
transfers also get the extra wait states of ``hresetn``. *Oruro-RDC ports and registers*, section *Resets*,
gives every case.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Ports
     - After ``rst_smp_n`` rises
     - After ``hresetn`` rises
   * - AHB-Lite
     - ERROR until the hclk side sees clk_smp out of reset, at most 66.7 ns after the rise, then served
     - Served. A transfer at hclk edge 1, 2 or 3 gets 3, 2 or 1 extra wait states
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - Ignored at edges 1 and 2. The first valid beat from edge 3 on is beat 0 of sample index 0
     - Untouched
   * - ``psum_in_*``, ``psum_out_*``
     - ``psum_in`` is ignored at edges 1 and 2, and ``psum_out_*`` stays 0 through edge 4
     - Untouched
   * - ``seq_start``
     - Ignored at edges 1 and 2. From edge 3 on it finds IDLE, so it is ignored and sets START_IGNORED
     - Untouched
   * - ``pat_in``, ``pat_out``
     - ``pat_out`` is 0 through edge 3, and the ``pat_in`` sampled at edge 3 shows on ``pat_out`` after edge 4
     - Untouched

After a clk_smp reset every register holds its reset value and STATE is IDLE, so the top configures and arms
each slice again. The sample memories keep their old contents against a sample index that restarts at 0, so at
least 128 frames (6.8 us at 18.75 MS/s) must be streamed before the next ``seq_start``.

Port budgets and the psum link
==============================

A port budget is the part of the period that the path outside the slice may take, counted from the mean clock
arrival at the slice's registers. Every minimum is 0 ns. The slice is signed off with
``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output, and in shift mode every port is held
to 20 ns. Inside the slice a path keeps what the period leaves after the budget and the 0.4 ns setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 18 18

   * - Ports
     - Clock
     - Budget (func)
     - Inside the slice
     - Other end
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - clk_smp
     - 5.3 ns in
     - 7.63 ns
     - top
   * - ``psum_in_*``
     - clk_smp
     - 6.0 ns in
     - 6.93 ns, held to 6.46 ns
     - slice above
   * - ``psum_out_*``
     - clk_smp
     - 6.0 ns out
     - 6.93 ns, held to 6.46 ns
     - slice below, or top
   * - ``pat_in``
     - clk_smp
     - 6.7 ns in
     - 6.23 ns
     - slice above, or top
   * - ``pat_out``
     - clk_smp
     - 6.7 ns out
     - 6.23 ns
     - slice below, or top
   * - ``seq_start``
     - clk_smp
     - 6.7 ns in
     - 6.23 ns
     - top
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``, ``hwdata``
     - hclk
     - 8 ns in
     - 11.6 ns
     - top
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - hclk
     - 8 ns out
     - 11.6 ns
     - top
   * - ``scan_in``, ``scan_out``
     - clk_smp, hclk
     - 6.7 ns in and out
     -
     - top
   * - ``scan_en``, ``test_mode``
     -
     - static, low in func and high in shift
     -
     - top

Scan chain 0 runs on hclk and chains 1 to 7 on clk_smp.

On an abutted psum link the upper slice's ``psum_out`` path, the lower slice's ``psum_in`` path and the 0.4 ns
uncertainty share one clk_smp period, with no wire of the top's in between. The 6.0 ns budgets alone let both
internal paths take 13.333 - 6.0 - 0.4 = 6.933 ns, and 2 x 6.933 + 0.4 = 14.27 ns does not fit 13.333 ns, although
each slice passes its own sign-off. Every slice therefore holds its internal ``psum_in`` and ``psum_out`` paths to
6.46 ns at ss, half of what the period leaves after the uncertainty, (13.333 - 0.4) / 2 = 6.466 ns, rounded down
(*Oruro-RDC receive delay-and-sum slice*, section *Timing budget*). ``tests/physical/psum_paths.tcl`` measures
them, and ``make signoff`` runs it on the parasitics that sign-off extracts at ss.

=======================================  =============  ==============
Database                                 ``psum_in``    ``psum_out``
=======================================  =============  ==============
A of run 2026-12-25-sram-output-net      2.334 ns       2.200 ns
B of run 2026-12-26-b-corner             not recorded   not recorded
A and B of run 2026-12-26-rebuild-r3     2.399 ns       1.735 ns
=======================================  =============  ==============

With the first A's figures, a link between two slices takes 2.334 + 2.200 + 0.4 = 4.93 ns of the 13.333 ns, and with
the rebuild's 2.399 + 1.735 + 0.4 = 4.53 ns. Because every minimum is 0 ns, the slices' own sign-off covers hold
on the link only when both slices see the same mean clk_smp arrival. Any skew of clk_smp between neighbouring slices comes off the setup margin when the lower slice
is clocked early and off the hold margin when it is clocked late. The specification sets no limit on that skew.

The pattern link needs no rule of its own. Its budgets leave 6.233 ns inside each slice, and
2 x 6.233 + 0.4 = 12.87 ns fits the period with 0.47 ns to spare, even when both slices use all of it.

Starting sequences
==================

Every slice has its own AHB-Lite port and is configured on its own. The partial sums of a frame are paired by
time, so all four slices must run the same sequence (the same ``CTRL.EVENTS`` and the same LENGTH and ROLE in
every EVENT[e]) and see the sample bus in lockstep, with beat ``p`` of frame ``f`` sampled at the same clk_smp
edge in every slice. Only ``CHAIN_HEAD`` and ``PSUM_DELAY`` differ. Each slice adds 3 cycles from ``psum_in`` to
``psum_out``, so the slice at chain position k uses ``PSUM_DELAY`` = 3k.

=====  ==============  ==========  ============  ================  ==================  ===================
Slice  Chain position  CHAIN_HEAD  PSUM_DELAY    ``psum_in``       ``psum_out``        RUN ends
                                                 from              to                  after k3(last)
=====  ==============  ==========  ============  ================  ==================  ===================
0      0               1           0             tied low,         slice 1             12 cycles
                                                 ignored
1      1               0           3             slice 0           slice 2             15 cycles
2      2               0           6             slice 1           slice 3             18 cycles
3      3               0           9             slice 2           top, beam sample    21 cycles (280 ns)
=====  ==============  ==========  ============  ================  ==================  ===================

A sequence is started as follows:

1. In IDLE, write each slice's tables, weights and events.
2. Write CTRL with ARM = 1, EVENTS and the slice's own ``CHAIN_HEAD`` and ``PSUM_DELAY``. The slice then
   prefetches event 0 and reads READY from the 36th clk_smp edge after the one that loads ARM.
3. Read ``STATUS.STATE`` of every slice until it reads READY (2).
4. Drive ``seq_start`` high for one clk_smp cycle to all four slices in the same cycle.

``seq_start`` is broadcast because the slices cannot pass it on. A ``seq_start`` sampled at beat 0, 1, 2 or 3 of
the last frame of the last event, or between two of them, starts the next sequence at the next frame with no gap,
unless ARM was cleared at or before ``k3(last)``. Further requests in that window start nothing more and leave
START_IGNORED unchanged. Every sampled 1 is a request of its own, so a level held for more than one cycle sets
START_IGNORED in every slice when any of its further cycles falls outside that window.

Any other next sequence needs a gap. After ``k3(last)``, the edge that samples beat 3 of the last frame, each slice
stays in RUN while its own sums drain, and RUN ends at edge ``k3(last) + 12 + PSUM_DELAY``. A ``seq_start`` sampled
at that edge or later starts the next sequence if ARM is still set, and one sampled earlier is ignored and sets
START_IGNORED. Slice 3 drains longest, 21 cycles, and its ``STATUS.STATE`` reads READY once its drain is over, so
that is the read to wait for. A ``seq_start`` that comes while some slices are READY and others still drain starts
only the READY ones, and the chain then runs out of step. START_IGNORED shows which slice missed it.

Power
=====

The supply pins of a slice are met5 stripes that run east to west over the whole core, VSS and VDD in turn. They
stand for the chip's own met5 stripes. The standard cells reach them through met1 rails and met4 straps, and
every macro through its own met4 power pins.

=====  =============  =======  ========  ========  ================================================
Layer  Runs           Width    Pitch     Offset    Use
=====  =============  =======  ========  ========  ================================================
met5   east to west   1.6 um   27.2 um   13.6 um   supply pins, across the core from x = 9.66 to
                                                   1,786.18 um
met4   north to       1.6 um   27.14 um  13.57 um  straps, kept 11.04 um off every macro edge
       south
met1   along rows     0.48 um  5.44 um   0         rails
=====  =============  =======  ========  ========  ================================================

Offsets count from the core's south or west edge, and the core starts at (9.66, 10.88) um in the slice. On the A
of run 2026-12-25-sram-output-net the VSS stripes are centred at y = 24.48 + 27.2 n um (92 stripes, the last at
2,499.68 um) and the VDD stripes at y = 38.08 + 27.2 n um (91 stripes, the last at 2,486.08 um).

The slice is 92 pitches and 19.04 um high (2,521.44 = 92 x 27.2 + 19.04 um), so the stripes of slice k+1 stand
19.04 um off the pattern of slice k. A chip grid on one 27.2 um pitch therefore meets the stripes of one slice
only, and the top's met5 over each slice must follow that slice's own stripes. The specification does not give
how the chip's grid feeds them.

=================================  =================================================================
Item                               Figure
=================================  =================================================================
sample macro (eight)               5 mW assumed
table macro (two)                  1 mW assumed, charged 5 mW in sign-off, since both kinds share
                                   one master
slice at tt, workload run          129.6 mW for A (run 2026-12-25-sram-output-net), 129.8 mW for B
                                   (run 2026-12-26-b-corner)
static IR drop limit               2 % per rail
block's own static IR drop         0.293 % on VDD (5.28 mV) and 0.219 % on VSS (3.95 mV) with
                                   ideal supplies at its met5 pins, A of run
                                   2026-12-26-rebuild-r3; 0.046 % on the grid of run
                                   2026-12-25-sram-output-net
=================================  =================================================================

Sign-off reports the slice's power as an estimate, because the macros' power is only what their Liberty and the
assumed figures give. The drop is measured with every met5 pin shape of the slice held ideal at 1.8 V or 0 V,
so it assumes that the chip's grid brings both supplies to every stripe without loss. The drop of the chip's own
grid down to the stripes adds to it. The specification gives 2 % per rail and does not divide it between the
chip's grid and the block, whose own drop is checked against the whole 2 %.

The B stepping
==============

B is a cell and metal ECO on the routed A. It adds, resizes and moves standard cells and reroutes the nets that
change, while the macros, pins, outline and clock tree stay as A has them. At most 2 % of the instances may be
added or resized and at most 1 % moved, and B is proved equivalent to the A RTL. Its outline, pins and pin order
are those of A, so its abstract LEF shows the same outline and pins, and it abuts exactly as A does. Its other
views are its own.

===========================  ===============================  ===============================
Item                         A                                B
===========================  ===============================  ===============================
constraints                  func.sdc, shift.sdc              func_b.sdc, shift_b.sdc
hold uncertainty             40 ps                            60 ps
core-net transition limit    1.5 ns                           1.0 ns
everything else in the SDC   as given above                   the same as A
changes against A                                             at most 2 % added or resized,
                                                              1 % moved
last signed-off              run 2026-12-25-sram-output-net   run 2026-12-26-b-corner, 0.97 %
                                                              added or resized, 0.16 % moved
===========================  ===============================  ===============================

B's constraint files read A's and change only these two limits. Sign-off of the B of run 2026-12-26-b-corner
found no change in its ports, logic, clock tree, pins, pin order or outline against A.

``make handoff-b`` writes B's list of changes as ``build/handoff_b/eco_changes.txt``, and the list of the last
signed-off B is committed as ``runs/2026-12-26-b-corner-changes.txt``. Each line names an instance that was
added (with its cell), resized (old and new cell) or moved (old and new place in database units of 1 nm, with
orientation), and the last line gives the counts (325 added, 115 resized, 73 moved of 45,387 instances for that
B).

Hand-off views
==============

``make handoff`` writes A's views into ``build/handoff`` from the A database (``make eco-a``), and
``make handoff-b`` writes B's into ``build/handoff_b`` from the B database (``make eco``). The file names are
the same for both steppings. The Liberty libraries are named ``oruro_rdc_slow`` and so on for A, and
``oruro_rdc_b_slow`` and so on for B. The views are build outputs and are not committed.

==========================  ========================================================================
File                        Contents
==========================  ========================================================================
``oruro_rdc.gds``           layout of the final database
``oruro_rdc.lef``           abstract LEF, every occupied layer blocked over the whole slice
``oruro_rdc_slow.lib``      timing model at ss 1.60 V 100 C
``oruro_rdc_typical.lib``   timing model at tt 1.80 V 25 C
``oruro_rdc_fast.lib``      timing model at ff 1.95 V -40 C
``oruro_rdc.v``             routed netlist, without the physical-only cells
``oruro_rdc_slow.spef``     parasitics at ss (OpenRCX with the kit's max rules)
``oruro_rdc_typical.spef``  parasitics at tt (nominal rules)
``oruro_rdc_fast.spef``     parasitics at ff (min rules)
``oruro_rdc_func.sdc``      func mode constraints of the stepping, port budgets resolved
``oruro_rdc_shift.sdc``     shift mode constraints of the stepping, port budgets resolved
``eco_changes.txt``         B only, the instances that B added, resized and moved against A
``VIEW.log``                log of each session (extract, lef, slow, typical, fast, func, shift)
==========================  ========================================================================

Each timing model is written in an OpenROAD session of its own. With several corners loaded in one session, the
fast model takes the slow clock-to-output and hides hold misses at the top. The session reads the parasitics
first and then the constraints on the built tree, so the clocks are propagated as in sign-off. The inputs are
left without drive, because the top's own drivers apply. No ss or ff model of the SRAM macro is installed, so
every model times the macros with their typical Liberty.

The constraint files are written by the timer at the slow corner. Every port budget in them is resolved to the
register whose clock arrival lies nearest the mean, as sign-off resolves it.

The parasitics are extracted once for each corner, in a session of their own, with the kit's OpenRCX rules for
that corner. Each timing model is written on its own corner's parasitics, and the constraint files on the slow
ones.

``make handoff`` and ``make handoff-b`` ran on the A and B of run 2026-12-26-rebuild-r3, which fail sign-off on
their clock tree, so their views are not for release.
