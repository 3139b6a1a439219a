Overlap resolver timing
=======================

At ``7b8d4b3`` most outputs of the overlap resolver were deep combinational logic, and 462 of the block's 1,319
placed ends below -43 ps started or ended in it. The link request to the chunk manager was worked out in the
cycle it was sent, from the current position through eight interval compares, a lowest-interval pick and a start
compare. The merge read to the payload came from a priority pick over the intervals and a byte-range compare. The
end length to the release unit ran through the top written byte and two adders before the release unit's own beat
adders. The lane's decision reached the first item word through a 27-bit subtract and an increment.

.. code-block:: text

   -211.9 u_resolver.merge_left[5] -> u_resolver.merge_left[4]
   -195.5 u_resolver.slot[3]       -> u_release.ef_high[0][5]
   -191.8 u_resolver.merge_left[5] -> u_payload.bank_ce[1]
   -164.8 g_lane[1].u_lane.p1_seq[6] -> u_resolver.item_word1[9]
   -108.4 u_resolver.cur_pos[1]    -> u_chunk_mgr.queue[2][6]

The resolution of the next position now comes from lookahead registers, which are loaded whenever the current
position moves, so the link request and the allocation take start at flip-flops. While the first chunk of a
joining decision is found, ``cur_pos`` stays one below the first position, so the lookahead works from
``cur_pos + 1`` in every state. The finish steps read the same registers as the transition past the kept range.
The merge read request is a register, picked a cycle ahead from the intervals that hold bytes of the slot, and
the payload's grant is taken from a register. The end length comes from registers, because a short segment now
finishes no earlier than the cycle after its last item. The first item word is a ten-bit difference, since a kept
byte always lies within 512 words of the release point. Where the slot stands against the kept range is kept in
flags that move with the slot. The second chunk of a fresh run is taken once the decision ahead of it needs no
more chunks, and waits in the decision's queue entry. The unused reservation is returned a cycle after the
finish, and the conflict count takes two more register steps.

Every figure is from ``make place`` at four threads on the whole block. Other units are as at ``7b8d4b3``.
"Resolver ends" counts ends below -43 ps that start or end in the resolver.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Ends below -43 ps
     - Resolver ends
     - Worst resolver end (ps)
     - Synthesized cells
   * - ``7b8d4b3``
     - -281.9
     - -159.9
     - 1,319
     - 462
     - -211.9
     - 116,854
   * - ``985a4fd``
     - -308.2
     - -180.5
     - 1,378
     - 79
     - -255.9
     - 115,691
   * - ``1299bce``
     - -111.0
     - -38.7
     - 279
     - 7
     - -92.1
     - 116,501
   * - ``1b09c67``
     - -224.6
     - -102.3
     - 866
     - 10
     - -217.7
     - 117,872
   * - ``54fbf97``
     - -99.5
     - -40.4
     - 375
     - 10
     - -86.1
     - 118,433

The block's worst slack moved by up to 200 ps between placements of nearly the same resolver, through the lanes,
the chunk manager and the release unit, so a change was judged by the resolver's own ends. At ``54fbf97`` no end
from a resolver output into another unit is below -43 ps. The nine resolver ends left are the progress register,
which is found from the top written byte of each word that the cycle can write, and which placement puts near the
release unit. One lane end reaches a slot flag through the sizes of the incoming decision (-57.0 ps).

The bench passes at ``54fbf97`` with in-order latency 13 cycles, 962 headers and 909 beats per thousand cycles.
The workload figure moves by about 15 between small changes of timing, and over seeds 1 to 8 it averages 904, as
at ``7b8d4b3``. A progress register one cycle later was tried and raised the latency to 14, so it was not kept.
A register for the end of a run was tried as well. The release unit works out the end's beats with the byte shift
on the descriptor port, so the next descriptor had to wait for the end, which cut the header rate to 499 to 659,
and the later end raised the latency to 14.

Hold, the clock tree and routing were not run, and the equivalence of the netlist was not checked.
