East pins at the upper write channel
====================================

After ``2026-12-24-wider-channels.rst`` the overflow sat over the east table, between the spine and the
register file and AHB slave in the east margin. The east pins are centred on the table row, so they moved
to the east end of write channel 2-3, to give the register file a straight path to the spine along
that channel. Everything else was as in ``2026-12-24-wide-spine.rst``, with the core 19 um taller from the
south margin repair (1,686.36 x 2,442.56 um, 25.2% utilization).

.. image:: 2026-12-24-east-pins.png

The overflow after 20 iterations rose from 31,734 to 40,219::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            205271        108863           53.03%            10 /  2 / 12736
  met2            211440        161296           76.28%             2 / 24 / 20601
  met3            234500         93979           40.08%             9 /  2 / 3296
  met4            145842         70299           48.20%             1 / 13 / 3586
  Total           797053        434437           54.51%            22 / 41 / 40219

The hot area moved up with the pins but did not shrink. Write channel 2-3 now overflows (1,492), and
100 horizontal guides still cross the east table itself, mostly the table access nets of the west table
(62) and the register file's (28). The register file is not held at the pins by its AHB side, which is a
narrow request and response interface, but by its many wide outputs (table access, weights, event
lengths), so the pins do not decide where the crowding is.

The pins are back at the table row. The committed flow keeps the widths of the wide-spine run.
