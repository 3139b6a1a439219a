Design review
=============

The Cancan-TRE plan was checked by working concrete cases through it step by step. The table keeps each
fault that a case showed, with the case, its severity, the fix or the reason for none, and the test or
run that covers it. Cases R1 to R10 are the findings of the design review, and cases C1 to C4 were found
afterwards by reading the plan. Cases F1 to F5 are the findings of the review of the regrouped payload
banks and the kept merges, which changed the floorplan and the read select. Cases W1 to W9 were worked in the
review of the resolver's changed set-up, merge and finish, the five changes from ``d5fc745`` to ``4f47118``,
and W1 to W7 showed no fault. Case W10 was worked for the finish steps of ``8af942d``, which skip every step
without work. The runs are those of the testbench in the Cancan-TRE plan, section
Verification plan.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. Egress aligned to the stream needs more beats than ingress
     - One-beat in-order segments at sequence number 16 modulo 32, one header a cycle over four lanes.
       Each segment leaves in two egress beats, which holds ingress to about 500 beats per 1,000
       cycles, or 667 with 20-byte segments.
     - high
     - Each release run is packed from byte 0 and ``egr_seq`` carries the sequence number of byte 0.
       The release reads the even and odd word of a chunk in one cycle. The in-order latency was
       recounted at 13 of 14 cycles.
     - headers run with unaligned one-beat segments, workload run taking the lesser of the ingress and
       egress rates
   * - R2. The loop's write and the next loop's read meet on one edge
     - Two segments on one lane four cycles apart, with the cycle 2 result registered and written at
       E4, which is the edge on which the next loop reads.
     - high
     - Cycle 2 drives the macro write pins directly, so the macros write at E3 and the next loop reads
       at E4. Cycle 2 keeps about 670 ps.
     - overlap run with back-to-back segments of one session, pipeline model, placed timing of the
       lane write path (still missed at placement, listed as pending)
   * - R3. The link table needs six accesses a cycle on four macros
     - One-beat in-order segments covering two chunks, one a cycle. Each takes two pops, one link
       write, one walk read and two pushes.
     - high
     - Freed chunk numbers go back to per-bank queues in flip-flops, the threaded lists are touched only
       when a queue runs dry or overflows, and a descriptor carries the chunk numbers of a one- or
       two-chunk run. The accesses per bank are counted in the Cancan-TRE plan, section Budgets.
     - headers run, pipeline model
   * - R4. A core reset in mid-segment breaks framing and can deadlock the release
     - A core reset after beat 10 of a 64-beat segment. Beat 11 is taken as a first beat, and the
       cut-through release waits for words that never come.
     - high
     - ``ing_hdr_valid`` marks first beats, the ingress discards beats after a reset until one of them,
       and the beat count is checked against the length at ``ing_tlast``. A short segment ends its run,
       closes its session and counts an error.
     - reset run with a core reset in each beat of a segment, framing run
   * - R5. A session command can wait indefinitely
     - Two sessions on lane 0 sending back-to-back four-beat segments take every loop of lane 0, so a
       command for a session of lane 0 never gets its response.
     - high
     - A pending command takes its lane's next loop ahead of any header, which bounds its wait at one
       loop plus the crossing.
     - csr run with commands under saturated traffic on one lane
   * - R6. A reset of one domain loses or repeats the AXI4-Lite transaction in the crossing
     - A counter read accepted just before a core reset never gets ``axil_rvalid``. A command waiting in
       a lane while ``axil_rst_n`` pulses answers the next access.
     - medium
     - A transaction accepted before a core reset completes with SLVERR. After an AXI4-Lite reset the
       port keeps ``axil_awready`` and ``axil_arready`` low until the core side reports the command done
       or cancelled.
     - reset run with resets in each cycle of a transfer between the clocks and an access in the first
       cycle after each reset
   * - R7. A synchronous reset misses registers behind a closed clock gate
     - A gated counter at 17 with its enable low keeps 17 through a core reset, and gated control
       registers stay unknown from a random start.
     - medium
     - ``tre_clock_gate`` opens while the registered core reset is asserted.
     - reset_random run, four-state simulation after reset
   * - R8. A segment starting deep in a held interval stalls the resolver for the walk
     - A 32-byte retransmission at offset 1,984 of an interval from 64 to 2,047 needs 30 link reads.
       With one such segment among every five 1,460-byte segments, ingress falls to about 906 beats per
       1,000 cycles.
     - medium
     - Fixed in part. The walk starts at decision time on its own link slot, and a target in the tail
       chunk is reached from the tail in one read. A deeper walk still stalls the resolver by one cycle
       for each link, and the plan states this cost.
     - overlap run under both policies, workload run with retransmissions
   * - R9. The macro row does not fit at every channel width the plan allowed
     - 485 um of macros and 15 channels take 650 um at 11 um and 665 um at 12 um, against a core of
       about 652 to 665 um.
     - medium
     - The channel width follows from the core width and is at least 10 um, the control logic moves
       into the rows at the west end, and the floorplan script fails when the row does not fit.
     - floorplan script, first placement
   * - R10. The locked limits miss the header and egress rates, and the cell limit is loose
     - A workload of one-beat segments passes at any header rate, and only ingress beats are measured.
       The cell limit lets up to 1.5 times 160,000 cells pass.
     - medium
     - Fixed for the rates. The workload figure is the lesser of the ingress and egress rates, and a
       goal holds the header rate at four lanes. The cell limit stays at twice the estimate, because
       synthesis settings alone move the count by half, and the count that sets ``LANES`` is tracked
       against the 80,000-cell estimate.
     - sign-off goals, trial synthesis cell count in the runs table
   * - C1. A chain walk reads a tail that is not yet linked
     - An append of a session waits behind a long walk. A later retransmission of the same session into
       the tail position starts its walk from the old tail and writes into the wrong chunk.
     - high
     - A walk waits until every older decision of the session has finished its link and tail updates.
     - pipeline model, overlap run
   * - C2. The chunk reserve can be overrun
     - With 65 chunks free, an out-of-order segment touching 33 positions is accepted, and an in-order
       segment touching 33 positions can then never find its chunks.
     - high
     - An out-of-order segment is refused when its reservation would take the free count below the
       reserve, the reserve cannot be set below 33, and an in-order segment waits for chunks.
     - limits run, message model
   * - C3. A close that overtakes missing bytes has no defined effect
     - A close arrives while bytes below its end are still missing, and the end of the stream can be
       discarded.
     - medium
     - The context keeps close pending and the close point, and the session closes when the release
       point reaches the close point.
     - close run
   * - C4. A short segment's error close arrives late and leaks chunks
     - The error close of a short segment reaches the lane after a later header of the same session,
       and the truncated run leaves its remaining chunks unfreed.
     - high
     - The ingress queues an error-close loop ahead of any later header, and the truncated run frees
       the rest of its chain without sending it.
     - framing run
   * - M1. A cut-through release reads a held byte before its own segment overwrites it
     - Under the last policy, an in-order segment overlaps a held interval that the run joins. The release
       reads the held word before the resolver has merged the new bytes into it, and the old bytes go out.
     - high
     - A run reads a word of its own segment only after the resolver has written it, and held words past
       the segment only after the resolver has finished the decision.
     - pipeline model, overlap run
   * - M2. The release frees a chunk that the resolver still uses
     - The release frees the chunk that the resolver is writing and whose next link it has yet to read, so
       the chunk can be allocated again while it is in use.
     - high
     - The release moves to the next chunk only once its link is written, and frees a chunk only after
       the resolver has left it.
     - pipeline model, random runs
   * - F1. The kept read stages do not stay beside their banks
     - In the placed design, the drivers of bank 7's release stage sit at a median x of 454 um against its
       channel at 522 to 535 um, and those of bank 6 at 230 um against 168 to 181 um, mostly at the south
       channel mouths, where the remaining global route peaks lie. A kept net holds the logic, not its place.
     - medium
     - The stages are set by script in their channels at the height of their read pins before global
       placement, as the bank registers are.
     - Banks by word parity and kept merges (first global route without crowding)
   * - F2. The pins are not spread as the plan says
     - After pin placement, 245 of the 316 north pins lie between x = 500 and 550 um, and ``ing_tdata``
       within the last 26 um of the span, against about 1.2 um pitch over the payload banks. The ingress
       logic follows them east, and the pin order that the neighbours place against follows the placer.
     - medium
     - Open. Seven scripted pin orders were tried, and every one that reached global routing lost 130 to
       270 ns of total negative slack, because two loosely connected queues then drift to an end of the
       row. A pin order by script needs a placement region for those queues first.
     - Scripted pin order trials; floorplan check, once it measures the spread
   * - F3. The decision merge and the floorplan hold only at four lanes
     - The merge splits the lanes at ``LANES`` / 2, and the floorplan places lanes 0 and 1 west and 2 and
       3 east by name, so it stops at any other lane count. At three lanes, lane 1 would merge at the east
       end.
     - low
     - The RTL and the floorplan are built for four lanes only, and the plan says so.
     - synthesis and floorplan at ``LANES`` = 4
   * - F4. The link macros' straps leave two rail pieces without a via up
     - With the link grid, two 16 um pieces of the VDD rail at y = 113.12 um above the link columns have no
       via up to M5 within them, and the link macros get 3.9 times the M4 to M5 vias, not five times.
     - low
     - The rail pieces are joined along their row to the rest of the rail. The drop is judged by sign-off's
       grid and IR checks on the routed design.
     - sign-off grid and ir checks
   * - F5. Two or three lanes map two sessions to one lane row
     - The lane takes row *s* / ``LANES`` in 256-row macros, so at two lanes sessions 0 and 512 share row 0
       of lane 0, against the plan's 512 rows a lane.
     - high
     - The RTL builds four lanes only, which give exactly 256 rows a lane, and the plan no longer says that
       two lanes double their macros. Other lane counts were weighed by trial synthesis only.
     - testbench runs at ``LANES`` = 4, Lane count
   * - W1. A gap fill reads its shared word before the last write of the decision ahead of it
     - A one-word out-of-order segment writes its word and finishes in the same cycle, and a gap fill of the
       same session that starts in that word comes next. With one sizing cycle, the gap fill's merge read can
       be granted four cycles after that finish. The write enters the payload one cycle after the finish and
       reaches its bank at the end of the second cycle after it, or of the third when a release read parks
       it.
     - none found
     - The read reaches its bank at the end of the fifth cycle after the finish, two cycles after even a
       parked write, and the bank arbiter refuses resolver reads on a bank while a write or a drain to it is
       pending. A gap fill that starts a position below the interval reads one cycle later still.
     - overlap run (release before overlap, back-to-back segments), random runs
   * - W2. A walk or tail read follows an early head write too closely (case C1 with the early head write)
     - A new interval's head write, with its tail and second chunk, is granted in the cycle in which the
       interval finishes. A retransmission into its tail position or an append of the same session comes
       next, sizes in the following cycle and asks for the head link one cycle later.
     - none found
     - The write reaches the link macro at the end of the cycle after the finish and the read two cycles
       later, and a link bank serves its requests in grant order. Every link write of a decision is granted
       no later than its finishing cycle, and only a joining decision reads links, so case C1 stays closed
       with one cycle to spare.
     - overlap run (walk stale tail, overlap walks, joins during walks)
   * - W3. The early head write loses the resolver's link port
     - The early head write is the last request of the resolver's link port, and it can be granted in the
       cycle in which its decision finishes. It is asked in ``ST_RUN`` at the last position of a decision
       without joins, while refills, spills, the reclaim walker and the release walk use the same banks.
     - none found
     - No other resolver request can be active there, because the first and walk reads and the finish steps
       have states of their own, a resolution needs a later position and the absorbed link states need joined
       intervals. The chunk manager grants the resolver ahead of its own requests and refuses it only in the
       release walk's slot. A refused write keeps ``head_write_needed`` set, and ``FIN_HEAD`` then writes
       the same word. A write granted in the finishing cycle clears ``head_write_needed`` on the edge that
       loads the next decision, and the load wins.
     - overlap, limits and random runs
   * - W4. A merge done with its last read loses junction bytes or miscounts conflicts
     - A segment joins two intervals whose chunks meet in one word, under the first and the last policy.
       The first held read is captured in ``old_data``, and the merge is done in the cycle in which the
       second read returns, from ``old_view``, which lays the returned bytes of ``merge_taken`` over
       ``old_data``.
     - none found
     - The merged word, the differing bytes and ``merge_write`` are formed from the same bytes as in the
       separate write step before the change. When the slot cannot be written in the cycle of the return,
       the merge waits in ``MG_WRITE`` on the captured register.
     - overlap run (join sweep, indexed joins, both policies), limits run, ``CONFLICT_BYTES`` at every
       random checkpoint
   * - W5. A join that finishes in its last slot leaves work undone
     - A join finishes in its last slot cycle when its kept range ends inside the last joined interval and the
       next position continues that chain, when its segment is short, and when its end or descriptor
       handshake is held low in the cycle of its last merge.
     - none found
     - The chunk of the last position belongs to the interval that continues, so its next link exists and
       the release walk starts on it. A short segment cannot finish in the cycle of its last item, so its end
       length comes from the progress register. A merge held off by a handshake still writes, and the
       decision then finishes from the run, or from ``FIN_FREE`` with nothing to free. Note that the
       assertion that a run has reached its last position is made only in ``ST_FIN`` and no longer sees
       these joins.
     - overlap and close runs, random runs with egress held back
   * - W6. The skipped odd word holds bytes that must be copied
     - A kept range ends in the even slot of its last position, and one joined interval holds that position,
       reached from a gap, along the interval's own chain or through the absorbed link read.
     - none found
     - ``cur_cov`` counts joined intervals only, and in each case ``cur_chunk`` is that interval's chunk
       for the position. The absorbed read returns the second chunk of an interval that started one position
       below. The odd word therefore already lies in ``cur_chunk``, and its merge would take no new byte and,
       with one interval, write nothing. An interval that is not joined keeps its own chunk.
     - overlap run (boundary joins, fifth interval ends), limits run
   * - W7. Interval bounds loaded for every decision
     - ``ivl_lo``, ``ivl_hi``, ``first_head`` and ``last_head`` are loaded with every decision, and
       ``joined`` only under ``join_valid``. A gap fill at position 0 loads ``cur_pos`` as 63.
     - none found
     - Without joins every coverage term is zero, the lookahead stays a gap, and ``tail_here`` and
       ``last_single`` keep their load value, so ``last_head`` and the transition steps are never used. A
       joining decision reads the bounds in ``ST_SIZE``, one cycle after the load, and ``cur_pos`` wraps to
       0 there.
     - every run
   * - W8. The workload goal rests on one seed
     - The workload run of ``4f47118`` gives 950 beats per 1,000 cycles with seed 1, the seed that sign-off
       runs. Seeds 2 to 9 give 941, 950, 943, 953, 946, 946, 948 and 950, so five of the eight fall below
       the goal.
     - medium
     - Open. The goal is met by the mix of one seed, and the record of the resolver stalls gives that seed
       only. The merge stalls that remain are the next cut, with a merge read issued a slot ahead.
     - workload run, sign-off goals check
   * - W9. The paths that the changes lengthen are untimed
     - Synthesized at ``4f47118`` and at ``571c067`` and timed at SS with an ideal clock and no wires, the
       slack of the resolver's worst end falls from +108.0 to +85.5 ps. The interval bounds, now formed in the load cycle,
       fall from +173.0 to +88.6 ps, the conflict flags from +400.2 to +281.1 ps and the merge write data
       from +307.8 to +289.9 ps. These figures are estimates.
     - low
     - Open. No end misses before wires are added, but no placement has been run on this RTL.
     - CI synthesis
   * - W10. A finish step that is skipped or left early loses a link write or a free
     - The finish is entered at the first step with work and each step moves straight to the next one with
       work. The link read step is left when its read returns, a transfer link deferred to the head write is
       written as that write's next link, and a head write granted early in the cycle that enters the finish
       goes on to the frees.
     - none found
     - The conditions that choose the steps rest on the head decision, the joined intervals and the current
       position's coverage, which no finish step changes, and the entry cycle neither advances nor loads.
       The read step always has a read to make or to await (``make check-proof``, finish wait proof). No
       proof shows that a deferred transfer link always comes with a head write, and the runs of seed 1
       spend only ten finish cycles with a folded link. The step that follows a deferred transfer was ``FIN_HEAD`` before the change as
       well, so the condition is not new.
     - ``make finish-idle`` (no finish cycle without work), overlap, limits, close and random runs

The decisions listed in the Cancan-TRE plan, section Decisions after the review, were made to close cases
C1 to C4. Cases M1 and M2 were found by the pipeline model, which is described in Verification models, and
that document also says which fixes the models check.

Cases W1 to W7 were worked cycle by cycle through the RTL of ``4f47118``, and none showed a fault. That RTL
passed the random run with seeds 1 to 80, the overlap run with seeds 1 to 40, and the close, limits and
framing runs with seeds 1 to 20. A monitor bound to the resolver and the payload, kept outside the repository,
showed the condition of each case occurring in the random run with seeds 1 to 41 and the overlap and close
runs with seeds 1 to 21. In the overlap and limits runs with seeds 1 to 6 it saw a head link read two cycles
after its early head write was granted, the earliest that the change allows. In a second set of runs with it
(random seeds 1 to 30, overlap, limits and close seeds 1 to 20, workload and reset seeds 1 to 4), all 280,124
merge reads of a word written since reset returned the last write accepted for it. A directed variant of the
testbench, also kept outside, put a gap fill right behind a one-word out-of-order segment 400 times and saw
the shared word read three cycles after its write register was loaded, the earliest that the change allows,
but none of those writes was parked. The mutant check, the full sign-off and the flow were not run on this
RTL.

Case W10 was worked through the RTL of ``8af942d``. With the finish monitor of ``make finish-idle``, the random
run with seeds 1 to 40, the overlap run with seeds 1 to 20, and the limits, close and headers runs with seeds
1 to 12 spent 892,932 cycles in the finish steps and none without work. Every run passed except the headers run
with seed 6, whose phase of 32-byte segments at 16 modulo 32 gave 948 headers per 1,000 cycles against 950.
The RTL before the change gives the same 948 there, so the miss does not come from the finish steps.
