Fourteenth pass: the closure reads input setup as sign-off does; the release run of the new top
===============================================================================================

The thirteenth pass left the new top (the ring node of commit 3ce0e39) routed clean by its
closure, with two misses: sign-off's slack check failed on one quad input end (setup -1.25 ps
at SS), and the project's scan shift check failed on chain 12. This pass mends both in the
closure and moves B's and ECO 2's top stages to the closure's route. The sign-off of both
revisions then ran twice in a clean clone. At 36700bc, A's top passed sign-off but the
project's flat timing found a hold miss of 0.06 ps inside bank 3. At 0d8c1ff, which gives
bank 3's clock pin a buffer of its own, every step of A passed, and B's top, like ECO 2's top
alone, failed sign-off on setup from bank 3's ``sts_drop`` by 15 ps. No design file, flow
stage before the closure, constraint or locked limit changed. Figures name their run in
``runs/runs.csv``.

The input end that missed setup
-------------------------------

Sign-off's port budgets count from the register nearest the mean clock arrival, chosen again
at each corner in a session of its own (``at_mean_arrival``). The flow's constraints carry
the register that stood nearest the mean at the route step as a fixed reference pin:
``u_pixel_out.second_valid``. After the closure's clock ECO, sign-off took
``u_bridge_core.read_data[4]``, a register that the clock ECO had moved to the mean.

The failing path, read in one-corner sessions on sign-off's own database and parasitics
(2026-12-27-path-probe-1), runs from ``quad_depth[10]`` through two delay cells of the flow's
hold repair (``hold6016`` and ``hold5343``, both HB4xp67, 140 and 168 ps at SS) to
``u_input.g_near[0].entry[42]/D``. Its hold at FF was +90.6 ps. With ``hold5343`` one step
faster:

=========== ================ ==============
Cell        Setup at SS (ps) Hold at FF (ps)
=========== ================ ==============
HB4xp67     -1.2             +90.6
HB3xp67     +29.6            +78.5
HB2xp67     +58.3            +67.1
HB1xp67     +81.2            +56.0
BUFx2       +116.8           +44.1
=========== ================ ==============

In the flow's own final report of closure-11 the same path read -22.6 ps: the route step's
reference stood at 605.3 ps (late, SS), sign-off's at 583.9 ps. The route step had left it at
-6.0 ps. The whole-top route of the closure then made the net into the end longer, and the
delay cell before it went from 155.6 to 167.7 ps.

A new fourth script of the closure, ``flow/scripts/port_setup.tcl`` (commit 36700bc), reads
each input end's setup at SS and hold at FF as sign-off will. It takes the slack under the
loaded constraints and moves it by the difference between the loaded reference pin's arrival
and that of the register nearest each corner's mean, using sign-off's own arrival procedures.
An end under 40 ps at SS has the delay cells on its worst path made faster one step at a
time, as long as every hold end through the cell keeps 15 ps at FF. The margin of 40 ps
covers what the reading cannot see: the reference shift was estimated at +27.1 ps against
+21.4 ps routed, and the whole-top route cost that end 14.7 ps.

On the closure's start (2026-12-27-closure-dry-1) the script read ``entry[42]`` at +21.1 ps
and ``entry[54]`` under 40 ps, and stepped ``hold5343`` and ``hold5268`` down to HB3xp67
(+51.2 and +64.0 ps of setup, +70.5 and +64.9 ps of hold through them). The first try
stopped on a NaN from a pin's arrival property; the delay of each cell now comes from the
worst path's own points.

The chain list of the closed top
--------------------------------

The closure's first script (``flow/scripts/chain_end.tcl``) swaps chain 12's last two flops,
so that the chain no longer ends on the request synchronizer's second stage. The scan shift
check read the stitch's chain list, in which the two stand in the old order, and failed. The
script now writes the stitch's list again beside the closure's results with each moved pair
in its new order, and ``make scan-shift`` reads that list for the closed top. A list whose
chain does not end on the moved pair stops the stage (FLW-1005). That error was seen on a
copy of the list with the pair already swapped. With the rewritten list, the shift of
closure-11's top passed on all 14 chains (2026-12-27-shift-1).

B's and ECO 2's top stages
--------------------------

Both top stages start from A's closed top. They kept the held route (``eco/hold_route.py``),
which never settled on the closure of this top (92, 84, 58 and 78 markers beside its new
wires in release-10). They now route the whole top again from the guides, as the closure
does (``ECO_REROUTE_ALL``).

The release run of 36700bc
--------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran at 36700bc in the clean clone
(2026-12-27-release-11, from 02:15 UTC). Its closure routed the new top to 0 markers (3147,
366, 187, 7, 0), with chain 12's end moved and the two delay cells stepped down as above.
The top got **SIGNOFF PASS** (29 checks). Setup at SS was +29.76 ps, on the same quad input
end; hold was +1.53 ps, on ``u_input.skid_entry[1][55]`` to ``u_input.g_near[1].entry[55]``
(both estimates, on the partitions' views). The bank, the sorter and B's bank passed again.
The scan shift check passed on all 14 chains of the closed top. Every step of A passed but
one: **flat timing failed**. Both netlists flat, with sign-off's parasitics, gave bank 3 one
hold miss at FF of 0.06 ps, in the functional and the shift mode:
``u_bank3/clear_word[4]`` to ``u_bank3/u_heads/u_macro/waddr_in[4]``. The excerpts are in
``runs/reports/fourteenth-pass-release-11.txt``.

Both clock paths of that check pass through the top's repeater ``wire3427`` and then bank 3's
clock pin. The repeater stands 140 um from the pin, and its net also feeds a delay chain
beside it. The timer credits common clock path pessimism only up to a pin, here the
repeater's output. The long wire behind it is then derated early on the launch path and late
on the capture path, each time to a different buffer inside the bank, and the pessimism that
it adds is not credited. The bank's own run gave that path its hold margin of about 4 ps. The
other banks' clock pins have their driver within 22 um: bank 0 at 21.8 um, bank 1 at 7.4 um
and bank 2 at 5.7 um, each a delay buffer. The sorter's driver stands 120 um away; the
sorter's internal hold passed flat.

Commit 0d8c1ff adds a third script to the closure, ``flow/scripts/partition_clock.tcl``. Each
partition clock pin whose driver stands more than 40 um away gets a BUFx12 of its own, 3 um
outside the partition beside the pin. The long wire then ends ahead of the point where the
partition's clock paths part. On the route step's top it finds bank 3 and the sorter
(2026-12-27-closure-dry-2). Estimated from placement, their pins' clock then comes 44.4 and
33.7 ps later at SS, and 17.1 and 8.2 ps later at FF. In sign-off's view of release-11, the
worst hold into bank 3 at FF was +31.2 ps (a scan input) and into the sorter +23.3 ps
(``g_return[1].u_return.sort_data[22]`` to ``u_sort/ret1_data[22]``). The worst setup out of
them at SS was +122.8 ps and +84.3 ps, read in one-corner sessions on release-11's sign-off
database (2026-12-27-path-probe-2).

The run was stopped at 03:51 UTC, while B's top stage wrote its final report, and the
release run started again at 0d8c1ff. B's top stage had routed to 0 markers on release-11's
closure (3425, 366, 182, 5, 2, 2, 0). ECO 2's top stage alone, run beside it from the same
closure, routed the same way (2026-12-27-eco2-top-1).

The release run of 0d8c1ff
--------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran again at 0d8c1ff in the same
clone (2026-12-27-release-12, 03:52 to 06:04 UTC, 2 h 12 min). 22 of its 23 steps passed;
B's top sign-off failed. The summary and verdict lines are in
``runs/reports/fourteenth-pass-release-12.txt``.

Revision A passed every step. The closure gave bank 3 and the sorter their pin buffers, made
the same two delay cells faster, and routed to 0 markers (3064, 358, 220, 1, 0). The clock
report reads the new buffers' cost, without derates: bank 3's pin came 32.0 ps later at SS
(387.3 to 419.3 ps, now beside banks 1 and 2 at 418.4 and 415.0 ps) and 11.3 ps later at FF;
the sorter's 29.3 and 10.0 ps later. The placement estimate had said 44.4 and 33.7 ps at SS.

- Top: **SIGNOFF PASS**, 29 checks. Setup +24.02 ps at SS on ``quad_depth[10]`` to
  ``u_input.g_near[0].entry[42]/D``; hold +3.70 ps at FF on ``u_input.skid_entry[1][55]`` to
  ``u_input.g_near[1].entry[55]`` (estimates). Port skew 43.9 ps, clock pin slew 41.3 ps at
  TT, IR 1.80% (estimate).
- Flat timing: no endpoint below zero. Bank 3's hold inside it is now +4.4 ps flat, as in
  the bank's own run. The least margins are hold +3.7 ps in the top's input stage, +4.4 ps in
  each bank and +4.7 ps from ``g_return[1].u_return.sort_data[22]`` into the sorter, and setup
  +4.2 ps inside the sorter (estimates).
- Bank and sorter SIGNOFF PASS with the figures of release-8 and release-10; scan shift,
  four-state, routed targets, clock report, IR sum and A's hand-off views passed.

Revision B's bank and its checks passed, and B's top stage routed to 0 markers (3257, 391,
191, 0). B's top got **SIGNOFF FAIL**, on slack alone (29 checks passed):

    fail setup/func/SS: -0.015174 ns (at least 0), u_bank3/sts_drop to u_regs.drop_count[0]$_SDFF_PP0_/D; 10 of 4963 endpoints miss, by 0.1172 ns in all

The path leaves bank 3 on ECO 2's ``sts_drop`` pin, runs west through five of ECO 2's
repeaters (BUFx4f) and its drop counter's logic, and ends in the register block. Bank 3's
clock now comes through ``clkbuf_pin_u_bank3``, 32 ps later at SS than at 36700bc, and a path
that bank 3 launches loses that much. B's top of release 1.0 (old ring node) had +34.0 ps on
this path. B's top of 36700bc was stopped before its sign-off, so how much of the miss the
buffer accounts for on the new top was not measured. B's flat timing passed: with both netlists
flat, no endpoint was below zero, and the worst setup on paths that cross a partition's edge,
this one among them, was +5.6 ps. Sign-off times the top on the bank's Liberty view, which
read this crossing about 20 ps worse than flat timing did. Sign-off decides, so B is not signed
off.

ECO 2 alone on A's top
----------------------

``make signoff-eco`` runs after ``make signoff`` and shares its step folder, and there was no
time for both. Its steps for ECO 2 were run one by one beside release-12, with the same
commands (2026-12-27-eco2-alone): ECO 2's bank views, its patched tree's netlists, its top
stage on the closure of 0d8c1ff, and the sign-off of its bank and top with ``--record``.
ECO 2's top stage added the same 104 cells as B's and routed to 0 markers (3257, 391, 191, 0).
ECO 2's bank got **SIGNOFF PASS** (29 checks; setup +44.08 ps, hold +4.39 ps, estimates).
ECO 2's top on A got **SIGNOFF FAIL** on slack alone, 29 checks passed, on the same path as
B's top:

    fail setup/func/SS: -0.015658 ns (at least 0), u_bank3/sts_drop to u_regs.drop_count[0]$_SDFF_PP0_/D; 10 of 4963 endpoints miss, by 0.1221 ns in all

Not done, and what is next
--------------------------

B's top, and ECO 2's top on A, miss setup on bank 3's ``sts_drop`` because bank 3's new pin
buffer adds its delay to bank 3's clock. The buffer can take its clock further up the tree, so
that the delays that it skips make up for its own, and bank 3's clock stays where it was with
the flat hold fix kept. A try in the working tree (2026-12-27-closure-dry-3) tapped the net
into ``wire3427``, chosen by the clock ECO's constants for a new stage (predicted -2.0 ps at
SS). Estimated from placement, bank 3's pin still came 35.0 ps later at SS, against 44.4 ps
on its own net, where the routed result was 32.0 ps. The constants, fitted to short new
stages, do not hold for a 140 um wire behind a weaker driver, so the change was set aside.
The tap should be chosen by the arrival that each try gives, or the long wire driven by a
stronger buffer.

Routed tries then measured that choice (2026-12-27-tap-probe-1). Bank 3's buffer was tapped
one and two levels up, and the whole top was routed for each; both routes reached 0 markers.
The routed tops were then read alike with OpenROAD's own extraction. Bank 3's pin read as
follows, late at SS and early at FF:

======================================== ============ ============
Bank 3's clock pin                       SS (ps)      FF (ps)
======================================== ============ ============
route step, no pin buffer                282.0        151.0
release-12, tapped on its own net        307.6        164.6
tapped one level up (``delaybuf_39``)    291.6        155.0
tapped two levels up (``delaybuf_38``)   267.3        142.1
======================================== ============ ============

One level up gives back 16 ps of the 25.6 ps that release-12's buffer cost at SS, about the
15.2 ps that ``sts_drop`` misses by, so that choice would leave that path at about zero. Two
levels up clocks bank 3 15 ps earlier than the route step did: ``sts_drop`` would gain about
40 ps on release-12, and hold on paths out of bank 3 would lose about 9 ps at FF. The flat
hold inside bank 3 was not read on either try. Any such change needs the closure, A's top
sign-off and flat timing, both top ECO stages and their sign-offs again. ECO 1 alone on A's bank did not change
and was not run again (its last sign-off: 2026-12-26-release-7-eco).
