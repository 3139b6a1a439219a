First placements of the RTL
===========================

These runs took the full RTL through synthesis, floorplan, scan swap, placement and stitching, and decided three
settings of the flow. Timing is at the slow corner with the functional constraints (5% derates, 26 ps setup
uncertainty), ideal clocks and wires estimated from placement. Memory timing rests on the typical-only macro
views with their 10% derate, so every slack here is an estimate.

The first three rows came from one netlist: the RTL at ``6c6653e`` with four stale port connections of the top
(``ll_grant``, ``ld_grant``) removed in a build copy, because that revision did not elaborate. The last two rows
are the flow on the RTL at ``143c64c``, which elaborates unchanged, and the last is the flow as committed. Each
row keeps the changes of the rows above it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Ends below -43 ps
     - Cell area with macros (um2)
     - SLVT
   * - Full adder cells allowed
     - -381.3
     - -227.6
     - 1,616
     - 63,052
     - 16.8%
   * - Full adder cells barred in synthesis
     - -250.0
     - -163.4
     - 1,437
     - 64,327
     - 20.0%
   * - Chains stitched as snakes over row strips
     - -209.3
     - -129.9
     - 1,316
     - 63,075
     - 16.8%
   * - Repeaters on wires over 150 um
     - -167.0
     - -88.9
     - 786
     - 63,469
     - 21.3%
   * - RTL at ``143c64c``, repair aimed at the worst end
     - -355.8
     - -316.4
     - 2,418
     - 61,309
     - 14.5%
   * - RTL at ``143c64c``, repair closing every end within reach
     - -239.3
     - -134.1
     - 1,142
     - 61,899
     - 20.4%

Full adders
-----------

The worst paths of the first run were carry chains of 15 full adder cells in the lanes' compare trees
(``p1_ivl`` to ``p2_tree_sum``). Each cell's carry output drives 70 to 110 ps of slew, and synthesis had counted
on less. Synthesis now bars ``FAx1``. Its estimate went from a 165 ps miss to a 13 ps miss for 1% more area,
and the placed worst slack improved by 131 ps.

Scan chains and long wires
--------------------------

The first stitching cut each domain into slices along the row and took every second flop east and the others
back west. Flops in a slice were ordered by x alone, so each hop jumped across the slice's height, and the
functional paths from ``scan_in`` to the first scan input missed by up to 92 ps::

    350.0  350.0 ^ input external delay
    ...    896.4 ^ u_ingress.g_line[6].stored[218]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                  -91.7   slack (VIOLATED)

Each chain now runs as a snake over strips of eight rows inside its slice, and repair puts repeaters on every
wire over 150 um. The scan port paths then met, and the rest gained 83 ps.

Committed flow on the current RTL
---------------------------------

On the RTL at ``143c64c`` the netlist has 113,407 cells (24,123 flip-flops) and 16,513 um2 of cells. The core
is 679.5 by 136.1 um at 61.9%, with 15 channels of 12.26 um. Synthesis alone reports -250 ps on its own
timing, so most of the misses come from logic depth, not from the layout. Setup repair first aimed at the worst
end alone and gave up early, leaving two scan output paths 72 and 98 ps short. With the
router's setting to work on every end within reach (``tools/repair_settings.tcl``), it took 85 s more and 1% more area, and
the scan outputs met. The worst end of each unit after that:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ends below -43 ps
     - Worst (ps)
     - Worst path
     - Cells on it
   * - lanes
     - 576
     - -239.3
     - ``g_lane[2].u_lane.p2_kept_positions[5]`` to ``we_in`` of ``g_lane[3].u_lane.u_ctx_ram.u_macro``
     - 22
   * - chunk manager
     - 324
     - -235.7
     - ``u_chunk_mgr.queue_count[3][2]`` to ``head_chunk_q[2]``
     - 26
   * - resolver
     - 44
     - -197.4
     - ``u_resolver.merge_left[0]`` to ``merge_left[4]``
     - 32
   * - release
     - 119
     - -195.5
     - ``u_resolver.slot[2]`` to ``u_release.ef_high[0][1]``
     - 30
   * - payload
     - 79
     - -187.1
     - ``u_resolver.merge_left[0]`` to ``u_payload.bank_ce[7]``
     - 29

The picture shows the placement density. The ingress and resolver logic fills the north rows over the payload
banks, and the release logic the south rows.

.. image:: placement_first_rtl.png

The floorplan and scan check passed, and the placed netlist was proved equal to the RTL with scan enable held
at 0. Hold, the clock tree and routing were not run.
