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

Fourth pass (runs/fourth-pass.rst), on top of the third (runs/third-pass.rst). Every
level has a GDS; the design as a whole is not signed off. RTL freeze was declared at
commit dd207fa; one change since, with its reason from a timing report: the core reset's
last stage has a copy for each of the two reset-gated ports (commit 5612dd3, keep fixed
in b5ba102). Figures below come from the commits and runs named in each row.

- Bank: SIGNOFF PASS, rebuilt from the committed files (flow of commit 067e66e,
  2026-12-24-signoff-1), with the third pass's figures.
- Sorter: rebuilt from the tree (flow of commit 772ab49, 2026-12-24-signoff-2). Clock
  slew and hold now pass; everything passes but setup, -7.2 ps at SS on two return
  inputs behind two hold delay cells that hold does not need.
- Top: rebuilt on those views (flow of commit 772ab49), routed with no marker. Sign-off's
  timing groups (2026-12-24-signoff-3, `--only timing`): setup +24.9 ps at SS, hold
  +15.0 ps, port skew 45.3 ps against 50, the scan outputs inside their functional
  budget and capacitance pass; slew fails on 6 pins (worst 365.8 ps against 320).
  The full run (2026-12-24-signoff-4) ends SIGNOFF OPEN: 27 checks pass, drc, lvs, IR
  drop, bench, gatesim and mutants among them, and only the pending rows stay open
  (slew, and the levels check while the sorter is not signed off).

Closed:
- Bank partition: `signoff run` passes in both modes at SS, TT and FF, with +50.0 ps
  setup, +0.28 ps hold, DRC, LVS, gatesim, equivalence, IR drop and mutants
  ([runs/reports/oit_bank-signoff.txt](runs/reports/oit_bank-signoff.txt)).
- Sorter clock slew (the free registers' far sinks get their own buffer) and hold
  (+1.4 ps), and everything else in its run but setup
  ([runs/reports/oit_sort-signoff.txt](runs/reports/oit_sort-signoff.txt)).
- Top, third pass (flow of commit b5ba102): clean detailed route, hold, reset removal in
  shift mode, clock slew, static IR drop and the summed drop (DR7), the partition supply
  vias (DR8) ([runs/reports/oit_resolver-signoff.txt](runs/reports/oit_resolver-signoff.txt)).
- The project's own checks on the routed third pass: scan shift through every chain at
  every level, the target check (`make targets-final`), the summed IR drop
  (`make ir-sum`), and the clock report; each was seen failing on a bad input. On the
  fourth pass scan shift passes through every chain of all three levels, the target
  check passes at all three, and the clock report has run.
- Top, fourth pass (flow of commit 772ab49, timing groups only): setup (+24.9 ps, from
  -169.1), port skew (45.3 ps, from 69.0), the scan outputs' functional budget, and
  capacitance, by the changes in runs/fourth-pass.rst: scan outputs with a plain buffer
  and pins above the banks', port registers balanced after the tree, and 20% of the slew
  and capacitance limits kept in hand before routing
  ([runs/reports/oit_resolver-signoff-timing.txt](runs/reports/oit_resolver-signoff-timing.txt)).
Open (each in [signoff/pending](signoff/pending)):
- Sorter setup -7.2 ps at SS on `ret1_data[170]` and `[171]`: the route ECO's hold repair
  put an HB4xp67 on each, where a scratch STA session reads +52 and +56 ps of hold at FF.
  Next: swap them for HB1xp67 by ECO on the routed sorter, and aim the extra hold margin
  at the scan inputs alone.
- Top slew: 6 pins over at SS, worst 365.8 ps on `_2906_/Y` against 320 ps
  ([runs/reports/oit_resolver-setup-func-SS.txt](runs/reports/oit_resolver-setup-func-SS.txt)).
- Top levels check: open while the sorter is not signed off.
- Flat timing on the fourth-pass netlists fails with 16 endpoints (53 on the third pass):
  the quad inputs into lanes 0 and 1, up to -13.4 ps at SS against the die-wide mean, and
  hold inside the sorter (-0.9 ps) and bank 3 (-0.7 ps) at FF (runs/flat-timing.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed | 1.0 ns | bank +50.0 ps, sorter -7.2 ps on 2 endpoints (open), top +24.9 ps | 2026-12-24-signoff-1, -2, -3 |
| Hold at SS, TT and FF | no miss | bank +0.28 ps, sorter +1.4 ps, top +15.0 ps | as above |
| Static IR drop | 0.75% per partition, 2.25% at the top, 3% summed | bank 0.57%, sorter 0.11%, top 2.14% (13.46 mV), summed at most 2.71% (17.06 mV at bank 2) | 2026-12-24-signoff-1, -2 and -4, `make ir-sum` on them |
| DRC, LVS | no class beyond a stock block's | bank, sorter and top pass | 2026-12-24-signoff-1, -2, -4 |
| Clock pin slew at TT | at most 60 ps | bank, sorter and top pass | 2026-12-24-signoff-1, -2, -3 |
| Port skew | 50 ps | bank and sorter pass, top 45.3 ps | as above |
| Clock skew | recorded | top 213.6 ps at SS (1,758 registers at 450 to 664 ps, mean 538 ps; partition clock pins 125 to 232 ps before the mean) | `make clock-report` on the fourth-pass top, commit 772ab49 |
| Tile time | at most 4,200 cycles | 4,143 | bench `+test=workload`, every sign-off run |
| Append rate | 1,024 quads in at most 1,024 cycles | 1,024 | bench `+test=workload`, every sign-off run |
| Slot end to pixel | fixed, at most 24 cycles | 22, by RTL assertion in every run | bench |
| Bank utilization, aspect | 46%, near square | 44.4% placed, 1.00 | 2026-12-22-place-2 |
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
