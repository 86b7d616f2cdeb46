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

![Routed layout of release 1.0 (run R12), written by flow/abstract.tcl](doc/images/routed.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). Chip
integration reads doc/integration.rst. The review table is
doc/design_review.rst, the protocol models are described in doc/model.rst,
and runs/runs.rst records the runs.

## Status

Release 1.0 is signed off at its targets. Run R12 built the design through
GDS and the hand-off views, and the sign-off command gave **SIGNOFF PASS**
with `--record` in both modes at SS, TT and FF, with the lock and outline
checks run. Every own check and every failing case passed, and
signoff/pending is empty. The RTL is frozen at commit 7784b98. Every figure
below comes from R12 unless its row says otherwise.

R12 is a clean clone of commit 03ab138, built with `make signoff
THREADS=8` through the finishing stage. Its ECO stage stopped on a fault of
that commit's stage script, so the clone was moved to commit a604b81,
which changes only flow/eco.tcl and mk/backend.mk. `make signoff` then
rebuilt from the ECO stage on, since no input of an earlier stage had
changed. No clone of a604b81 was built from synthesis in this session.
The release run, `make signoff SIGNOFF_FLAGS=--release` on the same build,
gave SIGNOFF PASS with all 16 recorded figures matched, passed every own
check and exited with status 0 (runs/runs.rst, sections 2.15 and 2.16).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s | sign-off bench |
| Bench, coverage, mutants | every run; 90% lines and branches | 13 of 13 items; 99.4% lines, 98.1% branches; mutants 96.7% (1 survivor) | sign-off |
| Latency, pins to class buffer | at most 9 cycles | 8 edges for all 1,600 sectors | check-latency |
| Control outputs after reset | never unknown | 14 bits known for 797 cycles | check-xprop (Icarus) |
| Setup at SS, both modes | at least 0 | +85.9 ps (func), +2,358.6 ps (shift) | sign-off |
| Hold, both modes | at least 0 | +19.6 ps at SS, +5.4 ps at FF | sign-off |
| scan_en in shift | timed at 10 ns | setup +6,150.8 ps at SS, hold +29.6 ps at FF, worst slew 129.8 ps | report-scan-enable |
| Port registers to clock mean | within 47.05 ps (func), 500 ps (shift) | 37.4 ps func, 42.4 ps shift, at SS | sign-off |
| Register clock pin slew at TT | at most 60 ps | 20.7 ps | sign-off |
| Slew at every clock tree pin at TT | at most 60 ps (own bar) | 42.6 ps | check-clocks |
| clk_cfg to clk_core mean insertion at SS | within 30 ps | -7.3 ps | check-clocks |
| Outline | die at most 29,341.3 um2, 1.5:1 | 139.86 x 209.79 um (29,341.2 um2), 52.19% at floorplan, 55.82% final | sign-off goals and placement |
| Vt mix | SLVT at most 25% | 0.00% (1 of 40,859 cells) | check-vt |
| Strap share | M7 at most 20%, M6 at most 10% | 14.17% and 9.33% of tracks | check-straps |
| Static IR drop | 3% per rail | 2.10% VDD, 1.38% VSS (estimate, FakeRAM power) | sign-off |
| Power at TT, workload | none | 132.8 mW, of which 108.3 mW in macros (estimate) | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 judged DRC markers on 59 of 294 windows | sign-off |
| No shape above M7 | none | 40 layers, none above M7 | check-gds |
| Scan | 16 chains flush | 16 chains of 442 to 443 flops flush | check-scan on the final netlist |
| Hand-off views | read as delivered | 1,254 pins as the interface gives, SDCs read with no message, slacks equal sign-off's | check-handoff |

The worst paths of R12 are listed below.

| Check | Slack | Path |
|---|---|---|
| Hold, both modes, FF | +5.4 ps | u_slot_xbar.buffer_data[345] to the write data of class-buffer bank 5 |
| Setup, func, SS | +85.9 ps | u_slot_xbar.buffer_class to the enable of u_class_buffer.g_entry[7].u_gate |

The ECO stage of R12 changed 977 cells, routed only the 4,010 nets that
lost their wires or were new, and left 0 violations in 19 minutes. All 216
clock nets that carry the double-spacing rule kept it in 6_final.odb. Its
summary gives the slacks it expected beside those it measured after
routing, and sign-off agreed with the measured ones:

| Slack | Expected by the ECO | ECO after routing | Sign-off |
|---|---|---|---|
| Setup at SS | +84.5 ps | +85.9 ps | +85.9 ps |
| Hold at SS | +17.0 ps | +16.8 ps | +19.6 ps |
| Hold at FF | +6.2 ps | +5.4 ps | +5.4 ps |

Cell counts: 32,951 instances at synthesis (7,084 flops, 95 clock gates,
20 macros). The final layout holds 43,747 instances without decaps and
fillers, 40,879 without taps either, against a planned estimate near
50,000; doc/plan.rst, section 12.3, compares them. `LANES` is 4, the
largest value allowed, because only four lanes take every sector in one
cycle. Macro power and every path through a macro rest on the FakeRAM
views, which have a typical corner only, so those figures are estimates.

## Releases

| Version | Commit | Sign-off run |
|---|---|---|
| 1.0 | 59a0346 (tag v1.0) | R12: SIGNOFF PASS with `--record`, then with `--release` (16 of 16 figures matched) |

The release commit changes no input of the build after a604b81, which R12
built. It adds R12's record (runs/signoff.csv), its routed picture and the
documents.

## Open items and weaknesses

signoff/pending is empty. What stays open or thin:

- Hold at FF passes by 5.4 ps (2.8 ps in R10). The ECO repairs to a 12 ps
  margin, but legalizing its 81 hold buffers cost about 6 ps at FF, which
  the stage's own expected line already shows. A second repair round on
  the routed parasitics was not run.
- Why the router finds no access point for an untouched flop's pin after
  the ECO (DRT-1231) was not found. The stage clears that net and routes
  again in a new session, which routed R07's database clean (R11). R12 did
  not stop on it.
- No clone of the release commit was built from synthesis to sign-off in
  this session (see Status).
- One mutant of the sign-off draw survives: clk_core inverted at the clock
  gate of class-buffer entry 20, which loads that entry's flags half a
  cycle early. They are never read in a cycle in which they load, so no
  port shows it, and the bench may not look inside the design.
- The RTL frames sectors by index as the port interface specifies, which
  can return one extra ingress credit after a corrupted index (DR-17).
- With fewer than four lanes the access gap of DR-18 would apply; the
  design is built with four.
- DRC runs on the sign-off command's sampled windows, and LVS on ASAP7
  traces metal to the cells' pins only, as the command states. Macro
  timing and power rest on typical-only FakeRAM views, and the IR drop
  does not include the drop along the block's own M7 straps (doc/integration.rst).
- The worst clock tree pin slew at SS is 49.1 ps; the bar applies at TT.
- The clk_core port register spread in func at SS rose from 34.3 ps (R10)
  to 37.4 ps against the 47.05 ps window, after the feed nets were split.

## Building and testing

The test command is `make ci` (what .ci/run calls): the sign-off command's
lock, design, bench, coverage and mutants checks, the latency and
four-state reset checks, synthesis through placement and scan stitching,
`signoff run --early` on the placed database, the floorplan check and its
failing cases.

`make signoff` builds to GDS and the hand-off views, runs the sign-off
command in both modes at every corner, then the project's own checks and
their failing cases: scan flush on the final netlist, Vt mix, strap track
share, GDS layer scan, clock slew at every tree pin and clock balance, the
scan enable report, the hand-off view checks and the integration report.
It took 125 minutes at eight threads from a clean clone in R08. A release
run is `make signoff SIGNOFF_FLAGS=--release`, which compares the figures
with runs/signoff.csv (written by a run with `--record`).

`make handoff` writes build/handoff/: GDS, LEF abstract, Liberty at SS, TT
and FF, the final netlist, SPEF, both SDC modes with resolved port delays,
the seven-metal technology LEF and its set-up script. `make check-handoff`
reads them back against the layout, the port interface and the port
budgets, and `make integration-report` writes the figures of the
integration notes to build/handoff/integration.rpt. `make
report-scan-enable` reports scan_en's slack and slew in shift mode at each
corner. `make model` runs the Murphi models (outside CI).

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, and rumur for `make model` (installed
from Debian by the make target). The ASAP7 kit and its FakeRAM views are
used where they lie under `$FLOW_HOME/platforms/asap7`.
