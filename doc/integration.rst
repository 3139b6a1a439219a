Cancan-TRE integration notes
============================

Cancan-TRE is one flat hard block, ``cancan_tre``, on ASAP7. It holds about 135,000 standard cells and 32
SRAM macros in one row along its long axis, and it runs its core at 1.15 GHz. It sits in the slice's column
with the flow classifier abutting its north edge and the inspection engine abutting its south edge, and it
takes configuration from the distant control hub on its west edge. What the ports do is specified in the
Cancan-TRE interface, and the floorplan and clocks are derived in the Cancan-TRE plan.

Unless a figure says otherwise, it comes from the frozen design, the repaired routed database of the flow.
Timing at the ports, the clock crossings and the model figures come from the hand-off views of that database as
built at ``dd1021b`` (RTL of ``8af942d``, layout up to detailed routing of ``d5a932e``), written by ``make views``
and timed by ``make views-timing``. The setup, hold, drop and power figures come from the full sign-off of the
same database, and the clock arrival and skew at the port registers from the full sign-off of ``d5a932e``,
whose port registers the repair ECO's useful skew leaves alone. Figures marked as the kit update ECO's come from
its own database, built from the frozen one at ``dd1021b``. Its views were timed by
``make kit-eco-views-timing``, and its setup, hold, clock, drop and power figures come from its own full
sign-off. The block is not signed off (see `Open items`_). Every timing and power figure rests on the
typical-only SRAM views, so each one is an estimate.

Outline and pins
----------------

The block is a rectangle of 700.65 by 140.13 um (98,182 um2, 5:1), with its origin at the lower left corner.
The outline has been fixed since RTL freeze and will not move with later netlists. The core lies 2.16 um inside
the die on every side (696.33 by 135.81 um). Signals use M1 to M7 inside the block,
and M8 and M9 carry its power grid. The abstract obstructs the shapes that the block uses on every layer
from M1 to M9, so you should route no top-level wire across the outline. The kit update ECO keeps the
outline, the pins and the pin order of the frozen design, and the pins of both abstracts are the same.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
   * - North
     - ``ing_*``, to the flow classifier
     - 316
     - M5, M7
     - header fields at x = 154.7 to 197.9 um, data and handshake at x = 356.3 to 555.4 um
   * - South
     - ``egr_*``, to the inspection engine
     - 333
     - M5, M7
     - x = 299.1 to 555.4 um, session, sequence and handshake west of the data
   * - West
     - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, ``axil_*``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 143
     - M4, M6
     - AXI4-Lite at y = 112.0 to 137.1 um, clocks and resets at mid height, scan outputs at y = 97.2 to
       108.0 um and scan inputs at y = 15.2 to 26.0 um
   * - East
     - none
     - 0
     -
     -

Every pin stands at a fixed place that the committed pin order gives, the same in every run of the flow.
North and south pins alternate between M5 and M7 every 0.772 um, and each data byte on the south edge stands
beside its keep bit. Each pin is one rectangle that touches the die edge, and its centre lies on a routing
track of its layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Least pin spacing (um)
     - Pin shape, along by into the edge (um)
   * - M4 (west)
     - 0.048
     - 0.096
     - 0.024 by 0.084
   * - M5 (north, south)
     - 0.048
     - 0.096
     - 0.024 by 0.084
   * - M6 (west)
     - 0.064
     - 0.128
     - 0.032 by 0.070
   * - M7 (north, south)
     - 0.064
     - 0.128
     - 0.032 by 0.070

You place against the pin order file that ``make views`` writes from the routed database,
``cancan_tre_pin_order.txt``, which holds the places of the committed order. The views of both databases hold
the same file. Its first line starts with ``#`` and names the columns, and every other line holds one signal
pin, with lengths in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Column
     - Holds
   * - 1
     - the port name, with the bit in brackets for a bus (``ing_tdata[17]``)
   * - 2
     - the edge: ``north``, ``south``, ``west`` or ``east``
   * - 3
     - the layer of the pin shape
   * - 4
     - the centre of the shape along its edge (x on the north and south edges, y on the west and east edges)
   * - 5 to 8
     - the shape, as its lower left and upper right corners (x, y, x, y)
   * - 9
     - the order along the edge, counted from 1 at the west end of the north and south edges and at the south
       end of the west and east edges

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk``
     - 869 ps
     - functional
     - the core clock, 1.15 GHz
   * - ``axil_clk``
     - 1,738 ps
     - functional
     - ``clk`` divided by two outside the block, by the chip's control fabric
   * - both clock ports
     - 10 ns
     - scan shift
     - the 100 MHz scan clock

The two functional clocks are synchronous and every path between them is timed, so the block has no
synchronizer. Each rising edge of ``axil_clk`` must fall on a rising edge of ``clk`` at the block's pins.
Inside the block the ``axil_clk`` root is delayed by a buffer chain so that it reaches the control registers
at the same time as ``clk``, and the clock tree stage stops when the two end more than 30 ps apart there at SS
or FF. The chip therefore delivers the two clocks aligned at the block's pins, not at its registers.

The register paths between the two clocks leave the margin below, with the derates and uncertainty of the
functional constraints and the wires extracted (``make views-timing`` and ``make kit-eco-views-timing``). An
``axil_clk`` edge that arrives later than the ``clk`` edge at the pins takes from the hold of the paths from
``clk`` and from the setup of the paths from ``axil_clk``, and an earlier one takes from the other two.

.. list-table::
   :header-rows: 1

   * - Paths
     - Database
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``clk`` to ``axil_clk``
     - frozen
     - 118.2
     - 65.2
     - 40.7
   * - ``clk`` to ``axil_clk``
     - kit update ECO
     - 92.0
     - 81.7
     - 47.9
   * - ``axil_clk`` to ``clk``
     - frozen
     - 104.4
     - 140.4
     - 41.4
   * - ``axil_clk`` to ``clk``
     - kit update ECO
     - 116.1
     - 128.4
     - 34.9

The ``axil_clk`` edge must therefore arrive at the pins no more than 40.7 ps after the ``clk`` edge and no more
than 34.9 ps before it. Both limits are set by hold at FF. A late ``axil_clk`` edge is bound by the frozen
design's paths from ``clk`` to ``axil_clk`` (40.7 ps, 47.9 ps in the ECO). An early one is bound by the ECO's
paths from ``axil_clk`` to ``clk`` (34.9 ps), and the frozen design alone would allow 41.4 ps on the same paths.
That window belongs to the chip's clock tree and must also hold the skew that the chip adds between the two
pins. The crossings were not timed in scan shift.

The mean clock arrival at the block's port registers, from sign-off's clocks check on the frozen database of
``d5a932e``, is given below. The timing models hold these trees as clock tree arcs, so you
must time the top with propagated clocks. With ideal clocks a timer takes the block's tree out of every arc. In
a top of one instance the SS clock-to-output of ``egr_tvalid`` in the frozen design's model of ``d5a932e`` then
read 147.0 ps instead of 638.6 ps, and the setup slack of ``ing_tvalid`` moved from 1,040.0 ps to 645.3 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 689 port registers
     - 466.4
     - 359.1
     - 298.7
   * - ``axil_clk``, 99 port registers
     - 488.6
     - 363.6
     - 289.8

The same check found every port register of ``clk`` within 24.9 ps of the mean at SS (17.7 ps at TT and 14.7 ps
at FF), against its limit of 43.5 ps (5% of the ``clk`` period), and every port register of ``axil_clk`` within
0.6 ps at SS and 1.3 ps at FF. In the kit update ECO the ``clk`` port registers lie within 30.2 ps of their
mean at SS (20.6 ps at TT and 16.7 ps at FF), with a mean of 485.5 ps at SS.

Resets
------

Both resets are active low and synchronous to their own clock. Each is registered at its port and once more
before it reaches the logic, so the minimum lengths below count at the port. No port accepts a transfer
while the logic behind it is in reset, as the Cancan-TRE interface, section Resets, states.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - closes every session, frees every chunk, clears the counters and registers, and ends the AXI4-Lite
       transaction in flight with SLVERR
   * - ``axil_rst_n``
     - ``axil_clk``
     - 4 ``axil_clk`` cycles
     - ends the AXI4-Lite transaction in flight without a response and keeps the configuration, counters
       and sessions
   * - both
     -
     - the longer of the two
     - both effects

After ``rst_n`` rises the block initializes its contexts and free lists in 300 ``clk`` cycles or fewer.
``ing_tready`` stays low and ``STATUS.READY`` reads 0 until then. Both resets are timed inputs. ``rst_n`` has
the core budget of 350 ps on ``clk``, and ``axil_rst_n`` the AXI4-Lite budget of 950 ps on ``axil_clk``.

Port budgets
------------

The external delays are the specification's, and the neighbours must meet them. The block takes the rest of
the period, which holds the clock uncertainty of 26 ps for setup. Every port delay counts from the block's
mean clock arrival at its registers, not from its clock pin, so the neighbour's own port registers must be
clocked at that arrival (see `Clocks`_). The inputs are timed with the drive of a ``BUFx4_ASAP7_75t_L`` and
the outputs with the loads below. The minimum external delays are 0, so the block meets hold at its ports
without help from the neighbours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Block's share (ps)
     - Load (fF)
   * - ``ing_*`` in and out
     - ``clk``
     - 350
     - 519
     - 4
   * - ``egr_*`` in and out
     - ``clk``
     - 350
     - 519
     - 4
   * - ``axil_*`` in and out
     - ``axil_clk``
     - 950
     - 788
     - 10
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 350
     - 519
     - 4

In scan shift every port has 3,000 ps of external delay on the 10 ns scan clock. The worst slack at each port
group, timed by the router at SS on the written functional constraints with the extracted wires of each
database, is given below with the hold slack at SS. At FF (``VIEWS_TIMING_CORNER=FF``) every port group meets
hold too. The least slack is at the ``axil_*`` inputs, 13.1 ps in the frozen design and 12.3 ps in the ECO.
Next come the ``ing_*`` inputs (17.5 ps) and ``egr_tready`` (17.7 ps) in the frozen design, and the ``egr_*``
outputs (19.3 ps) and ``scan_out`` (23.3 ps) in the ECO. In the ECO the router reads the scan input of lane 3's
first chain flop 2.5 ps short of its port budget at SS, where sign-off's slack check lists its open setup
misses.

.. list-table:: Frozen design (``make views-timing``)
   :header-rows: 1

   * - Ports
     - Setup slack (ps)
     - Worst setup end
     - Hold slack (ps)
   * - ``ing_*`` inputs
     - 57.2
     - ``u_ingress.port_beat[175]``
     - 40.1
   * - ``ing_tready``
     - 187.7
     - ``ing_tready``
     - 180.0
   * - ``egr_tready``
     - 53.1
     - ``u_release.egr_tdata[245]``
     - 29.3
   * - ``egr_*`` outputs
     - 115.4
     - ``egr_session[7]``
     - 73.3
   * - ``axil_*`` inputs
     - 370.9
     - ``u_csr.w_full``
     - 43.1
   * - ``axil_*`` outputs
     - 480.4
     - ``axil_bvalid``
     - 155.6
   * - ``rst_n``, ``scan_in``
     - 25.6
     - ``g_lane[3].u_lane.p1_interval_limit[2]``, scan input
     - 94.0
   * - ``scan_out``
     - 35.1
     - ``scan_out[15]``
     - 76.5

.. list-table:: Kit update ECO (``make kit-eco-views-timing``)
   :header-rows: 1

   * - Ports
     - Setup slack (ps)
     - Worst setup end
     - Hold slack (ps)
   * - ``ing_*`` inputs
     - 50.9
     - ``u_ingress.port_beat[128]``
     - 67.4
   * - ``ing_tready``
     - 212.1
     - ``ing_tready``
     - 160.7
   * - ``egr_tready``
     - 18.0
     - ``u_release.egr_tdata[245]``
     - 55.4
   * - ``egr_*`` outputs
     - 99.0
     - ``egr_session[6]``
     - 63.2
   * - ``axil_*`` inputs
     - 390.3
     - ``u_csr.axil_arready``
     - 39.1
   * - ``axil_*`` outputs
     - 497.8
     - ``axil_bvalid``
     - 144.3
   * - ``rst_n``, ``scan_in``
     - -2.5
     - ``g_lane[3].u_lane.p1_interval_limit[2]``, scan input
     - 85.5
   * - ``scan_out``
     - 17.0
     - ``scan_out[15]``
     - 59.6

Sign-off times the frozen design with its own extraction and need not agree with the router at every port. Its
reports list only the five worst paths of each clock and corner. In the full sign-off of ``dd1021b`` no port
path is among them for setup at SS, where the worst ends lie inside the block. The path from ``scan_in[15]``
into the scan input of the first flop of the east chain is the worst setup path at TT and FF (112.4 and
161.0 ps), and the worst hold paths at TT and FF lie inside the block (15.6 and 7.1 ps). In the kit update
ECO's slack check that path misses setup at SS by 15.7 ps.
Sign-off's figures are the ones that count. In the router's timing at SS every port group of the frozen design
meets its share, the scan inputs by only 25.6 ps, and in the ECO the scan inputs miss theirs by 2.5 ps.

Power
-----

The supply pins are the M9 straps of the grid, 32 for ``VDD`` and 33 for ``VSS``. Each strap is 1.6 um wide
and runs north to south from y = 2.151 to 137.979 um. The straps repeat at a pitch of 21.6 um, with ``VDD``
from x = 7.96 um and ``VSS`` 2.6 um to the west of each ``VDD`` strap (from x = 5.36 um), and one more
``VSS`` strap at the east end (x = 696.56 um). You connect the chip's grid to the straps along their length.
Below them the block has M8 and M7 straps at half that pitch, with M7 pairs centred on the link macro columns,
M6 and M5 straps over the core, denser M5 straps over the link macros, and M1 and M2 rails. The abstracts of
both databases hold the same straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload (run ``workload``, seed 1, functional mode, TT)
     - 305.7 mW
   * - Of which macros
     - 221.9 mW
   * - Sequential cells
     - 39.4 mW
   * - Combinational cells
     - 26.2 mW
   * - Clock trees
     - 18.1 mW
   * - Leakage, in the figures above
     - 5.1 mW
   * - Static drop on ``VDD``
     - 1.67% (11.7 mV of 0.7 V), at the buffer ``rebuffer276979`` at (349.8, 52.7) um
   * - Static drop on ``VSS``
     - 1.01% (7.1 mV), at the clock buffer ``clkbuf_9_65__f_clk`` at (530.2, 82.1) um

Of the macros' 221.9 mW, 103.9 mW come from their Liberty views and 118.0 mW from the specification's
stated macro power (28 × 4 mW and 4 × 1.5 mW), so both are counted. The internal, switching and leakage power
add to 187.7 mW, and the stated macro power makes up the rest of the total. If the stated figure is meant to
replace the Liberty power of the memories rather than add to it, the total is 103.9 mW too high. The activity
comes from a simulation without cell delays, so glitch power is left out.

The static drop is analysed at 0.7 V with the power above and with ideal supplies along the whole length of
every M9 strap. Any drop between the bumps and the straps adds to the figures above. The block takes 1.67%
of the 3% per rail, and the chip's grid above the straps must keep its own share within the remaining 1.33%.
The kit update ECO upsizes cells. Its sign-off reads 309.0 mW on the same workload and a drop of 1.72% on
``VDD`` (12.1 mV) and 1.02% on ``VSS``, so it takes 1.72% of the 3% and leaves 1.28% for the chip's grid.

Hand-off views
--------------

``make views`` writes the views of both databases, the frozen design's into ``build/flow/views/`` and the kit
update ECO's into ``build/kit_eco/views/``. The ECO's views are written from its own database with the updated
Liberty views and extraction rules. Each set fails its check on a missing or empty view, on a constraint file
that reads a file outside the folder, and on an unreadable pin order line, and both sets passed it. The flow
guide, section Hand-off views, describes how each view is made.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``cancan_tre.gds``
     - the layout, with the memory cells empty (the kit has no layout of them)
   * - ``cancan_tre.lef``
     - the abstract, with the 792 signal pins, the M9 straps as ``VDD`` and ``VSS``, and obstructions
   * - ``cancan_tre.v``
     - the final netlist, without supply pins
   * - ``cancan_tre_pin_order.txt``
     - the pin order, described in `Outline and pins`_
   * - ``cancan_tre_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of the functional mode at each corner
   * - ``cancan_tre_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extracted wires of the block, for flat timing
   * - ``cancan_tre_func.sdc``, ``cancan_tre_shift.sdc``
     - the block's constraints of each mode, which stand alone

The two sets share the outline, the pins, the supply straps and the pin order file. The netlist, the
obstructions, the timing models and the SPEF differ, so you must take all of them from the same set.

Each model was written in a session with only its corner loaded. It holds setup and hold arcs at the 395
inputs, early and late clock-to-output arcs at the 390 outputs, the clock tree delays, the minimum period and
the pin capacitances. No model of the scan shift mode is written. The load tables of an output start at the
port's own capacitance inside the block, and a timer adds your load to it.

The setup and hold arcs carry the block's derates (5% on cells and wires, 10% on the memories), and the
clock-to-output arcs carry none. At SS the late clock-to-output arcs lie 29.9 to 37.7 ps below the block's derated
paths in the frozen design's model and 30.3 to 36.9 ps below in the ECO's. To give them the block's derate, set a
cell delay derate on the model's cell (``set_timing_derate -cell_delay -late 1.05`` and ``-early 0.95`` on
``[get_lib_cells cancan_tre_SS/cancan_tre]``). A cell delay derate leaves the setup and hold arcs as they are.
In a top of one instance this took the SS clock-to-output of ``egr_tvalid`` from 638.6 to 670.6 ps in the frozen
design's model, against 669.8 ps in the block's own derated timing, and from 647.5 to 679.9 ps in the ECO's,
against 679.1 ps. The FF models were compared with the block in the same way, and their late clock-to-output
arcs lie 17.7 to 21.7 ps below its derated paths. The TT models and the early clock-to-output arcs were not compared
with the block.

The models leave out the input drivers of the block's constraints, so that your own drivers are not counted
twice. Written with the drivers, the SS and FF models of both databases were the same files. The memory views
are typical only, so every arc through a memory and the minimum period of ``clk`` are estimates. That minimum
period is 890.3 ps in the frozen design's SS model and 904.7 ps in the ECO's, above the 869 ps clock, which is
the setup miss of `Open items`_.

.. list-table::
   :header-rows: 1

   * - Arc, first table entry
     - Frozen, SS (ps)
     - Frozen, FF (ps)
     - ECO, SS (ps)
     - ECO, FF (ps)
   * - ``clk`` to ``egr_tvalid``, late rise
     - 623.9
     - 370.5
     - 637.9
     - 379.6
   * - ``ing_tvalid`` setup, rise
     - -171.1
     - -125.2
     - -193.9
     - -141.2
   * - ``ing_tvalid`` hold, rise
     - 296.8
     - 197.3
     - 320.0
     - 214.8
   * - ``clk`` minimum period
     - 890.3
     - 648.0
     - 904.7
     - 655.2

Kit update
----------

The foundry's late kit update bans every SLVT flip-flop and latch and the lowest drive strength of every
combinational function that has more than one, and it raises wire capacitance by 8% on M1 to M4 and by 5%
on M5 to M7. ``eco/kit_update.py`` derives the banned list, the layer RC and the extraction rules from the
installed kit at build time. A trial on a placed design of an earlier RTL (``143c64c``) found 49,484 banned
instances, a third of the cells, most of them the x1 drive of AND-OR and OR-AND cells. The swap cost 4.4% of
cell area, and the swap and the new capacitance together cost 90.9 ps of setup slack at placement (runs
record Kit update trial on the placed design).

The ECO (``make kit-eco``) starts from a copy of the frozen routed database. It swaps each banned cell for the
next allowed drive of its function in its own flavour, repairs at the new capacitance with the banned cells
barred, legalizes, routes the changed nets and extracts again with the updated rules. It then repairs in rounds
on its routed wires, three at most, and goes on while slew misses remain. Each round places its new and
resized cells with the others locked and routes again only the nets that it changed. The nets of pins still
over the slew limit are then routed again from a new global route. Hold is repaired with 15 ps more
uncertainty at the ingress skid registers than the constraints give. Built at ``dd1021b`` on the frozen
database, its summary reads:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Banned instances swapped
     - 60,249
   * - Cells of another master after the swap and the first repair
     - 60,393
   * - Cells added by the first repair
     - 575
   * - Cells moved by legalization
     - 41,389
   * - Rounds on the routed wires
     - 3, with 619 cells resized, 1,317 added and 2,827 nets routed again
   * - Nets of slew pins routed again after the rounds
     - 0
   * - Nets routed again in all
     - 125,406
   * - Router violations at the end
     - 0

.. list-table::
   :header-rows: 1

   * - State, router's timing
     - Setup SS (ps)
     - Total SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
     - Pins over the slew limit
   * - Frozen design, kit's rules
     - -21.0
     - -0.1
     - +17.2
     - -4.5
     - 0
   * - Frozen design, updated rules
     - -49.2
     - -2.0
     - +17.3
     - -4.5
     - 16
   * - Routed, before the first round
     - -71.1
     - -7.8
     - +19.4
     - +2.7
     - 8
   * - After the ECO, updated rules
     - -35.7
     - -6.0
     - +28.9
     - +5.8
     - 0

The hold figures include the skid registers' extra uncertainty, which is why the frozen design reads -4.5 ps at
FF here. All three rounds ran and left no pin over the slew limit. The worst setup slack after the ECO,
-35.7 ps, is 13.5 ps better than the frozen design's under the updated rules and 14.7 ps worse than under the
kit's rules, and the total negative slack of the ECO is larger than the frozen design's with either set of
rules. The outline, the
pins, the pin order and the grid do not change, but the netlist, the timing models and the SPEF do, and the
ECO's views hold them (see `Hand-off views`_). The ECO's slack check reads its setup at SS open (see
`Open items`_).

Open items
----------

The open items of the block that reach the integrator are listed below. The full list is in the README,
section What is open.

- Setup misses at SS by 17.9 ps on 50 of 59,514 ends, 0.24 ns in all, in the full sign-off of the frozen
  design at ``dd1021b``, which reads SIGNOFF OPEN. The worst ends lie inside the block, at the resolver's
  ``ivl_lo`` registers and the control unit's ``context_q`` register. Setup at TT and FF and hold at every
  corner are met, hold at FF by 7.1 ps. The SS model still gives a minimum period above the clock period
  (890.3 ps).
- In the router's timing at SS every port group of the frozen design meets its setup share, the scan inputs
  only by 25.6 ps. In the kit update ECO the scan inputs miss theirs by 2.5 ps in the router's timing and by
  15.7 ps in sign-off's.
- The clock crossings leave 40.7 ps for a late ``axil_clk`` edge and 34.9 ps for an early one against the
  ``clk`` edge at the pins (see `Clocks`_).
- The block takes 1.67% of the 3% drop limit on ``VDD`` with ideal supplies along its M9 straps, which leaves
  1.33% for the chip's grid above it. The kit update ECO takes 1.72%, which leaves 1.28%.
- The kit update ECO is built and its views are written. Its full sign-off reads SIGNOFF OPEN with setup at
  SS missed by 47.7 ps on 512 ends (6.62 ns in all) at the raised capacitance. Every other group passes, with
  hold met by 5.2 ps at FF.
- The memory views are typical only, so every timing and power figure is an estimate.
