Lane merge timing at placement
==============================

The top joins the four lanes' decisions, reservations and counter increments into the single inputs of the
resolver, the chunk manager and the control unit. At ``f2e8942`` it gated every decision field with the
lane's ``decision_valid`` before the OR, so each valid register drove about 560 gates through a buffer tree.
From the valid register to the merged field took 155 ps after the clock-to-output delay, and the resolver's
item word subtraction came after that.

.. code-block:: text

   -74.2 g_lane[1].u_lane.decision_valid$_DFF_P_/QN u_resolver.item_word1[9]$_DFFE_PP_/D
   -58.5 g_lane[0].u_lane.reserve_add_valid$_DFF_P_/QN g_lane[3].u_lane.u_ctx_ram.u_macro/wd_in[79]
   -58.0 g_lane[3].u_lane.p2_rebase[1]$_DFF_P_/QN g_lane[3].u_lane.u_ivl_ram_lo.u_macro/wd_in[127]

Changes
-------

- Every decision field is zero in a cycle without a decision, so the top joins the lanes with a plain OR.
  The fields that the resolver adds on arrival (release point, sequence number, kept range, release length,
  reclaim flags, policy) come from registers cleared at the write edge. The interval list, the reclaim
  entries and the session, count and words flags are gated inside the lane by their own copies of the
  decision valid, one per field group. The joined and merged fields keep their gating by the accept
  register, which is now cleared too and has three copies.
- The reservation is cleared in the same way, so the chunks in flight reach the other lanes through an OR
  alone. The chunk check adds them in its last carry-save level.
- The list rebase is gated in cycle 2 by four copies of the in-order flag, one per pair of intervals, so
  each rebase bit drives four adders and the in-order test leaves the cycle 1 path into the rebase.

Results
-------

Each column is one ``make place`` at 4 threads in this worktree. The last column folds the reserve and the
three carry-ins of the chunk check into one configuration value. It was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f2e8942``
     - ``6bbc348``
     - ``a7674d2``
     - chunk base
   * - Block worst slack (ps)
     - -140.7
     - -229.5
     - -160.5
     - -310.6
   * - Block total negative slack (ns)
     - -41.3
     - -68.9
     - -62.5
     - -118.0
   * - Ends below -43 ps, block
     - 403
     - 548
     - 626
     - 947
   * - Lane to resolver, ends and worst (ps)
     - 4, -74.2
     - 16, -217.3
     - 9, -104.9
     - 21, -133.0
   * - Lane to lane
     - 94, -91.7
     - 114, -196.5
     - 167, -112.2
     - 395, -246.0
   * - Lane to chunk manager
     - 24, -78.3
     - 20, -170.5
     - 36, -123.1
     - 1, -52.3
   * - Resolver to resolver (not changed)
     - 10, -140.7
     - 10, -229.5
     - 10, -160.5
     - 10, -202.0
   * - Synthesized cells
     - 119,694
     - 119,182
     - 119,406
     - 120,054
   * - Registers
     - 25,486
     - 25,746
     - 25,762
     - 25,770

The merge itself became short. On the worst lane to resolver path of ``a7674d2`` the merged field is ready
48 ps after the clock-to-output delay (one AND4 on the inverted outputs), against 155 ps before. The
resolver's subtraction and saturation behind it, however, took 816 ps against 675 ps at ``f2e8942``, and
886 ps at ``6bbc348``, so the path as a whole got worse. Most likely synthesis maps that arithmetic for
area once its own estimate, which prices wires by fan-out only, finds slack there. The chunk base variant shows the same
on the chunk check, where the avail count reached lane 2's memories through slow, weak cells (-288.5 ps).
Untouched units moved by up to 90 ps between the runs, so a single placement per variant cannot show a
gain of this size at the block level.

The rebase paths into the interval memories went from 20 ends below -43 ps to one. The placed cell count
fell from 168,323 to 164,268, mostly repair buffers and inverters.

The twelve bench runs pass at every step with latency 13, headers 962 and workload 906. The mutant check
passes with the known survivor in the lane's interval limit test. Hold, the clock tree and routing were
not run.

What is left
------------

The lane to resolver path now ends in the resolver's item word subtraction. The lane knows both operands in
cycle 2, so a decision field holding the item word would take the 27-bit subtraction out of the resolver's
arrival cycle, but that changes the decision record. The lane paths into the chunk manager and the lane's
memories run through the byte and chunk checks to the accept decision, the head chunk take and the count
and held fields of the context word, and then over long wires to the memories.
