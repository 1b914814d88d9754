Seventh pass: clock ECO at the top, revision B's strobe chains
==============================================================

This pass kept the fifth-pass databases of the bank and the sorter. It added a clock ECO to
the top's closure stage, rebuilt revision B's top from the new closure with repeater chains
on the drop strobes, and built ECO 2's bank on A alone. Figures name their run in
``runs/runs.csv``.

Top clock checks
----------------

The closure top's whole run (2026-12-24-signoff-8) failed only on the clock checks::

    port_skew/func/SS/core_clk  0.1448 ns (at most 0.05), u_core_reset.resample_second_n[2]$_DFF_P_/CLK at 0.6644, mean 0.5196; 3 of 590 port registers over
    slew/func/TT                62.064 ps (at most 60), u_input.north_valid[3]$_SDFF_PP0_/CLK; 1 of 1858 pins over

The arrivals that sign-off lists per clock pin (the mean of the early and late arrival) were
read back in a timing session on the closure top with the flow's extraction, and agree with
sign-off's to 0.1 ps. The three port registers over the limit at SS are:

==========================================  ==========  ============================================
Register                                    arrival     clock path
==========================================  ==========  ============================================
``u_core_reset.resample_second_n[2]``       664.4 ps    ``clkbuf_far_73673``, east of bank 3
``u_pixel_out.second_valid``                663.8 ps    ``clkbuf_far_63672``, east of bank 3
``u_input.north_valid[3]``                  570.0 ps    end of ``wire3663``'s net, north strip
==========================================  ==========  ============================================

Both far buffers east of bank 3 hang on ``clkbuf_1_1_0_clknet_region_east_regs`` at
(463, 42) um, west of the bank. Their net runs round bank 3 through the south strip: 253 ps
of slew and 76 ps of wire at their inputs, and a far buffer of 52 ps behind that.
``wire3663`` (a BUFx16f at (413, 117) um) drives 18 fF that reach three far buffers 70 um to
the west; ``north_valid[3]`` sits part-way along that wire and sees 64 ps of slew at SS.
Both were in the fifth-pass tree; the closure ECO did not touch them.

The fix is a second script in the closure stage, ``flow/scripts/clock_eco.tcl``. Each sink
goes onto a new branch, a chain of the tree's own BUFx12, from an earlier point of the tree
nearby:

- The two far buffers east of bank 3 take two new stages from ``delaybuf_9_core_clk`` at
  (546, 9) um, in the south strip east of the bank, which drives the pixel stage's second
  clock gate; its output is at 460 ps late at SS.
- ``north_valid[3]`` takes two new stages from ``delaybuf_10_core_clk`` at (351, 137) um,
  478 ps late at SS.

The number of stages was chosen in a timing session on the closure top with the
placement estimate for every net, before and after the edit, against the mean arrival of
all clock pins under the same estimate (sign-off's mean of the port registers is 20 ps
above that mean at SS):

Arrival less the mean of all clock pins, under the same estimate:

=========================================  ==================  ==================
Clock pin                                   before, SS/TT/FF    after, SS/TT/FF
=========================================  ==================  ==================
``resample_second_n[2]``                    +141/+109/+91 ps    +30/+23/+18 ps
``second_valid``                            +142/+110/+92 ps    +29/+22/+18 ps
``north_valid[3]``                          +75/+55/+45 ps      +26/+20/+16 ps
=========================================  ==================  ==================

The slew at ``north_valid[3]`` fell from 71 to 13 ps at SS under the estimate. Hold from
these registers kept at least 53 ps at SS under the estimate (scan paths).

The legalization of the new cells is shared with the strip repeaters
(``flow/scripts/eco_place.tcl``), which gives the same placement for those as before.

First run of the clock ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure stage with the strip repeaters and the first two moves (2026-12-24-closure-3,
61 minutes at 8 threads) routed to 0 markers. A timing-only sign-off run on it
(2026-12-24-signoff-9, ``--only timing``) read::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        hold/func/FF: -0.012144 ns, u_core_reset.resample_second_n[2]$_DFF_P_/QN to u_pixel_out.first_rgba[15]$_DFF_P_/SI; 2 of 4933 endpoints miss
    FAIL  clocks       pending/slew/*: nothing fails under the pending row oit_resolver:clocks:slew/*: remove the row
                       port_skew/func/SS/core_clk: 0.076215 ns (at most 0.05), u_pixel_out.first_rgba[10]$_DFF_P_/CLK at 0.5957, mean 0.5195; 1 of 590 port registers over

The moved registers came out at 512 ps (``resample_second_n[2]``), 511 ps
(``second_valid``) and 507 ps (``north_valid[3]``) against the mean of 520 ps, and the clock
slew check passed, so the slew row left signoff/pending. Two things were left:

- ``u_pixel_out.first_rgba[10]``, 76 ps late. It takes ``scan_in[12]`` as the head of
  chain 12, so it is a port register in the functional mode, where the scan inputs have
  budgets. It had been over in 2026-12-24-signoff-8 too (605 ps): that run's report named
  only the worst of the three, and ``north_valid[3]`` (570 ps, not a port register) had been
  taken for the third. It keeps its gated clock: the third move hangs it on one new buffer
  at the first clock gate's output, above the gated tree's three levels.
- Hold at FF on two scan paths from the moved registers into registers that stay late
  (-12.1 and -4.1 ps), and a third to come with the third move (first_rgba[10] to
  first_index[0]/SI, +20.4 ps before it). Each of the three scan inputs gets one
  HB4xp67_ASAP7_75t_R in the same script; their setup slack at SS is 790 to 860 ps.

Under the placement estimate at SS, ``first_rgba[10]`` moves from +72 to +20 ps against
the mean of all clock pins, with 16 ps of clock slew.

Second run of the clock ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the third move and the three delay cells (2026-12-24-closure-4, commit 70634ca, 0
routing markers), the timing-only sign-off run (2026-12-24-signoff-10) read::

    PASS  slack        39 of 39 items passed
    port_skew/func/SS/core_clk pass 0.039862 ns (at most 0.05), u_regs.lane_error$_SDFF_PP0_/CLK at 0.4798, mean 0.5196; 0 of 590 port registers over
    port_skew/func/TT/core_clk pass 0.031389 ns (at most 0.05), u_tile_seq.state[1]$_DFF_P_/CLK at 0.3645, mean 0.3959
    port_skew/func/FF/core_clk pass 0.028363 ns (at most 0.05), u_tile_seq.state[1]$_DFF_P_/CLK at 0.298, mean 0.3264
    slew/func/TT pass 45.493 ps (at most 60), u_input.near_valid[0]$_SDFF_PP0_/CLK; 0 of 1858 pins over
    figures: setup_slack_ns=0.035363 hold_slack_ns=0.013905

The clocks check failed only on the port skew pending row, which had nothing left under it;
that row left signoff/pending, which is now empty.

===============================  ======================  ======================
Clock check at the top            2026-12-24-signoff-8    2026-12-24-signoff-10
===============================  ======================  ======================
Port skew at SS (limit 50 ps)     144.8 ps, 3 over        39.9 ps, none over
Clock pin slew at TT (60 ps)      62.1 ps, 1 over         45.5 ps, none over
Setup at SS                       +35.4 ps                +35.4 ps
Hold (worst corner)               +13.9 ps                +13.9 ps
===============================  ======================  ======================

Top sign-off
~~~~~~~~~~~~

The whole run on that database (2026-12-24-signoff-11, ``--record -j 7``, 68 minutes)::

    SIGNOFF PASS oit_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.035363 hold_slack_ns=0.013905 timed_endpoints=10098 ...

With the bank (2026-12-24-signoff-5) and the sorter (2026-12-24-signoff-7), every level of
revision A has now passed a whole sign-off run on its final database. The excerpt is in
``runs/reports/oit_resolver-signoff.txt``. These runs were made level by level over two
sessions on databases that earlier sessions built; the clean ``make signoff`` from an
empty build folder has not been run.

The project's own checks on the seventh-pass top: ``make scan-shift`` (14 chains, the
delay cells on chain 12 among them), ``four-state``, ``targets-final``, ``clock-report``
and ``ir-sum`` (at most 2.56%, unchanged) pass.

Revision B's top
----------------

B's top has to be built again from each new closure, since its ``[frozen]`` table holds it
to A's closure top. On the seventh-pass closure, with five BUFx4f_L repeaters spread along
the shortest path round the partitions on bank 3's strobe (324 um: the straight line to the
adder crosses the sorter, so the route goes through the north strip), the stage routed with
0 markers (2026-12-24-eco-b-3). Its sign-off run was stopped after the timing checks
(2026-12-24-signoff-b-3) to give its cores to the next build::

    FAIL  slack        setup/func/SS: -0.014348 ns (at least 0), u_bank3/sts_drop to u_regs.drop_count[0]$_SDFF_PP0_/D; 10 of 4963 endpoints miss
    PASS  electrical, clocks, frozen, equiv, crossings, placement, grid and 9 more

The slew misses of 2026-12-24-signoff-b-2 are gone and the setup miss fell from 26.5 to
14.3 ps. The path now reads::

    0.3739 ^ u_bank3/core_clk (oit_bank)
    0.7521 ^ u_bank3/sts_drop (oit_bank)        11.6 fF to the first repeater
    0.9695 ^ eco2_repeater_6/Y                   five BUFx4f_L, 217 ps
    1.4221 ^ u_regs.drop_count[0]/D              adder and saturation, 452 ps
    1.4537   capture clock (west region leaf)

The bank's pin still drove 54 um of wire to the first repeater. ECO 2's top script now
puts the first repeater by the driver's pin and the others evenly along the rest of the
path, and uses BUFx4f_ASAP7_75t_SL (commit 9c13cdb).

ECO 2 on revision A
-------------------

ECO 2 must build on A without ECO 1. Its bank stage on A's routed bank (``make
eco2-oit_bank eco2-bank-views``, 2026-12-24-eco2-bank-1) added 3 cells, moved none, routed
with 0 markers and wrote the bank's views with ``sts_drop``. Its top stage and sign-off
were not run.

ECO 1 alone
-----------

ECO 1's sign-off run with ``--record`` (2026-12-24-eco1-signoff-2) stopped with errors on
size, equiv and gatesim: the build folder held ECO 1's synthesized netlist in an older
layout, and ``files.synth`` named a file that was not there. ``make eco1-synth-oit_bank``
wrote it, and the run made again passed (2026-12-24-eco1-signoff-3)::

    SIGNOFF PASS oit_bank-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_append_repeat_cycles=1024 ... setup_slack_ns=0.044282 hold_slack_ns=0.004218 ...

Flat timing
-----------

Flat timing of the fifth-pass bank and sorter with the seventh-pass top, each from its
sign-off run's netlist and extraction (2026-12-24-flat-4): PASS, 0 endpoints below zero.
The least margins are setup +4.2 ps in the sorter at SS, hold +0.6 ps in bank 3 and +3.9 ps
on the top's crossings into the sorter at FF, as on the sixth pass.

With that script (2026-12-24-eco-b-4, commit 9c13cdb, 0 routing markers), the timing-only
run on B's top (2026-12-24-signoff-b-4) passed every timing check::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.016648 hold_slack_ns=0.013899 timed_endpoints=10154

======================================  ==============  ==============  ==============
Bank 3's strobe to ``drop_count`` (SS)  signoff-b-2     signoff-b-3     signoff-b-4
======================================  ==============  ==============  ==============
Repeaters                               1 BUFx4f_R      5 BUFx4f_L      5 BUFx4f_SL
Load on the bank's pin                  18.4 fF         11.6 fF         1.9 fF
Bank clock pin to ``sts_drop``          390 ps          378 ps          356 ps
Pin to the last repeater's output       95 ps           217 ps          179 ps
Setup slack                             -26.5 ps        -14.3 ps        +16.6 ps
======================================  ==============  ==============  ==============

In signoff-b-2 the single repeater's 40 fF net also made the adder's first cell take 207 ps,
against 77 ps since.

The whole run on the same database (2026-12-24-signoff-b-5, ``--record -j 14``, 43 minutes)::

    SIGNOFF PASS oit_resolver-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_drop_count_layers=4095 bench_drop_count_step=4095 ... setup_slack_ns=0.016648 ...

With B's bank (2026-12-24-signoff-b-1) and A's sorter, every level of revision B has passed
a whole sign-off run. As for A, the runs were made level by level on databases that this
and earlier sessions built; the clean ``make signoff`` has not been run.
