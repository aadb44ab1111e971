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

![Routed top, run r20, variant eco7](runs/mme_top_route.png)

*The routed top after its ECO rounds (run r20, variant eco7): banks west and
east, the sequencer in the middle column from the south channel to the north
edge, the top's own cells in the 11.664 um and 10.8 um channels.*

## Targets and results

Status: **every level signed off.** `signoff run` says **SIGNOFF PASS** for
the bank (run r15, commit c0327ac's flow), the sequencer (run r19, commit
1637262) and the top (run r20, ECO variant eco7, commit e7e7b04), each
recorded in `runs/signoff.csv`. The top's sign-off reads both partitions'
passing runs on the same GDS and RTL. The project's own flat timing across
the hierarchy still misses by a few picoseconds on three paths (see Open).

The RTL was frozen at commit c0327ac. Later RTL changes need a reason from a
report, a review finding or a failing test. Since then two changes have been
made:

| Commit | Level | Change | Reason |
|---|---|---|---|
| a29477f | top | The top chains the partitions' scan segments, with lockup latches between banks. | The routed top's equivalence and RTL checks found 16 partition scan inputs wired otherwise than in the RTL. |
| 0d68137 | sequencer | The stop lands at the end of the pass being issued: the issue stage decides it, lane 1 waits beside a stopping last entry, and the operations fetched beyond the pass are discarded. | Design review case S3: the stop landed at the fetch's next wrap, several passes after the issuing pass for short programs, so the cluster had to supply operands for emulation cycles that it might never compute. |

| Target | Limit | Bank (run r15) | Sequencer (run r19) | Top (run r20, eco7) |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | +3.3 ps | +4.6 ps | +3.7 ps; flat timing **-15.8 ps** on the core reset into bank u_bank1 |
| Hold, at FF | 8 ps uncertainty | +9.1 ps | +10.8 ps | +15.4 ps; flat timing **-13.0 ps** at SS on port rd_ready into the sequencer |
| Shift mode (100 MHz) | setup and hold | +4,732 / +9.1 ps | +4,721 / +10.8 ps | +1,056 / +15.4 ps; flat hold **-10.2 ps** at SS on two input paths into the sequencer |
| Clock-pin slew at TT | 60 ps | 48.3 ps | 58.3 ps | 47.5 ps |
| Port-register skew | 5% of the period (55.55 ps) | passes | 38.0 ps | 55.3 ps |
| Data slew at SS | 320 ps | passes | passes | passes |
| Utilization | 56% in both partitions | 56.6% | 56.9% | no target |
| Top channels | at most 12 um | | | 11.664 um upright, 10.8 um across |
| SLVT share | at most 25% at every level | 0.6% | 0.1% | 0.7% |
| Static IR drop | 3% per rail, summed over levels | 0.46% (limit 0.75) | 0.67% (limit 0.75) | 1.93% VDD, 1.73% VSS (limit 2.25); sum with the worst partition 2.56% and 2.40% |
| DRC and LVS | clean | pass, pass | pass, pass | pass (156 of 780 windows), pass |
| Router markers | none | 0 | 0 | 0; sign-off's routing rules pass |
| Throughput | 2 operations per clock | | | 2,000 per 1,000 cycles (bench) |
| Read latency | at most 10 cycles | | | 7 cycles (bench); routed hops meet the clock at SS with +324.5 ps (broadcast) and +481.2 ps (return) |
| Scan | full scan, 8 top chains | 4 chains, 1,089 registers | 4 chains, 4,597 registers | 8 chains of 1,088 to 1,204 steps, 9,182 registers, shift simulation passes |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |

Figures come from `signoff run` on each level (extracted parasitics, both
modes, SS, TT and FF) at the commits that the run table in `runs/README.rst`
names, with the top's ECO variant named in the column; the records
*Rebuild from the committed flow* and *Closure of the sequencer and the
top* in `runs/` give the commands. The SRAM views are typical only, so
paths through an SRAM and its power are estimates. The DRC deck runs on a
sample of windows (36 of the sequencer's 114, 156 of the top's 780). The
project's own scripts gave the channel widths (`scripts/check_floorplan.tcl`),
the SLVT share (`scripts/slvt_share.tcl`), the sum of IR drop over the levels
(`scripts/ir_sum.py`) and the flat timing across the hierarchy
(`scripts/flat_timing.sh`).

## What is closed and what is open

Closed:

- The specification, the interface and the design review (`doc/`),
  including a second review of five cases with a directed test each.
- RTL of all three levels, frozen at commit c0327ac, with the top's scan
  chaining changed at commit a29477f. The cycle-accurate reference model and
  the self-checking bench pass 12 runs with 100% line and branch coverage.
  Mutants: the top's draw 30 of 30 and 20 of 20, the bank's 30 of 30 and 20
  of 20 (with a bench of the bank alone), the sequencer's 28 of 30 and 20 of
  20.
- Sign-off of every level: the bank (run r15), the sequencer (run r19, whose
  far clock leaf buffer took its SLVT twin on the routed database), and the
  top (run r20). The top reached it through ECO rounds on its routed
  database: the rounds write their result before extraction (which had
  dropped the router's minimum-area patches in variant eco3), time gated
  clocks as sign-off does, move five south ports clear of bank u_bank2, and
  a last round without new wires gives one long net's driver its SLVT twin.
  `make top-closure` runs that chain from the routed base; run once as one
  target (variants c4 to c7), it also ended in SIGNOFF PASS.
- Scan shift simulation through all eight chains of the routed top (run
  r20, 9,182 registers), the four-state check (`make xcheck`), and the
  floorplan and scan check of every level.

Open:

- Flat timing of the top across its partitions (run r20): func SS setup
  -15.8 ps on the core reset into u_bank1, hold -13.0 ps at SS on port
  rd_ready into the sequencer, shift SS hold -10.2 ps on two input paths
  into the sequencer, whose flat port budgets count from registers inside
  the partition. Sign-off on the partitions' views passes these paths.
- A stop lands at the fetch's next program wrap, which can be one or more
  passes after the pass being issued, so the cluster must go on sending
  operands until BUSY falls (design review S3).
- Two survivors of the sequencer's draw need a remaining count of 0 that
  the top's load rules exclude.
- The read-sharing change order.

The pending list (`signoff/pending`) names each known miss with its figure.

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
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own scripts |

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
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |
