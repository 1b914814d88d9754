First placement of every level
==============================

Every level was taken through global and detailed placement at 1.0 GHz, at the slow
corner with scan flops, clock gates, 5% OCV, 10% on the SRAMs and 30 ps of setup
uncertainty, with ideal clocks (``make bank-place``, ``make sort-place``,
``make top-place``). Figures are from ``3_place_repair.rpt`` of each level, written after
the setup repair that follows detailed placement. Hold, routing and the clock tree were
not run.

.. list-table:: Placed timing at SS, commit 34ea06a
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - Bank
     - +23.0
     - 0
     - 7,123
     - 44.4%
   * - Sorter
     - -3.6
     - -58.4
     - 49,313
     - 51.2%
   * - Top
     - -402.3
     - -3,885.7
     - 5,996 of its own
     - partitions and channels

Sorter
------

The first placement of the sorter (124 x 103 um, without repair after placement) missed
by 140 ps on the network:

.. code-block:: text

   Startpoint: u_network.g_step[7].g_stage.g_entries.held[667]$_DFF_P_
   Endpoint: u_network.g_out[10].held[26]$_DFF_P_
   157.90  157.90 ^ .../QN (SDFHx1_ASAP7_75t_L)        fanout 4, slew 261 ps
   ...
                               -139.55   slack (VIOLATED)

The stock flow repairs setup only after the clock tree, so an under-sized scan flop
driving four compare inputs stayed as synthesis left it. A setup repair after detailed
placement (``flow/scripts/place_repair.tcl``) now runs at every level. The floorplan was
also changed to the required 1.4:1 aspect (95.6 x 133.4 um), since the first outline was
wider than tall. The worst path is now two compare-exchange stages of the network:

.. code-block:: text

   Startpoint: u_input.g_held[0].held[205]$_DFF_P_
   Endpoint: u_network.g_step[1].g_stage.g_entries.held[235]$_DFF_P_
    69.73   69.73 v .../QN (SDFHx1_ASAP7_75t_L)
   ...    393.80   first compare and swap select
   ...    834.85   second compare
    84.79  919.64 v _61347_/Y (NOR2x1_ASAP7_75t_R)
                                 -3.60   slack (VIOLATED)

Top
---

The top is placed on abstracts of the placed partitions. Its worst paths all end or start
at a partition pin, for example ``scan_in[0]`` to ``u_bank0/scan_in[0]``, whose required
time is 238 ps because the bank's view carries a clock tree path of 625 ps:

.. code-block:: text

   970.00 ^ u_bank0/core_clk (oit_bank)
  -624.77  345.23   macro clock tree delay
           238.18   data required time
           649.80   data arrival time

Before the clock tree a partition's clock pin drives all its gates and flops through one
unbuffered net of 443 fF, and the abstract records that as its insertion delay. The top's
placed slack is therefore not a measure of its own paths. The fix is to write the views
from the partitions after their clock trees (the next stage of the flow) and to balance
the top's tree against their insertion delays. Until then the top's figure stands as open.

Not checked
-----------

Hold at the fast corner, the clock trees, global routing and congestion, and flat timing
across the levels were not run in this pass.
