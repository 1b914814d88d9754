.. Text for the Append section of the specification, to go after the paragraph on the
   same-pixel wait. The last table is for "Where requests meet" in the interface
   specification.

Revision B
~~~~~~~~~~

In revision B a fragment no longer waits for the write of the pixel one append back. When
a fragment is taken in A0 while A1 holds a fragment of the same pixel, a flag is registered
with it in A1 (``stage1_forward``). In the next cycle that other fragment is in A2, and A2's
head and count registers load A2's result instead of the heads read data: the new head
``alloc`` and count + 1 if A2 writes, or A2's own head and count if A2 drops the fragment
(at the list limit or with the pool full), because a drop allocates no node and the old
list stands. The forward is exact to the 10-bit pixel, so the other pixel of the same heads
word still reads the macro, as before. Markers never set the flag.

A fragment still waits one cycle in A0 when A2 holds its pixel and A1 does not, because its
heads read would meet A2's write of the same word. This happens for an append to the pixel
two appends back with another pixel (or a bubble) between, and for a repeat of the previous
pixel that reaches A0 one cycle late. The forward adds one flop, a select of the head and
count inputs of A2 from three sources, and one term to the A0 take condition.

.. list-table:: Append stages in revision B
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - Queue head; same-pixel check against A1 and A2, wait if only A2 holds the pixel;
       read address to the heads macro
   * - A1
     - Heads macro read; same-pixel flag registered when A1 took the pixel of the fragment
       now moving to A2
   * - A2
     - Registered head and count, from the heads read, or from A2's result when the flag is
       set. Drop or allocate as in revision A

.. list-table:: Append costs
   :header-rows: 1

   * - Append
     - Revision A
     - Revision B
   * - To the previous append's pixel
     - Two bubbles
     - None
   * - To the pixel two appends back, the append between on another pixel
     - One bubble
     - One bubble
   * - To the pixel two appends back, the append between on the same pixel
     - Two bubbles (for the one back)
     - None
   * - To the other pixel of the same heads word, one or two back
     - None
     - None

A burst of 1,024 full quads in which every lane appends 16 times in a row to each of 64
pixels, so that every quad but the first of each run repeats the previous quad's pixel,
is taken in 1,024 cycles in revision B and in 2,924 in revision A (``FIGURE
append_repeat_cycles`` at the end of the ``+test=hazard`` run, case ``eco1_repeat``). The workload
burst, which repeats no pixel within three quads, stays at 1,024 cycles.

.. list-table:: Where requests meet, revision B (interface specification)
   :header-rows: 1

   * - Case
     - Outcome
   * - Append to the pixel of the previous append in the same bank
     - No wait; the head and count come from A2; both fragments are stored in arrival order
   * - Append to the pixel of the append two back, the one between on another pixel
     - Waits one cycle (one bubble)
   * - A drop in A2 followed by the same pixel
     - No wait; the next fragment sees the list that the drop left
