Resolver finish steps and the layout of ``eb1a9d2``
====================================================

One-beat segments that store nothing went in at a third of the header rate. The resolver loaded each such
decision (refused, for a closed session, or with an empty kept range) into ``ST_DROP``, which consumed its
items and moved to ``ST_FIN`` at step ``FIN_FREE``. With nothing to free, ``FIN_FREE`` moved to ``FIN_END``,
and only ``FIN_END`` popped the decision. Each decision therefore held the head of the decision queue for
three cycles, ``decision_space`` fell and ``hdr_ready`` closed.

Fix
---

The resolver now pops a dropped decision in the cycle that takes its last item when it has no chunk to free,
and pops in ``FIN_FREE`` as soon as nothing is left to free, including the cycle in which the chunk manager
takes the last free (``50248b4``). The headers run gained five phases, each on a fresh block of 64 sessions
in lane rotation: zero-length segments at the release point, segments wholly below the release point,
segments wholly past the window, segments refused by a byte limit of 0, and segments for closed sessions. The
run fails when a phase takes fewer than 950 headers per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Headers run phase
     - Before the fix (``3ca739a``)
     - After the fix
   * - 32-byte segments at 16 and at 0 modulo 32
     - 980 and 1,000
     - 980 and 1,000
   * - Each of the five phases that store nothing
     - 333
     - 1,000
   * - Run
     - BENCH FAIL, 5 errors
     - BENCH PASS

Every other run passes with the change, and the workload stays at 950 beats per 1,000 cycles.

The same run now also measures the steady rate of other traffic on 64 sessions in lane rotation. In-order
segments of 32 bytes, of 320 bytes and of 1 to 1,460 bytes at random offsets, and one-beat pieces that each
start a new interval, go in at 1,000 beats per 1,000 cycles. The rest fall short of the specification's rate
of one header and one beat per cycle: 127 for pieces appended to one held interval, 75 to 166 for repeats of
held bytes, 248 and 319 for fills that release held pieces, 225 to 884 for pairs sent later piece first, 878
and 736 for shuffled groups, and 942 egress beats for runs of 2,048 held bytes. No RTL change was made for
them. They are listed as a miss, and the interface gives each figure in its section Throughput and latency.

Layout
------

The change reaches the head-load logic of the resolver, so the layout was run again from synthesis. First, the
flow of ``3ca739a`` was rebuilt from an empty build folder on this machine as a reference: it gave the same
figures at every stage as at ``d283e7f`` (placement -11.8 ps, repair ECO -42.2 ps and TNS -0.23 ns), so the
flow still repeats exactly.

The new RTL synthesized to 134,692 cells (135,087 before), and placement with the flow's seed (2) gave
-44.9 ps. The placed ends lie on the known paths from the lanes' decision registers into the resolver, with
up to 250 ps of repeated wire from lane 1's ``d_release_point`` into the resolver's ``b_last``. After routing,
the repair ECO left -101.6 ps on the same families:

.. code-block:: text

   -101.6 g_lane[3].u_lane.p1_ivl[213]   u_resolver.ivl_lo[6][10]
    -96.9 u_resolver.queue_count[0]      u_resolver.ivl_lo[7][9]
    -94.4 u_csr.core_rst                 u_csr.context_q[49]
    -94.1 u_resolver.queue_count[0]      u_resolver.head_next[0]
    -92.7 u_resolver.slot[6]             u_resolver.head_q[105]

The worst path from ``queue_count`` runs through the decision queue's empty flag, which selects the entry that
the head registers load, and spends about 300 ps in the buffer tree of that select. To find what the change
itself costs, the worst path from each group of start registers was timed on the repaired databases (SS, wires
extracted by the kit's rules), in the reference, in the kept run and in a trial that leaves out the pop on the
last free taken (``FIN_FREE`` then pops only once nothing is left to free, so the chunk manager's
``reclaim_ready`` no longer reaches the pop):

.. list-table::
   :header-rows: 1

   * - Start registers
     - Reference (ps)
     - Kept (ps)
     - Trial (ps)
   * - ``u_chunk_mgr.reclaim_count``
     - +168.7
     - -32.1
     - +158.2
   * - ``u_resolver.reclaim_left``
     - +36.9
     - -77.4
     - -9.2
   * - ``u_resolver.junction_free``
     - +58.5
     - -58.9
     - +12.6
   * - ``u_resolver.items_done``
     - +20.4
     - -59.2
     - -9.9
   * - ``u_resolver.state``
     - +4.0
     - -60.5
     - +18.5
   * - ``u_resolver.queue_count``
     - +8.0
     - -99.4
     - -105.6
   * - ``g_lane[*].u_lane.p1_ivl``
     - -42.2
     - -101.7
     - -115.3

The pop on the last free taken puts a path from the chunk manager's reclaim count through the pop into the
head registers' load enable, and with it the finish state's paths miss by 26 to 77 ps in the kept run. The
trial takes those paths out, but its placement lengthened the lanes' paths into the head registers and the
decision queue's select, so its repair ECO ended at -120.8 ps (TNS -39.8 ns) against -101.6 ps (TNS -18.66 ns)
in the kept run. The kept run stays, because sign-off judges the worst paths, and the pop on the last free
taken stays with it. Both runs lose most of their slack on the head-load paths, whose length depends on where
the placer puts the lanes' decision registers, the decision queue and the head registers.

A second placer seed was run on the kept netlist to measure that sensitivity. It placed at +8.3 ps but
overflowed more in global routing and ended detailed routing at -304.8 ps with violations left in the
router's report, so its repair ECO was stopped and the flow keeps seed 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reference, flow of ``3ca739a``
     - ``eb1a9d2``, seed 2 (kept)
     - ``eb1a9d2``, seed 1 (trial)
     - Trial without the pop on the last free taken
   * - Placement, WNS / TNS
     - -11.8 ps / -0.01 ns
     - -44.9 ps / -3.64 ns
     - +8.3 ps / 0
     - -25.9 ps / -0.35 ns
   * - Clock trees
     - +9.7 ps
     - -24.7 ps / -0.18 ns
     - -5.4 ps / -0.01 ns
     - -31.4 ps / -0.06 ns
   * - Global route, WNS / TNS
     - -282.5 ps / -13.7 ns
     - -337.1 ps / -116.4 ns
     - -474.2 ps / -73.9 ns
     - -288.3 ps / -84.0 ns
   * - Overflow after repair (tracks)
     - 11,688
     - 3,890
     - 5,480
     - 12,836
   * - Detailed route, WNS / TNS / hold
     - -91.0 ps / -3.3 ns / +2.2 ps
     - -135.8 ps / -27.4 ns / +7.0 ps
     - -304.8 ps / -36.6 ns / -2.8 ps
     - -159.6 ps / -42.1 ns / -1.8 ps
   * - Repair ECO, WNS / TNS / hold
     - -42.2 ps / -0.23 ns / +10.0 ps
     - -101.6 ps / -18.66 ns / +9.9 ps
     - stopped
     - -120.8 ps / -39.8 ns / +9.3 ps
   * - Area after the repair ECO (um2, with macros)
     - 67,491
     - 66,460
     - not reached
     - 66,765

Kit update ECO
--------------

On the new frozen database the kit update ECO swapped 63,158 banned instances, moved 39,118 cells, resized
63,198 and added 174, rerouted 124,323 nets, and took three repair rounds on its routed wires (453 resized,
811 added). It ends with no banned instance and no router violation, at -129.3 ps and TNS -47.35 ns with the
updated rules, hold +10.0 ps at FF, and 3 pins over their slew limit in the router's timing.

Sign-off
--------

The full sign-off of the frozen design (``signoff run --record``, four jobs, 74 minutes) ran in the checkout
of ``eb1a9d2`` on the build folder of this flow. It reads SIGNOFF OPEN: 27 groups pass, and setup at SS,
which the pending list names, is open.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1579 s
           fail setup/func/SS: -0.10778 ns (at least 0), u_resolver.slot[6]$_DFFE_PP_/QN to
           u_resolver.head_q[105]$_DFFE_PP_/D; 409 of 59516 endpoints miss, by 17.81 ns in all
   PASS  mutants      2 of 2 items passed, 4415 s
   SIGNOFF OPEN cancan_tre (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Frozen design at ``d283e7f``
     - Frozen design at ``eb1a9d2``
   * - Setup at SS
     - -32.2 ps, 5 ends, 0.091 ns in all
     - -107.8 ps, 409 ends, 17.81 ns in all
   * - Setup at TT and FF
     - +104.9 and +158.7 ps
     - +32.6 and +89.5 ps (``scan_in[15]`` into a lane's scan input)
   * - Hold, worst corner
     - +0.3 ps at FF
     - +2.6 ps at FF
   * - Port registers from their mean, SS
     - 32.3 ps
     - 29.1 ps
   * - Static drop, VDD and VSS
     - 1.90% and 1.42%
     - 1.74% and 1.48%
   * - Power on the workload, TT
     - 306.2 mW
     - 302.6 mW
   * - Coverage, lines and branches
     - 99.9% and 99.8%
     - 99.9% and 99.9%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (survivors 8, 9, 11, 95, 99, 101)
   * - DRC windows
     - 213 of 1,065
     - 213 of 1,065

The project's own checks ran on the same database: the scan shift through all 16 chains, the reset
simulation, the SLVT share (24.91%), the clock tree at SS and FF and the floorplan check pass, each with its bad
case failing. The local density fails as before, with 4,060 of 18,287 lengths over 70% (mean 50.3%), and the
density check's bad case was not run after that failure. On the kit update ECO, ``make kit-eco-checks`` passes
(no banned instance, scan, reset, SLVT 24.80%, clock tree, equivalence with the RTL), each bad case failing.

The full sign-off of the kit update ECO (``signoff run --record`` on ``signoff/cancan_tre_eco.toml``, four
jobs, 78 minutes) ran after the frozen design's, alone on the machine. It reads SIGNOFF FAIL: 26 groups pass,
and slack, electrical and clocks fail.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1329 s
           fail slew/func/SS: 3 pins over; worst load_slew527848/A 0.4105 ns (at most 0.32), ...
   FAIL  slack        33 of 36 items passed, 1339 s
           fail hold/func/FF: -0.004254 ns (at least 0), u_ingress.port_beat[10]$_DFFE_PP_/QN to
           u_ingress.skid_beat[10]$_DFF_P_/D; 10 of 59516 endpoints miss, by 0.01032 ns in all
           fail setup/func/SS: -0.14011 ns (at least 0), u_resolver.item_word[6]$_DFFE_PP_/QN to
           u_resolver.head_q[105]$_DFFE_PP_/D; 1445 of 59516 endpoints miss, by 52.51 ns in all
   FAIL  clocks       16 of 17 items passed, 3301 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row
           cancan_tre_eco:clocks:port_skew/func/SS/clk: remove the row
   SIGNOFF FAIL cancan_tre_eco (not signed off): 26 passed; failed: slack, clocks, electrical

The clocks group failed only because the port register that the earlier ECO clocked 47.5 ps from the mean
now lies within the limit (the worst is 43.0 ps at SS against 43.45 ps), so the pending row was removed. The
hold misses lie on short paths from the ingress port registers into their skid registers, which the router's
timing of the ECO meets by 10.0 ps, and the 3 slew pins are those that the router's timing also reports
after the ECO's three repair rounds. Both are listed, and the ECO's script was not changed for them in this
run.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Kit update ECO at ``d283e7f`` (checks run with ``--only``)
     - Kit update ECO at ``eb1a9d2`` (full run)
   * - Setup at SS
     - -60.7 ps, 566 ends, 6.85 ns in all
     - -140.1 ps, 1,445 ends, 52.51 ns in all
   * - Setup at TT and FF
     - +91.8 and +148.0 ps
     - +25.7 and +84.2 ps
   * - Hold, worst corner
     - +1.7 ps at FF
     - -4.3 ps at FF, 10 ends
   * - Pins over the slew limit
     - none
     - 3 at every corner
   * - Port registers from their mean, SS
     - 47.5 ps
     - 43.0 ps
   * - Static drop, VDD and VSS
     - 2.08% and 1.72%
     - 1.82% and 1.36%
   * - Power on the workload, TT
     - 309.1 mW
     - 305.4 mW
   * - Frozen table, equivalence, mutants
     - not run
     - pass (0 changes to ports, pins, pin order, outline and logic; 27 of 30 and 17 of 20 mutants)

Not run or not checked
----------------------

The change does not reach every finish step with nothing to do. A decision whose finish starts at the
head-write step (``FIN_HEAD``) without a head link to write, but with chunks to free, spends one cycle there
before ``FIN_FREE``, and ``FIN_TRANS_WRITE`` always moves to ``FIN_HEAD``, whether a head write is due or not.
No run measures the rate that these cycles cost.

The register stage on the decision at the resolver, which would take the head-load ends out, was not made,
since it changes the resolver's pipeline. The rates of other traffic were measured on seed 1 of the testbench
only. Every timing figure rests on the typical-only SRAM views, so it is an estimate.
