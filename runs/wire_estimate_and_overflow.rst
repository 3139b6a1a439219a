Wire estimate and global route overflow
=======================================

At ``5512b37`` the global routing stage read -302.7 ps of setup slack at SS (TNS -38.3 ns), while the same
design after detailed routing read -113.4 ps (TNS -7.7 ns) on wires extracted by the kit's rules. Repair after
global routing therefore worked on paths that were not the routed design's worst, and its report could not
be trusted. The stage also ended with 5,319 tracks of overflow on 5,205 gcell edges at a flat reserve of 15%
on M2 to M7, although detailed routing ended clean. All timing
rests on the typical-only SRAM views and is an estimate.

Wire estimate
-------------

You can compare the estimate with extraction on any built flow with ``make correlate``. It routes the
global-route database again as detailed routing does, prices the guides with ``estimate_parasitics
-global_routing`` and writes the slack of every end, then extracts the detailed-routed database with the
kit's rules and does the same. ``flow/wire_fit.py`` then lists the 20 worst extracted ends under both, sums
capacitance and resistance net by net, and fits per-layer values to the extraction.

The figures below were taken on the reference build of ``5512b37`` (``9_groute`` and ``10_route``), before
the estimate was changed. Every row re-routed ``9_groute`` in a session of its own.

.. list-table::
   :header-rows: 1

   * - Wire model on the guides
     - WNS (ps)
     - TNS (ns)
     - Clock arrival against extraction, mean and deviation (ps)
     - 20 worst extracted ends, estimate less extraction, mean and largest (ps)
   * - Extraction of ``10_route`` (reference)
     - -113.4
     - -7.7
     - 0
     - 0
   * - Global route stage's own report, on its incremental routes
     - -302.7
     - -38.3
     - not read
     - not read
   * - Kit layer values (``setRC.tcl``)
     - -200.9
     - -53.8
     - +44.8, 11.8
     - +41.0, 117.8
   * - Layer values fitted to the guides (``set_layer_rc``)
     - -234.1
     - -38.3
     - +60.2, 17.0
     - +61.4, 171.6
   * - As above, with ``set_wire_rc -clock`` at the extracted M5 values
     - -173.2
     - -4.5
     - +43.4, 8.4
     - +138.6, 208.2
   * - Kit's extraction rules (``tools/wire_estimate.tcl``)
     - -167.2
     - -6.1
     - +4.8, 3.1
     - +122.6, 223.9

The fit on the detailed wires of ``10_route`` (136,992 nets, 3.18 m of wire, 10% mean error on capacitance)
shows where the kit's layer values stand against the extraction. The via resistances match the kit exactly.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Extracted C (fF/um)
     - Kit C (fF/um)
     - Extracted R (ohm/um)
     - Kit R (ohm/um)
   * - M2
     - 440,976
     - 0.253
     - 0.185
     - 29.7
     - 46.2
   * - M3
     - 510,189
     - 0.176
     - 0.154
     - 31.3
     - 36.3
   * - M4
     - 614,677
     - 0.229
     - 0.189
     - 18.0
     - 20.3
   * - M5
     - 511,339
     - 0.197
     - 0.172
     - 19.0
     - 19.3
   * - M6
     - 780,507
     - 0.214
     - 0.176
     - 11.9
     - 11.9
   * - M7
     - 326,655
     - 0.166
     - 0.147
     - 12.5
     - 12.5

The kit gives 11 to 27% too little capacitance per micron and 55% too much resistance on M2. The guides,
however, are 25% longer than the routed wires (3.99 m against 3.18 m), so that the total capacitance of the
estimate comes out 3% high and its resistance 8% high. The clock nets are the exception. Their estimate is
15% high in capacitance and 17% in resistance (22% in capacitance on the upper tree), so the clock arrives
44.8 ps late on average, with 11.8 ps of spread from one register to the next. That spread is skew that the
routed design does not have.

Layer values fitted to the guides (M2 0.192 fF/um and 33.1 ohm/um, M6 0.173 fF/um and 14.9 ohm/um) matched
the signal nets on average but raised the resistance of M6 and M7, where the clock trunk runs, and made the
clock spread worse. No single set of layer values serves both, since ``set_layer_rc`` applies to clock and
signal nets alike and ``set_wire_rc -clock`` does not reach the trunk on global routes. The router's own
estimate from the extraction rules brings the clock within 4.8 ps (3.1 ps spread) and the TNS within
1.6 ns, so the flow now uses it. The fitted layer values are not set in the flow.

The worst extracted ends still read far better under every estimate made in a session of its own. These
paths run through long repair buffer chains, and their nets were routed on other layers than the guides
of that session showed (``net232929``, for one, was guided 61 um on M6 and 33 um on M4, and detailed routing
took it 73 um on M2 and 28 um on M3, with 4.2 kohm against 2.0). The global route depends on the timing
setup of its session. ``9_groute`` routed again with scan enable held at 0 gave 6,082 tracks of overflow,
and the detailed routing stage, with scan enable free, 6,382, so those guides were not the ones that the
detailed router followed. ``flow/correlate.tcl`` now routes as the detailed routing stage does, and on the
``9_groute`` of the attempt ``t4`` below it gave the stage's 288 tracks and the same slack to the tenth of a
picosecond.

On the detailed router's own guides the picture changes. The next table prices them for the kept flow
(``t1`` below) with ``make correlate``, and for three detailed routes of the ``9_groute`` of ``t4``, the first
with ``make correlate`` and the other two in the detailed routing session itself, just before
``detailed_route``. The guides of ``t4`` were the same each time, and so was their rules estimate (-153.1 ps,
TNS -14.8 ns).

.. list-table::
   :header-rows: 1

   * - Route, wire model on its guides
     - WNS (ps)
     - TNS (ns)
     - Clock arrival against extraction, mean and deviation (ps)
     - 20 worst extracted ends, estimate less extraction, mean and largest (ps)
   * - Kept flow, extraction
     - -90.0
     - -2.8
     - 0
     - 0
   * - Kept flow, extraction rules
     - -130.2
     - -14.6
     - +0.8, 2.7
     - +32.5, 130.5
   * - First, extraction
     - -122.4
     - -6.3
     - 0
     - 0
   * - First, extraction rules
     - -153.1
     - -14.8
     - -0.4, 3.6
     - +43.6, 173.0
   * - Second, extraction
     - -142.7
     - -8.5
     - 0
     - 0
   * - Second, extraction rules
     - -153.1
     - -14.8
     - not read
     - +22.7, 38.8
   * - Third, extraction
     - -110.7
     - -6.4
     - 0
     - 0
   * - Third, kit layer values
     - -75.8
     - -2.0
     - +24.9, 7.0
     - +50.6, 90.7
   * - Third, layer values fitted to the guides
     - -74.4
     - -1.5
     - +38.0, 6.3
     - +49.1, 95.8
   * - Third, extraction rules
     - -154.0
     - -14.8
     - -1.9, 6.6
     - -5.7, 47.8

With the rules the worst slack agrees within 10 to 43 ps (40 ps in the kept flow) and the 20 worst ends
within 6 to 44 ps on average, with the clock within 2 ps. What is left comes from the detailed router, whose
three routes of the same guides differ by 32 ps in worst slack, and the first of them leaves one end
(``u_csr.amount[5][11]``) 173 ps below its estimate. The rules read the total negative slack two to five times
as large as extraction. The global routing stage's own report, read on its incremental routes after repair,
stays further off (-188.2 ps in the kept flow against -90.0 ps routed).

Global route overflow
---------------------

The router's layer table at the end of the first global route of ``8_cts`` shows that only the horizontal
layers overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1613047        782815           48.53%             2 /  0 / 855
   M3             2211567        937138           42.37%             0 /  1 / 13
   M4             1699914       1056740           62.16%             2 /  0 / 1730
   M5             2706528        767898           28.37%             0 /  1 / 8
   M6             1948001       1355277           69.57%             2 /  0 / 3509
   M7             1969276        644583           32.73%             0 /  1 / 19

Of the 5,319 tracks left after repair, 4,691 are on horizontal edges, and 3,782 lie between x = 380 and
460 um, in the channel of payload bank 1 just east of the link macros and over the macro column east of it.
The rest sit in the south rows below y = 30 um (858 tracks in the lowest 10 um) and the north rows above
y = 110 um, and as vertical overflow at the mouths of the channels at x = 262 and 431 um. The ingress and
egress pins gather between x = 500 and 554 um (501 of their 669 pins), so every bus of the west half of the row
crosses that column. Over the macros, which block M1 to M4, M6 is the only horizontal layer, and no pin lies
on M4 to M7 there. ``make picture-congestion`` draws the same column as the darkest band, from OpenROAD's own
global route of ``9_groute.def``.

Each attempt started from the reference ``8_cts`` and ran ``flow/groute.tcl``, ``flow/route.tcl`` and
``flow/eco.tcl``. The global route slack of each attempt is read under its own estimate, and the later slacks
are extracted. Reserves not named in the table stay at 15%. The kept attempt ``t1`` runs the routing scripts as they stand at ``d5c0091``,
which differ from its copies only in comments and in the router's verbose output.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reserve
     - Estimate
     - Overflow, first route / after repair (tracks)
     - Global route WNS (ps), TNS (ns)
     - Routed WNS (ps), TNS (ns), hold (ps)
     - After the repair ECO, WNS (ps), TNS (ns)
     - Area after the ECO (um2)
   * - Reference ``5512b37``
     - 15% on M2 to M7
     - kit layers
     - 6,134 / 5,319
     - -302.7, -38.3
     - -113.4, -7.7, +4.1
     - -108.0, -7.1
     - 67,316
   * - ``t1``, kept
     - 15% on M2 to M7
     - rules
     - 6,552 / 6,193
     - -188.2, -12.3
     - -90.0, -2.8, +8.2
     - -84.5, -2.5
     - 67,257
   * - ``t2``
     - 5% on M4 and M6
     - rules
     - 371 / 307
     - -164.1, -11.6
     - -171.4, -5.2, -17.2
     - not run
     - not run
   * - ``t3``
     - 5% on M4 and M6
     - kit layers
     - 83 / 120
     - -229.3, -19.6
     - -134.9, -9.0, +4.8
     - not run
     - not run
   * - ``t4``
     - 5% on M4, none on M6
     - rules
     - 10 / 4
     - -140.5, -9.2
     - -122.4, -6.3, +3.5
     - -177.1, -7.0
     - 67,316
   * - ``t5``
     - none on M4 and M6
     - rules
     - 154 / 19
     - -144.3, -8.1
     - -177.3, -7.4, -4.3
     - not run
     - not run
   * - ``t6``
     - 10% on M4, 5% on M6
     - rules
     - 139 / 140
     - -178.9, -9.0
     - -151.9, -2.9, +7.3
     - -188.5, -2.7
     - 67,278

Every detailed route and every ECO ended with no violation, and every ECO left hold at +9.6 ps or better.
Detailed routing repeats exactly (``t1`` routed a second time gave the same -90.0 ps and -2,757.6 ps), but it
follows the timing of its session. The two extra routes of ``t4`` in the correlation table, with estimates
made just before ``detailed_route``, ended at -142.7 and -110.7 ps, and the ECO took the second to -122.0 ps.

Cutting the reserve on M4 and M6 clears the global route overflow, since the detailed router proves that it
can use those tracks, but the routed and repaired setup came out worse in every such attempt. In ``t4`` the
repair ECO took the class limit path from ``u_csr.g_class[1].stored[27]`` to
``g_lane[2].u_lane.cfg_window[1][11]`` from -60.3 to -177.1 ps, with two of its 77 new slew buffers on the
chain (5 in the reference). The flow therefore keeps 15% on every layer (``groute_reserve`` in
``flow/setup.tcl``, used by both routing stages) and the rules estimate, which alone took the setup after the
ECO from -108.0 to -84.5 ps and the TNS from -7.1 to -2.5 ns. The global route overflow rises from 5,319 to
6,193 tracks, so the flow guide's aim of none before detailed routing is still missed. Note that the detailed
routing stage routes the guides again from scratch, and at 15% its route ended with 6,158 tracks (288 for
``t4``), so a reserve that clears the global routing stage's report alone would not clear what the detailed
router is given.

Sign-off's slack check (``--only slack``) was run on the final DEF of ``t1`` after the repair ECO. It found
setup at SS short by 72.3 ps on 59 of 58,357 ends, 1.209 ns in all, where the full sign-off of the reference
found 81.9 ps on 168 ends and 4.0 ns, and hold met by 6.2 ps:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 929 s
           fail setup/func/SS: -0.072324 ns (at least 0), u_payload.g_bank[7].u_ram_hi.u_macro/rd_out[57] to
           u_payload.ld_odd_rdata[185]$_DFF_P_/D; 59 of 58357 endpoints miss, by 1.209 ns in all

The cause of the overflow lies in the floorplan and pins, not in the reserve. The ingress and egress buses
leave their pins between x = 500 and 554 um and cross the column of payload bank 1 on M6 alone. Spreading the
pins over the span of the payload banks, as the plan asks (``flow/pins.tcl``), or widening the channel of
bank 1 (``flow/floorplan.tcl``) would take load off that column. Neither was tried here.

Cell area by stage
------------------

The table gives the standard-cell area of each database of the reference build, taps, tie cells and fill
aside, from ``report_cell_usage`` with the slow corner read. Synthesis reports 58,548.9 um2 including
39,902.3 um2 of its memory models, that is 18,646.6 um2 of cells, the same as the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Added (um2)
     - What was added
   * - Synthesis, floorplan
     - 18,646.5
     -
     - 133,015 cells
   * - Scan swap
     - 20,632.2
     - +1,985.7
     - scan flops in place of flip-flops, no repair
   * - Placement
     - 23,100.1
     - +2,467.9
     - 778 port buffers, 5,042 slew and long-wire buffers, setup repair's buffers and sizing
   * - Clock trees
     - 25,009.8
     - +1,909.7
     - 2,165 clock buffers (365.5 um2), 15,378 hold buffers and setup sizing
   * - Global routing
     - 26,109.4
     - +1,099.6
     - 1,726 slew buffers, about 5,700 hold buffers, 99 setup buffers and sizing
   * - Detailed routing
     - 26,109.4
     - 0
     - fill only (24,770 um2, not counted)
   * - Repair ECO
     - 26,189.0
     - +79.6
     - 989 hold buffers and 5 slew buffers

From synthesis to the repaired routed design the repairs add 5,556.8 um2, 29.8% of the synthesized cell
area, and the scan swap another 1,985.7 um2. About 22,000 of the added cells are hold buffers. The kept flow
ends global routing at 67,165 um2 of design area and the ECO at 67,257 um2, against 67,236 and 67,316 um2.

Local density
-------------

``make density`` measures the repaired routed design (``11_eco``) in bins 10 um long and one row high. Each
bin counts the width of every cell but fill and decoupling cells against the row length that it offers, so
taps and end caps count as taken. Bins that offer less than 5 um of row, at the ends of rows cut by the macro
halos, are left out. With the kit update's banned list from ``eco/kit_update.py``, it also adds in each bin
the width that the swap of each banned cell for its first allowed replacement takes. The target fails on any
bin over 70%, and ``make check-density-bad`` shows it failing on a four-row case with one bin at 86%.

.. list-table::
   :header-rows: 1

   * - Share of the bin
     - Bins
     - Fraction
   * - 0 to 50%
     - 9,050
     - 47.4%
   * - 50 to 60%
     - 2,656
     - 13.9%
   * - 60 to 70%
     - 2,473
     - 12.9%
   * - 70 to 80%
     - 1,870
     - 9.8%
   * - 80 to 90%
     - 1,210
     - 6.3%
   * - 90 to 100%
     - 1,845
     - 9.7%

Of 19,104 bins, 4,922 (25.8%) are over 70% and the mean is 50.9%. 2,196 of them lie above y = 110 um, in the
north rows over the ingress, 638 below y = 30 um, and 2,088 in the channels between the macros, which also
hold the fullest bins (100%, between x = 172 and 492 um). Along the row they are spread from 199 to 503 bins
per 50 um. On this database the kit update would swap 71,743 cells
(the trial's 49,484 counted the placed design, before the hold and repair buffers) for 4,381.6 um of added
width. 27,164 of them stand in bins over 70%, and 7,774 in 1,233 bins whose free row length is less than the
width that their swaps add, so those cannot be upsized in place. The kept flow's repaired database
(``t1``) measures the same: a mean of 50.7%, 4,951 bins over 70%, and 6,671 of its 66,645 swaps in 1,146
bins without room.

What was not done
-----------------

- The kept flow was run only from the reference ``8_cts``, not from synthesis. Of sign-off only the slack
  check was run on it, and the checks against the pending list were not run. The pending rows ``groute_overflow``,
  ``groute_setup_slack``, ``route_setup_slack`` and ``eco_setup_slack`` still hold the reference figures.
- Each attempt but ``t1`` was run once, and the repair ECO was not run on ``t2``, ``t3`` and ``t5``.
- ``make correlate`` was run as a target only on the databases of ``t1`` and ``t4``. The first correlation table was taken
  with an earlier form of it that held scan enable at 0 while routing and had no rules.
- The congestion picture was drawn from OpenROAD's own global route after three rounds, which leaves far
  more overflow than the router, and it is not committed.
- The local density target fails on the routed design and is outside CI.
