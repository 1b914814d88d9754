# Painswick-OIT resolver

Painswick-OIT is the order-independent transparency resolver of a tile-based GPU. It takes
the translucent fragments of one 32x32 tile as 2x2 quads, keeps them in per-pixel linked
lists in four bank partitions (36 SRAM macros in all), and in the resolve phase sorts each
pixel's list by depth in a 16-input bitonic network and blends it front to back into one
RGBA8 pixel. It is built in ASAP7 for a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed top level with its five partitions as abstracts](runs/images/oit_resolver_final.png)

![Routed bank partition: pool macros along the south edge, heads macro on the east](runs/images/oit_bank_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Every level has a GDS from the first pass. The bank is signed off (SIGNOFF PASS, flow of
commit 4aaf7fd, run again on the RTL of commit abfd7ae). The top's first full sign-off run
(runs/reports/oit_resolver-signoff-full1.txt, flow of commit 687eb0e) passed drc, lvs,
equivalence, crossings, grid, coverage and mutants, and failed slack, clocks, electrical,
IR drop, one routing marker, gatesim (fixed since in the RTL's simulation checks) and
levels. The second pass (runs/second-pass.rst) rebuilt the top's power grid, shift-mode
constraints and clock tree and repaired the sorter's setup on its routed database, but
the top's second route stopped in its route ECO, so those fixes have no sign-off figure
yet. RTL freeze is declared at commit dd207fa (the lane registers load every cycle); later
RTL changes need a reason from a report, a review or a failing test. The design as a whole
is not signed off. Figures below come from the commits named in each row.

Closed:
- Bank partition: `signoff run` passes in both modes at SS, TT and FF, with +50 ps setup,
  +0.3 ps hold, 0.53% static IR drop, no DRC marker, LVS, gatesim, equivalence and
  mutants ([runs/reports/oit_bank-signoff.txt](runs/reports/oit_bank-signoff.txt)).
- Sorter: everything but slack and clock slew passes, DRC, LVS, IR drop, gatesim and
  equivalence included ([runs/reports/oit_sort-signoff.txt](runs/reports/oit_sort-signoff.txt)).
- Clock trees of our own design at the partitions: SRAM clock pins fed from their own
  buffers on the register tree, hold repair after routing on the extracted design
  ([runs/bank-clock-tree.rst](runs/bank-clock-tree.rst), [runs/first-pass.rst](runs/first-pass.rst)).
- The project's own checks: scan shift simulation through every chain (passes at every
  level placed, and on the routed bank and sorter), the four-state reset run, the routed
  target checks (Vt share, layers, partition supply vias, clock trees, summed IR drop) and
  the flat timing script, each seen failing on a bad input.
- `signoff` lock, design, bench, coverage and mutants at every level, and `signoff --early`
  at every level on its placed database.

Open (each in [signoff/pending](signoff/pending)):
- Sorter setup, -16.1 ps at SS on 117 endpoints into the network's first stage.
- Sorter hold on `scan_in[2]`, -12.6 ps at SS, which the hold repair does not move.
- Sorter clock slew, 85.8 ps at TT on the pixel counter's 13 clock pins, against 60 ps.
- The top, from its partial sign-off run: setup -53.7 ps at SS (12 endpoints into the
  input stage's clock gates), hold -16.9 ps at FF on 20 quad inputs, the reset pins in
  shift mode (-3.76 ns against the tester budget), 352 ps clock slew in the pixel output
  stage, 113.7 ps port skew, 113 data pins over the slew limit and IR drop of 6.95% (VDD)
  and 12.4% (VSS) against 2.25% ([runs/reports/oit_resolver-signoff-partial.txt](runs/reports/oit_resolver-signoff-partial.txt)).
- The top's full sign-off run, flat timing across the levels and the summed IR drop are
  not run yet (DR7 and DR8 stay open with them).
- RTL freeze is not declared yet, because the top's timing may still call for a change.
- The second drop-count revision and the forwarding change of the later revisions are
  not built.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed | 1.0 ns | bank +50.0 ps, sorter -16.1 ps (open), top -53.7 ps (open) | 2026-12-23-route-4 (bank), 2026-12-23-route-1 (sorter), commit 4aaf7fd |
| Hold at SS, TT and FF | no miss | bank +0.3 ps at FF, sorter -12.6 ps at SS, top -16.9 ps at FF (open) | as above |
| Static IR drop | 0.75% per partition, 2.25% at the top | bank 0.53%, sorter 0.12%, top 6.95% VDD and 12.4% VSS (open) | as above |
| DRC, LVS | no class beyond a stock block's | bank and sorter pass | as above |
| Clock pin slew at TT | at most 60 ps | bank passes, sorter 85.8 ps at 13 pins, top 352 ps at 34 pins (open) | as above |
| Clock skew | recorded | bank 54 ps, sorter 48 ps | as above |
| Tile time | at most 4,200 cycles | 4,143 | bench `+test=workload`, commit b6418b8 |
| Append rate | 1,024 quads in at most 1,024 cycles | 1,024 | bench `+test=workload`, commit b6418b8 |
| Slot end to pixel | fixed, at most 24 cycles | 22, by RTL assertion in every run | bench, commit b6418b8 |
| Bank utilization, aspect | 46%, near square | 44.4% placed, 1.00 | 2026-12-22-place-2 |
| Sorter utilization, aspect | 50%, about 1.4:1 | 51.2% placed, 1.40 | 2026-12-22-place-2 |
| Top channels and strips | at most 12 um | 11.90 to 11.99 um | top floorplan, commit 4aaf7fd |
| SLVT share | at most 32% per level | bank 11.1% routed, sorter 20.1% and top 3.1% placed | runs/target-checks.rst, 2026-12-22-place-2 |
| Routing layers | partitions M2 to M6, top to M7 | bank routed on M2 to M6 | runs/target-checks.rst |
| Cells | about 111,000 placed | 86,621 routed in the partitions (4 x 8,521 + 52,537) and about 6,000 at the top | commit 4aaf7fd |
| Coverage | 90% of lines and branches | passed at every level | `signoff --only coverage`, commit b6418b8 |
| Mutants | 26 of 30, 14 of 20 in control | passed at every level | `signoff --only mutants`, commit b6418b8 |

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
