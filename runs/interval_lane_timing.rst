Interval lane timing at placement
=================================

At ``7b8d4b3`` the lane held the block's worst placed paths. Its compare cycle (cycle 1) ran from the
release point and the interval registers through two carry chains in series, the first and last joined
intervals and an encoded shift to the interval limit and the new count, and ended at -281.9 ps. The
release point's low bits drove 26 loads from one inverter. Cycle 2 chose the context word's count and
held bytes, the list write enable and the head chunk take by the accept decision, which came after four
carry-save levels and a 14-bit carry.

.. code-block:: text

   -281.9 g_lane[3].u_lane.p1_ctx[32]$_DFFE_PP_/QN g_lane[3].u_lane.p2_intervals_ok$_DFF_P_/D
   -228.8 g_lane[1].u_lane.p2_tree_sum[0]$_DFF_P_/QN u_chunk_mgr.queue_count[2][3]$_DFF_P_/D
   -164.8 g_lane[1].u_lane.p1_seq[6]$_DFFE_PP_/QN u_resolver.item_word1[9]$_DFFE_PP_/D

Changes
-------

- The interval limit is tested on the masks of the intervals below and above the kept range, which are
  thermometer codes. The limit is reached when some *m* intervals lie below and the limit less *m* above,
  so the test is one pair of mask bits per case, picked by the early count less the limit. The new count
  moves into cycle 2, where it waits for the accept anyway.
- The signs of the segment's start and end against the release point, the test for a start offset below
  4,096 and the close check come from compares of about ten bits joined by equalities. Only the low 13 bits
  of each offset are added. The window compares and the sign bits of the byte and chunk checks are compares
  of two halves.
- The byte tree of cycle 1 leaves out the held count. Cycle 2 adds it, and for the byte check the room
  under the limit that cycle 1 prepares, so the check loses one carry-save level.
- The head chunk wait no longer waits for the limit checks, so the stage flags and the context write
  enable come early. A refused segment can now wait for a head chunk, which only changes timing.
- The compares, the position adders, the window select and the decision's sequence number read their own
  copies of the release point, the class and the sequence number. The reservation that the other lanes
  see, the release point plus one and the list rebase come from registers.
- The length clamp moves in front of the stage 0 register.

Results
-------

Each column is one ``make place`` at 4 threads on the same copy of the other units. Synthesis draws the
cells of the whole block anew for any change of the text, and the untouched units moved by up to 80 ps
between these runs, so the lane is judged by its own paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7b8d4b3``
     - ``a556d30``
     - ``8c4e5ee``
     - ``b8b2831``
   * - Block worst slack (ps)
     - -281.9
     - -183.3
     - -242.5
     - -140.7
   * - Block total negative slack (ns)
     - -159.9
     - -87.7
     - -160.8
     - -41.3
   * - Ends below -43 ps, block
     - 1,319
     - 819
     - 1,337
     - 403
   * - Lane to lane, ends and worst (ps)
     - 501, -281.9
     - 361, -175.9
     - 494, -224.8
     - 94, -91.7
   * - Lane to chunk manager
     - 38, -228.8
     - 45, -183.3
     - 33, -203.9
     - 24, -78.3
   * - Lane to resolver
     - 29, -164.8
     - 30, -127.9
     - 28, -231.1
     - 4, -74.2
   * - Synthesized cells
     - 116,854
     - 119,390
     - 119,120
     - 119,694
   * - Registers
     - 25,010
     - 25,258
     - 25,338
     - 25,486

The twelve bench runs pass at every step with latency 13, headers 962 and workload 906. Hold, the clock
tree and routing were not run.

What is left
------------

At ``b8b2831`` the lane is no longer the block's worst unit. Its worst ends are cycle 1 paths from
the release point copy and the open flag into the interval limit, the list rebase, the joined interval and
the byte tree (-91.7 ps), where the offset subtraction and the interval compares are still two carries in a
row. The paths into the chunk manager start at the byte tree registers and run through the head chunk take
into the bank queue counts (-78.3 ps). The paths into the resolver start at ``decision_valid``, which the
top fans out to the valid gating of every decision field (-74.2 ps); the lane cannot split that fan-out
from inside.

The lane adds about 115 registers, and the block 2,840 cells, though the draw alone moves the count by
some 2%. The sequence number copy for the decision and the release point plus one could go again if the
cells are needed elsewhere. In the mutant check, the mutant that holds one case of the interval limit
test at 0 survives, since the bench never fills the limit with that exact count less limit.
