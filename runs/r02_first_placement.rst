==================================
r02: first placement at 137 MHz
==================================

The full design at four pixels a cycle, placed on the floorplan computed from
r01: macros in two flush columns, channels A and B open at both ends, pins
from the pin-order file, the Metal5 and TopMetal1 grid, scan flops swapped in
and stitched into nine chains, then global and detailed placement. Timing is
at the slow corner with 5% derates, 0.22 ns setup uncertainty and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2470.08 x 1546.02 um
   * - Placed cells
     - 76,781 (31,000 estimated)
   * - Utilization
     - 58.05% (52% at the floorplan)
   * - Setup WNS, TNS
     - -0.098 ns, -0.512 ns
   * - Slack into ``index_alpha``, ``index_beta``
     - 2.976 ns (at least 2.5 required)

The worst paths are in the inverse transform's row and column passes, which
synthesis already reported at -1.27 ns before placement buffering and sizing.
WNS is inside the 5% of the period (0.37 ns) that the first placement must
reach, so no RTL change was made for it. The transform passes are the first
place to add a stage if the clock tree and routing take the margin.

Not run here: clock tree, hold, routing and sign-off timing. Figures from
``make place`` at commit 4bea27b.
