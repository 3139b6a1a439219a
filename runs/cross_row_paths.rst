Cross-row paths into the control unit and the resolver's head load
==================================================================

The frozen sign-off of the layout of ``d5a932e`` misses setup at SS by 110.7 ps on 177 ends. The layout of
``d283e7f``, before the finish-step changes, missed by 32.2 ps on 5 ends, and that of ``eb1a9d2`` by 107.8 ps on
409. Two groups lead, and both cross the row.

.. code-block:: text

   g_lane[2].u_lane.cmd_done -> u_csr.context_q[45]     -110.7 ps  (52 ends, 2.49 ns)
   g_lane[3].u_lane.p1_ivl   -> u_resolver.ivl_lo[3][9]  -66.8 ps
   u_resolver.queue_count    -> u_resolver.ivl_hi[2][4]  -62.7 ps

Cause
-----

Lanes 0 and 1 stand at the west end of the row and lanes 2 and 3 at the east end. The control unit sits at the
west end and the resolver's head registers near x 440 um. Both worst paths run far past their ends, read from
the placed cells of the repaired database:

- The done flag of lane 2 was placed at x 311 um, between its loads in the control unit and the 80 gates that
  select the lane's context. The flag went east to the select of lanes 2 and 3 at x 622 um, and the selected
  context came back west to the context register at x 172 um, some 760 um in all through 25 repeaters. The
  capture clock behind the context gate comes 82 ps before the launch clock in the path. With the derates
  removed, the tree gives 477.7 ps at the flag's clock pin and 457.6 ps at the context register's, so 20.1 ps
  comes from the tree and the rest from the 5% derates on the two branches, less 21.8 ps of reconvergence credit.
- The interval bound of lane 3 went west from x 670 um to the queue's read select at x 109 to 195 um and back
  east to the bound register at x 421 um. The merge of the lanes' decisions feeds the eight queue entries, whose
  4,488 registers spread from x 183 to 551 um, and the select of each bit lands beside its entries.

Trials
------

Each trial was laid out from synthesis in a build folder of its own, with the flow of ``d5a932e``.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Placement (ps)
     - Clock tree (ps)
     - Global route (ps, TNS ns)
     - Detailed route (ps, TNS ns)
     - Repair ECO (ps, TNS ns)
   * - Layout of record
     - ``8af942d``
     - -5.0
     - -20.2
     - -279.6, -30.7
     - -127.5, -6.99
     - -95.7, -3.85
   * - Command response register loaded on the firing cycle, and a placement region for the queue and head
       registers between the lanes
     - ``9b7ed6c``
     - -1.1
     - -10.0
     - -540.1, -493.9
     - not run
     - not run
   * - The same without the region
     - ``9b7ed6c``
     - -2.0
     - -22.7
     - -270.2, -110.7
     - not run
     - not run
   * - Response loaded from the decision stage, and the load select taken from 16 copies of the empty flag
     - ``a21acbc``
     - +0.8
     - +5.6
     - -575.9, -174.2
     - -404.7, -105.9
     - stopped
   * - Response loaded from the decision stage
     - ``685bd48`` with the resolver of ``8af942d``
     - +9.2
     - -3.8
     - -316.6, -95.9
     - -255.2, -59.1
     - -252.9, -88.8
   * - The same, with the decision queue written a cycle later from a pending register
     - ``4ad0abd``
     - +5.9
     - -20.8
     - -221.1, -98.2
     - -228.1, -60.8
     - not run

The command response register takes the done flag's select off the cross-row path, so that the response of an
east lane crosses from a register. Loaded on the firing cycle, its 80 loads waited on the other lanes'
decision stages and sat towards the control unit (lane 2's decision flag into lane 3's response, -226.3 ps at
global route). Loaded from the decision stage, it held the context read and passed ``make command-response``,
a monitor that counts any other lane's context beside a response (0 in the csr and random runs, 92 in the csr
run of ``8af942d``).

The placement region held the queue's 4,488 registers and the head's 534 in a box 112 um wide between the
lanes. Global routing crowded there, and setup fell to -540.1 ps. The copies of the empty flag each selected a
slice of the entry, which met timing through the clock tree, but the global route overflow rose from 7,518 to
34,933 tracks over 115% with its hot spot beside the resolver, and setup fell to -404.7 ps after detailed
routing, which ended with 5,831 violations. The pending register writes the queue a cycle after the decision,
so that the merge of the lanes' decisions feeds one register and the head's bypass alone, and an entry popped
or given a chunk in the next cycle is read from the register. Every sign-off run and the rate table over seeds
1 to 16 gave exactly the figures of ``8af942d``, and reading the queue without the register failed the
workload, overlap, random, limits and headers runs.

In every trial the leading groups moved and stayed: the lanes' paths into the control unit (the context
register, and in one trial the reclaim counter at -255.2 ps), the head load from the queue's count and read
pointer, and the payload's resolver read at -178.7 ps. None ended near the layout of record, so the RTL was
returned to ``8af942d`` (``3bf9762``) and the layout of ``d5a932e`` stays the design's. The trial RTL runs at
``4ad0abd``.

Useful skew in the repair ECO
-----------------------------

On the repaired database of ``d5a932e`` with sign-off's SS parasitics, the worst slack into and out of each
group of the capture registers is:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Worst into D (ps)
     - Worst out of Q (ps)
   * - ``u_csr.context_q``
     - 85
     - -110.6
     - +313.5
   * - ``u_resolver.ivl_lo``
     - 96
     - -66.8
     - +16.2
   * - ``u_resolver.ivl_hi``
     - 96
     - -62.7
     - +60.2
   * - ``u_resolver.head_q``
     - 322
     - -48.7
     - +39.4
   * - ``u_resolver.last_head``
     - 10
     - -32.6
     - +340.4
   * - ``u_resolver.first_head``
     - 10
     - -14.4
     - +284.0

Register by register, 179 of the 181 missing ends had more room out of Q than they missed by. The repair ECO
now ends with ``flow/useful_skew.tcl``: each missing register gets its clock later by a chain of ``BUFx3``
cells in front of its clock pin, shared by the missing registers of its leaf net, and hold is repaired again
with the scan enable free. Without that repair, the later clocks left hold at FF at -48.8 ps, on the paths
into the context register from lane 1 and from its scan neighbours.

.. list-table::
   :header-rows: 1

   * - Form
     - Chains
     - Cells added
     - Router, SS (ps, TNS ns)
     - Hold, FF (ps)
   * - None (layout of record)
     - none
     - none
     - -95.6, -3.83
     - +9.7
   * - Clock moved 10 ps past each miss, 10 ps kept out of Q, a register without room for its whole need left
       (``6712096``)
     - 119 on 54 leaf nets
     - 580
     - -21.4, -0.079
     - +9.6
   * - The ends within 15 ps of a miss taken too, 25 ps past each miss, 15 ps kept
     - 197 on 94 leaf nets
     - 799
     - -68.9, -0.399
     - +9.6
   * - Only missing ends, 25 ps past each miss, 10 ps kept, a register without room for its whole need left
     - 160 on 53 leaf nets
     - 720
     - -68.8, -0.316
     - +9.6
   * - The same, a register given what room it has (``dd1021b``)
     - 164 on 55 leaf nets
     - 726
     - -21.4, -0.077
     - +9.6

Sign-off's slack check of the first form read setup at SS -19.2 ps on 58 ends (0.30 ns), against -110.7 ps on
177 ends, with hold and the electrical check passing. Eighteen of those ends were the context register, which
sign-off read 15 to 20 ps worse than the router, so the clock now moves 25 ps past each miss. With the near
misses taken too, a chain at a launching register and one at its capturing register added up, and lane 3's
sequence register fell to -68.9 ps. Leaving a register that has less room than it needs did the same at that
register, which the first form had moved by its room. The last form gives every missing register what room it
has. Two registers have none, an interval bound and the resolver's current position, whose outgoing paths are
themselves near a miss.

Sign-off of the last form
-------------------------

.. code-block:: text

   frozen design, make signoff-command SIGNOFF_FLAGS=--record
   OPEN  slack  35 of 36 items passed
     fail setup/func/SS: -0.0179 ns (at least 0), g_lane[3].u_lane.d_release_point[3]$_DFF_P_/QN to
     u_resolver.ivl_lo[6][5]$_DFFE_PP_/D; 50 of 59514 endpoints miss, by 0.2365 ns in all

   kit update ECO, signoff run --only slack,electrical
   OPEN  slack  35 of 36 items passed
     fail setup/func/SS: -0.047709 ns (at least 0), g_lane[2].u_lane.cmd_done$_DFF_P_/QN to
     u_csr.context_q[16]$_DFF_P_/D; 512 of 59514 endpoints miss, by 6.616 ns in all

.. list-table::
   :header-rows: 1

   * - Sign-off, SS setup
     - Frozen design
     - Kit update ECO
   * - Layout of ``d283e7f``, before the finish-step changes
     - -32.2 ps, 5 ends, 0.09 ns
     - -60.7 ps, 566 ends, 6.85 ns
   * - Layout of ``d5a932e``
     - -110.7 ps, 177 ends, 4.54 ns
     - -117.6 ps, 791 ends, 20.07 ns
   * - Repair ECO with useful skew (``dd1021b``)
     - -17.9 ps, 50 ends, 0.24 ns
     - -47.7 ps, 512 ends, 6.62 ns

The frozen design's hold at FF is +7.1 ps (was +3.4 ps), TT setup +112.4 ps and FF +161.0 ps. The kit update
ECO reads hold +5.2 ps at FF on an ingress skid scan path, TT +88.6 ps and FF +140.2 ps, and no pin over an
electrical limit. In the kit update ECO the later clocks stay, and the raised capacitance takes back part of
their gain on the same paths, with the resolver's junction frees into the reclaim queue and the ingress's
second-word flag into the release unit added.

What was not run
----------------

No RTL trial reached sign-off, the kit update ECO or the views. Placement was judged on one placer seed a
trial. The middle two forms of the useful skew were judged by the router alone, and the first by sign-off's
slack and electrical checks alone. The kit update ECO of the last form went through sign-off's slack and
electrical checks only, so its DRC, LVS, routing, drop, power, clock and frozen-table checks were not run.
