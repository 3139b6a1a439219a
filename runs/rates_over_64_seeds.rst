Rates over 64 seeds and at listed offsets
=========================================

The interface's rate table gave one figure for each kind of traffic, the lowest over seeds 1 to 16. Two of
its rows did not hold for the traffic that they named. Held pieces and fills at fixed steps from the release
point go in at a rate set by where the pieces lie against the 64-byte chunks, so a figure from one set of
offsets says nothing about another. One-beat in-order segments of 32 bytes at 16 modulo 32, sent in rounds
from an idle block with sessions opened at a listed set of sequence numbers, went in at 896 per 1,000 cycles,
below the 910 to 1,000 in the table.

What was run
------------

The testbench gained the rate kind ``inorder_sixteen`` at ``9776cc9``. It moves every release point to 16
modulo 32 with one in-order segment of 17 to 48 bytes a session, lets the block go idle, and then sends rounds
of twelve 32-byte in-order segments a session, counted from the first to the last ingress beat.
``+offset_list`` opens sessions 0 to 63 at the sequence numbers of a file and runs that kind alone from reset,
so that chunk allocation starts from the free list left by the reset. ``tests/cases/rate_listed_offsets.txt``
holds the 64 numbers of the failing case.

``make rate-table`` now runs seeds 1 to 64 at both offsets and the listed case, 129 runs in 75 s. The RTL is
that of ``8af942d``.

.. code-block:: text

   inorder_sixteen  aligned      64     1000     1000      0
   inorder_sixteen  random       64      926     1000      0
   inorder_sixteen  listed        1      897      897      0
   inorder          random       64      928     1000      0
   inorder_cross    random       64      910     1000      0
   rate-table: FAIL, 9 of 129 runs did not pass

The listed case gave 768 beats in 856 cycles in each of its three rounds (897 per 1,000). The one-cycle
difference from 896 lies in where the count starts. The stall monitor of ``make stalls``, run by hand on the
listed case, found the resolver busy for 863 cycles in round 0: 768 working, 61 in finish steps without link
work, 28 waiting for a decision and 6 held by release back-pressure. The monitor does not see the payload
banks, so it cannot show how the release reads meet the ingress writes.

Nine runs failed, each on one error. Seeds 6, 13 and 40 failed at both offsets in the headers phase of
32-byte segments at 16 modulo 32 (948, 921 and 927 against 950), and seeds 22, 35 and 48 at random offsets in
the rates' own check of one-beat in-order segments (928, 945 and 928). Data, order, conflicts and counters
were right in every run.

Result
------

No lower bound was derived for one-beat in-order segments that cross a 32-byte boundary. The interface now
says so and gives the lowest rates seen in these runs, by kind and offset. Held pieces and fills at 64-byte
and 100-byte steps are given as ranges between the all-inside and all-across figures, set by the share of
pieces that cross a 64-byte boundary.

.. list-table::
   :header-rows: 1

   * - Traffic, sessions at random offsets
     - Seeds 1 to 16
     - Seeds 1 to 64 and the listed case
   * - One-beat in-order segments of 32 bytes
     - 954
     - 928
   * - The same at 16 modulo 32
     - 921
     - 897
   * - Held pieces at 64-byte steps
     - 654
     - 645, given as 514 to 1,000
   * - Groups of three, all shuffled
     - 716
     - 690
   * - Runs of 2,048 held bytes released by a one-byte fill
     - 923
     - 921

Not run
-------

The layout flow and sign-off were not run, since the RTL did not change. No rate was measured with the
egress stalled, and the stall monitor's shares come from one run by hand.
