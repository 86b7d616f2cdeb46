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

![Placed layout of the frozen RTL (run R04)](doc/images/placed.png)

The specification is doc/interface.rst (ports, registers, conflicts) and
doc/plan.rst (pipeline, clocking, floorplan, grid, budgets). The review
table is doc/design_review.rst, the protocol models are described in
doc/model.rst, and runs/runs.rst records the runs.

## Status

The design is **not signed off**. The RTL is frozen at commit 7784b98. The
functional checks of the sign-off command pass, and the full-size design is
placed, routed and finished at the real clocks. A whole sign-off run in
both modes and at every corner has not been made yet, so no layout, timing,
power, drop, DRC or LVS check of the command has judged the layout; those
items stand open in signoff/pending.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 544 Gb/s | 544 Gb/s (2,000 sectors in 2,000 cycles) | signoff bench, ba94f4b |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% / 70% mutants | 13 of 13 items; coverage pass; mutants pass (2 survivors) | signoff check-rtl in a clean clone, d258eea |
| Latency, pins to class buffer | at most 9 cycles | 8 edges for all 1,600 sectors | check-latency, d258eea |
| Control outputs after reset | never unknown | 14 bits known for 797 cycles | check-xprop (Icarus), d258eea |
| clk_core setup at SS, placed | WNS within 47 ps of 0 | +141.7 ps | R04, 7784b98 |
| clk_cfg setup at SS, placed | as above | +210.3 ps | R04, 7784b98 |
| Setup at SS, finished layout | WNS at least 0 | +80.7 ps | R05, 7784b98 (flow scripts before d258eea) |
| Hold at SS and FF, finished layout | at least 0 | +2.2 ps at SS, -4.6 ps at FF (TNS -12.6 ps) | R05, as above |
| Outline | 1.5:1 at 52% | core 135.54 x 203.31 um, 52.19% | R04, 7784b98 |
| Vt mix | SLVT at most 25% | 0% | R04, 7784b98 |
| Strap share | M7 at most 20%, M6 at most 10% | 14.1% and 9.1% of tracks | check-straps on R02 routing |
| Static IR drop | 3% per rail | not measured | open |
| No shape above M7 | none | technology has no layer above M7; GDS not scanned | open |
| Timing in every mode and corner with extracted parasitics | no negative slack | not run by the sign-off command | open |

Cell counts at synthesis (R04): 32,951 instances, 7,084 flops, 95 clock
gates and 20 macros; 36,762 instances after placement with 2,868 taps.
`LANES` is 4, the largest value allowed, because it gives the count
nearest the planned 50,000 instances.

## Open items

- The whole sign-off run (issue of the first full pass) has not been made.
  Hold at FF misses by 4.6 ps on the finished layout of R05, and the ECO
  stage that is meant to mend it stopped on DRT-1231 in its first trial.
- Two mutants survive: an inverted clock at one class-buffer entry's clock
  gate and an idle register-file read enable. They are inside the bars.
- The Murphi pipeline model checks framing by counted position; the RTL
  frames by index as the port interface specifies, which can return one
  extra ingress credit after a corrupted index (DR-17).
- With fewer than four lanes the access gap of DR-18 would apply; the
  design is built with four.
- North-edge M7 straps stop 0.27 um short of the die edge to clear the
  north pins.

## Building and testing

The test command is `make ci` (what .ci/run calls): the sign-off command's
lock, design, bench, coverage and mutants checks, the latency and
four-state reset checks, synthesis through placement and scan stitching,
`signoff run --early` on the placed database, the floorplan check and its
failing cases. `make signoff` builds to GDS, runs the sign-off command and
every own check. `make model` runs the Murphi models (outside CI).

Tools needed: the machine's `signoff` command (the project's sign-off),
yosys with read_slang, openroad and sta, Verilator 5, Icarus Verilog,
KLayout with its Python module, tclsh, and rumur for `make model` (installed
from Debian by the make target). The ASAP7 kit and its FakeRAM views are
used where they lie under `$FLOW_HOME/platforms/asap7`.
