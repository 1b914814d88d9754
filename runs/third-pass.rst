Third pass: the top routed clean, its lane and port registers placed, the partitions signed off again
======================================================================================================

The second pass left the top's route unfinished: 39 markers after detailed routing, then
ORD-2018 in the route ECO. This pass found the cause of each, fixed two flow-side causes
of the top's setup misses, made one RTL change for the reset gating of two ports, rerouted
the partitions with the current route ECO and signed all three levels off. Figures name
their run in ``runs/runs.csv``.

Route markers at the partition edges
------------------------------------

All 29 shorts and 10 spacing markers lay on M6 at x = 233.55, 343.27 and 355.0 um: the
east edge of bank 1, the east edge of the sorter and the west edge of bank 2. There the
core grid's horizontal M6 straps, which join the channel's M5 straps to M7, ended 0.10 um
from the partition, because pdngen draws a strap on to an M7 strap that stands over the
partition's edge. With M7 pairs every 2.7 um, one always does. The partitions' M6 signal
pins under those strap ends then had no way out: M7 above was the supply, M6 beside them
the strap. In the first pass, with M7 every 10.8 um, the same straps ended at the first M5
strap, 0.26 um out, and the router got through.

``flow/scripts/pdn_top_post.tcl`` (after the grid) now cuts back each M5 or M6 strap that
ends within 0.5 um of a partition's edge in front of one of its signal pins, to the
strap's first M5-M6 via at least 0.5 um out, and removes the vias on the piece that goes:
33 straps and 63 vias. The top then routed with no marker left.

ORD-2018 in the route ECO
-------------------------

The ECO sourced the SDC again after extraction. The port delays count from the register
nearest the registers' mean clock arrival, which the routed design moves; the new input
delays with the new reference pin replaced those with the old one, and OpenSTA stopped on
the deleted pin at the next timing update (the sign-off helpers warn of exactly this). The
ECO now keeps the constraints that the flow wrote after the tree.

Setup at the top after global routing
-------------------------------------

Read on the second-pass top after global routing (-465.8 ps at SS):

- The repair's last pass, a VT swap of critical cells, replaced five BUFx3 on lane 3's
  quad inputs by HB3xp67 delay cells, which the platform bars, and took the worst slack
  from -118 to -466 ps. The top now sets ``SKIP_CRIT_VT_SWAP``.
- Lane 3's first-stage registers spread from x = 124 to 424 um, pulled east by the north
  stage, which had gone into the channels by banks 2 and 3. The quad inputs then crossed
  the die inside their 400 ps budget. ``flow/oit_resolver/lanes.tcl`` now sets the lane
  registers down before global placement where the specification's floorplan has them:
  every lane's first stage above bank 0 by the quad pins, the north stage of lanes 2 and
  3 over the sorter's east half, and the pixel output's last stage in the east strip by
  its pins. In a scratch run of the lanes and the VT swap setting alone, the worst slack
  after global routing was -52.5 ps (3 endpoints), against -465.8.
- The rest were ``quad_ready`` (-87 ps) and ``pix_valid`` (-38 ps) in that scratch run.
  Both are a register ANDed with the core reset, as the specification requires, and the
  core reset came from one flop midway between the west and east edges. The
  synchronizer's last flop now has two copies (RTL, commit 5612dd3), each set down by
  the pin that it gates; the copies load from the same first resample flop and switch on
  the same edge. A keep on the register did not stop Yosys from merging them; a keep on
  each copy's process does (commit b5ba102).

With all of it, the top's repair after the tree met setup (+0.6 ps), and after global
routing the worst slack was -1.1 ps on one endpoint, ``scan_out[1]``.

Routed repair at the top
------------------------

The first route of this pass came out clean, but after the route ECO setup read -169 ps
and 114 slew misses in the flow's own extraction. The ECO's slew repair had run with the
hold delay cells allowed, and built a long-wire buffer from an HB1xp67 that drove 44 fF at
1,045 ps of slew into the sorter's return input. The slew repair now runs before those
cells are released (the partitions, which do not ask for it, run the same commands as
before, so their route stamps were rewritten by hand).
