Wider channels again
====================

After ``2026-12-24-wide-spine.rst`` the overflow lay over the macros next to the middle of the spine and
across the east column in rows 2 to 4. The question was whether more width would still buy routes there, with a
spine of 210 um, write channels of 80 um (80.26 um on the grid) and ``PLACE_DENSITY`` 0.40 to spread the
middle of the core. The core grew to 1,726.38 x 2,469.76 um (height over width 1.43), and the cells fill
22.8% of the free core.

.. image:: 2026-12-24-wider-channels.png

It bought almost nothing::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            230609        129366           56.10%            15 /  1 / 12332
  met2            236503        174515           73.79%             1 / 13 / 13422
  met3            260943        109151           41.83%             5 /  1 / 2618
  met4            162028         75020           46.30%             1 /  5 / 1990
  Total           890083        488052           54.83%            22 / 20 / 30362

==========================  ==================  ==================
Figure                      Wide spine          This run
==========================  ==================  ==================
core (um)                   1,686.36 x 2,423.52 1,726.38 x 2,469.76
utilization                 25.9%               22.8%
overflow, 20 iterations     31,734              30,362
global route wirelength     3.95 m              4.35 m
setup at ss (func.sdc)      +0.944 ns           +0.086 ns
==========================  ==================  ==================

The spine and the write channels are now under capacity except near the east table (1,887 in the spine,
1,025 in both write channels). Of the 26,305 left over the macros, nearly all lies over the east table
and the east ends of rows 2 and 4, so the routes between the spine and the east margin are the limit.
The nets over the east table are the register file's (94), the table access nets to the west table (58),
the pattern bus pushed out of the east margin (44) and the AHB slave's (20). At the middle of the east
column 282 horizontal guides cross write channel 2-3 and 348 cross write channel 3-4, against about
200 tracks in each. The register file and AHB slave sit in the east margin beside the table row, where
the pins are centred, so their wires to the spine have no straight path past the table.

Spreading the cells cost 10% of wirelength and 0.86 ns of setup slack, on the register read path
(``regs.response_read_data[4]``, +0.09 ns), which now runs across the wider middle.

Decision
--------

The widths of this run are dropped. The next run keeps the widths of the wide-spine run and moves the
east pins (AHB, clocks, resets, scan) from the table row to the east end of write channel 2-3.
