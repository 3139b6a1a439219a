Resolver stalls on the workload
===============================

The workload run printed ``FIGURE beats_per_kcycle 908`` against the goal of 950, and sign-off's goals check
listed the miss. That miss is the reason for the resolver changes below, made after RTL freeze. The workload
itself is unchanged.

Counting the stalls
-------------------

You count the resolver's cycles by cause with ``make stalls``. It builds the testbench a second time with
``tb/stall_monitor.sv``, which is bound to ``tre_resolver`` and reads its state and stall terms, runs only the
workload, and cuts the monitor's trace to the steady window that the testbench reports. Sign-off's bench check
builds without the monitor, so it is unchanged. ``make stalls-bad`` shows the table refusing a trace that ends
inside the window.

Every cycle of the window falls in exactly one row. A cycle is working when the resolver takes a word item or
writes a slot, and otherwise it is charged to the term that holds the head decision. The item waiting column
counts the cycles in which the ingress offered an item that was not taken. In the first run nearly every stall
cycle had an item waiting and the resolver was never idle, so the resolver set the rate.

.. code-block:: text

   stalls: steady window of 30000 cycles from cycle 3283
   cause                            cycles    share item waiting
   working                           27526   91.75%          153
   merge of a shared word             1282    4.27%         1282
   join set-up                         480    1.60%          480
   finish step without link work       360    1.20%          360

Stall causes at ``82ed0aa``
---------------------------

The RTL at ``82ed0aa`` is that of ``571c067``. Rows with no cycles are left out. They are append tail reads,
head link reads, held chunk link reads, chunk allocation, position steps, finish frees and every kind of idle
cycle.

.. list-table::
   :header-rows: 1

   * - Cause
     - Stall term in ``tre_resolver``
     - Cycles
     - Share of the window
   * - Merge of a shared word
     - ``ST_MERGE`` and the ``run_merge`` cycle, read-merge-write of a word that holds bytes
     - 1,282
     - 4.27%
   * - Join set-up
     - ``ST_PREP``, ``ST_SIZE`` and ``ST_FIRST`` without a link read
     - 480
     - 1.60%
   * - Finish step without link work
     - ``run_to_fin`` and the ``ST_FIN`` step that pops
     - 360
     - 1.20%
   * - Finish link steps
     - ``FIN_TRANS``, ``FIN_TRANS_WRITE`` and the head write in ``FIN_HEAD``
     - 165
     - 0.55%
   * - Next chunk one cycle late
     - slot held at the end of a position while ``nxt_valid`` is low
     - 94
     - 0.31%
   * - Release back-pressure
     - ``desc_ready``, ``chunk_ready`` or ``end_ready`` low
     - 37
     - 0.12%
   * - Payload bank conflict
     - ``rr_valid`` without ``rr_grant``
     - 22
     - 0.07%
   * - Chain walk
     - ``ST_WALK`` and the first read of ``FIRST_INSIDE``
     - 19
     - 0.06%
   * - Link bank taken
     - ``rl_valid`` without ``rl_grant``
     - 15
     - 0.05%
   * - Working
     -
     - 27,526
     - 91.75%

In this workload appends and chain walks are rare. The window held about 160 gap fills, each an in-order
segment that joins the held interval behind it, and about 160 new out-of-order intervals. A gap fill cost
about 15 stall cycles: three set-up cycles, five for each shared word that it merged, and two finish cycles. A
new interval cost one finish cycle for its head link write. Half of the gap fills also merged the odd word
after their last kept slot, although that merge writes nothing when one interval holds the position.

Attempts
--------

Each attempt is one commit on ``tre_resolver.sv`` alone, measured with ``make stalls`` and ``make sim``, and
then with ``signoff run signoff/cancan_tre.toml --only lock,design,bench``. All twelve runs passed at every
commit, and the header rate stayed at 980 and the in-order latency at 14 cycles.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Figure
     - Joins in the window
     - Cycles of the cause changed
   * - ``82ed0aa``
     - none, the RTL of ``571c067``
     - 908
     - 160
     - merges 1,282
   * - ``d5fc745``
     - skip the merge read of the odd word after the last kept slot when one interval holds the position
     - 909
     - 189
     - merges 1,036
   * - ``756585d``
     - load a join's interval bounds with the decision, and run from the sizing cycle when the kept range
       starts before its first interval
     - 928
     - 167
     - join set-up 567 to 167
   * - ``f19b9ff``
     - write a new interval's head link during its last position, and finish any decision in its last slot
       cycle when no finish step has work
     - 939
     - 187
     - finish link steps 172 to 5
   * - ``54ff0c4``
     - also finish in the cycle that the early head write is granted
     - 949
     - 160
     - finish steps 199 to 49
   * - ``4f47118``
     - merge a word in the cycle its last held read returns
     - 950
     - 167
     - merges 895 to 775

Every attempt gained, so none was taken back. The first one moved the figure by one beat only, because its
window held 189 gap fills against 160. The testbench draws random numbers every cycle, so any change of timing
changes the mix of segments in the window, and the figure of one run moves by several beats with the mix. The
stall cycles of one gap fill are the steadier measure. They fell from about 15 to about 6.

.. code-block:: text

   FIGURE beats_per_kcycle 950
   stalls: steady window of 30000 cycles from cycle 3283
   cause                            cycles    share item waiting
   working                           28728   95.76%           87
   merge of a shared word              775    2.58%          775
   join set-up                         167    0.56%          167
   release back-pressure               125    0.42%          125
   next chunk one cycle late            97    0.32%           97

What was not checked
--------------------

- The figure is exactly at the goal of 950 on the one seed that sign-off runs, so a later change of timing
  anywhere in the block can take it below again by the mix alone.
- No placement was run. The interval bounds are now added on the decision's load path, the head write and the
  grant of the link port now feed the pop, and the merge takes the payload's read register straight into the
  write data. Each of these lengthens a path of the resolver, and none has been timed.
- Sign-off's coverage check passed at ``73d4076`` (the RTL of ``4f47118``), with the same two points left out
  as before. The mutant check and the full sign-off were not run.
- The pipeline model was run (``make model``, every check as before) but not changed. It already writes a new
  interval's tail link with its last unit and has no set-up or merge cycles, so these changes do not show in it.
- The lock group of the sign-off command failed at every commit, as it does at ``571c067``, because the locked
  copy of ``signoff/cancan_tre.limits.toml`` differs from the committed one. The file was not changed.
- The remaining stalls are merges (about four cycles a shared word), one set-up cycle a join and the release
  unit's back-pressure. A merge read issued a slot ahead, before the run reaches the shared word, would remove
  most of the merge cycles.
