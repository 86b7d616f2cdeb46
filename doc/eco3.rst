==========================================
Lumajang-HTE release 1.3 fix plan
==========================================

1 Purpose
=========

Release 1.3 is release 1.2 with one functional fix, made in the metal and
via layers alone on the spare cells of release 1.2. It mends review
finding DR-26 for a class bit fault in sector 1, 2 or 3 of a flit. Every
cell of release 1.2 keeps its place and size, and only connections and
the wires of the changed nets change.

The fix exempts the sector that aborts a flit by a class change from the
cancelling of pending first halves (Lumajang-HTE port interface, section
9.3). The credit rule of release 1.1 (section 9.1) is not changed, and
neither is any port.

2 The failing case
==================

A response flit R1 ends with the first half of a straddled header in slot
3 of sector 3. A request flit A follows, with one class bit flipped to
response in sector 1, 2 or 3. Response flit R2 then opens with the second
half in slot 0 of sector 0. Every header is valid.

In releases 1.0 to 1.2, every dropped or aborted sector cancels the
pending first half of the class that its own class bit names. The sector
of A with the flipped bit is a framing error (section 9.1). A is aborted,
and the sector starts a dropped run because its index is not 0. Its class
bit names the response class, so the pending first half of R1 is
cancelled and flagged invalid, and R2's second half is malformed. The
table below gives the outcome of each case in release 1.2, as the review
case shows it (tests/cases/review_class_flip_pending.txt).

==============  ==================  =======================  ====================
Flipped sector  MALFORMED increase  Response slots flagged   Request credits
==============  ==================  =======================  ====================
none            0                   0                        1
0               2                   2                        1
1               1                   2                        1
2               1                   2                        1
3               1                   2                        1
==============  ==================  =======================  ====================

A is dropped with one request credit and four sectors in DROP_FRAMING in
every case, as the credit rule requires. Only the cancelling is wrong. One
class bit fault in a request flit must not change a stored response flit.

3 The rule of release 1.3
=========================

The sector that carries the flipped bit is the one that aborts A, because
its class differs from that of A's sector 0. Such a sector is either the
fault itself, and then it names the class that was not sent, or the first
sector of a flit of the other class after a flit cut short, and then the
sectors of that flit that follow it are dropped too and carry its class.
Release 1.3 therefore takes its class out of the cancelling:

- Every dropped sector cancels the pending first half of the class that
  its class bit names, as before, except a sector that aborts a flit
  because its class differs from the flit's. That sector cancels nothing
  of its own class.
- An aborted flit cancels the pending first half of its own class, the
  class of its sector 0, as before. This also resolves invalid a header
  that the flit shares with the previous flit of its class.
- A flit dropped because its half is full cancels the pending first half
  of its class, as before.

Worked through the failing case, the flipped sector of A aborts A and
cancels nothing. A's other sectors carry the request class, and no
request half is pending once A's sector 0 has been taken, so they cancel
nothing. R1's first half stays pending, and R2's second
half joins it. The credits are those of release 1.1 in every case, since
the credit logic is not touched.

A flipped class bit in sector 0 stays as listed. Sector 0 of A is then
taken as the start of a response flit, and its slot 0 holds no second
half, so R1's first half resolves as an orphan in that cycle (section
5.4), before any framing error is seen. MALFORMED counts R1's orphan and
R2's second half, and two response slots are flagged. The port interface,
section 9.1, states this outcome.

A rule that cancels only the class that a dropped run credits, at its
credited index 3 sector, was tried first and dropped. It mends the same
single faults, but a run that returns no credit then cancels nothing. With
two faults, a first half of the class then stays pending across a dropped
flit and joins the second half of another header, so two headers become
one that passes every check. The fault enumeration of section 5 counted
732 such cases for that rule, against 18 for release 1.1.

4 RTL change
============

The change is one term in the parser (eco/eco3_rtl.patch, applied to
release 1.1's patched copy, which is the RTL of release 1.2)::

    class_abort = abort_flit & (sector_class != flit_class)
    cancel      = ({2{(framing_drop & ~class_abort) | full_drop}} & class_hot)
                | ({2{abort_flit}} & flit_hot)

A class abort with index 0 starts a new flit and is no framing drop, so
only a class abort with index 1, 2 or 3 changes. The change reaches four
registers of the parser: the two pending valid bits and the two bits of
the pipelined forced resolve. No port, counter or credit register changes.

5 Verification of the rule
==========================

The rule was checked before the stage by the protocol models, the fault
enumeration, the bench of the 1.3 copy and a design review.

- The Murphi pipeline model takes the 1.3 rule as its default and checks
  that a straddled header between two fault-free flits is joined. Its
  variant with the 1.2 rule stops on that check (Lumajang-HTE protocol
  models, section 5.7). make model passed every run in 7 min 29 s.
- eco/framing_faults.py frames every stream of three flits with every
  single fault and every pair of faults. The credits of 1.3 equal those of
  1.1 in all 9,688 cases. The 72 class bit faults in sectors 1 to 3 are
  the only single faults whose outcome changes, and each now leaves the
  straddled header joined. The 24 class bit faults in sector 0 keep their
  outcome. Among the two-fault rows of the port interface, section 9.1,
  the outcome changes in 144 of the 1,528 cases of neighbouring flits, 24
  of the 312 with one extra credit and 120 of the 432 with one credit
  lost, and headers left unjoined fall from 408 to 144 over these rows.
  In 18 of the 432 cases, release 1.3 joins two headers that release 1.1
  keeps apart (DR-41, and Lumajang-HTE protocol models, section 5.7).
- The bench of the 1.3 copy (eco/eco3_tb.patch) models the 1.3 rule from
  the port interface and runs the DR-26 stream with sector 0, 1, 2 or 3
  flipped, beside a pending half of either class, and a class bit flipped
  in a flit sent into a full half. Four two-fault cases beside a pending
  half check what the rule decides with two faults, the input of DR-40
  among them. All nine bench runs pass on the 1.3 copy. On release 1.2's
  function (make eco3-sim-old) exactly the seven cases whose outcome the
  rule changes fail, the six DR-26 cases of sectors 1 to 3 among them, and
  every other case passes.
- Of 41 mutants of the changed expression (make eco3-mutants, each built
  in its own copy and run on every bench run, 36.6 min), 40 are killed.
  The one left puts abort_stored in place of abort_flit in the abort term,
  which is equivalent because an aborted flit that is dropped as full has
  no pending half or open join of its class, as the script states. The
  full-half case was added because that mutant in the class-abort term
  survived without it. The withdrawn rule, restored as a mutant, fails the
  two-fault cases.
- The review of the rule against the requirements, the plan, the port
  interface and this plan found DR-41 to DR-44, each with a failing case
  under tests/cases/review13 (Lumajang-HTE design review). DR-41 is a new
  two-fault weakness of the rule and stays open.
- A candidate mend of DR-41 was measured after release 1.3's stage, in
  the fault enumeration only (rule deferred-cancel): a flit that starts
  while the run of a sector 1 class abort is still uncredited cancels the
  pending half of the class of the sector that aborted, the other class
  than the aborted flit's. The framing state already holds that run, so
  no register is added. With it the 18 two-header joins of DR-41 are
  gone, and no row joins two headers more often than 1.1. The credits
  equal 1.1's in all 9,688 cases, the single faults end as in 1.3, and no
  case leaves a straddle unjoined that 1.1 joins. The price is 144
  two-fault cases in which a straddle that 1.3 joins is left unjoined,
  because a class abort at sector 1 cannot show which of its two sectors
  is wrong.
- The candidate's RTL trial (run R21, make dr41-sim, dr41-review and
  dr41-cone) adds one term to the cancel of eco/eco3_rtl.patch
  (eco/dr41_candidate.patch) and gives the 1.3 bench the candidate's rule
  and the DR-41 stream (eco/dr41_tb.patch). All nine bench runs pass, and
  the DR-41 review case passes. In the 8,944 fault pairs of
  review13_faults.py the candidate misroutes 10 second halves, against 20
  for 1.3 and 10 for 1.2, and the 10 left are DR-45, a cut after sector 0
  that no rule can separate from a single fault. It changes 11 registers
  of the parser against the 4 of this fix (a cone copy of 52 gates, where
  this fix's cones take 16), so it is left for a later release.

6 Correction at the changed pins
================================

Copying the changed cones of the reference netlist, as release 1.1 did
(eco/eco1_cones.py), takes 21 gates of the reference netlist of the
first rule, which map onto 48 spare gates and 6 spare buffers over eight
groups. Their paths are long chains of X1 spares up to 45 um from their
registers, and the fit timed at -192 ps of setup at SS (run R18, trial
T1). The stage therefore writes the fix as a correction of each changed
register's old data net, which the layout already times with room to
spare (eco/eco3_patch.py).

Where the old rule cancels the class of a sector and the new one does not,
the sector is a framing drop that aborts a flit by a class change. With
drop for that condition and class[c] for the sector's class::

    pending_valid[c] D       = old D | (pending_valid[c] & ~reset & class[c] & drop)
    parse_resolve_force[c] D = old D & ~(class[c] & drop & ~stall)

The forced resolve register holds its value while the parser stalls on a
two-pass sector, so its correction is masked by the stall. A probe copy of
the 1.3 RTL names drop, class, stall and reset (eco/eco3_probe.patch), and
is synthesized only to find them. Each is matched by value to a net of the
layout's own netlist on 8,192 random patterns of every register, macro
output and input port, and a probe net that the layout lacks is copied as
a small cone. The four corrected pins are then simulated against the
reference netlist of 1.3 and must agree on every pattern. The equivalence
check of sign-off proves the result.

The table below gives the three attempts that mapped and timed (run R18).
The setup and hold figures are those of the worst path through the
spares, at SS and FF, with the new nets estimated from placement.

=====  =======================  =====  ======  =======  =========  ========
Trial  Method and rule          Gates  Spares  Groups   Setup, ps  Hold, ps
=====  =======================  =====  ======  =======  =========  ========
T1     cone copy, first rule    21     54      8        -192.1     46.3
T2     correction, first rule   17     32      5        +71.8      48.7
T3     correction, final rule   13     20      4        +64.0      38.7
=====  =======================  =====  ======  =======  =========  ========

T1 matched its held nets by name against 1.1's reference netlist, whose
internal names differ from the layout's, so its figure only shows the
depth of the copied cones. The correction matches by value on the
layout's own netlist.

7 Mapping and connections
=========================

The correction is mapped onto the spare types by the mapping study's
steps (eco/eco3_map.py, which reuses eco/eco2_study.py): Yosys and ABC map
the gates onto the kit, a SAT miter proves the mapped cone equal to the
correction, the cones are placed register by register, least slack first,
each whole in the nearest group with room, and spare buffers are put on
old nets of low slack and beside far drivers. Only free spares are
offered. The connection list is timed before it is applied, with the new
and changed nets estimated from placement and merged into release 1.2's
SPEF, so the new wires are timed (DR-39).

The stage then moves pins only (eco/eco3_connect.tcl). A spare input
leaves its tie net and joins a signal net, a spare output drives a new
net, and the data pin of each corrected register leaves its old net for
the correction's output. No cell is added, removed, moved or resized.

Before any pin moved, the connection list of the final rule was timed at
+63.9 ps of setup at SS and +38.7 ps of hold at FF through the spares, with
the design's worst hold at FF unchanged at +11.5 ps (run R18, trial T4).
It uses 17 spare gates and 3 spare buffers in groups g29, g30, g31 and g36,
and changes 39 nets: 20 new nets driven by spares, 13 old nets that feed
spares or give up a register's data pin, and 6 tie nets that lose spare
inputs.

8 Route of the changed nets
===========================

The detailed router moves neighbours and clock trunks of a net that it
routes, whatever their wire type. The route step (eco/eco3_route.py)
therefore writes the connected database as DEF and reads it into a scratch
session in which every net that the fix does not change is special wiring,
which the router leaves alone. Cells more than 10 um from the changed nets
are left out of that session. An old net that gains a pin keeps its wiring
and gets a branch from the new pin to its driver, or to its nearest old pin
if the driver is more than 10 um away. An old net that loses a pin is routed
whole if its wiring lies on M1 to M3 only, and otherwise keeps its wiring
less the branch to that pin. A new net is routed whole. The
new wiring is then spliced into the connected database, and the splice
check (eco/eco3_splice.py) compares every other net with release 1.2's DEF
and fails on any difference.

Only M2 and M3 are offered to the router, with V1 and V2. The layers that
the fix changes are listed in the table below (run R18). M1 changes with
every pin that the fix connects, because the V1 via that reaches a pin
has an M1 enclosure that stands out of the pin. A trial of the sign-off
command with M1 in the frozen layers failed on 38 such vias, so M1 is not
frozen. M4 to M7 and V3 to V6 hold every shape of release 1.2, the power
grid on M6 and M7 included.

============  ======================================================
Layer         Change
============  ======================================================
M1            V1 enclosures of the connected and cut pins
V1, M2, V2    wires and vias of the changed nets
M3            wires of the changed nets
V3 to M7      none (frozen in sign-off)
============  ======================================================

Five masks change: M1, V1, M2, V2 and M3.

The first route of the final rule (trial T3) stopped on a short between
the output of spare_g30_nand2_4 and a clk_core leaf wire on M2 that runs
over the pin, both with M2 and M3 alone and with M4 added. The spare is
now on the stage's avoid list (eco/eco3_avoid.txt, with its reason), and
the mapping took another NAND2 of the same group. In trial T4 the first
session ended with one branch meeting its own net's wiring, and the second
session tried the next old pin of that net and routed all 39 nets with no
violation, in 349 s. DRT-1231 did not occur, since the
router sees only the changed nets and the cells near them.

The sign-off command's routing check then found ten minimum-area
violations on M2 and M3 of T4's layout, each the lone enclosure of a via
that the trimming of a net left behind: a VIA23 whose M2 branch to a cut
pin was removed, or a VIA12 on a kept pin whose M2 wire went with the cut
branch. A first repair also removed every via with one side touching
nothing, but on the tie nets that took vias that alone held a kept pin,
split their wiring and sent them whole, with their M4 wires. In trial T5
the nets that lose a pin and lie on M1 to M3 (the four corrected data nets
and the tie nets of g36) are routed whole, and the trimming removes a
via with one side touching nothing unless it stands on a kept pin. The
tie nets of g29, g30 and g31, which run on M4 as well, are trimmed. T5
routed clean in two sessions (330 s), and the sign-off command found no
routing marker.

9 Timing
========

The table below gives the worst slack in func mode of release 1.2's final
step and of the 1.3 stage's expect and final steps, as the stage scripts
time them, and of sign-off (run R18, trial T5), in ps.

==========================  ==========  ========  ========
Step                        Setup, SS   Hold, SS  Hold, FF
==========================  ==========  ========  ========
Release 1.2, final          +88.2       +17.4     +11.5
Expect, through the spares  +63.9                 +38.7
Release 1.3, final          +42.4       +17.4     +11.5
Release 1.3, sign-off       +42.4       +20.1     +11.45
==========================  ==========  ========  ========

The worst setup path of release 1.3 is the ingress sideband into the
forced resolve of the request class (u_ingress.side[9] to
u_parser.parse_resolve_force[0]), the path that release 1.2 met with
+90.1 ps, now through the spare OAI21 and inverter of the correction. The
routed wires of the correction on M2 and M3 cost 21.5 ps against the
placement estimate. Hold at FF is that of release 1.2, and no hold cell
was needed. Every clock net keeps its rule (216 of 216). make eco3-check
timed both modes at SS, TT and FF with every limit of release 1.0 met and
hold at FF above 10 ps.

10 Sign-off configuration
=========================

Release 1.3 is signed off by signoff/lumajang_hte_eco3.toml, which
includes the locked limits of release 1.3, equal to those of release 1.0.
Its design is the 1.3 copy and its reference netlist is that copy
synthesized with 1.0's script, so the equivalence check proves the
corrected layout against the new function.

The [frozen] table starts from release 1.2's final database and keeps
ports, pins, pin order, outline, placement, base layers and the clock
tree, and the layers V3, M4, V4, M5, V5, M6, V6 and M7. The netlist and
the logic are left out, because the fix changes both, and M1 is left out
for the reason of section 8. No exception is needed: no cell is added,
removed, moved or resized, and no filler, decap or tap leaves its site.

The goals hold cells added, removed, moved and resized at 0, the nets
rerouted at 39, the count of changed nets in the connection list, and
hold at FF at 10 ps or more, as for releases 1.1 and 1.2.

Run R18's trial T5 gave SIGNOFF PASS with --record (29 checks passed, the
antenna, rebuilt, levels and faults checks not applicable). The frozen
check passed 15 of 15 items, equivalence proved every register against
the reference netlist, and the goals gave 0 cells added, removed, moved
or resized and 39 nets rerouted. Wire length rose by 394 um to 355,964
um, and leakage, clock and total power are those of release 1.2 to
within 1 uW.

11 Spares after the fix
=======================

The spare report (make eco3-report-spares) counts a spare as used once
the fix takes an input off its group's tie net or loads its output, and
measures the reach of the free spares that remain against the plan's
bounds (Lumajang-HTE release 1.2 spare plan, section 4). On run R18 it
found the 20 used spares that the stage expects, and every register and
gate still within 28 um of a free spare of each logic type (the BUFx2 is
the farthest, 25.7 um worst and 17.6 um at the 95th percentile) and
within 33.0 um of a free spare flop. No region lost its reach.

The mapping study (make eco3-study) fits release 1.1's change once more
onto the free spares of release 1.3. The first attempt timed well through
the spares, +166.6 ps of setup at SS and +50.8 ps of hold at FF, but took
the design's worst setup at SS from +42.4 ps to -8.3 ps (run R18, trial
T5). Two of its spare inputs join nets on the path that release 1.3 now
makes the worst, the ingress sideband register u_ingress.side[9] among
them. The study isolates such nets with a spare BUFx2 beside the driver,
but the buffers of groups g29 to g31 next to the parser are taken by the
fix, and the nearest free one (g34) lies 16 um from the driver, so its
wire loads the driver that it should shield.

The study may now isolate such a net with a spare HB1 where one stands
nearer the driver than any free BUFx2 (--isolate-with-delay-cells, which
make eco3-study sets). The HB1 adds delay only to the spare inputs behind
it, which have slack to spare. In the second attempt, HB1 cells of g29,
g30, g31, g36 and g26 isolated five nets, and the fit passed with the
same slack through the spares and the design's worst setup at +15.2 ps
at SS, hold +11.5 ps at FF. A further change of release 1.1's size
therefore still fits once. Release 1.2's study runs without the option,
and its figures are unchanged.

12 Change list and masks
========================

make eco3-handoff writes the views of release 1.3 (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and both SDC modes), the spare map with the
used spares marked, and the change list (lumajang_hte_changes.csv, by
eco/eco3_changes.py). The change list names each pin connected or cut and
each net with new wiring, with the layers of its changed paths. It fails
on any cell that is added, removed or moved between releases 1.2 and 1.3,
or on a changed layer outside M1, V1, M2, V2 and M3. For run R18 it lists
58 pins connected, 38 cut and 39 nets with new wiring, on five masks.
