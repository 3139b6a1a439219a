Placement for routability
=========================

The first clock tree and global routes of the placed block showed that the rows cannot carry the east-west
wiring. At the router's default reserve of 0.3 on M2 to M7, global routing of the placement of ``714b55b``
ended with 424,989 tracks of overflow, and the router stopped. The horizontal layers carry the load: M6 was at
79% of its capacity, M4 at 71% and M2 at 59%, against 48% on the vertical layers. Most of the overflow lay in
the south rows (below y = 30 um) between x = 240 and 520 um, under payload banks 2 to 7 and the release unit.

Cause
-----

A cut across the block at x = 430 um, between payload banks 4 and 5, is crossed by 4,130 signal nets. Tracing
each unnamed net forward to the first named register or macro gives this split:

.. list-table::
   :header-rows: 1

   * - Nets crossing x = 430 um
     - Count
   * - Payload macro pins (read and write data of banks far from their registers)
     - 506
   * - Payload bank write data, from the write requests and held words
     - 1,085
   * - Payload read data towards the resolver and release registers
     - 462
   * - Release output queue and egress data
     - 355
   * - Resolver overlap reads (old data)
     - 258
   * - Lanes 2 and 3 to their own macros and to the resolver
     - 450

The registers of payload banks 0 to 3 were placed east of x = 380 um, far from their macros, beside the
ingress and egress data pins, which the pin script packs between x = 497 and 545 um. The registers of lanes
2 and 3 were placed around x = 220 um, 350 um from their macros. Their macro buses then cross most of the row.

Trials
------

Each trial placed the netlist of ``714b55b`` from the same scan stage at 4 threads, built the clock tree with
``flow/cts.tcl`` and routed globally at a reserve of 0.3 with overflow allowed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ps)
     - Placed TNS (ns)
     - WNS after the tree (ps)
     - Global route overflow (tracks)
   * - Committed flow, density 0.70
     - -281.9
     - -159.9
     - -177.1
     - 424,989
   * - Density 0.55
     - -210.4
     - -168.5
     - -238.4
     - 616,172
   * - Lane registers held in fences over each lane's macros, density 0.60
     - -328.3
     - -128.1
     - -187.4
     - 605,261
   * - Lane and payload bank registers held in fences in their channels
     - -802.1
     - -408.2
     - not run
     - not run
   * - Routability-driven placement
     - -281.9
     - -159.9
     - not run
     - same placement as the committed flow

The same comparison on the RTL at ``f2e8942``, with the interval lane's timing changes, routed globally at
a reserve of 0.15:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ps)
     - WNS after the tree (ps)
     - Global route overflow (tracks)
   * - Committed flow
     - -140.7
     - -179.9
     - 220,594
   * - Payload bank registers held in fences in their channels
     - -296.0
     - -206.0
     - 405,355
   * - Ingress and egress pins spread evenly over the payload banks, in byte order
     - -324.0
     - -197.2
     - 266,397

A lower density spreads the cells and lengthens the wires, so the demand grows faster than the room. The
router treats every region as a fence closed to all other cells, so the registers of a group can only be held
together, away from the logic between them; in the channels that cost 520 ps with the lanes fenced and 155 ps
with the payload banks alone, and the overflow grew. Routability-driven placement gave the same placement as
the committed flow. Spread data pins stretch the ingress and egress rotations over 400 um, which lost 180 ps
and added overflow. None of the trials was kept.

Detailed routing was started on the committed flow at ``f2e8942`` after global routing with overflow allowed.
After its second iteration it held 883,292 violations and grew, so it was stopped. No routed database exists.

Result and what is open
-----------------------

The committed flow keeps density 0.70, the pins as placed by the pin script, and no regions. Global routing
runs at a reserve of 0.15 with overflow allowed, so that the tree, hold repair and the routed timing can be
judged, and the overflow stands in the pending list. The wiring must come down in the RTL: the payload bank
registers and the read selection should sit with each bank pair, so that only the shared write words and read
words cross the row, and the lanes' traffic to the middle of the block should shrink. Those changes have not
been tried. Synthesis that reads the floorplan (the macros and pins in place) already sees the problem: on the
RTL at ``f2e8942`` its estimate misses the clock by 637 ps on a path from the release unit to the write data
of payload bank 3.
