Lane write timing at placement
==============================

Each lane writes its context word and its interval list back to its own memories in cycle 2, at the edge
where the decision fires. The macros of lanes 2 and 3 are placed at the east end of the row, and the wire
from the lane logic to their pins takes five to seven repeaters (about 180 ps), so the write data, enable and
address must be ready early in cycle 2. At ``c9ecfb0`` the count and held fields waited for the accept
decision, which came after three carry-save levels of the chunk check on the chunk manager's free count,
and then passed the count and held selects and the row clearing gate. Fields that do not depend on the
decision, such as the release point, were still formed in cycle 2 from the stage 1 registers.

.. code-block:: text

   -114.7 u_chunk_mgr.avail_chunks[10]$_DFF_P_/QN g_lane[3].u_lane.u_ctx_ram.u_macro/wd_in[76]
   -113.0 u_chunk_mgr.avail_chunks[10]$_DFF_P_/QN g_lane[3].u_lane.u_ivl_ram_hi.u_macro/we_in
    -91.3 g_lane[2].u_lane.p2_tree_sum[1]$_DFF_P_/QN g_lane[2].u_lane.u_ctx_ram.u_macro/wd_in[75]
    -50.6 g_lane[3].u_lane.p1_kind[0]$_DFFE_PP_/QN g_lane[3].u_lane.u_ctx_ram.u_macro/wd_in[60]

Changes
-------

- Stage 2 registers hold the open and close pending flags, the policy, the class, and the kept count and
  held bytes of the context word, as cycle 1 forms them. The close point is chosen between two held stage 1
  registers by one registered select, and the release point between the stage 2 release point and the
  advanced one by the in-order flag.
- The kept and the joined count and held bytes are set to zero by a close and by the row clearing before
  the accept decision selects between them, so that the select is the last gate before those pins.
- The write data is cleared during the row clearing by register copies of the clearing flag, one for the
  count and held bytes, two for the rest of the context word and eight for the interval list.
- Cycle 1 folds the reserve and the kept positions into one negative chunk need. Only its low six bits are
  subtracted, and the high part is chosen by their borrow from a configuration register, for either side of
  the window end, which selects last. Cycle 2 adds the free count and the chunks in flight to it in one
  carry-save level.
- The out-of-order part of the accept and of the head chunk take come from registers that already include
  the interval limit and the head chunk test.

Two further changes were placed and taken back. Forming the offsets and signs against the release point as
the context word arrives moved the first carry out of cycle 1, but the memory output reaches the lane logic
about 460 ps after the clock, behind eight repeaters, and the read cycle then failed by 128 ps at
``ae7d3d2`` (``ctx_ram/rd_out`` to ``p1_em1_sign``). Adding the interval rebase in two halves cost about
1,700 cells, and the interval write data had passed without it at ``c9ecfb0`` (-8.2 ps).

Results
-------

Each column is one ``make place`` at 4 threads in this worktree, with the other units as at ``c9ecfb0``.
Ends are those below -43 ps in the path listing. Synthesis maps the whole block anew for every change, and the
untouched resolver paths moved between -43 ps and -224 ps over these runs. The lane is therefore judged
against that row and not by the block figures alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c9ecfb0``
     - ``ae7d3d2``
     - ``bf893c8``
     - ``2247f86``
     - ``17bb524``
     - ``7532d95``
   * - Block worst slack (ps)
     - -114.7
     - -128.0
     - -237.4
     - -172.6
     - -143.0
     - -288.0
   * - Block total negative slack (ns)
     - -18.7
     - -17.7
     - -72.2
     - -26.2
     - -21.9
     - -86.0
   * - Ends below -43 ps, block
     - 219
     - 143
     - 542
     - 224
     - 200
     - 668
   * - Lane memory pins, ends and worst (ps)
     - 33, -114.7
     - 19, -100.1
     - 81, -205.6
     - 22, -147.6
     - 8, -80.3
     - 58, -200.0
   * - Cycle 1 into ``p2_rebase``
     - 29, -90.8
     - 11, -107.9
     - 33, -237.4
     - 25, -172.6
     - 26, -126.3
     - 48, -233.7
   * - Cycle 1 into ``p2_tree_sum``
     - 21, -96.4
     - 4, -58.2
     - 44, -212.2
     - 12, -86.5
     - 29, -107.1
     - 55, -213.1
   * - Cycle 1 into ``p2_merged_last``
     - 19, -69.3
     - 5, -68.7
     - 35, -190.7
     - 30, -164.2
     - 20, -119.2
     - 48, -246.0
   * - Lane to chunk manager
     - 0
     - 1, -44.1
     - 2, -162.6
     - 1, -53.2
     - 0
     - 3, -143.3
   * - Memory read into stage 1
     - 0
     - 10, -128.0
     - 32, -222.2
     - 0
     - 0
     - 0
   * - Resolver to resolver (not changed)
     - 1, -43.4
     - 11, -102.8
     - 28, -224.0
     - 10, -168.8
     - 11, -92.4
     - 14, -213.5
   * - Synthesized cells
     - 113,920
     - 114,558
     - 115,045
     - 115,401
     - 116,431
     - 114,728
   * - Registers
     - 24,677
     - 25,129
     - 24,957
     - 24,869
     - 24,869
     - 24,869

At ``c9ecfb0`` the worst lane memory pin was 71 ps behind the worst resolver path. At ``17bb524`` it was 12 ps
ahead of it, and at ``7532d95`` 14 ps ahead. The free count no longer reaches a memory pin below -43 ps in
``17bb524``. In ``7532d95`` the latest pins are the held bytes, through the held sum of the join
(``p2_base_held`` to ``wd_in[75]``, -200.0 ps), which synthesis mapped with slow cells, and the interval
write data fails too (``p2_rebase`` to ``u_ivl_ram_lo`` ``wd_in``, -83.0 ps). The join compares of cycle 1
were not changed in the final RTL, and their paths move with the draw.

The twelve bench runs pass at every step with latency 13, headers 980 and workload 906. Sign-off's bench
check took 43 s to 46 s for both ``c9ecfb0`` and this RTL on the loaded machine. The mutant check on
``7532d95`` passes. Its lane survivors are the known case of the interval limit test and a mutant that
loads the negative reserve in every cycle, which the bench cannot see because it never changes the reserve
during a loop. Hold, the clock tree and routing were not run.

What is left
------------

The lane adds 48 registers and the block about 800 cells against ``c9ecfb0``, within the draw of about 2%
but not below it. In cycle 2 the byte check and the held sum still pass three carry-save levels and a carry
from the tree registers before the accept decision and the held select. Synthesis maps them with
slower cells wherever its own estimate, which does not see the wire to the east macros, finds slack. Cycle 1
still runs the offset subtraction and the interval compares as two carries in a row into the join, the
merged interval and the byte tree.
