First placement of the RTL
==========================

The RTL at ``LINES=32`` was taken through ``make ci-place`` and ``make place`` on the planned outline
(core 1,586.54 x 2,380.00 um, ten macros in their slots, scan flops swapped in on the floorplan and eight
chains stitched after global placement).

.. image:: 2026-12-24-first-placement.png

Synthesis gave 25,784 cells and 261,244 um2 of standard cells, below the 38,000 cells of the plan, so
``LINES`` stays at 32. With scan flops and port buffers the placed cell area is 328,161 um2, which is 35.3% of
the free core (the plan is 45% at RTL freeze). The eight boundary copies in the sequencer
(``sequencer.copy[0..7].flag``) survive flat synthesis through their ``keep``. The chains hold 93 flops
(hclk) and 879 to 880 flops each (clk_smp).

Timing
------

Timed at ss (1.60 V, 100 C) with ``constraints/func.sdc``, ideal clocks and placement parasitics::

  setup: 0.578 ns worst, 0.000 ns total
  hold:  0.236 ns worst

All of the worst clk_smp endpoints are in ``regs``. The worst path starts at
``regs.command_address[3]`` and runs through 18 cells of address decode into the sticky status bits::

  regs.command_address[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)   0.000
  ...
  regs.clamp$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)                  11.617 arrival
                                                                        0.578 slack (MET)

The next ones are ``regs.psum_miss`` (0.72 ns), ``regs.start_ignored`` (0.84 ns), ``regs.response_read_data``
(1.04 ns) and the enables of the weight and event clock gates (1.10 to 1.23 ns). After the tree the gates'
clock pins arrive early, so the gate enables lose part of that margin. There are 101 clk_smp endpoints
below 2 ns of slack.

Congestion
----------

A global route of the detailed placement (``flow/report_place.tcl``, layer adjustments 0.45, 0.35, 0.10 and
0.10 on met1 to met4) does not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            148347        127874           86.20%             7 /  1 / 22313
  met2            154767        160528          103.72%             1 / 10 / 31677
  met3            171803        102196           59.48%             6 /  1 / 4097
  met4            106710         64785           60.71%             1 /  7 / 8071
  Total           581627        455383           78.29%            15 / 19 / 66158

Most of the reported overflow lies over the macros, where the capacity is zero: the router gave up on
finding room in the channels and pushed routes across. Of the overflow left in the open areas, the spine
(vertical), the east margin (vertical) and the channel mouths carry the most. The picture shows why the
spine is the first suspect: it holds the engines and shadows of all 32 lines (blue) at full density, and
every net between the east and west halves has to cross it. Global placement already saw this in its own
estimate, where routability inflation raised the overflow from 2,028 to 3,074 before it reverted.

Open
----

- Congestion is not fixed. The next step is a congestion map of the spine and the mouths, then either a
  wider spine (the core has room for it at 35%) or the engines of each column moved next to their lanes.
- The utilization is 35% against the plan's 45%. The floorplan check holds the cells to at most 50% (and
  at least 25%) until the outline is recomputed at RTL freeze.
- Not run yet: clock tree, routing, hold at ff, and the SRAM clock reattachment in ``flow/clock_repair.tcl``.
- The SRAM ``dout1[22]`` pin of lane 0 is at its 0.03 pF capacitance limit.

Also found: the chain trace in ``flow/check_floorplan.tcl`` first reported 2,638 of 6,250 flops chained
on the detailed placement, because ``repair_design`` had buffered some scan nets. The trace now follows
buffers, and all 6,250 flops are found.
