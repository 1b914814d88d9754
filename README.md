# Painswick-OIT resolver

Painswick-OIT is the order-independent transparency resolver of a tile-based GPU. It takes
the translucent fragments of one 32x32 tile as 2x2 quads, keeps them in per-pixel linked
lists in four bank partitions (36 SRAM macros in all), and in the resolve phase sorts each
pixel's list by depth in a 16-input bitonic network and blends it front to back into one
RGBA8 pixel. It is built in ASAP7 for a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed top level with its five partitions as abstracts (third pass, flow of commit b5ba102)](runs/images/oit_resolver_final.png)

![Routed bank partition: pool macros along the south edge, heads macro on the east](runs/images/oit_bank_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Fifth pass (runs/fifth-pass.rst), in progress; the design as a whole is not signed off.
The outlines are now locked goals. Figures name their run and the flow commit.

- Bank: SIGNOFF PASS at its frozen outline, 102.87 um square, 10,582 um2 against 10,650
  (flow of commit ae113e4, 2026-12-24-signoff-5): setup +44.5 ps, hold +4.57 ps, goals pass.
- Sorter: rebuilt from the tree with the new hold repair (flow of commit ae113e4,
  2026-12-24-signoff-6). Setup +3.42 ps (from -7.2), hold +5.35 ps; the run ended
  SIGNOFF FAIL only on the pending setup row, which had nothing left to excuse and is now
  removed. A new whole run is due.
- Top: rebuilt from synthesis on the fifth-pass views (die 581.04 x 159.348 um); its run to
  GDS and its sign-off had not finished when this was written. The fourth-pass top's
  figures stand below.
- Hold repair now goes in a ladder of delay cells (HB4xp67 down to HB1xp67), each placed
  only where the path keeps 20 ps of setup; the cause is in runs/fifth-pass.rst.
- Flat timing counts port budgets from the top's own registers, as the top's sign-off and
  doc/interface.rst do: on the fourth-pass netlists 6 endpoints stay below zero, all hold
  inside the partitions by less than 1 ps (2026-12-24-flat-2).
- ECO 1 and ECO 2: patches, tests and sign-off configurations in eco/ and signoff/eco1,
  signoff/eco2; their function checks pass. ECO 1's netlist ECO is routed on the
  fifth-pass bank with no marker (42 cells added, 5 removed); its sign-off lacks the
  patched RTL's synthesized netlist for equivalence. ECO 2's bank script is written, its
  top script is not.
- Hand-off views: `make handoff` (handoff.mk), tested on the fourth-pass databases;
  integration notes in doc/integration.rst.
- CI (`make test`) passed on a clean clone of commit cc8956e in 57 minutes at low priority
  beside the flow runs (2026-12-24-ci-1).

Open (each in [signoff/pending](signoff/pending)): the top's sign-off on the fifth pass
(slew was 6 pins over on the fourth), the top's levels check until the sorter's new whole
run, and flat timing on the fifth pass.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed | 1.0 ns | bank +44.5 ps, sorter +3.42 ps, top +24.9 ps (fourth pass) | 2026-12-24-signoff-5, -6, -3 |
| Hold at SS, TT and FF | no miss | bank +4.57 ps, sorter +5.35 ps, top +15.0 ps (fourth pass) | as above |
| Static IR drop | 0.75% per partition, 2.25% at the top, 3% summed | bank 0.57%, sorter 0.11%, top 2.14% (13.46 mV), summed at most 2.71% (17.06 mV at bank 2) | 2026-12-24-signoff-1, -2 and -4, `make ir-sum` on them |
| DRC, LVS | no class beyond a stock block's | bank, sorter and top pass | 2026-12-24-signoff-1, -2, -4 |
| Clock pin slew at TT | at most 60 ps | bank, sorter and top pass | 2026-12-24-signoff-1, -2, -3 |
| Port skew | 50 ps | bank and sorter pass, top 45.3 ps | as above |
| Clock skew | recorded | top 213.6 ps at SS (1,758 registers at 450 to 664 ps, mean 538 ps; partition clock pins 125 to 232 ps before the mean) | `make clock-report` on the fourth-pass top, commit 772ab49 |
| Tile time | at most 4,200 cycles | 4,143 | bench `+test=workload`, every sign-off run |
| Append rate | 1,024 quads in at most 1,024 cycles | 1,024 | bench `+test=workload`, every sign-off run |
| Slot end to pixel | fixed, at most 24 cycles | 22, by RTL assertion in every run | bench |
| Bank utilization, aspect | 46%, near square | 46.0% placed, 1.00 | `scripts/check_targets.py` on the fifth-pass placement, commit 33a11c1 |
| Sorter utilization, aspect | 50%, about 1.4:1 | 51.2% placed, 1.40 | 2026-12-22-place-2 |
| Top channels and strips | at most 12 um | 11.90 to 11.99 um | top floorplan, commit b5ba102 |
| SLVT share, routing layers | at most 32%; partitions M2 to M6, top to M7 | pass at every level | `make targets-final`, commit b5ba102 |
| Coverage | 90% of lines and branches | passed at every level | sign-off runs above |
| Mutants | 26 of 30, 14 of 20 in control | passed at every level | sign-off runs above |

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
| `make test` | The test command, which CI runs (about 30 minutes on 15 cores): model tests, lock to mutants at each level, every level through placement, the bank's placed-design checks, `signoff --early` and the target check at every level |
| `scripts/run_bench.sh` | Builds the testbench with Verilator and runs every run |
| `make bank-place`, `make sort-place`, `make top-place` | The flow of one level through placement, restarting at the first stage whose inputs changed |
| `make bank-final`, `make sort-final`, `make top-final` | The same to GDS (stages `cts`, `grt`, `route` and `final` in between); the top uses the partitions' views from their routed databases, or from placement with `PARTITION_VIEWS=3_place` as in CI |
| `make signoff` | Every level to GDS, `signoff run` at each level, then the project's own checks (`scan-shift`, `four-state`, `flat-timing`, `targets-final`, `clock-report`, `ir-sum`); takes hours |
