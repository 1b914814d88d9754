Painswick-OIT resolver specification
====================================

The resolver takes the translucent fragments of one 32x32 tile as 2x2 quads, keeps
them in per-pixel linked lists, and in the resolve phase sorts each pixel's list by depth
and blends it front to back into one RGBA8 pixel. It is one block of a tile-based GPU
(eight per chip, one per shader cluster), built in ASAP7 for a 1.0 GHz core clock.

The design has three levels. Four bank partitions hold the lists, one sort partition
sorts and blends, and the top joins them with the input pipeline, the return channels,
the tile sequencer and a node of the configuration ring.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - Bank partition
     - ``oit_bank``
     - ``u_bank0`` to ``u_bank3``
     - 1 ``fakeregfile_128x64``, 4 ``fakeram7_256x34``, 4 ``fakeram7_256x32``
   * - Sort partition
     - ``oit_sort``
     - ``u_sort``
     - none
   * - Top
     - ``oit_resolver``
     -
     - none of its own

Ports, registers and the ring frame are listed in the interface specification. This
document describes how the block works, and fixes every number that verification needs.

Sizes
-----

``SORT_WIDTH`` in ``oit_pkg`` sets the list limit, the slot length and the number of sorter
inputs. It is 16 (8 is the only other supported value) and is never overridden at an
instance. With width ``W`` a list crosses to the sorter in ``W/4`` beats and the sorter
emits one pixel every ``W/4`` cycles.

.. list-table:: Derived sizes at W = 16
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Pixels per bank
     - 256
     - 1,024 pixels, one of each quad's four
   * - Nodes per bank
     - 1,024
     - four node macros of 256 words
   * - Heads words per bank
     - 128
     - two pixels of 32 bits in each 64-bit word
   * - Count field
     - 5 bits
     - counts 0 to 16
   * - Fragment
     - 56 bits
     - 24-bit depth and 32-bit RGBA
   * - Return beat
     - 230 bits
     - four fragments, four valid bits and a 2-bit beat number
   * - Resolve slot
     - 16 cycles
     - one node read a cycle, up to 16 nodes
   * - Tile resolve after T0
     - 4,133 cycles
     - 255W + W + 3W/4 + L + 3, with the pixel latency L of 22 (2,073 at W = 8, where L is 16)

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - the ring node and its half of the register bridge

There are two modes. In functional mode ``scan_en`` and ``test_mode`` are 0. In shift
mode both are 1 and both clocks run at 100 MHz. Every flop is a scan flop with a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset pin enters a synchronizer in each clock domain, so there are four: the core
reset in ``core_clk`` and in ``ring_clk``, and the ring reset in ``ring_clk`` and in
``core_clk``. A synchronizer (``oit_reset_sync``) has two flops with asynchronous set and
reset (``DFFASRHQNx1``) that take the pin low at once and release it on the second clock
edge, followed by two plain flops that resample it. The logic therefore sees a reset that
both asserts and releases on its own clock edges, and no flop outside the synchronizers
ever sees an asynchronous edge. ``test_mode`` takes the pin straight to the resample
flops, so the reset can be controlled by the tester. The core reset's synchronizer in
``core_clk`` has three copies of its last resample flop, all loaded from the first: one
resets the logic, one gates ``quad_ready`` on the west edge and one gates ``pix_valid`` on
the east edge, so that each gating flop can stand by its pin. The copies switch on the same
edges, so the ports see the same reset as the logic.

.. list-table:: Reset timing in one domain (edges of that domain's clock)
   :header-rows: 1

   * - Event
     - Edge after the pin changes
   * - Ports at 0, the last handshake at this edge (pin falls)
     - 2nd, or 3rd
   * - Logic is first reset (pin falls)
     - 3rd, or 4th if the first resample flop goes metastable
   * - Logic first runs normally (pin rises)
     - 5th, or 6th

The partitions take ``core_rst_n`` from the top's core reset, which is already clocked,
and register it once at their pin, so a partition enters and leaves reset one core cycle
after the top's core logic.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must be held low for at least four ``ring_clk`` periods (40 ns) with both
clocks running. The longest path that a reset must clear is the ring-domain side of the
register bridge after a core reset. Through its synchronizer in ``ring_clk`` it acts on
the 4th ring edge after the pin falls in the worst case, and the 40 ns make sure that
every domain has seen its reset asserted for at least one of its own edges while the pin
is still low. The core pipelines need far less: three to four core cycles reach every
flop. The synchronizers also stretch a shorter pulse to two edges of their clock, but the
design does not rely on that.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns every core flop to its reset value: queues, pipelines, the tile in
progress, the sticky flags, ``CTRL``, ``TILE_COUNT`` and the sorter's pixel counter. The
lists are lost. After the reset ends, each bank clears its 128 heads words in 128 cycles
before the top raises ``quad_ready``. The ring keeps forwarding frames. A ring access to a
core register while the core is in reset gets the error response, and an access that is
pending when the core reset arrives is ended with the error response, never with stale
data or silence. A response that is already waiting for a free slot when the reset arrives
leaves unchanged.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node and both halves of the register bridge. While the ring
is in reset ``ring_out_valid`` is 0, and frames sampled at ``ring_in`` from the 2nd ring
edge after ``ring_rst_n`` falls to the 4th after it rises are dropped (one edge later if a
resample flop goes metastable). Core logic, tiles in progress and the core registers are
not affected. A write sampled at ``ring_in`` one ``ring_clk`` period or more before
``ring_rst_n`` falls is made in the core, and a later one may be lost. A response that has
not left on ``ring_out`` by the 2nd ring edge after ``ring_rst_n`` falls is lost.

Ports during reset
~~~~~~~~~~~~~~~~~~

``quad_ready``, ``pix_valid`` and ``ring_out_valid`` are each a register ANDed with the
inverse of their domain's clocked reset. They fall right after the 2nd edge after the pin
falls (the 3rd if a resample flop goes metastable), one edge before the logic is first
reset, so a handshake can complete at that edge but never at a later one while the logic is
in reset. The input stage still accepts the quad of that last handshake, and
the reset discards it one cycle later together with everything else in flight. No
transfer is therefore ever accepted by logic that is in reset, and no output changes
between clock edges.

Tile operation
--------------

A tile has an append phase and then a resolve phase. The top's sequencer moves between
them, and the two phases never overlap, because the lists of one tile fill the whole pool.

1. The append phase opens once every bank is idle (heads cleared after reset, or the
   previous walk finished) and ``CTRL.enable`` is 1. ``quad_ready`` then rises.
2. Quads arrive until the handshake of the quad with ``quad_last`` set. From that
   handshake ``quad_ready`` stays 0 until every bank has finished its walk (step 5). With
   ``CTRL.enable`` at 1 it is 1 again from 20 cycles (14 at W = 8) before the tile's last
   pixel is at the east edge.
3. Each bank appends what it received, and reports ``sts_append_done`` once the marker of
   the last quad has passed its append pipeline.
4. When all four banks report it, the sequencer starts the resolve at cycle ``T0``. Bank
   ``b`` gets ``ctl_resolve`` at ``T0 + b*W/4``, so the banks' slots are a quarter slot
   apart and their return beats never overlap at the sorter.
5. Each bank walks its 256 pixels, one per slot, and the sorter emits one pixel every
   ``W/4`` cycles, 1,024 in all. When every bank has finished its walk the pools are free
   and the next append phase opens (step 1).

Append
------

Input stage
~~~~~~~~~~~

A quad is accepted on ``quad_valid && quad_ready``. The input stage is a skid buffer with
a registered ``quad_ready``, so ``quad_ready`` never depends on ``quad_valid`` in the same
cycle. Lane ``i`` carries the pixel whose low x and y bits are ``(i mod 2, i div 2)``, so
lane ``i`` always goes to bank ``i`` and the bank-local index is ``{y[4:1], x[4:1]}``, which
is ``{pixel[9:6], pixel[4:1]}`` of the 10-bit tile index ``{y[4:0], x[4:0]}``. A valid lane
whose ``pixel[0]`` differs from ``i mod 2`` or whose ``pixel[5]`` differs from ``i div 2`` is
dropped and sets the sticky lane error flag (unless ``CTRL.lane_error_mask`` is 1). The
other lanes of that quad are appended as usual. The lane registers load every cycle, so a
bank must read ``lane_pixel``, ``lane_depth`` and ``lane_rgba`` only while ``lane_valid``
is 1.

The top keeps a credit counter for each bank's 8-entry input queue. A quad leaves the
input stage only when every bank has at least one credit, so the quad link never stalls
on a single lane later. A quad takes a credit of bank ``b`` when it sends bank ``b`` an
entry: a valid lane, or the tile's last quad, which sends every bank an entry with
``lane_last`` set (its lane may be invalid). A bank returns a credit with one
``credit_return`` pulse for each entry that it takes out of its queue. Lanes 2 and 3 pass
one more register stage in the north strip than lanes 0 and 1. The credit loop is at most
eight cycles, so the queues sustain one quad a cycle.

Append pipeline
~~~~~~~~~~~~~~~

Each bank takes one entry a cycle from its queue into a three-stage read-modify-write on
the heads macro. Each 64-bit heads word holds two pixels, pixel ``2j`` in bits ``[31:0]``
and ``2j+1`` in bits ``[63:32]``. In each half, bits ``[9:0]`` are the list head (the newest
node) and bits ``[14:10]`` the count. The other bits are written as 0 and never read.

.. list-table:: Append stages
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - Queue head; same-pixel check against A1 and A2; read address to the heads macro
   * - A1
     - Heads macro read
   * - A2
     - Registered head and count. Drop if the count is ``W`` or the pool is full; else
       allocate node ``alloc``, write head = ``alloc`` and count + 1 to the pixel's half of
       the heads word (bit-masked), {depth, next = old head} to node macro
       ``alloc[9:8]`` and the colour to colour macro ``alloc[9:8]``, both at ``alloc[7:0]``

A fragment whose pixel matches the one in A1 or A2 waits in A0 until that write is done,
because a heads read of the word being written returns X in the written bits. An append
to the previous append's pixel therefore costs two bubbles, and one to the pixel two
appends back costs one. Appends to the other pixel of the same heads word do not wait,
because the write is bit-masked and the read of the other half returns old, correct data.
Entries with no valid lane (a marker) pass through without a read or a write. Nodes are
allocated linearly from 0 to 1,023 and the allocation pointer returns to 0 when the walk
ends. Every drop sets the bank's sticky overflow flag unless ``CTRL.overflow_mask`` is 1.
A fragment that meets both limits is one drop.

Resolve
-------

Walk
~~~~

The resolve is a sequence of 256 slots of ``W`` cycles each. In slot ``k`` a bank walks its
pixel ``k``. The head and count of pixel ``k`` were read in the previous slot (for slot 0,
in the two cycles after ``ctl_resolve`` is registered at the bank's pin, so slot 0 begins
two cycles after that register is set). In slot ``k`` the write port clears pixel ``k``'s
entry (count = 0), so the heads are empty for the next tile when the walk ends.

The walker issues node read ``i+1`` in the cycle that node ``i`` returns. This loop is the
bank's critical path: macro clock-to-output, pool-bank select by ``next[9:8]``, the continue
check and the port select, then address and chip enable at four node macros. Every 10-bit
pointer value is a real node and there is no null pointer, so the continue check is a
registered down-counter of the list length. The colour read is issued one cycle after the
node read, from a registered address, which keeps the colour macros off the loop.

Gather and return
~~~~~~~~~~~~~~~~~

The gather buffer stores node ``i`` at position ``count - 1 - i``, so position 0 holds the
oldest fragment and the list is in arrival order. It is double-buffered: slot ``k+1`` fills
one half while slot ``k`` leaves from the other in ``W/4`` beats. Beat ``m`` carries
positions ``4m`` to ``4m+3``. When a beat is formed, each position at or beyond the count
is sent with its valid bit 0, depth all ones and colour zero, so stale gather contents
never reach the sorter. Empty lists are sent too, so every pixel leaves on schedule.

The slot end is the clock edge after the slot's last cycle, which is also the first edge
of the next slot. Every later step is a fixed number of cycles after it.

.. list-table:: Slot end to the east edge at W = 16
   :header-rows: 1

   * - Step
     - Cycle after slot end
   * - Last depth and colour in the gather buffer
     - 2
   * - Four beats at the bank's ``ret_`` pins, from its output register
     - 3 to 6
   * - Top return-channel register, beats at the sorter's ``retN_`` pins
     - 4 to 7
   * - Sorter input register holds the full list
     - 8
   * - Bitonic network, 5 pipeline stages
     - 13
   * - Blend, 4 groups, tree and accumulate
     - 19
   * - Sorter output register, pixel at the sorter's ``pix_`` pins
     - 20
   * - Top output pipeline, 2 stages, pixel at the east edge
     - 22

The latency is fixed at 22 cycles, within the 24 that tile writeback allows. The sorter
takes 16 cycles from the first beat at its pins to the pixel at its pins. At W = 8 the
network has three pipeline stages and the blend two groups, so the sorter takes 10 cycles
and the latency is 16.

``T0`` is the edge that sets the top's ``ctl_resolve`` register for bank 0. The bank
registers the pulse at its pin one cycle later and starts slot 0 two cycles after that, so
pixel ``n`` of the tile is at the east edge in cycle ``T0 + W + L + 3 + n*W/4``, where ``L``
is the latency (22, or 16 at W = 8), and the last one at ``T0 + 4,133`` at W = 16. The drain of the append pipelines after ``quad_last``
must therefore stay under 67 cycles for the 4,200-cycle tile target.

Sort
~~~~

The sorter takes the one return bus whose beats are due, collects ``W/4`` beats into a
``W``-entry list, and sorts it ascending on the key {invalid, depth, position}. Smaller
depth is nearer; on equal depth the earlier arrival (smaller position) is nearer; every
invalid entry goes behind every valid one. Positions are unique, so the order is total.
The network is the full 16-input bitonic network, ten compare-exchange stages with two per
pipeline stage.

Blend
~~~~~

Colours are premultiplied RGBA8 (``R`` in bits ``[31:24]``, ``G`` ``[23:16]``, ``B`` ``[15:8]``,
``A`` ``[7:0]``). "Over", with ``F`` in front of ``B``, is computed per channel ``c`` (alpha
included) as

.. code-block:: text

   (F over B).c = min(255, F.c + round(B.c * (255 - F.a) / 255))

   round(p / 255) = (p + 128 + ((p + 128) >> 8)) >> 8      for 0 <= p <= 65,025

The rounding formula equals rounding half up of ``p / 255`` exactly over that range, and
``p / 255`` is never exactly half-way. Each channel saturates at 255 after every "over",
in the group tree and in the accumulator, because premultiplied colour may exceed alpha
(additive effects). For example a front fragment with R = 200, A = 0 over one with
R = 100, A = 0 gives R = 255, not 44.

"Over" with 8-bit rounding is not associative, so the order is fixed. The sorted list
``f0`` (nearest) to ``f15`` forms four groups of four. Each group is reduced as
``(f0 over f1) over (f2 over f3)`` in two pipeline stages, and the group results are
accumulated front to back, one multiply-add a cycle, starting from transparent black:
``acc = acc over g0``, then ``g1``, ``g2``, ``g3``. The result is the pixel. Invalid entries
are transparent black, which is the identity of "over", so they leave the result
unchanged. The accumulate loop (an 8x8 multiply, the rounding and a saturating add in one
cycle) is the sorter's tightest path.

Pixel order
~~~~~~~~~~~

Pixels leave in the order bank 0 to 3 within each slot. The sorter computes each pixel's
tile index from its own counter ``n`` of pixels sent since reset: bank ``b = n[1:0]``,
slot ``k = n[9:2]``, and index ``{k[7:4], b[1], k[3:0], b[0]}``. The pixel port has no ready,
because tile writeback counts cycles.

Configuration ring
------------------

The ring connects the resolvers of the chip in a loop on ``ring_clk``. Each node forwards
every frame that is not for it one cycle later, and answers requests for it with a
response frame that travels on to the ring master. A request is for this node when its
hop count is 0; otherwise the node forwards it with the hop count less one. Responses are
forwarded unchanged.

The ring master keeps at most one access in flight on the whole ring: it sends the next
request only after the response to the previous one has returned, or after a time-out of
its own. A node answers within 12 ``ring_clk`` cycles of the request at ``ring_in``, plus
one for each frame that it forwards or answers at once in that time. An access is pending from its request at
``ring_in`` until its response has left on ``ring_out``, also while that response waits
behind forwarded frames. A node that receives a request for itself while it still has an
access pending answers the new one at once with the error response, ``ID`` included, and
completes the pending one as usual. If a bridge
response and a forwarded frame are due in the same cycle, the forwarded frame goes first
and the response waits in its register, so neither is lost.

Register bridge
~~~~~~~~~~~~~~~

Core registers are reached through a toggle bridge. The ring half holds the address,
data and direction in a register and toggles the request. The core half sees the toggle
through a three-flop synchronizer, makes the access in one core cycle, holds the read data
and toggles the acknowledge, which the ring half sees through three flops. The held data
do not change while a toggle is in flight.

Each half is cleared by its own domain's reset and by the other domain's reset through
that reset's synchronizer in its own domain. The toggle synchronizers have three flops
while the cross-domain reset reaches the logic in at most four edges of the receiving
clock counted from the reset pin, and the other half can toggle only after its own reset,
so the clear always arrives before, or in the same cycle as, a toggle change caused by the
other side's reset. In that same cycle the clear wins. After a core reset the ring half
ends any pending access with the error response and then realigns its toggles; a ring
reset clears both halves.

Registers
~~~~~~~~~

The register map is in the interface specification. ``ID`` lives in the ring domain and is
answered even during a core reset. The others live in the core domain. The sticky flags
can also be masked at the source: a masked event still has its effect (the fragment or
lane is dropped) but does not set its flag. A write of 1 clears a sticky flag; a flag
that is set in the same cycle stays set. ``DROP_COUNT`` is reserved for a later revision,
which will count the fragments that the banks drop at the list or pool limit in the tile
(lane errors are not counted), with a 12-bit count that saturates at 4,095 (up to four
drops can arrive in one cycle) and is cleared at the tile's first quad.

Clock gating and scan
---------------------

Register groups of 32 bits or more that load only on an enable are clocked through
``oit_clock_gate``, an ICG whose enable is ORed with its domain's clocked reset, so every
gated flop sees clock edges during reset. The ICG's test enable is ``scan_en``. Scan is
inserted after synthesis: flops are swapped for scan flops and chains are stitched by
location. Each bank has two chains, the sorter four, the top's core logic one and the ring
domain one, 14 at the top. A chain holds flops of one clock only, and no chain ends on a
synchronizer's first stage. The reset synchronizers' set flops are not on a chain.

Floorplan
---------

The partitions stand in one row, west to east ``u_bank0``, ``u_bank1``, ``u_sort``,
``u_bank2``, ``u_bank3``, with 12 um channels between them and a 12 um strip along each die
edge. M7 is vertical, so the top routes east-west only in the north and south strips.
Banks 2 and 3 are mirrored about the y axis, so every bank's return pins face the sorter.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Bank core
     - 100.71 x 100.71 um
     - 1,488 um2 of cells with scan and 3,186 um2 of macros at 46%, near square, on the
       row and site grid; the die is 102.87 um square, 10,582 um2 against 10,650
   * - Sort core
     - 95.6 x 133.4 um
     - about 6,450 um2 of cells with scan at 50%, 1.4 times as tall as wide
   * - Die
     - 581.04 x 159.35 um
     - four banks, the sorter, six 12 um channels and strips; the sorter sets the height

The plan's first estimate had a 112 um bank and a sorter as tall as a bank. The first
synthesis gave a smaller bank and a sorter half again as large as estimated, so at its
required aspect the sorter is taller than a bank. The banks stand on the 12 um south
strip, and the top's own logic (lane registers, sequencer and ring node) uses the wider
area north of them.

Utilization is standard cells (taps and fill excluded) plus macros over the core, on the
placed netlist with scan, before the clock tree. The north strip carries quad lanes 1 to 3
east, with a register stage for lanes 2 and 3 north of the sorter, and holds the sequencer
and the ring node near the die's centre under the ring, clock and reset pins. The south
strip carries the return buses of banks 0 and 3 to the channels beside the sorter, and the
pixel bus east past banks 2 and 3. Each return bus has one register stage in the top, so
all four arrive with equal latency.

Inside a bank (unmirrored) the lane, control and status pins are on the north edge and
the return pins on the east edge. The eight pool macros stand along the south edge in
mirrored pairs, colours to the west and nodes to the east under the walker, so two pin
edges share one channel. The heads macro stands on the east edge near the append unit, the
queue under the north pins and the gather buffer by the east pins. Each bank keeps about
10% free area around the append unit and a pin slot on the north edge for later changes.
The sorter's return pins are on its west edge (banks 0 and 1) and east edge (banks 2 and
3), and its pixel pins on the east edge.

On the top's north edge each bank's ``scan_in`` and ``scan_out`` pins stand straight above
the bank's own scan pins, because a bank drives its scan outputs from a small port buffer
and a wire along the strip to the centre of the edge would take that output past its
functional budget. The ring, clock, reset and test pins and the sorter's and the top's
chains stand at the centre of the edge.

Power
-----

Partitions carry their supply grid on M1, M2, M5 and M6, with supply pins on M6. The top
adds M7 straps over every partition, joined to each M6 supply pin at the platform's cut
pitch, and M8 and M9 above them. Macro power counts 3 mW for each 256-word macro and
4 mW for each heads macro, 112 mW in all, and with about 20,000 flops at 1 GHz the die
draws at least 1.6 W/mm2. The static IR drop limit of 3% per rail is shared as 0.75% in
each partition and 2.25% at the top, because the top carries all the current from the
bumps. The top's feed points model the chip's bumps: each rail's bumps on a 50 um grid
with 16 um pads, fed at the points of the M9 straps under each pad.

Cell use
--------

Flops and clock buffers are LVT. SLVT is at most 32% of the cells at each level, and LVT
and RVT are free.
