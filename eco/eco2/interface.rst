Revision B: drop count
======================

Revision B counts the fragments that the banks drop at the list or pool limit. Each bank
pulses a new status output once for each drop, and the top adds the pulses of the four banks
into ``DROP_COUNT``, a register that revision A reserved at 0x04 and read as 0. No top port
changes. The rows below go into the tables of the same names in this document.

Partition ports
---------------

New row of the ``oit_bank`` ports table, after ``sts_overflow``. The pin stands on the north
edge on M5, in the slot east of ``sts_overflow`` that the floorplan kept free (x = 68.08 um).

.. list-table:: ``oit_bank`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sts_drop``
     - out
     - 1
     - One-cycle pulse for each fragment dropped at the list or pool limit, masked or not;
       registered

Registers
---------

Row 0x04 of the register table becomes:

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x04
     - ``DROP_COUNT``
     - core
     - RO
     - 0
     - ``[11:0]`` fragments of the tile dropped at the list or pool limit, saturating at
       4,095; cleared when the tile's first quad is taken

``DROP_COUNT`` counts every limit drop, including those that ``CTRL.overflow_mask`` keeps
from setting a flag. Lane errors are not counted. The count keeps its value after the tile
until the next tile's first quad is taken, so a driver can read it at any time from the tile's
last append to the next tile's first quad, for example while the tile resolves or after its
last pixel. A core reset clears it and a ring reset alone leaves it as it is. For example, a
tile with eight layers over every pixel drops 4,096 fragments and reads 4,095. A tile's drops
are all in ``DROP_COUNT`` by its first pixel, and before that when each shows is free.

Addresses 0x05 and above stay unmapped and get the error response.

Where requests meet
-------------------

New rows of the outcomes table:

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - A drop strobe in the cycle in which ``DROP_COUNT`` is cleared for a new tile
     - The clear wins and the strobe is not counted. Such a strobe would come from a fragment
       that was ahead of the tile's first quad, so it belongs to the tile before, whose count
       the clear ends. In the resolver the two never meet, because a tile's drops end before
       its resolve starts.
   * - Four drop strobes in one cycle with ``DROP_COUNT`` at 4,092 or more
     - ``DROP_COUNT`` reads 4,095 and stays there until the next tile's first quad
   * - A quad with no valid lane and no ``quad_last`` (replaces revision A's row)
     - Taken with no effect, except that as a tile's first quad it clears ``DROP_COUNT``
