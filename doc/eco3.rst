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

The fix changes which class a dropped run cancels (Lumajang-HTE port
interface, section 9.3). The credit rule of release 1.1 (section 9.1) is
not changed, and neither is any port.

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
cancels nothing. A's other sectors carry the request class, and the
request half that A's sector 0 joined is already resolved, so they cancel
nothing that is pending. R1's first half stays pending, and R2's second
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
one that passes every check. The fault enumeration of section 6 counted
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

5 Correction at the changed pins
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

The table below gives the two attempts that mapped and timed (run R18).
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

6 Mapping and connections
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
