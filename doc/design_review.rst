=============
Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show. The plan was fixed as below, and
each finding names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The left-edge filter of macroblock n rewrites columns 14 and 15 of n-1
       in all 16 rows and reads column 13, but n-1 had already been written
       out and its rows 13 to 15 stored in the line buffers. Holding n-1 back
       instead needs 96 of the 64 words of ``u_work`` and deadlocks.
     - high
     - n-1 finishes its own edges before n is reconstructed, n's left edge is
       filtered block by block during reconstruction, and n-1's rows leave
       ``u_work`` only when final. Peak occupancy is 56 words.
     - bench run ``test=deblock`` (bS 1 and 2 on every left edge, compared
       with the model); the occupancy assertions in ``mbrec_dbk``, which every
       bench run carries
   * - DR-2
     - At a bS 2 top edge the chroma filter tests abs(p2 - p0) < beta, so it
       needs chroma row 5 of the macroblock row above, which none of the five
       line macros holds.
     - high
     - Cb row 5 in words 128 to 247 of ``u_win0`` and Cr row 5 in the same
       words of ``u_win1``.
     - bench run ``test=deblock`` (intra pictures whose row 5 decides the
       chroma filter)
   * - DR-3
     - The window fill was counted at one beat a cycle, but a luma beat is two
       64-bit writes into one single-port macro. Bi-predicted 8x8 fill takes
       256 cycles, and the loop 416.
     - medium
     - Budget restated at 416 at either lane count, requests issued ahead of
       the windows' release (withdrawn by DR-11), a fill buffer per direction
       if the margin is short.
     - bench run ``test=bipred8``, ``FIGURE bipred8_mb_cycles`` at most 480,
       at ``PIXELS_PER_CYCLE`` 8 and 4
   * - DR-4
     - 137 MHz over 8,160 macroblocks at 30 frames/s is 559.6 cycles, so a
       run printing 560 would pass the goal and miss the frame rate.
     - medium
     - Goal set at 559, measured over whole pictures including the
       picture-end release.
     - bench run ``test=workload``, ``FIGURE mb_cycles`` at most 559
   * - DR-5
     - Picture k+1's first parameter word is accepted while picture k's last
       macroblocks are still in the pipeline, so per-picture offsets loaded
       then would filter them wrongly. The offsets' only source is the
       parameter input, 1.1 mm away.
     - high
     - A picture's first word is held until deblocking has finished the
       previous picture. Density reserve at the parameter input and along the
       spine, and about 30 repeaters counted in the change's 250 cells.
     - the picture-hold assertion in the bench; in the ECO revision the bench
       run ``offsets``, whose offsets change at every picture, compared with
       the model (run r05); the patch took 29 repair buffers on its long nets
   * - DR-6
     - The ring node cannot refuse a word, but a four-phase crossing makes it
       wait: a second write inside a transfer has nowhere to go, a core-only
       reset never acknowledges, and a word right after the ring reset is
       dropped.
     - high
     - Configuration registers in the ring domain, a held copy in the core
       through a toggle handshake that merges later writes, status returned
       the same way, and the quiet time after the ring reset stated.
     - bench runs ``test=ring``, ``test=core_reset``, ``test=ring_reset``
   * - DR-7
     - The change's 7-bit add and clip take about 2.1 ns at the slow corner,
       and would miss setup by about 1 ns with only a 1 ns reserve.
     - high
     - The threshold index is registered in its own stage, and the path into
       it keeps at least 2.5 ns of slack at the slow corner.
     - slack into ``index_alpha`` and ``index_beta``, reported in every
       placed and routed run record; in the ECO revision the add and clip
       took about 3.1 ns of the 3.42 ns that r04 left, and the index paths
       still meet setup (run r05)
   * - DR-8
     - The locked cell limit of 62,000 lets synthesis reach 93,000 cells,
       three times the 31,000 estimate.
     - medium
     - Not changed: the locked figure is a ceiling against gross errors. The
       cell count is recorded at the first synthesis and as placed, and
       ``PIXELS_PER_CYCLE`` is set to the value nearest 31,000.
     - the first synthesis record and every run record
   * - DR-9
     - ``u_work`` holds one macroblock (48 of 64 words), so reconstructing n
       while deblocking n-1 cannot happen, and the loop must count 48 output
       reads.
     - medium
     - Only the fetch of n+1 overlaps. Reconstruction and deblocking take
       turns on ``u_work``, and the budget counts output reads.
     - the throughput runs of DR-3 and DR-4 and the occupancy assertions of
       DR-1

Second review
=============

A second reading of the plan against the requirements gave five more cases.
Each was worked on the design as it stood, with the test or run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - ``rst_n`` alone is pulsed while the arbiter holds eight accepted
       requests. The unit forgets them, and since answers carry no tag, old
       beats would fill the next macroblock's windows and shift every later
       window. A bench arbiter reset together with the unit hides this.
     - high
     - Already in the interface: the arbiter sits on ``rst_n`` and drops the
       requests taken before a core reset. The rule now names the queued
       beats, and the integration notes repeat it. No RTL change.
     - bench run ``test=core_reset``, whose arbiter is not reset but drops
       its queue while ``rst_n`` is low, with two resets landing on eight
       open requests; the same run with an arbiter that keeps them fails
   * - DR-11
     - The next macroblock's requests went out while its windows still held
       the current one, so their beats waited with ``refrd_ready`` low until
       interpolation had read the windows. A frame store that finishes a read
       answer before it takes a pixel write then holds ``pix_ready`` low,
       ``u_work`` never drains, the windows are never read and the unit hangs.
     - high
     - Fixed in ``mbrec_fetch``: a macroblock's requests start only when the
       windows are released. The latency is now paid once a macroblock, and
       the bi-predicted 8x8 figure rose from 354 to 385 cycles.
     - bench run ``test=shared_store``, whose arbiter holds ``pix_ready`` low
       while an answer is in progress; it hangs on the earlier RTL
   * - DR-12
     - One index register ahead of both tables cannot hold separate alpha
       and beta indexes once the offsets differ (QP 30, offsets +5 and -5),
       and two registers in the RTL are equal with zero offsets, so synthesis
       may merge them. The ECO would need 16 flops instead of 10.
     - medium
     - Already handled: ``index_alpha`` and ``index_beta`` are separate
       registers, and synthesis keeps every register of the RTL. No change.
     - the floorplan check, which fails unless both registers have six
       flops in the placed design; their slack in every run record
   * - DR-13
     - The reset synchronizers were bypassed while ``scan_en`` was high. A
       pattern that loads 0 into a synchronizer's last stage has its whole
       domain reset when ``scan_en`` falls for capture, so the pattern is
       lost. Shift simulation and scan-mode timing keep ``scan_en`` high and
       miss it.
     - high
     - Fixed: a static ``scan_mode`` input, high through shift and capture,
       selects the port resets. Sign-off holds it low in ``func`` and high in
       ``scan``.
     - the scan check, which shifts zeros into every chain and requires the
       three reset nets to stay high through a capture edge; it fails on the
       netlist of the earlier layout
   * - DR-14
     - With toggles that idle at either level, ``ring_rst_n`` alone returns
       the request toggle to 0. After an odd number of transfers the core
       would see a change and copy the ring's reset values, against the rule
       that a ring reset leaves the core's copy in place.
     - high
     - Both halves of each handshake sit on the ring reset. The core half
       enters and leaves it at ``clk`` edges through its own synchronizer
       (``mbrec_clocked_reset_sync``), so the two toggles clear at one edge.
     - bench run ``test=ring_reset``: ring resets after an odd and an even
       number of copies and during a copy, each checked at the ports of the
       next pictures; the own check ``make ring-reset``, which simulates the
       ring unit with the ring reset reaching the two halves of a toggle
       pair a few hundred picoseconds apart, and a core reset clearing the
       status bits with a skew

Review of the outline inset
===========================

Release 1.0.1 moves the core, rows and macros inside the frozen die
(specification, section Floorplan). That section was reviewed the same way,
against the requirements, the plan, its floorplan note and the kit's LEFs,
before the release run. Eight cases were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The TopMetal1 stripes still end on the outline, so a neighbour's VSS
       stripe ending on the shared edge 1.0 um beside a VDD stripe breaks the
       1.64 um rule, and the plan's claim that the chip needs no margin of
       its own is false on TopMetal1.
     - medium
     - The stripes are the block's supply pins and end on the edge by
       design. The plan now limits the margin claim to every shape but the
       pins, and the integration notes ask the chip for its own TopMetal1
       spacing from the stripe ends.
     - the outline check of ``make tests`` (on the edge counts as inside)
   * - DR-16
     - The west pins and the TopMetal1 stripes are placed from the core and
       the macros, so the inset moves all 90 west pins (by up to 3.36 um) and
       every stripe (7.2 um), although the die is frozen.
     - medium
     - Kept, and listed in the integration notes. Pins and stripes held at
       release 1.0's places raised the global-route overflow to 48 tracks,
       and pins held alone left the ECO revision 0.473 ns short of setup.
     - run r07, trials with pins and stripes held
   * - DR-17
     - The threshold fence (7,360 um2, filled to 0.50) cannot take the ECO's
       ten flops and 80 gates under 0.60: at least 0.645.
     - medium
     - Not changed. The patch places what the fence cannot take next to it,
       and the ECO revision's timing and disturbance are what decide.
     - run r08, ECO revision: setup, index slack and cells added
   * - DR-18
     - TopMetal1 covers 5.8% of the block against the rule deck's minimum
       density of 25%, and no fill or fill keep-off is planned, so fill
       drawn up to the edge would undo the margin.
     - medium
     - Open. Sign-off's DRC does not check density, and the block has no
       metal fill. Listed in the README and the integration notes.
     - not covered
   * - DR-19
     - The 3.78 um shift is not a multiple of the 7.2 um routing cell, so the
       channels' edges fall at new places in their routing cells, the case
       that the plan blames for the overflow at 4 sites.
     - low
     - Measured: two rows raised the overflow, one row kept it at 25 tracks.
     - run r07, inset trials
   * - DR-20
     - Figures predating the inset: north band 694.6 um (now 687.0), spine
       873.0 um (858.6), pin pitches of an older outline, 66,660 cells in
       one document and 66,820 in another, utilization over the die or the
       core left unsaid.
     - low
     - Corrected in the floorplan note. The 52% sized the die; the core now
       holds 52.6%.
     - the floorplan note, section Outline and Pins
   * - DR-21
     - "Nothing reaches past the core edge" is false west and east: the
       cells' NWell overhangs by 0.39 um. The macros' Metal4 supply pins stop
       4.26 um short of their edges, so they do not reach the outline.
     - low
     - Wording corrected. The margins still hold: 7.2 - 0.39 = 6.81 um and
       3.78 - 0.39 = 3.39 um.
     - the outline check of ``make tests`` (GDS part)
   * - DR-22
     - The ECO's ten flops make chain 0 ten flops longer than the others,
       against the plan's balance within one flop.
     - low
     - Stated as an exception in the specification, section ECO revision.
     - the scan check of ``make eco-tests``

Review of release 1.1
=====================

Release 1.1 gates the clocks of the register banks that release 1.0.2 held
through multiplexers (specification, section Release 1.1 and clocking note,
section Clock gates). The change was reviewed the same way, by a reviewer
with no part in it who had the requirements and the plan. Two faults were
shown, neither of high severity.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The four-state reset check cannot see an unknown gate enable. A gated
       8-bit counter in ``u_seq`` whose enable comes from a register without
       reset makes its gate clock go from 0 to x at every edge, which
       simulation counts as a rising edge. The bank loads as if enabled, the
       outputs stay known and the check passes, while silicon loads or holds
       at random.
     - medium
     - After reset every gate's enable and ``scan_en`` must be known at
       each ``clk`` edge. The check watches every gate cell directly.
     - ``make xcheck``: 821 gates in both views with no unknown; fails on a
       planted enable from a flop without reset (tests, section Seen to
       fail)
   * - DR-24
     - The ECO's clock reserve cannot be met by gate leaves. About 70 flops
       on 9 leaves lie within 60 um of the threshold fence, mostly ``u_dbk``
       banks that the release gates, and a gate's enable is low when a
       picture's first word is accepted, so an offset flop on a gate leaf
       would never load.
     - medium
     - Only free pins on ungated leaves count, at least 12 within 60 um of
       the fence. Clock gates are kept out of that reach, and the floorplan
       check counts both.
     - ``make check-tree`` and ``make check-final`` (``eco.gates_clear``,
       ``eco.clock_slots``); fails on a layout with gates beside the fence
       (run record r10); the ECO revision's bench and sign-off

Review of release 1.1.1
=======================

Release 1.1.1 changes no function, port or cycle count. It closes what can be
closed of the sign-off RTL comparison's random points and of the mutants that
survived release 1.1 (specification, section Release 1.1.1). The plan for it
was reviewed the same way, and five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - A new bench run breaks the ECO revision. The sign-off bench takes at
       most twelve runs, the base has 11 and the ECO's bench patch adds
       ``offsets`` as the twelfth. One more base run gives the ECO revision
       13, and its design check fails. A run added after the last one also
       breaks the patch's context.
     - high
     - No run is added. New checks and stimulus join existing runs.
     - the ECO revision's bench on its patched sources (``make ci`` and the
       ECO's sign-off bench)
   * - DR-26
     - Most survivor tests cannot fail in the sign-off bench. It may not
       reach inside ``dut``, assertions in the RTL are left out of mutant
       runs, and the netlists are flat. Five of the six survivors change
       nothing at the ports, and some candidate rules (the deblocking width,
       line words written once for the line-write mutant) hold with the
       mutant in place.
     - high
     - A port rule for the queue room survivor (``param_ready`` acceptance)
       is checked by the bench in every run. An own check under tests/
       watches line words and the ring reset release inside the design, in
       the RTL and the netlist. The other three survivors stay listed with
       their trace.
     - the mutant check of both revisions; ``make internal-rules`` and
       ``make eco-internal-rules``, seen failing on both mutants
   * - DR-27
     - A synthesis setting that changes flop names renames
       ``u_threshold.index_valid``, the ECO's scan anchor, and the 24 base
       cells that the ECO's frozen exceptions name. The ECO stage then stops
       or its frozen check fails, about 2.5 hours into ``make signoff``.
     - medium
     - The ECO finds its anchor by register name, and the exceptions are
       renewed from the ECO stage's own list whenever the layout changes.
       ``make eco`` and the ECO's frozen check run before the whole sign-off.
     - ``make eco`` and the frozen check of the ECO configuration on the
       rebuilt base
   * - DR-28
     - Keeping the filter's boundary proves nothing more and costs timing.
       The comparison goes register to register, and ``u_filter`` takes a
       constant enable, so a kept boundary leaves about 340 idle
       multiplexers in the filter's paths.
     - medium
     - Not done. Each attempt is judged at synthesis by compare points on
       random runs, cells and setup.
     - the attempts table of the release 1.1.1 run record; the rtl and
       timing checks of both revisions
   * - DR-29
     - ``make gate-duty`` cannot hold gating coverage. It runs only the
       workload on the base RTL, passes a gate whose enable never falls,
       reads a bank loaded only in other runs as never opened, and is in
       neither CI nor ``make tests``.
     - medium
     - It runs every bench run of each revision, fails on a gate whose
       enable was not seen at both 1 and 0 after reset, and is part of
       ``make tests`` and ``make eco-tests``.
     - ``make gate-duty`` and ``make eco-gate-duty``, seen failing on an
       enable tied to 1

Review of release 1.1.2
=======================

Release 1.1.2 takes the deblocking clip table from the standard, samples a
picture's configuration from the copy that let its ``PIC`` word in, and puts
the core half of the ring handshakes into reset at ``clk`` edges, with a
status copy that is sent only when taken away from a core reset's assertion
(*mbrec port interface*, sections Picture hold, Configuration and status
crossing and Resets). The changed plan and interface were reviewed the same
way, and five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The core half's synchronizer has no clear, so it needs two ``clk``
       edges while ``ring_rst_n`` is low. At power-up with ``clk`` stopped
       and ``ring_clk`` running, the core half keeps its power-up state, the
       node captures a random status word, and the core later takes a copy
       that was never sent. A ring reset shorter than two ``clk`` periods
       (40 ns at 50 MHz) leaves the toggles out of step the same way.
     - high
     - The interface and the integration notes require ``clk`` to run while
       ``ring_rst_n`` is low, at power-up too, and ``ring_rst_n`` to stay
       low across at least two rising edges of ``clk``.
     - the bench, whose resets all keep ``clk`` running; ``make ring-reset``
       and ``make internal-rules``, which judge the entry at the second edge.
       A stopped ``clk`` is outside the stated conditions and is not run.
   * - DR-31
     - A copy sent just before a ring reset reaches the core after the node
       is reset. If the node's held copy returned to the reset values, the
       core would take them, or a mix of them and the copy.
     - medium
     - The node's held copy has no reset, which the interface states, so
       a copy in flight stays whole.
     - ``make ring-reset``: every in-flight copy taken whole or abandoned
   * - DR-32
     - "The reset state at the edge after the take" could be read as the
       synchronizer's output, which lags one edge. A mixed status copy taken
       as the core reset asserts is then sent, if ``core_running`` clears
       just after that edge.
     - low
     - The rule names the first stage's samples at the edges before and
       after the take, and relies on the core reset tree reaching every
       register within one ``clk`` period, which its recovery checks bound.
     - ``make ring-reset``, status trials with the count's bits clearing
       0.3 ns apart; the slack check of sign-off
   * - DR-33
     - At a 50 MHz ``clk`` the crossing bounds grow to 10, 15 and 15
       ``ring_clk`` cycles, over the stated 8, 14 and 10.
     - low
     - None. The plan states that the bounds hold at 137 MHz.
     - none
   * - DR-34
     - The standard's clip table changes base pixels at 27 of the 64
       indexes, so the signed-off layouts of release 1.1.1 no longer meet
       the plan, and the ECO's frozen references change with the rebuilt
       base.
     - low
     - Both revisions are rebuilt and signed off again, the ECO's
       exceptions renewed from the ECO stage's own list.
     - the release run of 1.1.2

Numbers recomputed by the reviewer and found to close: the ``STATUS`` bound
at 137 MHz, 9 ``clk`` and 6 ``ring_clk`` periods, 9.28 cycles against 10;
the configuration bound, 6.19 against 8; the copy after a core reset, 9.28
against 14; the ``refrd_ready`` low run of 3 cycles; the ring delay of
exactly two cycles; the picture hold with ``enable`` falling between the
decision and the transfer; the table widths (ALPHA 7 bits, BETA 5, C 4).

Review of release 1.1.3
=======================

Release 1.1.3 puts the ring node into the ring reset at ``ring_clk`` edges,
through an ``mbrec_clocked_reset_sync`` of its own, so that the node's held
configuration copy only loads from registers that are settled (*mbrec port
interface*, sections Configuration and status crossing and Resets). The
changed RTL, plan, interface and crossing entries were reviewed the same way,
and seven faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The bench's ring model still dropped words as soon as ``ring_rst_n``
       fell. With the clocked entry the node forwards the words taken at the
       two edges before the fall, and the ``ring_reset`` run fails with
       ``ring_out_valid is 1, expected 0``.
     - high
     - The model follows the interface: a word taken before the first edge
       after the fall is forwarded or answered, and one taken from that edge
       on is dropped.
     - bench run ``ring_reset``
   * - DR-36
     - The node's synchronizer has no clear, so at power-up with
       ``ring_clk`` stopped the node keeps random registers and toggles, and
       the core can take a copy that was never sent, as DR-30 shows for
       ``clk``.
     - medium
     - The interface and the integration notes require ``ring_clk`` as well
       as ``clk`` to run while ``ring_rst_n`` is low, at power-up too, for
       at least two rising edges of each.
     - none; a stopped clock is outside the stated conditions
   * - DR-37
     - No own check failed on the asynchronous node entry: ``make
       ring-reset`` passed on both, and ``make internal-rules`` watched only
       the core half.
     - medium
     - ``make ring-reset`` gains trials in which the ring reset falls at the
       ``ring_clk`` edge of a copy's send, reaching part of ``pix_base``
       before the send control and the core half's synchronizer after the
       node. ``make internal-rules`` judges the node's entry and release at
       the second ``ring_clk`` edge.
     - ``make ring-reset``, ``make internal-rules``
   * - DR-38
     - The interface said that a write taken just before the reset could
       still send a copy that the core takes. A copy sent at the node's entry
       edge comes at least one ring period after the fall, and by the time
       the core could take it, its half has entered reset, unless
       ``ring_rst_n`` reached that half's synchronizer much later than the
       node's.
     - low
     - The text says only that a copy reaching the core before its half
       enters reset is taken whole, and that every other copy is abandoned.
     - ``make ring-reset``
   * - DR-39
     - "A shorter ring reset leaves the node or the core half unreset" is too
       strong. A reset that spans one rising edge resets that side for one
       cycle, after ``ring_rst_n`` has risen, and the two sides' resets may
       not overlap.
     - low
     - The interface says so.
     - none; outside the stated conditions
   * - DR-40
     - ``ring_out_valid`` loads at the entry edge and is then cleared through
       its clear pin, so the port can pulse just after that edge. The timer
       does not follow clear arcs to the port, so "settles before the next
       edge" is not timed.
     - low
     - None in the RTL. The node's reset net is timed by its recovery check
       on ``ring_clk``, and a clear-to-output delay is a fraction of a
       nanosecond against the 11 ns that the port budget leaves.
     - the recovery check of sign-off
   * - DR-41
     - The constraints' reset comment, the clocking note's wording of the two
       synchronizers and the own checks' list of failing inputs still
       described the asynchronous node entry.
     - low
     - Rewritten.
     - none

Coverage on release 1.1
=======================

Each case is covered on the release commit by the test or run below. The
results are those of run r11, the release run, in which ``make signoff`` and
``make release`` ran both revisions from a clean checkout. The testbench is
that of release 1.0.2, locked for this release.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Test or run
     - Result in r11
   * - DR-1
     - bench run ``deblock`` and the occupancy assertions of ``mbrec_dbk``,
       which every bench run carries
     - passed in the sign-off bench of both revisions
   * - DR-2
     - bench run ``deblock``
     - passed in both revisions
   * - DR-3
     - bench run ``bipred8``, judged by the sign-off goal of at most 480
       cycles
     - 385 cycles in both revisions; the figure at eight pixels a cycle (384)
       was measured on a copy of the RTL and not again
   * - DR-4
     - bench run ``workload``, judged by the sign-off goal of at most 559
       cycles
     - 309 cycles in both revisions
   * - DR-5
     - the picture-hold assertion of the bench; the ECO revision's bench run
       ``offsets``
     - passed; ``offsets`` passed in the ECO revision's sign-off bench
   * - DR-6
     - bench runs ``ring``, ``core_reset`` and ``ring_reset``
     - passed in both revisions
   * - DR-7
     - slack into ``index_alpha`` and ``index_beta``, reported by the last
       flow stage and by the ECO stage
     - 3.275 ns in the base, 0.834 ns with the ECO's add and clip in place
   * - DR-8
     - the cell count of synthesis and of the routed layout, and the
       sign-off size check
     - 55,672 and 72,149 cells; size check passed; the estimate stays an
       open item
   * - DR-9
     - the runs of DR-3 and DR-4, and the occupancy assertions of DR-1
     - as above
   * - DR-10
     - bench run ``core_reset``
     - passed in both revisions
   * - DR-11
     - bench run ``shared_store``
     - passed in both revisions
   * - DR-12
     - the floorplan check (``make check-floorplan``), which requires six
       flops in each index register
     - passed on the placed and the routed base layout
   * - DR-13
     - the scan check of ``make tests`` and ``make eco-tests``, with a
       capture edge after zeros in every synchronizer
     - passed on both routed layouts
   * - DR-14
     - bench run ``ring_reset``; the own check ``make ring-reset``
     - ``ring_reset`` passed in both revisions; ``make ring-reset`` not run
       in r11
   * - DR-15
     - the outline check of ``make tests`` and ``make eco-tests``
     - passed: no shape of the DEF, the abstract or the GDS outside the die
       in either revision
   * - DR-16
     - run r07, trials with pins and stripes held at release 1.0's places
     - kept as moved; the integration notes list the moves
   * - DR-17
     - the ECO revision's sign-off (slack, frozen and goals checks)
     - setup +0.156 ns, 220 cells added or moved, frozen check passed
   * - DR-18
     - none
     - open: density is not checked
   * - DR-19
     - run r07, inset trials
     - 25 tracks on 20 edges at global route in r07; 18 on 18 in r11
   * - DR-20
     - the floorplan note
     - corrected; no run
   * - DR-21
     - the GDS part of the outline check
     - 0 of 62,991,234 GDS shapes outside the die in the base, 0 of
       63,014,306 in the ECO revision
   * - DR-22
     - the scan check of ``make eco-tests``
     - passed, chain 0 at 1,450 flops
   * - DR-23
     - the four-state reset check of ``make tests`` and ``make eco-tests``,
       with a watcher in every clock gate
     - 821 gates and 1,192,092 gate edges watched in the RTL and the
       netlist of each revision, no unknown
   * - DR-24
     - the floorplan check on the routed base (``make check-final`` in
       ``make tests``); the ECO revision's bench run ``offsets`` and its
       sign-off
     - no gate within 60 um of the fence, 70 free pins on 20 ungated leaves;
       ``offsets`` passed and the ECO revision signed off

Coverage on release 1.1.1
=========================

Run r12, the release run of 1.1.1, ran again every test and check that the
table above names for DR-1 to DR-24, all but the trials of r07 and
``make ring-reset``, and each passed. DR-18 stays open. Two figures changed:
the overflow of DR-19 is now 55 tracks on 52 edges at global route, and
DR-24's free pins near the fence are 35 on 16 ungated leaves, against the 12
that the ECO needs. The five new cases are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Test or run
     - Result in r12
   * - DR-25
     - the ECO revision's bench on its patched sources, in ``make ci`` and in
       the ECO's sign-off
     - 12 runs, bench passed in both; the base keeps 11 runs
   * - DR-26
     - the mutant check of both revisions with the ``param_ready``
       acceptance check in every run; ``make internal-rules`` and
       ``make eco-internal-rules``
     - the queue room mutant caught in both draws; the row-5 send and link
       reset synchronizer mutants failed the own check in the RTL and the
       netlist of a scratch copy and stay listed as sign-off survivors
   * - DR-27
     - ``make eco`` and the frozen check of the ECO configuration on the
       rebuilt base, before and in the whole sign-off
     - anchor found by register name; frozen check passed with 199 cells
       added, none moved, and the renewed exceptions
   * - DR-28
     - the attempts table of the r12 run record; the rtl and slack checks
       of both revisions
     - no synthesis setting was better on points, cells and setup together;
       111 and 112 points remain, listed in ``signoff/pending``
   * - DR-29
     - ``make gate-duty`` and ``make eco-gate-duty``, in ``make tests`` and
       ``make eco-tests``
     - failed once on an enable tied to 1 (804 of 821); 821 of 821 gates
       seen at both values in both revisions in ``make signoff``

Coverage on release 1.1.2
=========================

Run r13, the release run of 1.1.2, ran again every test and check that the
tables above name for DR-1 to DR-29, all but the trials of r07, and each
passed. DR-18 stays open. DR-14 is covered by the bench run ``ring_reset``,
which now also reads ``STATUS`` after two ring resets, and by
``make ring-reset``. DR-19's overflow is 14 tracks on 14 edges at global
route, and DR-24's free pins near the fence are 55 on 17 ungated leaves. The
five new cases are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Test or run
     - Result in r13
   * - DR-30
     - the bench with ``clk`` running through every reset; ``make
       ring-reset`` and ``make internal-rules``, which judge the entry at
       the second ``clk`` edge
     - 5 ring reset entries judged in the base, 6 in the ECO revision, each
       at the second edge; a stopped ``clk`` was not run
   * - DR-31
     - ``make ring-reset`` and ``make eco-ring-reset``
     - 312 trials, 46 with the copy in flight, none wrong
   * - DR-32
     - the status trials of ``make ring-reset``; the slack check of both
       revisions
     - 2,367 ``STATUS`` reads in 104 trials, none wrong; slack check
       passed in both revisions (setup +0.147 and +0.148 ns)
   * - DR-33
     - none
     - not run
   * - DR-34
     - ``make signoff`` and ``make release`` on a clean checkout
     - SIGNOFF PASS for both revisions

Coverage on release 1.1.3
=========================

Run r14, the release run of 1.1.3, ran again every test and check that the
tables above name for DR-1 to DR-34, all but the trials of r07, and each
passed. DR-18 stays open, and DR-30's stopped ``clk`` was not run. DR-19's
overflow is 57 tracks on 53 edges at global route, and DR-24's free pins
near the fence are 25 on 14 ungated leaves. The seven new cases are covered
as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Test or run
     - Result in r14
   * - DR-35
     - bench run ``ring_reset`` in the sign-off bench of both revisions
     - passed; on the node of release 1.1.2 it fails with ``ring_out_valid
       is 0, expected 1`` for the two words taken before the reset's first
       edge
   * - DR-36
     - none
     - not run; a stopped ``ring_clk`` is outside the stated conditions
   * - DR-37
     - ``make ring-reset`` and ``make internal-rules``, in both revisions
     - 400 send trials, 27 with the copy taken whole and none wrong; 5
       entries and 16 releases of the node's synchronizer judged in each
       view of the base, 6 and 18 in the ECO revision. Both checks fail on
       the node of release 1.1.2
   * - DR-38
     - the send trials of ``make ring-reset``
     - every copy sent at the reset's first edge taken whole or abandoned
   * - DR-39
     - none
     - not run
   * - DR-40
     - the recovery check in sign-off's slack check; a flow timing report
       with clear arcs followed, on the working build that repeats r14's
       layout
     - slack check passed in both revisions; ``ring_out_valid`` settles
       2.14 ns after the entry edge on placement estimates, 9.06 ns inside
       the port budget
   * - DR-41
     - none
     - wording only
