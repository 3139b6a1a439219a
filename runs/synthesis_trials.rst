Synthesis settings at placement
===============================

Synthesis reports its own estimate of the miss, but the placed slack is what counts, so two settings that
synthesis itself suggests were tried on the RTL at ``c9ecfb0``. Each netlist went through the committed
floorplan, pin, grid, scan and placement scripts at 4 threads.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Its own estimate of the miss (ps)
     - Its latest path
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - Committed settings
     - 120
     - lane 0 ``init_busy`` to the context macro's write data
     - -114.7
     - -18.7
   * - Reading the floorplan with macros and pins in place
     - 300
     - lane 2 ``p2_byte_room`` to the context macro's write data
     - -247.0
     - -70.9
   * - High effort
     - 4
     - resolver ``slot`` to the release unit's ``ef_high``
     - -240.7
     - -88.8

With the floorplan read, synthesis counts the long wires from the lanes' registers to their macros, finds
the clock out of reach and aims every path at the longer period that it can reach, so the netlist is slower
everywhere. High effort nearly meets its own estimate but places 126 ps worse. Neither setting was kept.
Netlists from small RTL changes move by up to 90 ps at placement in units that did not change, so one
placement per setting decides only differences of this size.
