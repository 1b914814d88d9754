Revision B
----------

Revision B is revision A with two changes made as netlist ECOs on A's routed databases. This
part describes the drop count. Each bank reports every fragment that it drops at the list or
pool limit, and the top counts them per tile in ``DROP_COUNT``, which the ring reads at 0x04.

Drop strobe in the bank
~~~~~~~~~~~~~~~~~~~~~~~

The drop is decided in A2, where a fragment whose list holds ``W`` entries or whose bank has
allocated all 1,024 nodes is dropped. The same A2 event already sets the sticky overflow flag
through a register, and a second register on that event drives the new ``sts_drop`` pin, so
the pin is high for exactly one cycle for each drop, in the cycle after the fragment was in
A2. A fragment that meets both limits is one drop and gives one pulse. ``CTRL.overflow_mask``
acts on the flag only, so masked drops pulse ``sts_drop`` too. The pin stands on the north
edge, on M5, in the slot east of ``sts_overflow`` that the floorplan kept free for it.

A bank appends one entry a cycle, so it gives at most one pulse a cycle, and the four banks
at most four. Lanes 2 and 3 pass one more register stage in the north strip than lanes 0 and 1,
so the drops of one quad reach the count in two cycles. In a burst of full quads that all drop,
the count therefore rises by 2 in the first cycle and by 4 in each later one.

Count in the top
~~~~~~~~~~~~~~~~

``DROP_COUNT`` is a 12-bit core register beside the ring node, among the core registers. In
each cycle it adds the number of ``sts_drop`` pulses of the four banks, 0 to 4, and saturates
at 4,095, so a step from 4,094 with four pulses reads 4,095 and not 2. The tile with eight
layers over every pixel drops 4,096 fragments (the last four layers in every bank) and reads
4,095.

The count is cleared at tile start. The input stage marks the handshake of a tile's first
quad, and the count is cleared at the next core edge. After the tile it keeps its value until
the next tile's first quad is taken, so a driver reads the tile's count while the tile
resolves or at any later time before it sends more quads. A ring read of ``DROP_COUNT`` goes
through the register bridge like one of ``TILE_COUNT``. A core reset clears the count, and a
ring reset alone does not change it.

When the clear and a pulse fall in the same cycle, the clear wins and the pulse is not
counted. A pulse in that cycle would come from a fragment that was in A2 before the tile's
first quad had left the input stage, so it belongs to the tile before, whose count the clear
ends. A driver then reads exactly the new tile's drops. In the resolver the two never meet.
Every drop of a tile has passed A2 by the time its last entry leaves the append pipelines, the
resolve starts only after that, and the next tile's first quad is taken only after the walks
have ended, more than 4,000 cycles later. A simulation assertion in the top checks this in every run, and the
register bench drives the clear and pulses into one cycle at the count itself.

Verification
~~~~~~~~~~~~

.. list-table:: Tests of the drop count
   :header-rows: 1

   * - Test
     - What it shows
   * - ``+test=eco2_drop_count``, case ``eco2_layers``
     - The eight-layer tile reads 4,095, during its resolve and again after its last pixel
   * - ``+test=eco2_drop_count``, case ``eco2_step``
     - The pools are filled, then after a drain 1,025 full quads drop one a cycle. The count
       reads 4,094 after 1,024 cycles of drops, takes four pulses in the next and reads 4,095.
       Two shorter tiles then read their own counts, one with a lane error that is not
       counted and one with ``CTRL.overflow_mask`` set, whose drops are.
   * - ``+test=eco2_drop_count``, resets
     - A read of ``DROP_COUNT`` in the first ring cycle in which the node answers after a
       ring reset alone (the held count), a core reset alone (0) and both resets (0)
   * - Every run of the top-level testbench
     - ``DROP_COUNT`` read after each tile's appends equals the tile's limit drops, at most
       4,095, and background reads never exceed the drops of the current and the last tile
   * - Register bench ``oit_regs_tb``, ``+test=clear_drop``
     - A clear with 0 to 4 pulses in its cycle gives 0, pulses in the next cycle count, and
       the step from 4,094 with four pulses gives 4,095, cycle by cycle

Register description
~~~~~~~~~~~~~~~~~~~~

In the Registers part of the configuration ring, the sentence on the reserved ``DROP_COUNT``
becomes: ``DROP_COUNT`` counts the fragments that the banks drop at the list or pool limit in
the tile, masked or not (lane errors are not counted), saturates at 4,095 and is cleared when
the tile's first quad is taken.
