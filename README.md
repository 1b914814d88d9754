# Painswick-OIT resolver

Painswick-OIT is the order-independent transparency resolver of a tile-based GPU. It takes
the translucent fragments of one 32x32 tile as 2x2 quads, keeps them in per-pixel linked
lists in four bank partitions (36 SRAM macros in all), and in the resolve phase sorts each
pixel's list by depth in a 16-input bitonic network and blends it front to back into one
RGBA8 pixel. It is built in ASAP7 for a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Placed top level with its five partitions](runs/images/oit_resolver_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the testbench, the reference model and the flow through placement are in place
at full size: four banks with 36 SRAM macros, the 16-input sorter and the top. Nothing is
routed yet, so no level is signed off. The figures below come from commit 34ea06a (flow,
placement) and commit b6418b8 (RTL, bench, coverage and mutants; the RTL is unchanged
since). `make test` runs every check listed as closed here.

Closed:
- `signoff` lock, design, bench, coverage and mutants at the bank, the sorter and the top.
- `signoff --early` (constraints, exceptions, taps) at every level on its placed database.
- Floorplan and scan targets at every level (`scripts/check_targets.py`): utilization,
  aspect, pin sides, macro orientation, keep-outs, routing layers and scan chains.
- Placed setup timing of the bank (+23 ps) and the sorter (-3.6 ps, within the 50 ps
  allowed at placement).

Open:
- Placed timing of the top reads -402 ps on scan inputs into the partitions, which are timed at
  1 GHz in the flow against partition views taken before their clock trees (625 ps clock
  path). Its functional paths miss by 51 ps, on the core reset to the far banks
  ([runs/placement-first.rst](runs/placement-first.rst)).
- Clock trees, routing, hold, GDS, power, IR drop, DRC and LVS have not been run at any
  level, and the full `signoff run` has not been made. The flat timing script, the scan
  shift simulation and the four-state Icarus run are not written yet.
- The second drop-count revision and the forwarding change of the later revisions are
  not built.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.0 ns, WNS within 50 ps before the tree | bank +23 ps, sorter -3.6 ps, top -402 ps (open) | 2026-12-22-place-2, commit 34ea06a |
| Tile time | at most 4,200 cycles | 4,143 | bench `+test=workload`, commit b6418b8 |
| Append rate | 1,024 quads in at most 1,024 cycles | 1,024 | bench `+test=workload`, commit b6418b8 |
| Slot end to pixel | fixed, at most 24 cycles | 22, by RTL assertion in every run | bench, commit b6418b8 |
| Bank utilization, aspect | 46%, near square | 44.4%, 1.00 | 2026-12-22-place-2 |
| Sorter utilization, aspect | 50%, about 1.4:1 | 51.2%, 1.40 | 2026-12-22-place-2 |
| Top channels and strips | at most 12 um | 11.90 to 11.99 um | 2026-12-22-place-2 |
| SLVT share | at most 32% per level | bank 11.9%, sorter 20.1%, top 3.1% | 2026-12-22-place-2 |
| Routing layers | partitions M2 to M6, top to M7 | as set; not routed | 2026-12-22-place-2 |
| Cells | about 111,000 placed | 83,800 placed before the clock tree (4 x 7,123 + 49,313 + 5,996) | 2026-12-22-place-2 |
| Coverage | 90% of lines and branches | passed at every level | `signoff --only coverage`, commit b6418b8 |
| Mutants | 26 of 30, 14 of 20 in control | passed at every level | `signoff --only mutants`, commit b6418b8 |
| Hold at FF, IR drop, DRC, LVS | per the locked limits | not run | |

Records of the runs are in [runs/](runs/runs.csv).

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
| `make test` | The test command, which CI runs (about 30 minutes on 15 cores): model tests, lock to mutants at each level, every level through placement, the bank's placed-design checks, `signoff --early` and the target check at every level |
| `scripts/run_bench.sh` | Builds the testbench with Verilator and runs every run |
| `make bank-place`, `make sort-place`, `make top-place` | The flow of one level through placement, restarting at the first stage whose inputs changed |
