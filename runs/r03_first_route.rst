===================================
r03: first routed layout and GDS
===================================

The placement of r02, taken through the clock tree, global and detailed
routing, antenna repair, fill, a scripted ECO round and the GDS merge, and
then through the whole sign-off in both modes. RTL of commit 10cf3f1, flow of
commit ecd3885.

Clock tree
==========

The tree puts the macros' clock pins on an earlier branch. Measured by
``make clocks`` on the routed database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` sinks
     - Insertion, mean (ns)
     - Skew (ns)
     - Macro offset (ns)
     - ``ring_clk`` insertion, skew (ns)
   * - slow
     - 11,526
     - 2.642
     - 0.107
     - -0.47 to -0.55
     - 0.496, 0.004
   * - fast
     - 11,526
     - 1.258
     - 0.126
     - -0.17 to -0.29
     - 0.220, 0.006

Fourteen clock leaves lie within 60 um of the threshold fence, with 28 free
fanout slots among them (12 required).

Routing
=======

Global routing ended with an overflow of 51 tracks on 41 gcell edges, all at
the west edge of the east macro column between y = 115 and 200 um, where the
read data of ``u_line_y1``, ``u_line_y2``, ``u_line_c0`` and ``u_work``
meets at the mouth of channel B (90% of its tracks in use there, against
43 to 59% at the other mouths). Detailed routing cleared it with no
violation, so the run went on, but the rule of no overflow before detailed
routing is not met. The next floorplan should widen that mouth or keep cells
out of the last 20 um in front of the east column.

.. code-block:: text

   [INFO GRT-9038] Overflow: 51 tracks on 41 gcell edges, 0 edges short of tracks.
   channel cut            x (um)  Metal1  Metal3  Metal5  tracks   usage
   B east mouth           1677.4      49     225     205     476     90%

The ECO stage found setup at -0.102 ns after extraction and resized three
cells, which brought it to +0.059 ns.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup slack, func, slow (ns)
     - 0.059
     - 0.093
   * - Hold slack, worst corner (ns)
     - 0.065
     - 0.059
   * - Cells, utilization
     - 81,518, 59.95%
     - 81,518, 59.95%
   * - Router violations
     - 0
     - 0
   * - Slack into the threshold index (ns)
     - 3.421
     -

Lock, design, size, bench, structure, placement, grid, antenna, coverage,
crossings, macros, equiv, electrical, parasitics, slack, corners, power,
clocks, sdc, gatesim, rtl, routing, LVS, IR drop and mutants passed. The
exceptions check failed on line numbers, because the SDC was edited while the
run read it, and passed in a separate run of that check (all 10 exceptions
with reasons and matching paths) once the file was unchanged. DRC with the
kit's main and extra rules passed with no marker, after 107 minutes; it did
not check density. The run's verdict was therefore SIGNOFF FAIL on
exceptions alone, and a whole run on an unchanged tree is still owed.

.. code-block:: text

   FAIL  exceptions   1 of 3 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 6435 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mbrec (not signed off): 29 passed; failed: exceptions

The sign-off run with ``--record`` on the same layout, every check but DRC,
mutants and the record itself (``signoff run ... --only ... --record``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  bench        14 of 14 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  crossings    7 of 7 items passed, 181 s
   PASS  placement    3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   19 of 19 items passed, 426 s
   PASS  slack        39 of 39 items passed, 430 s
   PASS  corners      12 of 12 items passed, 430 s
   PASS  macros       11 of 11 items passed, 516 s
   PASS  exceptions   3 of 3 items passed, 788 s
   PASS  clocks       16 of 16 items passed, 789 s
   PASS  constrained  19 of 19 items passed, 789 s
   PASS  sdc          21 of 21 items passed, 790 s
   PASS  power        4 of 4 items passed, 1001 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  gatesim      20 of 20 items passed, 1138 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1317 s
   PASS  rtl          7 of 7 items passed, 1354 s
   PASS  goals        2 of 2 items passed, 0 s

Its figures are in ``runs/signoff.csv``: 88.1 mW on the workload run at the
typical corner, 5.02 m of signal wire, 66,660 cells synthesized.
