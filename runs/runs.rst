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
   * - R06
     - 7784b98 (flow 0183c43)
     - GDS and whole sign-off run
     - +70.0 (sign-off +69.97)
     - included
     - 0
     - +21.5 / +3.4 (sign-off)
     - 0
     - 0
     - 40,639 cells, 55.72% (sign-off placement)
   * - R07
     - 7784b98 (flow 8d21657)
     - GDS, hand-off views and whole sign-off run
     - +25.1 (global route), +60.6 (sign-off +60.57)
     - included
     - 0
     - +17.3 / -0.78 (sign-off)
     - 0
     - 0
     - 40,435 cells, 55.66% (sign-off placement)
   * - R08
     - 7784b98 (flow 5affbcd)
     - clean make signoff
     - +52.1 (global route), +66.3 (sign-off +66.34)
     - included
     - 0
     - +8.8 / +2.3 (sign-off)
     - 0
     - 0
     - 41,127 cells, 55.90% (sign-off placement)
   * - R09
     - 7784b98 (flow fc56826)
     - ECO to sign-off on R08
     - +76.5 (sign-off +76.49)
     - included
     - 0
     - +10.4 / +2.8 (sign-off)
     - 0
     - 0
     - 41,168 cells, 55.92% (sign-off placement)
   * - R10
     - 7784b98 (flow de261cf)
     - clean make signoff, release run
     - +76.5 (sign-off +76.49)
     - included
     - 0
     - +10.4 / +2.8 (sign-off)
     - 0
     - 0
     - 41,168 cells, 55.92% (sign-off placement)
   * - R11
     - 7784b98 (flow 03ab138 to d3d2bf6)
     - ECO trials on R10's and R07's databases
     - +82.3 (T1, extracted)
     - included
     - 0
     - +15.4 / +2.3 (T1, extracted)
     - n/a
     - 0 (T1, T6)
     - as R10
   * - R12
     - 7784b98 (flow a604b81)
     - clean make signoff to the finishing stage, ECO and sign-off
     - +53.4 (global route), +85.9 (sign-off +85.86)
     - included
     - 0
     - +19.6 / +5.4 (sign-off)
     - 0
     - 0
     - 40,859 cells, 55.82% (sign-off placement)
   * - R13
     - 7784b98 + eco/eco1_rtl.patch
     - ECO trials on R12's database and sign-off of the trial
     - +85.5 (sign-off +85.49)
     - included
     - 0
     - +18.1 / +11.8 (sign-off)
     - 0
     - 0 (LVS wells failed, since mended)
     - 40,938 cells, 55.84% (sign-off placement)
   * - R14
     - 7784b98 (commit 47275bc)
     - clean make signoff of release 1.0 with --release
     - +85.9 (sign-off +85.86)
     - included
     - 0
     - +19.6 / +5.4 (sign-off)
     - 0
     - 0
     - 40,859 cells, 55.82% (sign-off placement)
   * - R15
     - 7784b98 + eco/eco1_rtl.patch (commit 813c3a4)
     - ECO of release 1.1 on R14's build, sign-off of both releases with --record, then --release
     - +86.2 (sign-off +86.20)
     - included
     - 0
     - +19.6 / +11.65 (sign-off)
     - 0
     - 0
     - 40,938 cells, 55.84% (sign-off placement)
   * - R16
     - 7784b98 + eco/eco1_rtl.patch, with the spare plan of release 1.2
     - spare stage trials on R15's build of 1.1, sign-off of the last with --record
     - +88.2 (stage, after the route)
     - included
     - 0
     - +17.4 / +11.5 (stage)
     - 0
     - 0
     - 2,006 cells added to 1.1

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

2.6 R06, first whole sign-off run
---------------------------------

The committed flow was run from synthesis to GDS (``make gds THREADS=8`` in
build/flow, and once more at six threads in a second folder, with the same
figures). The ECO stage of R05 had stopped on DRT-1231; with the clock
nets' spacing rule taken off before the incremental route it now routes,
but its first version then failed the placement check, because fillers
were placed over decaps that the script had put back by hand and that the
placer's grid did not hold::

    FILLER_9_9 (FILLER_ASAP7_75t_L) overlaps DECAP_9_9 (FILLER_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The stage now refills the rows with the placer after legalization and
repairs hold to a 5 ps margin. Its summary::

    before   ss setup    70.0 hold     1.4  ff setup   367.6 hold    -3.0
    repair  cells changed 17  nets rerouted 577
    after   routing violations 0
    after    ss setup    70.0 hold    21.3  ff setup   367.7 hold     3.4

The whole sign-off run (``signoff run``, both modes, SS, TT and FF) then
passed 24 checks and failed four:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - structure
     - 10 constant outputs, 23 unread inputs not listed
     - specified ports (response bit 0, reserved sideband bits, address
       bits 1:0, protection type); listed under ``[[allow]]``
   * - slack
     - setup +69.97 ps, hold +3.39 ps; the pending hold row had nothing
       under it
     - row removed
   * - clocks
     - one register clock pin at 64.2 ps at TT (bar 60 ps)
     - a feed net stretched by macro clock buffers; see R07
   * - ir
     - VDD 5.02% (35.1 mV), VSS 3.76% (26.3 mV), limit 3%
     - register-file current through two-cut V5 arrays; see R07

Bench, coverage, mutants, gate simulation, equivalence, crossings,
electrical, routing (0 violations), DRC (sampled, 0 judged markers), LVS,
power (132.5 mW, of which 108.3 mW in macros) and the port skew checks
passed. The drop map of the analysis showed 20 to 35 mV only over the
eight register files and at most 7 mV elsewhere. A register file draws
7.1 mW (its Liberty power on the workload and the 1.2 mW of the
specification), and its VDD current left M5 through two V5 arrays of two
cuts each. On the R06 routing, rebuilt with four 0.312 um strap pairs over
each register file, sign-off's power and ir checks read 2.10% on VDD and
2.29% on VSS.

The project's own clock slew check had never run on a layout: it asked the
timer for the net of a port (STA-0100), and its bad-input case counted that
error as the expected failure. The check and the case were fixed. Run on
R06, the check found 39 tree pins over 60 ps at TT, up to 110.8 ps at the
macro clock buffers and 90.3 ps at the clk_core root input, which the
tree of R07 addresses. The clock balance check read a gap of +28.5 ps
(limit 30 ps), the Vt mix 0% SLVT, the straps 9.22% of M6 and 14.17% of
M7 tracks, and the GDS layer scan found no layer above M7.

2.7 R07, register-file grid and clock tree fixes
------------------------------------------------

R07 was built with ``make gds handoff THREADS=8`` from synthesis, with the
register-file straps of pdn.tcl, clock port buffers and two-stage macro
clock feeds in cts.tcl, and then ran the whole sign-off command with
``--record``. Its first clock tree put repeaters only on the far branch of
the clk_core port net, which left the tree's own delay buffer near the pin
one stage short and pulled the west port registers to -45.9 ps of the mean
at SS (window 47 ps). The run was stopped after the tree, and each load
left behind now gets as many buffers as the repeaters that it skips
(worst port register offset -13.2 ps after the tree).

Global routing had no overflow and +25.1 ps of setup after repair. The
finished layout read -1.7 ps of hold at SS and -9.8 ps at FF, so the ECO
stage repaired 23 cells. Its incremental route of the touched nets stopped
on a flop that the repair had not touched::

    [ERROR DRT-1231] Pin u_slot_xbar.data_read\[2\]$_DFF_P_/SE does not have access point

Refilling the rows with decaps was ruled out first (the spacers now go
back where they stood, and the same error came). Clearing the nets of the
flop's neighbours and routing again ended at 479 violations (208 shorts).
The stage now routes every signal net again along the kept guides, with
the clock wires kept, which took 24 minutes and gave 0 violations:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Setup at SS, sign-off
     - +69.97 ps
     - +60.57 ps
   * - Hold at SS / FF, sign-off
     - +21.48 / +3.39 ps
     - +17.26 / -0.78 ps
   * - Register clock pin slew at TT, sign-off
     - 64.2 ps (1 over 60)
     - 20.1 ps
   * - Port register skew at SS, sign-off
     - 32.9 ps
     - 29.8 ps (limit 47.05)
   * - Static drop VDD / VSS, sign-off
     - 5.02 / 3.76%
     - 2.10 / 2.57%
   * - Power at TT, workload
     - 132.5 mW
     - 132.6 mW
   * - Own clock slew check, tree pins over 60 ps at TT
     - 39 (up to 110.8 ps)
     - 1 (72.8 ps)
   * - Clock balance gap at SS
     - +28.5 ps
     - +2.3 ps

The sign-off verdict is FAIL on slack alone: three endpoints in lane 3
miss hold at FF by up to 0.78 ps (TNS 1.1 ps), register to the write data
of a routing-table SRAM, in both modes. These paths rest on the SRAM's
typical-only view, and the ECO's own extraction read -0.8 ps, so its 5 ps
margin was not reached after the full reroute. Every other check of the
command passed, DRC on its sampled windows included, and so did the
project's own checks except the clock slew check, which finds the clock
pin of lane 0's routing-table SRAM at 72.8 ps at TT. That macro's clock
buffer could not be placed in the channel beside its pin, near the north
edge, and was legalized 43 um away. Both misses stand in signoff/pending.


2.8 Mutant survivors of R07
---------------------------

R07 left two of the 50 drawn mutants alive, both among the 30 drawn over
all modules. Each was traced through the RTL and the macro models to find
whether any port can show it.

The first holds the read enable of class-buffer bank 0 at 1, so that the
macro reads in every cycle. Egress loads its output registers only in the
cycle after a read that it asked for, so the extra read data never reaches
out_data, and the reference model already fails a run whose out_data moves
while out_valid is low. The register-file model (eb89aeb) now fails a run
when its read port is enabled for one entry in two cycles running. Egress
never does that, because it reads the four entries of a flit in order, and
the plan states that a macro port is enabled only in a cycle that accesses
it. The same fault made by hand in a copy of the RTL stopped the workload
run in the idle cycles of the first reset, and so did the mutant::

    %Error: fakeregfile_64x64.v:41: Assertion failed in hte_tb.dut.u_class_buffer.g_bank[0].u_rf.u_macro: read port enabled at entry 0 in two cycles running

The second inverts clk_core at the clock pin of the gate of entry 20
(sector 0 of request slot 5). That entry's slot types and flags then load
at the falling edge, with the values that the rising edge would take. Only
the egress sideband register reads them, and only while egress reads entry
20. That read comes at least two cycles after the last flag load of its
flit, and the slot is written again only after its flit has left and a new
sector 0 has passed the eight pipeline edges, so the early load is never
sampled and no port can show the mutant. A check bound into the clock gate
cell caught it, but the sign-off design check rejects a bench that reaches
inside the design (``bench/inside``), so that check was not kept. The
mutant remains a survivor inside the bars.

The bench, coverage and mutants checks before and after the model change
are compared in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - After eb89aeb
   * - Mutants caught over all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught in control logic
     - 20 of 20
     - 20 of 20
   * - Mutants caught, another draw (seed 7)
     - not run
     - 30 of 30 and 20 of 20
   * - Lines and branches covered
     - 99.4% and 98.1%
     - 99.4% and 98.1%
   * - Bench runs passed
     - 13 of 13
     - 13 of 13

2.9 R08, make signoff from a clean checkout
-------------------------------------------

R08 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 5affbcd, with build/ linked to an empty folder. It ran end to end,
from the technology file and synthesis through the hand-off views, the
sign-off command and the project's own checks, in 125 minutes. Two changes
were made for the misses of R07. Lane 0's macro row is mirrored (MX), so
that its clock pins face the rows above lane 1 instead of the north edge,
and the ECO stage repairs hold to a 12 ps margin instead of 5 ps. After
the tree every macro clock buffer stood within 5 um of its pin, where lane
0's routing-table buffer had been 43 um away.

The ECO stage repaired hold on 1,016 cells and routed the signal nets
again::

    before   ss setup    83.3 hold    10.0  ff setup   365.0 hold    -0.1  slew 0  cap 0
    repair  cells changed 1016  nets rerouted 23920  spacers restored 62434 of 63955  fillers 3441
    after   routing violations 0
    after    ss setup    66.3 hold     8.8  ff setup   362.3 hold     2.3  slew 1  cap 0

The sign-off verdict was FAIL on two checks. Hold now passed at +2.33 ps
at FF, so the pending hold row had nothing under it. The reroute had
lengthened one net past the Liberty slew limit at SS, in both modes::

    fail slew/func/SS: 1 pins over; worst place2327/A 0.321 ns (at most 0.32)

The pin is the far load of ``access_data[22]``, which an INVx1 drives over
100 um to four loads. The ECO stage now repairs slew and load with a 20%
margin ahead of the reroute (fc56826), and the stage was run again as R09.
The own clock slew check passed with its worst tree pin at 59.8 ps at TT,
the input of the macro feed buffer beside leaf 142 on a level-4 tree net
that carries seven such feeds. Every other own check passed.

2.10 R09, ECO with a slew margin
--------------------------------

R09 copied R08's build folder and ran ``make gds handoff THREADS=8`` with
the ECO script of commit fc56826, so only the ECO stage and what follows
it were run again. ``make signoff-run SIGNOFF_FLAGS=--record`` then ran the
whole sign-off command and the own checks, with the pending rows of R07
removed (ab26101). The ECO summary::

    before   ss setup    83.3 hold    10.0  ff setup   365.0 hold    -0.1  slew 0  cap 0
    repair  cells changed 1059  nets rerouted 25622  spacers restored 62366 of 63955  fillers 3557
    after   routing violations 0
    after    ss setup    76.5 hold    10.4  ff setup   361.5 hold     2.8  slew 0  cap 0

The verdict was SIGNOFF PASS with 27 checks passed. Lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge; the lock check
found no locked limits beside the clone, and passes from the project's
root. Every own check passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
     - R09
   * - Setup at SS, sign-off
     - +60.57 ps
     - +66.34 ps
     - +76.49 ps
   * - Hold at SS / FF, sign-off
     - +17.26 / -0.78 ps
     - +8.85 / +2.33 ps
     - +10.37 / +2.80 ps
   * - Worst slew against the Liberty limit at SS
     - 273 ps
     - 321 ps (limit 320)
     - 262 ps
   * - Register clock pin slew at TT, sign-off
     - 20.1 ps
     - 25.9 ps
     - 25.6 ps
   * - Port register skew at SS, sign-off
     - 29.8 ps
     - 34.2 ps
     - 34.3 ps
   * - Own clock slew check, worst tree pin at TT
     - 72.8 ps
     - 59.8 ps
     - 59.4 ps
   * - Clock balance gap at SS
     - +2.3 ps
     - -16.9 ps
     - -16.3 ps
   * - Static drop VDD / VSS, sign-off
     - 2.10 / 2.57%
     - 2.10 / 1.42%
     - 2.10 / 1.42%
   * - Mutants caught over all modules
     - 28 of 30
     - 28 of 30
     - 29 of 30

R08 ran the bench of 5affbcd, before the register-file model check of
eb89aeb, which is why its mutant figure is that of R07. DRC ran on 59 of
the 294 windows that the command samples, with 0 judged markers.

2.11 R10, release run from a clean checkout
-------------------------------------------

R10 is ``make signoff THREADS=8`` on a fresh clone of commit de261cf, which
holds R09's record in runs/signoff.csv. It built every stage from the
technology file to the hand-off views in 84 minutes, with the same ECO
summary as R09 and a routed picture identical to R09's, byte for byte.
It was started with ``SIGNOFF_FLAGS="--record --release"``, which the
command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so that make ended with the sign-off step failed, while every own check
and failing case after it passed (worst tree pin 59.4 ps at TT, clock
balance gap -16.3 ps). ``signoff run --release`` on the same build then
gave SIGNOFF PASS with 28 checks passed, its record check finding all 16
figures equal to R09's. ``make signoff SIGNOFF_FLAGS=--release`` in the
same clone then rebuilt nothing, gave SIGNOFF PASS again, passed every own
check and failing case, and exited with status 0 after 34 minutes. Lock, frozen, antenna, rebuilt, levels and faults had nothing to judge.

2.12 R11, ECO trials on the R10 and R07 databases
-------------------------------------------------

R11 is a set of ECO stage trials, each run by hand at eight threads (four
or five where two ran side by side) on a copy of a finished database: R10's
6_1_finish.odb and SPEF, and R07's, which still stood from that run. They
were made to route only the nets that the repair changes, with every clock
net keeping its double-spacing rule. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Trial
     - Stage as tried
     - Route
     - Result
   * - T1, R10
     - R10's repair (1,052 hold buffers, 1,059 cells changed), only the
       3,289 nets of changed cells cleared, rule kept on all 216 rule nets
     - 0 violations, no DRT-1231
     - +82.3 ps setup and +15.4 ps hold at SS, +2.3 ps hold at FF after
       extraction
   * - T2, R10
     - as T1 with the rule taken off
     - passed pin access, stopped there
     - no DRT-1231
   * - T3, R10
     - placement estimate ahead of the SPEF (403 hold buffers for the same
       12 ps), changed nets cleared, rule kept
     - DRT-1231 at ``u_slot_xbar.data_read[93]/D`` in the third
       iteration; a second route in the same session ended at 738 markers
       that no iteration touched
     - not routed
   * - T4, R07
     - as T3 (7 hold buffers, 2 resized cells)
     - DRT-1231 at ``u_slot_xbar.data_read[2]/SE``, the pin of R07's own
       failure, in the first iteration
     - not routed
   * - T5, R07
     - T4's database, ``pin_access`` run over the whole block before the
       route
     - the same DRT-1231 at the same pin
     - not routed
   * - T6, R07
     - T4's database in a new session, with the net of
       ``data_read[2]/SE`` cleared
     - 0 violations
     - routed

T1 showed that the reroute of every signal net was not what took the hold
margin back. Routing only the changed nets still left +2.3 ps at FF, on
the path that R09 and R10 also ended on::

    u_class_buffer.g_bank[7].u_rf.u_macro/wdata_in[27]   340.94  343.20   2.26 (MET)

The repair had timed that path with the parasitics of the old route. A
net that the SPEF describes keeps its parasitics when a hold buffer splits
it, so the flop output, which now reached only the first hold buffer,
still carried the 11.7 fF of its former route to the register file:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - buffer_data[475]/QN
     - As repaired
     - As routed (T1)
   * - Load
     - 11.66 fF
     - 4.31 fF
   * - Delay, slew
     - 53.5 ps, 72.0 ps
     - 38.6 ps, 31.2 ps
   * - Arrival at wdata_in[27]
     - 366.0 ps
     - 343.2 ps

The stage now makes the placement estimate ahead of reading the SPEF, so
the nets that repair changes are estimated again (DR-20). The same 12 ps
hold margin then took 403 hold buffers instead of 1,052.

The stop on a pin without an access point came back in T3 and T4, each on
an SDFHx1 flop whose abutting decap had been taken out for the repair and
replaced by plain fillers, with a new hold buffer four or five sites
further on. In both cases every net of the flop was still routed, and the
router stopped once a rip-up of a neighbour reached the pin's net. The
pin access pass finds no access point for that pin on the repaired
database even when it runs over the whole block (T5), while the same
database routes to 0 violations once that pin's net is cleared and a new
session routes it (T6). A second route in the session that stopped is no
remedy, as T3 showed. The stage therefore clears the stopped pin's net,
keeps the repaired database and exits, and make starts the route again in
a new session, up to four sessions in all. Why the pass finds no access
point for that pin on the repaired database was not found.

2.13 Macro clock feeds split, on R10's placement
------------------------------------------------

The own clock slew check read 59.4 ps at TT in R09 and R10 at
``macro_clock_buffer3739/A``, 0.6 ps under the 60 ps bar. The pin sits on
``clknet_4_1__leaf_clk_core_regs``, which the tree builder sized for ten
leaf buffers before the macro feeds joined it. Seven BUFx4 macro feeds then
hung on it, and its loads spread from x = 6 um to x = 78 um, with the far
end reading the worst slews. The register files also drove both their
clock pins (25 fF each) from one buffer.

The clock tree stage now splits a fed leaf net whose loads exceed 45 ps at
SS onto a copy of its driver, placed along the line to the far loads at the
first position that delays no other branch of the nets above by more than
2 ps. Where none qualifies, the driver one level up is copied too. Each
register-file clock pin gets its own buffer, and a feed wire longer than
50 um is driven by a BUFx12. The stage and global routing were run on R10's
placement at four threads, and the figures below come from the same
scripts on R10's databases and on the new ones. They are estimates on
placement and global-route parasitics. The routed figures are those of the
release run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R10
     - Split
   * - Worst tree pin slew at TT, placement estimate
     - 67.8 ps
     - 42.4 ps
   * - Worst tree pin slew at TT, global route estimate
     - 63.7 ps
     - 44.5 ps
   * - Worst tree pin slew at SS, global route estimate
     - 73.1 ps
     - 58.6 ps
   * - Lane 2 route macro feed (73 um wire) at TT, global route
     - 50.2 ps
     - 36.8 ps
   * - clk_core port register spread at SS / FF
     - 33.0 / 26.3 ps
     - 32.6 / 26.0 ps
   * - Macro clock offsets from the register mean
     - +45 to +100 ps
     - +37 to +69 ps
   * - Hold after global-route repair, SS / FF
     - +24.1 / +7.0 ps
     - +13.3 / +8.2 ps

A first version that split the net without the 2 ps rule loaded the
level-3 net above the egress port leaves and delayed those registers by
8.8 ps, which widened the port register spread to 41.9 ps. The worst tree
pin at SS is now ``g_lane[0].u_lane.u_gate_check.u_icg/CLK`` (58.6 ps on
the global route estimate, unchanged from R10), whose net the split does
not touch. The bar applies at TT.

2.14 Scan enable and hand-off views on R10's layout
---------------------------------------------------

With scan_en freed in shift mode (DR-21), sign-off's slack, parasitics,
electrical and corners checks were run on R10's layout and passed (slack
36 of 36 items). ``make report-scan-enable`` read the net on the same
layout::

    report_scan_enable: shift ss  loads 7189  nets 458  setup 6142.8 ps  hold 88.0 ps  worst slew 127.9 ps at _51088_/B
    report_scan_enable: shift ff  loads 7189  nets 458  setup 6460.4 ps  hold 37.5 ps  worst slew 93.6 ps at load_slew537/A

The hand-off SDCs of R10's layout, written by the timer with the port
delays resolved, read on the hand-off netlist, SPEF and kit Liberty alone
without a message. Their worst func slacks equal sign-off's (setup
+76.489 ps at SS, hold +10.373 ps at SS and +2.800 ps at FF). The func
setup slack at FF reads 0.67 ps lower, because the SDC keeps the reference
register chosen at SS. The shift SDC of R10 still held scan_en at 1, and
the kit's clock gate views then pass no rising edge to the registers behind
the 95 gates, so its hold figures read higher than sign-off's; with scan_en
free they equal sign-off's (+10.373 ps at SS, +2.800 ps at FF). The set-up
script failed the check when run alone (it read FLOW_HOME before its
options, DR-25), and passes since 2f1c1a3.

2.15 R12, release build and sign-off
------------------------------------

R12 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 03ab138 in the project's workspace, so that the lock check ran.
It built synthesis, floorplan, grid, placement, the clock tree, global
route, detailed route and the finishing stage in 63 minutes, and its ECO
stage then stopped before repair on an unbalanced parenthesis of that
commit::

    Error: eco.tcl, 90 unbalanced close paren

The clone was moved to commit a604b81, which changes only flow/eco.tcl and
mk/backend.mk, and ``make signoff`` rebuilt from the ECO stage on, since
the content digests of every earlier stage were unchanged. That part took
69 minutes. No clone of a604b81 was built from synthesis.

The clock tree split two fed leaf nets, as on R10's placement::

    cts: clknet_4_15__leaf_clk_core_regs split, 9 of 21 loads onto clkbuf_4_15__f_clk_core_regs_far beside its driver at 0.0 of the way, worst load slew at ss 37.4 ps, was 51.2 ps, other branches +1.6 ps
    cts: clknet_4_1__leaf_clk_core_regs split, 6 of 17 loads onto clkbuf_4_1__f_clk_core_regs_far on a copy of clkbuf_3_0_0_clk_core_regs at 0.6 of the way, worst load slew at ss 36.4 ps, was 76.5 ps, other branches +1.8 ps

The ECO stage summary::

    before   ss setup    84.5 hold     0.6  ff setup   355.2 hold    -0.6  slew 0  cap 0
    repair  cells changed 977  nets cleared 3025  spacers restored 62595 of 64081  fillers 3511
    expect   ss setup    84.5 hold    17.0  ff setup   355.2 hold     6.2  slew 0  cap 0
    route   4010 nets to route, 216 clock nets keep their rule
    after   routing violations 0
    rule    216 of 216 clock nets with the double-spacing rule keep it (1267 clock nets)
    after    ss setup    85.9 hold    16.8  ff setup   355.5 hold     5.4  slew 0  cap 0

The route did not stop on a pin, took 19 minutes and left 0 violations.
The hold repair reached its 12 ps margin with 81 hold buffers, and
legalizing them took about 6 ps of it at FF, which the expected line
shows before routing. The routed result is within 0.8 ps of that line.

The sign-off command gave SIGNOFF PASS with 28 checks passed and lock and
goals run, and wrote its figures to runs/signoff.csv. Every own check and
failing case passed. The figures before and after the closure work are
given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R10
     - R12
   * - Setup at SS, sign-off
     - +76.5 ps
     - +85.9 ps
   * - Hold at SS / FF, sign-off
     - +10.4 / +2.8 ps
     - +19.6 / +5.4 ps
   * - ECO cells changed, nets routed
     - 1,059, every signal net (16,054 after 25,622 cleared)
     - 977, 4,010
   * - Clock nets keeping the double-spacing rule
     - none (taken off)
     - 216 of 216
   * - Worst clock tree pin slew at TT, check-clocks
     - 59.4 ps
     - 42.6 ps
   * - Worst clock tree pin slew at SS, check-clocks
     - 67.5 ps
     - 49.1 ps
   * - clk_core port register spread at SS, func
     - 34.3 ps
     - 37.4 ps
   * - Clock balance, clk_cfg to clk_core at SS
     - -16.3 ps
     - -7.3 ps
   * - Register clock pin slew at TT, sign-off
     - 25.6 ps
     - 20.7 ps
   * - Static drop VDD / VSS, sign-off
     - 2.10 / 1.42%
     - 2.10 / 1.38%
   * - Power at TT
     - 132.7 mW
     - 132.8 mW
   * - Timed endpoints, exceptions
     - 32,452, 8
     - 39,655, 7
   * - Placed cells, utilization
     - 41,168, 55.92%
     - 40,859, 55.82%

The timed endpoints grew because scan_en is now timed in shift mode, where
the command also counts every scan flop as a port register (42.4 ps of
spread against the 500 ps shift window). ``make report-scan-enable``::

    report_scan_enable: shift ss  loads 7189  nets 458  setup 6150.8 ps  hold 78.3 ps  worst slew 129.8 ps at _51088_/B
    report_scan_enable: shift tt  loads 7189  nets 458  setup 6356.5 ps  hold 45.7 ps  worst slew 98.9 ps at load_slew537/A
    report_scan_enable: shift ff  loads 7189  nets 458  setup 6464.9 ps  hold 29.6 ps  worst slew 102.9 ps at load_slew537/A

``make handoff`` wrote the views, and ``make check-handoff`` passed on
them::

    check_handoff PASS: 1254 pins, supply pins, obstructions, 2 SDC, Liberty at SS and the technology set-up
    check_handoff PASS: func ss read without a message, worst setup 85.859 ps, hold 19.632 ps
    check_handoff PASS: func ff read without a message, worst setup 351.751 ps, hold 5.385 ps
    check_handoff PASS: shift ss read without a message, worst setup 2358.582 ps, hold 19.632 ps
    check_handoff PASS: shift ff read without a message, worst setup 2594.255 ps, hold 5.385 ps

Each equals sign-off's figure except the func setup slack at FF, which
sign-off gives as +351.790 ps, because the hand-off SDC keeps the reference
register chosen at SS. The check reports the slacks and does not compare
them with sign-off's; the comparison here was made by reading both. The
LEF holds 548 pins each on M4 and M6 on the west edge and 79 each on M5
and M7 on the north edge, as the port interface gives, its 29 VDD and 36
VSS pin shapes lie on all 12 and 13 M7 straps, and its obstructions lie on
M1 to M7 only. The Liberty arcs at SS leave margins of 54.2 ps (in_data
hold) and more against the port budgets, and the set-up script run alone
on the kit's LEF wrote the build's technology LEF exactly. Lock, goals
(die 29,341.2 um2 against 29,341.3 um2) and the CI run of d3d2bf6 (13
minutes, clean clone) passed. What was not run: a build of a604b81 from
synthesis, and the DRC deck outside the command's 59 sampled windows.

2.16 R12 release run
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on R12's build rebuilt
nothing, and the sign-off command compared its figures with R12's record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lumajang_hte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and failing case passed again, with the same figures as
in section 2.15, and make exited with status 0 after 37 minutes. The CI
entry point (.ci/run) passed on a clean clone of commit dc3eca1 in 10
minutes.

2.17 R13, ECO trials of release 1.1
-----------------------------------

R13 is a set of trials of the release 1.1 ECO stage, run by hand at four
to six threads on R12's routed database, which equals release 1.0's. The
netlist patch found 11 changed data pins, one new register and 67 gates to
copy::

    eco1_cones: 11 pins changed, 1 registers added, 67 gates copied, 76 gate inputs read from held nets

A first comparison of the two synthesized netlists by the structure of
each cone flagged 2,117 pins and 15,163 gates, because ABC maps the whole
design again for a small change. Comparing the values of both netlists on
8,192 shared random patterns found the eleven pins that the RTL changes,
and sign-off's equivalence check proved every one of 7,085 registers on
the edited database in 127 s.

T1 repaired hold in the edit step with repair_timing to a 16 ps margin.
It inserted 1,006 hold buffers and cleared 5,934 nets, yet the database
read only +7.9 ps at FF on release 1.0's SPEF::

    final |       0 |    1006 |            0 |    +1.3% |  16.000 |   0.000 | u_slot_xbar.data_read[180]$_DFF_P_/SI
    expect   ss setup    97.4 hold    23.0  ff setup   355.5 hold     7.9  slew 0  cap 0

The worst path, u_slot_xbar.data_check[333] to the scan input of
u_egress.ready, read +7.9 ps with the SPEF and +16.0 ps with the placement
estimate alone. Its data path is one short wire, and the difference lies
in the clock network delays. repair_timing estimates every net from
placement, clock nets included, so its margin does not hold on extracted
parasitics. The same gap explains the 6 ps that R12's ECO lost between its
12 ps margin and the expected line.

T2 made the edit without hold repair, then routed and extracted. The
route took 22.6 minutes for 136 nets and ended with 0 violations::

    route   7_2_route: 136 nets to route, 216 clock nets keep their rule
    route   7_2_route: 0 routing violations
    routed   ss setup    85.3 hold    17.0  ff setup   355.3 hold     5.5  slew 0  cap 0

T3 mended hold on the extraction of T2 with delay cells made in the
database, since the resizer's insert_buffer stopped on SPEF nets
(EST-0104). Its first version cleared every net of a flop behind a new
cell, clock and scan enable included (814 nets), and clearing only the
two nets of the moved pin left 72. The second route and extraction gave::

    hold    73 delay cells, 72 nets cleared, spacers restored 66130 of 66244, fillers 206
    expect   ss setup    85.3 hold    17.0  ff setup   355.3 hold    12.0  slew 0  cap 0
    routed   ss setup    85.5 hold    16.5  ff setup   355.7 hold    11.6  slew 0  cap 0

The sign-off command on T3 passed every check but LVS and the record,
which the ECO's configuration did not have yet::

    fail wells: 3 n-wells reach no tap (fill every row): 39.798,142.83 um, 39.123,141.21 um, 39.42,143.91 um

The sites of the 62 removed gates were left empty, which broke the n-well
rows. The edit step now fills them, and a re-run of the edit left the same
3,434 row gaps (under blockages) as release 1.0. The frozen figures were
141 cells added, 62 removed, none resized or moved and 675 nets rerouted,
and hold at FF read +11.8 ps. Every own check passed on T3: the scan flush
of 16 chains (chain 3 grew to 444 flops), the clock slew (42.6 ps at TT)
and balance (-7.5 ps), the scan enable report and the hand-off checks,
with the LEF pins equal to release 1.0's. The edit step now mends hold on
release 1.0's SPEF as well, which took 73 delay cells to an expected
+12.0 ps, so that the second route has little or nothing to do.

2.18 Model and bench of the release 1.1 rule
--------------------------------------------

``make model`` checks the rule of the port interface, section 9.1, in the
pipeline model before the RTL change. The run at four sectors with class
faults passes with the release 1.1 rule, and the same run with the
release 1.0 rule stops on the new credit property::

    model pipeline_framing: pass, 1804478 states, 11150215 rules fired in 134s
    model pipeline_framing_release10: fails as expected (framing credit of the wrong class)
    model pipeline_counted_framing: fails as expected (framing out of step)

The counterexamples are bench cases in tests/cases/ (model_*.txt), and
doc/model.rst gives every run. The release 1.1 bench (eco/eco1_tb.patch)
predicts exact credits, and its index restart case asserts one credit for
the one flit sent. ``make eco1-sim`` on the patched RTL passed all nine
runs, with 20 framing cases in the errors run and 14 in the model run.
The same bench on release 1.0's RTL failed three runs::

    FAIL errors (0.105 s): ERROR cycle 1231: ingress credit of class 0 granted with none due (33 granted, 32 due)
    FAIL credits (0.045 s): ERROR cycle 2118: ingress credit of class 1 granted with none due (84 granted, 83 due)
    FAIL model (0.086 s): ERROR cycle 936: ingress credit of class 0 granted with none due (10 granted, 9 due)
    ERROR cycle 1007: index restart: 2 request and 0 response framing credits, expected 1 and 0

The sign-off command's bench check of the ECO's configuration on the
patched copy passed 13 of 13 items in 200 s.

2.19 R14, release 1.0 from a clean clone
----------------------------------------

R14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 47275bc in the project's workspace. That commit adds only the
locked limits of the ECO to release 1.0's inputs. It built synthesis to
GDS and the hand-off views and signed off in 2 hours 32 minutes, with
exit status 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lumajang_hte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage summary equals R12's line for line, ending with
``after    ss setup    85.9 hold    16.8  ff setup   355.5 hold     5.4``,
and every own check and failing case passed with R12's figures. This is
the build of release 1.0 from synthesis that R12 lacked.

2.20 R15, release 1.1
---------------------

R15 continues R14's clone. The clone was moved to commit 747d9c5, which
adds the release 1.1 ECO and changes no input of release 1.0's stages, and
``make eco1-handoff THREADS=8`` built only the patched copy, its reference
netlist, the ECO stage, its GDS and its views, in 42 minutes. The stage
summary::

    edit    68 cells added, 62 removed as dead logic, 1 new flops
    repair  73 delay cells, 125 nets cleared, spacers restored 65897 of 66106, fillers 654
    expect   ss setup    97.4 hold    16.8  ff setup   355.5 hold    12.0  slew 0  cap 0
    route   7_2_route: 266 nets to route, 216 clock nets keep their rule
    route   7_2_route: 0 routing violations
    routed   ss setup    86.2 hold    17.0  ff setup   355.4 hold    11.7  slew 0  cap 0
    route   7_4_route: 0 nets to route, 216 clock nets keep their rule

The first route left no endpoint below the 10.5 ps trigger, so the hold
step added nothing and the second route only extracted. The clone was then
moved to commit f9bf0c1, whose only change is the bench case that kills
the mutant of R13, and ``make eco1-src`` made the patched copy again. The
sign-off command then ran with ``--record`` on each configuration, release
1.0's alongside the ECO stage::

    SIGNOFF PASS lumajang_hte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lumajang_hte_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's figures came out equal to R12's, so runs/signoff.csv kept
its rows, and release 1.1's 14 figures were added (commit 4e28d74). The
frozen check kept ports, pins, pin order, outline, placement and clock
tree, with the 62 removed gates and the new flop excepted, and gave 141
cells added, 62 removed, none resized or moved. Equivalence proved every
one of 7,085 registers against the reference netlist. Of the mutants only
R12's survivor 6 was left.

When the release run started, make ran the ECO's final step again, because
it had copied the SPEF with the route's date, older than its digest. The
run was stopped, the step now dates its copy (commit 813c3a4), and the
release run was started again on that commit.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit 813c3a4 ran
the ECO's final step once more with the dated copy, rebuilt nothing else,
and ran the sign-off command on both configurations side by side::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lumajang_hte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lumajang_hte_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check and failing case then passed on both layouts, and make
exited with status 0 after 67 minutes. On release 1.1 the scan flush
passed through all 16 chains of the ECO's netlist, chain 3 now holding 444
flops, and the latency and four-state checks passed on the patched RTL::

    check_scan PASS: 16 chains of up to 444 flops flush a 256-bit pattern
    check_clock_balance: clk_core mean 350.7 ps, clk_cfg mean 343.5 ps, gap -7.2 ps, limit 30.0 ps
    report_scan_enable: shift ff  loads 7190  nets 458  setup 6465.2 ps  hold 29.3 ps  worst slew 102.9 ps at load_slew537/A
    compare_lef_pins PASS: 1256 pins of build/eco1/handoff/lumajang_hte.lef equal those of build/handoff/lumajang_hte.lef
    check_handoff PASS: func ff read without a message, worst setup 349.284 ps, hold 11.650 ps

The figures of both releases are compared below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0 (R14)
     - Release 1.1 (R15)
   * - Setup at SS, sign-off
     - +85.9 ps
     - +86.2 ps
   * - Hold at SS / FF, sign-off
     - +19.6 / +5.4 ps
     - +19.6 / +11.65 ps
   * - Port registers to clock mean, func, SS
     - 37.4 ps
     - 37.3 ps
   * - Cells, utilization
     - 40,859, 55.82%
     - 40,938, 55.84%
   * - Power at TT (estimate)
     - 132.76 mW
     - 132.77 mW

The CI entry point (.ci/run) passed on a clean clone of commit c493287 in
14 minutes, with the ECO's lock, design and bench checks on the patched
copy.

2.21 R16, spare stage trials of release 1.2
-------------------------------------------

R16 ran the spare stage of release 1.2 on R15's build of release 1.1, at
eight threads, in three trials. Each trial's groups came from
eco/eco2_groups.tcl on 1.1's final database.

T1 placed the first plan, 54 groups of 22 spares and two ties (1,296
cells), with each spare flop on the leaf of the nearest register. The
placement passed, but its review (DR-30 to DR-38) found a strip between
the buffer macros 40.7 to 43.6 um from any spare, too few multi-input
cells for two changes of 1.1's size, and clock stubs of up to 62 um on the
flops of the lane channel groups. Its route was stopped, and the plan was
changed as section 4 and 5 of the spare plan now give.

T2 placed 56 groups of the larger kit (2,009 cells), each flop beside a
register of an ungated leaf. It routed clean in two sessions, the first of
which stopped on DRT-1231 at an untouched flop::

    route   stopped at u_egress.sector_data\[497\]$_DFFE_PP_/SI (DRT-1231), net net9488 cleared for the next session
    route   8_2_route: 0 routing violations
    routed   ss setup    87.4 hold    17.4  ff setup   355.0 hold    10.4  slew 0  cap 0

The sign-off command passed every check but record (no row yet), with hold
at FF of +10.427 ps. The worst hold path ended at
g_lane[3].u_lane.generation_extract[0], whose leaf of 8 pins carried three
spare flops (g06, g08 and g56), so the plan now allows one spare flop to a
leaf, and three groups lost theirs.

T3 placed the final plan, 56 groups with 46 spare flops (2,006 cells). It
routed in two sessions, the first stopping on DRT-1231 at the same pin, and
the stage expected hold at FF of +11.7 ps from 1.1's SPEF and measured
+11.5 ps after the route::

    spare   56 groups, 1894 spare cells, 112 tie cells
    spare   46 nets cleared, spacers restored 64333 of 66551, fillers 3278
    route   8_2_route: 159 nets to route, 216 clock nets keep their rule
    routed   ss setup    88.2 hold    17.4  ff setup   355.0 hold    11.5  slew 0  cap 0

``signoff run signoff/lumajang_hte_eco2.toml --record`` then gave SIGNOFF
PASS with 29 checks passed and 14 figures written to runs/signoff.csv
(commit 8bc4441). The frozen check kept ports, pins, pin order, outline,
placement, netlist, logic and clock tree with the 2,006 spare and tie
cells excepted, and gave 2,006 cells added, none removed, moved or
resized, and 477 nets rerouted against the bound of 500. Equivalence,
structure, clocks and constraints passed with the spares in the netlist.
make eco2-check, eco2-report-spares, eco2-check-handoff (with the spare
map of 2,006 cells) and eco2-cases passed on T3. The first flop bound of
the report, 22 um at the 95th percentile, had no derivation and failed on
T3 at 22.19 um. It is now 24 um, derived in section 4 of the spare plan.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (R15)
     - T2
     - T3 (sign-off)
   * - Setup at SS
     - +86.2 ps
     - +87.4 ps
     - +88.2 ps
   * - Hold at FF
     - +11.65 ps
     - +10.43 ps
     - +11.45 ps
   * - Cells added, nets rerouted
     - n/a
     - 2,009
     - 2,006, 477
   * - Leakage and clock power at TT
     - 2.6303 mW, 5.7518 mW
     - n/a
     - 2.6317 mW, 5.7664 mW

A make target run at two threads during the trials rebuilt release 1.0's
floorplan, placement and tree in the R15 build, since each stage digest
holds the thread count. It was stopped, the databases came out equal to
R15's, and the digests and logs were copied back from R15's build.

2.22 Mapping study of release 1.2
---------------------------------

eco/eco2_study.py maps release 1.1's 67 gates again onto the spare types,
which gives 118 gates (35 NAND2, 22 NOR2, 18 OAI21, 18 inverters, 13
AOI21, 6 XOR2, 3 XNOR2, 3 AOI22 or OAI22) and one flop, proves the mapping
equal to 1.1's cones by a SAT miter in Yosys, places it twice on spares
that neither fit shares, and times both fits in a scratch session with
the changed nets estimated from placement. Three rounds were run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Round
     - Fit 1, setup at SS through spares / design
     - Fit 2, setup at SS through spares / design
     - Database
   * - 1, nearest free spare for each gate, first kit
     - -187.6 ps
     - -602.0 ps
     - T1 placement
   * - 2, each cone whole in the nearest group with room
     - +104.4 ps
     - -217.8 ps
     - T3 placement
   * - 3, both fits planned together, cones split into whole fan-in
       trees, spare buffers on new nets over 20 um
     - +62.2 / +25.3 ps
     - +30.1 / +5.9 ps
     - T3 placement
   * - 3, same
     - +60.8 / +5.5 ps
     - +48.6 / -1.0 ps
     - T3 after the route

Hold at FF through the spares stayed above 44 ps in every fit. Round 3
passed on T3's placement and on T2's route, but on T3's route fit 2 takes
the design's worst setup to -1.0 ps. That path runs from
u_parser.next_index[0] to the enable of the parse clock gate, through an
old net whose load a spare input far from its driver raises. Round 1 also
found that read_spef drops earlier placement estimates (DR-39).
