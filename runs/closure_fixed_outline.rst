Closure flow at the fixed outline
=================================

This run takes together the changes made for the misses of the sign-off at ``5512b37``: the fixed 5:1
outline, the committed pin order with the two queues held at the west end (Fixed outline, pin order and queue
regions), the unit reset registers, the read result register, the lanes' configuration stage and free-count
copy (Unit resets, the read result and the lanes' free-count copy), the resolver's shorter set-up, merge and
finish (Resolver stalls on the workload), global routes priced by the extraction rules (Wire estimate and
global route overflow) and the grid with M7 and M8 at half the pitch (Static drop at the north edge and over
the link macros). The flow ran from synthesis to the GDS at four threads, eight for detailed routing and
the repair ECO, twice, with placer seeds 1 and 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seed 1
     - Seed 2
   * - Placement, WNS / TNS
     - -36.2 ps / -0.04 ns
     - -11.8 ps / -0.01 ns
   * - Clock trees, WNS / TNS, hold
     - -43.2 ps / -0.08 ns, 0.0 ps
     - 0.0 ps, +10.0 ps
   * - Global route, WNS / TNS, hold
     - -294.0 ps / -99.8 ns, -4.0 ps
     - -172.9 ps / -40.9 ns, +10.0 ps
   * - Global route overflow after repair (edges)
     - 9,930 (6,510)
     - 7,939 (6,604)
   * - Detailed route
     - -299.9 ps / -102.0 ns, hold +5.1 ps, 1,357 violations left after 11 rounds
     - -119.4 ps / -8.1 ns, hold -15.8 ps, no violation
   * - Repair ECO
     - -475.4 ps / -115.3 ns, hold +5.1 ps
     - -112.4 ps / -7.2 ns, hold +8.7 ps, no violation
   * - Cell area after the ECO
     - not recorded
     - 67,098 um² with the macros, 71% of the core

Both seeds meet the placement target of 5% of the period, and there the likeness ends. Seed 1 spent 4.5%
more area in the last step of setup repair after the clock trees for 7 ps, left a quarter more overflow,
and its detailed routing stopped with 1,357 violations after 11 rounds and 102 ns of negative slack, so the
flow now places with seed 2
(``tools/placement_seed.tcl``). The seed-2 run was made from a copy of the tree at ``c1e9770`` with
seed 2 written into the two global placements, which is what the committed seed file passes.

Paths
-----

After the repair ECO the worst ends are new. The resolver now loads a joining decision's interval bounds
with the decision (Resolver stalls on the workload), and the lanes' first-stage interval registers reach the
resolver's bound and head registers across the row::

    -112.4 g_lane[3].u_lane.p1_ivl[9]   -> u_resolver.last_head[9]
    -111.0 g_lane[0].u_lane.p1_ivl[20]  -> u_resolver.ivl_hi[0][10]
     -95.6 g_lane[2].u_lane.reclaim_bytes[5] -> u_csr.amount[7][5]
     -85.0 u_resolver.queue_rd[2]       -> u_resolver.last_head[0]
     -82.5 u_csr.context_q[21]          -> u_csr.read_result[21]
     -74.6 g_lane[3].u_lane.trim_window_valid -> u_csr.amount[3][11]
     -64.9 u_csr.g_class[2].stored[24]  -> g_lane[3].u_lane.class_stage[80]

The groups named in the sign-off at ``5512b37`` have changed: the core reset no longer appears among the
worst ends, the free count into lane 0 is gone, and the class limits now end at the lanes' configuration
stage. The lanes' byte counts into the control unit's counter amounts and the control unit's context
capture into its read result remain. The design review of the resolver change estimated from synthesis alone
that the interval bounds lose 84 ps (case W9), and after routing they are the worst path.

Kit update ECO
--------------

The kit update ECO ran on the seed-2 database with the unchanged cells free during legalization. It swapped
70,127 banned instances, moved 61,845 cells, resized 70,167, added 624 and routed 140,794 nets again, and
detailed routing ended with no violation. With every unchanged cell locked (Kit update ECO on the routed design) the same step had
left 2,033 violations. At the raised capacitance the router reads -122.5 ps (TNS -29.8 ns), hold +9.3 ps and
12 pins over the slew limit.

Sign-off subsets
----------------

The sign-off command's slack, electrical and ir checks ran on the repaired routed design of seed 2 and on its
kit update ECO, each with its own configuration::

    frozen  OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.10541 ns, g_lane[3].u_lane.p1_ivl[9] to u_resolver.last_head[9];
                 234 of 59516 endpoints miss, by 3.965 ns in all
    frozen  PASS  electrical   13 of 13 items passed
    frozen  ir    VDD 1.78% (12.4 mV), VSS 1.29% (9.0 mV); the check failed only on its stale pending row
    eco     FAIL  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.008988 ns, u_ingress.g_line[7].stored[247] to scan_out[15]
            fail setup/func/SS: -0.12259 ns, 1190 of 59516 endpoints miss, by 23.7 ns in all
    eco     OPEN  electrical   11 of 13 items passed, 5 pins over the slew limit at SS in each mode
    eco     PASS  ir           VDD 1.92% (13.5 mV), VSS 1.38% (9.7 mV)

Hold meets at every corner and mode in both (+8.4 ps and +2.8 ps at worst). The full sign-off was not run on
either database.

What is open
------------

Setup after routing misses by about 112 ps, now on the resolver's interval bounds, which need a register
stage between the lanes and the resolver or the bounds carried in the decision register. Global route
overflow after repair is 7,939 tracks. The two seeds ended 360 ps apart after the repair ECO, so the flow sits
close to the edge of routability and a result of one seed is not closure. The sign-off results of
this database are in the runs table and the README.
