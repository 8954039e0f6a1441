====================================================
r07: every shape inside the outline, judged at route
====================================================

Release 1.0 put supply geometry outside the block's outline. The die was the
core, so the Metal1 rails of the first and last rows were centred on the
south and north edges, and the via stacks on them carried the TopMetal1
stripes half a pad beyond: from y = -0.63 um to 1539.09 um against a die of
0 to 1538.46 um. The abstract's supply pins and obstructions followed. We
moved the core, rows and macros inside the frozen die and added an own check
that every shape of the GDS, the DEF and the abstract lies inside it.

The outline check on release 1.0
================================

The new check (``make outline-shapes``, part of ``make tests``) ran on a
clean rebuild of commit 8adb64a, the layout of release 1.0, and failed as it
should:

.. code-block:: text

   FIGURE outline_def_shapes 3169102
   FIGURE outline_def_outside 1017
   FIGURE outline_def_reach_um 0.630
   FIGURE outline_lef_shapes 716
   FIGURE outline_lef_outside 34
   FIGURE outline_lef_reach_um 0.630
   CHECK outline_shapes FAIL (1017 of 3169102 DEF shapes outside the die; 34 of 716 LEF shapes outside the die)
   outline DEF: 36 outside on TopMetal1, net VDD, reach ... north 0.630 um, e.g. (2393.900 0.000 2396.100 1539.090)
   outline DEF: 22 outside on TopMetal1, net VSS, reach ... south 0.630 um, e.g. (1600.100 -0.630 1602.300 1538.460)
   outline DEF: 19 outside on Metal1, net VDD, reach ... north 0.220 um, e.g. (0.000 1538.240 2461.920 1538.680)
   outline DEF: 12 outside on Metal1, net VSS, reach ... south 0.220 um, e.g. (794.880 -0.220 1667.040 0.220)
   outline LEF: 1 outside on Metal1, obstruction, reach ... south 0.630 ... north 0.630 um (likewise Metal2 to Metal5)

   FIGURE outline_gds_shapes 63754105
   FIGURE outline_gds_outside 16094
   FIGURE outline_gds_reach_um 0.630
   CHECK outline_shapes FAIL (16094 of 63754105 GDS shapes outside the die)
   outline GDS: 490 outside on NWell.drawing 31/0, cell sg13g2_buf_1, reach west 0.240 south 0.000 east 0.000 north 0.390 um
   outline GDS: 450 outside on pSD.drawing 14/0, cell sg13g2_fill_8, reach west 0.070 south 0.180 east 0.070 north 0.000 um

The GDS part also found what the DEF can't show: the standard cells of the
edge rows and columns overhang their own outlines, NWell by up to 0.39 um and
pSD by 0.18 um, so with the core on the die they crossed all four edges. The
check was also seen to fail on a missing file, an empty file, an unreadable
DEF, LEF and GDS, files with no shapes, an abstract whose SIZE is not the
die, and a GDS with one shape 1 nm outside.

On the kept layout below, the same check passed for both revisions: 0 of
3,174,022 DEF shapes, 0 of 716 abstract shapes and 0 of 63,601,400 GDS
shapes outside the die in the base revision, and 0 of 3,184,418, 716 and
63,617,352 in the ECO revision.

Inset
=====

Every trial below started from the same synthesis at eight threads and ran
to the routed database. Release 1.0 is the first row. Slack is the flow's at
the slow corner (setup) and the fast corner (hold), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Case
     - Overflow at global route
     - Setup at global route (ns)
     - Setup, routed (ns)
     - Hold, routed (ns)
     - Threshold index (ns)
   * - Release 1.0, core on the die
     - 25 tracks, 19 edges
     - +0.617
     - +0.222
     - +0.073
     - 3.420
   * - 1 row, 4 sites
     - 80 tracks, 64 edges
     - +0.615
     - +0.119
     - +0.056
     - 3.230
   * - 1 row, 15 sites
     - 33 tracks, 29 edges
     - +0.667
     - +0.058
     - +0.067
     - 3.230
   * - 2 rows, 15 sites
     - 47 tracks, 36 edges
     - +0.641
     - not routed
     -
     -
   * - 1 row, 15 sites, margin blocked beside both macro columns and along the south edge
     - 12 tracks, 12 edges
     - +0.594
     - +0.073
     - +0.042
     - 3.301
   * - 1 row, 15 sites, margin blocked beside each macro and along the south edge, routed repair to 0.15 ns
     - 26 tracks, 21 edges
     - +0.519
     - +0.201
     - +0.069
     - 3.071
   * - 1 row, 15 sites, margin blocked beside each macro, routed repair to 0.15 ns (kept)
     - 25 tracks, 20 edges
     - +0.554
     - +0.149
     - +0.068
     - 3.133

* One row is the smallest inset that clears the 0.63 um reach and TopMetal1's
  1.64 um spacing north and south (specification, section Floorplan). Two
  rows only raised the overflow.
* At 4 sites the inner edges of the macro columns fell 1.6 um (west) and
  2.1 um (east) into a global routing cell, so the cells along the spine's
  east edge, beside the east column's pin edges, lost nearly a third of
  their capacity. The overflow there tripled. At 15 sites,
  one routing cell of 7.2 um, both edges stand where they stood in release
  1.0 relative to the router's grid.
* With the margin open, the router ran wires up the east margin past the
  macros, and six of the overflowing edges lay there. Blocking it beside the
  macros took them away. Blocking it beside whole columns also capped the
  ends of channels A and B, which the plan keeps open, so the blockage
  stands beside each macro only.
* Blocking the south margin cut the Metal1 rail of the spine's lowest row
  from its via stacks: the floorplan check failed with PSM-0069 (unconnected
  VSS rail from x = 963.8 um on). The rail's lower half and its via pads lie
  in that strip, so the south margin stays open.
* Routed setup scatters by about 0.15 ns between placements that differ this
  little. Two layouts ended near +0.06 ns in the flow, which sign-off reads
  about 0.05 ns lower (r06: +0.222 in the flow, +0.170 at sign-off). The
  routed repair stage now takes setup to 0.15 ns, and the kept layout ended
  at +0.149 ns.

Pins and supply stripes
=======================

With the core inset, the west pins, whose span starts at the top of R1's
halo, move north by 0.42 to 3.36 um (90 pins), and the TopMetal1 stripes,
whose offset counts from the core, move 7.2 um east. The north pins keep
their places. Two more trials kept them where release 1.0 had them, on the
kept inset and margin blockage:

.. list-table::
   :header-rows: 1

   * - Case
     - Overflow at global route
     - Setup, routed (ns)
     - Hold, routed (ns)
     - ECO revision, index slack (ns)
   * - Pins and stripes as in release 1.0
     - 48 tracks, 43 edges
     - +0.156
     - +0.081
     - not run
   * - Pins as in release 1.0, stripes with the core
     - 9 tracks, 9 edges
     - +0.195
     - +0.062
     - -0.473
   * - Pins and stripes with the core (kept)
     - 25 tracks, 20 edges
     - +0.149
     - +0.068
     - +0.199

With the stripes at their old places, the stripe at x = 1676.8 um stands
6.6 um inside channel B's east part, and its via stacks on the channel's
rows took horizontal tracks at the channel's west mouth, where most of the
overflow lay. With the pins frozen and the stripes moved, the ECO's patch
ended with slews up to 0.66 ns on its own nets, and repair could not close
the index path. We kept the layout whose ECO closes, and the integration
notes list the moves.

ECO revision
============

On the kept base, the ECO script as it stood added the same 103 cells and
10 flops as in r05, but the path into ``index_beta[2]`` missed setup by
0.121 ns. The base keeps 3.133 ns there (r06: 3.420), and the patch's small
cells at the end of the path took 3.25 ns:

.. code-block:: text

   u_dbk.thr_sent[0]$_DFFE_PN0P_/Q         0.42    2.51
   rebuffer6369/X (sg13g2_buf_2)  0.18 pF   0.54    3.87
   u_threshold.eco_518 ... eco_562         3.57    8.82
   slack (VIOLATED)                               -0.12

The patch's repair took only slew and load. It now repairs setup as well,
still on the patch alone with every base cell and net held: setup +0.161 ns,
threshold index +0.199 ns, with 34 repair buffers (r05: 32).

Not done
========

* The 2-row trial was judged at global route and not routed, and the ECO
  revision was not built on the trial with pins and stripes as in release
  1.0.
* Why the ECO's patch on the trial with frozen pins placed its cells so far
  apart was not looked into.
* The trials' figures are the flow's. Sign-off figures for the kept layout
  are in r08.
