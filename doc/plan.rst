Cancan-TRE plan
===============

The design
----------

Cancan-TRE is one slice of the TCP stream normalizer, and the chip carries one slice per 200G port. The
block takes segments from the flow classifier on a 256-bit ingress stream, holds the out-of-order bytes
of up to 1,024 sessions, resolves overlapping bytes under each session's policy, and sends each
session's bytes in stream order to the inspection engine on a 256-bit egress stream. It runs at 1.15 GHz
on ASAP7 and holds 32 SRAM macros. The budget below was 80,000 cells, and synthesis with four lanes gives
about 128,000. It is signed off as one flat level, ``cancan_tre``. The Cancan-TRE interface specifies its
ports and registers, and where the interface and this plan differ on behaviour, the interface holds.

The block is kept flat for two reasons. Its size is below the point at which a single level
becomes slow to sign off, and the lanes share the payload banks, so a partition per lane would cut the
widest buses at its boundary.

Sessions are striped over ``LANES`` interval lanes by session index modulo ``LANES``. Four lanes are
planned and two to six are accepted after trial synthesis. Each lane runs a four-cycle loop on one
session's context and interval list, so a lane takes one segment every four cycles and four lanes
together take one header a cycle when the headers are spread over them. The payload moves at one
32-byte beat a cycle in and one a cycle out.

A segment passes through the block in four steps.

1. The ingress registers the beat and its header, checks the framing and puts the header in its header
   queue. It rotates the payload into aligned 32-byte stream words, each with a byte mask, and keeps the
   words in the beat delay line until their decision is ready.
2. The header leaves the queue in arrival order as soon as its lane can start a loop. The lane reads
   the session's context and interval list, trims the segment, checks the limits, merges the kept range
   into the list, writes both back and hands a decision to the resolver.
3. The resolver takes the decisions in order, and with each one the words of its segment. It applies
   the kept range to the byte masks, takes chunks from the chunk manager, compares held bytes under
   overlaps and writes the payload banks.
4. When a decision releases bytes, the resolver passes a release descriptor to the release unit. The
   release unit reads the chunks in stream order, packs the run from byte 0, sends it on egress and
   frees the chunks.

Decisions leave the lanes in header order and the resolver consumes exactly one segment's words per
decision, so the word stream and the decisions stay aligned without reordering.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance and module
     - Contents
     - Cells, estimate
   * - Ingress
     - ``u_ingress``, ``tre_ingress``
     - Port registers and the two-entry skid buffer behind ``ing_tready``, framing, header queue and
       lane dispatch, rotation into stream words, beat delay line
     - 9,000
   * - Interval lanes
     - ``g_lane[i].u_lane``, ``tre_lane``
     - The four-cycle loop, trim, limit checks, merge, release decision, opens and closes, session
       commands
     - 4 × 8,500
   * - Overlap resolver
     - ``u_resolver``, ``tre_resolver``
     - Decision FIFO, trim masks, write pipeline into the banks, reads of held bytes, compare and
       policy, conflict count, partial-word merge, junction copy, chain walker
     - 12,000
   * - Chunk manager
     - ``u_chunk_mgr``, ``tre_chunk_mgr``
     - Free lists, link table, tail pointers, ready queues, allocation prefetch, reserve count, reclaim
       queue
     - 5,000
   * - Payload buffer
     - ``u_payload``, ``tre_payload``
     - Eight banks, bank arbiter, bank registers
     - 10,000
   * - Release
     - ``u_release``, ``tre_release``
     - Release queue, chain walk, rotation to byte 0, egress queue and port registers, frees
     - 7,000
   * - Control
     - ``u_csr``, ``tre_csr``
     - AXI4-Lite slave, register file, counters, session commands
     - 3,000
   * - Total
     -
     -
     - 80,000

The SRAMs and clock gates sit behind wrappers. ``tre_sram_256x128`` holds one ``fakeram_256x128``,
``tre_sram_256x32`` holds one ``fakeram7_256x32``, and ``tre_clock_gate`` holds the kit's
``ICGx1_ASAP7_75t_L``. The macros have no write mask, their read data is undefined while ``ce_in`` is
low, and their only view is typical, so every timing figure that rests on them is an estimate.

The units meet at the interfaces below. The signal names are those of the unit files.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Transfer
   * - Ingress
     - Lanes
     - One header a cycle at most. The top sets ``hdr_ready`` to the ``start_ready`` of the header's
       lane, and a header moves on valid and ready, so the head of the queue blocks the ones behind it.
   * - Ingress
     - Resolver
     - Word items of one or two aligned words with byte masks, ``word_last`` and ``word_short``.
   * - Lanes
     - Resolver
     - One decision a cycle at most. The top ORs the lanes' valid-gated decisions, since no two lanes
       reach cycle 2 together.
   * - Lanes
     - Chunk manager
     - A prefetched head chunk (``head_take``), the reserve added for an accepted out-of-order segment,
       and ``avail_chunks`` back.
   * - Resolver, release
     - Chunk manager
     - Up to two allocations and two frees a cycle, link reads and writes, junction and reclaim frees.
   * - Resolver
     - Release
     - Release descriptors in decision order, and the write progress of the run at the head of the
       release queue.
   * - Control
     - Lanes
     - One session command at a time, routed to lane ``cmd_session`` modulo ``LANES``.

Memories and word formats
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Macros
     - Organization
   * - Payload buffer
     - ``g_bank[b].u_ram_lo``, ``g_bank[b].u_ram_hi``, b = 0 to 7
     - 16 × ``fakeram_256x128``
     - 1,024 chunks of 64 bytes, two 32-byte words a chunk, eight banks of 256 bits
   * - Interval lists
     - ``g_lane[i].u_ivl_ram_lo``, ``g_lane[i].u_ivl_ram_hi``
     - 8 × ``fakeram_256x128``
     - 256 bits a session, eight interval entries
   * - Session context
     - ``g_lane[i].u_ctx_ram``
     - 4 × ``fakeram_256x128``
     - 128 bits a session, context word in the low 85 bits
   * - Chunk links
     - ``g_link[b].u_link_ram``, b = 0 to 3
     - 4 × ``fakeram7_256x32``
     - One 32-bit link word a chunk, link bank = chunk[1:0]

Session *s* lives in lane *s* modulo ``LANES`` at row *s* / ``LANES``. At four lanes each lane serves 256
sessions with one context macro and two interval macros, which gives the 32 macros of the requirements.
The RTL and the floorplan are built for four lanes only. Two or three lanes would need 512 or 342 rows a
lane, which the 256-row lane macros do not give, and five or six lanes more lane macros than the 32 of the
requirements.

Context word
~~~~~~~~~~~~

Bits 127:85 are written as zero and ignored on read.

=======  ===================  ===========================================================
Bits     Field                Meaning
=======  ===================  ===========================================================
84       ``open``             The session is open.
83       ``close_pending``    A close has been seen and the close point is valid.
82       ``policy``           0 keeps the held bytes (first), 1 takes the new bytes (last).
81:80    ``limit_class``      Limit class 0 to 3.
79:76    ``count``            Held intervals, 0 to 8.
75:64    ``held``             Held bytes, 0 to 2,048.
63:32    ``release_point``    Sequence number of the next byte to release.
31:0     ``close_point``      End of the stream, set by a close.
=======  ===================  ===========================================================

Interval entry
~~~~~~~~~~~~~~

Offsets count from the release point and are inclusive. A held interval never starts at offset 0,
because bytes at offset 0 are released at once, so its offsets lie between 1 and 2,047.

=======  =========  =================================================================
Bits     Field      Meaning
=======  =========  =================================================================
31:21    ``start``  Offset of the first byte.
20:10    ``last``   Offset of the last byte.
9:0      ``head``   Chunk of the 64-byte position that holds the first byte.
=======  =========  =================================================================

Entry *k* of the list sits at bits 32\ *k* + 31 to 32\ *k* of the 256-bit list word, so entries 0 to 3
are in ``u_ivl_ram_lo`` and entries 4 to 7 in ``u_ivl_ram_hi``. Entries are sorted by start, entry 0
lowest, and entries at index ``count`` or above are ignored. Both macros are written in the same loop.

Link word
~~~~~~~~~

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
31:30    ``state``   0 free, 1 in an interval chain, 2 in a release run, 3 queued for
                     reclaim.
29:20    ``owner``   Session that owns the chunk.
19:10    ``tail``    Last chunk of the interval. Valid in the interval's head chunk.
9:0      ``next``    Next chunk of the chain, or of the free list for a free chunk.
=======  ==========  ================================================================

The owner and state fields are written only together with a next or tail write or a spill to a free
list. A chunk that never needed a link write keeps older values there, so these fields serve the
testbench's ownership checks and debugging, and no unit takes a decision from them.

Payload bank mapping
~~~~~~~~~~~~~~~~~~~~

A chunk holds one 64-byte aligned stream position (sequence number bits 31:6) of one interval, and two
intervals never share a chunk. A range from sequence number *a* to *b* − 1 touches
(*b* − 1)[31:6] − *a*\ [31:6] + 1 positions. For a byte with sequence number *s* held in chunk *c*, the
mapping is as follows.

=====================  ============================================================
Item                   Value
=====================  ============================================================
Word of the chunk      *s*\ [5]
Bank                   {*c*\ [1:0], *s*\ [5]}, 0 to 7
Address in the bank    *c*\ [9:2]
Macro                  ``u_ram_lo`` (word bits 127:0) when *s*\ [4] is 0, ``u_ram_hi``
                       (word bits 255:128) when it is 1
Bits in the macro      8 × *s*\ [3:0] + 7 to 8 × *s*\ [3:0]
=====================  ============================================================

The two words of a chunk always sit in an even and an odd bank, so a word pair is read or written in
one cycle.

The lane loop
-------------

A lane starts a loop on the cycle after it accepts a header or a session command, because the accepted
header is registered in the lane and that register drives the macro addresses. The clock edges of one
loop are numbered E0 to E4.

=========  ==========================================================================================
Edge       What happens
=========  ==========================================================================================
E0         The context macro and both interval macros sample the read address (row *s* / ``LANES``).
E1         The context word and the eight interval entries are registered in the lane.
E1 to E2   Cycle 1. Trim against the release point and the window, compare the kept range with the
           eight intervals, find the intervals to join, start the byte and interval limit checks.
E2         The cycle 1 results are registered.
E2 to E3   Cycle 2. Finish the limits and the chunk check, merge, decide the release, rebase the offsets
           to the new release point. The logic drives the write address, data and enable straight into
           the macro pins.
E3         The macros write the context and the list. The decision is registered, and the lane takes
           the prefetched head chunk and adds its reserve if the decision needs them.
E4         The earliest next loop of the same lane reads here, so it sees the E3 write without a bypass.
=========  ==========================================================================================

How the work is split between cycles 1 and 2 is the lane's choice, as long as cycle 2 ends at the macro
pins. Cycle 2 is the tightest path of the block, and its budget is given under Budgets. The lane's loop
logic and registers are planned in the channel beside its interval macros, as described under The macro
row.

``start_ready`` is high when at least four cycles have passed since the lane's last start, no session
command of the lane is waiting, and the resolver reports at least four free decision entries. Because
only one header is accepted a cycle over all lanes, no two lanes reach cycle 2 in the same cycle.

A decision holds the session and its policy, the release point before the decision, the segment's
sequence number, the kept range, the held list before the decision, the intervals joined and the joined
interval with its head chunk, the release length, the reserve taken and the chains to reclaim. The lane
takes at most one chunk a decision, for a new head, when the kept range starts a new interval or extends
one downwards into a position that has no chunk.

Opens and closes
~~~~~~~~~~~~~~~~

An open restarts the session with the defaults. The loop takes the old list as chains to reclaim and
counts its bytes as reclaimed, and then processes the segment against the new context, which is open,
has its release point at the segment's sequence number, holds nothing, has close pending clear, and
takes its class and policy from ``DEFAULTS``.

A close sets close pending and puts the segment's end (sequence number plus length) into the close
point of the context word. A later close replaces the close point. The session stays open and keeps
taking segments until the release point reaches or passes the close point. The loop in which that
happens clears ``open`` and hands every interval still held to the reclaim queue, and its bytes are
counted as reclaimed. A segment for a closed session is discarded and counted, and its words are still
consumed by the resolver.

The chunk reserve
~~~~~~~~~~~~~~~~~

The reserve keeps chunks back for in-order bytes, so that held data can always drain.

- The ``RESERVE`` register cannot be set below 33, because the largest in-order segment (2,048 bytes
  starting off a 64-byte boundary) touches 33 positions.
- An out-of-order segment is refused when its reservation, one chunk for each position that its kept
  range touches, would take ``avail_chunks`` (the free count less the chunks already reserved) below the
  reserve. An accepted one adds its reservation, and the resolver returns the part it did not use when
  it finishes the decision.
- An in-order segment is never refused. It takes no reservation, and the resolver waits for chunks when
  none are free.

Out-of-order segments therefore never take the free count below the reserve, which is at least 33, and a
waiting in-order segment is always served as release runs free their chunks.

Short segments
~~~~~~~~~~~~~~

A short segment's own header has already made its decision, with its whole kept range committed. As
soon as the ingress knows the segment is short, it puts an error-close header (``error_close`` set, no
words) for the session into the header queue, ahead of any later header. The lane runs an ordinary loop
for it that closes the session and reclaims the whole list, counting the held bytes of the context as
reclaimed.

The short segment's words end early, and the resolver writes only the bytes that arrived. If the
segment was in order, its release run ends after the last kept byte that was written, and the release
unit frees the remaining chunks of the run's chain without sending them.

Session commands
~~~~~~~~~~~~~~~~

A pending command from the control unit takes its lane's next loop ahead of any waiting header, so it
waits at most one loop plus the crossing. Set class and policy reads the context at E0 and writes the
changed word at E3. Read context reads it at E0 and returns the word at E1. The lane pulses ``cmd_done``
after the command has taken effect, and the AXI4-Lite write response is sent only after that.

Resolver
--------

The resolver keeps a FIFO of eight decisions. The lanes can have at most four decisions on the way
(one start a cycle, four cycles from start to decision), so ``decision_space`` reports whether four
entries are free, and every lane's ``start_ready`` is gated with it.

For each decision that has words, the resolver takes the segment's items from the ingress. Word *k* of
a segment covers stream bytes (*seq* & ~31) + 32\ *k* to + 31. The ingress masks cover only the bytes
that arrived within the length, and the resolver clears the mask bits outside the decision's kept range
[``keep_lo``, ``keep_hi``) before it writes, so that trimmed bytes never reach a bank. A refused or
discarded decision consumes its items and writes nothing, and it leaves the queue in the cycle that takes its
last item unless it has chunks to free.

The write pipeline is two cycles deep and can write two words a cycle, one to an even bank and one to
an odd bank. A word that already holds bytes and takes new ones is read, merged under the byte mask and
written back, because the macros have no byte write. Under an overlap the held bytes are read and
compared with the new ones, and each differing byte counts one conflict. The first policy keeps the held
byte and the last policy writes the new one. When a segment joins two intervals whose chunks meet in one
64-byte position, the resolver copies the later interval's bytes into the earlier interval's chunk and
frees the later chunk. Gap positions take new chunks from the chunk manager, and an append reads the
interval's tail from the link table.

A joining decision loads its interval bounds together with the decision and spends one sizing cycle placing
its kept range against the first joined interval. A gap fill, whose kept range starts before that interval,
runs from the next cycle, and the other joins read their first chunk first. A shared word is merged in the
cycle in which its last held read returns, so it stalls the run for about four cycles. The odd word after the
last kept slot is merged only when two intervals meet in that position, because with one interval there the
merge would write nothing. A new interval writes its head link, with its tail and second chunk, during its
last position. A decision finishes in its last slot cycle unless it still needs a transition link, a head
write or a free, and only then does it take the finish steps. It enters them at the first step with work,
moves from each step straight to the next one with work, and leaves in the step that completes the last of
them. The stall cycles by cause are kept in the runs
records.

A segment that begins inside a held interval needs the chunk of its first position. The walker starts at
the tail chunk when the target lies in the tail's position, which is the usual retransmission, and
otherwise follows the chain from the head. A walk must not start before every older decision of the same
session has finished its link and tail updates, because an append that is still pending can move the
tail. The resolver meets this by starting a walk only when its decision reaches the head of the decision
queue, after every older decision has finished, and not at decision time as first planned. A walk
therefore stalls the resolver for its whole length, about three to four cycles a link, and a
retransmission into the tail position costs about 15 cycles. These costs were measured in the data
path's unit test and are figures of the RTL, not limits.

When a decision releases bytes, the resolver passes a release descriptor (session, start sequence
number, length, head chunk, position count, and the chunk numbers of a one- or two-chunk run) to the
release unit, and publishes its write progress for the run at the head of the release queue.

Chunks and release
------------------

The chunk manager keeps one free list per link bank, threaded through the next fields of the free
chunks. Each bank has a queue of ready chunk numbers in flip-flops in front of its list. Allocations
rotate over the banks, and a freed chunk goes back into its own bank's queue. The threaded list is read
only when a queue runs dry and written only when it overflows. Frees from an open, a close or an error
close, and the later chunk of a junction, go to a reclaim queue that is served in idle link cycles.
After a core reset the chunk manager threads the four lists in 256 cycles and raises ``init_done``.

The release unit serves the descriptors in order. For a run of one or two chunks it uses the chunk
numbers in the descriptor, and for a longer run it follows the chain from the head, one link read a
chunk. It reads the two words of a chunk in one cycle, rotates the run back to byte 0, sends it on
egress with ``egr_tkeep``, ``egr_session``, ``egr_seq`` and ``egr_tlast``, and frees every chunk it has
passed. A run whose segment is still arriving is sent cut-through, and a word is read only after the
resolver has written it. The egress outputs come from port registers behind a four-entry queue, which takes
every beat that leaves the rotation. ``egr_tready`` only loads the port registers and moves the queue's read
pointer, and the release unit sends no more beats into the pipeline than the queue can still take.

Each payload bank is single-ported. The bank arbiter in ``tre_payload`` serves resolver writes, overlap
reads and release reads, and their order changes only the timing, never the bytes sent.

Control and resets
------------------

``tre_csr`` has the AXI4-Lite slave in the ``axil_clk`` domain and the register file, counters and
command logic in the ``clk`` domain. The two clocks are synchronous, so the crossing is a request and
response handshake on timed paths, without synchronizers. The register file holds the limit classes, the
defaults for an open, the reserve, the status and the counters. The byte counters are 64 bits wide and
the high word is latched when the low word is read. A write to ``CMD`` starts a session command, and its
write response comes after the command has taken effect in its lane. The read data is registered beside
the counters (``read_result``), and the response register (``response_data``) takes it a cycle later, so
that the response and the port registers can sit at the west pins. Every access is therefore acknowledged
to the ``axil_clk`` side one core cycle after the cycle that serves it.

The top registers ``rst_n`` at its port, and each unit (the ingress, each lane, the resolver, the chunk
manager, the payload banks, the release unit and the control unit) loads its own ``core_rst`` (active
high, synchronous) from that register. The top keeps one more copy for the lane order and the ready
flag. A single register had fanned out over the whole block, and its tree missed setup into the control
unit's context capture. Every copy is a register named ``core_rst`` in its unit, so that a placement
script can find it by name. ``axil_rst`` is made by two registers in the ``axil_clk`` domain. Every
flip-flop resets synchronously, because ASAP7 has no scan flop with an asynchronous reset. A synchronous reset reaches a register only
through an open clock gate, so the enable of each ``tre_clock_gate`` is ORed with its unit's ``core_rst``.

A core reset closes every session, frees every chunk, clears the counters and returns the registers to
their reset values. After it ends, the lanes write a closed context into every row and the chunk manager
builds the free lists, both in 256 cycles, and ``ing_tready`` stays low until then. An AXI4-Lite
transaction accepted before a core reset completes with SLVERR. An AXI4-Lite reset alone ends the
transaction in flight and keeps the configuration, and the port then holds ``axil_awready`` and
``axil_arready`` low until the core side reports the command in flight done or cancelled. The minimum
reset lengths and the exact behaviour at the ports are given in the Cancan-TRE interface, section Resets.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 5:1, long edges north and south. It was sized at RTL
freeze (``e7ae174``) from the synthesized netlist at the specification's starting utilization of 62%, with
the macros counted in, and has been fixed since then, so that the neighbours can place against it while the
netlist changes. The die at freeze was 692.82 by 142.02 um (98,394 um², 4.88:1), because only the core was
set to 5:1. The fixed outline is the largest die of exactly 5:1 on the placement grid within those
98,400 um².

The core is the die less a margin of 2.16 um (eight rows, 40 sites) on every side, so the die height is
4.32 um plus a whole number of rows of 0.27 um. A 5:1 die of height H is 5H wide, and 5H − 4.32 is always a
whole number of sites of 0.054 um for such an H, so every row count gives a die on the grid. The area limit
5H² ≤ 98,400 um² gives H ≤ 140.28 um, or at most 503 rows.

=====================  ==========================================  ====================
Figure                 Arithmetic                                  Result
=====================  ==========================================  ====================
256x128 macros         28 × 16.72 × 84.0 um²                       39,325.4 um²
256x32 macros          4 × 8.36 × 42.0 um²                         1,404.5 um²
Macro area             39,325.4 + 1,404.5                          40,729.9 um²
Cell area at freeze    synthesis at e7ae174                        18,047.9 um²
Die at freeze          core at 62% plus 2 × 2.16 um each way       692.82 × 142.02 um
Rows                   (√(98,400 / 5) − 4.32) / 0.27, down         503 rows
Core height            503 × 0.27                                  135.81 um
Die height             135.81 + 4.32                               140.13 um
Die width              5 × 140.13                                  700.65 um
Core width             700.65 − 4.32, or 12,895 sites              696.33 um
Die area               700.65 × 140.13                             98,182.1 um²
=====================  ==========================================  ====================

The settings hold the die as two constants, and the floorplan script fails when the core is not whole rows
and sites. The floorplan check holds the die to 5:1 within one site and to 98,400 um², and reports the
utilization that the current netlist gives. At ``5512b37`` (18,646.6 um² of cells) that is 62.8%.

The macro row
~~~~~~~~~~~~~

All 32 macros stand in one row along the long axis, centred in height. The row's lower edge is rounded
to a 2.16 um grid from the core edge, because both the rows and the macros' M4 pins follow that grid. The
macro pins are on M4 along one long (84 um) edge, so the macros keep orientation R0 (pins west) or MY
(pins east). The macros are paired pin edge to pin edge across a channel, and the backs of neighbouring
pairs abut. The four link macros stand as two columns of two, so the row holds 30 columns, 15 pairs and
15 channels. The two link macros of a column are set 2.16 um apart, with the gap taken downwards, and
the lower one ends below the row. The gap is there because the lowest read pin of a link macro lies 48 nm
above its lower edge, and an abutting pair would leave that pin's wire too close to the macro below. With
a 10 um margin at the west end, the channel width follows from the core width and is not a free choice.

=========================  =============================================  ===========
Figure                     Arithmetic                                     Result
=========================  =============================================  ===========
Macro row length           28 × 16.72 + 2 × 8.36 um                       484.9 um
Channel width              (696.33 − 10 − 484.9) / 15, down to whole      13.392 um
                           sites
Row bottom                 (135.81 − 84.0) / 2 = 25.91 um, to the grid    25.92 um
Rows south                 25.92 / 0.27                                   96 rows
Rows north                 (135.81 − 25.92 − 84.0) / 0.27, whole rows     95 rows
Channel area               13.392 × 84.0                                  1,125 um²
=========================  =============================================  ===========

The floorplan script computes the channel width from the core, keeps it at 10 um or more, and fails when
the row does not fit. A lane of 8,500 cells is about 1,490 um² at the estimated 0.175 um² a cell, more than its channel holds, so the lane's
registers and cycle 2 logic go in the channel and the rest of the lane in the rows above and below.

From west to east the row holds the pairs below. Positions count from the core's west edge. They hold
for the channel width above and move with it.

========  ============================================================  ==================  ===========
Pair      Macros (MY west of the channel, R0 east of it)                Channel holds       x, um
========  ============================================================  ==================  ===========
1         lane 0 ``u_ivl_ram_lo``, lane 0 ``u_ivl_ram_hi``              lane 0 loop         10 to 57
2         lane 0 ``u_ctx_ram``, lane 1 ``u_ctx_ram``                    context registers   57 to 104
3         lane 1 ``u_ivl_ram_lo``, lane 1 ``u_ivl_ram_hi``              lane 1 loop         104 to 150
4 to 7    payload banks 6, 4, 2 and 0, ``u_ram_lo`` and ``u_ram_hi``    bank registers      150 to 338
          of each
8         links 0 and 1 stacked, links 2 and 3 stacked                  link registers      338 to 368
                                                                        and ready queues
9 to 12   payload banks 1, 3, 5 and 7, ``u_ram_lo`` and ``u_ram_hi``    bank registers      368 to 555
          of each
13        lane 2 ``u_ivl_ram_lo``, lane 2 ``u_ivl_ram_hi``              lane 2 loop         555 to 602
14        lane 2 ``u_ctx_ram``, lane 3 ``u_ctx_ram``                    context registers   602 to 649
15        lane 3 ``u_ivl_ram_lo``, lane 3 ``u_ivl_ram_hi``              lane 3 loop         649 to 696
========  ============================================================  ==================  ===========

The flow does not place the lane loop's registers and cycle 2 logic, or the link registers and ready
queues, in their channels. It holds each lane's copies of the class limits and the reserve in the middle
of the lane's loop channel during global placement (see Pins and placement regions), and the registers
that it sets at macro pins are given there too. The placer places the rest.

The macro row spans y = 25.92 um to 109.92 um from the core's south edge, and the lower link macros reach
below it by their stack gap. The even banks, which hold word 0 of every chunk, stand west of the link
macros and the odd banks, which hold word 1, east of them, each side with chunk[1:0] rising outwards.
Each half of the row then carries one write word and one release read word instead of two. The read
words are merged bank by bank from the ends of the row toward the output registers in its middle
(``tre_payload``), so that each requester's word runs along each half once. The decisions of lanes 0 and
1 are merged at the west end and those of lanes 2 and 3 at the east end, so one decision bus crosses from
each end to the resolver. Both merges are kept as written through synthesis.

Pins and placement regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ==========================================================  ======  ====================
Edge        Ports                                                       Pins    Span
==========  ==========================================================  ======  ====================
North       ``ing_*``                                                   316     above the payload
                                                                                banks, x 149 to 549
South       ``egr_*``                                                   333     below the payload
                                                                                banks, x 149 to 549
West        ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, the 106   143     whole edge
            ``axil_*`` ports, ``scan_en``, ``scan_in``, ``scan_out``
==========  ==========================================================  ======  ====================

The north and south pins are placed on M5 and M7 at about 1.2 um pitch, spread over the payload banks,
and the west pins on M4 and M6 at about 0.9 um pitch. The flow does not yet set the pitch or the spread.
The pin placer chooses the order and spacing within each span, and the ingress and egress buses gather
at the east end of their spans.

Each lane copies the class limits and the reserve from the control unit into registers of its own
(``cfg_*``, 201 a lane). They arrive through a stage of plain registers (``class_stage``,
``reserve_stage``, ``default_class_stage`` and ``default_policy_stage``, 126 a lane), which the flow leaves
free, so that the wire from the west end ends at a register and the arithmetic of the copies stays in
the lane. During global placement these copies stand in a region 30 um high in the middle of
the lane's loop channel, between its two interval macros, and the region is dropped before repair. Left
free, the copies of lanes 2 and 3 were drawn to the control unit at the west end, and part of those lanes'
loop logic followed them across the block. A region for the whole lane was tried as well. It kept each
loop beside its macros but crowded the other units into the middle of the row, and the global route
overflow tripled.

The ingress, the dispatch and the resolver's write pipeline use the north rows, and the release unit uses
the south rows. The control unit sits in the north and south rows at the west end, next to its pins. The
flow does not yet set these placement regions, so the placer alone decides where the units go.

Each payload bank's write, held, address and enable registers, and each lane's first-stage interval and
context registers, are set in the macro's channel at the height of the pin they serve before global
placement, so that only the shared words cross the row. The kept read merge stages of each bank are set
in its channel beside the read pins that feed them in the same way. Soft blockages keep the channel mouths
free of unrelated logic.

The 256-bit buses run east and west on M4 and M6 in the rows, and on M6 over the macros, which block only
M1 to M4. The flow gives them no layer of their own, and the router takes any signal layer for them. A
smaller global route reserve on M4 and M6 than on the other layers, which would steer the long east and
west wires onto them, cleared the overflow after repair but left setup after the repair ECO 14 to 81 ps
worse than the flat reserve of 15%, so the flat reserve stays (Wire estimate and overflow).

Clocks and scan
---------------

=============  ===========  =========  ================================================================
Clock          Period       Mode       Source
=============  ===========  =========  ================================================================
``clk``        869 ps       func       Core clock, west pin.
``axil_clk``   1,738 ps     func       ``clk`` divided by two outside the block, rising on every second
                                       ``clk`` rising edge.
both ports     10 ns        shift      The 100 MHz scan clock.
=============  ===========  =========  ================================================================

The ``clk`` tree runs as a trunk on M6 and M7 from the west pin to the middle of the row (x ≈ 349 um) and
is balanced from there, so that the port registers along both long edges are clocked within 30 ps of
the mean. The flow does not steer the trunk to the middle of the row, because the tree that the tree builder
makes already meets that rule: the clock tree check measured the port registers of each long edge within
11.2 ps of their mean at SS and 16.1 ps at FF on the repaired database of ``dd1021b``, whose tree is built under
a skew bound of 120 ps so that it stays shallow (runs record Clock tree depth and skew). For both clocks the flow
keeps the builder's trunk, the chain of single buffers from the clock pin to the first branch, on M6 and
M7. The SRAM clock pins are sinks of the same tree as the registers and are balanced with them.

After routing, the repair ECO delays the clock of each register that still misses setup, by a chain of
``BUFx3`` cells that the missing registers of one leaf net share, as far as the register's outgoing paths
keep 10 ps. At ``dd1021b`` it put 164 buffers on 55 leaf nets, most of them behind the context register's gate
and at the resolver's interval bounds, and no port register is among their loads (flow guide, section Repair
ECO).

The ``axil_clk`` tree is small, so its root is delayed by a chain of at most 80 buffers beside the pin.
Buffers are added until the gap to the ``clk`` insertion delay at the control registers, averaged over the
slow and fast corners, is 8 ps or less. The mean of both corners is matched because the short buffer
chain speeds up less than the large ``clk`` tree from the slow corner to the fast one. The clock tree
stage stops with an error when the two clocks still end more than 30 ps apart at either corner.

Since each ``axil_clk`` rising edge falls on a ``clk`` rising edge, a path between the two domains is
timed over one ``clk`` period (869 ps), and the crossing logic in ``tre_csr`` is kept to a register on
each side of a shallow handshake.

Every flip-flop is a scan flop. Chains are stitched by location after the first global placement, and a
chain holds flip-flops of one clock domain only. The chains are shared out to the clock domains by flop
count, at least one each, and the largest domain takes the remainder. The domains are taken in name
order, and the table gives the share of the current netlist. The clock gates take ``scan_en`` on their
test enable, so every gate is open during shift.

====================  ==================================================  ======================
Figure                Arithmetic                                          Result
====================  ==================================================  ======================
Chains                ``scan_in[15:0]``, ``scan_out[15:0]``               16
``axil_clk`` chains   share by flop count                                 1, chain 0
``clk`` chains        16 − 1                                              15, chains 1 to 15
``clk`` chain length  ceil(*N* / 15) for *N* ``clk`` flip-flops,          lengths differ by at
                      balanced                                            most one
Current netlist       *N* = 26,620, ceil(26,620 / 15) × 10 ns             1,775 flip-flops,
                                                                          17.75 us a load
====================  ==================================================  ======================

The real flip-flop count comes from synthesis and is kept in the runs records. The RTL ties
``scan_out`` low until the chains are stitched.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps that reach the macros' M4 supply pins, M7 straps that join
the M6 straps to M8, and an M8 and M9 mesh that carries the current. The block's supply pins are its M9
straps. The link macros are only 8.4 um wide, so they get their own M5 straps at 1.08 um pitch, tied to M4
below and M6 above. Signals use M2 to M7, and M8 and M9 carry power only.

=====  ===========  =============  ==========  ==============================================
Layer  Width (um)   Spacing (um)   Pitch (um)  Placed
=====  ===========  =============  ==========  ==============================================
M5     0.12         0.072          5.4         1.2 um from the core's west edge
M6     0.288        0.096          10.8        1.2 um from the core's south edge
M7     0.288        0.256          10.8        a pair centred on each link macro column
M8     1.6          1.0            10.8        equal margins at the south and north edges
M9     1.6          1.0            21.6        4.0 um from the core's west edge, block pins
=====  ===========  =============  ==========  ==============================================

The M7 and M8 straps are placed from the database, so that they follow the floorplan when the outline or the
macro row moves. The link macros draw the most current for their area, so each link column gets a VDD and
VSS pair of M7 over its middle. An offset places the centre line of a pair's first strap. The grid script
takes the centre of each link macro, less the core's west edge and half the distance between the pair's
centre lines, modulo the pitch, and uses the mean as the M7 offset. At a 21.6 um pitch some 16.72 um macro
of the row always had no M7 above it, whatever the offset, so the pitch is 10.8 um and the straps are half
as wide as before. The M8 pairs are set at half the M9 pitch with the same margin at both edges, so that the
first and last rows lie under a pair of each net. The figures below are those of the present outline.

=========================  ==================================================  ===========
Figure                     Arithmetic                                          Result
=========================  ==================================================  ===========
Link column centres        339.984 + 4.18 and 361.736 + 4.18                   344.164 and
                                                                               365.916 um
Half the centre spacing    (0.288 + 0.256) / 2                                 0.272 um
Residues                   (344.164 − 2.16 − 0.272) mod 10.8, and the same     6.932 and
                           for 365.916                                         7.084 um
M7 offset                  mean of the residues                                7.008 um
M8 pair                    2 × 1.6 + 1.0                                       4.2 um
M8 pairs                   ⌊(135.81 − 4.2) / 10.8⌋ + 1                         13
M8 margin                  (135.81 − 12 × 10.8 − 4.2) / 2                      1.005 um
M8 offset                  1.005 + 1.6 / 2                                     1.805 um
=========================  ==================================================  ===========

Every strap takes signal tracks from its layer. A track is counted as taken where a wire of minimum width
at minimum spacing would touch a strap, weighted by the strap's length over the core height or width. M8
and M9 take none.

=====  =============  =============  =====================
Layer  Track pitch    Tracks         Taken by the straps
=====  =============  =============  =====================
M5     0.048 um       14,507         1,083 (7.5%)
M6     0.064 um       2,122          151 (7.1%)
M7     0.064 um       10,880         734 (6.7%)
=====  =============  =============  =====================

The block is one level, so the whole static IR-drop limit of the specification is its own and nothing is
shared out with a lower level. Sign-off analyses the drop at the typical corner. The kit update ECO
upsizes about 49,000 cells in place and raises their current, so the grid is held to 2.6% on each rail
before it. The figures below are derived on paper, and the measured drop is kept in the runs records.

==============================  ====================================  ============
Figure                          Arithmetic                            Result
==============================  ====================================  ============
Supply at the typical corner    TT                                    0.7 V
Limit per rail                  3% × 0.7 V                            21.0 mV
Share of the block              one level                             21.0 mV
Target before the ECO           2.6% × 0.7 V                          18.2 mV
256x128 macro power             28 × 4 mW, when active                112 mW
256x32 macro power              4 × 1.5 mW, when active               6 mW
Macro power                     112 + 6                               118 mW
Macro current                   118 mW / 0.7 V                        169 mA
Current of one 256x128          4 mW / 0.7 V                          5.7 mA
Current of one 256x32           1.5 mW / 0.7 V                        2.1 mA
==============================  ====================================  ============

The stated power gives the 256x32 macro 0.61 mA per 100 um² of its 351 um², against 0.41 for the
256x128 on its 1,404 um². Sign-off adds the stated power to the power that the memories' Liberty gives,
about 3.2 mW for each macro of either size, which raises these figures to 1.9 and 0.74, so the links draw
the most current for their area. Every macro figure of the drop analysis is therefore an estimate. The cell
power comes from the activity of the workload run and is measured, not derived here.

Budgets
-------

The budgets below are derived on paper. Timing figures that rest on the SRAM views are estimates,
because those views are typical only. The measured figures are kept in the runs records.

Cycle 2 of the lane loop
~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 2 starts at a register and ends at the macro pins, so the macro clock-to-output is not part of
it. The register figures are those of ``DFFHQNx1_ASAP7_75t_L`` in the LVT SS library at 40 ps clock slew
and 2.88 fF load. The macro figures come from the ``fakeram_256x128`` view and take the 10% derate of a
typical-only view. The OCV derate is taken on paper as 5% of the period.

==============================  ===================================================  ==========
Item                            Source and arithmetic                                ps
==============================  ===================================================  ==========
Clock period                    ``clk``                                              869
Register clock-to-output        CLK to QN, worse of rise 75.9 and fall 75.0          76
Macro setup, estimate           50 (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``)    55
                                × 1.1
Uncertainty                     setup                                                26
OCV                             5% × 869                                             43
Logic and wire, estimate        869 − 76 − 55 − 26 − 43                              669
Sum                             76 + 669 + 55 + 26 + 43                              869
==============================  ===================================================  ==========

The 669 ps hold about 14 to 18 levels of LVT logic with the wire to the macro pins. The scan flop
``SDFHx1_ASAP7_75t_L`` that replaces the register is 77.5 ps at the same point, within 2 ps. Cycle 0
(E0 to E1) ends at a register and carries the macro clock-to-output of 218 ps × 1.1 = 240 ps, the
register setup of 11 ps, the 26 ps uncertainty and the 43 ps OCV, which leaves 549 ps for the wire from
the macro pins to the read registers.

One path of cycle 2 crosses the block twice. A lane's chunk check waits for the chunks reserved by the
lane that decided in the cycle before, which may stand at the other end of the row, about 600 um away,
and the lane's take of the head chunk then runs to the chunk manager in the middle of the row. The free
count also comes from the middle of the row. Each lane therefore keeps a copy of the free count, less the
reserve and the reservation in flight (``avail_room``), and subtracts its need from the copy in cycle 1.
Cycle 2 takes off the reservation that was in flight one cycle earlier on six bits and compares the one
in flight now (``chunk_room_after`` and ``chunk_fits`` in ``tre_pkg``). No 14-bit sum is left in cycle 2.
The copy lies within -1,087 and 2,047 chunks, so no sum wraps, and ``checks/chunk_fits_proof.sv`` proves
the check equal to the arithmetic over that range.

The copy counts every reservation, but it misses the takes, frees and returns of the three cycles before a
decision. A missed take is a chunk that data still holds, in-order data or an out-of-order head whose
share of the reservation has not returned, so the chunks held or promised for out-of-order data still
never exceed 1,024 less the reserve. ``checks/chunk_reserve_check.sv`` checks this on the chunk
manager's count and the lane's copy as the RTL forms them, in every run of six cycles from reset with any
reserve and any takes, frees and returns. It is a bounded check and not a proof, because no induction over
it closed. Left without the reservation of one cycle earlier, it fails in the sixth cycle.

In-order latency
~~~~~~~~~~~~~~~~

An in-order segment on a session with nothing held must leave within 14 cycles of its first beat when
there is no contention. The rotation at the ingress and the trim masks in the resolver add no cycle,
because the words wait in the delay line until their decision arrives.

====================================  =======  ========
Step                                  Cycles   Total
====================================  =======  ========
Ingress port register                 1        1
Lane dispatch                         1        2
Lane loop to the decision             4        6
Decision to the resolver              1        7
Resolver write into the bank          2        9
Release read and read register        2        11
Rotation back to byte 0               1        12
Egress output register                1        13
Limit                                          14
Margin                                         1
====================================  =======  ========

If placement needs one more register on this path, the release unit takes an in-order run's first words
from the resolver's bank write registers instead of reading the bank, which saves two cycles.

Link table operations
~~~~~~~~~~~~~~~~~~~~~

The hardest case for the link table is a stream of one-beat in-order segments, one a cycle over four
lanes, each touching two positions. Every segment then allocates two chunks and frees them after its
release. Allocations rotate over the four banks, and each freed chunk returns to its own bank's queue,
so pops and pushes balance in every queue and the threaded lists are not touched in the steady state.

==============================  ===========  ===============  ==================  ===================
Operation                       A segment    A cycle, all     A bank, a cycle     Served by
                                             banks
==============================  ===========  ===============  ==================  ===================
Allocation                      2            2                2 / 4 = 0.5         ready queue
Free after release              2            2                2 / 4 = 0.5         ready queue
Next write                      0            0                0                   descriptor carries
                                                                                  both chunk numbers
Walk or tail read               0            0                0                   nothing held
Refill or spill of a list       0            0                0                   link macro
Link macro accesses             0            0                0 of 1              link macro
==============================  ===========  ===============  ==================  ===================

Without the ready queues and the chunk numbers in the descriptor, the same stream needs two pops, one
link write, one walk read and two pushes a segment, which is 6 / 4 = 1.5 accesses a bank a cycle on a
single-port macro that allows one. With them, every link cycle stays free for refills, spills, walks,
tails and the reclaim queue.

Port budgets
~~~~~~~~~~~~

The external delays are the specification's. The path inside the block runs between the pin and its
port register, and the figures assume ideal clocks. The insertion delay at the port registers adds to
the input paths and takes from the output paths, and the measured paths are kept in the runs records.

==========================  ========  ========  ===========  ======  ===================  ========
Path                        Period    External  Uncertainty  OCV     Register             Inside
==========================  ========  ========  ===========  ======  ===================  ========
``ing_*`` in                869       350       26           43      setup 11             439
``ing_tready`` out          869       350       26           43      clock-to-output 76   374
``egr_tready`` in           869       350       26           43      setup 11             439
``egr_*`` out               869       350       26           43      clock-to-output 76   374
``axil_*`` in               1,738     950       26           87      setup 11             664
``axil_*`` out              1,738     950       26           87      clock-to-output 76   599
==========================  ========  ========  ===========  ======  ===================  ========

The inside figure is the period less the other columns, for example 869 − 350 − 26 − 43 − 11 = 439 ps.

SLVT cells
~~~~~~~~~~

==============================  ===================================  ================
Figure                          Arithmetic                           Result
==============================  ===================================  ================
Limit of the specification      32% of cells                         32%
At the cell estimate            0.32 × 80,000                        25,600 cells
SLVT flip-flops and latches     banned by the kit update             0
==============================  ===================================  ================

Flip-flops and clock buffers are LVT, and SLVT goes on critical paths only. The measured share is kept
in the runs records.

Verification plan
-----------------

The self-checking testbench drives the ports and compares every egress beat, register read and counter
with a reference model written from the Cancan-TRE interface. It runs at full size, and each run is
selected by name.

==================  ========================================================================================
Run                 What it drives and checks
==================  ========================================================================================
``workload``        Sustained mixed traffic of in-order, out-of-order and retransmitted segments over many
                    sessions, egress always ready and no drops. It prints ``FIGURE beats_per_kcycle``, the
                    lesser of the ingress and egress beats per 1,000 cycles in the steady window, and gives
                    the activity for power.
``headers``         One-beat in-order segments on sessions in lane rotation, including starts at 16 modulo
                    32 and segments that cross a 64-byte boundary, then one-beat segments that store
                    nothing: zero-length segments, segments wholly below the release point or past the
                    window, segments refused by the byte limit and segments for closed sessions. It prints
                    ``FIGURE headers_per_kcycle`` for the slowest phase, fails when a phase takes fewer than
                    950 headers per 1,000 cycles, and checks that the free count returns to 1,024. It then
                    measures steady streams of other traffic on 64 sessions in lane rotation with the egress
                    always ready: repeats of held bytes, fills that release held pieces, held pieces as new
                    intervals and appended to one, pairs sent later piece first, groups of three segments
                    partly or wholly shuffled, runs of 2,048 held bytes, and in-order segments of one beat,
                    of ten beats, and of 1 to 1,460 bytes at random offsets. It prints one
                    ``FIGURE rate_<kind>`` per kind, in ingress beats per 1,000 cycles except
                    ``rate_long_runs`` in egress beats, and fails when the one-beat in-order segments take
                    fewer than 950 beats per 1,000 cycles. The streams open their sessions on 64-byte
                    boundaries, or at random sequence numbers with ``+session_offset=random``. With
                    ``+all_rates`` it also measures held pieces that lie inside one chunk, that cross a
                    chunk boundary or that sit at 100-byte steps, in-order segments of 16 to 32 bytes that
                    cross a word boundary, and fills that fill one chunk with their piece or cross a chunk
                    boundary with it.
``latency``         In-order segments on sessions with nothing held, without contention. It prints
                    ``FIGURE inorder_latency_cycles``, the worst case over the run.
``overlap``         Overlaps and retransmissions under both policies with conflict counts, back-to-back
                    segments of one session four cycles apart, junctions in one position, deep walks, and an
                    append waiting behind a long walk followed by a retransmission into the tail position.
                    On lane 0, segments whose last byte lands one past or on each of the last four bytes of
                    the fifth held interval, over every alignment modulo 4 of it and of the release point.
``limits``          Window, byte and interval limits of each class, refusals and their counts, ``RESERVE``
                    clamping, and the reserve case of 65 free chunks, an out-of-order segment of 33
                    positions and then an in-order segment of 33. On every lane and in each class, with
                    windows below 2,048 bytes, an out-of-order segment cut at the window end is refused
                    with ``RESERVE`` one chunk above its edge and accepted at the edge.
``framing``         Short segments (early ``ing_tlast`` and early ``ing_hdr_valid``), beats past the length,
                    length 0, lengths above 2,048, a short in-order segment whose run joined held intervals,
                    and a short segment followed at once by a later header of the same session.
``csr``             Every register, reset values, clamping, partial strobes, unlisted addresses and the
                    64-bit latch, and session commands under saturated traffic on one lane.
``close``           A close with missing bytes below the close point, a replaced close point, a release and
                    a close in one segment, an open of an open session, and segments for closed sessions.
``reset``           Each reset alone and both together at their minimum lengths in mid-traffic, a core reset
                    in each beat of a segment, resets in each cycle of a transfer between the clocks, and an
                    access in the first cycle after each reset ends.
``reset_random``    The same resets from a random start state of every flip-flop, including the gated
                    registers.
``random``          Constrained random traffic of all kinds with random egress backpressure and random
                    commands.
==================  ========================================================================================

The specification's goals for these figures are at least 950 beats and 950 headers per 1,000 cycles at
four lanes, and at most 14 cycles of in-order latency.

The ordering, replay and overlap rules of the byte stream are the block's main job, so they are
model-checked in Murphi before the lane, resolver, chunk manager and release RTL is written. The message
model covers segments, decisions, release descriptors and frees. The pipeline model covers the lane
loop, the resolver, the walker, the chunk queues and the release cycle by cycle, with only the stalls and
bypasses stated in this plan. Both run at the smallest size at which requests collide and check chunk
ownership, released data, order and deadlock. They are described in the document Verification models,
and each counterexample becomes a testbench case.

A scan shift simulation runs through every chain, and a short four-state simulation checks that no
control output is unknown after reset.

Four mutants of sign-off's mutant check change nothing that the ports can show, and a proof beside the
testbench shows this for each (``make check-proof``). The numbers below are those of the draw on the RTL of
``c1e9770``, which gave 27 of 30 mutants caught. The resolver sets its wait for the finish's link read only in
the read step of the finish, so clearing the wait in the other steps (mutant 99) changes nothing. The amount of
the sent byte count is zero whenever the gate of its low word is shut, once the core reset has lasted its
minimum length, so that gate held open (mutant 11) adds nothing. Only a core reset of one cycle would let it
add a stale amount. That proof takes the release unit's clearing of its sent byte count in reset as given.
No held interval lies both below and above the kept range of an out-of-order segment, so the interval limit
term for an early count one below the limit (mutant 101) never finds the limit. That proof takes the
registers of lane cycle 1 as stage 0 loads them and assumes that each held interval starts at or before its
last byte, which no proof covers. The top's copy of the core reset held low (mutant 8) gives the units the
same ready flag and lane order whenever they can read them, which a side-by-side proof of the top and its
mutated copy shows at the units' inputs rather than at the ports. It takes as given that the chunk manager and the lanes clear their ready and stage 2
flags in reset. Each proof has a variant that must fail (``make check-proof-bad``).

Two mutants survive without a proof. Mutant 95 holds the term ``!head_left[0]`` of the chunk manager's
prefetch choice at 0. After every build of the free lists both prefetch pairs are empty with chunks ready, and
the lanes then take chunk 1 and the resolver chunk 0 instead of the reverse. That changes the unit's outputs,
so no proof of the unit applies, and no run of the testbench shows a difference at the ports. Mutant 9 holds
the write enable of payload bank 7's high macro at 1, which can change only a word read twice with no write
between. ``make rereads`` counts such reads in every run and found none in 190,969.

Kit update ECO plan
-------------------

The ECO starts from the frozen routed database. The frozen RTL and scripts stay as they are, so that the
build can rebuild the frozen database, and any RTL or test change needed by the ECO is a patch that the
build applies to a copy.

A script derives the updated views from the installed kit at build time. The banned list holds every
SLVT flip-flop and latch and the lowest drive strength of every combinational function that the kit
offers in more than one strength. The layer RC and the extraction rules are scaled by 1.08 on M1 to M4
and by 1.05 on M5 to M7.

The ECO swaps each banned instance for the nearest allowed cell of the same function, legalizes the
placement, repairs timing at the new capacitance, reroutes the touched nets and extracts again. It is
accepted with no banned instance, every target of the specification met at the new capacitance, and
equivalence to the frozen RTL. It has its own sign-off configuration with the same limits and a table
of the frozen design.

The frozen design must leave room for this, with the rows below 70% local density so that a stronger cell
can be placed next to the one it replaces. ``make density`` measures it in 10 um lengths of each row on the
repaired routed design, with the width that the swaps add. On ``5512b37`` the mean is 50.9%, but 4,922 of
19,104 lengths are over 70%, so the rule is not met and the check fails (Wire estimate and overflow). The
placement density target of 0.55 does not bound the local density after repair. The
frozen design uses no SLVT flip-flop or latch, so those bans find nothing. The setup margin that the
update needs is measured by a trial of the update on the placed design, and the result is kept in the
runs records.

Decisions after the review
--------------------------

The decisions below were taken after the design review of this plan. They are described in the
sections named, and they were reviewed against the same cases as the rest of the plan (see Design
review).

.. list-table::
   :header-rows: 1

   * - Decision
     - Section
   * - The ingress rotates each segment into aligned 32-byte words with byte masks, and the resolver
       applies the trim from the decision's kept range. Headers leave the ingress queue in arrival
       order as their lane can start a loop.
     - The design, Resolver
   * - An open restarts the session with the defaults. A close sets close pending and the close point,
       and the session closes when the release point reaches the close point.
     - Opens and closes
   * - The reserve is at least 33 chunks, out-of-order segments are refused when their reservation would
       take the free count below it, and in-order segments are never refused but wait for chunks.
     - The chunk reserve
   * - A short segment gets an error-close loop queued ahead of any later header, and its truncated run
       frees the rest of its chain without sending it.
     - Short segments
   * - A chain walk waits until every older decision of the same session has finished its link and tail
       updates.
     - Resolver
   * - A session command's write response comes after the command has taken effect in its lane.
     - Session commands, Control and resets
