Rates at random session offsets
===============================

The throughput table of the interface gave one figure per traffic kind, from the headers run with seed 1 and
every session opened on a 64-byte boundary. Several kinds are slower at other offsets, and the table named no
piece or fill that crosses a chunk boundary. The testbench now opens the rate streams at random sequence
numbers with ``+session_offset=random`` and measures the missing kinds with ``+all_rates``. Both are off by
default, so the sign-off runs are unchanged.

What was run
------------

``make rate-table`` was run at ``1fd1ca0``, whose RTL is that of ``8af942d``. It runs the headers run with
``+all_rates`` for seeds 1 to 16, once with sessions on 64-byte boundaries and once at random offsets, six
simulations at a time, and took 21 s for the 32 runs. Every kind runs on a block of 64 sessions opened by
zero-length segments and let go idle, with headers in lane rotation, ``ing_tvalid`` high whenever a beat is
ready and ``egr_tready`` always high. A held piece goes to every session before the next piece. The figures
are ingress beats per 1,000 cycles (long runs in egress beats). Where a piece can take two chunks, a session
holds four pieces, not eight, so the chunk check never refuses one. No run waited for rest. With every kind
the headers run takes about 220,000 cycles, so the target raises the watchdog limit to 400,000 for its runs.

Of the 32 runs, 28 passed. Seeds 6 and 13 failed at both offsets on one error each, the headers phase of
32-byte segments at 16 modulo 32. Data, order, conflicts and counters were right in every run.

.. code-block:: text

   rate-table: build/rate_table/aligned_6.log did not pass
       BENCH FAIL: cycle 8958: headers: 948 per 1,000 cycles with 32-byte segments at sequence offset 16 modulo 32, below 950
   rate-table: build/rate_table/aligned_13.log did not pass
       BENCH FAIL: cycle 8969: headers: 921 per 1,000 cycles with 32-byte segments at sequence offset 16 modulo 32, below 950
   rate-table: FAIL, 4 of 32 runs did not pass

The worst headers phase per seed is the same at both offsets, because the phases run before the rate streams.
The other six phases gave 1,000 with every seed.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Worst headers phase (32-byte segments at 16 modulo 32)
   * - 4, 7, 11, 15, 16
     - 1,000
   * - 1, 3
     - 980
   * - 2, 8, 9, 10, 12, 14
     - 962
   * - 5
     - 958
   * - 6
     - 948
   * - 13
     - 921

Figures
-------

The first column gives the figure in the interface before this run (seed 1, 64-byte boundaries). The others
give the lowest and highest over seeds 1 to 16.

.. list-table::
   :header-rows: 1

   * - Kind (``FIGURE rate_<kind>``)
     - Seed 1 before
     - 64-byte boundaries
     - Random offsets
   * - One-beat repeats of 32 held bytes, same bytes (``repeat_same``)
     - 75
     - 72 to 76
     - 72 to 78
   * - The same with other bytes (``repeat_other``)
     - 76
     - 73 to 78
     - 73 to 76
   * - Ten-beat repeats (``repeat_ten``)
     - 166
     - 166 to 167
     - 166 to 168
   * - One-beat fills at 64-byte steps (``fill_one``)
     - 248
     - 248
     - 115 to 120
   * - One-beat fills, fill and piece inside one chunk (``fill_inside``)
     - not measured
     - 248
     - 248
   * - One-beat fills, fill and piece across a chunk boundary (``fill_cross``)
     - not measured
     - 115 to 119
     - 114 to 120
   * - Ten-beat fills of a 640-byte piece (``fill_ten``)
     - 319
     - 319
     - 316 to 318
   * - Held pieces at 64-byte steps (``held``)
     - 1,000
     - 1,000
     - 654 to 683
   * - Held pieces inside one chunk (``held_inside``)
     - not measured
     - 1,000
     - 1,000
   * - Held pieces across a chunk boundary (``held_cross``)
     - not measured
     - 514
     - 514
   * - Held pieces at 100-byte steps (``held_step100``)
     - not measured
     - 805
     - 664 to 679
   * - Pieces appended to one held interval (``held_append``)
     - 127
     - 127
     - 86 to 88
   * - Pairs of 1 to 32 bytes, later piece first (``pairs_32``)
     - 228
     - 223 to 228
     - 220 to 230
   * - Pairs of 33 to 64 bytes (``pairs_64``)
     - 365
     - 360 to 366
     - 360 to 369
   * - Pairs of 200 to 400 bytes (``pairs_400``)
     - 758
     - 748 to 763
     - 731 to 751
   * - Pairs of 600 to 1,000 bytes (``pairs_1000``)
     - 886
     - 881 to 895
     - 868 to 886
   * - Groups of three, 30% shuffled (``groups_30``)
     - 926
     - 862 to 926
     - 829 to 941
   * - Groups of three, all shuffled (``groups_all``)
     - 767
     - 713 to 772
     - 716 to 775
   * - Runs of 2,048 held bytes, egress beats (``long_runs``)
     - 942
     - 942
     - 923 to 927
   * - Ten-beat in-order segments (``inorder_ten``)
     - 1,000
     - 1,000
     - 1,000
   * - In-order segments of 1 to 1,460 bytes (``inorder_mixed``)
     - 1,000
     - 1,000
     - 1,000
   * - One-beat in-order segments of 32 bytes (``inorder``)
     - 1,000
     - 1,000
     - 954 to 1,000
   * - One-beat in-order segments of 16 to 32 bytes across a 32-byte boundary (``inorder_cross``)
     - not measured
     - 1,000
     - 910 to 1,000

What the rate falls on
----------------------

To find where the cycles go, the testbench built with the stall monitor of ``make stalls`` was run by hand on
the same runs for seed 1 at 64-byte boundaries and seeds 9, 10, 11 and 13 at random offsets, and its trace
was cut to each kind's counted cycles. The monitor sees only the resolver.

- A held piece inside one chunk takes one resolver cycle at any offset. A piece across a 64-byte boundary
  takes two chunks and a second cycle, a finish step without link work (49.2% of the cycles of
  ``held_cross``), so it goes in at 514. At random offsets about half the sessions place their pieces across
  a boundary, which gives 654 to 683 at 64-byte steps.
- A fill whose fill and piece make up one chunk takes four cycles: join set-up, head link read, merge of a
  shared word and one working cycle (24.8% each), hence 248. When they cross a chunk boundary, merges of
  shared words take 52.5% of the cycles, and the rate halves to 114 to 120.
- A one-beat in-order segment that crosses a 32-byte boundary writes two words. Such segments lose up to 9%
  of their cycles, about half to finish steps without link work, a third to cycles with no decision from
  the lanes and the rest to release back-pressure (``inorder_cross`` with seed 9: 91.0% working, 4.8%, 2.8%
  and 1.4%). Whether the two-word writes meet release reads in the single-port payload banks behind the last
  two was not measured, since the monitor does not see the banks.

Each segment of ``inorder_cross`` must end past the next word boundary, so its start within the word can only
fall. Within a few segments a session reaches one byte past a boundary, and most segments of the counted
window are 32 bytes long. At 64-byte boundaries every session starts in the lower half of a chunk, and all
16 seeds gave 1,000. At random offsets seed 9 gave 910.

Not run
-------

The layout flow and sign-off were not run, since the RTL did not change. No rate was measured with the
egress stalled, no seed above 16 was run, and in-order latency was not measured at random offsets. The
cycle shares above come from five runs by hand and are not part of ``make rate-table``.
