====
Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Cells
   * - r01
     - 4bea27b
     - synthesis
     - -1.267
     - 
     - 
     - 
     - 
     - 1.081
     - 66,808
   * - r02
     - 4bea27b
     - detailed placement
     - -0.098
     - -0.512
     - not run
     - not run
     - not run
     - 1.081 (synthesis)
     - 76,781
   * - r03
     - 10cf3f1 (RTL), ecd3885 (flow)
     - GDS, whole sign-off
     - +0.093 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 51 tracks on 41 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.382
     - 81,518
   * - r04
     - 834acb4
     - GDS, whole sign-off
     - +0.170 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 25 tracks on 19 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.375
     - 81,092
   * - r04, smaller route reserves
     - 834acb4, Metal2 0.4 and Metal4 0.1
     - GDS, sign-off timing only
     - -0.028 (sign-off)
     - -0.033 (sign-off)
     - +0.071 (sign-off)
     - 3 tracks on 3 edges (global route)
     - 0 router violations, DRC not run
     - 1.382
     - 82,180
   * - r05 (ECO revision on r04)
     - 00a8da5
     - GDS, whole sign-off
     - +0.172 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 17 tracks on 16 edges (incremental global route)
     - 0 router violations, 0 DRC markers
     - 1.376
     - 81,211
   * - r06 (release, both revisions)
     - 4f56755
     - GDS, whole sign-off and release bars
     - +0.170, +0.172 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 25 tracks on 19 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.375, 1.376
     - 81,092, 81,211
   * - r07 (core inset inside the die, six trials)
     - 11baf7a, 2ede716
     - GDS, flow timing only
     - +0.149 (flow)
     - 0
     - +0.068 (flow)
     - 25 tracks on 20 edges (global route)
     - 0 router violations, DRC not run
     - 1.368
     - 80,647
   * - r08 (release 1.0.1, both revisions)
     - 83bb75e
     - GDS, whole sign-off and release bars
     - +0.156, +0.168 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 25 tracks on 20 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.368, 1.369
     - 80,647, 80,767
   * - r09 (release 1.0.2, both revisions)
     - 2a007d2
     - GDS, whole sign-off and release bars
     - +0.156, +0.160 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 25 tracks on 20 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.368, 1.370
     - 80,647, 80,770
   * - r10 (release 1.1 trial, gated banks, working build)
     - 485170a
     - GDS and ECO revision, flow timing; sign-off power, slack, clocks and
       electrical on a first trial layout
     - +0.150, +0.154 (flow)
     - 0
     - +0.042 (flow)
     - 18 tracks on 18 edges (global route)
     - 0 router violations, DRC not run
     - 1.305
     - 72,149
   * - r10, whole sign-off trial (clean checkout, superseded layout)
     - 904abc7
     - GDS, whole sign-off of both revisions
     - +0.236, +0.213 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 35 tracks on 35 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.302, 1.305
     - 71,287 (base)
   * - r11 (release 1.1, both revisions)
     - c708209
     - GDS, whole sign-off and release bars
     - +0.152, +0.156 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 18 tracks on 18 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.305, 1.307
     - 72,149, 72,345
   * - r12 (release 1.1.1, both revisions)
     - 21ebcf7
     - GDS, whole sign-off and release bars
     - +0.220, +0.185 (sign-off)
     - 0
     - +0.040, +0.040 (sign-off)
     - 55 tracks on 52 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.312, 1.315
     - 72,255, 72,430
   * - r13 (release 1.1.2, both revisions)
     - 8327aac
     - GDS, whole sign-off and release bars
     - +0.147, +0.148 (sign-off)
     - 0
     - +0.053, +0.053 (sign-off)
     - 14 tracks on 14 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.305, 1.307
     - 71,240, 71,381
   * - r14 (release 1.1.3, both revisions)
     - eee38e7
     - GDS, whole sign-off and release bars
     - +0.208, +0.140 (sign-off)
     - 0
     - +0.043, +0.043 (sign-off)
     - 57 tracks on 53 edges (global route)
     - 0 router violations, 0 DRC markers
     - 1.310, 1.312
     - 72,266, 72,435
