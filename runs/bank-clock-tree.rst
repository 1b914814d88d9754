Clock tree of the bank
======================

The bank was the first level through the clock tree (``make bank-cts``), with the
tree built by the flow's builder from BUFx12 LVT buffers, clock wires estimated on M5,
and timing repaired in our own hook after the SDC is read again, so that port delays
count from the registers' mean clock arrival. Three runs decided how the SRAMs join
the tree and what hold margin the repair aims at.

First run: SRAMs on the nearest leaf
------------------------------------

The ten SRAM clock pins were held out of the builder and joined to the nearest register
leaf afterwards. Registers came out within 55 ps of each other, but the 25 fF SRAM pins
at the end of long leaf wires were clocked from 117 to 228 ps at the fast corner,
against 145 to 180 ps for the registers. Hold repair then had 3,299 endpoints to mend,
stopped improving on one heads input and ran out of its buffer allowance::

    [INFO RSZ-0046] Found 3299 endpoints with hold violations.
        final |  0 |  1953 |  0 |  +3.0% | -25.886 | -652.500 | u_heads/u_macro/waddr_in[6]
    [ERROR RSZ-0060] Max buffer count reached.

Second run: a buffer per SRAM, timed to the registers
-----------------------------------------------------

Each SRAM now gets a BUFx12 beside its clock pin, fed from the ungated tree buffer whose
arrival, plus the new buffer and its wire, comes nearest to 10 ps before the registers'
mean at the slow corner. The SRAMs came out at 239 to 251 ps against a register mean of
249 ps. The scan paths from flop to flop still needed one delay each, and the platform
bars the hold delay cells (HB*xp67) with every other xp cell, so the hook frees them for
the hold repair. With a 10 ps hold margin the repair reached zero slack after about 300
buffers and then spent the rest of its allowance on one lane input that stayed at
3.6 ps::

        final |  0 |  1955 |  0 |  +4.4% |  3.629 |  0.000 | lane_depth_q[14]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Third run: repair to zero
-------------------------

With the margin at zero the repair finished with 410 buffers after the tree and 77 more
after global routing. The routed bank had no DRC violation, and the flow's own final
report read +38.8 ps of setup slack.

.. list-table:: Bank after the clock tree
   :header-rows: 1

   * - Run
     - SRAM clock at FF (ps)
     - Registers at FF (ps)
     - Hold buffers
     - Result
   * - SRAMs on leaves
     - 117 to 228
     - 145 to 180
     - 1,953
     - stopped, RSZ-0060
   * - Own SRAM buffers, 10 ps margin
     - 149 to 158
     - 145 to 181
     - 1,955
     - stopped, RSZ-0060
   * - Own SRAM buffers, no margin
     - 149 to 158
     - 145 to 181
     - 410 and 77
     - routed, +38.8 ps setup

The margin had been meant to cover a partition's hold loss in flat timing across the
levels. That is now left to the flat timing run, which shows what a partition loses at
the top. The first sign-off run of the routed bank then found two more faults of this
step: each SRAM buffer and its net had the same name, which no Verilog reader accepts,
and the scan ports, stitched after the flow buffers its ports, had no buffer, so the
input ``scan_in[0]`` missed hold by 15 ps at SS with nothing for the repair to work on.
Both are mended in the clock tree hooks.
