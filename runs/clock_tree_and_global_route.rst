Clock trees and global routing
==============================

This is the first pass of the block past placement: the clock trees, hold repair at the fast corner and
global routing, on the RTL as the timing work of each unit came in. Detailed routing, the GDS and the full
sign-off run are not reached, because global routing leaves overflow that detailed routing cannot absorb
(Placement for routability).

Clock trees
-----------

``flow/cts.tcl`` builds both trees from LVT buffers with a skew bound of 25 ps, keeps the buffered trunk from
the ``clk`` pin on M6 and M7, and then reads the constraints again, so that the port budgets count from the
mean arrival of the built tree. The memories are sinks of the register tree. The first tree on ``714b55b``
ended the ``axil_clk`` tree 419 ps ahead of ``clk`` at the control registers, because it has only 102 sinks.
The stage now inserts buffers at the ``axil_clk`` root, beside the pin. Matched at the slow corner alone (15 to
19 buffers), the two trees ended 3.2 ps apart there but 36.8 ps apart at the fast corner on ``060d735``,
because a short buffer chain speeds up less than the large ``clk`` tree. Since ``552bba5`` the stage matches
the mean of the two corners, and on the same placement the trees end 22.1 ps apart at each corner (17
buffers), within the plan's 30 ps.

The project's clock tree check measured the tree of ``c9ecfb0`` after global routing, with propagated clocks
and no derates:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - SS arrival (ps)
     - SS largest distance from the group mean (ps)
     - FF arrival (ps)
     - FF largest distance from the group mean (ps)
   * - Registers on ``clk``
     - 24,575
     - 455.5 to 477.6
     - 13.3
     - 277.8 to 302.6
     - 13.8
   * - Memories
     - 32
     - 462.4 to 477.1
     - 10.0
     - 278.9 to 298.6
     - 10.1
   * - Port registers, north edge
     - 316
     - 462.8 to 470.1
     - 5.2
     - 286.0 to 295.6
     - 6.1
   * - Port registers, south edge
     - 349
     - 459.6 to 470.3
     - 6.4
     - 282.6 to 296.2
     - 10.0
   * - ``axil_clk`` registers
     - 102
     - 478.0 to 479.9
     - 1.1
     - 282.3 to 284.9
     - 1.8

The ``axil_clk`` tree ends 15.6 ps after ``clk`` at the control registers at SS and 7.8 ps before it at FF,
within the 30 ps of the plan. Hold repair at the fast corner with a 10 ps margin adds about 8,600 to 9,700
buffers a run. Most of them sit on the scan paths into the flip-flops' scan inputs, which the flow times with
``scan_en`` free; in the tree of ``714b55b`` about 4,000 of the 8,926 hold buffers drove a scan input.

Global routing
--------------

Global routing now runs at a reserve of 0.15 on M2 to M7 with overflow allowed, then repairs timing on the
routed wires and routes the changed nets again. The detours around the crowded rows cost far more than the
placement estimate: the lanes' macro writes of lanes 2 and 3, which sit at the east end of the row, missed by
890 ps on ``c9ecfb0``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Placed WNS / TNS
     - After the tree WNS / TNS, hold
     - Global route WNS / TNS, hold
     - Overflow after repair, from the congestion report (tracks)
   * - ``f2e8942``
     - -140.7 ps / -41.3 ns
     - -179.9 ps / -69.3 ns, +3.5 ps
     - -563.1 ps / -1,056.3 ns, +1.6 ps
     - at least 102,066
   * - ``c9ecfb0``
     - -114.7 ps / -18.7 ns
     - -149.3 ps / -43.8 ns, +0.9 ps
     - -890.0 ps / -1,943.9 ns, -5.7 ps
     - at least 85,686
   * - ``060d735`` (CI)
     - -158.7 ps / -36.4 ns
     - -142.8 ps / -12.2 ns, +1.3 ps
     - -758.9 ps / -985.1 ns, -81.7 ps
     - at least 131,592
   * - ``552bba5`` (CI, same RTL)
     - -158.7 ps / -36.4 ns
     - -161.4 ps / -21.5 ns, +1.3 ps
     - -598.8 ps / -766.4 ns, -172.9 ps
     - at least 121,718

The congestion report lists at most 20,000 gcell edges, so its sum is a lower bound. The router's own count
at the start of its last pass fell from 142,194 tracks on ``f2e8942`` to 70,843 on ``c9ecfb0``, with one payload
read register per requester and word parity.

The tree of ``552bba5`` met hold at the fast corner (+1.3 ps), but after global routing hold missed by up to
172.9 ps between registers of lane 2, where repair could not place its buffers in the packed rows around the
overflow.

Checks on the globally routed netlist
-------------------------------------

The globally routed netlist of ``c9ecfb0`` is proved equal to the RTL (13 minutes on a loaded machine). The
scan check traced all 16 chains and shifted a flush and a pattern through each once it followed the clock
inverter cells that timing repair had used on a data path at the end of chain 7. The four-state reset check
found ``egr_tlast`` unknown from the third cycle after reset, loaded while the port was idle from a flag that
no reset reached, which ``84ac238`` mended in the RTL. The SLVT share of that netlist is 21.4%. On the CI run of ``552bba5`` every one of the project's checks
passes on the globally routed design: all 16 chains shift clean, the 12 control outputs are known from reset
release on, the SLVT share is 27.1%, and the port registers on each long edge lie within 7.9 ps of their mean
at both corners. Each check also failed its bad case in that run.

Scan ports in the functional mode
---------------------------------

The functional mode times the scan ports with the specification's 350 ps port budget, and chains stitched as
snakes in slices along the row end far from the scan pins on the west edge. On ``2b059ec`` four paths from
``scan_in`` missed by up to 108.7 ps and two into ``scan_out`` by up to 166.9 ps at placement. Stitching each
chain in a band across the height instead, east along its lower half and back west along its upper half,
put both ends by the pins and removed those misses, but the same netlist then placed at -369.3 ps and
-201.5 ns against -266.7 ps and -69.4 ns, because the bands through the macro row join flops in channels far
apart. It was not kept, and the scan port misses stand in the pending list with the placed slack.

Not run
-------

Detailed routing, antennas, the GDS, extraction, the full sign-off run in either mode, gate-level simulation,
power and IR drop. The sign-off's layout, timing and decks groups need a routed database, which does not exist.
