Fixed outline, pin order and queue regions
==========================================

The floorplan used to size the core from each netlist, so the die moved after RTL freeze (99,457 um² at
``9ebe269``) and would move with every fix. The die is now fixed at 700.65 by 140.13 um (98,182 um², 5:1),
the largest 5:1 die on the placement grid within the 98,400 um² that 62% starting utilization gave at freeze.
The derivation is in the plan (Floorplan). With the netlist of ``5512b37`` the utilization is 62.8%.

Every pin is now placed by ``flow/pins.tcl`` from the committed pin order ``flow/pin_order.txt``, written by
``flow/pin_order.py``, in place of the pin placer. The pin placer gathered each bus at the east end of its
span (review case F2). The earlier trials (Scripted pin order trials) had found that two queues with little
logic around them, the chunk manager's reclaim queue (512 registers) and the release unit's chunk queue (640
registers), move to an end of the row once the pins are spread, so placement regions for them were tried
first.

Trials
------

Each trial ran the flow at the new outline from the pin stage through global routing, with the RTL of
``5512b37``, four threads, the flat global route reserve of 0.15 and no other change. Slack is at SS in the
functional mode, hold at FF. Overflow is the sum over the congestion report after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins
     - Queue regions
     - Placed WNS / TNS
     - Tree WNS
     - Global route WNS / TNS
     - Hold
     - Overflow (edges)
   * - base
     - pin placer
     - none
     - -25.5 ps / -0.04 ns
     - +1.9 ps
     - -385.0 ps / -265.7 ns
     - -27.5 ps
     - 4,332 (3,440)
   * - r1
     - pin placer
     - south rows under the link macros
     - -29.4 ps / -0.17 ns
     - -18.4 ps
     - -541.3 ps / -349.2 ns
     - -11.0 ps
     - 29,037 (13,430)
   * - p1
     - data over the east half of the payload span
     - south rows under the link macros
     - -30.5 ps / -0.42 ns
     - -163.7 ps
     - -375.6 ps / -543.6 ns
     - +1.6 ps
     - 39,013 (14,686)
   * - p2
     - data centred over the payload span
     - south rows under the link macros
     - -22.1 ps / -0.28 ns
     - -56.3 ps
     - -410.9 ps / -321.7 ns
     - +5.4 ps
     - 41,681 (14,074)
   * - p3
     - data over the east half of the payload span
     - north rows at the west end
     - -72.4 ps / -0.97 ns
     - -65.4 ps
     - -415.2 ps / -372.6 ns
     - -26.7 ps
     - 9,306 (6,987)
   * - p4
     - data centred over the payload span
     - north rows at the west end
     - -68.8 ps / -2.62 ns
     - -53.1 ps
     - -485.9 ps / -372.5 ns
     - -19.4 ps
     - 27,841 (10,877)

In the base trial the two queues sat in the north rows at the west end without a region (reclaim queue at
x = 2 to 31 um, chunk queue at 46 to 102 um). Held under the link macros instead (r1), their read muxes
filled the south rows and the link channel: the overflow by 50 um bins rose from 261 to 5,807 at x = 300 to
350 um and from 161 to 5,796 in the macro row at x = 350 to 400 um. The regions were then moved to where the
base placement had put the queues, in the north rows at the west end (p3, p4), which held them there with
the scripted pins.

Of the two pin orders with the west regions, the east one (p3) had a third of the centred one's overflow and
70 ps more slack after global routing, so it is the committed order. Against the pin placer it still doubles
the overflow (9,306 against 4,332), spread over x = 350 to 500 um in every band where the base trial's
gathered at x = 400 um, and its global route TNS is 107 ns worse. Placed slack moved by up to 50 ps between
trials that differ only in pin places, as the earlier trials found, so single runs separate these orders
only roughly.

The pin order
-------------

The order follows where each group of pins meets the design. The header fields (57 pins) stand at the west
end of the payload span, beside the ingress header queue that feeds the lanes, and the 256 data pins with
the beat's handshake in their middle stand over the east half of the span, where the ingress port registers
and delay line sit. The egress pins put each byte beside its keep bit over the east half of the span, under
the release unit's output queue, with the session, sequence and handshake west of them. The west edge holds
the AXI4-Lite pins over the north rows, where the control unit sits, the clocks, resets and scan enable at
mid height, and the scan inputs and outputs over the south rows. Pins alternate between M5 and M7 (north and
south, 0.772 um apart) and between M4 and M6 (west), each on a track of its layer.

What is open
------------

The committed order costs overflow against the pin placer at the flat reserve. The global route reserves by
layer (Wire estimate and overflow) came after these trials, and the flow with both is recorded in the runs
table. A second placer seed of the trials was not run.
