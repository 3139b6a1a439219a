Setup repair on routed wires and the full sign-off
==================================================

The flow at ``c1e9770`` routed clean but missed setup at SS by 112.4 ps in the router's timing and by 105.4 ps on
234 ends in sign-off, and its repair ECO repaired slew, capacitance and hold only. The kit update ECO on that
database left 5 pins over the slew limit and missed setup by 122.6 ps on 1,190 ends. This record covers the setup
repair that the repair ECO now makes on the routed wires, the kit update ECO's repair rounds on its own routed
wires, and the full sign-off of both databases. The layout stages from placement to detailed routing are
unchanged, and a rebuild at ``eab205c`` wrote DEF files equal byte for byte to those of ``c1e9770`` from
placement to detailed routing, so the flow repeats exactly. Every timing figure rests on the typical-only SRAM
views, so it is an estimate.

Repair ECO
----------

The worst path of the sign-off at ``c1e9770`` ran from lane 3's ``p1_ivl[9]`` to the resolver's ``last_head[9]``.
About 300 ps of its 870 ps went to weak cells on long wires, which a routed design can still size::

     Cap      Slew     Delay      Time   Description
    27.99    0.1654    0.0891    0.8526 ^ remap162252/Y (AO22x2_ASAP7_75t_SL)
    14.26    0.1603    0.1278    0.9804 v rebuffer14142/Y (INVx1_ASAP7_75t_SL)
    18.35    0.1431    0.0896    1.0699 ^ remap192015/Y (INVx2_ASAP7_75t_SL)
                                 -0.1054   slack (VIOLATED)

The repair ECO now repairs setup with the scan enable held low before its hold repair. Three forms were run on
the routed database of ``c1e9770``, each followed by the hold repair and the routing of the changed nets:

.. list-table::
   :header-rows: 1

   * - Setup repair in the repair ECO
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - DRC
   * - None (``c1e9770``)
     - -112.4
     - -7.2
     - +8.7
     - 0
   * - One repair on the extracted wires, aimed at 10 ps
     - -83.3
     - -6.8
     - +8.7
     - 0
   * - Rounds that repair, route and extract again, aimed at 10 ps
     - -103.2
     - -3.0
     - +8.7
     - 0
   * - The rounds, then one repair of the worst paths (kept, ``eab205c``)
     - -82.1
     - -2.8
     - +8.7
     - 0

The single repair stopped after 15 resized cells, since the router priced further changes above their gain. The
rounds judge each change after routing and extraction, hold the ends that miss most where they stand and close
the others, so the router's count of failing ends fell from 410 to 122. The kept form does both. Its rounds
resized 323 cells (69 of them to a lower threshold voltage), added 270 buffers and swapped the pins of 70 cells
for setup, and added 146 hold buffers. The repair of the worst paths then resized 12 cells, and the last hold
repair with the scan enable free added 1,550 cells, nearly all of them hold buffers on the shift paths, as the
ECO at ``c1e9770`` did.
The cell area grew from 67,098 to 67,138 um2, and the SLVT share of the final netlist is 19.18% against the
limit of 32%.

The ends that still miss are wire-bound. The lanes at both ends of the row send their first-stage interval
registers to the resolver in the middle, which loads its interval bounds and head registers from the decision
with each new head, so the path holds the lanes' decision merge, the queue bypass and the choice of the joined
interval. The same holds for the resolver's queue pointer into the head registers, and for the lanes' byte
counts into the control unit's counter amounts at the west end. A register stage on the decision at the
resolver costs one cycle from decision to head load when the queue is empty, and the workload figure is exactly
at its goal, so that change needs the resolver's pipeline model and a review of its own and was not made.

Kit update ECO
--------------

Run on the frozen database of ``eab205c``, the first repair of the kit update ECO met slew before legalization,
but the routed wires brought 49 pins over the slew limit back and setup fell from -95.0 to -136.5 ps. The ECO now
repairs again on its routed wires, in up to three rounds while a slew miss remains. Each round places its new and
resized cells with the others locked and routes only the nets that it changed. With slew repaired to the
limit, three rounds left one buffer input at 373 ps (``load_slew401777``), since each round's buffers took new
wires round the crowded middle of the row. With slew repaired to 20% under the limit, none was left. Where the
router ends with violations, the nets of those violations are routed again from a new global route. In a trial on
a frozen database repaired by the rounds alone, the router had stalled at 75 violations on the release unit's part
bus near x = 400 to 460 um, and two such passes cleared them. In the run below the router ended without a
violation.

The summary of the kit update ECO at ``3fe55ea`` (``build/kit_eco/reports/kit_eco.rpt``)::

    Banned instances swapped: 70093
    Cells moved: 61880
    Cells resized: 70145
    Cells added: 623
    Nets rerouted: 142344
    Rounds on the routed wires: 3, 507 resized, 1053 added, 2387 nets rerouted
    Router violations: 0

.. list-table::
   :header-rows: 1

   * - State (updated rules unless noted)
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold FF (ps)
     - Slew misses
     - Banned
   * - Frozen design, kit rules
     - -81.7
     - -2.7
     - +8.8
     - 0
     - 70,093
   * - Frozen design
     - -120.6
     - -9.3
     - +10.0
     - 41
     - 70,093
   * - Banned cells swapped
     - -118.4
     - -12.3
     - +10.0
     - 30
     - 0
   * - Repaired, before legalization
     - -95.0
     - -12.0
     - +10.4
     - 0
     - 0
   * - Routed
     - -136.5
     - -31.3
     - +6.6
     - 49
     - 0
   * - After round 1
     - -118.5
     - -26.6
     - +8.1
     - 1
     - 0
   * - After round 2
     - -93.2
     - -24.2
     - +8.1
     - 1
     - 0
   * - After round 3 (final)
     - -67.3
     - -24.6
     - +8.1
     - 0
     - 0

The cell area of the ECO is 68,590 um2 (73% of the core), against 67,138 um2 for the frozen design. The worst ends
after the ECO are lane 3's segment length into the control unit's counter amounts, the control unit's context
capture into its read result, and the lanes' interval registers into the resolver's last head register, all
within 5 ps of each other.

Full sign-off
-------------

The frozen design was signed off with ``make signoff-command`` from a clean clone of ``eab205c``, and ``make
own-checks`` ran there too. The clone's build folder held the stages through the repair ECO from the build above,
whose input sums equal the clone's, so make redid none of them. The run took 87 minutes on four jobs::

    OPEN  slack        35 of 36 items passed, 2075 s
            fail setup/func/SS: -0.068664 ns (at least 0), scan_in[15] to g_lane[3].u_lane.p2_tree_sum[12]$_DFF_P_/SI;
            115 of 59516 endpoints miss, by 1.498 ns in all
    PASS  ir           2 of 2 items passed, 2180 s
    PASS  routing      6 of 6 items passed, 4792 s
    PASS  drc          3 of 3 items passed, 5069 s
    FAIL  record       18 of 20 items passed, 0 s
            fail bench_beats_per_kcycle: 950, recorded as 908 (within 18.2)
            fail wire_length_um: 3.1255e+06, recorded as 3.2121e+06 (within 6.42e+04)
    SIGNOFF FAIL cancan_tre (not signed off): 27 passed; failed: record; open: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults

Setup at SS went from -105.4 ps on 234 ends (3.97 ns in all) at ``c1e9770`` to -68.7 ps on 115 ends (1.50 ns).
The worst end is now ``scan_in[15]`` into the first flop of lane 3's chain at the east end of the row. The scan
ports stand at the south end of the west edge, and the long wire across the row leaves the scan input's budget
68.7 ps short. The router's timing of the written constraints reads it 67.0 ps short too, once its report
takes the worst of every clock group; it had read the ``axil_clk`` group alone and printed +208.5 ps. Inside the block, the resolver's queue pointer into its last head register
(-56.8 ps) and lane 0's interval register into the resolver's head queue (-56.3 ps) lead. Setup is met at TT
(+28.6 ps) and FF (+83.8 ps), hold at every corner (+8.4 ps at FF), and the drop is 1.78% on VDD. The record
check failed because ``runs/signoff.csv`` still held the figures of ``5512b37``, before the workload change and
the new outline. Two later runs on the same database renewed them with ``--record``: one of the bench and
routing checks, which renewed the two that failed, and one of the size, placement, slack, power, constraint and
exception checks, which renewed the rest and read the same setup, hold and power. No full run has been made
since, so the verdict above stands as the record of this database.

The project's own checks passed on this database except the local density (4,626 of 18,287 lengths over 70%,
mean 51.5%): the proofs and their variants, the scan chain trace and shift through all 16 chains, the reset
check, the SLVT share (19.18%) and the clock tree check at SS and FF, each bad case failing as it must.

The kit update ECO was signed off with ``signoff run signoff/cancan_tre_eco.toml --record`` from a clean clone
of ``3fe55ea`` whose build folder held the same frozen stages, after ``make kit-eco-gds`` had built the ECO there.
``make kit-eco-checks`` ran there too. The run took 83 minutes on four jobs::

    FAIL  electrical   13 of 14 items passed, 1582 s
            fail pending/slew/*: nothing fails under the pending row cancan_tre_eco:electrical:slew/*: remove the row
    FAIL  slack        35 of 37 items passed, 1591 s
            fail pending/output_setup/func/SS: nothing fails under the pending row
            cancan_tre_eco:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.069157 ns (at least 0), u_resolver.queue_count[1]$_DFF_P_/QN to
            u_resolver.ivl_hi[0][7]$_DFFE_PP_/D; 1239 of 59516 endpoints miss, by 20.26 ns in all
    PASS  frozen       5 of 5 items passed, 506 s
    PASS  ir           2 of 2 items passed, 2165 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cancan_tre_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna,
    rebuilt, levels, faults, record

The slew misses and the late ``scan_out[15]`` of ``c1e9770`` are gone, and the two groups failed only because the
pending list still named them. Those rows are removed. Setup at SS went from -122.6 ps on 1,190 ends (23.7 ns) to
-69.2 ps on 1,239 ends (20.3 ns), so the worst end gained 53 ps while a few more ends miss by less. Hold is
+7.3 ps at FF, setup meets at TT (+46.1 ps) and FF (+102.3 ps), and the drop is 1.91% on VDD and 1.39% on VSS.
The ECO's netlist holds no banned instance, its SLVT share is 19.06%, its scan chains shift, its reset check and
clock tree check pass, and it is proved equal to the RTL with the scan enable held low.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Frozen, ``c1e9770``
     - Frozen, ``eab205c``
     - ECO, ``c1e9770``
     - ECO, ``3fe55ea``
   * - Setup at SS (ps)
     - -105.4
     - -68.7
     - -122.6
     - -69.2
   * - Failing ends at SS
     - 234
     - 115
     - 1,190
     - 1,239
   * - Total negative slack at SS (ns)
     - -3.97
     - -1.50
     - -23.7
     - -20.3
   * - Hold (ps)
     - +8.4
     - +8.4
     - +2.8
     - +7.3
   * - Pins over the slew limit
     - 0
     - 0
     - 5
     - 0
   * - Drop on VDD
     - 1.78%
     - 1.78%
     - 1.92%
     - 1.91%
   * - Power on the workload, TT (mW)
     - not run
     - 306.6
     - not run
     - 310.6

The figures of ``c1e9770`` come from runs of the slack, electrical and ir groups alone (Closure flow at the fixed
outline).

Scan chains in bands, not kept
------------------------------

The scan ports stand at the south end of the west edge, and the chains were cut into slices along the row, so the
first and last flops of the east chains lie about 650 um from their ports. A trial at ``25634f6`` cut each
domain into bands across the row instead and ran each chain east along the lower half of its band and back west
along the upper half, so that every chain starts and ends near the west edge. The stages from placement on ran
again:

.. list-table::
   :header-rows: 1

   * - Stage (router's timing, SS)
     - Slices (``eab205c``)
     - Bands (trial)
   * - Placement
     - -11.8 ps, TNS -0.01 ns
     - -49.3 ps, TNS -2.2 ns
   * - Global routing
     - -172.9 ps, TNS -40.9 ns
     - -215.5 ps, TNS -18.5 ns
   * - Detailed routing
     - -119.4 ps, TNS -8.1 ns
     - -157.7 ps, TNS -33.7 ns
   * - Repair ECO
     - -82.1 ps, TNS -2.8 ns
     - -119.5 ps, TNS -3.1 ns

The scan inputs left the worst ends, but the chain nets along the bands pulled the flops out of their places in
the incremental placement after stitching, and lane 0's merged last offset into the resolver's queue became the
worst end at -119.5 ps. The change was not kept. A pipeline register at each scan input, or scan ports of the
east chains nearer their ends, would leave the placement alone, and were not tried.

Pictures
--------

``route_eab205c.png`` shows the placement density of the frozen database of ``eab205c`` and
``route_kit_eco_3fe55ea.png`` that of its kit update ECO. The swaps and the rounds leave the picture much as it
was: the rows stay fullest between the macro columns.

What was not run
----------------

The release run (``signoff run --release``) was not run on either database. The register stage for the
resolver and the scan input registers were not tried.
