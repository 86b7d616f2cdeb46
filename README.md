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

![Routed layout (run R07), written by flow/abstract.tcl](doc/images/routed.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). The review
table is doc/design_review.rst, the protocol models are described in
doc/model.rst, and runs/runs.rst records the runs.

## Status

The design is **not signed off**. The RTL is frozen at commit 7784b98, and
the figures below come from run R07, built with the flow of commit 8d21657
(`make gds handoff THREADS=8`, then `signoff run --record`). The whole
sign-off run in both modes at SS, TT and FF gives SIGNOFF FAIL on one
check: hold at FF misses by 0.78 ps on three endpoints. Every other check
of the command passes, and so does every own check except the clock slew
check, which finds one macro clock pin at 72.8 ps at TT. Both misses stand
in signoff/pending.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s | sign-off bench, R07 |
| Bench, coverage, mutants | every run; 90% lines and branches | 13 of 13 runs; 99.4% lines, 98.1% branches; mutants 93.3% (2 survivors) | sign-off, R07 |
| Latency, pins to class buffer | at most 9 cycles | 8 edges for all 1,600 sectors | check-latency, 8d21657 |
| Control outputs after reset | never unknown | 14 bits known for 797 cycles | check-xprop (Icarus), 8d21657 |
| Setup at SS, both modes | at least 0 | +60.6 ps (func) | sign-off, R07 |
| Hold at SS and FF, both modes | at least 0 | +17.3 ps at SS, **-0.78 ps at FF** (3 endpoints) | sign-off, R07 |
| Port registers to clock mean | within 47 ps | 29.8 ps at SS | sign-off, R07 |
| Register clock pin slew at TT | at most 60 ps | 20.1 ps | sign-off, R07 |
| Slew at every clock tree pin at TT | at most 60 ps (own bar) | **72.8 ps** at one macro clock pin | check-clocks, R07 |
| clk_cfg to clk_core mean insertion at SS | within 30 ps | +2.3 ps | check-clocks, R07 |
| Outline | 1.5:1 at 52% | core 135.54 x 203.31 um, 52.19% at floorplan, 55.66% final | R07 |
| Vt mix | SLVT at most 25% | 0% | check-vt, R07 |
| Strap share | M7 at most 20%, M6 at most 10% | 14.17% and 9.33% of tracks | check-straps, R07 |
| Static IR drop | 3% per rail | 2.10% VDD, 2.57% VSS (estimate, FakeRAM power) | sign-off, R07 |
| Routing and DRC | no violation | 0 router violations, 0 judged DRC markers | sign-off, R07 |
| No shape above M7 | none | 39 layers, none above M7 | check-gds, R07 |
| Scan | 16 chains flush | 16 chains of 442 to 443 flops flush | check-scan on the final netlist, R07 |

Cell counts at synthesis: 32,951 instances, 7,084 flops, 95 clock gates
and 20 macros (R04 and R07). `LANES` is 4, the largest value allowed,
because it gives the count nearest the planned 50,000 instances. Macro
power and every path through a macro rest on the FakeRAM views, which
have a typical corner only, so those figures are estimates.

## Open items

- Hold at FF: -0.78 ps on three register-to-SRAM write data paths in lane
  3 (TNS -1.1 ps), in both modes. The ECO stage repairs hold to a 5 ps
  margin with its own extraction, but after it routes every signal net
  again the margin is gone. The next step is a second ECO round on the
  routed database with sign-off's parasitics (`ECO_SPEF`).
- Clock slew at lane 0's routing-table SRAM clock pin: 72.8 ps at TT
  against the 60 ps that the own check applies to every tree pin (the
  sign-off bar on register clock pins is met at 20.1 ps). Its buffer has
  no legal site beside the pin near the north edge.
- The ECO stage routes every signal net again (24 minutes), because the
  incremental route stopped on DRT-1231 and then left 479 violations.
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
- DRC runs on the sign-off command's sampled windows (59 of 294 in R07),
  and LVS on ASAP7 traces metal to the cells' pins only, as the command
  states. Macro timing and power rest on typical-only FakeRAM views.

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
took about two hours at eight threads in R07. `make handoff` writes
build/handoff/: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF,
both SDC modes and the seven-metal set-up script. `make model` runs the
Murphi models (outside CI).

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, and rumur for `make model` (installed
from Debian by the make target). The ASAP7 kit and its FakeRAM views are
used where they lie under `$FLOW_HOME/platforms/asap7`.
