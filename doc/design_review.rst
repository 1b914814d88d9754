Design review
=============

The plan was reviewed before design work by reading it against the requirements, working
concrete cases through it. A second review of the plan followed later. Each finding that
held is listed with its failing case, its severity, the fix now in the specification and
the test or run that covers it. A test named here is a run of the top-level testbench
(``oit_resolver_tb``, by its plusargs), an assertion in the RTL, or a sign-off run. The
status column says whether that test has run and passed on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - A three-fragment list leaves positions 3 to 15 of the gather buffer holding an older
       pixel's depths. Sorted on {depth, position}, a stale depth between two real ones
       changes the blend groups and the rounded result (red 50 instead of 49).
     - high
     - Sort key {invalid, depth, position}; beat formation forces invalid positions to
       depth all ones and colour zero.
     - ``+test=short_after_long``; gate-level runs from random starts (``signoff`` gatesim)
     - bench passed; gatesim passed at every level on the fourth pass (sign-off runs
       2026-12-24-signoff-1, -2 and -4, 22 runs each)
   * - DR2
     - At width 8 a four-cycle stagger puts bank 2's slot on bank 0's and their beats
       collide at the sorter; half the pixels are lost.
     - high
     - Bank ``b`` starts at ``T0 + b*W/4``; the tile time is written in ``W``.
     - Return-bus exclusivity assertions in ``oit_sort`` and ``oit_resolver``; one bench
       run at width 8, recorded in runs/
     - passed, at width 16 and in the width-8 run
   * - DR3
     - A lane carrying pixels a, b, a stalls the third fragment one cycle; with 8 credits
       and a six-cycle loop a random burst reads 1,026 cycles on a correct design.
     - medium
     - Bubble costs stated; the rate burst repeats no pixel within three quads on a lane.
     - ``FIGURE append_cycles`` of ``+test=workload`` (1,024); ``+test=hazard``
     - passed
   * - DR4
     - A reset falls between edges in mid-burst; the registered ``quad_ready`` stays 1 to
       the next edge, where the sender retires a quad that the resetting skid buffer drops.
     - high
     - ``quad_ready``, ``pix_valid`` and ``ring_out_valid`` are ANDed with their domain's
       reset (now a clocked reset, see R2).
     - ``+test=reset_alone``
     - passed
   * - DR5
     - A ring read has toggled its request when the core resets; clearing the ring half
       equalises the toggles and the node returns 0 as a good read, or never answers.
     - medium
     - The ring half ends an access pending at a core reset with the error response, then
       realigns the toggles.
     - ``+test=reset_bridge`` (core reset in each cycle of a ring read and write)
     - passed
   * - DR6
     - A flop behind a clock gate whose enable is 0 during reset never sees its synchronous
       reset and keeps X or old values.
     - medium
     - ``oit_clock_gate`` ORs the clocked reset into its enable.
     - Four-state Icarus run after reset; gatesim from random starts; ``+test=reset_alone``
       reads every status register after a reset in mid-append
     - bench passed; four-state run passed (``make four-state``); gatesim from random
       starts passed at the bank and the sorter
   * - DR7
     - Fed at one point per bump on a 50 um pitch, the top's grid drops 2.7% at 1.6 W/mm2,
       over its 2.0% share.
     - high
     - Feed points under each 16 um pad; the split is 0.75% per partition and 2.25% at the
       top.
     - ``signoff`` ir at every level; the project's sum of partition and top drops
       (``make ir-sum``)
     - passed on the third pass (runs/third-pass.rst): bank 0.57%, sorter 0.13%, top
       2.14% (sign-off ir), partition plus top at most 2.71% against 3% (``make ir-sum``)
   * - DR8
     - M6 and M8 are both horizontal, so top M8 straps land on partition M6 supply pins only
       about a third of the time.
     - high
     - M7 straps over every partition, joined to each M6 pin at the platform's cut pitch.
     - ``signoff`` grid and ir at the top; count of partition M6 pins reached by a via
       (``make targets-final``)
     - passed on the routed third-pass top: all 202 partition M6 supply pins take an M7
       via (7,589 vias, ``make targets-final``); sign-off grid and ir pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The ring has no ready and the bridge holds one access. A second request for the
       node, or a forwarded frame due in the cycle of a response, would lose a frame.
     - high
     - The ring master keeps one access in flight on the ring. A request arriving while
       one is pending is answered at once with the error response, and a bridge response
       waits in its register behind a forwarded frame.
     - ``+test=ring``
     - passed
   * - R2
     - A reset that asserts asynchronously drops ``quad_ready`` between edges, so the
       sender's flops can see a partial transition, and a ring reset can reach core flops
       inside their setup window.
     - high
     - Every reset is resampled by two plain flops in each receiving domain, so it asserts
       and releases on clock edges. The bridge's toggle synchronizers have three flops so
       that a cross-domain clear arrives first.
     - ``+test=reset_alone``, ``+test=reset_both``, ``+test=reset_bridge``; crossings in
       ``signoff``
     - bench passed; crossings passed on the final netlists of every level (fourth pass,
       sign-off runs 2026-12-24-signoff-1, -2 and -4)
   * - R3
     - Premultiplied colour may exceed alpha. R = 200 over R = 100 at A = 0 gives 300,
       which an 8-bit adder returns as 44.
     - medium
     - Every channel saturates at 255 after every "over", in the group tree and the
       accumulator.
     - ``+test=random`` and ``+test=short_after_long``, which also runs the saturation case
     - passed
   * - R4
     - Eight layers over a full tile drop 4,096 fragments, and a plain 12-bit drop count
       reads 0.
     - medium
     - Revision B (ECO 2) adds ``DROP_COUNT``, which saturates at 4,095, also with four
       drops in one cycle; revision A has no drop count.
     - In revision B: ``+test=eco2_drop_count`` (the step from 4,094 with four drops, the
       eight-layer tile, a ring read in the first cycle after each reset) and the register
       bench's ``+test=clear_drop``
     - covered in revision B: bench and gatesim passed in B's sign-off runs of the bank
       (2026-12-24-signoff-b-1) and the top (2026-12-24-signoff-b-5), both 4,095; not
       applicable to revision A
