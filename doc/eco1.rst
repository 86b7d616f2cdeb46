=====================================
Lumajang-HTE release 1.1 ECO plan
=====================================

1 Change
========

Release 1.1 returns exactly one ingress credit for each flit that the port
controller sent when one sector index or one class bit is wrong, and after
one flit cut short (Lumajang-HTE port interface, section 9.1). Release 1.0
returns a second credit after an index 0 inside a flit (DR-17) or an index
3 in sector 0, and a credit of the wrong class after a flipped class bit in
sector 0. The change is made as a functional ECO on release 1.0's routed
layout, whose RTL, constraints and flow scripts stay frozen.

The RTL change is eco/eco1_rtl.patch. It touches two units, as the table
below lists.

=================  =========================================================
Unit               Change
=================  =========================================================
hte_parser         New register flit_restarted, set when a flit starts with
                   an index 0 that aborted a flit that was not restarted
                   itself. New next state of run_aborted, which a class
                   change at sector 1 leaves clear and which the first
                   credited index 3 of a run sets. parse_drop_credit also
                   marks an abort that only releases its entry.
hte_class_buffer   An abort and a run credit in the same cycle release the
                   entry and return no credit. In release 1.0 they never
                   coincide.
=================  =========================================================

No port, pin, clock, macro or pipeline stage changes, so the interface
timing of release 1.0 holds, and the ECO adds no flop on any port path.

2 Netlist patch
===============

The patched copy of the RTL is synthesized with release 1.0's script and
settings (make eco1-synth), which gives the reference netlist of the
change. No tool computes a functional patch, so eco/eco1_cones.py finds
it. Both synthesized netlists are simulated on the same 8,192 random values
of every register output, macro output and input port. The pins whose
values differ are the changed ones, and their fan-in cones are copied from
the reference netlist into the layout. A gate of a cone whose output equals
a net of release 1.0 that the layout still holds is read from that net
instead of being copied. The matches rest on simulation, so sign-off's
equivalence check between the final netlist and the reference netlist is
what proves the patch.

On release 1.0's database the patch is the following.

==========================================  ==========
Item                                        Count
==========================================  ==========
Flop data pins whose function changed       11
Registers added                             1
Gates copied from the reference netlist     67
Gate inputs read from nets of release 1.0   76
Gates removed as dead logic                 62
==========================================  ==========

The eleven pins are the data pins of run_aborted, parse_drop_credit and the
eight credits_due bits of the two class halves, and of the new
flit_restarted.

3 Stage
=======

The stage (make eco1) reads build/flow/6_final.odb and writes its own
database, netlist, SPEF and GDS in build/eco1/flow. Its steps are listed
below, each with its own database.

==========  =====================  =========================================
Step        Database               Work
==========  =====================  =========================================
edit        7_1_edit.odb           Patch, first places, scan and clock of the
                                   new flop, slew and setup repair, hold
                                   cells on release 1.0's SPEF, legal places
                                   for new cells only
route       7_2_route.odb          Detailed route of the cleared nets,
                                   extraction
hold        7_3_hold.odb           Delay cells ahead of each endpoint that
                                   the route left below the trigger
route       7_4_route.odb          Detailed route of the cleared nets, if
                                   any, and extraction
final       6_final.odb            Netlist, DEF, SPEF and reports
==========  =====================  =========================================

Every start cell keeps its place. Decaps and fillers are taken out while
new cells are placed, and each goes back where its sites are still free.
The rest of its span gets plain fillers. A new cell starts at the mean of
the pins it joins and is legalized with every unchanged cell locked, so it
lands in free sites beside its logic. Only nets on a new, resized or
removed cell lose their wires and are routed again, and every clock net
keeps its double-spacing rule, which the route step checks.

The new flop is an SDFHx1 scan flop. It hangs on the nearest register leaf
of clk_core and enters the scan chain just ahead of the nearest flop whose
scan input comes straight from another flop, so no lockup latch or chain
end is split. Its chain grows by one flop, and build/eco1/flow/
scan_chains.txt lists the new chain.

Release 1.0 holds no spare cells, so the change cannot be made in metal
alone. It adds, removes and resizes base-layer cells, and the GDS changes
on every layer.

4 Hold margin
=============

Release 1.0 passes hold at FF by 5.4 ps. Flat timing at a chip top reads
hold inside a block 4 to 6 ps worse than the block alone, so release 1.1
brings it to at least 10 ps as sign-off measures it, and its sign-off
configuration has a goal on it. repair_timing estimates every net from
placement, clock nets included. On release 1.0's database its figures at
FF came out up to 8 ps above those on the SPEF, so a repair to 16 ps read
7.9 ps on the SPEF. The stage therefore mends hold on parasitics from SPEF.
Each endpoint below the margin of 12 ps at FF gets a delay cell (HB1 to
HB4) just ahead of its pin, grown until the pin meets the margin, as long
as its setup slack stays above 60 ps. An endpoint that the reserve stops
is listed in the stage summary.

The edit step does this on release 1.0's SPEF, which still holds every net
but the changed ones. The route then changes the parasitics of the cleared
nets, so the hold step mends, to the same margin, each endpoint that the
extraction of the route puts below 10.5 ps. The 2 ps between the margin and
sign-off's 10 ps cover the reroute. When no endpoint is below 10.5 ps, the
second route has nothing to route and only extracts.

5 Sign-off configuration
========================

signoff/lumajang_hte_eco1.toml includes the locked limits of the ECO,
which equal release 1.0's. Its design is the patched copy, its reference
netlist is the synthesized copy, and its layout is the stage's. Its
[frozen] table starts from release 1.0's database. The items kept and
those left out are listed below.

============  ======  =======================================================
Item          Kept    Reason
============  ======  =======================================================
ports         yes
pins          yes
pin_order     yes
outline       yes
placement     yes     with the 62 dead gates that the patch removes
                      excepted by name. Decaps and fillers are not judged.
clock_tree    yes     with the new flop, the tree's one new sink, excepted
netlist       no      the change adds a register and changes eleven cones
logic         no      a functional change, proved by the equivalence check
base_layers   no      cells are added and removed, so the change is not
                      metal-only
============  ======  =======================================================

The configuration's own targets are goals on the frozen figures, derived
from the change as the table below shows. The trial on release 1.0's
database (run R13) and the release build (run R15) are given beside them.

==============  =====  =====  =====  ==========================================
Figure          Goal   R13    R15    Derivation
==============  =====  =====  =====  ==========================================
cells_added     160    141    141    68 patch cells, one delay cell for each
                                     of the 70 endpoints of release 1.0 below
                                     12 ps at FF, and room for a second round
cells_removed   62     62     62     the dead gates of the changed cones
cells_resized   0      0      0      no start cell is resized
cells_moved     0      0      0      no start cell moves
nets_rerouted   1,000  675    661    the nets of new and re-connected pins,
                                     and the neighbours that the router
                                     moves with them
==============  =====  =====  =====  ==========================================

A further goal holds the hold slack at FF to at least 10 ps (section 4).

