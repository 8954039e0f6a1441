=========================================
r01: first synthesis and the lane count
=========================================

The first synthesis of the complete RTL, at both lane counts, to set
``PIXELS_PER_CYCLE`` and the outline. Slow corner, clock 7.299 ns, every
register kept under its own name, 140 instantiated clock gates kept.

.. list-table::
   :header-rows: 1

   * - ``PIXELS_PER_CYCLE``
     - Cells
     - Logic cells (no buffers, ties)
     - Flops
     - Cell area (mm2)
   * - 8
     - 67,907
     - 63,591
     - 11,611
     - 1.089
   * - 4
     - 66,808
     - 62,582
     - 11,651
     - 1.081

We set ``PIXELS_PER_CYCLE`` to 4, the count nearer the 31,000 estimate. The
lane count moves the size by less than 2%, because interpolation keeps four
filter lanes per list and deblocking two lanes at either setting, and the
inverse transform's stores do not depend on it.

Both counts are about 2.2 times the estimate. Flops are 11,600 of the cells
and half of the cell area. Unit syntheses put the inverse transform at about
13,000 cells (2,400 flops), interpolation at 13,000, deblocking at 15,600,
intra at 8,500 and reference fetch at 6,600. The locked cell figure of 62,000
bounds synthesis at 93,000 logic cells, so the size check is not at risk, but
the floorplan grows with the area: the outline computed from this synthesis is
2470 x 1546 um against the plan's 2030 x 1270 um.

The estimate is missed and stays listed. Candidates, none tried yet: gated
enables in place of the hold multiplexers (12,000 ``a22oi`` cells), a half-rate
row pass in the transform, and fewer pipeline copies in deblocking.

Figures from ``make synth`` at commit 4bea27b (``PARAMETERS`` set for the
8-lane row).
