# Yerupaja-MME design-memory engine

The design-memory engine serializes the user-memory ports of one emulation
processor cluster. A compiled port program gives, in strict port order, the
user memory of every port operation; the engine joins each program entry with
an operand from a 192-bit stream, computes its word address, and issues up to
two operations per clock into 32 SRAM sub-banks held in four bank
partitions. Reads return in port order on a 144-bit stream. The engine is
built in ASAP7 at 900 MHz as a sequencer partition (`mme_seq`) and four copies
of a bank partition (`mme_bank`) under a top (`mme_top`), with 36 SRAM
macros and about 83,000 cells.

![Placed top, run p3](runs/mme_top_place.png)

*The top after placement (run p3, commit 866c477): banks west and east, the
sequencer in the middle column, the top's own cells in the 11.664 um and
10.8 um channels.*

## Targets and results

Status: **not signed off.** Every level is placed on its designed floorplan
and the partitions have clock trees. The bank is routed to a GDS (run r6,
commit 770ecff): a sign-off subset met setup (+25.2 ps) and hold (+8.1 ps) in
both modes at both corners, with a clean grid and no routing marker, but 3
pins exceed the slew limit and 68 clock pins exceed 60 ps of slew at TT. The
sequencer's first detailed route did not converge. No level has had a whole
`signoff` run yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.111 ns (900 MHz) at SS | routed bank, sign-off with extracted parasitics: +25.2 ps (run r6); placed: sequencer +22.3 ps, top -29.5 ps (a static test-mode path); sequencer after the tree +8.0 ps | runs r6 and p3 |
| Hold | 8 ps uncertainty, met at FF | routed bank, sign-off: +8.1 ps (run r6); sequencer after the tree +13.6 ps | runs r6 and p3 |
| AXI4-Lite clock | 2.222 ns, divided from core | constrained; no routed timing yet | `constraints/axi_clk.sdc` |
| Port budgets | streams 500 ps, AXI4-Lite 1,000 ps | constrained; `signoff run --early` passes the SDC checks | CI |
| Utilization | 56% in both partitions | bank 56.1%, sequencer 55.9% after the tree | run p3, floorplan check |
| Top channels | at most 12 um | 11.664 um upright, 10.8 um across | run p3 |
| Outline | 2:1, streams south, AXI4-Lite west | 384.48 x 192.24 um; pin sides pass the floorplan check | run p3 |
| SLVT share | at most 25% at every level | bank 0.1%, sequencer 0.1% after the tree; top 0.0% placed | `scripts/slvt_share.tcl`, run p3 |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | set in the flow; not routed yet | `flow/*/config.mk` |
| Static IR drop | 3% per rail (0.75% each partition, 2.25% top) | not run | open |
| Throughput | 2 operations per clock | 2,000 per 1,000 cycles | bench `test=workload`, commit 1112036 |
| Read latency | at most 10 cycles | 7 cycles | bench `test=workload`, commit 1112036 |
| Modes | func and shift, full scan, clock gating | four chains per partition, two at the top, every flop on a chain; clock gates from synthesis; scan shift simulation passes on every chain of every level (9,171 registers on the eight top chains) | floorplan check and `make scan` on run p3 |
| Sign-off | SIGNOFF PASS at every level | not run on routed levels | open |

## What is closed and what is open

Closed:

- The specification, the interface document and the design review table,
  in `doc/`.
- Murphi models of the bank messages and of the issue and bank pipeline
  (`make model`); each catches its deliberately broken rules.
- RTL of all three levels, the cycle-accurate reference model and the
  self-checking testbench: nine runs pass; 100% line and branch coverage;
  30 of 30 and 20 of 20 mutants caught.
- Four-state check of the control outputs under Icarus (`make xcheck`).
- Floorplans derived from placed areas, every level placed within 5% of the
  period at SS.
- Scan shift simulation through every chain of every level (`make scan`),
  on the treed partitions and the placed top.

Open:

- The bank's clock slew at TT and three slew pins; its DRC, LVS, power and
  IR drop. A sequencer route with pin padding. Partition views from routed
  layouts, and the top's clock tree, route and GDS.
- The pending list (`signoff/pending`) names each known miss with its
  figure.
- `signoff run` on every level in both modes, and the flat timing script.
  The bump sources of the top and the project's own sum of the levels' drops
  (`scripts/ir_sum.py`) are written but have no sign-off IR figures to read
  yet.
- The top's eight scan chains are unbalanced (544 to 1,696 registers),
  because the stitch deals segments in turn without knowing the partitions'
  chain lengths.
- One mutant survives (a lost reset of the fetch unit's start detector); it
  can only show with a one-cycle core reset, which the specification rules
  out.
- The read-sharing change order.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
`make model` also needs rumur (`apt-get install rumur`).

The test command is:

    make ci

It runs the sign-off checks of the lock, the design description, the bench
and its mutants, the four-state check, `signoff run --early` on every level,
the sequencer's flow through placement and the floorplan and scan check.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models (rumur), outside CI |
| `make bench` | bench runs on the RTL through `signoff` |
| `make xcheck` | four-state check of the control outputs |
| `make flow-LEVEL-STAGE` | implementation flow of `mme_bank`, `mme_seq` or `mme_top` up to `synth`, `floorplan`, `place`, `cts`, `route`, `final` or `gds` |
| `make flow-LEVEL-report STAGE=4_cts` | slack and area of a stage's database |
| `make scan` | scan shift simulation of every level (`SCAN_STAGE=4_cts` before routing) |
| `make signoff` | every level to GDS, then `signoff run` on each, the scan shift simulation and the IR-drop sum |

`build/` holds everything that is built. Keep it as a link to a folder
outside the checkout (for example `/var/cache`), so that a clean clone starts
empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL; `rtl/sram/` holds the project's SRAM models for simulation |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `tests/cases/` | test programs and descriptors, with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
