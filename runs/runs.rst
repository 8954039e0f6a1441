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
