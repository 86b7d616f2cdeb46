=====================
Lumajang-HTE run log
=====================

1 Run table
===========

Every run below was made on this machine with the project's own flow at
eight threads. Timing is at the SS corner in the functional mode unless a
column says otherwise, and every figure comes from the reports of the run
named in the first column. Runs R02 and R03 were made on the placement of
R01, whose RTL was replaced before the freeze, so their figures describe the
scripts and not the frozen design.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 10 10 8 8 14

   * - Run
     - RTL commit
     - Stage reached
     - WNS clk_core (ps)
     - WNS clk_cfg (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Area
   * - R01
     - 16cc4a7
     - placement
     - +154.0
     - +310.9
     - 0
     - not repaired
     - n/a
     - n/a
     - 32,932 cells at synthesis, 51.83% at floorplan
   * - R02
     - 16cc4a7
     - detailed route
     - +14.4 (global route, after repair)
     - included
     - 0
     - +12.2 / -1.0
     - 0
     - 0
     - 15,259 um2 of cells and macros, 55%
   * - R03
     - 16cc4a7
     - finish (fill, extraction)
     - +59.3
     - included
     - 0
     - -9.8 / -7.9
     - 0
     - 0
     - as R02
   * - R04
     - 7784b98
     - placement
     - +141.7
     - +210.3
     - 0
     - not repaired
     - n/a
     - n/a
     - 32,951 cells at synthesis, 52.19% at floorplan
