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

![Routed layout (run R09), written by flow/abstract.tcl](doc/images/routed.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). The review
table is doc/design_review.rst, the protocol models are described in
doc/model.rst, and runs/runs.rst records the runs.

## Status

The design is signed off at its targets. The whole sign-off run R09 gives
**SIGNOFF PASS** in both modes at SS, TT and FF, every own check passes,
and signoff/pending is empty. The RTL is frozen at commit 7784b98.

R08 was `make signoff THREADS=8` on a clean clone of commit 5affbcd; it
ran end to end in 125 minutes and failed on one pin 1 ps over the slew
limit. R09 reran the ECO stage and everything after it on R08's database
with the slew margin of commit fc56826, then ran the whole command with
`--record` and the own checks. R10 rebuilt everything from a clean clone
of commit de261cf (`make signoff THREADS=8`, 84 minutes to the hand-off
views). `make signoff SIGNOFF_FLAGS=--release` on that build gave SIGNOFF
PASS with its figures equal to R09's record, the same routed picture and
the same own check results, and exited with status 0. The figures below come from R09 and R10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s | sign-off bench, R09 and R10 |
| Bench, coverage, mutants | every run; 90% lines and branches | 13 of 13 items; 99.4% lines, 98.1% branches; mutants 96.7% (1 survivor) | sign-off, R09 and R10 |
| Latency, pins to class buffer | at most 9 cycles | 8 edges for all 1,600 sectors | check-latency, R09 and R10 |
| Control outputs after reset | never unknown | 14 bits known for 797 cycles | check-xprop (Icarus), R09 and R10 |
| Setup at SS, both modes | at least 0 | +76.5 ps (func) | sign-off, R09 and R10 |
| Hold at SS and FF, both modes | at least 0 | +10.4 ps at SS, +2.8 ps at FF | sign-off, R09 and R10 |
| Port registers to clock mean | within 47 ps | 34.3 ps at SS | sign-off, R09 and R10 |
| Register clock pin slew at TT | at most 60 ps | 25.6 ps | sign-off, R09 and R10 |
| Slew at every clock tree pin at TT | at most 60 ps (own bar) | 59.4 ps | check-clocks, R09 and R10 |
| clk_cfg to clk_core mean insertion at SS | within 30 ps | -16.3 ps | check-clocks, R09 and R10 |
| Outline | 1.5:1 at 52% | core 135.54 x 203.31 um, 52.19% at floorplan, 55.92% final | R09 and R10 |
| Vt mix | SLVT at most 25% | 0.00% (2 of 41,168 cells) | check-vt, R09 and R10 |
| Strap share | M7 at most 20%, M6 at most 10% | 14.17% and 9.33% of tracks | check-straps, R09 and R10 |
| Static IR drop | 3% per rail | 2.10% VDD, 1.42% VSS (estimate, FakeRAM power) | sign-off, R09 and R10 |
| Power at TT, workload | none | 132.7 mW, of which 108.3 mW in macros (estimate) | sign-off, R09 and R10 |
| Routing and DRC | no violation | 0 router violations, 0 judged DRC markers | sign-off, R09 and R10 |
| No shape above M7 | none | 40 layers, none above M7 | check-gds, R09 and R10 |
| Scan | 16 chains flush | 16 chains of 442 to 443 flops flush | check-scan on the final netlist, R09 and R10 |

The worst paths of R09 are listed below.

| Check | Slack | Path |
|---|---|---|
| Setup, func, SS | +76.5 ps | u_slot_xbar.buffer_class to the enable of u_class_buffer.g_entry[7].u_gate |
| Hold, both modes, FF | +2.8 ps | u_slot_xbar.buffer_data[475] to wdata_in[27] of class-buffer bank 7 |
| Hold, both modes, SS | +10.4 ps | scan_in[10] to SI of u_slot_xbar.data_read[390] |
| Setup, shift, SS | +2,349 ps | rst_core_n to u_egress.sector_side[8] |

Cell counts at synthesis: 32,951 instances, 7,084 flops, 95 clock gates
and 20 macros (R04 and R08). `LANES` is 4, the largest value allowed,
because it gives the count nearest the planned 50,000 instances. Macro
power and every path through a macro rest on the FakeRAM views, which
have a typical corner only, so those figures are estimates.

## Open items and weaknesses

signoff/pending is empty. What stays open or thin:

- Hold at FF passes by 2.8 ps, and the own clock slew check by 0.6 ps, at
  the input of the macro feed buffer beside register leaf 142. That pin
  sits on a level-4 tree net that carries seven macro feeds.
- The ECO stage routes every signal net again (24 minutes), because the
  incremental route stopped on DRT-1231 and then left 479 violations. Its
  12 ps hold margin changed 1,059 cells in R09, and the reroute took about
  10 ps of it back.
- One mutant of the sign-off draw survives: clk_core inverted at the clock
  gate of class-buffer entry 20, which loads that entry's flags half a
  cycle early. They are never read in a cycle in which they load, so no
  port shows it, and the bench may not look inside the design. It is
  inside the bars. R07's other survivor, an idle register-file read
  enable, is now caught by the register-file model (runs/runs.rst, 2.8).
- The Murphi pipeline model checks framing by counted position; the RTL
  frames by index as the port interface specifies, which can return one
  extra ingress credit after a corrupted index (DR-17).
- With fewer than four lanes the access gap of DR-18 would apply; the
  design is built with four.
- DRC runs on the sign-off command's sampled windows (59 of 294 in R09),
  and LVS on ASAP7 traces metal to the cells' pins only, as the command
  states. Macro timing and power rest on typical-only FakeRAM views.
- A run from a clone outside the project's workspace finds no locked
  limits to compare and reports the lock check as not applicable (R08,
  R09). `signoff run --only lock` from the project's root passes on
  de261cf.

## Building and testing

The test command is `make ci` (what .ci/run calls): the sign-off command's
lock, design, bench, coverage and mutants checks, the latency and
four-state reset checks, synthesis through placement and scan stitching,
`signoff run --early` on the placed database, the floorplan check and its
failing cases.

`make signoff` builds to GDS and the hand-off views, runs the sign-off
command in both modes at every corner, then the project's own checks and
their failing cases: scan flush on the final netlist, Vt mix, strap track
share, GDS layer scan, clock slew at every tree pin and clock balance. It
took 125 minutes at eight threads from a clean clone in R08. A release
run is `make signoff SIGNOFF_FLAGS=--release`, which compares the figures
with runs/signoff.csv (written by a run with `--record`). `make handoff` writes
build/handoff/: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF,
both SDC modes and the seven-metal set-up script. `make model` runs the
Murphi models (outside CI).

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, and rumur for `make model` (installed
from Debian by the make target). The ASAP7 kit and its FakeRAM views are
used where they lie under `$FLOW_HOME/platforms/asap7`.
