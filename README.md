# Lumajang-HTE

Lumajang-HTE is the header translation engine of one GPU-facing port of a
scale-up switch. It takes 256-byte flits as four 64-byte sectors, one per
clk_core cycle (941 ps), looks every header up in four lanes that each hold
their own routing and address-remap tables, checks generation and
permission, rewrites the header, regenerates the link CRC-32 and stores the
sector in a class buffer whose request and response halves drain to the
port controller under their own credits. An AXI4-Lite slave on clk_cfg
(1,882 ps) writes the tables. The block is one flat level, `lumajang_hte`,
built with `LANES = 4` on ASAP7 with a seven-metal stack (no M8 or M9), with
twenty FakeRAM macros.

![Routed layout of release 1.3 (run R18), written by flow/abstract.tcl. The fix is 39 nets on M2 and M3 in the parser region, too small to show at this scale.](doc/images/routed_1.3.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). Release 1.1
is a functional ECO on release 1.0's layout, planned in doc/eco1.rst.
Release 1.2 adds spare cells to release 1.1's layout, planned in
doc/eco2.rst. Release 1.3 is a metal-only fix on 1.2's spare cells,
planned in doc/eco3.rst.
Chip integration reads doc/integration.rst. The review table is
doc/design_review.rst, the protocol models are described in doc/model.rst,
and runs/runs.rst records the runs.

## Releases

| Version | Commit | Sign-off runs |
|---|---|---|
| 1.0 | 59a0346 | R12: SIGNOFF PASS with `--record`, then `--release` (16 of 16 figures matched). R14: a clean clone of 47275bc, which adds only the locked ECO limits, built from synthesis and gave SIGNOFF PASS with `--release`. R15 and R17 signed it off again beside 1.1 and 1.2. |
| 1.1 | 9bce391 | R15: the ECO of 1.1 on R14's build of 1.0, SIGNOFF PASS with `--record`, then with `--release` (16 of 16 figures matched) on commit 813c3a4. R17 built it again from synthesis with the same figures. |
| 1.2 | c790edc | R16: the spare stage on R15's build of 1.1, SIGNOFF PASS with `--record` (commit 8bc4441). R17: one build of commit f44cf75 from synthesis in a clean clone, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`: SIGNOFF PASS on all three releases, record 16 of 16 each, every own check passed, exit 0 in 3 h 39 min |
| 1.3 | 4772e0a | R18: the fix stage on the development build of 1.2 (R16's, equal to R17's), trial T5: SIGNOFF PASS with `--record` (commit c3cb2b6), goals 8 of 8. R20: one build of commit 4772e0a from synthesis in a clean clone, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`: SIGNOFF PASS on all four releases, record 16 of 16 each (1.3: 30 passed), every own check passed, exit 0 in 3 h 17 min |

Release 1.1 is commit 9bce391, which changes no input of the build after
813c3a4, which R15 built. It adds the routed picture of 1.1 and the
documents. Release 1.1 returns exactly one ingress credit for each flit sent after any
single wrong sector index or class bit, and after one flit cut short by
the port controller (port interface, section 9.1). It closes DR-17, the
extra credit of release 1.0. No port, pin, clock or budget changes.

Release 1.2 is commit c790edc, which changes no input of the build after
f44cf75, which R17 built. Later commits than f44cf75 change the mapping
study, which is not part of the build, and the documents. Release 1.2 has
release 1.1's function and adds 56 groups of spare cells
(1,894 spares and 112 tie cells) in the free sites of 1.1's routed
layout, so that a later fix can be made in the metal and via layers
alone. No cell of 1.1 is moved, resized or removed, and the ports, pins
and constraints are 1.1's. `make handoff` also writes the spare map that a
chip ECO team needs (build/eco2/handoff/lumajang_hte_spares.csv).

Release 1.3 is commit 4772e0a, which R20 built from synthesis. Later
commits add the RTL trial of the DR-41 candidate, which no release
takes, the review case of DR-45 and documents. Release 1.3 mends DR-26 for a class bit fault in sector 1, 2 or 3: the
sector that aborts a flit by a class change no longer cancels a pending
first half of its own class (port interface, section 9.3). It is made on
20 of release 1.2's spare cells, with no cell added, removed, moved or
resized, and changes five masks (M1, V1, M2, V2, M3). The credits, the
ports, the pins and the constraints are those of 1.2. `make handoff`
also writes its change list (build/eco3/handoff/lumajang_hte_changes.csv).

## Status

Releases 1.0 to 1.3 are released, and one release run (R20) built and
signed off all four from commit 4772e0a. All four are signed off at the same
targets, which the lock holds (signoff/lumajang_hte.limits.toml and the
three ECO limits files, equal but for their title). signoff/pending is
empty.

Release 1.0's RTL, constraints and flow scripts are frozen, and `make
signoff` builds it from synthesis. Release 1.1 is the RTL and bench
patches under eco/, applied by make to a copy in build/eco1/src, and an ECO
stage on 1.0's routed database that copies 67 gates and one register,
removes 62 dead gates and adds 73 delay cells for hold. Release 1.2 is a
second stage on 1.1's routed database that places the spare groups of the
plan, ties their inputs, hangs each spare flop on the clock leaf of the
register beside it, and routes only the tie nets and those leaves. Each
ECO has its own sign-off configuration, whose [frozen] table holds the
layout to its start. For 1.2 it keeps ports, pins, pin order, outline,
placement, netlist, logic and clock tree, with only the spare and tie
cells excepted. Release 1.3 is a third stage on 1.2's routed database: it
writes the fix as a correction of the four changed registers' old data
nets, maps it onto 20 free spares, moves only pins, and routes only the 39
changed nets on M2 and M3 while every other wire is held. Its [frozen]
table keeps ports, pins, pin order, outline, placement, base layers, clock
tree and the layers V3 to M7, with no exception. The three ECO releases
share one set of make rules (mk/eco.mk).

The figures below come from R20 (runs/runs.rst, section 2.26), one build
of commit 4772e0a from synthesis in a clean clone. `make signoff THREADS=8
SIGNOFF_FLAGS=--release` built releases 1.0 to 1.3 and their views, gave
SIGNOFF PASS on the four configurations with 16 of 16 recorded figures
matched for each, passed every own check and failing case on every
layout and exited with status 0 after 3 hours 17 minutes. Its figures
equal to the last digit those of R17 (1.0 to 1.2, commit f44cf75, 3 hours
39 minutes for three releases), of R14 (1.0), R15 (1.1), R16 (1.2) and
R18 (1.3), which the columns also name. Commits after 4772e0a add the
RTL trial of the DR-41 candidate (R21) and documents, and change no input
of the build.

| Target | Limit | Release 1.0 (R12, R14, R17, R20) | Release 1.1 (R15, R17, R20) | Release 1.2 (R16, R17, R20) | Release 1.3 (R18, R20) | By |
|---|---|---|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s | 544 Gb/s | 544 Gb/s | 544 Gb/s | sign-off bench |
| Bench, coverage, mutants | every run; 90% lines and branches | 13 of 13; 99.4% lines, 98.1% branches; mutants 96.7% (1 survivor) | the same | the same | 13 of 13 with the 1.3 bench; 99.4% lines, 98.1% branches; mutants 96.7% (1 survivor) | sign-off |
| Setup at SS, func | at least 0 | +85.9 ps | +86.2 ps | +88.2 ps | +42.4 ps | sign-off |
| Hold at SS and FF | at least 0 (1.1 to 1.3 goal: 10 ps at FF) | +19.6 ps, +5.4 ps | +19.6 ps, +11.65 ps | +20.1 ps, +11.45 ps | +20.1 ps, +11.45 ps | sign-off |
| Latency, pins to class buffer | at most 9 cycles | 8 edges, 1,600 sectors | 8 edges, 1,600 sectors | as 1.1 (same RTL) | 8 edges, 1,600 sectors | check-latency |
| Control outputs after reset | never unknown | 14 bits known | 14 bits known | as 1.1 (same RTL) | 14 bits known | check-xprop (Icarus) |
| Register clock pin slew at TT | at most 60 ps | 20.7 ps | 20.8 ps | 23.3 ps | 23.3 ps | sign-off |
| Port registers to clock mean, SS | within 47.05 ps (func), 500 ps (shift) | 37.4 ps, 42.4 ps | 37.3 ps, 42.3 ps | 37.4 ps, 42.4 ps | as 1.2 (same clock tree) | sign-off |
| Outline | die at most 29,341.3 um2 | 29,341.2 um2, 55.82% final | 29,341.2 um2, 55.84% final | 29,341.2 um2, 56.58% final | 29,341.2 um2, 56.58% final | sign-off |
| Static IR drop | 3% per rail | 2.10% (estimate) | 2.10% (estimate) | 2.10% (estimate) | 2.10% (estimate) | sign-off |
| Power at TT, workload | none | 132.8 mW (estimate) | 132.8 mW (estimate) | 132.85 mW (estimate) | 132.85 mW (estimate) | sign-off |
| Routing, DRC, LVS | no violation | 0, 0 judged markers, pass | 0, 0 judged markers, pass | 0, 0 judged markers, pass | 0, 0 judged markers, pass | sign-off |
| Scan | every chain flushes | 16 chains, 442 to 443 flops | 16 chains, chain 3 of 444 flops | as 1.1, spare flops on no chain | 16 chains of up to 444 flops, as 1.2; the fix uses no spare flop | check-scan |
| Frozen against the start | as the configuration keeps | n/a | 141 cells added, 62 removed, 0 moved or resized, 661 nets rerouted | 2,006 cells added, 0 removed, moved or resized, 477 nets rerouted | 0 cells added, removed, moved or resized, 39 nets rerouted, V3 to M7 unchanged | sign-off frozen and goals |
| Spares | spare plan, sections 3 and 4 | none | none | 56 groups; every register and gate within 28 um of each logic spare type (worst 22.8 um), every register within 36 um of a spare flop (worst 33.0 um) | 20 used; every register and gate within 28 um of each free logic type (worst 25.7 um), every register within 36 um of a free spare flop (worst 33.0 um) | report-spares |
| Hand-off views | read as delivered | pass | pass, LEF pins equal to 1.0's | pass, LEF pins equal to 1.0's, spare map of 2,006 cells | pass, LEF pins equal to 1.0's, spare map with 20 used spares, change list of 39 nets on five masks | check-handoff |

The stages give the slacks they expected beside those measured after
routing. The 1.2 stage expects 1.1's figures, since it reads 1.1's SPEF,
which leaves the new tie and clock wires out (DR-39). The 1.3 stage times
its new nets from a SPEF merged with their placement estimate, and its
expect line is that of the paths through the spares.

| Slack | 1.0 | 1.1 expected | 1.1 routed | 1.1 sign-off | 1.2 expected | 1.2 routed | 1.2 sign-off | 1.3 expected | 1.3 routed | 1.3 sign-off |
|---|---|---|---|---|---|---|---|---|---|---|
| Setup at SS | +85.9 ps | +97.4 ps | +86.2 ps | +86.2 ps | +86.2 ps | +88.2 ps | +88.2 ps | +63.9 ps | +42.4 ps | +42.4 ps |
| Hold at FF | +5.4 ps | +12.0 ps | +11.7 ps | +11.65 ps | +11.7 ps | +11.5 ps | +11.45 ps | +38.7 ps (spares) | +11.5 ps | +11.45 ps |

## Open items and weaknesses

- The mapping study (make eco2-study, runs/runs.rst, section 2.22) fits
  release 1.1's change twice on the spares of R16 and of R17 and passes, the worse fit at
  +26.4 ps setup at SS and +47.7 ps hold at FF, design-wide too. It needed
  four rounds of the assignment, and a fix must feed spare inputs on old
  nets of low slack from a spare BUFx2 beside the driver. Each group holds
  one BUFx2, and the two fits took 15 of 56. Its timing rests on placement
  estimates of the changed nets. Its failure when no buffer is free is now
  seen on a bad input (tests/cases/eco2_study_no_buffer.sh).
- DR-41 (high, new in 1.3): a class bit fault in sector 0 of a flit that
  the port controller also cuts after sector 1 joins two headers, and that
  header leaves with the other's route and no flag. Release 1.2 flags it.
  The fault enumeration finds 18 such two-fault cases, and `make
  framing-faults` fails on them by its regression guard, as does the review
  case tests/cases/review13/sector0_flip_cut_misroutes. The mend needs the
  cancelling of that sector's class when its run ends without an index 3
  sector, which changes the pending half that a starting flit sees and so
  more registers than this fix corrects. In the fault enumeration (`make
  framing-faults FRAMING_RULE=deferred-cancel`, which passes) that mend
  removes the 18 joins, keeps 1.1's credits and 1.3's single-fault
  outcomes, and leaves 144 two-fault straddles unjoined that 1.3 joins
  (none that 1.1 joins). Its RTL trial (R21, `make dr41-sim dr41-review
  dr41-cone`, in no release) passes the nine bench runs and the DR-41
  case, halves the misrouted second halves of the fault pairs (20 on
  1.3, 10 on the candidate and on 1.2), and changes 11 parser registers
  against 1.3's 4.
- DR-45 (high, found in R21, releases 1.1 to 1.3, run on the copies of
  1.2, which has 1.1's function, and 1.3; 1.0 was not run): a class bit fault in
  sector 0 of a flit that is also cut after sector 0 joins the first half
  pending before it with the next flit's second half, and the header
  leaves misrouted with no flag (10 of 8,944 fault pairs). The parser sees
  the same stream after one cut of a flit of the other class, so no
  cancelling rule can mend it without losing a straddle after a single
  fault. Review case tests/cases/review13/sector0_flip_cut0_misroutes
  fails on every copy, and the port interface, section 9.3, states it.
- DR-26 stays open for a class bit fault in sector 0, which starts a flit
  of the other class at once (port interface, section 9.1). DR-42 and
  DR-43: such a sector 0 that holds a second half joins it before the
  framing error shows, so MALFORMED counts one, and a failed check of the
  joined header counts in CHECK_FAILS. Releases 1.0 to 1.3 behave the
  same, and the review cases of tests/cases/review13 fail on them.
- The mapping study on release 1.3's layout (make eco3-study) first
  failed: a further change of 1.1's size fit through the free spares, but
  took the design's worst setup to -8.3 ps (R18, T5), because its
  isolating buffer for the ingress sideband net lay 16 um from the driver,
  the near buffers being used by 1.3. With spare HB1 cells allowed as
  isolating cells it passes (design setup +15.2 ps at SS), so the margin
  for a further fix in the parser region is thin.
- M1 is not frozen in release 1.3: every connected pin's V1 via has an M1
  enclosure outside the pin, so the fix changes five masks.
- The bound on the spare flop's reach at the 95th percentile was first
  22 um, with no derivation, and R16 measured 22.19 um. It is now 24 um,
  derived from the delay of a fix in the spare plan, section 4. The stage
  rerouted 477 nets against a bound of 500, where the plan's estimate was
  393.
- Release 1.2 holds less decap than 1.1: the spares took the sites of
  2,218 fillers and decaps, among them 1,423 of 31,641 decap cells, 273.9
  of 6,808.1 um2 of decap area (4.02%; 4.32% against 1.0; `make
  report-decap` on R20's layouts). 1.3 changes none. The ASAP7 Liberty
  gives decaps no capacitance, so the capacitance lost and its effect on
  dynamic drop are not measured.
- Ten groups have no spare flop (g06, g24, g39, g56 and the six lane
  channel groups), because no register of an ungated leaf without a spare
  flop lies within 20 um. A spare flop takes the clock domain of the
  register beside it, so near the north edge a clk_core fix may need a
  group further away than the nearest.
- read_spef drops earlier placement estimates (DR-39). The expect lines of
  both ECO stages time their new nets with no wire, and eco/eco1_common.tcl
  says otherwise in a comment. The 1.1 scripts are frozen, so it stays.
- The 1.2 stage stops once on DRT-1231 at the same untouched flop pin
  (u_egress.sector_data[497]/SI) in every run, and routes clean in the
  second session. The cause was not found.
- Two faults in one stream can lose one ingress credit or return one too
  many (port interface, section 9.1, 2,512 listed pairs). No single fault
  or single short flit does.
- The netlist patch is found by simulating both synthesized netlists on
  random patterns. Only sign-off's equivalence check proves it, and it
  passed on R13 and R15.
- The hand-off SDC of release 1.1 reads the functional setup at FF 2.5 ps
  below sign-off (+349.284 ps against +351.793 ps), because it keeps the
  reference register chosen at SS. Every other slack equals sign-off's.
  That of release 1.2 reads it 0.5 ps above (+351.461 ps against +350.97
  ps), and that of release 1.3 0.3 ps below (+351.493 ps against +351.772
  ps, R18).
- One mutant of each sign-off draw survives: clk_core inverted at the clock
  gate of class-buffer entry 20, whose flags are never read in a cycle in
  which they load, so no port shows it. The R13 trial's draw for 1.1 also
  left 'first_entry == e' stuck at 1 for entry 32. The 1.1 bench now has a
  case that fails on that mutant, and R15's draw left only the first.
- The duplicates tool finds the review bench of tests/cases/review13
  copied in part from the testbench, the two route cases of 1.3 alike, and
  the same few lines of error handling in the new scripts.
- The duplicates tool finds steps of flow/eco.tcl (spacer, legalization,
  net clearing, routing and final views) and flow/grt.tcl's design read
  copied into eco/eco1_common.tcl, eco1_route.tcl and eco1_final.tcl. The
  1.0 scripts are frozen, so they were not changed to share them.
  signoff/lumajang_hte_eco1.toml repeats signoff/lumajang_hte.toml for the
  same reason.
- Why the router finds no access point for an untouched flop's pin after
  an ECO (DRT-1231) was not found. Both ECO stages clear that net and route
  again in a new session. Neither R14 nor R15 stopped on it.
- DRC runs on the sign-off command's sampled windows, and LVS on ASAP7
  traces metal to the cells' pins only. Macro timing and power rest on
  typical-only FakeRAM views, and the IR drop leaves out the drop along the
  block's own M7 straps.
- DR-18 (fewer than four lanes) does not apply to the built design.

## Building and testing

The test command is `make ci` (what .ci/run calls): the sign-off command's
lock, design, bench, coverage and mutants checks of release 1.0, its lock,
design and bench checks of releases 1.1, 1.2 and 1.3 on the patched copies,
the latency and four-state reset checks, synthesis through placement and
scan stitching, `signoff run --early` on the placed database, the
floorplan check and its failing cases. It passed on a clean clone of 3ba8ffa in 14 minutes (854 s), and on e5c2c0f, with an empty environment but for the tool paths, in 780 s.

`make signoff` builds release 1.0 to GDS and the hand-off views, then the
ECO of 1.1, the spare stage of 1.2, the fix stage of 1.3 and their views.
Each release's sign-off (at `-j 3`) and own checks start as soon as its
views exist, while the next release builds at eight threads, and every
failed check or step not run is listed at the end with exit status 1. The
own checks cover scan flush on the final netlist, Vt mix, strap track
share, GDS layer scan, clock slew and balance, the scan enable report, the
hand-off checks and the integration report, and for 1.2 and 1.3 the timing
of both modes at SS, TT and FF (make eco2-check, make eco3-check) and the
spare report, and for 1.3 the route and change-list cases and the 1.3
bench on 1.2's function (make eco3-sim-old). A release run is `make
signoff SIGNOFF_FLAGS=--release`, which compares the figures with
runs/signoff.csv (written by runs with `--record`). `make signoff-run`
does the same on layouts that are built.

`make handoff` writes build/handoff/ (1.0), build/eco1/handoff/ (1.1),
build/eco2/handoff/ (1.2, with the spare map lumajang_hte_spares.csv) and
build/eco3/handoff/ (1.3, with the spare map and the change list
lumajang_hte_changes.csv): GDS, LEF abstract, Liberty at SS, TT and FF,
the final netlist, SPEF, both SDC modes with resolved port delays, the
seven-metal technology LEF and its set-up script. `make check-handoff`
reads them back, and compares the LEF pins of 1.1 to 1.3 with 1.0's. `make
eco1-src`, `make eco1-synth`, `make eco1` and `make eco1-sim` make the
patched copy, its reference netlist, the ECO layout and the copy's bench
runs, and the eco2 and eco3 targets do the same for 1.2 and 1.3. `make
eco2-study` and `make eco3-study` run the mapping study of a further fix
on the spares, `make eco3-mutants` the mutants of the 1.3 change (about
40 minutes), `make model` the Murphi models and `make framing-faults` the
fault enumeration of the framing rules (FRAMING_RULE=deferred-cancel for
the DR-41 candidate). `make dr41-sim`, `make -j3 dr41-review`, `make
dr41-cone` and `make dr41-cases` repeat the candidate's RTL trial (R21),
and `make report-decap` counts the decap that each stage took.
All of these run outside CI.

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, patch, and rumur for `make model`
(installed from Debian by the make target). The ASAP7 kit and its FakeRAM
views are used where they lie under `$FLOW_HOME/platforms/asap7`.
