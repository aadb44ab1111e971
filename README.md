# Yerupaja-MME design-memory engine

The design-memory engine serializes the user-memory ports of one emulation
processor cluster. A compiled port program gives, in strict port order, the
user memory of every port operation; the engine joins each program entry with
an operand from a 192-bit stream, computes its word address, and issues up to
two operations per clock into 32 SRAM sub-banks held in four bank
partitions. Reads return in port order on a 144-bit stream. The engine is
built in ASAP7 at 900 MHz as a sequencer partition (`mme_seq`) and four copies
of a bank partition (`mme_bank`) under a top (`mme_top`), with 36 SRAM
macros and about 85,000 cells.

![Routed top, run r23, ECO variant eco](runs/mme_top_route.png)

*The routed top of run r23 (ECO variant eco), whose DEF the release run
r24 rebuilt unchanged, drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_png.py`: banks west and
east, the sequencer in the middle column from the south channel to the
north edge, the top's own cells in the 11.664 um and 10.8 um channels.*

## Targets and results

Status: **release 1.1 (commit e498946, release run r25) signs off both
revisions at every level with `--release`, and every own script passes,
the new Liberty arc check included. It closes the timing views: every pin
that the engine reads or drives now has an arc in the top's Liberty at every
corner, the AXI4-Lite ports against `clk` (`doc/integration.rst`). It
leaves open the read-sharing sequencer's utilization, 57.3% against the
band of 55 to 57%: area recovery that keeps the base's slew margin reaches
57.20% at best (run x1), so 1.1, like 1.0, is built without it.**

Releases (the commit is also tagged):

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 34f9cae (run of f03e73b with 575cd9d's make files) | r24 | Both revisions signed off at every level; read-sharing utilization open. |
| 1.1 | e498946 | r25 (286 minutes, 2026-12-22 21:16 to 2026-12-23 02:02 UTC) | Top's Liberty with an arc on every used pin (`axi_clk` removed for the views), arc check in `make handoff`, `make sram-rails`; area recovery off again; same layouts' figures as 1.0. |

- Release run r25: one `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`
  in a fresh clone of commit e498946 with an empty build folder and the
  lock beside it, one commit from start to end. **SIGNOFF PASS** at
  `mme_bank` (29 checks), `mme_seq` (29), `mme_top` (30), `mme_seq_eco`
  (30) and `mme_top_eco` (31), the record check included; all 23 steps of
  `build/signoff/summary.txt` passed (record *Release run of both
  revisions*, section Release 1.1). Its figures equal runs r23, s2 and r24
  in every table below.
- Release run r24: one `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`
  from a fresh clone of commit f03e73b with an empty build folder (started
  22:47 UTC on 2026-12-21, eight threads a level). The partitions' first
  sign-off calls stopped on `SIGNOFF ERROR: CI and releases compare figures
  with the record` (the make files passed `--record` with `--release`);
  commit 575cd9d, which changes only those sign-off lines, was pulled into
  the checkout while the sequencer routed, every later step ran from it,
  and the partitions' sign-off ran again on the built databases with
  `signoff run signoff/LEVEL.toml --release` (record *Release run of both
  revisions*). The flow's inputs are the same in both commits.
- Base revision: **SIGNOFF PASS** (`--release`) at `mme_bank` (29
  checks), `mme_seq` (29) and `mme_top` (30, its levels check included);
  the top closed in its base flow and took one ECO stage that routed 31 of
  its 3,822 nets again. Every one of the project's own scripts passed.
- Read-sharing revision: **SIGNOFF PASS** (`--release`) at
  `mme_seq_eco` (30 checks, frozen against the base included) and
  `mme_top_eco` (31 checks, levels and frozen included); the bank's base sign-off serves both
  revisions. The ECO added 224 cells and moved 13 base cells, 237 of the
  sequencer's 31,888 (0.74% against the change order's 1%). Its own
  scripts pass but for the floorplan targets' utilization.
- The release run repeats runs r23 (base) and s2 (read-sharing) exactly:
  the routed netlists and DEF of every level are byte for byte theirs
  (the DEF's date line aside), and each level's record check found its
  figures within bounds of `runs/signoff.csv`, which holds r23's and s2's.
  The figures below are therefore those of runs r23, s2 and r24 alike.
- Hand-off views: the release run's `make handoff` wrote 44 files for the
  base revision and 52 for the read-sharing revision (manifests included);
  they are not committed.
- The read-sharing sequencer's utilization, 57.3% against the floorplan
  check's 55 to 57%, stands open in the pending list (see below).

The RTL was frozen at commit c0327ac. Later RTL changes need a reason from a
report, a review finding or a failing test. Since then two changes have been
made, and the read-sharing revision's RTL is a patch (`eco/rtl.patch`):

| Commit | Level | Change | Reason |
|---|---|---|---|
| a29477f | top | The top chains the partitions' scan segments, with lockup latches between banks. | The routed top's equivalence and RTL checks found 16 partition scan inputs wired otherwise than in the RTL. |
| 0d68137 | sequencer | The stop lands at the end of the pass being issued: the issue stage decides it, lane 1 waits beside a stopping last entry, and the operations fetched beyond the pass are discarded. | Design review case S3: the stop landed at the fetch's next wrap, several passes after the issuing pass for short programs, so the cluster had to supply operands for emulation cycles that it might never compute. |

Base revision (runs r23, r24 and r25):

| Target | Limit | Bank | Sequencer | Top (ECO variant eco) |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | +17.5 ps | +7.5 ps | +0.3 ps (a lockup latch's time borrow; +76.9 ps on `rd_ready` into the sequencer) |
| Hold, at FF | 8 ps uncertainty | +10.3 ps | +13.1 ps | +15.3 ps |
| Shift mode (100 MHz), setup and hold at SS | setup and hold | +4,732 / +30.9 ps | +4,777 / +35.3 ps | +1,043 / +50.3 ps |
| Clock-pin slew at TT | 60 ps | 49.2 ps | 48.3 ps | 35.3 ps |
| Port-register skew | 5% of the period (55.55 ps) | 19.7 ps | 33.0 ps | 37.8 ps |
| Reset crossings | synchronizer's first stage feeds one flop | pass | pass | pass |
| Utilization | 56% in both partitions | 56.5% | 57.0% | no target |
| Outline | bank 13,300, sequencer 10,470, top 74,000 um2 | 13,247 um2 | 10,425 um2 | 73,912 um2 (384.48 x 192.24 um) |
| Static IR drop | 3% per rail, summed over levels | 0.45% (limit 0.75) | 0.67% (limit 0.75) | 1.93% (limit 2.25); summed with the worst partition 2.56% VDD and 2.40% VSS (`scripts/ir_sum.py`) |
| SLVT share | at most 25% at every level | 0.2% | 0.1% | 1.4% |
| Top channels | at most 12 um | | | 11.664 um upright, 10.8 um across |
| Scan | full scan, 8 top chains | 4 chains | 4 chains | 8 chains, 9,202 registers, shift simulation passes at every level |
| Flat timing across the hierarchy | setup and hold at SS and FF | | | pass: func setup 0.0 ps at SS (the latch borrow) and +149.3 ps at FF, hold +43.5 ps at SS and +11.7 ps at FF; shift hold +39.3 ps at SS and +11.7 ps at FF |
| DRC and LVS | clean | pass, pass | pass, pass | pass (sampled windows), pass |
| Router markers | none | 0 | 0 | 0; the ECO stage routed 31 of 3,822 nets |
| Throughput | 2 operations per clock | | | 2,000 per 1,000 cycles (bench) |
| Read latency | at most 10 cycles | | | 7 cycles (bench); routed hops meet the clock at SS with +402.9 ps (broadcast) and +456.5 ps (return) |
| Coverage and mutants | 100%, 85% and 70% | 100% lines and branches, 30 of 30 and 20 of 20 | 100% lines and branches, 30 of 30 and 20 of 20 (with its own bench) | 100% lines and branches, 30 of 30 and 20 of 20 |
| Size | 105,000 cells estimated, 85,000 planned (OPQ_DEPTH 20) | 13,375 synthesized | 29,820 synthesized | 1,639 synthesized; 84,959 over all levels, four banks counted |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |

Read-sharing revision (runs s2, r24 and r25; the bank is the base's):

| Target | Limit | Sequencer (`mme_seq_eco`) | Top (`mme_top_eco`) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | +5.7 ps | +0.3 ps (the base top's lockup-latch borrow) |
| Hold, at FF | 8 ps uncertainty | +11.6 ps | +15.3 ps |
| Shift mode (100 MHz), setup and hold at SS | setup and hold | +4,778 / +40.2 ps | +1,043 / +50.3 ps |
| Clock-pin slew at TT | 60 ps | 48.3 ps | 35.3 ps |
| Port-register skew | 5% of the period (55.55 ps) | 30.1 ps | 37.8 ps |
| Utilization | 56% in both partitions | **57.3%, open** (55 to 57% in the floorplan check) | no target |
| Static IR drop | 3% per rail, summed over levels | 0.67% (limit 0.75) | 1.93% (limit 2.25); summed with the worst partition 2.56% VDD and 2.40% VSS (`make eco-ir-sum`) |
| SLVT share | at most 25% at every level | 1.1% | 1.4% |
| Scan | full scan, 8 top chains | 4 chains, shift simulation passes | 8 chains, 9,202 registers, shift simulation passes |
| Flat timing across the hierarchy | setup and hold at SS and FF | | pass: func setup 0.0 ps at SS (the latch borrow) and +149.3 ps at FF, hold +41.6 ps at SS and +11.7 ps at FF; shift hold +40.6 ps at SS and +11.7 ps at FF |
| DRC and LVS | clean | pass, pass | pass (sampled windows), pass |
| Router markers | none | 0 | 0 |
| Read latency | at most 10 cycles | | 7 cycles (bench); routed hops meet the clock at SS with +399.4 ps (broadcast) and +458.6 ps (return) |
| Change order's size | at most 1% of the sequencer's cells added or moved | 224 added, 13 moved: 237 of 31,888, 0.74% (`make eco-size`) | nothing (frozen) |
| Frozen against the base | ports, pins, outline, grid and macro placement; the top entire | pass (ports, pins, pin order, outline, clock tree, placement with 13 moved cells under except); the grid by `make eco-grid-frozen`, pass | pass (ports, netlist, placement, clock tree, pins, pin order, base layers, outline, M1 to M9) |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** | **SIGNOFF PASS** |

Figures come from `signoff run` on each level in runs r23, s2 and r24
(extracted parasitics, both modes, SS, TT and FF) and from the project's
own scripts in the same runs; the records *Closure in the base flow*,
*Read-sharing ECO of the sequencer* and *Release run of both revisions* in
`runs/` give the commands and the summaries. The SRAM views are typical
only, so paths through an SRAM and its power are estimates. The DRC deck
runs on a sample of windows. The top's setup margin at SS is the latch's
borrow, so the flops' own paths have more.

## What is closed and what is open

Closed:

- The specification, the interface and the design review (`doc/`),
  including a second review of five cases with a directed test each, and a
  review of the read-sharing change order.
- RTL of all three levels, frozen at commit c0327ac, with the two changes
  listed above. The cycle-accurate reference model and the self-checking
  bench pass 12 runs with 100% line and branch coverage, including 28 stop
  cases at every entry of short programs. Mutants: 30 of 30 and 20 of 20
  for the top's draw, the bank's (with a bench of the bank alone) and the
  sequencer's (with a bench of the sequencer alone, which writes LENGTH
  while running).
- The stop lands at the end of the pass being issued (design review S3).
- The top closes in its base flow: hold between the core and AXI clocks
  and shift-mode hold in one-corner sessions after the tree and after
  global routing, gated clocks timed from the first stage, south pins
  placed from the banks' outlines, gated branches and port registers
  balanced in the tree script, and the reset synchronizer's two stages kept
  together in its scan chain. One ECO stage follows, and it routes only the
  nets that it touched (`nets_rerouted`, 31 of 3,822 in run r23).
- Scripts that find objects by query: clock drivers over the slew bar and
  the cells of setup paths under 5 ps are found in the final stage and take
  their SLVT twins; the clock tree's buffers are left out of the setup
  swaps.
- The partitions' reset input has a minimum budget of 100 ps, so neither
  partition pads it, and the sequencer holds its unregistered `rd_ready` and
  scan inputs 20 ps beyond its budget for timing across the hierarchy.
- Runs r23 and r24: **SIGNOFF PASS** at every level of the base revision
  from a clean `make signoff`, with every own script passing; r24 with
  `--release`.
- The read-sharing change order: specification, review, RTL, model and
  bench patches (`eco/`, `make eco-tree`); the bench passes 15 of 15 runs
  on the patched RTL. Its ECO stage (`make eco-seq`) finds the nets to
  change by simulation and an ABC proof, places 255 gates (16 on spare
  cells, 35 on freed base gates, 204 new) and 18 slew buffers, repairs by
  Vt and size alone on placement estimates and again on the routed
  result's own extraction, and routes only the touched nets (596, then
  66), with the clock root nets' non-default rules lifted for the route.
  Runs s2 and r24: **SIGNOFF PASS** at `mme_seq_eco` and at
  `mme_top_eco` (levels and frozen included), r24 with `--release` from a
  clean `make signoff`, and the revision's own scripts pass, with the
  sequencer's utilization open. The patched
  RTL adds no register, so no flop joins a clock leaf or a scan chain.

- Timing views (release 1.1): the top's views are written with `axi_clk`
  removed, so every AXI4-Lite port, `axi_rst_n` and `scan_out[4]` have arcs
  against `clk`; `make handoff` fails on any pin without an arc but the 42
  unread offset bits, and in run r25 all nine views of each revision passed
  (top 42 of 479, sequencer 38 of 1,037, bank 0 of 308 pins without an
  arc). The chip applies a two-cycle multicycle to the AXI4-Lite ports.
- The partitions' grid warnings PDN-0110 (110 each, at x = 16.632 um):
  an M5 strap grazes the M4 rails' east ends of the mirrored west-column
  SRAMs by 40 nm; every SRAM rail keeps its other vias (`make sram-rails`,
  `doc/plan.rst`, section Power), so the base grid stays.

Open:

- The read-sharing sequencer's utilization, 57.3% against the floorplan
  check's 55 to 57% (the specification's 56%), listed in the pending list
  as `check_floorplan/mme_seq_eco/utilization`: the change order adds 224
  cells on the base's frozen outline. After release 1.0, area recovery by
  setup slack was added to the ECO stage, off unless
  `ECO_SEQ_AREA_UTILIZATION` is given (`flow/scripts/eco_area.tcl`): in
  scratch run u1 it reached 56.96% and routed clean after a marker round,
  but failed sign-off's slew limit on 44 pins and its frozen placement on
  one cell. With fixes for both, scratch run u3 (commit 56671d6) reached
  56.97% and routed clean, but failed the slew limit on 39 pins behind
  sized buffers; with the final stage's signal-slew swaps (commit fcbca86)
  run u4 signed off `mme_seq_eco` (**SIGNOFF PASS**, 29 checks, 57.0%,
  setup +6.2 ps, hold +13.2 ps, worst signal slew 315.5 ps against 320).
  Clean run u5 of commit fcbca86 with area recovery then signed off every
  level of both revisions at 57.0%, but it sized long-net buffers down
  (u_rdq/wire6260 from BUFx16f to BUFx2, say), left 214 signal pins over
  300 ps at SS and needed 13 SLVT swaps after routing: it spends the base
  flow's 30% slew margin, so the stage stays off by default and the
  utilization open. With the margin kept (margin mode, run x1 on r25's
  routed sequencer) it reaches 57.20% at best: 96% of the logic cells are
  already the smallest of their family, and 26.3 of the 39.5 um2 that cells
  with slack could give are on repair buffers (record *Utilization of the
  read-sharing sequencer*). The cause is the change order's 29 um2 on the
  base's frozen outline, which stood at 56.99%.
- Sign-off's frozen check has no key for the power grid alone, so the
  read-sharing sequencer's grid is compared by the project's own check
  (`make eco-grid-frozen`, which was seen to fail on a moved strap); the
  pending list holds this as a 'tool:' row.

The pending list (`signoff/pending`) holds no sign-off miss of either
revision: its rows are the 'tool:' row above and the read-sharing
sequencer's utilization in the project's floorplan check.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. `make model` also needs rumur (`apt-get install rumur`).

The test command is:

    make -j 3 --output-sync=target ci

It runs the sign-off checks of the lock, the design description, the bench,
its coverage and its mutants, the four-state check, `signoff run --early` on
every level, the sequencer's flow through placement and the floorplan and
scan check. The bench and the sequencer's flow run side by side, four cores
each.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models (rumur), outside CI |
| `make bench` | bench runs on the RTL through `signoff` |
| `make xcheck` | four-state check of the control outputs |
| `make flow-LEVEL-STAGE` | implementation flow of `mme_bank`, `mme_seq` or `mme_top` up to `synth`, `floorplan`, `place`, `cts`, `route`, `final` or `gds` |
| `make flow-LEVEL-abstract` | a partition's LEF and its slow, fast and typical Liberty views, one corner a session |
| `make flow-LEVEL-report STAGE=4_cts` | slack and area of a stage's database |
| `make scan` | scan shift simulation of every level (`SCAN_STAGE=4_cts` before routing) |
| `make targets` | floorplan, scan and SLVT targets on each level's final layout |
| `make flow-LEVEL-eco ECO_VARIANT=NAME` | ECO rounds on a routed level, one corner a session, into a new flow variant (sign it off with `signoff run ... -D variant=NAME`); `ECO_FROM` names the source variant and `ECO_PARASITICS` sign-off's extraction of it |
| `make flow-LEVEL-eco-vt ECO_FROM=A ECO_VARIANT=B ECO_PARASITICS=FILE` | a round without new wires: drivers of pins over the slew limit take their SLVT twins |
| `make flow-LEVEL-refinish` | the final stage again on the routed database, for a change in its hook |
| `make bump-sources` | the top's bump-pad sources from its floorplan, into its sign-off file |
| `make flat-timing` | flat timing of the top across its partitions, both modes, SS and FF |
| `make latency` | read latency against its limit, with the routed hops |
| `make signoff` | both revisions: every level to GDS, `signoff run --record` on each (with `SIGNOFF_ARGS=--release`, `--release` in place of `--record`), the top's ECO stage only where its base misses, the read-sharing ECO, the project's own scripts on each revision and both revisions' hand-off views, with a summary in `build/signoff/summary.txt` |
| `make eco-tree` | the read-sharing revision's tree in `build/eco`, from the patches in `eco/` |
| `make eco-seq` | the read-sharing ECO stage on the base sequencer's routed database, into variant `share`: patched synthesis, difference, edit, repair rounds and the touched nets' route |
| `make eco-seq-reroute`, `make eco-seq-finish` | the ECO stage's repair rounds on the routed result's own extraction, and the final report and GDS of the routed variant |
| `make signoff-mme_seq_eco`, `make signoff-mme_top_eco` | the read-sharing revision's sequencer and top, built and signed off against the base revision's databases |
| `make eco-scan`, `eco-xcheck`, `eco-targets`, `eco-flat-timing`, `eco-latency`, `eco-ir-sum` | the project's own scripts on the read-sharing revision |
| `make eco-size`, `make eco-grid-frozen` | the change order's cells added and moved against 1% of the sequencer's, and its power grid against the base's (`eco-grid-frozen-fault` sees that check fail on a moved strap) |
| `make handoff HANDOFF_REVISION=base` | one revision's hand-off views in `build/handoff/base` (or `share`): the top's GDS with its partitions, LEF, Liberty at three corners, routed netlists, SPEF and SDC of every level, the ECO scripts and patches for `share`, and a manifest that names the run given by `HANDOFF_RUN` |

`build/` holds everything that is built. Keep it as a link to a folder
outside the checkout (for example `/var/cache`), so that a clean clone starts
empty. The flow's make rules follow file dates. When you restore a build
whose inputs have not changed in content, touch its results in stage order,
or make reruns the stages.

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
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |
