# Yerupaja-MME design-memory engine

The design-memory engine serializes the user-memory ports of one emulation
processor cluster. A compiled port program gives, in strict port order, the
user memory of every port operation; the engine joins each program entry with
an operand from a 192-bit stream, computes its word address, and issues up to
two operations per clock into 32 SRAM sub-banks held in four bank
partitions. Reads return in port order on a 144-bit stream. It is built in
ASAP7 at 900 MHz as a sequencer partition (`mme_seq`) and four copies of a
bank partition (`mme_bank`) under a top (`mme_top`): 36 SRAM macros and
about 85,000 cells. A read-sharing revision (`mme_seq_eco`, `mme_top_eco`)
applies one change order to the sequencer.

![Routed top, run k1](runs/mme_top_route.png)

*The routed top of development run k1 (375.84 x 187.92 um), drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_png.py`: banks west and east,
the sequencer in the middle column from the south channel to the north
edge, the AXI slave in the channel between the west banks, the top's other
cells in the channels. Its global-route use by channel is in
`runs/mme_top_congestion.png` (`make congestion`).*

## Status

- **Release 1.1** (commit e498946, release run r25) is the latest release:
  both revisions signed off at every level with `--release`, on release
  1.1's top of 384.48 x 192.24 um (73,912 um2).
- **On main:** the top on 375.84 x 187.92 um (70,628 um2, 4.4% less than
  1.1's), with the partitions as in 1.1, and a core reset that cancels an
  AXI write which the slave took before the readys fell and had not
  executed (SLVERR, no effect), so that the engine stays stopped after the
  reset. Development run k1 built every level of commit fd1b997 from an
  empty build folder: **SIGNOFF PASS** at `mme_bank`, `mme_seq`,
  `mme_top` (29 checks), `mme_seq_eco` and `mme_top_eco` (30 checks), the
  top closed in its base flow without an ECO stage, every own script of
  both revisions passed, and the partitions' netlists and DEFs equal
  release run r25's byte for byte (record *Core reset and a held AXI
  write*). It renewed the tops' rows of `runs/signoff.csv`. The planned
  371.52 x 185.76 um (c = 4.32 um, 69,014 um2) did not route (record *Top
  on the smaller outline*).
- **Open:** release 2.0's release run (`make signoff` in one piece with
  `--release`); the read-sharing sequencer's utilization, 57.3% against the
  floorplan check's 55 to 57% (`signoff/pending`, record *Utilization of
  the read-sharing sequencer*); sign-off's frozen check has no key for a
  power grid alone, so `make eco-grid-frozen` stands in (a 'tool:' row in
  `signoff/pending`, tried again in run k1 with sign-off 1.6d). The locked
  limits still allow the top 74,000 um2; the project's floorplan check
  holds it to 70,628 um2.

## Targets and results

Base revision: every level from development run k1 (the bank's and the
sequencer's files equal release run r25's).

| Target | Limit | Bank | Sequencer | Top |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | +17.5 ps | +7.5 ps | 0.0 ps, the lockup latches' borrow (worst register path +188.7 ps) |
| Hold at FF | 8 ps uncertainty | +10.3 ps | +13.1 ps | +15.4 ps |
| Shift mode (100 MHz), setup and hold at SS | met | +4,732 / +30.9 ps | +4,777 / +35.3 ps | +1,026 / +50.2 ps |
| Clock-pin slew at TT | 60 ps | 49.2 ps | 48.3 ps | 57.0 ps |
| Port-register skew | 55.55 ps (5%) | 19.7 ps | 33.0 ps | 24.9 ps |
| Utilization | 56% in both partitions | 56.5% | 57.0% | no target |
| Outline | 13,300, 10,470 and 74,000 um2; the top's derived outline 70,628 um2 | 13,247 um2 | 10,425 um2 | 70,628 um2 (375.84 x 187.92 um) |
| Top channels | at most 12 um | | | 4.32 um at the west edge, 11.232 and 10.8 um beside the sequencer, 6.48 um across |
| Static IR drop | 3% per rail over the levels | 0.45% (limit 0.75) | 0.67% (limit 0.75) | 2.18% (limit 2.25); with the worst partition 2.80% VDD and 2.77% VSS (`scripts/ir_sum.py`) |
| SLVT share | at most 25% | 0.2% | 0.1% | 0.7% |
| Scan | full scan, 8 top chains | 4 chains | 4 chains | 8 chains; shift simulation passes at every level |
| Flat timing across the hierarchy | setup and hold at SS and FF | | | pass: func setup 0.0 ps at SS (latch borrow; worst register path +7.5 ps) and +138.2 ps at FF, hold +43.5 ps at SS and +11.7 ps at FF; shift hold +43.5 ps at SS and +11.7 ps at FF |
| DRC, LVS, router markers | clean | pass, pass, 0 | pass, pass, 0 | pass (sampled windows), pass, 0 |
| Throughput, read latency | 2 per clock, at most 10 cycles | | | 2,000 per 1,000 cycles, 7 cycles (bench); routed hops +386.0 ps (broadcast) and +447.4 ps (return) at SS |
| Coverage and mutants | 100%, 85% and 70% | 100%, 30 of 30, 20 of 20 | 100%, 30 of 30, 20 of 20 | 100%, 30 of 30, 20 of 20 |
| Size | 105,000 cells estimated, 85,000 planned | 13,375 synthesized | 29,820 synthesized | 1,634 synthesized; 84,954 over all levels |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (k1) | **SIGNOFF PASS** (k1) | **SIGNOFF PASS** (k1, 29 checks) |

Read-sharing revision: both levels from run k1 (the sequencer's files
equal release run r25's); the bank is the base's.

| Target | Limit | Sequencer (`mme_seq_eco`) | Top (`mme_top_eco`) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | +5.7 ps | 0.0 ps, the lockup latches' borrow (worst register path +188.7 ps) |
| Hold at FF | 8 ps uncertainty | +11.6 ps | +15.4 ps |
| Shift mode, setup and hold at SS | met | +4,778 / +40.2 ps | +1,026 / +50.2 ps |
| Clock-pin slew at TT, port-register skew | 60 ps, 55.55 ps | 48.3 ps, 30.1 ps | 57.0 ps, 24.9 ps |
| Utilization | 56% in both partitions | **57.3%, open** (55 to 57% in the floorplan check) | no target |
| Static IR drop | 3% per rail over the levels | 0.67% (limit 0.75) | 2.18% (limit 2.25); with the worst partition 2.80% VDD and 2.77% VSS (`make eco-ir-sum`) |
| SLVT share | at most 25% | 1.1% | 0.7% |
| Flat timing across the hierarchy | setup and hold at SS and FF | | pass: func setup 0.0 ps at SS (latch borrow; worst register path +5.7 ps) and +138.2 ps at FF, hold +41.6 ps at SS and +11.7 ps at FF; shift hold +41.6 ps at SS and +11.7 ps at FF |
| DRC, LVS, router markers | clean | pass, pass, 0 | pass (sampled windows), pass, 0 |
| Read latency | at most 10 cycles | | 7 cycles (bench); routed hops +382.5 ps (broadcast) and +449.4 ps (return) at SS |
| Change order's size | at most 1% of the sequencer's cells | 224 added, 13 moved, 0.74% | nothing (frozen) |
| Frozen against the base | the base's ports, pins, outline, grid and macros; the top entire | pass (grid by `make eco-grid-frozen`) | pass (ports, netlist, placement, clock tree, pins, pin order, base layers, outline, M1 to M9) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (k1) | **SIGNOFF PASS** (k1, 30 checks) |

Figures come from `signoff run` on each level (extracted parasitics, both
modes, SS, TT and FF) and from the project's own scripts in the same run,
development run k1 of commit fd1b997 (record *Core reset and a held AXI
write*). The SRAM views are typical only, so paths through an SRAM
and its power are estimates. The DRC deck runs on a sample of windows.

## Releases

Each release is one `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release` in a
fresh clone of its commit, with an empty build folder and the lock beside it;
the commit is tagged with the release.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 34f9cae | r24 | Both revisions signed off at every level; read-sharing utilization open. |
| 1.1 | e498946 | r25 (286 minutes) | The top's Liberty has an arc on every used pin (`axi_clk` removed for the views), arc check in `make handoff`, `make sram-rails`; layouts as in 1.0. |
| 2.0 | not yet released | | The top on 375.84 x 187.92 um (70,628 um2, 4.4% less), channels sized from what they cross, the AXI slave by its pins, M8 and M9 straps at 2.0 um, the pad map in both tops' sign-off files; the partitions as in 1.1. A core reset cancels an AXI write taken before the readys fell and not executed. On main, built by run k1; its release run is to come. |

Release runs r24 and r25 are recorded in *Release run of both revisions*,
with the RTL's changes after its freeze.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD (with its GUI,
run offscreen, for `make congestion`) and OpenSTA, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs a level off. `make model` also needs
rumur (`apt-get install rumur`).

The test command is:

    make -j 3 --output-sync=target ci

It runs the sign-off checks of the lock, the design description, the bench,
its coverage and its mutants, the four-state check, `signoff run --early` on
every level, the sequencer's flow through placement and the floorplan and
scan check (about 15 minutes; `.ci/run` installs what it needs and calls it).

Main targets (`make help` lists the rest):

| Target | What it does |
|---|---|
| `make signoff` | both revisions from a clean checkout: every level to GDS, `signoff run` on each (`SIGNOFF_ARGS=--release` for a release), the top's ECO stage where its base misses, the read-sharing ECO, every own script and both revisions' hand-off views; summary in `build/signoff/summary.txt` |
| `make flow-LEVEL-STAGE` | the flow of `mme_bank`, `mme_seq` or `mme_top` up to `synth`, `floorplan`, `place`, `cts`, `route`, `final` or `gds` |
| `make flow-LEVEL-abstract` | a partition's LEF and its Liberty views, one corner a session |
| `make bench`, `make model`, `make xcheck` | bench runs through `signoff`, Murphi models, four-state check |
| `make scan`, `make targets`, `make flat-timing`, `make latency` | scan shift simulation, floorplan and SLVT targets, flat timing across the hierarchy, read latency with the routed hops |
| `make channel-cuts`, `make congestion` | nets across the cuts beside the sequencer against their tracks; the top's global-route use by channel and layer, with a picture |
| `make bump-sources`, `make bump-compare` | the top's bump pads from its floorplan into both tops' sign-off files; the check that both hold the same pads on the die |
| `make eco-tree`, `make eco-seq`, `make signoff-mme_seq_eco`, `make signoff-mme_top_eco` | the read-sharing revision: patched tree, the sequencer's ECO stage, and both levels' sign-off against the base |
| `make handoff HANDOFF_REVISION=base` | one revision's hand-off views (`base` or `share`), with an arc check of every Liberty view |

`build/` holds everything that is built. Keep it as a link to a folder
outside the checkout (for example under `/var/cache`), so that a clean clone
starts empty. The flow's make rules follow file dates: when you restore a
build whose inputs have not changed in content, touch its results in stage
order, or make reruns the stages.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL and SRAM models, testbench, reference and Murphi models, test programs |
| `constraints/`, `flow/` | SDC by level and mode; flow settings and hooks by stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/`, `eco/` | the project's own checks and reports; the read-sharing change order |
| `doc/` | specification and plan, interface, design review, verification, integration notes |
| `runs/` | run table (`runs/README.rst`), run records, pictures and recorded sign-off figures |
