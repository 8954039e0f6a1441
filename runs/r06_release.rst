======================================================
r06: release run, both revisions from a clean checkout
======================================================

One ``make signoff`` on a clean checkout of commit 4f56755, with an empty
build folder, then ``make release`` on the layouts that it built. The RTL,
flow and ECO scripts are those of r04 and r05. What changed since is the
locked limits, which now hold the frozen outline as a goal on the die area,
and the sign-off targets of the Makefile.

* ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both revisions to GDS, ran
  the two whole sign-off runs side by side at seven threads each, renewed
  ``runs/signoff.csv``, then ran the own checks and the ECO's equivalence
  proof, and compared the checksums of every database, netlist, DEF and GDS
  with those taken after the build.
* ``make release`` ran both revisions again at the release bars, which
  compare every figure with the record and leave out the kit's extra DRC
  rules at this size. The base revision's run started while the recording
  runs were still in DRC and the ECO revision's after they ended, to keep
  within the machine's memory (``SIGNOFF_RUNS`` named one run each time).

Attempts
========

Three starts were stopped before the run. Two of them changed the Makefile:

* ``--release --record`` in one run stops at once (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``).
  The record now comes from a plain run and the release bars from
  ``make release``.
* Under ``make -j 2`` the second sign-off run never started, because the
  sign-off command's own builds took the jobserver's free slot. The two runs
  are now background jobs, each in a make of its own and with its own log.

The third ran in a checkout without the locked limits beside it, where the
lock check has nothing to compare (N/A). It was stopped and the run started
again in a checkout that has them, so that the lock check compared.

The first build from an empty folder and the one of the run gave the same
databases, netlists and DEFs, byte for byte. The two GDS files have
different checksums and were not compared further.

Build
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan to detailed placement
     - 1 min 21 s
   * - Clock tree, global and detailed route, antennas, fill, last repairs
     - 3 min 0 s
   * - GDS merge, base
     - about 20 s
   * - ECO revision: synthesis, patch, GDS merge
     - about 1 min 45 s
   * - Both sign-off runs, side by side at seven threads
     - 2 h 18 min (DRC with the extra rules is the last to end)
   * - Own checks of both revisions, ECO equivalence proof
     - 3 min
   * - Whole ``make signoff``
     - 2 h 28 min

The global router ended on 25 tracks of overflow on 19 gcell edges, and the
stage's repair and incremental reroute left 25 tracks on 23 edges. Every such
edge has free tracks, and detailed routing ended with no violation, as in
r04. The last flow stage reported +0.222 ns of setup at slow, +0.073 ns of
hold at fast and 3.420 ns into the threshold index registers; the ECO stage
reported 0.271 ns there with the add and clip in place.

Sign-off
========

Both recording runs gave SIGNOFF PASS. Their figures equal those of r04 and
r05 to the last digit, so the renewed ``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       9 of 9 items passed, 1050 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals include the frozen outline (3,787,565 um2 against 3,787,500 to
3,787,600) in both revisions. The lock check compared the project's copy of
the limits with the locked one and passed.

Both release runs gave SIGNOFF PASS. They compared every recorded figure
with ``runs/signoff.csv`` (17 in the base and 18 in the ECO revision, all
within 2%) and left out the kit's extra DRC rules, as a release of over
10,000 cells does. They reported nothing that the recording runs had not:
their items, notes and figures are the same, but for the record and that
note.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2064 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults

The base release run took 35 minutes and the ECO revision's 33, and the
checksums of the build were unchanged after each.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 and r05
     - r06 base
     - r06 ECO
   * - Setup slack, func, slow (ns)
     - +0.170, +0.172
     - +0.170
     - +0.172
   * - Hold slack, worst corner (ns)
     - +0.070, +0.070
     - +0.070 (func, fast)
     - +0.070 (func, fast)
   * - Setup and hold slack, scan, worst corner (ns)
     - 
     - +6.543, +0.070
     - +6.543, +0.070
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.13%
     - 0.22%, 0.13%
     - 0.22%, 0.13%
   * - Power, workload run, typical corner (mW)
     - 87.3, 87.3
     - 87.3
     - 87.3
   * - Cells, utilization
     - 81,092 and 81,211
     - 81,092, 59.77%
     - 81,211, 59.82%
   * - Cells added or moved by the ECO (limit 250)
     - 142 added, 0 moved
     -
     - 142 added, 0 moved
   * - DRC markers, main and extra rules
     - 0, 0
     - 0
     - 0
   * - Bench figures (cycles a macroblock)
     - 309, 385
     - 309, 385
     - 309, 385
   * - Mutants caught, all and control
     - 
     - 93.3%, 90%
     - 93.3%, 90%

The own checks passed on both revisions: the intra turnaround in both
simulators (3 cycles, limit 5), the four-state reset check on the RTL and the
synthesized netlist (0 unknowns), and the scan shift through all nine chains
with the capture check (11,651 scan flops, longest chain 1,441; in the ECO
revision 11,661 and 1,450). The equivalence proof of the ECO layout against
the changed RTL passed in 48 s. The checksums were unchanged at the end.

Packages
========

The hand-off packages of both revisions were written from r06's databases at
the release commit, 798305b, on a clean checkout
(``make views RUN=r06`` and ``make eco-views RUN=r06``). Between the run's
commit and the release only the package scripts, the picture, the pending
rows and the documents changed, and no stage of the flow ran again: the
checksums of every database, netlist, DEF and GDS were still those taken
after the build. Each package holds 21 files (about 760 MB) and was read back
in full.

.. code-block:: text

   # mbrec hand-off views, base revision
   # run r06
   # commit 798305bdf30c098879c8c3a90749d7989cd60f6c
   view check: every part passed
   views exit 0 after 205 s
   # mbrec hand-off views, eco revision
   view check: every part passed
   eco-views exit 0 after 220 s
   checksums unchanged

The package's own timing reports, from the flow's extraction, read:

.. code-block:: text

   check    mode   corner     worst slack (ns)     TNS (ns)  failing endpoints
   setup    func   slow                  0.222        0.000                  0
   hold     func   fast                  0.061        0.000                  0
   setup    scan   slow                  6.496        0.000                  0
   hold     scan   fast                  0.061        0.000                  0

These differ from sign-off's +0.170 and +0.070 ns, because sign-off extracts
the layout itself. The read-back was seen to fail on a copy of the base
package without ``mbrec_fast.lib``:

.. code-block:: text

   CHECK view_abstract_fast FAIL (missing file)
   CHECK view_package FAIL (1 faults)
   view check failed in: abstract_fast package

Not checked
===========

* DRC did not check density, and the SRAM macros are black boxes to DRC and
  LVS.
* Equivalence and the RTL comparison hold ``scan_en`` at 0. The RTL
  comparison rests on random simulation for 61 of 38,003 compare points in
  the base and 62 of 38,033 in the ECO revision.
* Four mutants survive in both revisions. Applied by hand, three leave every
  port transfer the same in every cycle, and the fourth moves only the cycles
  in which parameter words are taken, which the interface leaves free (bench
  notes, section on surviving mutants).
* The intra turnaround ran on the base RTL only, since the ECO does not touch
  intra prediction.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
