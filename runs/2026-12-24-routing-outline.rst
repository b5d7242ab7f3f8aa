Outline for routing
===================

The committed flow now builds the outline of ``2026-12-24-wide-spine.rst`` with the south margin repair
of ``flow/setup.tcl``. ``make place`` was run from the committed files and the floorplan check passes.

=====================  ==========  ==========
Width (um)             Before      Now
=====================  ==========  ==========
spine                  100         170
east margin            60          90
west margin            60          60
read channels          80          80.26
write channels         38          66.46
north, south margins   30          30 (30.7 and 35.7 after the grid)
=====================  ==========  ==========

A channel plus a macro height is now a whole number of 6.9 um steps, so each row keeps its top edge
0.8 um above a grid line without eating into the margins. The core is 1,686.36 x 2,442.56 um (height over
width 1.45) and the die 1,705.68 x 2,464.32 um. Placement runs at ``PLACE_DENSITY`` 0.50 with
``GPL_ROUTABILITY_DRIVEN`` = 0. The cells fill 25.3% of the free core, so the floorplan check now accepts
20% to 50%.

.. image:: 2026-12-24-routing-outline.png

Results
-------

Global routing with the flow's layer adjustments and 20 rip-up iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            205380        111351           54.22%            10 /  2 / 11031
  met2            211440        156562           74.05%             1 / 18 / 15819
  met3            234500         97781           41.70%             7 /  1 / 2497
  met4            145842         67738           46.45%             1 / 11 / 2045
  Total           797162        433432           54.37%            19 / 32 / 31392

==========================  ==================  ==================
Figure                      First placement     Now
==========================  ==================  ==================
core (um)                   1,586.54 x 2,380    1,686.36 x 2,442.56
core area                   3.776 mm2           4.119 mm2
utilization                 35.3%               25.3%
overflow, 20 iterations     169,135             31,392
global route wirelength     4.85 m              3.91 m
setup at ss (func.sdc)      +0.578 ns           +0.939 ns
hold at ss                  +0.236 ns           +0.295 ns
==========================  ==================  ==================

The worst setup path is still the register read (``regs.response_read_data[3]``, +0.94 ns).

Global routing does not converge yet. The margins, the read channels and the ends of the spine have room,
and the overflow is concentrated around the middle of the core, over the east table and the east ends of
rows 2 and 4 (27,172 over macros, 1,969 in the spine, 1,393 in the write channels). This is where the
register file, the table access, the sequencer, the adder tree and the weights meet, and the only
horizontal paths between the spine and the east margin there are the two write channels. A wider outline
did not help (``2026-12-24-wider-channels.rst``), nor did moving the east pins
(``2026-12-24-east-pins.rst``). Lowering the layer adjustments to 0.30, 0.20, 0.05 and 0.05 on the same
placement halved the overflow to 14,777 but did not converge either, so the adjustments are not the
limit.

The remaining overflow has to be removed by taking wires out of the middle of the core, which means
changes to the RTL: the tables read back through their prefetch port instead of dout0, the previous
samples held in each lane instead of the capture block, and the weights stored in their lanes.

Not run
-------

- Clock tree synthesis and the flow's global route, since global routing does not converge. Hold at ff
  has therefore not been read.
- ``make ci-place`` was not repeated separately. Its check is the same script as the one ``make place``
  ran.
