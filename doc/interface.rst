Cancan-TRE interface
====================

Cancan-TRE is one slice of the TCP stream normalizer. It takes segments from the flow classifier on the
ingress stream, holds out-of-order bytes for up to 1,024 sessions, resolves overlaps under each session's
policy, and sends each session's bytes in stream order to the inspection engine on the egress stream.
Configuration, counters and session commands sit on an AXI4-Lite port. This page states what you see at
the ports and registers. It is the reference for the testbench and the reference model, so every rule
below is exact unless it says that an order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.15 GHz (869 ps). Ingress, egress and the core logic run on it.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, 575 MHz. It is ``clk`` divided by two outside the block, and each of its rising
       edges coincides with a rising edge of ``clk``.
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``axil_clk``.

The two clocks are synchronous, so every path between them is timed and the block contains no
synchronizer. In scan shift both clock ports carry the 100 MHz scan clock.

Ingress
-------

The ingress port is a 256-bit AXI4-Stream with a sideband header. A beat transfers when ``ing_tvalid`` and
``ing_tready`` are both high on a rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ing_tvalid``
     - 1
     - Beat valid.
   * - ``ing_tready``
     - 1
     - The block accepts the beat. It comes from a register.
   * - ``ing_tdata``
     - 256
     - Payload. Byte *i* is bits 8\ *i*\ +7 to 8\ *i*.
   * - ``ing_tlast``
     - 1
     - Last beat of a segment.
   * - ``ing_hdr_valid``
     - 1
     - The beat is the first beat of a segment, and the header fields below are valid on it.
   * - ``ing_hdr_session``
     - 10
     - Session index, 0 to 1,023.
   * - ``ing_hdr_seq``
     - 32
     - Sequence number of the segment's first byte.
   * - ``ing_hdr_len``
     - 12
     - Length in bytes, 0 to 2,048. A value above 2,048 is taken as 2,048.
   * - ``ing_hdr_open``
     - 1
     - The segment opens the session (the first byte of the stream is ``ing_hdr_seq``).
   * - ``ing_hdr_close``
     - 1
     - The segment ends the stream. The stream ends at ``ing_hdr_seq`` plus ``ing_hdr_len``.

A segment of length *L* is carried in *B* = max(1, ceil(*L*/32)) beats, packed from byte 0 of its first
beat. Bytes of the last beat past the length are ignored. A segment of length 0 is one beat and carries
no bytes, which is how a close or an open without data is sent.

Framing
~~~~~~~

A segment starts on a beat with ``ing_hdr_valid`` and is complete after its *B* beats. The ingress checks
the framing as follows.

- A beat with ``ing_hdr_valid`` always starts a new segment. If the previous segment had fewer than its
  *B* beats, the previous segment is short.
- A beat with ``ing_tlast`` before the segment's *B*-th beat ends the segment, which is then short.
- Beats after the *B*-th beat that do not carry ``ing_hdr_valid`` are discarded up to and including the
  next beat with ``ing_tlast``, and counted in ``DISCARDED_BEATS``. A missing ``ing_tlast`` on the *B*-th
  beat is not an error.
- After a core reset, beats are discarded and counted until the first beat with ``ing_hdr_valid``,
  because the classifier may still be in the middle of a segment.

A short segment counts in ``SHORT_SEGMENTS`` and closes its session (see `Short segments`_).

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``egr_tvalid``
     - 1
     - Beat valid. Once asserted, it and the other egress outputs stay unchanged until the beat transfers.
   * - ``egr_tready``
     - 1
     - The inspection engine accepts the beat.
   * - ``egr_tdata``
     - 256
     - Released bytes, packed from byte 0.
   * - ``egr_tkeep``
     - 32
     - Bit *i* is set when byte *i* carries a released byte. Only the last beat of a run can have bits
       clear, and its set bits are contiguous from bit 0.
   * - ``egr_tlast``
     - 1
     - Last beat of a release run.
   * - ``egr_session``
     - 10
     - Session of the run.
   * - ``egr_seq``
     - 32
     - Sequence number of byte 0 of the beat.

A release run sends one session's bytes from its old release point *P* to its new release point *Q*. It
takes ceil((*Q* - *P*)/32) beats. Beat *j* carries stream bytes *P* + 32\ *j* onwards and has ``egr_seq``
equal to *P* + 32\ *j*. A run of zero bytes sends no beat. Runs are sent one after the other, never
interleaved, in the order of the segments that released them (which is their ingress order).

Session processing
------------------

Each session has a context with the fields below. A core reset closes every session.

.. list-table::
   :header-rows: 1

   * - Field
     - Description
   * - state
     - Closed or open.
   * - release point
     - Sequence number of the next byte to release, 32 bits.
   * - held intervals
     - Up to eight sorted, disjoint and non-adjacent byte ranges above the release point.
   * - held bytes
     - Bytes in the held intervals, 0 to 2,048.
   * - class
     - Limit class, 0 to 3 (see ``CLASS0`` to ``CLASS3``).
   * - policy
     - Overlap policy: first (keep the held bytes) or last (take the new bytes).
   * - close pending, close point
     - Set by a segment with ``ing_hdr_close``. The close point is that segment's sequence number plus
       its length.

Sequence numbers are compared modulo 2\ :sup:`32`: the offset of a byte is its sequence number minus the
release point, read as a signed 32-bit number. Two ranges are adjacent when one ends right before the
other begins, and adjacent held ranges are always joined into one interval.

Every segment is processed as follows, in ingress order.

1. Open. If ``ing_hdr_open`` is set, the session is (re)started: any held intervals are freed and their
   bytes are counted in ``RECLAIM_BYTES``, and the context becomes open with release point
   ``ing_hdr_seq``, nothing held, close pending clear, and the class and policy of ``DEFAULTS``.
2. Closed session. If the session is closed, the segment is discarded and its length is counted in
   ``CLOSED_DROP_BYTES``. Nothing else happens.
3. Close flag. If ``ing_hdr_close`` is set, close pending is set and the close point is this segment's end.
   A later segment with the flag replaces the close point.
4. Trim. With *a* the offset of the first byte, *e* = *a* + length, and *W* the class's window, bytes with
   offset below 0 are counted in ``TRIM_BELOW_BYTES``, bytes with offset *W* or more are counted in
   ``TRIM_WINDOW_BYTES``, and the rest, offsets *lo* to *hi* - 1, are kept. The segment's bytes have
   offsets *a* to *e* - 1, which do not wrap.
5. Out-of-order segment (*lo* > 0). The segment is refused if joining its kept range into the held
   intervals would give more intervals than the class's interval limit, or more held bytes than the
   class's byte limit, or if the chunk check below fails. A refused segment's kept bytes are counted in
   ``LIMIT_DROP_BYTES`` and are not held, and step 3 still applies. Otherwise the kept range is joined into the held
   intervals and its new bytes are stored.
6. In-order segment (*lo* = 0). The segment is never refused. Its kept range is joined into the held
   intervals, and the interval that then starts at offset 0 is released: it is sent as one release run
   and the release point moves to its end.
7. Overlaps. Where a kept byte of an accepted segment (steps 5 and 6) is already held, the held and the
   new byte are compared, and each difference counts one in ``CONFLICT_BYTES``. Under the first policy the
   held byte stays; under the last policy the new byte replaces it. Released bytes always follow the
   policy.
8. Close. If close pending is set and the release point is at or past the close point, the session closes
   and the bytes of every interval still held are counted in ``RECLAIM_BYTES`` and freed. The release
   point is at or past the close point when the release point minus the close point, read as a signed
   32-bit number, is 0 or more.

The release run of step 6 is sent even when step 8 closes the session in the same segment.

Chunks and the reserve
~~~~~~~~~~~~~~~~~~~~~~

Held bytes are stored in 1,024 chunks of 64 bytes, each holding the bytes of one 64-byte aligned stream
position (sequence number divided by 64) of one interval. An interval that spans *n* positions holds *n*
chunks, and two intervals never share a chunk. ``STATUS.FREE_CHUNKS`` reads the free count, which is 1,024
after initialization and whenever nothing is held and no segment is in the block. The register follows the
count two cycles late.

The chunk check of step 5 passes when the free count, less the chunks promised to earlier accepted
segments that are still in the block, is at least the count of 64-byte positions that the kept range
touches plus ``RESERVE``. A segment's unused promise is returned one cycle after it leaves the resolver, and
until then it still counts as promised. The check counts every promise of an earlier accepted segment, but
it reads the free count as it stood before the three cycles that precede the decision, so chunks taken,
freed or returned in those three cycles are not yet in it. When the block is idle, the promised count is 0. An in-order segment is never
refused for chunks; it waits until chunks are free. Because an out-of-order segment never takes the free
count below the reserve, and the reserve is at least 33, an in-order segment of the largest size always
finds its chunks.

Short segments
~~~~~~~~~~~~~~

A short segment has committed its whole kept range, but only the bytes of the beats that arrived are
stored. Bytes that never arrived are not compared. Its session is then closed ahead of any later segment
of the same session.

- If the segment was in order, its release run ends after the kept bytes that arrived, and the held
  intervals that the run had joined are not sent.
- Every byte still held by the session, including the bytes that never arrived, is freed and counted in
  ``RECLAIM_BYTES`` as the context reports it (the held bytes of the context after the short segment).
  The bytes of an in-order run that were not sent, and the held bytes that such a run had joined, are
  therefore counted in neither ``TX_BYTES`` nor ``RECLAIM_BYTES``.

A later segment of the session is discarded as for any closed session until a segment with
``ing_hdr_open`` arrives.

Registers
---------

The AXI4-Lite port has a 12-bit byte address and 32-bit data, on ``axil_clk``. Registers are words at
addresses that are multiples of 4. A write must have every ``axil_wstrb`` bit set, otherwise it returns
SLVERR and changes nothing. A read or write of an address that is not listed, or a write to a read-only
register, returns SLVERR and changes nothing; such a read returns 0. Fields not listed read as 0, and
writes to them are ignored. No writable field lies above bit 27.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5452_4501
     - Block identifier and version.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``: initialization after a core reset is done. Bit 1 ``CMD_BUSY``. Bits 26:16
       ``FREE_CHUNKS``.
   * - 0x008
     - ``DEFAULTS``
     - RW
     - 0
     - Bits 1:0 class and bit 4 policy (0 first, 1 last) that an open applies.
   * - 0x00C
     - ``RESERVE``
     - RW
     - 64
     - Bits 10:0, chunks kept back from out-of-order segments. A value below 33 is stored as 33 and one
       above 1,024 as 1,024.
   * - 0x010 + 4\ *c*
     - ``CLASS0`` to ``CLASS3``
     - RW
     - 0x0880_0800
     - Bits 11:0 window in bytes, 1 to 2,048. Bits 23:12 byte limit, 0 to 2,048. Bits 27:24 interval
       limit, 1 to 8. Values outside a range are stored as the nearest end of it.
   * - 0x020
     - ``CMD``
     - RW
     - 0
     - Session command. Bits 9:0 session, bits 13:12 operation (1 set class and policy, 2 read context),
       bits 17:16 class, bit 20 policy. A read returns the last value written. Operations 0 and 3 return
       SLVERR, start nothing and leave ``CMD`` unchanged.
   * - 0x024
     - ``CTX_RP``
     - RO
     - 0
     - Release point of the last context read.
   * - 0x028
     - ``CTX_CLOSE``
     - RO
     - 0
     - Close point of the last context read.
   * - 0x02C
     - ``CTX_STATE``
     - RO
     - 0
     - Last context read. Bits 11:0 held bytes, 15:12 interval count, 17:16 class, bit 20 policy, bit 24
       open, bit 25 close pending.
   * - 0x100
     - ``SEGMENTS``
     - RO
     - 0
     - Segments started at ingress (beats with ``ing_hdr_valid``), 32 bits, wrapping.
   * - 0x104
     - ``SHORT_SEGMENTS``
     - RO
     - 0
     - Short segments.
   * - 0x108
     - ``DISCARDED_BEATS``
     - RO
     - 0
     - Beats discarded by framing.
   * - 0x110, 0x114
     - ``RX_BYTES``
     - RO
     - 0
     - Sum of the lengths of the segments started (low word, high word).
   * - 0x118, 0x11C
     - ``TX_BYTES``
     - RO
     - 0
     - Bytes sent on egress.
   * - 0x120, 0x124
     - ``TRIM_BELOW_BYTES``
     - RO
     - 0
     - Bytes below the release point.
   * - 0x128, 0x12C
     - ``TRIM_WINDOW_BYTES``
     - RO
     - 0
     - Bytes past the window.
   * - 0x130, 0x134
     - ``LIMIT_DROP_BYTES``
     - RO
     - 0
     - Kept bytes of refused segments.
   * - 0x138, 0x13C
     - ``CLOSED_DROP_BYTES``
     - RO
     - 0
     - Lengths of segments for closed sessions.
   * - 0x140, 0x144
     - ``CONFLICT_BYTES``
     - RO
     - 0
     - Differing bytes under overlaps.
   * - 0x148, 0x14C
     - ``RECLAIM_BYTES``
     - RO
     - 0
     - Held bytes freed by an open, a close or a short segment.

The byte counters are 64 bits wide. Reading the low word latches the high word, and reading the high word
returns the latched value, so you read the low word first. Counters wrap and are cleared only by a core
reset.

``DEFAULTS``, ``RESERVE`` and ``CLASS0`` to ``CLASS3`` can be written while segments are in the block.
Which of those segments see the new value is free, but each segment is processed under one value of each
register, the one before the write or the one after it, never a mix of the two. A lane takes a new value
into its loops two ``clk`` cycles after the register changes, and only between loops. Every segment whose
first beat is accepted at ingress at or after the rising edge at which ``axil_bvalid`` of the write is
first high is processed under the new value.

Session commands
~~~~~~~~~~~~~~~~

A write to ``CMD`` starts a command in the session's lane, and its write response comes after the command
has taken effect. While it runs, ``STATUS.CMD_BUSY`` is set and a further write to ``CMD`` is held (its
``axil_awready`` stays low) until the first one completes. Set class and policy writes those fields of the
context whether the session is open or closed, and a later open replaces them with ``DEFAULTS``. Read
context copies the context into ``CTX_RP``, ``CTX_CLOSE`` and ``CTX_STATE`` before the write response.
For a closed session, read context gives open, close pending, held bytes and interval count as 0, and the
other fields as the session last had them, or 0 after a core reset. The port serves one access at a time and
takes none while a command runs, so a read sees ``CMD_BUSY`` as 0.

A command takes its lane's next loop ahead of any waiting segment, so it completes within one lane loop
plus the crossing, whatever the traffic. A segment accepted at ingress after the command's write response
is processed after the command. The order between a command and the segments of its session that are
already in the block is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Closes every session, frees every chunk, clears the counters and returns every register to its reset
       value. Ingress and egress transfers in progress are abandoned. An AXI4-Lite transaction that was
       accepted before the reset completes with SLVERR. A write whose address or data was accepted before
       the reset completes with SLVERR and has no effect.
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - Ends the AXI4-Lite transaction in flight without a response and keeps the configuration, the
       counters and the sessions. A session command already started completes in its lane. Whether a write
       or command that the reset ends takes effect is free.
   * - both
     - the longer of the two
     - Both effects.

After ``rst_n`` rises, the block clears the session contexts and builds the free lists, which takes 300
``clk`` cycles or fewer. Until then ``ing_tready`` stays low and ``STATUS.READY`` reads 0. During a core
reset the egress outputs are low.

Each reset input is registered at its port and once more before it reaches the logic. For ``rst_n`` the
second register is one copy in each unit of the block, all loaded from the port register in the same
cycle. A reset therefore acts from the second rising edge of its clock after the edge that first samples
it low, and it ends with the same delay after it rises. The minimum lengths above count at the port.

No port accepts a transfer while the logic behind it is in reset. ``ing_tready`` is low from the third
rising edge of ``clk`` after ``rst_n`` is first sampled low until initialization has ended. A beat
accepted before then belongs to a transfer in progress and is abandoned. ``axil_awready``, ``axil_wready``
and ``axil_arready`` are low from the third rising edge of ``axil_clk`` after either reset is first
sampled low, while either reset acts, and while the core initializes. After an AXI4-Lite reset alone,
they stay low until the core side has reported any command that was in flight as done or cancelled, so
that no stale response reaches the next access. An access that is presented while the readies are low
waits, and it is accepted in the cycle in which they rise.

Throughput and latency
----------------------

Sessions are striped over four lanes by session index modulo 4, and each lane starts a loop every four
cycles, so a lane takes at most one segment in any four cycles. When no lane receives more than one of any
four consecutive headers, the block takes one segment header and one 32-byte beat per cycle, and sends one
beat per cycle, at every start offset measured, for:

- segments that store nothing (zero-length segments, segments wholly below the release point or past the
  window, refused segments and segments for a closed session),
- one-beat out-of-order segments that each start a new held interval and lie inside one 64-byte chunk,
- in-order segments of ten beats, and of 1 to 1,460 bytes, of sessions with nothing held.

One-beat in-order segments of sessions with nothing held go in at one a cycle when each fills one 32-byte
word. A one-beat segment that crosses a 32-byte boundary writes two words. The rate of such segments depends
on the sessions' start offsets and on where their chunks lie in the payload banks, and no lower bound is
given for it. The table gives the lowest rates seen in the runs named below.

Other traffic takes the resolver more than a cycle a beat, because it reads, compares and writes back held
words, reads a tail link to append, follows a chain of links, or takes finish steps to write links and free
chunks. A held piece that crosses a 64-byte boundary takes two chunks and a finish step, so held pieces and
fills at fixed steps from the release point go in at a rate set by the share of them that cross a 64-byte
boundary. A release longer than its segment also needs more egress beats than the segment brings.

The table gives rates in ingress beats per 1,000 cycles, on 64 sessions in lane rotation, with
``ing_tvalid`` high whenever a beat is ready and ``egr_tready`` always high. They were measured by ``make
rate-table`` at ``9776cc9`` (RTL of ``8af942d``): the testbench's ``headers`` run with every rate kind, seeds
1 to 64, once with every session opened on a 64-byte boundary and once at random sequence numbers, and one run
of 32-byte segments at 16 modulo 32 from reset with sessions 0 to 63 opened at the sequence numbers in
``tests/cases/rate_listed_offsets.txt`` (runs record Rates over 64 seeds and at listed offsets). Each figure
is the lowest seen. Rates below 1,000 are figures of the block, not limits, and they fall short of one
header and one beat per cycle.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Sessions on 64-byte boundaries
     - Sessions at random offsets
   * - Segments that store nothing, of each kind above
     - 1,000
     - 1,000
   * - In-order segments of ten beats, and of 1 to 1,460 bytes
     - 1,000
     - 1,000
   * - One-beat in-order segments of 32 bytes
     - 1,000
     - 928
   * - One-beat in-order segments of 32 bytes at 16 modulo 32
     - 1,000
     - 897 (listed offsets), 921 (seeds 1 to 64)
   * - One-beat in-order segments of 16 to 32 bytes, each across a 32-byte boundary
     - 1,000
     - 910
   * - One-beat out-of-order pieces, each a new held interval, inside one 64-byte chunk
     - 1,000
     - 1,000
   * - The same, each across a 64-byte boundary
     - 514
     - 514
   * - The same at 64-byte or 100-byte steps from the release point
     - 514 to 1,000, by the share of pieces that cross a 64-byte boundary (805 at 100-byte steps)
     - 514 to 1,000, by the share of pieces that cross a 64-byte boundary
   * - One-beat pieces appended to one held interval
     - 127
     - 86
   * - One-beat segments that repeat 32 held bytes, with the same or other bytes
     - 72 and 72
     - 72 and 72
   * - Ten-beat segments that repeat held bytes
     - 166
     - 166
   * - One-beat in-order fills, each releasing one held 32-byte piece, where fill and piece make up one
       64-byte chunk
     - 248
     - 248
   * - The same, where fill and piece cross a 64-byte boundary
     - 114
     - 114
   * - The same at 64-byte steps from the release point
     - 114 to 248, by the share of fills whose piece crosses a 64-byte boundary
     - 114 to 248, by the share of fills whose piece crosses a 64-byte boundary
   * - Ten-beat in-order fills, each releasing a held 640-byte piece (each fill sends three times its own
       beats, so at most 333)
     - 319
     - 316
   * - Pairs of one session sent later piece first, pieces of 1 to 32, 33 to 64, 200 to 400 and 600 to
       1,000 bytes
     - 222, 359, 744 and 881
     - 219, 359, 729 and 862
   * - Groups of three segments of 1 to 680 bytes, 30% of the groups shuffled, and all shuffled
     - 837 and 703
     - 826 and 690
   * - Runs of 2,048 held bytes, each released by a one-byte fill
     - 942 egress beats
     - 921 egress beats

On the workload of the ``workload`` run (20% of the segments out of order and 2% retransmitted) the block
sustains 950 beats per 1,000 cycles, in and out.

An in-order segment of a session with nothing held, with no other traffic, leaves the egress port within
14 cycles of its first ingress beat: the first egress beat transfers at most 14 rising edges after the first
ingress beat, with ``egr_tready`` high. For a segment that starts below the release point, the first ingress
beat that carries a byte at or above the release point counts as its first beat, since the beats before it
are trimmed whole.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two segments of one session
     - Processed in ingress order. The second sees every change that the first made.
   * - A segment and a session command on one session
     - See `Session commands`_. The order is free for segments already in the block.
   * - A close with held data below the close point
     - The session stays open until the release point reaches the close point.
   * - An open of an open session
     - The session restarts (step 1), and its held bytes are counted in ``RECLAIM_BYTES``.
   * - Segments for a closed session
     - Discarded and counted in ``CLOSED_DROP_BYTES``.
   * - Ingress writes, overlap reads and release reads on one payload bank
     - The order is free. It changes only timing, never the released bytes.
   * - Allocation and frees on one link bank
     - The order is free. No chunk is lost or given twice, so the free count returns to 1,024 when the
       block is idle with nothing held.
   * - An AXI4-Lite access in each cycle around either reset
     - See `Resets`_.
