=========================================
Lumajang-HTE release 1.2 spare plan
=========================================

1 Purpose
=========

Release 1.2 is release 1.1 with spare cells. Releases 1.0 and 1.1 hold no
spare cell, so any fix found after the block is in silicon would change
every mask. With the spare groups of this plan, a fix of the size and kind
of release 1.1's change can be made in the metal and via layers alone.
The function does not change, and the design, the testbench and the
reference netlist are those of release 1.1.

The groups are added to release 1.1's routed layout by a scripted ECO
stage (make eco2). The stage only takes fillers and decaps out of their
sites, so no cell of 1.1 is moved, resized or removed, and only the new
tie nets and the clock leaves of the spare flops are routed.

2 Mix
=====

The kit of one group is derived from the changes this design has needed
and from the logic it holds.

- Release 1.1's change copied 67 gates and one register. Of the gates, 9
  were XNOR2 and 4 XOR2 (the CRC and framing compare), 26 were AND, OR and
  AND-OR forms (OA21, AO21, AND3, OA211, OR3 and wider), 5 NAND2, 4 NOR2,
  5 inverters and 4 majority gates. Mapped again onto the inverting gates
  of the kit (section 9), the same cones take 118 gates: 35 NAND2, 22
  NOR2, 18 OAI21, 18 inverters, 13 AOI21, 6 XOR2, 3 XNOR2 and 3 AOI22 or
  OAI22. The kit follows that mix, so that one cone fits in one group.
- The hold repair of both ECOs used delay cells only (HB1 to HB4, 73 in
  1.1). A metal-only fix that adds a short path can mend hold only with
  spare delay cells and buffers, so each group has one HB1, one HB4 and a
  BUFx2.
- The logic held in the layout is mostly XNOR2 (8,708 CRC cells), AO21
  and OAI21 (credit counters and the framing state machine), AND2 and OR2
  (slot multiplexers) and scan flops (7,081, every register of the AXI
  slave and the datapath). The new register of 1.1 became an SDFH flop,
  so each group has one.

The kit is listed in the table below (eco/eco2_kit.txt). Its inputs are
tied to the level that gives the lowest leakage in the kit's TT Liberty:
NOR2, OAI22 and AOI21 to TIEHI, every other cell to TIELO.

======  ======================  =====  ======  ===========================
Type    Cell                    Count  Tie     Reason
======  ======================  =====  ======  ===========================
inv     INVx1_ASAP7_75t_L       5      low     polarity of any mapping
nand2   NAND2x1_ASAP7_75t_L     7      low     base gate of AND forms
nor2    NOR2x1_ASAP7_75t_L      5      high    base gate of OR forms
aoi21   AOI21x1_ASAP7_75t_L     3      high    AO21 and OA21 forms
oai21   OAI21x1_ASAP7_75t_L     4      low     AO21 and OA21 forms
aoi22   AOI22x1_ASAP7_75t_L     1      low     two-way multiplexer
oai22   OAI22x1_ASAP7_75t_L     1      high    two-way multiplexer
xor2    XOR2x2_ASAP7_75t_L      2      low     CRC and compare
xnor2   XNOR2x2_ASAP7_75t_L     2      low     CRC and compare
buf     BUFx2_ASAP7_75t_L       1      low     repeater for a long fix wire
hb1     HB1xp67_ASAP7_75t_L     1      low     hold delay
hb4     HB4xp67_ASAP7_75t_L     1      low     hold delay
sdfh    SDFHx1_ASAP7_75t_L      1      low     new register
tielo   TIELOx1_ASAP7_75t_L     1      n/a     tie of the group, and a 0
tiehi   TIEHIx1_ASAP7_75t_L     1      n/a     tie of the group, and a 1
======  ======================  =====  ======  ===========================

Every cell is LVT, the base library of the layout. The logic gates have
the x1 drive, the smallest that the layout itself uses for these
functions and strong enough for the wire of a fix (section 4). XOR2 and
XNOR2 have the x2 drive of the 8,708 CRC cells, so a spare can replace
one of them without changing its delay. HB1 and HB4 are the smallest and
largest delay cells that the hold repair of 1.1 used. SDFHx1 is the only
scan flop of the kit. A group is 13.74 um wide in total (254 sites).

3 Amount
========

The plan has 56 groups. Each holds 33 logic cells and two tie cells, and
46 of them a spare flop, so 2,006 cells are added in all: 1,894 spares
and 112 tie cells. Two changes of the size of release 1.1's take 236
gates once mapped onto the kit, which is the logic of eight groups. The
mapping study (section 9) measures whether they fit near the logic that
they change.

The following table gives the share of the spares.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Cells added                            2,006 (1,894 spare, 112 tie)
Share of the placed cells of 1.1       4.9% of 40,938 (taps aside)
Area of the cells added                204.1 um2
Share of the sites of fillers and      2.7% of the 7,650 um2 that fillers
decaps in 1.1                          and decaps hold
Leakage at TT                          about 2 uW (the Liberty average
                                       over the input states, above the
                                       leakage of the tied states)
=====================================  ===================================

The sign-off power check of run R16 measured 1.4 uW more leakage at TT
than release 1.1 (2.6317 mW against 2.6303 mW), and 14.6 uW more clock
power, the clock pins of the 46 spare flops.

4 Placement
===========

The groups stand on a grid of 17 um by 17.5 um over the standard-cell
area. Channel points are added where the grid misses a row of logic: two
in each channel between the lane macro rows, and two in the strip between
the upper and lower rows of buffer macros (eco/eco2_groups.txt, written by
eco/eco2_groups.tcl). A grid point is kept where it lies on a row, outside
every macro and its halo, and where the fillers and decaps within 6 um
hold four times the sites of a group. A channel point needs them once.
The groups thus follow the data flow of the floorplan. The ingress, parser
and CRC logic lies west and in the middle, the class-buffer control
around and between the buffer macros, the lane logic on the west side of
the table macros, and the AXI slave and table write logic near the north
edge.

The spacing follows from the delay that the wire of a fix adds at SS. A
fix through a spare that lies D um from the logic it changes adds about 2D
um of wire, at 0.173 fF/um and 32 ohm/um. Driven by a BUFx2 into a
NAND2x1 that drives the wire back, the kit's SS Liberty gives 63.6 ps at
D = 24 um and 49.6 ps at D = 16 um, with an output slew of 114 ps and 83
ps. The wire's resistance, the 5% late derate and a second cell for an
AND-OR form bring a fix at D = 28 um to about 100 ps. The worst setup
slack of release 1.1 at SS is 86.2 ps, but 99% of its 16,243 endpoints
have more than 190 ps and 90% more than 305 ps, so a fix through a spare
at that distance fits in the slack of a typical path. The plan therefore
bounds D at 28 um for every register and gate, and at 18 um for 95% of
them. On the grid the farthest point from its nearest group is 17.25 um
away, and legalization spreads a group's cells over up to 10 um around
its point, which the bound allows for. A fix on one of the few paths with
less than 100 ps has to take the nearest spares or a stronger driver.

The spare flop is held to 36 um for every register and to 24 um for 95%
of them, and the bound is not applied to gates. A new register of a fix
stands among the registers of its logic, and only the 46 groups with a
register of an ungated leaf near their point carry a flop (section 5). A
fix through a spare flop at 36 um costs about 120 ps at SS by the same
derivation, which still fits in the slack of 99% of the endpoints. At
24 um it costs about 65 ps, so 95% of the registers can reach a spare
flop within the slack of the worst path (86.2 ps).

Groups are placed only in the free sites of release 1.1. The stage removes
every filler and decap, places each group's cells at its point, and
legalizes them with every other cell locked. Every filler and decap whose
sites stay free goes back, and the rest of its span gets plain fillers,
so every n-well tap keeps its well (run R13 lost LVS when a gap broke a
well). The keep-outs of the floorplan are the 5 um pin channel west of
each macro and its 1 um halo. They hold no rows, so no spare can land in
them. The lane channels and the buffer strip are rows of the core, with
taps, and their groups keep to the free sites between the cells and taps
already there. The layout has no strap keep-out.

5 Connections
=============

Each group has its own TIELO and TIEHI cell, on the nets spare_gNN_lo and
spare_gNN_hi. Every spare input is tied through them, and every spare
output is left unconnected, so a metal fix cuts a tie and joins a
signal.

The spare flop is clocked. It stands beside a register that an ungated
register leaf clocks (clk_core's register tree or clk_cfg's), the nearest
one to its group's point within 20 um, and shares that register's leaf,
so its stub of clock wire is short and a fix through it changes no clock
wire. A leaf carries one spare flop at most, because three on one small
leaf of lane 3 took 1.3 ps of hold at FF from its registers (run R16). A
group with no such register within 20 um on a leaf still free (g06, g24,
g39, g56 and the six lane channel groups) has no spare flop. The D, SI
and SE pins are tied low. This has the following effects.

- Clock tree. Each spare flop adds one sink to a leaf, about 0.6 fF of
  pin and a short stub. The leaf nets that gain a sink are routed again,
  and keep their double-spacing rule.
- Clock domain. A spare flop takes the domain of the register beside it.
  A fix needs a spare flop of its own domain, which near the north edge
  can be a group further away than the nearest (clk_cfg spares stand
  among clk_core registers of lane 0 there).
- Sign-off. The flops are timed from the start. Their data pins are
  constant, so they add no path. The frozen clock_tree, netlist and logic
  items name them as exceptions (section 7).
- Scan. Spare flops are on no chain, and the chains of 1.1 are unchanged.
  A fix that uses one stitches it into a chain, as 1.1 did with its new
  register.
- Power. Each flop adds its clock pin power, and every spare its leakage
  (section 3).

6 Names and groups
==================

Every cell of group NN is named spare_gNN_TYPE_I (spare_g12_nand2_0, for
example), and its tie cells spare_gNN_tielo and spare_gNN_tiehi. The
hand-off spare map (make handoff) lists every spare and tie cell with its
group, type, place and tie net. The groups are listed in the table
below by region, each with its point in um. Groups g06, g24, g39, g49 to
g54 and g56 have no spare flop.

=============  ============================================================
Region         Groups
=============  ============================================================
class_buffer   g01 (8.0, 8.8), g02 (76.0, 8.8), g03 (8.0, 26.2),
               g04 (76.0, 26.2), g05 (8.0, 43.8), g06 (76.0, 43.8),
               g07 (8.0, 61.2), g08 (76.0, 61.2), g55 (25.0, 33.8),
               g56 (59.0, 33.8)
ingress_west   g09 (8.0, 78.8), g14 (8.0, 96.2), g19 (8.0, 113.8),
               g24 (8.0, 131.2), g29 (8.0, 148.8), g34 (8.0, 166.2)
parser_core    g10 (25.0, 78.8), g11 (42.0, 78.8), g12 (59.0, 78.8),
               g15 (25.0, 96.2), g16 (42.0, 96.2), g17 (59.0, 96.2),
               g20 (25.0, 113.8), g21 (42.0, 113.8), g22 (59.0, 113.8),
               g25 (25.0, 131.2), g26 (42.0, 131.2), g27 (59.0, 131.2),
               g30 (25.0, 148.8), g31 (42.0, 148.8), g32 (59.0, 148.8),
               g35 (25.0, 166.2), g36 (42.0, 166.2), g37 (59.0, 166.2)
lane_west      g13 (76.0, 78.8), g18 (76.0, 96.2), g23 (76.0, 113.8),
               g28 (76.0, 131.2), g33 (76.0, 148.8), g38 (76.0, 166.2)
cfg_north      g39 (8.0, 183.8), g40 (25.0, 183.8), g41 (42.0, 183.8),
               g42 (59.0, 183.8), g43 (76.0, 183.8), g44 (8.0, 201.2),
               g45 (25.0, 201.2), g46 (42.0, 201.2), g47 (59.0, 201.2),
               g48 (76.0, 201.2)
lane_channel   g49 (103.0, 51.2), g50 (120.6, 51.2), g51 (103.0, 104.9),
               g52 (120.6, 104.9), g53 (103.0, 158.7), g54 (120.6, 158.7)
=============  ============================================================

7 Stage and sign-off figures
============================

The stage (mk/eco2.mk) has three steps, each with its own database in
build/eco2/flow.

==========  ==================================================================
Step        Work
==========  ==================================================================
8_1_spares  Places and ties the groups, and hangs the spare flops on their
            leaves (eco/eco2_spares.tcl).
8_2_route   Routes the tie nets and the leaves that gained a sink, and
            extracts (1.1's route step).
6_final     Writes the database, DEF, netlist and SPEF (1.1's final step).
==========  ==================================================================

Then make eco2-check times the layout in both modes at SS, TT and FF and
fails where any limit of release 1.0 is missed or hold at FF is below
10 ps.

The sign-off configuration lumajang_hte_eco2 includes the locked limits of
release 1.2, which equal those of 1.0. Its [frozen] table starts from 1.1's
final database and keeps ports, pins, pin order, outline, placement,
netlist, logic and the clock tree, with the spare and tie cells as its
only exception. The base layers are left out, because fillers and decaps
give up their sites. Its goals on the frozen figures follow from the
plan.

- Cells added exactly 2,006, and cells removed, moved and resized 0.
- Nets rerouted at most 500. The stage routes 112 tie nets and 46 clock
  leaves. Release 1.1's route rerouted 2.5 nets for each net it routed
  (661 for 266), which gives 393 here, and the bound leaves about 27%
  above that.
- Hold at FF at least 10 ps, as in release 1.1.

8 Metal-only fix
================

A fix through the spares is made on release 1.2's final database. The
changed logic is mapped onto the kit, each gate is given a free spare near
the logic it joins, and each used spare input is taken off its tie net and
joined to its signal. The spare outputs then drive the changed pins. Only
the changed nets lose their wires and are routed again, and the base
layers stay as they are. Hold on a new short path is mended with the spare
HB1, HB4 and BUFx2 cells of the nearest groups.

9 Measures
==========

Two project scripts measure the plan on the final database.

- scripts/report_spares.py counts the spares by type and region, checks
  every group against the kit and its ties, and gives for every register
  and every gate the distance to the nearest spare of each type, worst and
  95th percentile. It fails where a count or a bound of section 4 is not
  met.
- eco/eco2_study.py maps release 1.1's changed cones again onto the kit,
  assigns each gate to a free spare near its logic, and estimates setup at
  SS and hold at FF on the paths through the spares. It does so twice
  without reusing a spare.

The figures of both scripts on the layout of run R16 are the following.
The release run R17 gave the same on its own build of that layout.

=====================================  ======================================
Measure                                R16, last trial
=====================================  ======================================
Groups and cells                       56 groups, 2,006 cells as planned
Worst reach of a logic spare type      22.8 um (gates), 21.8 um (registers)
95th percentile, logic spare types     15.2 um (gates), 15.0 um (registers)
Reach of the spare flop, registers     33.0 um worst, 22.2 um at the 95th
                                       percentile
Mapping study, fit 1                   +60.7 ps setup at SS through the
                                       spares, design worst +35.7 ps
Mapping study, fit 2                   +26.4 ps through the spares, design
                                       worst +26.4 ps
Hold at FF through the spares          above 47 ps in both fits
=====================================  ======================================

Both fits pass. A spare input far from the driver of an old net of low
slack adds wire to that net and slows its other loads, which took the
design's worst setup to -1.0 ps before the study fed such inputs from a
spare BUFx2 beside the driver. A fix must do the same. Each group holds
one BUFx2, and the two fits took 15 of them.
