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
   * - R05
     - 7784b98
     - finish (fill, extraction)
     - +80.7
     - included
     - 0
     - +2.2 / -4.6
     - 0
     - 0
     - as R04 after repair and the tree

R05 ran the clock-tree and routing scripts as they stood shortly before
commit d258eea, which changed flow/cts.tcl again, so its figures are not
yet reproduced by the committed scripts.

2 Records
=========

2.1 R01, first placement
------------------------

The first full-size synthesis gave 32,932 instances, 7,084 flops and 95
clock gates with four lanes, far below the planned 10,900 flops, so the
outline shrank to a 136 x 204 um core at 51.83%. Timing-driven global
placement started at -1,035 ps, and after repair the placed design met
both clocks (+154.0 ps on clk_core, worst inside the parser; +310.9 ps on
clk_cfg). No RTL stage had to be split.

2.2 R02 and R03, first clock tree and routing
---------------------------------------------

On the R01 placement the tree left -17.9 ps of setup and -16.9 ps of hold
at SS before repair, and repair after the tree reached +14.4 ps and
+12.2 ps at SS with -1.0 ps of hold at FF. Global routing finished with no
overflow, detailed routing with 0 violations, and the finished layout read
+59.3 ps of setup and -9.8 ps of hold at SS, -7.9 ps at FF. The first ECO
trial on it stopped with DRT-1231 (a pin without an access point), a known
trap of incremental routing on a routed block, so no GDS was written.

2.3 Bench, mutants and the netlist front end
--------------------------------------------

The first bench build stalled in Verilator for over 25 minutes. Bisecting
showed that loop unrolling after inlining was the cause (``--unroll-count
1`` built it in 5 s), so the loop bounds were given a variable and later
the model and stimulus were made classes. The first mutant run then failed
before any mutant, with every flit reading as a CRC error: the synthesis
front end wrote ``check_bytes[8*sector_index +: 8]`` into byte 0 only. The
parser now has one register per byte (7784b98), after which every bench run
passes on the RTL as Yosys reads it, and mutants pass with two survivors.

2.4 R04, placement of the frozen RTL
------------------------------------

The frozen RTL synthesizes to 32,951 instances. The outline is 135.54 x
203.31 um of core at 52.19%, and placement meets both clocks (+141.7 ps on
clk_core, worst from the ingress register into the parser; +210.3 ps on
clk_cfg). The floorplan check passes 26 of 26 items and the early sign-off
run passes placement, exceptions, constrained and sdc.

2.5 R05, finished layout of the frozen RTL
------------------------------------------

The tree and global routing on R04 gave +34.8 ps of setup and +17.1 ps of
hold at SS and +4.4 ps of hold at FF after repair. The finished, extracted
layout reads +80.7 ps of setup and +2.2 ps of hold at SS, and -4.6 ps of
hold at FF (TNS -12.6 ps), with no slew or capacitance violation. The FF
hold miss is the work of the ECO stage, which has not yet completed on
this database. What was not run: the ECO, the GDS, and the sign-off
command's layout, timing, power, drop and deck checks.
