Congestion map of the first placement
=====================================

The detailed placement of the first run (core 1,586.54 x 2,380.00 um, spine 100 um, write channels 38 um)
was routed globally with the layer adjustments of ``flow/route.tcl`` (0.45, 0.35, 0.10 and 0.10 on met1
to met4). The capacity and usage of every 6.9 um GCell were then read from the database with
``flow/congestion.py``, and the route guides that cross the middle of each macro row and column were counted.

.. image:: 2026-12-24-congestion-map.png

The left half shows met1 and met3 (horizontal), the right half met2 and met4 (vertical). Macros are orange,
since they block every layer, and red is over capacity. The picture is taken after 8 rip-up iterations,
where the sources are still visible. After 20 iterations the router has spread routes over every macro and
the overflow has grown instead of falling::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            148347        167516          112.92%            18 /  2 / 65692
  met2            154767        185708          119.99%             2 / 45 / 72328
  met3            171803        122159           71.10%             9 /  2 / 14154
  met4            106710         63272           59.29%             2 / 14 / 16961
  Total           581627        538655           92.61%            31 / 63 / 169135

Overflow by area after 8 iterations (GCell tracks over capacity):

====================  =======  =======  =======  =======  ========
Area                  met1     met2     met3     met4     Total
====================  =======  =======  =======  =======  ========
over macros           13,448   21,677   1,935    2,712    39,772
spine                 163      2,688    83       1,301    4,235
east margin           0        2,748    0        1,135    3,883
write channel 3-4     526      382      491      48       1,447
write channel 2-3     394      400      474      52       1,320
west margin           1        579      5        351      936
read channels         3        294      9        46       352
north, south margins  4        52       9        14       79
====================  =======  =======  =======  =======  ========

Causes
------

The routes over the macros are not demand of their own. The macros block met1 to met4, and the router
lays wires across them only where the channels beside them are full. Two shortages feed them:

- Vertical tracks in the spine and the margins. At the middle of row 2, 865 vertical guides cross the
  core, of which 327 are in the spine and 210 in each margin, while the spine and the two margins hold
  about 500 usable met2 and met4 tracks between them. The red columns over the macros sit at the spine
  and the east margin.
- Horizontal tracks in the 38 um write channels. Both overflow on met1 and met3 along their whole length,
  and the table macros' access and prefetch nets, the table write data and the east lanes' write data all
  run through them.

The channel mouths carry little overflow, so the 15 um soft blockages work. Pin access at the macro edges
is not the cause either: the read channels, which hold the dout1 pins of eight macros, stay under
capacity.

Placement makes the vertical shortage worse. The spine is filled to 55 to 70% over its whole length, and
the placer pushed what did not fit into the margins and read channels. The engines of lanes 2 and 4 ended
in the west margin and that of lane 0 in read channel 1-2, so their read addresses cross 600 um of macro
row to reach the read port, which faces the spine (188 engine nets cross the west column in read channel
1-2). The 576 weight register cells sit in the spine as well, between their lanes and the register read
mux.

Global placement's routability mode does not help on this block. Its estimate counts the tiles over the
macros as overflowed (60,999 tiles, 75.5%), so every inflation round made the overflow worse and the
placer reverted to its snapshot. The met4 straps (1.6 um every 27.14 um) take about 9% of met4 in the
spine, which is not the main cost.

Open
----

- The fix (wider spine, east margin and write channels, lower density, routability mode off) is in
  ``2026-12-24-wide-spine.rst``.
