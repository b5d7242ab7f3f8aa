Pattern and psum registers at their pins
========================================

The first stage of the pattern bus must sit at the north end of its margin and the second at the south
end, and the psum registers at the ends of the spine. The first try put each group into an inclusive placement
region (``odb::dbRegion``) before global placement. On the bring-up netlist with the real ports the placer
then diverged::

  [INFO GPL-0015] Region area:                  5009.400 um^2
  [INFO GPL-0017] Fixed instances area:        15194.573 um^2
  [INFO GPL-0019] Utilization:                   -17.737 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

The placer counts fixed area outside the region box into the region, and the negative utilization broke
its density model. ``flow/registers.tcl`` now finds the 256 pattern and 50 psum registers from their ports,
places them in rows at the pins, stepping over the taps, and holds them FIRM through global placement.
``flow/placement.tcl`` releases them afterwards, so repair and detailed placement may still move them.

============================  =================  =============================
Run                           Regions            Placed registers
============================  =================  =============================
global placement              diverged           completed in 344 s
registers at their pins       (none)             all 306 in their boxes
============================  =================  =============================
