Painswick-OIT resolver interface
================================

This is what the block shows at its ports and registers. Every port of the top is
registered inside or driven by a register, and every partition port is registered within
300 ps of its pin. ``W`` is ``SORT_WIDTH`` (16).

Top ports
---------

.. list-table:: ``oit_resolver`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low, at least 40 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - Ring reset, active low, at least 40 ns
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - Test mode: reset synchronizers bypassed; 0 in functional mode
   * - ``scan_in``
     - in
     - 14
     - both
     - north
     - Chain inputs: 1:0 bank 0, 3:2 bank 1, 7:4 sorter, 9:8 bank 2, 11:10 bank 3, 12 top
       core, 13 ring domain
   * - ``scan_out``
     - out
     - 14
     - both
     - north
     - Chain outputs, same order
   * - ``quad_valid``
     - in
     - 1
     - core
     - west
     - A quad is offered
   * - ``quad_ready``
     - out
     - 1
     - core
     - west
     - Registered; a quad transfers at a rising edge with ``quad_valid`` and ``quad_ready`` both 1
   * - ``quad_last``
     - in
     - 1
     - core
     - west
     - The quad is the tile's last; it may have no valid lane
   * - ``quad_lane_valid``
     - in
     - 4
     - core
     - west
     - Bit ``i``: lane ``i`` carries a fragment
   * - ``quad_pixel``
     - in
     - 40
     - core
     - west
     - Lane ``i`` tile index ``{y[4:0], x[4:0]}`` in bits ``[10i+9:10i]``
   * - ``quad_depth``
     - in
     - 96
     - core
     - west
     - Lane ``i`` depth in ``[24i+23:24i]``, unsigned, smaller is nearer
   * - ``quad_rgba``
     - in
     - 128
     - core
     - west
     - Lane ``i`` premultiplied RGBA8 in ``[32i+31:32i]``: R ``[31:24]``, G, B, A ``[7:0]``
   * - ``pix_valid``
     - out
     - 1
     - core
     - east
     - A resolved pixel; no ready
   * - ``pix_index``
     - out
     - 10
     - core
     - east
     - Tile index of the pixel
   * - ``pix_rgba``
     - out
     - 32
     - core
     - east
     - Blended premultiplied RGBA8
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - A frame arrives
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - north
     - Frame, format below
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - A frame leaves
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - north
     - Frame

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``quad_*`` inputs
     - 400 ps input delay
   * - ``quad_ready``
     - 600 ps output delay
   * - ``pix_*``
     - 500 ps output delay
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns each way on ``ring_clk``
   * - every port in shift mode
     - 4.0 ns each way
   * - every port
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 10 fF

Each budget counts from the mean clock arrival at the block's own registers, at the same
corner. At the top these are the top's registers alone: the partitions' registers sit behind
their own insertion delay and are not counted, as a chip's integrator sees the resolver
from its clock pin and its port registers. The integration notes give that mean for each
level, clock and corner. A partition's 700 ps budgets count from the mean over that partition's
registers in the same way. Flat timing across the levels uses the same reference.

Partition ports
---------------

Partition inputs and outputs other than clocks and scan are registered inside the
partition, which leaves the top 700 ps on each side of every partition pin. ``core_rst_n``
of a partition is the top's clocked core reset, active low and synchronous.

.. list-table:: ``oit_bank`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Clock, synchronous reset, scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains
   * - ``lane_valid``
     - in
     - 1
     - The lane carries a fragment for this bank
   * - ``lane_last``
     - in
     - 1
     - The entry belongs to the tile's last quad (sent with or without a valid lane)
   * - ``lane_pixel``
     - in
     - 8
     - Bank-local index ``{y[4:1], x[4:1]}``
   * - ``lane_depth``, ``lane_rgba``
     - in
     - 24, 32
     - The fragment
   * - ``credit_return``
     - out
     - 1
     - One pulse for each entry taken from the 8-entry input queue
   * - ``ctl_resolve``
     - in
     - 1
     - One-cycle pulse: start the walk of the tile
   * - ``ctl_overflow_mask``
     - in
     - 1
     - Level: drops do not set the overflow flag
   * - ``ctl_overflow_clear``
     - in
     - 1
     - One-cycle pulse: clear the overflow flag (a drop in the same cycle wins)
   * - ``sts_busy``
     - out
     - 1
     - Level: in reset, clearing the heads after reset, or walking
   * - ``sts_append_done``
     - out
     - 1
     - Level: the tile's last entry has left the append pipeline; cleared by ``ctl_resolve``
   * - ``sts_overflow``
     - out
     - 1
     - Level: sticky overflow flag
   * - ``ret_valid``
     - out
     - 1
     - A return beat
   * - ``ret_data``
     - out
     - 230
     - Return beat, format below

.. list-table:: ``oit_sort`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Clock, synchronous reset, scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains
   * - ``ret0_valid`` to ``ret3_valid``
     - in
     - 1 each
     - Return beat of bank 0 to 3; at most one is 1 in any cycle
   * - ``ret0_data`` to ``ret3_data``
     - in
     - 230 each
     - Return beats
   * - ``pix_valid``, ``pix_index``, ``pix_rgba``
     - out
     - 1, 10, 32
     - Resolved pixel, 16 cycles after the list's first beat at the sorter's pins

.. list-table:: Return beat (``ret_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[229:228]``
     - Beat number ``m``, 0 to ``W/4 - 1``
   * - ``[227:224]``
     - Valid bit of positions ``4m+3`` to ``4m``
   * - ``[56j+55:56j]``, j = 0..3
     - Position ``4m+j``: depth in ``[56j+55:56j+32]``, RGBA in ``[56j+31:56j]``; an
       invalid position has depth all ones and RGBA zero

Configuration ring
------------------

.. list-table:: Ring frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47]``
     - Reserved; forwarded unchanged, 0 in responses
   * - ``[46]``
     - Error, in responses
   * - ``[45]``
     - Response (1) or request (0)
   * - ``[44]``
     - Write (1) or read (0)
   * - ``[43:40]``
     - Hop count: a request with 0 is for this node, otherwise it is forwarded less one
   * - ``[39:32]``
     - Word address
   * - ``[31:0]``
     - Write data, or read data in a response

A response keeps the request's write bit and address, has hop count 0 and carries the
read data (reads) or the request's data unchanged (writes). An error response carries
data 0. A node forwards a frame one ``ring_clk`` cycle after it arrives, and answers a
request for it within 12 cycles of the request at ``ring_in``, plus one for each frame that
it forwards or answers at once in that time.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - ring
     - RO
     - 0x4F495401
     - Block identifier and revision
   * - 0x01
     - ``CTRL``
     - core
     - RW
     - 0x00000001
     - ``[0]`` enable, ``[1]`` overflow_mask, ``[2]`` lane_error_mask
   * - 0x02
     - ``STATUS``
     - core
     - W1C
     - 0
     - ``[3:0]`` overflow of bank 3 to 0, ``[4]`` lane_error
   * - 0x03
     - ``TILE_COUNT``
     - core
     - RO
     - 0
     - ``[15:0]`` tiles whose last pixel has left since the core reset, wrapping
   * - 0x04
     - ``DROP_COUNT``
     - core
     - RO
     - 0
     - Reserved for a later revision; reads 0

Bits not listed read 0 and ignore writes. A write to a read-only register is accepted
and has no effect. An access to any other address gets the error response. A tile's drops
and lane errors are all in ``STATUS`` by its first pixel. Before that, when each shows is
free.

``CTRL.enable`` is read only when an append phase would open (*Painswick-OIT resolver
specification*, section Tile operation, step 1). At 0 the next phase does not open, and an
open phase runs to its ``quad_last``, even one that has taken no quad yet. A tile that has
had its ``quad_last`` still resolves. The masks keep an event from setting
its flag, and the fragment or lane is still dropped. A mask acts on the events that
happen while it is set, so a tile gets one setting only if ``CTRL`` is written while the
append pipelines are idle, for example after the previous tile's first pixel and before
the tile's first quad.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Append to the pixel of the previous append in the same bank
     - Waits two cycles in A0 (two bubbles); both fragments are stored in arrival order
   * - Append to the pixel of the append two back
     - Waits one cycle (one bubble)
   * - Append to the other pixel of the same heads word, one or two back
     - No wait; both stored
   * - Append to a pixel whose list holds ``W`` fragments
     - Dropped; overflow flag set unless masked
   * - Append when the bank has allocated all 1,024 nodes of the tile
     - Dropped; overflow flag set unless masked; later fragments for the bank are dropped
       until the tile resolves
   * - Both limits at once
     - One drop
   * - A valid lane with wrong low index bits
     - That lane dropped, lane error flag set unless masked; the quad's other lanes append
   * - ``quad_last`` with no valid lane
     - Ends the tile; every bank receives the marker
   * - A quad with no valid lane and no ``quad_last``
     - Taken with no effect
   * - A tile with no fragments
     - 1,024 pixels of transparent black (0x00000000)
   * - Overflow flag set and cleared (write of 1) in the same cycle
     - Stays set
   * - Lane error flag set and cleared in the same cycle
     - Stays set
   * - Ring access to a core register during a core reset
     - Error response
   * - Ring access pending when a core reset arrives
     - Error response, then the node accepts a new access
   * - Ring response already waiting for a free slot when a core reset arrives
     - Leaves unchanged, with the data read before the reset
   * - A second request for this node, ``ID`` included, while one is pending (from its
       request at ``ring_in`` until its response has left, also while the response waits
       behind forwarded frames)
     - The second gets the error response at once; the first completes
   * - A bridge response and a forwarded frame due in the same cycle
     - The forwarded frame first, the response next free cycle
   * - Ring frame arriving during a ring reset
     - Dropped
   * - Core reset arriving just before a quad handshake edge
     - The handshake at the last edge before the reset reaches the input stage completes
       and its quad is discarded by the reset; no later handshake completes
