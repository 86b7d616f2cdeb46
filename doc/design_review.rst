===============================
Lumajang-HTE design review
===============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it, and every fault found is listed below with its failing case, the
fix taken into the plan or the port interface, and the test or run that
covers it. DR-11 to DR-16 come from the review of the changes that removed
the park register, and DR-19 to DR-25 from the review of the closure and the
hand-off views. DR-26 to DR-29 come from the review of the release 1.1
framing rule and its ECO plan, made before the rule's RTL was synthesized
into the layout, and DR-17 is closed by release 1.1. DR-30 to DR-38 come
from the review of the release 1.2 spare plan, made on its first placed
database before the stage was routed, and DR-39 from the first round of
its mapping study. DR-40 comes from the fault enumeration of the first
release 1.3 rule, and DR-41 to DR-44 from the review of the final release
1.3 rule and its fix plan, made before the stage was routed. DR-45 comes
from the fault pairs of the RTL trial of the DR-41 candidate (run R21),
DR-46 from the fault enumeration of the release 1.3 credits, and DR-47 to
DR-49 from the review of the release 1.4 rule, made on its RTL before the
layout was built. DR-26 is
closed by release 1.3 for a class bit fault in sectors 1 to 3, and by
release 1.4 for sector 0. Release 1.4 also closes DR-41, DR-42, DR-45 and
DR-46 with the framing rule of the port interface, sections 9.1 and 9.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A sector ending with a first half waits in the parse stage while a
       table access holds the ingress register, so the second half can
       never enter and the port stops.
     - high
     - A table access never occupies a pipeline register. It takes a lane
       cycle with no lookup, made by one cycle of in_ready low, and a header
       is ordered by the lane cycle of its last half.
     - Bench run ``tables``, Murphi pipeline model
   * - DR-2
     - A chain of response flits that each end with a first half, with
       response egress stalled, holds back requests under a rule that pairs
       flits for credits.
     - high
     - No pairing rule and no join wait. The first half waits as a pending
       register of its class, its flit waits in the buffer as the newest of
       its class, and the other class flows on.
     - Bench run ``classes``, Murphi message model
   * - DR-3
     - A bit error in the flit that holds the second half of a straddled
       header is hidden, because the first flit leaves with a good CRC.
     - high
     - The header is invalid in both flits if either flit fails its CRC,
       and the first flit is complete only when the second flit's verdict
       is known.
     - Bench run ``errors``
   * - DR-4
     - A reset of clk_core alone leaves the port controller with stale
       ingress and egress credits and frames later flits off by the sectors
       of a cut flit.
     - high
     - rst_core_n is shared with the port controller. Ingress credits start
       with the enable bit, egress returns count only while crd_ready is
       high, and framing errors and full halves drop sectors.
     - Bench runs ``reset_core`` and ``credits``
   * - DR-5
     - A reset that falls just before the edge of a table write writes some
       lane copies and not others.
     - high
     - Two-flop synchronizers and synchronous resets with both clocks
       running. A table access is written in every lane or in none.
     - Bench run ``reset_min``, four-state reset simulation, signoff
       crossings
   * - DR-6
     - A cfg_* output launched by clk_core has 941 - 1,035 - 30 = -124 ps
       before any logic.
     - high
     - Every cfg_* port is driven or captured by a clk_cfg flop.
     - Signoff timing of cfg_* ports in func at SS, early run in CI
   * - DR-7
     - A REMAP_HIGH write commits with a low word staged for another entry,
       or one left over from before a clk_cfg reset.
     - medium
     - The staged low word keeps its index and a valid flag, cleared by
       either reset and by every commit. A mismatch returns SLVERR and
       writes nothing.
     - Bench runs ``tables`` and ``reset_cfg``
   * - DR-8
     - Two columns of four buffer macros are 112 um tall against a south
       half of 106.5 um, and one column's pins face the other's back.
     - medium
     - Four columns of two, 61 um tall, each with a 5 um pin channel on its
       west side.
     - Floorplan check in CI, placement congestion map
   * - DR-9
     - The spare pipeline edge is used by both a split stage and a second
       lane pass, so a sector is written at edge 10 or 11.
     - medium
     - A stage may be split only if every sector is still written within
       nine edges. With four lanes no sector takes a second pass.
     - Latency measurement at LANES = 4
   * - DR-10
     - Removing only the layers named M8 and M9 leaves V7, V8, V9 and Pad,
       so a routing layer remains above M7.
     - medium
     - Every layer above M7 and every via and via rule using them is
       removed, and the set-up script fails unless M7 is the top routing
       layer.
     - Set-up script check, seen to fail on the nine-layer LEF, GDS layer
       scan
   * - DR-11
     - Parked sectors cost ingress cycles, so alternating classes with
       straddles at flit ends lose one sector in nine (484 Gb/s).
     - high
     - No park register. A straddled header is looked up in the lane cycle
       of its second half, which holds every rewritten field.
     - Bench run ``classes``, workload throughput figure
   * - DR-12
     - A CRC failure in the second flit would have to change a header
       already covered by the first flit's final CRC.
     - high
     - No data of the first flit changes after its CRC is final. Only the
       sideband flags, which the CRC does not cover, are set late.
     - Bench run ``errors``
   * - DR-13
     - Flits dropped at ingress never return their credit.
     - high
     - An aborted flit returns one credit, and so does a dropped run that
       ends with an index 3 sector.
     - Bench run ``errors``
   * - DR-14
     - After a dropped flit, the halves of two different headers are
       joined.
     - high
     - Every dropped or aborted sector cancels the pending first half of
       its class.
     - Bench run ``errors``, Murphi pipeline model
   * - DR-15
     - A flit that starts correctly and breaks off is left half stored.
     - medium
     - The broken flit is aborted, its stored sectors are discarded and its
       credit is returned.
     - Bench run ``errors``
   * - DR-16
     - Paths between clk_core and clk_cfg are signed off with no skew
       between the two clock pins.
     - medium
     - A skew of at most 20 ps between the clock pins is a chip
       requirement, and the constraints add it to the setup and hold
       uncertainty between the two clocks, in both directions and both
       modes.
     - Signoff timing (slack) in func and shift
   * - DR-17
     - A sector 1 to 3 whose index reads 0 aborts its flit and returns one
       credit, then starts a new flit that the port controller never paid
       for, and the abort of that flit returns a second credit.
     - medium
     - None in the design. Framing by counted position would give exact
       credits but misframes every later flit after one short flit from
       the port controller, while framing by index recovers at the next
       index 0. The extra credit can only let the controller send a flit
       into a full half, which is then dropped and counted (DROP_FULL), so
       no stored flit is corrupted. The index rule stays, and the weakness
       is listed.
     - Murphi pipeline model variant ``pipeline_index_framing`` (fails as
       expected), bench run ``model``
   * - DR-18
     - With fewer than four lanes, the ingress register could refill while
       the parse stage holds a sector for its second pass, so the idle
       cycle made for a table access is filled and the access waits for
       as long as traffic continues.
     - low
     - None needed at ``LANES = 4``, which never takes a second pass. For
       fewer lanes, in_ready must stay low during a hold and the access's
       idle cycle must never be one of the hold cycles.
     - Murphi pipeline model variant ``pipeline_gap_refill``. The
       release is built with four lanes. The bench at ``LANES = 2``
       (``make sim-lanes2``) runs the model run's table write at eight
       offsets of a full stream of four-header sectors, each of which
       takes two lane passes there, and every write is answered within
       40 cycles while the stream stays full. No design with the refill
       was run on it.
   * - DR-19
     - The ECO stage took the double-spacing rule off every clock net and
       routed every signal net again, so signal wires could be laid at
       minimum spacing beside clock wires routed at double spacing, and
       no report showed it.
     - high
     - Only the nets of new, resized, moved or removed cells lose their
       wires. The clock nets keep their rule, and the stage fails if one
       loses it. A pin without an access point (DRT-1231) on an untouched
       cell clears that pin's net and routes again.
     - ECO summary and rule count of the release run (runs/runs.rst)
   * - DR-20
     - The ECO repair timed a net that a hold buffer had split with the
       parasitics of its old route from the SPEF. A flop output that
       reached one buffer still carried 11.7 fF, so a path counted at
       +12 ps of hold read +2.3 ps once routed.
     - high
     - The placement estimate is made ahead of the SPEF, so every net the
       repair changes is estimated again.
     - ECO expected and sign-off slacks of the release run
   * - DR-21
     - scan_en was held by case analysis in both modes, so the net to
       7,189 scan flop and clock gate enables was timed only in the flow
       and never at sign-off.
     - medium
     - scan_en is free in shift mode and timed at the 10 ns shift period
       within its 3000 ps test port budget, with the full hold check. It
       stays at 0 in func.
     - Sign-off slack in shift, ``make report-scan-enable``
   * - DR-22
     - A level-4 clock tree net carried ten leaf buffers and seven macro
       feed buffers across 72 um, and its far end read 59.4 ps against
       the 60 ps bar at TT.
     - medium
     - A fed leaf net whose loads exceed 45 ps at SS is split onto a copy
       of its driver, each register-file clock pin has its own buffer, and
       feed wires over 50 um get a BUFx12.
     - ``make check-clocks`` on the release run
   * - DR-23
     - The hand-off SDC of each mode sourced the sign-off command's helper
       from an absolute path, so it did not read in the chip team's timer.
     - high
     - Each mode's SDC is written by the timer with the port delays
       resolved against a reference register pin, and read back on the
       hand-off netlist, SPEF and kit Liberty alone.
     - ``make check-handoff``
   * - DR-24
     - The LEF abstract carried obstructions on the implant layers from
       the cell views.
     - low
     - They are dropped after the abstract is written, so obstructions
       lie on M1 to M7 only.
     - ``make check-handoff``
   * - DR-25
     - The seven-metal set-up script read FLOW_HOME before its options, so
       the hand-off copy stopped outside this machine even with ``-in``.
     - low
     - The kit's LEF comes from ``-in`` and falls back to FLOW_HOME only
       when that is not given.
     - ``make check-handoff`` (set-up script run alone)
   * - DR-26
     - A response flit ends with a first half, then a request flit has
       one class bit flipped, then the response flit with the second half
       follows. The request sector read as a response cancels the pending
       response half, so the straddled response header leaves flagged
       invalid and MALFORMED counts it. With sector 0 flipped, the request
       flit is taken as the next response flit and resolves the half as an
       orphan.
     - high
     - None in release 1.1, which keeps the cancelling of section 9.3 of
       the port interface, as release 1.0 does. Cancelling by the class
       that the rule credits would mend sectors 1 to 3, but sector 0's
       class decides at once whether the half is an orphan. The port
       interface, section 9.1, now states the effect, and it is listed
       as open.
     - Review case review_class_flip_pending (fails on the 1.1 bench with
       a directed run that is not part of the bench). Closed for sectors
       1 to 3 by release 1.3 (DR-26, closed, below)
   * - DR-27
     - A class bit flipped in sector 0 into a full half: the port
       interface counted four sectors in DROP_FULL and four in
       DROP_FRAMING, while the RTL counts one and three.
     - low
     - Sections 9.1 and 9.2 of the port interface count a full flit's
       sectors in DROP_FULL as they arrive, and the rest of an aborting
       run in DROP_FRAMING.
     - Bench case bench_framing_class_full_half, ``make eco1-sim``
   * - DR-28
     - The ECO's sign-off configuration kept placement and the clock
       tree without exceptions, while the edit removes dead gates,
       leaves some spacers out and adds a clock sink, and the ECO plan
       contradicted itself on moved cells.
     - medium
     - The [frozen] table excepts the removed gates, the spacers and the
       new flop, each with its reason, and the ECO plan states that no
       start cell moves.
     - ``signoff run signoff/lumajang_hte_eco1.toml`` (frozen)
   * - DR-29
     - Nothing held release 1.1 to the 10 ps hold margin at FF that the
       ECO plan promises, so a layout at 5.4 ps would pass.
     - low
     - The ECO's configuration has a goal of at least 10 ps on the hold
       slack, and the stage lists each endpoint that it leaves below 12 ps.
     - ``signoff run signoff/lumajang_hte_eco1.toml`` (goals)
   * - DR-30
     - Between the two rows of buffer macros no grid point survives, so
       605 cells of that strip (98 of them slot crossbar registers) lay
       40.7 to 43.6 um from the nearest spare of each type, above the
       24 um bound of the first plan.
     - high
     - Two groups stand in the strip (g55, g56), where the fillers and
       decaps hold a group's sites once. The bound is restated as the
       grid's 17.25 um plus the 10 um spread of legalization.
     - scripts/report_spares.py on the final database (make
       eco2-report-spares)
   * - DR-31
     - A group of the first plan held 15 multi-input cells, so two changes
       of 1.1's size (at least 82 multi-input cells each) needed 11 groups,
       and only four lay within 25 um of a parser point.
     - high
     - The kit follows the mapping of 1.1's cones onto the spare types
       (118 gates, mostly NAND2, NOR2 and OAI21) and holds 33 logic cells.
       The mapping study measures the fit.
     - eco/eco2_study.py (make eco2-study)
   * - DR-32
     - Spare flops hung on the nearest leaf net hung 27 to 62 um of clock
       stub on the leaves of the lane channel groups, which moved 1.1's
       sinks by up to 7.5 ps and took hold at FF on leaf 47 from 15.8 to
       7.9 ps on the placement estimate.
     - high
     - The spare flop stands beside a named register of an ungated leaf
       within 20 um of its group and shares its leaf. Groups with no such
       register have no flop.
     - make eco2-check (hold at FF of at least 10 ps) and the sign-off
       goal on hold
   * - DR-33
     - The delay that the first plan gave a fix (12 + 1.76 D ps) was below
       the kit's SS Liberty, which gives 63.6 ps for a NAND2x1 at D = 24
       um against 54 ps, before wire resistance, derate and a second cell.
     - medium
     - Section 4 takes its figures from the Liberty tables and sets the
       bound against the slack of a typical path.
     - Spare plan, section 4
   * - DR-34
     - The nearest spare flop of 64 clk_core registers of lane 0 and the
       table control near the north edge is on clk_cfg.
     - medium
     - The plan states that a spare flop takes the domain of the register
       beside it, and the mapping study takes a flop of the register's own
       domain.
     - eco/eco2_study.py
   * - DR-35
     - The make rules called scripts/report_spares.py and
       eco/eco2_study.py, which did not exist yet.
     - medium
     - Both scripts, each with a failing case.
     - make check-selftest
   * - DR-36
     - AOI21 tied low leaks 1,073 pW at TT against 449 pW tied high, and
       OAI21 tied high 1,262 pW against 551 pW tied low.
     - low
     - AOI21 is tied high and OAI21 low.
     - eco/eco2_kit.txt, scripts/report_spares.py (tie levels)
   * - DR-37
     - The plan said the macro channels hold no rows, but the lane
       channels are 11.7 um tall and hold 172 rows, 390 cells and 216
       taps.
     - low
     - Section 4 describes the real keep-outs (5 um pin channel and 1 um
       halo) and the rows of the channels.
     - Spare plan, section 4
   * - DR-38
     - The bound on rerouted nets did not follow from its own arithmetic.
     - low
     - Section 7 derives it again for the final plan.
     - Spare plan, section 7
   * - DR-39
     - read_spef in this OpenROAD drops the placement estimate of every net
       it does not hold, so a net made after the SPEF was written is timed
       with no wire. The stage's expect line and 1.1's hold round on the
       edit's nets rest on it.
     - low
     - The mapping study times its nets from a SPEF merged with their
       estimate. The expect lines of both stages are only a first look,
       since each route step extracts and times again. The scripts of
       release 1.1 stay frozen.
     - Route step of each stage (extracted timing), sign-off
   * - DR-40
     - A rule that cancels only the class that a dropped run credits, at
       its credited index 3 sector, leaves a first half pending across a
       dropped run that returns no credit. With two faults in one flit
       (sectors 0 and 3 read as index 1), the next flit's second half
       joins a first half of another header, and the header passes every
       check. The fault enumeration counts 732 such two-fault cases,
       against 18 for release 1.1.
     - high
     - Rule dropped before synthesis. Release 1.3 keeps the cancelling of
       every dropped sector and exempts only the sector that aborts a flit
       by a class change (port interface, section 9.3).
     - model/framing_faults.py (--rule run-credit fails its regression
       guard, case framing_faults_run_credit)
   * - DR-41
     - Sector 0 of a request flit carries the response bit, and the flit
       is cut after sector 1. Sector 1 aborts the response flit by a class
       change and, under the 1.3 rule, cancels nothing of the request
       class. No later sector of the flit comes, so the first half of the
       request header before it stays pending, and the next request flit's
       second half joins it. The header leaves valid, unflagged and with
       the other header's route. Release 1.2 flags both halves. It takes a
       class bit fault and a flit cut short, and the fault enumeration
       finds 18 such two-fault cases.
     - high
     - Closed in release 1.4. The class abort at sector 1 cancels
       nothing and puts back the first half that sector 0 found, and the
       sector after it cancels the pending first halves of both classes
       unless its index is 2, since no single fault gives that stream
       (port interface, section 9.3). The first half in the flit before
       is flagged, and the next flit's second half is malformed.
     - Bench run framing, case 1, and review case
       review13/sector0_flip_cut_misroutes (both fail on 1.3 and pass on
       1.4); make framing-faults (fails with FRAMING_RULE=1.3); make
       review-faults
   * - DR-42
     - Request and response flits each end with a first half, and the
       next request flit opens with its second half with its sector 0
       class bit flipped. Its slot 0 joins the pending response half
       before sector 1 shows the framing error, so a header of two halves
       is looked up, and the abort then resolves it invalid. MALFORMED
       rises by 1, not by the 2 that the fix plan gave for a sector 0
       that holds no second half. Releases 1.2 and 1.3 behave the same.
     - medium
     - Closed in release 1.4. The abort at sector 1 puts the response
       half back, the joined header is discarded with its flit, and the
       next response flit's second half joins it. MALFORMED does not rise
       (port interface, section 9.3).
     - Review case review13/sector0_flip_joins_headers (fails on 1.3,
       passes on 1.4)
   * - DR-43
     - In the case of DR-42, with the joined header failing its
       permission check, CHECK_FAILS counts a header that was never sent,
       although its result is discarded. Releases 1.2 and 1.3 behave the
       same.
     - medium
     - None. The lookup is made in the cycle of sector 0, before sector 1
       can show the fault, and release 1.4 keeps counting its check. Listed
       as open, and the port interface, section 9.3, states it.
     - Review case review13/sector0_flip_check_fails (fails on 1.3 and on
       1.4, a listed miss)
   * - DR-44
     - The 1.3 copy was simulated with release 1.1's bench, whose model
       still cancels by the 1.2 rule, and no run of it sends a class bit
       fault beside a pending half of the other class. A directed run of
       the DR-26 stream fails the model on 1.3 and passes on 1.2.
     - low
     - The release 1.3 bench (eco/eco3_tb.patch) models the 1.3 rule and
       runs the DR-26 stream for sectors 0 to 3 in both classes, a class
       bit fault in a flit sent into a full half, and four two-fault
       cases beside a pending half.
     - make eco3-sim, make eco3-sim-old
   * - DR-45
     - Sector 0 of a request flit carries the response bit, and the flit
       is cut after sector 0. That sector starts a response flit and its
       slot 0 joins the pending response half. The next request flit
       restarts the framing, which flags the response halves, but the
       request half pending before the cut flit stays and joins that
       flit's second half. The header leaves with the other header's
       route and no flag. Releases 1.2 and 1.3 and the DR-41 candidate
       behave the same, in 10 of the 8,944 fault pairs of
       review13_faults.py.
     - high
     - Closed in release 1.4 where no response first half is pending:
       slot 0 of the aborted flit then holds a second half that found no
       first half, which no single fault gives, and its abort at sector 1
       cancels the pending first halves of both classes (port interface,
       section 9.3). Where a response first half is pending, slot 0 joins
       it, the stream is that of a response flit cut after sector 0, and
       the request half still joins the next request flit's second half,
       as after that single fault.
     - Bench run framing, case 2, and review case
       review13/sector0_flip_cut0_misroutes (fail on 1.3, pass on 1.4);
       review case review13/sector0_flip_cut0_joins_pending keeps the join
       where a response half is pending
   * - DR-46
     - A request flit whose sector indices read 3, 0, 2, 3. Sector 0
       starts a dropped run that returns a request credit at sector 3 of
       the run, sector 1 starts a flit that is not restarted, and sector
       2 aborts it with a second credit. The port controller then holds
       nine request credits, and the ninth flit sent within them is
       dropped as full. No single fault gives this stream. The fault
       enumeration finds 312 such pairs in one flit.
     - high
     - Closed in release 1.4. A flit that starts after an abort has
       returned a credit, and before a flit completes, is restarted, so
       its abort returns nothing (port interface, section 9.1). No stream
       without a one-fault explanation gives a class more credits than
       flits of that class sent.
     - Bench run framing, case 4, and review case
       review13/two_index_faults_credit (fail on 1.3, pass on 1.4); make
       framing-faults
   * - DR-47
     - The response half is full and a response first half is pending
       from the last response flit. A request flit arrives whose sector 0
       carries the response bit. That sector is dropped as full, and as a
       dropped sector it cancels the pending response half before sector
       1 can show the fault. The next response flit's second half is then
       malformed, and a header of two fault-free flits leaves flagged.
     - high
     - Closed in release 1.4. A sector 0 dropped for a full half leaves
       the pending first half of its class to the next sector, which
       cancels it unless it is the class abort at sector 1, which puts it
       back (port interface, section 9.3).
     - Review case review14/full_half_flip_cancels (fails on 1.3 and on
       the first 1.4 RTL, passes on 1.4)
   * - DR-48
     - A request flit opens with a second half that finds no first half
       (a malformed half) and is cut after sector 0. The next flit aborts
       it at sector 1, which cancels the pending first halves of both
       classes and returns no credit, so a response header of two
       fault-free flits leaves flagged and a request credit is lost,
       although the stream has only one framing fault.
     - medium
     - None. A malformed half counts as a fault for the framing rule
       (port interface, section 9.3), so the stream is taken as two
       faults, and the credit is withheld, as the rule allows.
     - Review case review14/orphan_second_cut_cancels (fails on 1.4, a
       listed miss)
   * - DR-49
     - The port controller holds an extra request credit and sends a
       ninth request flit into the full request half, with its sector 1
       class bit flipped. The sector 1 class abort leaves the credit to
       its run, which returns one, so the extra credit is not used up by
       the flit dropped as full.
     - medium
     - None. It needs an extra credit first, which only a two-fault
       stream gives (port interface, section 9.1, which states the case).
     - Review case review14/full_half_sector1_flip_credit (fails on 1.4,
       a listed miss)
   * - DR-26 (closed)
     - See DR-26 above.
     - high
     - Release 1.3 exempts the sector that aborts a flit by a class
       change from the cancelling (port interface, section 9.3), so a
       class bit fault in sector 1, 2 or 3 leaves a pending first half of
       the other class in place. Release 1.4 resolves the pending first
       half that a sector 0 does not join only at the next sector, and
       the class abort at sector 1 puts it back, so a class bit fault in
       sector 0 leaves it in place too.
     - Bench run framing, case 3, and the errors run (fail on 1.3, pass
       on 1.4); review case review13/dr26_sector0
   * - DR-17 (closed)
     - See DR-17 above.
     - medium
     - Release 1.1 returns one credit for every flit sent after any single
       wrong index or class bit and after one flit cut short (port
       interface, section 9.1).
     - Murphi pipeline model (``make model``), model/framing_faults.py, and
       the 1.1 bench, whose index restart case fails on 1.0's RTL and
       passes on 1.1's
