# Painswick-OIT resolver

Painswick-OIT is the order-independent transparency resolver of a tile-based GPU. It takes
the translucent fragments of one 32x32 tile as 2x2 quads, keeps them in per-pixel linked
lists in four bank partitions (36 SRAM macros in all), and in the resolve phase sorts each
pixel's list by depth in a 16-input bitonic network and blends it front to back into one
RGBA8 pixel. It is built in ASAP7 for a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed top level with its five partitions as abstracts (seventh pass, closure stage of commit 70634ca, 2026-12-24-closure-4)](runs/images/oit_resolver_final.png)

![Routed bank partition: pool macros along the south edge, heads macro on the east](runs/images/oit_bank_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Seventh pass (runs/seventh-pass.rst); figures name their run in runs/runs.csv and the
commit of the flow that made them. signoff/pending is empty.

Revision A:

- Bank: SIGNOFF PASS at its frozen outline (flow of commit ae113e4, 2026-12-24-signoff-5):
  setup +44.5 ps, hold +4.57 ps, goals pass.
- Sorter: SIGNOFF PASS in a whole run (flow of commit ae113e4, 2026-12-24-signoff-7):
  setup +3.42 ps, hold +5.35 ps.
- Top: the routed fifth-pass top with the closure stage (`make top-closure`, scripts of
  commit 70634ca): 47 repeaters in the strips on return nets that detour round a bank, then
  a clock ECO that gives three late port registers new branches from earlier points of the
  tree and puts a delay cell on three scan inputs. **SIGNOFF PASS** in a whole
  run (2026-12-24-signoff-11): 29 checks including clocks, levels and goals; setup +35.4 ps,
  hold +13.9 ps, port skew 39.9 ps (144.8 ps before the clock ECO), clock pin slew 45.5 ps
  at TT, IR drop 1.80%.
- Flat timing of the three levels together passes with no endpoint below zero; the least
  margins are setup +4.2 ps in the sorter and hold +0.6 ps in bank 3 (2026-12-24-flat-4).
- Own checks on the seventh-pass top: scan shift (14 chains), four-state reset, routed
  targets, clock report, IR drop sum (at most 2.56%) and flat timing pass.

Revision B (A with ECO 1 and then ECO 2, `make signoff-b`):

- Bank: SIGNOFF PASS (2026-12-24-signoff-b-1): setup +44.49 ps, hold +4.44 ps, the repeat
  burst at 1,024 cycles and DROP_COUNT at 4,095 in both of its tests. 45 cells added and
  5 removed against A, of 300 allowed; scan shift passes through the longer chain.
- Top: ECO 2's netlist ECO (104 cells: 14 scan flops on chain 12, 9 repeaters on the drop
  strobes and the tile start, spread along their paths round the partitions; 0 routing
  markers) on the seventh-pass closure top and B's bank views (2026-12-24-eco-b-4). Its
  timing-only run passes every timing check (2026-12-24-signoff-b-4): setup +16.6 ps on
  bank 3's strobe (-26.5 ps before the chains), hold +13.9 ps. Scan shift passes through its
  chains, and it adds 104 cells of 300 (`make b-scan-shift`, `make eco-count`).
  **SIGNOFF PASS** in a whole run (2026-12-24-signoff-b-5): 30 checks including frozen,
  equiv, clocks and goals (DROP_COUNT 4,095 in both tests).

ECO 1 alone on A's bank: SIGNOFF PASS with its figures recorded (2026-12-24-eco1-signoff-3).

ECO 2 on A alone (without ECO 1): its bank stage builds (3 cells added, 0 routing markers,
views written); its top stage and sign-off were not run this pass.

Every level of both revisions has now passed a whole sign-off run, level by level.

Open: ECO 2's top stage on A without
ECO 1; a clean `make signoff` of both revisions from an empty build folder,
which takes longer than one working session on this machine (the sorter alone about four
hours); release 1.0 is not marked.

## Targets

Revision A, seventh pass: every level signed off in a whole run. The bank and sorter are
the fifth-pass databases; the top is the closure stage's (scripts of commit 70634ca).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed | 1.0 ns | bank +44.5 ps, sorter +3.42 ps, top +35.4 ps | 2026-12-24-signoff-5, -7, -11 |
| Hold at SS, TT and FF | no miss | bank +4.57 ps, sorter +5.35 ps, top +13.9 ps | as above |
| Slew, capacitance | Liberty's | pass at every level (the top's 18 slew misses mended by the closure stage) | as above |
| Static IR drop | 0.75% per partition, 2.25% at the top, 3% summed | bank 0.51%, sorter 0.11%, top 1.80% (12.6 mV); summed at most 2.56% (16.12 mV at bank 3) | 2026-12-24-signoff-5, -7, -11; `make ir-sum` |
| DRC, LVS | no class beyond a stock block's | bank, sorter and top pass | as above |
| Clock pin slew at TT | at most 60 ps | bank and sorter pass; top 45.5 ps (62.1 ps before the clock ECO) | as above |
| Port skew | 50 ps | bank and sorter pass; top 39.9 ps at SS (144.8 ps before the clock ECO) | as above |
| Clock skew | recorded | top 219.8 ps at SS over the top's own registers, mean latency 527.2 ps, without derates | `make clock-report` on the seventh-pass top |
| Tile time | at most 4,200 cycles | 4,143 | bench `+test=workload`, every sign-off run |
| Append rate | 1,024 quads in at most 1,024 cycles | 1,024 | bench `+test=workload`, every sign-off run |
| Slot end to pixel | fixed, at most 24 cycles | 22, by RTL assertion in every run | bench |
| Outlines | bank 10,650, sorter 13,600, top 94,200 um2 | 10,582, 13,248 and 92,588 um2 | goals of the runs above |
| Bank utilization, aspect | 46%, near square | 46.0% placed, 1.00 | `scripts/check_targets.py` on the fifth-pass placement, commit 33a11c1 |
| Sorter utilization, aspect | 50%, about 1.4:1 | 51.2% placed, 1.40 | 2026-12-22-place-2 |
| Top channels and strips | at most 12 um | 11.90 to 11.99 um | `make targets-final` on the closure top |
| SLVT share, routing layers | at most 32%; partitions M2 to M6, top to M7 | pass at every level (top 2.1% SLVT, M2 to M7) | `make targets-final` on the closure top |
| Scan shift | every chain | passes at every level, the top with 14 chains | `make scan-shift`, seventh pass |
| Coverage, mutants | 90% of lines and branches; mutants as locked | pass at every level | sign-off runs above |

Revision B. The sorter is A's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank: every sign-off check and goal | as A, plus the repeat burst (1,024 cycles) and DROP_COUNT (4,095) | SIGNOFF PASS; setup +44.49 ps, hold +4.44 ps | 2026-12-24-signoff-b-1 |
| Cells changed per partition | at most 300 | bank 45 added, 5 removed; top 104 added | `make eco-count` |
| Head read path at SS | recorded | A +606.5 ps, B +551.0 ps (+539.9 ps on the forward) | runs/sixth-pass.rst |
| Top | as A | timing checks pass: setup +16.6 ps, hold +13.9 ps, clocks and slew pass; SIGNOFF PASS | 2026-12-24-signoff-b-4, -b-5 |

Records of the runs are in [runs/](runs/runs.csv), and the sign-off figures that
`signoff --record` writes are in [runs/signoff.csv](runs/signoff.csv).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `oit_pkg.sv` holds the sizes |
| `sim/` | Simulation models of the three SRAM macros and two kit cells |
| `tb/` | Top-level testbench `oit_resolver_tb` and its scoreboard |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | Generated bench inputs and expected pixels |
| `flow/` | ORFS configuration per level, floorplan, power grid and scan scripts, SDC by mode |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `scripts/` | Bench runner and the project's own checks |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The build needs the tools installed on the project's machines: OpenROAD-flow-scripts
with its ASAP7 platform (at `$FLOW_HOME`), Yosys with the slang front end, Verilator,
Icarus Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs (85 minutes at low priority beside two sign-off runs, 2026-12-24-ci-2): model tests, lock to mutants at each level, every level through placement, the bank's placed-design checks, `signoff --early` and the target check at every level |
| `scripts/run_bench.sh` | Builds the testbench with Verilator and runs every run |
| `make bank-place`, `make sort-place`, `make top-place` | The flow of one level through placement, restarting at the first stage whose inputs changed |
| `make bank-final`, `make sort-final`, `make top-final` | The same to GDS (stages `cts`, `grt`, `route` and `final` in between); the top uses the partitions' views from their routed databases, or from placement with `PARTITION_VIEWS=3_place` as in CI |
| `make top-closure` | The closure stage on the routed top (repeaters in the strips, then the clock ECO: new clock branches for late port registers and delay cells on three scan inputs), in the flow variant `closure` that sign-off and the own checks read |
| `make signoff` | Every level to GDS and the top's closure ECO, `signoff run` at each level, then the project's own checks (`scan-shift`, `four-state`, `flat-timing`, `targets-final`, `clock-report`, `ir-sum`); takes hours |
| `make signoff-b` | Revision B from A's routed databases: ECO 1's and ECO 2's stages, B's bank views and synthesized netlists, sign-off of B's bank and top, scan shift, flat timing and the ECO cell count |
| `make eco-count`, `make eco-count-fault` | Cells that each ECO adds, moves or resizes per partition against A, and the same check on a bank with 301 cells moved, which must fail |
| `make handoff-a`, `make handoff-b` | Hand-off views of one revision (doc/integration.rst) |
