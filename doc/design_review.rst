=========================
Oruro-RDC design review
=========================

The plan was reviewed against the requirements before any design work, and again after the architecture changed.
Each finding below was shown with a failing case, and the plan, *Oruro-RDC receive delay-and-sum slice*, carries
its fix. Findings DR-1 to DR-10 come from the first review, R2-1 to R2-4 from the second, and R3-1 to R3-5 from a reading
of the frozen RTL, testbench, flow and signed-off databases. R3-1 is fixed in the RTL after the freeze, and the plan
describes the fix.
Severity is high when the slice would compute wrong beam samples or lose configuration in normal use, and medium
when it would fail in a corner case or miss a target.

=====  ========  ==============================================  ==================================  ==========================
ID     Severity  Failing case                                    Fix                                 Covered by
=====  ========  ==============================================  ==================================  ==========================
DR-1   high      seq_start sat on the north edge. Abutted        seq_start moves to the east edge    pin-side check, ``signoff
                 slices see only psum_out and pat_out from       and the top broadcasts it to every  run --early`` in CI,
                 above, so slices 1 to 3 never start. Piped      slice in the same cycle.            test=head, test=workload
                 through the pattern stages it starts slice k
                 2k cycles late and pairs the wrong frames.
DR-2   high      An idle slice passed the last partial sums of   Pairing by time (R2-2), drain in    test=sequences
                 a sequence on without its own part, and own     RUN, reset empties the FIFO.
                 sums left in the FIFO were added to the next
                 sequence.
DR-3   medium    With sequences repeated back to back, the next  A seq_start in the last frame of    test=sequences
                 seq_start came while the slice still ran and    the last event starts the next
                 was ignored, so every second sequence was       sequence at that boundary.
                 lost.
DR-4   high      A seq_start 20 cycles into the 32-cycle         Four states with writes allowed by  test=write_table
                 prefetch started lines 17 to 31 from old        state, READY only after the
                 shadows. A rewrite of event 0 between           prefetch, event 0 writes in READY
                 sequences missed the shadows.                   also go to the shadow.
DR-5   high      After an ARM write both toggles stood at 1.     Each side clears its half of the    test=reset_smp,
                 rst_smp_n alone cleared only the clk_smp half,  handshake while it sees the other   test=reset_ahb
                 which then saw a new request and replayed the   side in reset.
                 write.
DR-6   medium    rst_smp_n falling 50 ps before an edge in a     No reset on macro address, data     test=table_reset
                 table write moved csb0, web0 and addr0 inside   and write enable flops. Chip
                 the 0.103 ns setup window.                      selects cleared by a retimed
                                                                 reset.
DR-7   high      The macro allows 40 ps of transition on         wmask0 tied high, a strong driver   ``signoff run --early`` in
                 address and control pins. Only inv_8 and        at each pin, [[timing.macro_pin]]   CI, pin-side check, timing
                 inv_16 meet it at 8.4 fF, so about 220 pins     entries with the reason, pin edges  group of the full sign-off
                 failed.                                         named.                              at ss
DR-8   medium    Two abutted slices that each use the 6.0 ns     psum registers at the north and     report of routed psum_in
                 psum budget need 6.93 + 6.93 + 0.4 = 14.27 ns   south pins, 6.46 ns internal rule   and psum_out paths at ss
                 in a 13.333 ns period, yet each passes its own  in *Oruro-RDC integration notes*.   against 6.46 ns
                 sign-off.
DR-9   medium    With A repaired only to 1.5 ns, B needs about   A repairs the long buses to 1.0     count of instances B would
                 340 net repairs and 305 hold fixes, about 800   ns. B's changes are counted on      add, resize and move on
                 changes against the 760 allowed.                routed A before A is frozen.        routed A
DR-10  medium    A beam sample from the last frames of an event  The role travels with every beat    test=workload
                 reached the multiplier after the switch and     down the pipeline.
                 took the other role's weights.
R2-1   high      A CTRL write had crossed and its strobe was     Each side sees the other reset      test=reset_smp,
                 high in clk_smp when hresetn fell just before   through a synchronous 2-flop view,  test=reset_ahb,
                 the next edge. The other reset cleared the      toggles cross 4 flops so the view   test=reset_both,
                 clk_smp half of the handshake at once, so the   arrives first, a crossed request    test=table_reset
                 strobe fell inside the setup window of the      completes whole, latched transfers
                 CTRL flops and some bits loaded. rst_smp_n did  are never reset, 160 ns minimum
                 the same to the AHB response logic.             reset.
R2-2   high      Slice 3 started while slice 2 still sent the    Pairing by time with                test=sequences,
                 last partial sums of the previous sequence.     CTRL.PSUM_DELAY, pass-through       test=workload
                 Pairing by order added frame 0 to an old        whenever no own sum is due.
                 partial sum, so every beam sample was off by a
                 frame.
R2-3   medium    The slice left RUN with own sums still in       Stay in RUN until the pipeline and  test=sequences,
                 flight, so a weight written in READY changed    the FIFO are empty.                 test=write_table
                 beam samples of the old sequence.
R2-4   medium    ARM cleared in a run and seq_start in the last  A cleared ARM wins. The seq_start   test=sequences
                 frame. The plan allowed both a return to IDLE   is ignored and sets START_IGNORED.
                 and a back-to-back start.
R3-1   high      A transfer sampled at hclk edge 1 or 2 after    Two flops cleared by the hresetn    test=reset_access,
                 hresetn rose got OKAY with no wait state and    pin keep a transfer from edges 1    test=reset_ahb,
                 no effect, since the reset synchronizer still   and 2 with hreadyout low until the  test=reset_both,
                 held the slave with hreadyout high. One at      slave is out of reset. A settle     test=reset_smp,
                 edge 3 got ERROR, since the view of the         flag holds the latch phase until    test=reset_cut
                 clk_smp reset had not settled.                  the view is valid.
R3-2   high      B's route closed only through a box cut round   The macro grid's halo keeps every   make eco on the rebuilt A,
                 one table macro's corner and notes on single    met4 strap 11.04 um off each macro  one script for every pass
                 nets, measured on one A. A VDD strap 4.26 um    edge. Every grid via within reach   (flow/eco_loop.sh) with no
                 east of the macro put a via stack every 5.44    of a macro lowers its GCell's met2  coordinate or net name
                 um in the corner's met2 tracks, which the       capacity by the tracks that its
                 global router counted as free.                  met2 pads block. A and B each run
                                                                 one ECO loop that finds its
                                                                 objects by query.
R3-3   medium    Five clock gates saw up to 0.556 ns of clock    One clock-path limit of 0.2 ns at   tests/physical/clock_slew.tcl
                 transition at tt (301 tree pins over 0.2 ns),   every corner in both modes' SDC,    in make signoff, at every
                 since sign-off's clock slew counts register     derived from sign-off's 150 ps at   corner and mode
                 clock pins only.                                tt. The tree builder's upper
                                                                 levels missed it, so the clock
                                                                 stage lays a distribution along
                                                                 the channels (commit ebf5cdb); its
                                                                 routed base meets the limit (0.200
                                                                 ns worst at ss, run record
                                                                 Rebuild after the crossing fix).
                                                                 Open until A and B are signed with
                                                                 it.
R3-4   medium    The recorded build ran its stages at six        One thread count, set once in the   the runs table's thread
                 different thread counts, and a stage repeats    Makefile, for every stage.          column
                 exactly only at its own count.
R3-5   low       The README had grown long with build history,   A short README with both            reading
                 and its 16.5 % utilization read as a sparse     utilization figures named.
                 layout.
=====  ========  ==============================================  ==================================  ==========================

Coverage
========

These covering items exist and run in CI at every landing:

* the testbench runs test=workload, test=head, test=sequences, test=write_table, test=reset_smp, test=reset_ahb,
  test=reset_both, test=table_reset, test=errors, test=reset_access and test=reset_ports, selected with
  ``+test=NAME`` and checked against the reference model
* ``signoff run --early`` on the globally placed database, and the floorplan check of pin sides, macro
  orientations, halos, layers and scan chains (DR-1, DR-7)

On the first routed database (run record *First routed database*), with the parasitics that the sign-off
command extracted:

* the timing group of a full sign-off run (DR-7): run, and failing at ss (setup -1.066 ns, hold -1.428 ns);
  the misses stand in the pending list
* the project's own report of the ``psum_in`` and ``psum_out`` internal path delays at ss against 6.46 ns (DR-8):
  2.323 ns and 2.156 ns, passing (1.08 ns and 1.39 ns on the placed database before)
* the project's own count of the instances that the B ECO would add, resize and move on the routed A database (DR-9):
  1.24 % added or resized and 0.34 % moved, within the allowance, but transitions over 1.0 ns and a setup
  miss are left after B's repairs, so the count fails

On the A database of run record *SRAM output on a new net: A signed off*, with the parasitics that the sign-off
command extracted:

* the full sign-off run (DR-7): SIGNOFF PASS, 29 checks; setup +0.804 ns at ss, hold +0.100 ns at ff
* the psum report (DR-8): 2.334 ns and 2.200 ns, passing
* the count of B's changes (DR-9), with B's own repair rounds on the extracted parasitics: 0.55 % added or
  resized and 0.15 % moved, but 4 pins over 1.0 ns on two SRAM write data nets are left, so the count fails
  (398 pins were left before those rounds). B itself, in three passes, changed 0.97 % and moved 0.16 % with
  none left
