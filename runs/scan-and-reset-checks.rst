Scan shift and four-state reset runs
====================================

The sign-off tool neither traces scan chains nor simulates with X, so we run two checks of
our own. The scan shift simulation pushes random bits through every chain of a level's
netlist and expects each bit at ``scan_out`` after exactly as many shifts as the chain
has flops, inverted when that count is odd (every ``SDFH`` flop has only ``QN``). The
four-state run starts the whole RTL of ``oit_resolver`` with every register at X, holds
both resets for the shortest time allowed and watches the outputs. Both were run on
commit 2abb878 with the new files in the working tree.

Scan shift simulation
---------------------

``scripts/scan/scan_shift.py`` writes the netlist of one database with ``openroad``
(physical-only cells removed) and traces each chain of ``scan_chains.txt`` through the
database, counting the buffers and inverters between its flops. Functional cell models
are generated with Yosys from the kit's typical Liberty files into the build folder, and
the project's own models in ``sim/`` stand in for the clock gate, the reset synchronizer
flop and the SRAMs. At the top, the netlists of the bank and the sorter from the same
stage are linked in, and a chain through a partition is expected to have the length of
the partition's chain. Shift mode is ``scan_en`` = ``test_mode`` = 1 with both resets
deasserted. Each chain gets twice the longest chain plus 64 random bits, so that every
chain is filled and emptied at least once.

The commands were ``make -f checks.mk scan-shift SCAN_STAGE=3_place``, ``make -f checks.mk
scan-shift-bank`` (routed bank, ``6_final``), and ``scan_shift.py LEVEL --stage STAGE``
for the stages between. Every chain passed, and no chain holds an inverter.

.. list-table:: Shift simulation in Verilator 5.046 (2 threads)
   :header-rows: 1

   * - Level
     - Stage
     - Instances
     - Chain lengths
     - Buffers on the chains
     - Build
     - Run
   * - Bank
     - ``3_place``
     - 7,132
     - 1,456 and 1,457
     - 1, 0
     - 17 s
     - 0.1 s
   * - Bank
     - ``4_cts``
     - 8,068
     - 1,456 and 1,457
     - 106, 231
     - 18 s
     - 0.1 s
   * - Bank
     - ``5_1_grt``
     - 8,145
     - 1,456 and 1,457
     - 146, 268
     - 19 s
     - 0.0 s
   * - Bank
     - ``6_final``
     - 8,145
     - 1,456 and 1,457
     - 146, 268
     - 17 s
     - 0.0 s
   * - Sorter
     - ``3_place``
     - 49,313
     - 1,538 (three) and 1,539
     - 2, 1, 0, 0
     - 49 s
     - 0.2 s
   * - Sorter
     - ``4_cts``
     - 52,498
     - 1,538 (three) and 1,539
     - 271, 297, 238, 293
     - 52 s
     - 0.2 s
   * - Top with partitions
     - ``3_place``
     - 83,842
     - 12 through the partitions as above, 1,752 (``core_clk``), 96 (``ring_clk``)
     - 2 to 7 on the chains through the partitions (top and partition together), 27 on chain 12, 0 on chain 13
     - 77 s
     - 0.3 s

The buffers that appear from ``4_cts`` on were added on the shift paths by the timing
repair after the clock tree (``BUF`` and ``HB`` cells, counted together). The top's
database at ``3_place`` is older than the partitions' current placement, which was rerun
during these runs. The partition chain lengths did not change.

We first used Icarus. At the top it built in 10 s but took 560 s for the 3,568 shifts,
because random bits in every flop keep the whole logic toggling. Verilator needs most of
its time in the build, so the C++ is compiled without optimization. Its outputs for the
last 1,800 shifts at the top were identical to Icarus's, and the bank with its clock tree
(``4_cts``) passed in both. Icarus stays available with ``--simulator icarus`` where X
matters, since Verilator has only two states (a missing driver then reads 0, which the
random bits still expose).

Each bad input failed as it must (``make -f checks.mk scan-shift-fault``, run at
``3_place`` and ``6_final``). ``tests/faults/bad_scan_chain.py`` bypasses the middle flop of
the bank's chain 1 in a copy of the database, and writes a chain list that leaves out the
last flop of chain 0:

.. code-block:: text

   chain  1 core_clk    length  1457 inverted buffers 268 inverters 0 FAIL shift: out after 1456 shifts as sent; trace: u_queue/g_entry\[6\].entry\[39\]$_DFF_P_/SI is driven from pin u_queue/g_entry\[0\].entry\[39\]$_DFF_P_/QN, not from ...
   FAIL scan shift oit_bank at 6_final: 1 of 2 chains
   chain  0 core_clk    length  1455 inverted buffers 146 inverters 0 FAIL shift: out after 1456 shifts as sent; trace: scan_out[0] is driven from pin u_walker/color_bank\[0\]$_SDFF_PP0_/QN, not from ...
   FAIL scan shift oit_bank at 6_final: 1 of 2 chains

Clock buffers of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``4_cts`` on, the bank's database holds 10 nets with the same names as the buffers
that the clock tree hook places in front of the SRAM clock pins (for example
``clkbuf_sram_u_heads_u_macro_wclk``). A Verilog netlist cannot declare a net and an
instance of one name, so the script renames those nets in its own session and says so in
its output. The flow's own ``6_final.v`` of the bank is written as is and is rejected:

.. code-block:: text

   6_final.v:9628: error: 'clkbuf_sram_g_pool_0__u_color_u_macro_clk' has already been declared in this scope.   (Icarus)
   ERROR: Cannot add cell `\clkbuf_sram_g_pool_0__u_color_u_macro_clk' because a signal with the same name was already created   (Yosys)

This is open in the flow. The hook should give the new net a name of its own.

Four-state reset run
--------------------

``make -f checks.mk four-state`` compiles the RTL files of the design description with
``sim/`` and the bench ``tb/oit_four_state_tb.sv`` in Icarus 13.0 (``-g2012 -DSYNTHESIS``)
and runs it in about one second. ``-DSYNTHESIS`` leaves out the RTL's assertions, because
Icarus cannot compile the concurrent assertions (``|=>`` in the sorter among them). Icarus
also prints 16 "sorry" notes that it makes some ``always_*`` processes sensitive to the
whole of a vector, which does not change the result.

The core clock runs at 1 ns and the ring clock at 10 ns, a quarter core period apart. Both
pins fall at 3.1 ns and are held low for 40 ns, four ring periods, and every input stays
idle (``quad_valid``, ``ring_in_valid``, ``scan_en`` and ``test_mode`` at 0). The outputs
are sampled between core edges, from the 4th edge of their domain after the pins fell to
2,000 core cycles after the release.

.. list-table:: Outputs in the four-state run
   :header-rows: 1

   * - Output
     - Kind
     - Result
   * - ``quad_ready``
     - control
     - never X or Z, rose 133 cycles after the release
   * - ``pix_valid``
     - control
     - never X or Z
   * - ``ring_out_valid``
     - control
     - never X or Z
   * - ``pix_index``
     - reported
     - X in the first 3 samples during reset, known from the release
   * - ``pix_rgba``
     - reported
     - X to the end (loads only with a pixel)
   * - ``ring_out_data``
     - reported
     - X to the end (loads only with a frame)
   * - ``scan_out``
     - reported
     - never X or Z

The bench also fails if ``quad_ready`` does not rise within the 2,000 cycles.
``make -f checks.mk four-state-fault`` runs ``tests/faults/four_state_no_reset.py``, which
copies the RTL to ``build/checks/four-state-fault`` without the reset of the input stage's
``ready`` register. The bench then fails as it must:

.. code-block:: text

   BENCH FAIL quad_ready is X or Z in cycle 2 after the release
   BENCH FAIL

What the reset run does not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We removed 18 resets one at a time, outside the make targets, to see how far the bench
reaches. Nine failed it: ``ready``, the tile sequencer's state, ``ctrl_enable`` (through
``quad_ready`` never rising), both valid stages of the pixel output, the sorter's
``pix_valid``, and the ring node's ``pending``, ``response_waiting`` and ``out_valid``.
Nine passed it: ``skid_valid``, ``near_valid``, ``north_valid`` and ``north_credit`` of the
input stage, ``ctl_resolve``, the sorter's ``pixel_count``, a return channel's
``sort_valid``, and the toggles of both halves of the register bridge. Their X either stays inside or is lost at an
``if`` or ``case``, which Icarus treats as false at RTL. The run watches only the outputs,
with idle inputs, so a missing reset of such a register is not caught here. Traffic after
the reset, or a four-state run of the netlist, was not tried.
