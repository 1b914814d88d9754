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

The top is placed on abstracts of the placed partitions. Its worst paths start at the
scan inputs and end at a partition's ``scan_in`` pin. The flow's SDC leaves ``scan_en``
free so that shift paths get repaired too, so these paths are timed at 1 GHz here, and
the partition's view makes them worse: it carries a clock tree path of 625 ps, so the
required time at ``u_bank0/scan_in[0]`` is 238 ps.

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by core_clk)
   400.00  400.00 v input external delay
           649.80 v u_bank0/scan_in[0] (oit_bank)
   970.00 ^ u_bank0/core_clk (oit_bank)
  -624.77  345.23   macro clock tree delay
           238.18   data required time
                               -411.62   slack (VIOLATED)

Before the clock tree a partition's clock pin drives its gates and flops through one
unbuffered net of 443 fF, and the abstract records that as its insertion delay. Without
the scan ports the top's functional paths miss by 51.4 ps (TNS -70.3 ps). The worst is the
clocked core reset from ``u_core_reset.resample_second_n`` across the die to
``u_bank3/core_rst_n`` (-51.4 ps) and ``u_bank2/core_rst_n`` (-18.9 ps).

The fixes are:

- write the partitions' views after their clock trees (the next stage of the flow);
- balance the top's tree against their insertion delays;
- give the reset to the far banks a register stage near them.

Until then the top's figure stands as open.

Not checked
-----------

Hold at the fast corner, the clock trees, global routing and congestion, and flat timing
across the levels were not run in this pass.
