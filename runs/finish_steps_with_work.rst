Finish steps with work and the layout of ``d5a932e``
=====================================================

After ``50248b4`` the resolver still spent finish cycles with nothing to do. A decision that freed chunks
without a head link to write entered the finish at ``FIN_HEAD`` and spent one cycle there before
``FIN_FREE``. ``FIN_TRANS_WRITE`` always moved to ``FIN_HEAD``, with or without a head write, and a transfer
link deferred to the head write spent a cycle in ``FIN_TRANS_WRITE`` without a request. ``FIN_TRANS`` spent a
cycle after its read returned, or a cycle with no read at all, before choosing the next step.

Fix
---

The resolver now enters the finish at the first step with work: the link read when a write needs the last
joined interval's link, else the transfer write, else the head write, else the frees (``8af942d``). The read
step moves on in the cycle in which its read returns, a deferred transfer link is written as the head write's
next link, and the transfer write pops the decision when no head write and no free follow. A head write
granted early in the cycle that enters the finish goes on to the frees. The coverage exclusion of the
fall-through in ``FIN_TRANS``, which no longer exists, was removed from both sign-off configurations.

``make finish-idle`` builds the testbench with a monitor bound to the resolver and counts finish cycles in
which no link request, link read, free, pop, outstanding item or release handshake is seen. It runs the
workload, headers, overlap, limits, close and random runs (seeds 1 and 2) and fails on any such cycle.
``make finish-idle-bad`` makes the entry pick ``FIN_HEAD`` again for a decision without a head write and
must see idle cycles. The finish wait proof now also proves that the read step always has a read to make or
to await, so the step cannot hang. It passes by k-induction at depth 2, and the resolver of ``50248b4``
leaves it undecided, which fails the check.

.. list-table::
   :header-rows: 1

   * - Run (seed 1)
     - Idle finish cycles at ``50248b4``
     - Idle finish cycles at ``8af942d``
     - With the bad copy
   * - headers
     - 52
     - 0
     - 0
   * - overlap
     - 470
     - 0
     - 56
   * - limits
     - 43
     - 0
     - 0
   * - close
     - 6
     - 0
     - 6
   * - random, seeds 1 and 2
     - 41 and 27
     - 0 and 0
     - 20 and 28
   * - workload
     - 0
     - 0
     - 0

Every testbench run passes, and the workload stays at 950 beats per 1,000 cycles. The rates of the headers
run that change are those of pieces sent out of order in pairs (225, 360 and 884 become 228, 365 and 886 for
the sizes of 1 to 32, 33 to 64 and 600 to 1,000 bytes) and in shuffled groups (878 and 736 become 926 and
767). The other rates are unchanged. Case W10 of the design review covers the change.

Layout
------

The flow ran from synthesis on the RTL of ``8af942d``. The flow's scripts and constraints are those of
``eb1a9d2``, and the commits up to ``d5a932e`` change only the testbench, the checks, the documents and the
kit update ECO. Synthesis gave 135,052 cells, and the placement with the flow's seed (2) came out
39.9 ps better than at ``eb1a9d2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``eb1a9d2``
     - ``d5a932e``
   * - Placement, WNS / TNS
     - -44.9 ps / -3.64 ns
     - -5.0 ps / -0.015 ns
   * - Clock trees, WNS / TNS
     - -24.7 ps / -0.18 ns
     - -20.2 ps / -0.02 ns
   * - Global route, WNS / TNS / hold
     - -337.1 ps / -116.4 ns / +10.0 ps
     - -279.6 ps / -30.7 ns / +10.0 ps
   * - Overflow after repair (tracks on gcell edges)
     - 3,890 on 3,174
     - 10,566 on 8,594
   * - Detailed route, WNS / TNS / hold, violations
     - -135.8 ps / -27.4 ns / +7.0 ps, 0
     - -127.5 ps / -6.99 ns / +6.6 ps, 0
   * - Repair ECO, WNS / TNS / hold, violations
     - -101.6 ps / -18.66 ns / +9.9 ps, 0
     - -95.7 ps / -3.85 ns / +9.7 ps, 0
   * - Area after the repair ECO (um2, with macros)
     - 66,460
     - 67,242

The head-load paths no longer lead. After the repair ECO the worst ends are a lane's command-done flag into
the control unit's context register, which crosses the die through some 25 repeaters and launches 78 ps later
than it is captured:

.. code-block:: text

   -95.7 g_lane[2].u_lane.cmd_done            u_csr.context_q[66]
   -68.5 g_lane[3].u_lane.p0_seq[6]           g_lane[3].u_lane.d_seq[6]
   -63.8 u_resolver.queue_count[0]            u_resolver.ivl_hi[2][4]
   -54.9 g_lane[3].u_lane.p1_ivl[125]         u_resolver.ivl_lo[3][9]

Kit update ECO
--------------

At ``eb1a9d2`` sign-off read hold at FF 14 ps worse than the router on the ingress skid registers, whose
clock passes the skid's clock gate, and found 3 pins over the slew limit that three repair rounds had left.
The 3 pins were loads of two-pin nets whose drivers stood 38 um away, routed over 214 to 231 um. A hold
margin of 20 ps on every path was tried on that database and stopped after its first repair, which had added
17,651 cells, so the ECO now keeps its margin of 5 ps and gives only the skid registers 15 ps more hold
uncertainty. After
its repair rounds it routes the nets of any pin still over the slew limit again from a new global route, at
most twice.

On the new frozen database the ECO swapped 59,846 banned instances, moved 40,888 cells, resized 59,914 and
added 554, then took three rounds on its routed wires (513 resized, 1,379 added). Three pins were still over
the slew limit after the rounds, and one new route of their nets cleared them.

.. code-block:: text

   routed, before round 3               -118.2   -22809.5     155.1      24.4       5.6      3
   after the ECO, updated rules         -105.8   -21876.7     153.9      24.5       5.7      0

The columns are setup at SS, TNS at SS, setup at FF, hold at SS and at FF (ps) and the pins over the slew
limit. The hold figure at FF includes the skid registers' extra uncertainty. The ECO ends with no banned
instance and no router violation.

Sign-off
--------

One run of ``make signoff SIGNOFF_FLAGS=--record`` in the checkout of ``d5a932e`` signed off both databases,
ran the project's own checks on each, and wrote the recorded figures. The frozen design's sign-off (four jobs,
75 minutes) reads SIGNOFF OPEN: 27 groups pass, and setup at SS, which the pending list names, is open.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1301 s
           fail setup/func/SS: -0.11074 ns (at least 0), g_lane[2].u_lane.cmd_done$_DFF_P_/QN to
           u_csr.context_q[45]$_DFF_P_/D; 177 of 59514 endpoints miss, by 4.542 ns in all
   PASS  mutants      2 of 2 items passed, 4508 s
   SIGNOFF OPEN cancan_tre (not signed off): 27 passed; open: slack

The failing ends of sign-off's setup report at SS, grouped by their start and end registers:

.. list-table::
   :header-rows: 1

   * - Start registers
     - End registers
     - Worst (ps)
     - Ends
     - Sum (ns)
   * - ``g_lane[2].u_lane.cmd_done``
     - ``u_csr.context_q``
     - -110.7
     - 52
     - -2.49
   * - ``g_lane[*].u_lane.p1_ivl``
     - ``u_resolver.ivl_lo``
     - -67.0
     - 11
     - -0.43
   * - ``u_resolver.queue_count``
     - ``u_resolver.ivl_hi``
     - -63.1
     - 12
     - -0.19
   * - ``g_lane[3].u_lane.p0_seq``
     - ``g_lane[3].u_lane.d_seq``
     - -52.4
     - 1
     - -0.05
   * - ``u_resolver.queue_count``
     - ``u_resolver.ivl_lo``
     - -48.5
     - 28
     - -0.59
   * - 15 other groups
     - resolver and chunk manager registers
     - -48.1 to -2.7
     - 73
     - -0.79

The command-done path crosses the die. Its launch clock reaches lane 2 at 501.4 ps and its capture clock
reaches the context register, behind the context gate, at 418.9 ps. The two branches part at the third level
of the tree. Before derates the capture branch is about 32 ps shorter, and the 5% derates on some 300 ps of
unshared branch on each side make up the rest, less 21.8 ps of reconvergence credit. The project's clock check
reads both clock pins at 485 ps at SS, and the difference between its reading and the path's was not resolved.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Frozen design at ``eb1a9d2``
     - Frozen design at ``d5a932e``
   * - Setup at SS
     - -107.8 ps, 409 ends, 17.81 ns in all
     - -110.7 ps, 177 ends, 4.54 ns in all
   * - Setup at TT and FF
     - +32.6 and +89.5 ps
     - +87.3 and +161.2 ps
   * - Hold, worst corner
     - +2.6 ps at FF
     - +3.4 ps at FF (``ing_tdata[28]`` into its port register)
   * - Port registers from their mean, SS
     - 29.1 ps
     - 24.9 ps
   * - Static drop, VDD and VSS
     - 1.74% and 1.48%
     - 1.67% and 1.01%
   * - Power on the workload, TT
     - 302.6 mW
     - 305.7 mW
   * - Coverage, lines and branches
     - 99.9% and 99.9%
     - 99.9% and 99.6%
   * - Mutants, all and control
     - 27 of 30, 17 of 20 (survivors 8, 9, 11, 95, 99, 101)
     - 27 of 30, 17 of 20 (survivors 8, 9, 11, 95, 101, 110; 99 proved equivalent)
   * - DRC windows
     - 213 of 1,065
     - 213 of 1,065

Coverage no longer reaches three branches of the finish steps: the implied else of the head write in
``FIN_HEAD``, which is now entered only with a head write due, the implied else of the read step, which the
finish wait proof rules out, and the frees after a read for a folded transfer link without a head write, which
case W10 leaves without a proof. The mutant check proved mutant 99 (``last_wait`` held at 0 in the read step)
equivalent and drew mutant 110 in its place, which holds the read strobe at 0 in the load of a byte counter's
high-word latch. That latch keeps its reset value of 0 until a counter passes 2^32 bytes, so no run can show
the difference, and no test was made.

The project's own checks passed on the same build, each with its bad case failing: the six proofs, the
finish-cycle check, the scan shift through all 16 chains, the reset simulation, the SLVT share (28.54%, after
6.5% in synthesis and 24.91% at ``eb1a9d2``), the clock tree at SS and FF and the floorplan check. The local
density fails as before, with 4,809 of 18,287 lengths over 70% (mean 51.8%). ``make rereads`` finds no payload
word read twice without a write between in 189,749 reads.

The kit update ECO's sign-off (``signoff/cancan_tre_eco.toml``, four jobs, 78 minutes) ran next in the same
command. It reads SIGNOFF OPEN: 28 groups pass, and only setup at SS, which the pending list names, is open.
Hold and slew, which failed at ``eb1a9d2``, are met. The skid paths that missed hold by 4.3 ps are now the
worst hold paths at FF, at +3.5 ps.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1211 s
           fail setup/func/SS: -0.11758 ns (at least 0), g_lane[2].u_lane.cmd_done$_DFF_P_/QN to
           u_csr.context_q[31]$_DFF_P_/D; 791 of 59514 endpoints miss, by 20.07 ns in all
   PASS  electrical   13 of 13 items passed, 1202 s
   SIGNOFF OPEN cancan_tre_eco (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Kit update ECO at ``eb1a9d2``
     - Kit update ECO at ``d5a932e``
   * - Setup at SS
     - -140.1 ps, 1,445 ends, 52.51 ns in all
     - -117.6 ps, 791 ends, 20.07 ns in all
   * - Setup at TT and FF
     - +25.7 and +84.2 ps
     - +81.5 and +147.1 ps
   * - Hold, worst corner
     - -4.3 ps at FF, 10 ends
     - +3.5 ps at FF (``port_beat[229]`` into ``skid_beat[229]``)
   * - Pins over the slew limit
     - 3 at every corner
     - none (worst 0.262 ns at SS against 0.32 ns)
   * - Port registers from their mean, SS
     - 43.0 ps
     - 28.9 ps
   * - Static drop, VDD and VSS
     - 1.82% and 1.36%
     - 1.66% and 1.08%
   * - Power on the workload, TT
     - 305.4 mW
     - 308.8 mW
   * - Frozen table, equivalence, mutants
     - pass
     - pass (0 changes to ports, pins, pin order, outline and logic; 27 of 30 and 17 of 20 mutants)

Not run or not checked
----------------------

The register stage on the decision at the resolver, which would take the head-load ends out, was not made, and
nothing was changed for the command-done path into the context register, which now leads both sign-offs. The
release run was not made. The finish monitor and the seed runs of case W10 ran on the RTL only, and the rates
of other traffic were measured on seed 1 of the testbench only. Every timing figure rests on the typical-only
SRAM views, so it is an estimate.
