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

![Routed layout of release 1.4 (run R25), written by flow/abstract.tcl.](doc/images/routed.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). Chip
integration reads doc/integration.rst. The review table is
doc/design_review.rst, the protocol models and the framing-fault
enumeration are described in doc/model.rst, and runs/runs.rst records the
runs. Releases 1.1 to 1.3 were ECOs on release 1.0's layout, planned in
doc/eco1.rst, doc/eco2.rst and doc/eco3.rst.

## Releases

| Version | Commit | Built by | Sign-off |
|---|---|---|---|
| 1.0 | 59a0346 | `make signoff` from synthesis | SIGNOFF PASS (R12, R14, R17, R20) |
| 1.1 | 9bce391 | ECO on 1.0's routed database | SIGNOFF PASS (R15, R17, R20) |
| 1.2 | c790edc | spare cells added to 1.1's layout | SIGNOFF PASS (R16, R17, R20) |
| 1.3 | 4772e0a | metal-only fix on 1.2's spares | SIGNOFF PASS (R18, R20) |
| 1.4 | 353ec3c (built), fe8a72a (signed off) | `make signoff` from synthesis | not signed off: SIGNOFF OPEN (R25), static IR drop over its limit |

Release 1.4 is one new layout from synthesis. It changes the function of
the parser and the power grid, and it keeps the ports, the outline, the
west pins, the constraints and the budgets.

- Framing faults (port interface, sections 9.1 and 9.3). After one wrong
  index, one flipped class bit or one flit cut short, no header of two
  fault-free flits is lost and none is joined from two headers, now also
  for a class bit fault in sector 0 (DR-26) and for one into a full half
  (DR-47). Where no single fault explains the stream, no header joined from
  two headers leaves unflagged (DR-41, DR-45) and no class gets more
  ingress credits than flits of it were sent (DR-46). A credit is withheld
  instead.
- Power grid. The supply pins are the 32 nm ends of the M7 straps at the
  north and south die edges, where the chip's grid can join them, so the
  sign-off IR analysis feeds the grid there and counts the drop along the
  straps. The north signal pins move from M5 and M7 to M5 alone, so every
  strap reaches both edges, and the M7 straps take 19.3% of the tracks
  (34 straps, from 25).
- The layout is new, so the spare cells of releases 1.2 and 1.3 are gone,
  and the LEF's north pins and supply pins differ from 1.3's.

The sources now hold the function directly: the RTL and bench patches of
releases 1.1 and 1.3 are folded into rtl/ and tb/. The ECO stages, spare
report and mapping studies of releases 1.1 to 1.3 stay in eco/ with their
make rules in eco/mk/, outside the build and CI. They run at commit
4772e0a (release 1.3), where those rules are still in mk/, and the DR-41
trial (mk/dr41.mk) and the decap count (mk/decap.mk) at commit 8e1114f.
signoff/lumajang_hte_eco1.toml to eco3.toml are the configurations of
releases 1.1 to 1.3 and are run at that commit.

## Status

Release 1.4 is not signed off. Run R25 built commit 353ec3c from
synthesis, and its sign-off on commit fe8a72a, which changes no input of
the layout (`make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`, with make
finding every stage up to date), gave SIGNOFF OPEN: 27 checks passed, and
the static IR drop is the open item, listed in signoff/pending. The drop
is 24.25% on VDD and 18.89% on VSS against 3%. The chip can feed the grid
only at the ends of the M7 straps, and the resistance of the straps over
the 209.79 um height alone drops about 24% at the middle of the die.
Meeting 3% would need eight times less resistance, more than M5 and M7
give within the track shares of 20% of M7 and 10% of M6, even with every
M5 track given to the rails (design plan, section 8). The figure is an
estimate, since the macro power rests on FakeRAM views. Every own check
of make signoff passed, and the run exited with status 0. The commits
after fe8a72a add R25's figures and the documents, and change no input of
the build.

The figures below come from R25 (runs/runs.rst, section 2.31), beside
release 1.3's from R20, unless a row names another run.

| Target | Limit | Release 1.4 (R25) | Release 1.3 (R18, R20) | By |
|---|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s | 544 Gb/s | sign-off bench |
| Bench, coverage, mutants | every run; 90% lines and branches | 14 of 14 (10 runs); 99.4% lines, 98.2% branches; mutants 96.7% (1 survivor) | 13 of 13; 99.4% lines, 98.1% branches; mutants 96.7% | sign-off |
| Setup at SS, func | at least 0 | +46.5 ps | +42.4 ps | sign-off |
| Hold at SS and FF | at least 0 | +28.4 ps, +6.7 ps | +20.1 ps, +11.45 ps | sign-off |
| Bench at `LANES = 2` | every run | 10 of 10 runs; the held page base fault fails them (CI on d0ae57c) | not run | make sim-lanes2, lanes2-cases |
| Latency, pins to class buffer | at most 9 cycles | 8 edges, 1,600 sectors | 8 edges | check-latency |
| Control outputs after reset | never unknown | 14 bits known | 14 bits known | check-xprop (Icarus) |
| Register clock pin slew at TT | at most 60 ps | 28.5 ps | 23.3 ps | sign-off |
| Port registers to clock mean, SS | within 47.05 ps (func), 500 ps (shift) | 34.2 ps, 39.2 ps | 37.4 ps, 42.4 ps | sign-off |
| Outline | die at most 29,341.3 um2 | 29,341.2 um2, 55.92% final | 29,341.2 um2, 56.58% final | sign-off |
| Static IR drop | 3% per rail | **missed**: VDD 24.25% (170 mV), VSS 18.89% (132 mV), fed at the strap ends (estimate), open in signoff/pending | 2.10% with the straps held ideal, which left the drop along them out | sign-off |
| Power straps | 20% of M7, 10% of M6 tracks | 19.27%, 9.27% | 14.17%, 9.33% | check-straps |
| Power at TT, workload | none | 132.87 mW (estimate) | 132.85 mW (estimate) | sign-off |
| Routing, DRC, LVS | no violation | 0, 0 judged markers, pass | 0, 0 judged markers, pass | sign-off |
| Scan | every chain flushes | 16 chains of up to 444 flops | 16 chains of up to 444 flops | check-scan |
| Vt mix | SLVT at most 25% | 0.00% | 0.00% | check-vt-mix |
| Hand-off views | read as delivered | pass; north pins on M5, supply pins at the strap ends | pass | check-handoff |

## Open items and weaknesses

- Static IR drop (above and integration notes, section 4.2): 24.25% on
  VDD and 18.89% on VSS against 3%, open in signoff/pending. Releases 1.0
  to 1.3 were measured with the whole straps held at the ideal supply, so
  their 2.10% leaves out the drop along the straps, which is larger for
  their 25 straps than for 1.4's 34. It was not measured.
- DR-43: a header that sector 0 joins from two headers and that the
  class abort at sector 1 puts back is discarded, but a failed check of
  it is still counted in CHECK_FAILS. Review case
  review13/sector0_flip_check_fails fails (make review).
- DR-48 and DR-49 (medium, from the review of the 1.4 rule): a malformed
  second half in sector 0 and a cut flit are taken as two faults, which
  flags a header of the other class and withholds a credit, and a flit
  on an extra credit into a full half keeps that credit when its sector
  1 class bit is flipped. The port interface states both, and review
  cases review14/orphan_second_cut_cancels and
  review14/full_half_sector1_flip_credit fail (make review14).
- The rule withholds more credits than release 1.3 after two faults:
  554,112 of 739,328 two-fault streams in neighbouring flits lose one
  credit, against 195,584 under the 1.3 rule (model/framing_faults.py
  --rule 1.3, run after R25). None loses more than
  one, and a port reset restores them.
- The fault enumeration and the bench's random framing faults never fill
  a half; six directed bench cases and the review14 cases cover full
  halves. The enumeration uses one slot layout per stream choice and
  pairs of faults only.
- The Murphi pipeline model keeps the 1.3 framing rule and was not
  brought to 1.4's (doc/model.rst, section 5.7).
- The text of sections 9.1 and 9.3 was written with the RTL, and the
  bench's reference model was written from that text by others, so the
  two are not wholly independent.
- The directed credit case "sector 0 with index 3 and sector 1 with
  index 0" of the model run fails at Verilator seeds 6 and 8, where the
  random slot types make that sector 0 unpaired, so the case's fixed
  expectation is wrong there; the reference model reports no error. The
  sign-off seed passes.
- The worst setup path at every corner runs into the enable of the
  parse clock gate, whose clock arrives about 200 ps before the flops'.
  Global routing read -8.4 ps before repair in R25.
- Hold at FF is +6.7 ps, less than the 10 ps that releases 1.1 to 1.3
  kept for flat timing at the top, where hold inside a block reads a few
  ps worse.
- Release 1.4 has no spare cells, so a later fix needs new base-layer
  masks.
- The sign-off bench, coverage and mutant draw build the design at
  `LANES = 4`, where the code for fewer lanes is switched off: the lane
  assignment of a second pass in hte_parser, the lane results held from
  the first pass in hte_slot_xbar and the pause in hte_ingress. `make
  sim-lanes2` runs the ten bench runs at `LANES = 2` in CI, and its case
  tests/cases/lanes2_held_page_base.sh shows them failing when the held
  page base is never loaded. Coverage and mutants are not measured at
  `LANES = 2`. `LANES = 3` was run once by hand (10 of 10 runs passed)
  and is not in CI, and check-latency runs at `LANES = 4` only.
- At `LANES = 2` the bench bounds in_ready's low cycles from below by
  the table accesses alone and from above by one more for each sector
  that takes two lane passes, since a table access that finds an idle
  lane cycle shares the low cycle of a second pass. The port interface
  specifies in_ready at `LANES = 4` only.
- The sentences added to the port interface, sections 3.2, 4.6, 5.3,
  5.4, 7.2, 8.3 and 10, state release 1.3's behaviour as the RTL was read.
  No new test checks them.
- The ECO stage stops once on DRT-1231 at an untouched flop pin in every
  run (R25: u_slot_xbar.data_read[288]/D) and routes clean in its second
  session. The cause was not found.
- One mutant of each sign-off draw survives: clk_core inverted at the
  clock gate of class-buffer entry 20, whose flags are never read in a
  cycle in which they load, so no port shows it.
- DRC runs on the sign-off command's sampled windows, and LVS on ASAP7
  traces metal to the cells' pins only. Macro timing and power rest on
  typical-only FakeRAM views.
- The review benches (tests/cases/review13 and review14) copy parts of
  the testbench and of each other, as the duplicates tool shows. Their bad
  inputs build release 1.3 from commit 18b04c7 with git archive, so they
  need the project's history.
- Run R25 was not repeated in a second clean clone, and no run used
  `--release`, which admits no open item.
- Items of the ECO releases (DR-39, the spare mapping studies, the decap
  taken by 1.2's spares) concern releases 1.1 to 1.3 only, and
  runs/runs.rst keeps them.

## Building and testing

The test command is `make ci` (what .ci/run calls): the sign-off
command's lock, design, bench, coverage and mutants checks, the bench at
`LANES = 2` (`make sim-lanes2`) and its failing case (`make
lanes2-cases`), the latency and four-state reset checks, synthesis through placement and scan
stitching, `signoff run --early` on the placed database, the floorplan
check and its failing cases. It passed on a clean clone of d0ae57c in
618 s, with an empty environment but for the tool paths: the bench at
`LANES = 2` passed 10 of 10 runs and its failing case failed as
expected. Later commits change only the README.

`make signoff` builds the layout from synthesis to GDS and the hand-off
views, runs the sign-off command (at `-j 3`) and then the project's own
checks: scan flush on the final netlist, Vt mix, strap track share, GDS
layer scan, clock slew and balance, the scan enable report, the hand-off
checks with their failing cases, and the integration report. Every failed
check or step not run is listed at the end with exit status 1. `make
signoff SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv,
and `--release` compares them and admits no open item. `make
signoff-run` does the same on a layout that is built.

`make handoff` writes build/handoff/: GDS, LEF abstract, Liberty at SS, TT
and FF, the final netlist, SPEF, both SDC modes with resolved port delays,
the seven-metal technology LEF and its set-up script. `make check-handoff`
reads them back. `make sim` runs the ten bench runs (the framing run
holds the framing-fault cases), `make review` and `make review14` the
review cases on the RTL (each fails on its listed misses), `make
review-faults` every one- and two-fault stream on the RTL, `make
review-cases` the review tools on bad inputs, `make framing-faults` the
fault enumeration of the framing rule and `make framing-faults-cases` its
bad inputs, and `make model` the Murphi models. These run outside CI.

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, patch, git, and rumur for `make
model` (installed from Debian by the make target). The ASAP7 kit and its
FakeRAM views are used where they lie under `$FLOW_HOME/platforms/asap7`.
