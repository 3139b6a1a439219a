Runs
====

Each row is a run of the flow that decided something. Its record, named in the last column, gives the paths or
report lines, the cause, the fix and the figures before and after. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 26 ps of setup uncertainty, ideal clocks and wires estimated from placement. Memory
timing rests on the typical-only SRAM views with their 10% derate, so every slack here is an estimate. At
placement, hold is at the fast corner with ideal clocks and no hold repair. Behind the clock tree, clocks are
propagated, hold is repaired at the fast corner with a 10 ps margin, and global routes give the wires. The
overflow column gives the router's own count of overflowing tracks at the end of its first global route where
the row says before repair, and otherwise the sum over the router's congestion report after repair and the
second route, which lists at most 20,000 gcell edges, so that figure is a lower bound where it says so. The
DRC column gives the detailed router's own count of violations at its end; a detailed-route row gives the
slack of the routed design, with wires extracted by the kit's rules.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, ``LANES`` = 4, 113,439 cells
     - ``143c64c``
     - synthesis
     - -250 (synthesis's own estimate)
     - not recorded
     - not run
     - not run
     - not run
     - 56,415
     - Lane count
   * - Full adder cells allowed
     - ``6c6653e``
     - placement
     - -381.3
     - -227.6
     - not run
     - not run
     - not run
     - 63,052
     - First placements of the RTL
   * - Full adder cells barred
     - ``6c6653e``
     - placement
     - -250.0
     - -163.4
     - not run
     - not run
     - not run
     - 64,327
     - First placements of the RTL
   * - Chains stitched as snakes
     - ``6c6653e``
     - placement
     - -209.3
     - -129.9
     - not run
     - not run
     - not run
     - 63,075
     - First placements of the RTL
   * - Repeaters on long wires
     - ``6c6653e``
     - placement
     - -167.0
     - -88.9
     - not run
     - not run
     - not run
     - 63,469
     - First placements of the RTL
   * - Committed flow
     - ``143c64c``
     - placement
     - -355.8
     - -316.4
     - not run
     - not run
     - not run
     - 61,309
     - First placements of the RTL
   * - Repair closes every reachable end
     - ``143c64c``
     - placement
     - -239.3
     - -134.1
     - -11.5
     - not run
     - not run
     - 61,899
     - First placements of the RTL
   * - Kit update applied, before repair
     - ``143c64c``
     - placement
     - -330.2
     - -205.8
     - not run
     - not run
     - not run
     - 62,425
     - Kit update trial on the placed design
   * - Lane compare-cycle rewrite, taken back
     - ``086900a``
     - placement
     - -236.3
     - -82.8
     - -6.0
     - not run
     - not run
     - 65,877
     - Lane compare-cycle rewrite
   * - CI placement after the lane was taken back
     - ``714b55b``
     - placement
     - -281.9
     - -159.9
     - -11.0
     - not run
     - not run
     - 62,659
     - Lane compare-cycle rewrite
   * - Clock tree, then global routing at a reserve of 0.3
     - ``714b55b``
     - global route, stopped
     - -177.1 (tree)
     - -213.4 (tree)
     - +1.2
     - 424,989
     - not run
     - not recorded
     - Placement for routability
   * - Density 0.55
     - ``714b55b``
     - global route
     - -238.4 (tree)
     - -365.7 (tree)
     - +1.5
     - 616,172
     - not run
     - not recorded
     - Placement for routability
   * - Lane registers in fences over their macros, density 0.60
     - ``714b55b``
     - global route
     - -187.4 (tree)
     - -139.7 (tree)
     - +1.1
     - 605,261
     - not run
     - not recorded
     - Placement for routability
   * - Lane and bank registers in channel fences
     - ``714b55b``
     - placement, stopped
     - -802.1
     - -408.2
     - not run
     - not run
     - not run
     - not recorded
     - Placement for routability
   * - Lane timing, global routing at a reserve of 0.15
     - ``f2e8942``
     - detailed route, stopped
     - -563.1
     - -1,056.3
     - +1.6
     - at least 102,066
     - 883,292 at the second iteration
     - not recorded
     - Clock trees and global routing
   * - Bank registers in channel fences
     - ``f2e8942``
     - global route
     - -206.0 (tree)
     - -204.3 (tree)
     - +1.9
     - 405,355 (before repair)
     - not run
     - not recorded
     - Placement for routability
   * - Data pins spread over the payload banks
     - ``f2e8942``
     - global route
     - -197.2 (tree)
     - -263.0 (tree)
     - +0.8
     - 266,397 (before repair)
     - not run
     - not recorded
     - Placement for routability
   * - Chunk manager, release and payload timing
     - ``c9ecfb0``
     - global route
     - -890.0
     - -1,943.9
     - -5.7
     - at least 85,686
     - not run
     - not recorded
     - Clock trees and global routing
   * - Synthesis reading the floorplan
     - ``c9ecfb0``
     - placement
     - -247.0
     - -70.9
     - not run
     - not run
     - not run
     - not recorded
     - Synthesis settings at placement
   * - High-effort synthesis
     - ``c9ecfb0``
     - placement
     - -240.7
     - -88.8
     - not run
     - not run
     - not run
     - not recorded
     - Synthesis settings at placement
   * - Resolver timing
     - ``2b059ec``
     - global route
     - -668.0
     - -837.7
     - -76.5
     - at least 100,117
     - not run
     - not recorded
     - Clock trees and global routing
   * - Scan chains stitched in bands that start and end by the scan pins
     - ``2b059ec``
     - placement
     - -369.3
     - -201.5
     - not run
     - not run
     - not run
     - not recorded
     - Clock trees and global routing
   * - CI run with every unit's timing work in
     - ``060d735``
     - global route
     - -758.9
     - -985.1
     - -81.7
     - at least 131,592
     - not run
     - not recorded
     - Clock trees and global routing
   * - CI run, ``axil_clk`` matched on both corners
     - ``552bba5``
     - global route
     - -598.8
     - -766.4
     - -172.9
     - at least 121,718
     - not run
     - not recorded
     - Clock trees and global routing
   * - Data pins centred over the payload row
     - ``8fa4ef9``
     - global route
     - -688.9
     - -1,615.0
     - +0.9
     - at least 161,451
     - not run
     - not recorded
     - Registers at the macro pins and the first detailed route
   * - Own held word per payload bank, bank registers at their pins
     - ``00b01eb``
     - global route
     - -705.1
     - -1,191.6
     - -4.2
     - at least 85,399
     - not run
     - not recorded
     - Registers at the macro pins and the first detailed route
   * - Bank and lane first-stage registers at their macro pins, kept
     - ``00b01eb``
     - detailed route
     - -436.5
     - -592.6
     - +4.6
     - 44,383
     - 55,485
     - 67,221
     - Registers at the macro pins and the first detailed route
   * - Kept registers, and the data pins centred over the payload row
     - ``00b01eb``
     - placement, stopped at the first global route
     - -174.6
     - -34.1
     - not run
     - 37,361 gcell edges short (before repair)
     - not run
     - not recorded
     - Registers at the macro pins and the first detailed route
   * - Read select registers at their banks
     - ``00b01eb``
     - global route
     - -1,458.5
     - -3,808.1
     - -37.0
     - at least 134,073
     - not run
     - not recorded
     - Registers at the macro pins and the first detailed route
   * - Read words registered at each bank
     - RTL trial on ``00b01eb``
     - detailed route, stopped
     - -1,068.1 (global route)
     - -2,061.5 (global route)
     - +4.8
     - not recorded
     - 162,464 after nine iterations
     - not recorded
     - Registers at the macro pins and the first detailed route
   * - Payload banks grouped by word parity, select as before
     - ``00b01eb``
     - global route
     - -763.3
     - -765.4
     - +1.2
     - 43,955
     - not run
     - 67,013
     - Banks by word parity and kept merges
   * - Banks by word parity, read words and lane decisions merged along the row
     - ``e7ae174``
     - detailed route
     - -354.9
     - -240.4
     - +4.7
     - 4,151
     - 2
     - 67,580
     - Banks by word parity and kept merges
   * - As above, with the link macros' straps and gap, long-wire repair after global routing and a placement
       density of 0.55
     - ``e7ae174``
     - detailed route
     - -374.8
     - -154.4
     - -0.4
     - 5,342
     - 0
     - 67,034
     - Banks by word parity and kept merges
   * - As above, and the read merge stages set in their banks' channels, kept
     - ``e7ae174``
     - detailed route
     - -371.1
     - -68.3
     - -2.5
     - 4,605
     - 0
     - 66,807
     - Banks by word parity and kept merges
   * - Repair ECO on the routed database of the row above, one round without margins
     - ``e7ae174``
     - repair ECO
     - -370.9
     - -66.4
     - +5.2
     - not run
     - 0
     - 66,886
     - Repair ECO on the routed design
   * - Lane cycle 1 from free copies, old grid, through the repair ECO
     - ``6e55595``
     - repair ECO
     - -223.9
     - -100.3
     - +6.5
     - 2,470
     - 0
     - 67,145
     - Lane cycle 1 from free copies, and M7 over the link macros
   * - As above, with M7 over the link macros, through the repair ECO
     - ``6e55595``
     - repair ECO
     - -199.3
     - -111.6
     - +4.4
     - 3,942
     - 0
     - 67,818
     - Lane cycle 1 from free copies, and M7 over the link macros
   * - Whole-lane regions in global placement, scan enable at 0 in setup repair, high repair effort, new
       chunk check, through the repair ECO
     - ``9ebe269``
     - repair ECO
     - -413.8
     - -140.6
     - +3.1
     - 11,974 before repair
     - 199
     - 66,413
     - Placement of the lanes, repair in the functional mode and the chunk check
   * - As above without lane regions, through the repair ECO
     - ``9ebe269``
     - repair ECO
     - -168.4
     - -69.0
     - +5.8
     - 5,028
     - 0
     - 67,229
     - Placement of the lanes, repair in the functional mode and the chunk check
   * - As above with the lanes' configuration copies held in their loop channels, kept, through the repair
       ECO
     - ``9ebe269``
     - repair ECO
     - -108.0
     - -7.1
     - +9.6
     - 5,319
     - 0
     - 67,316
     - Placement of the lanes, repair in the functional mode and the chunk check
   * - Resolver stalls on the workload, five resolver changes, 908 to 950 beats per 1,000 cycles
     - ``4f47118``
     - testbench only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Resolver stalls on the workload
   * - Unit reset registers, read result register, lane configuration stage and free-count copy, placed
     - ``f24d11a``
     - placement
     - -94.7
     - -0.09
     - not run
     - not run
     - not run
     - 64,449
     - Unit resets, the read result and the lanes' free-count copy
   * - Global routes priced by the extraction rules, from the clock trees of ``5512b37``, through the repair
       ECO
     - ``9ebe269``
     - repair ECO
     - -84.5
     - -2.5
     - +9.6
     - 6,193
     - 0
     - 67,257
     - Wire estimate and global route overflow
   * - As above with 5% of M4 and none of M6 held back, through the repair ECO
     - ``9ebe269``
     - repair ECO
     - -177.1
     - -7.0
     - +9.6
     - 4
     - 0
     - 67,316
     - Wire estimate and global route overflow
   * - Kit update ECO on the repaired routed design of ``5512b37``, 71,743 banned instances swapped, wires
       extracted by the updated rules
     - ``9ebe269``
     - kit update ECO
     - -111.1
     - -19.4
     - +9.7
     - 11,170 after the incremental route
     - 2,033
     - 68,645
     - Kit update ECO on the routed design
   * - Outline of 700.65 by 140.13 um, old grid, through the repair ECO
     - ``9ebe269``
     - repair ECO
     - -206.6
     - -68.1
     - +4.9
     - 4,332
     - 0
     - 67,103
     - Static drop at the north edge and over the link macros
   * - As above, M7 over the link columns by query at 10.8 um and M8 at 10.8 um (``01197f9``), through the
       repair ECO
     - ``9ebe269``
     - repair ECO
     - -166.6
     - -12.4
     - +10.0
     - 10,372
     - 0
     - 67,248
     - Static drop at the north edge and over the link macros
   * - As above with the offsets taken to the straps' centre lines (``f324ec6``), kept, through the repair ECO
     - ``9ebe269``
     - repair ECO
     - -131.1
     - -13.9
     - +10.1
     - 13,696, a lower bound
     - 0
     - 67,124
     - Static drop at the north edge and over the link macros
   * - Outline of 700.65 by 140.13 um, old grid, pin placer, flat reserve, to global routing
     - ``5512b37``
     - global route
     - -385.0
     - -265.7
     - -27.5
     - 4,332
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - As above, queue regions in the south rows under the link macros
     - ``5512b37``
     - global route
     - -541.3
     - -349.2
     - -11.0
     - 29,037
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - As above, scripted pins with the data over the east half
     - ``5512b37``
     - global route
     - -375.6
     - -543.6
     - +1.6
     - 39,013
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - As above, scripted pins with the data centred
     - ``5512b37``
     - global route
     - -410.9
     - -321.7
     - +5.4
     - 41,681
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - Scripted pins with the data over the east half, queue regions at the west end
     - ``5512b37``
     - global route
     - -415.2
     - -372.6
     - -26.7
     - 9,306
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - As above with the data centred
     - ``5512b37``
     - global route
     - -485.9
     - -372.5
     - -19.4
     - 27,841
     - not run
     - not recorded
     - Fixed outline, pin order and queue regions
   * - Closure flow at the fixed outline, pin order, queue regions, new RTL, rules estimate and new grid, placer seed 1
     - ``c1e9770``
     - repair ECO
     - -475.4
     - -115.3
     - +5.1
     - 9,930
     - 1,357 after detailed routing
     - not recorded
     - Closure flow at the fixed outline
   * - As above with placer seed 2, kept, through the repair ECO
     - ``c1e9770``
     - repair ECO
     - -112.4
     - -7.2
     - +8.7
     - 7,939
     - 0
     - 67,098
     - Closure flow at the fixed outline
   * - Kit update ECO on the row above, unchanged cells free in legalization, wires extracted by the updated rules
     - ``c1e9770``
     - kit update ECO
     - -122.5
     - -29.8
     - +9.3
     - not recorded
     - 0
     - not recorded
     - Closure flow at the fixed outline
   * - Closure flow with setup repair on the routed wires in the repair ECO (rounds that route again, then one repair of the worst paths)
     - ``c1e9770``
     - repair ECO
     - -82.1
     - -2.8
     - +8.7
     - 7,939
     - 0
     - 67,138
     - Setup repair on routed wires and the full sign-off
   * - Kit update ECO on the row above, three repair rounds on its routed wires, slew to 20% under the limit
     - ``c1e9770``
     - kit update ECO
     - -67.3
     - -24.6
     - +8.1
     - not recorded
     - 0
     - 68,590
     - Setup repair on routed wires and the full sign-off
   * - Trial: scan chains cut into bands across the row, each chain out east and back west (not kept)
     - ``c1e9770``
     - repair ECO
     - -119.5
     - -3.1
     - +9.3
     - not recorded
     - 0
     - not recorded
     - Setup repair on routed wires and the full sign-off
   * - Trial: the router's repair of the routed clock tree, judged by worst slack, on the repaired database (not kept)
     - ``c1e9770``
     - repair ECO
     - -80.2
     - -3.6
     - -5.3
     - not recorded
     - 0
     - not recorded
     - Clock tree depth and skew
   * - Trial: the same on the routed database before the repair ECO (not kept)
     - ``c1e9770``
     - detailed route
     - -110.9
     - -8.7
     - -28.2
     - not recorded
     - 0
     - not recorded
     - Clock tree depth and skew
   * - Closure flow with the clock trees under a skew bound of 120 ps (kept)
     - ``c1e9770``
     - repair ECO
     - -42.2
     - -0.23
     - +10.0
     - 11,688
     - 0
     - 67,491
     - Clock tree depth and skew
   * - Trial: as above, one more setup repair at a higher effort before the ECO's hold repair (not kept)
     - ``c1e9770``
     - repair ECO
     - -47.0
     - -0.34
     - +10.0
     - 11,688
     - 0
     - not recorded
     - Clock tree depth and skew
   * - Trial: as above, that repair as a last pass after the ECO's routing (taken back by the ECO)
     - ``c1e9770``
     - repair ECO
     - -55.5
     - not recorded
     - +10.0
     - 11,688
     - 0
     - not recorded
     - Clock tree depth and skew
   * - Kit update ECO on the kept row above (flow at ``d283e7f``), wires extracted by the updated rules
     - ``c1e9770``
     - kit update ECO
     - -61.3
     - -7.1
     - +9.2
     - not recorded
     - 0
     - 68,695
     - Clock tree depth and skew
   * - Reference: the flow of ``3ca739a`` rebuilt from an empty build folder
     - ``c1e9770``
     - repair ECO
     - -42.2
     - -0.23
     - +10.0
     - 11,688
     - 0
     - 67,491
     - Resolver finish steps and the layout of ``eb1a9d2``
   * - Resolver pops a decision in the finish step that leaves nothing to do, placer seed 2 (kept)
     - ``50248b4``
     - repair ECO
     - -101.6
     - -18.66
     - +9.9
     - 3,890
     - 0
     - 66,460
     - Resolver finish steps and the layout of ``eb1a9d2``
   * - As above, placer seed 1 (stopped in the repair ECO)
     - ``50248b4``
     - detailed route
     - -304.8
     - -36.6
     - -2.8
     - 5,480
     - not counted
     - not recorded
     - Resolver finish steps and the layout of ``eb1a9d2``
   * - Trial: as the kept row, without the pop on the last free taken (not kept)
     - ``50248b4``, changed as the row says
     - repair ECO
     - -120.8
     - -39.8
     - +9.3
     - 12,836
     - 0
     - 66,765
     - Resolver finish steps and the layout of ``eb1a9d2``
   * - Kit update ECO on the kept row (flow at ``eb1a9d2``), wires extracted by the updated rules
     - ``50248b4``
     - kit update ECO
     - -129.3
     - -47.35
     - +10.0
     - not recorded
     - 0
     - 67,726
     - Resolver finish steps and the layout of ``eb1a9d2``
   * - Resolver takes only finish steps with work, placer seed 2 (kept)
     - ``8af942d``
     - repair ECO
     - -95.7
     - -3.85
     - +9.7
     - 10,566
     - 0
     - 67,242
     - Finish steps with work and the layout of ``d5a932e``
   * - Kit update ECO on the kept row (flow at ``d5a932e``), skid registers' hold uncertainty and slew-net
       reroute, wires extracted by the updated rules
     - ``8af942d``
     - kit update ECO
     - -105.8
     - -21.88
     - +5.7
     - not recorded
     - 0
     - 68,520
     - Finish steps with work and the layout of ``d5a932e``
   * - Rates of every traffic kind over seeds 1 to 16, sessions on 64-byte boundaries and at random offsets,
       910 to 1,000 for one-beat in-order segments across a word boundary
     - ``8af942d``
     - testbench only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Rates at random session offsets
   * - Trial: lanes' command response register loaded on the firing cycle, decision queue and head registers
       in a placement region between the lanes
     - ``9b7ed6c``
     - global route
     - -540.1
     - -493.92
     - +5.3
     - 375,970 (lower bound)
     - not run
     - not recorded
     - Cross-row paths into the control unit and the resolver's head load
   * - Trial: the same without the region
     - ``9b7ed6c``
     - global route
     - -270.2
     - -110.65
     - -0.9
     - 5,548
     - not run
     - not recorded
     - Cross-row paths into the control unit and the resolver's head load
   * - Trial: response register loaded from the decision stage, load select from 16 copies of the empty flag
     - ``a21acbc``
     - detailed route
     - -404.7
     - -105.91
     - -0.5
     - 20,393
     - 5,831
     - 66,895
     - Cross-row paths into the control unit and the resolver's head load
   * - Trial: response register loaded from the decision stage
     - ``685bd48``, resolver of ``8af942d``
     - repair ECO
     - -252.9
     - -88.81
     - +8.1
     - 15,382
     - 0
     - 67,907
     - Cross-row paths into the control unit and the resolver's head load
   * - Trial: the same, with the decision queue written from a pending register
     - ``4ad0abd``
     - detailed route
     - -228.1
     - -60.78
     - -2.4
     - 7,297
     - 0
     - 67,392
     - Cross-row paths into the control unit and the resolver's head load
   * - Repair ECO with useful skew on the routed database of ``d5a932e``, first form (``6712096``)
     - ``8af942d``
     - repair ECO
     - -21.4
     - -0.08
     - +9.6
     - 10,566
     - 0
     - not recorded
     - Cross-row paths into the control unit and the resolver's head load
   * - Repair ECO with useful skew, 25 ps past each miss, each register given its room (``dd1021b``)
     - ``8af942d``
     - repair ECO
     - -21.4
     - -0.08
     - +9.6
     - 10,566
     - 0
     - 67,302
     - Cross-row paths into the control unit and the resolver's head load
   * - Kit update ECO on the repaired database of ``dd1021b``, wires extracted by the updated rules
     - ``8af942d``
     - kit update ECO
     - -35.7
     - -6.02
     - +5.8
     - not recorded
     - 0
     - 68,587
     - Cross-row paths into the control unit and the resolver's head load
   * - Rates of every traffic kind over seeds 1 to 64 and at listed offsets, 897 for one-beat in-order
       segments at 16 modulo 32
     - ``8af942d``
     - testbench only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Rates over 64 seeds and at listed offsets
   * - Kit update ECO rebuilt on the database of ``dd1021b`` and signed off in full, SIGNOFF OPEN on setup at
       SS alone (-47.7 ps)
     - ``8af942d``
     - kit update ECO
     - -35.7
     - -6.02
     - +5.8
     - not recorded
     - 0
     - 68,587
     - Full sign-off of the kit update ECO with useful skew

The area column counts standard cells and the 40,730 um2 of macros. The first row's figures are synthesis's own,
with ideal clocks and wires estimated by fan-out.
