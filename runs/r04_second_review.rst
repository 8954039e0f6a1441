=============================================
r04: second-review fixes, new layout, sign-off
=============================================

Two RTL changes from the second design review, taken from synthesis to GDS
with the flow unchanged, and then through the whole sign-off in both modes.
RTL and flow of commit 834acb4.

* The reset synchronizers are bypassed by the new static ``scan_mode`` input
  instead of ``scan_en`` (DR-13), so a capture edge no longer resets the
  domain when a pattern puts 0 into a synchronizer.
* Reference requests wait until the windows are released (DR-11), so every
  answer is taken without waiting on the pixel output.

Synthesis and placement
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Cells synthesized
     - 66,660
     - 66,820
   * - Flops
     - 11,651
     - 11,651
   * - Setup WNS after detailed placement (ns)
     - -0.098 (r02)
     - +0.404
   * - Slack into the threshold index registers, placed (ns)
     - 2.976
     - 3.085
   * - Cells placed, utilization
     - 76,781
     - 76,627, 58.2%

Clock tree
==========

Measured by ``make clocks`` on the routed database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean (ns)
     - Skew (ns)
     - Macro offset (ns)
     - ``ring_clk`` insertion, skew (ns)
   * - slow
     - 2.144
     - 0.277
     - -0.36 to -0.59
     - 0.497, 0.008
   * - fast
     - 0.943
     - 0.166
     - -0.10 to -0.27
     - 0.225, 0.007

``u_win1`` has the smallest offset (-0.36 ns at slow), and its read paths
still pass. Seventeen clock leaves lie within 60 um of the threshold fence,
with 52 free fanout slots among them (12 required).

Global routing
==============

The overflow fell from 51 tracks on 41 gcell edges (r03) to 25 tracks on 19
edges, and every one of them has free tracks beyond the capacity held back.
They lie on the spine's east edge beside the pin edges of ``u_line_y1``,
``u_line_y0`` and ``u_win1``. The nets there are mostly the read data of
``u_work`` and ``u_line_y0`` running north and south from their capture
registers, plus local nets, and 21 of the 25 tracks are on Metal2.

.. code-block:: text

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
   Metal2  Max V 3, total 21

Three changes were tried at global route on copies of this build, each
against the cause above:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks, edges)
     - Setup at global route (ns)
     - Kept
   * - none (committed settings)
     - 25, 19
     - +0.617
     - yes
   * - Metal2 reserve 0.5 to 0.15 inside the macro halos only
     - 44, 25
     - +0.614
     - no: the region setting is applied on top of the layer's, so the halos
       lost capacity
   * - Metal2 reserve 0.4, Metal4 0.1 everywhere
     - 3, 3
     - +0.371
     - no: setup fell to +0.067 ns in the flow and -0.028 ns at sign-off
       (``u_dbk.u_line_y1.rdata[39]`` to ``u_dbk.operand[2][39]``)
   * - the above, plus 30% placement density in a 60 x 80 um area of the
       spine at each east pin edge
     - 7, 6
     - +0.262
     - no

The overflow therefore stays in ``signoff/pending`` with its figure.
Detailed routing cleared it with no violation, as in r03.

Routing and finish
==================

Detailed routing and antenna repair ended with no router violation and no
antenna violation. The ECO stage found +0.222 ns of setup and +0.073 ns of
hold after extraction, with no slew, load or fanout violation, and only put a
port buffer in front of the three loads of the new ``scan_mode``.

A second build from an empty folder (synthesis included) gave the same
netlist, routed database and DEF, byte for byte, and a GDS that differs only
in the date records of its library and cells.

Sign-off
========

The whole sign-off ran once on this layout with the tree unchanged
(``signoff run signoff/mbrec.toml -D build=build/r04 -j 8 --record``, 108
minutes), and gave SIGNOFF PASS. It wrote the figures of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  slack        39 of 39 items passed, 379 s
   PASS  exceptions   3 of 3 items passed, 712 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  routing      6 of 6 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 6447 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Setup slack, func, slow (ns)
     - +0.093
     - +0.170
   * - Hold slack, worst corner (ns)
     - +0.059
     - +0.070 (func, fast)
   * - Clock skew, ``clk`` (ns)
     - 0.268
     - 0.278
   * - Static IR drop, VDD and VSS
     - 0.10%
     - 0.22%, 0.13%
   * - Power, workload run, typical corner (mW)
     - 88.1
     - 87.3
   * - Signal wire (m)
     - 5.02
     - 4.89
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - Cells, utilization
     - 81,518, 59.95%
     - 81,092, 59.77%
   * - Bench figures (cycles a macroblock)
     - 301, 354
     - 309, 385

DRC did not check density, and the SRAM macros are black boxes to DRC and
LVS. Equivalence and the RTL comparison hold ``scan_en`` at 0, and 61 of
38,003 compare points of the RTL comparison rest on random simulation. The
own checks passed on this layout: scan shift through all nine chains and the
capture check, the four-state reset check on RTL and netlist (0 unknowns),
and the intra turnaround (3 cycles). CI (``make ci``) passed on a clean
checkout of commit 834acb4 with an empty home folder, in 7 minutes 23
seconds.
