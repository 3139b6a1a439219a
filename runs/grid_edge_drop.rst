Static drop at the north edge and over the link macros
======================================================

The full sign-off of the design at ``5512b37`` failed the static drop on VDD by a hair, at the input buffers
in the top row where the ingress pins gather:

.. code-block:: text

   drop/VDD fail 3.003 % (at most 3), 21 mV at input56685 (546.777, 140.13)
   drop/VSS pass 2.9551 % (at most 3), 20.7 mV at input56715 (550.881, 139.86)

The drop was 2.79% at ``a46be6b``. This record gives the cause, the change of ``flow/grid.tcl`` made for it at
``01197f9`` and ``f324ec6``, and the runs that judge it at the outline of ``cb9c02f`` (die 700.65 by 140.13
um).

Cause
-----

In the outline of ``5512b37`` the core ended at y = 140.67 um, and the last M6 pair lay at y = 132.96 and
133.34 um, so the top 26 rows were fed only along M5. The worst cell sat 10 um from the nearest VDD M7 strap,
half way between two of them (x = 535.16 and 556.76 um). The VDD M8 strap at y = 138.36 um passed within 2 um
of it, but M8 reaches the cells only through M7, which met it every 21.6 um. The current therefore ran along
M8 to M7, down M7 to the last M6 pair, along M6 and up 7 um of M5 into the rails.

The load there was also heavy. The window from x = 535 to 557 um over the top 10.7 um held 184 of the
block's 388 input buffers and drew 1.18 mW on the workload, against 0.57 mW in an average window of that size
along the top rows.

Quick analyses with OpenROAD's ``analyze_power_grid``, run by the router on the routed database of ``5512b37``
showed that no single layer held the drop. Each row below divides one layer's resistance by ten. These
analyses take each instance's power from sign-off's power report of ``5512b37`` and the kit's wire values,
feed the net over its M9 pins, and read 3.10% where sign-off read 3.003%, so they serve only to compare. Their
scripts are not part of the project.

.. list-table::
   :header-rows: 1

   * - Layer at a tenth of its resistance
     - Worst VDD drop (mV)
     - Worst in the top 5 um (mV)
     - Worst over the macro row (mV)
   * - none
     - 21.72
     - 21.72
     - 20.99
   * - M1
     - 19.74
     - 17.64
     - 19.74
   * - M5
     - 17.58
     - 16.74
     - 17.22
   * - M6
     - 18.78
     - 18.23
     - 18.78
   * - M7
     - 17.83
     - 17.83
     - 15.72
   * - M8
     - 19.80
     - 19.80
     - 17.86
   * - any via layer
     - 21.34 or more
     - 21.34 or more
     - 20.59 or more

The new outline of ``cb9c02f`` made two things worse. The core is 2.7 um lower, so the highest VDD M8 pair
no longer fits under the north edge. The highest one lies at y = 116.76 um, and the top rows reach M8 over
20 um of M7. The link columns moved 1.9 um east while the M7 offset stayed at 13.8 um, so the pairs meant to
stand over them lay on the columns' west edges. Sign-off's check on the routed design of the new outline with
the old grid read 3.69% on VDD, at the input buffers in the top rows, and 2.76% on VSS (table below). The
256x32 macros draw 1.9 mA per 100 um² on sign-off's macro power, against 0.74 for the 256x128, and link
macro 1 read 18.6 mV on VDD and 19.0 mV on VSS.

Fix
---

``flow/grid.tcl`` now places the M7 and M8 straps from the database:

- M7 pairs 0.288 um wide at a 10.8 um pitch, in place of 0.544 um at 21.6 um. The offset is the mean over
  the four link macros of their centre, less the core's west edge and half the distance between the pair's
  centre lines, modulo the pitch, which is 7.008 um at this outline. Both columns then have a pair within
  0.08 um of their centre. At 21.6 um some payload macro was always left without M7 above it, whatever the
  offset.
- M8 pairs at a 10.8 um pitch, in place of 21.6 um, with a margin of 1.005 um at both core edges. The
  highest VDD strap runs from y = 135.37 to 136.97 um, under the top rows.
- The V6 cuts of the 0.288 um crossings are the kit's long cuts, set at a 0.34 by 0.08 um pitch.

The first version, ``01197f9``, took each offset to a strap's edge, while the grid takes it to the centre
line. Its M7 pairs stood 0.07 and 0.22 um from the column centres, and its M8 pairs left 0.2 um at the
south edge and 1.8 um at the north. ``f324ec6`` corrects both offsets.

M8 carries no signals, so its pitch costs no tracks. The M7 straps take 734 of the 10,880 M7 tracks against
620 before, counted as in the plan, section Power. M5, M6 and M9 are unchanged. The global router, run once
more on the placement of each run with the old grid and with the new one, overflowed by the same amount with
either grid (10,563 and 10,552 tracks on the first run's placement, 15,714 and 15,671 on the third's).

Nine other layouts were compared with the quick analysis on the placed design of the new outline. M7 at
21.6 um, with its offset taken from the links, left payload macro bank 1 ``u_ram_lo`` without M7 and raised
its drop to 22.9 mV. M7 at 10.8 um with the old width read 9.7 mV on VDD but takes 1,228 tracks. M7 straps
in the memories' own grid read 12.4 mV. The quick analysis took the power of renamed cells from their cell
type, so it understated the input buffers and placed the worst drop at link macro 1 (3.16% on VDD with the
old grid) where sign-off found the top rows. It served only to rank the layouts.

Runs
----

All three runs start from the RTL of ``9ebe269`` at the outline of ``cb9c02f``, with the synthesized netlist
of ``5512b37``. The first keeps the old grid, the others have the grids of ``01197f9`` and ``f324ec6``. Each
ran the flow at 4 threads, with detailed routing and the ECO at 8, while the machine was loaded well beyond
its 15 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Old grid
     - ``01197f9``
     - ``f324ec6``
   * - Placed WNS / TNS (ps)
     - -25.5 / -41.7
     - -0.6 / -0.6
     - -6.3 / -12.7
   * - Clock tree WNS (ps), hold (ps)
     - +1.9, +10.0
     - -7.2, +10.0
     - -12.4, +10.0
   * - Global route WNS (ps), hold (ps)
     - -385.0, -27.5
     - -325.9, -10.1
     - -269.5, +10.0
   * - Overflow after repair, tracks on edges
     - 4,332 on 4,201
     - 10,372 on 9,905
     - 15,918 on 14,873
   * - Routed WNS / TNS, hold
     - -207.3 ps / -70.3 ns, -11.0 ps
     - -165.9 ps / -13.8 ns, +5.3 ps
     - -100.6 ps / -5.0 ns, +1.5 ps
   * - After the ECO
     - -206.6 ps / -68.1 ns, +4.9 ps
     - -166.6 ps / -12.4 ns, +10.0 ps
     - -131.1 ps / -13.9 ns, +10.1 ps
   * - Detailed route and ECO violations
     - none
     - none
     - none

The overflow is the global router's own count. For the third run the congestion report lists only 10,433
edges (13,696 tracks). The overflow rose from run to run, nearly all of it on the horizontal
layers M2, M4 and M6, which the change does not touch. The grid changes no cell directly, but the placer sees
the straps, so each run placed differently, and the rerouted placements above show that the overflow follows
the placement, not the grid. Detailed routing ended clean in all three.

Sign-off's ir check alone (``--only ir``) on the final DEF of each run, which needs no GDS:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - ``5512b37``, old outline, full sign-off
     - 3.003%, 21.0 mV at input56685 (546.8, 140.13)
     - 2.955%, 20.7 mV at input56715 (550.9, 139.86)
   * - ``cb9c02f``, new outline, old grid
     - 3.688%, 25.8 mV at input56293 (552.1, 136.89)
     - 2.760%, 19.3 mV at clkbuf_9_15_0_clk (388.7, 51.30)
   * - ``01197f9``, new outline, new grid
     - 1.568%, 11.0 mV at hold286106 (551.9, 137.43)
     - 1.135%, 7.95 mV at input52500 (552.1, 136.62)
   * - ``f324ec6``, new outline, corrected offsets
     - 1.768%, 12.4 mV at clkbuf_3_0_0_clk (350.1, 75.87)
     - 1.391%, 9.74 mV at clkbuf_3_0_0_clk (350.1, 75.60)

With the kept grid the worst node of both rails is a clock buffer of the trunk between the two link
columns, 5 um from the M7 pairs on either side. The top rows near x = 552 um read 11.9 mV on VDD, against
25.8 mV with the old grid, and link macro 1 reads 11.0 mV on VDD and 5.3 mV on VSS. Sign-off read 1.4 mV
more on VDD than for ``01197f9``, where the worst node also moved. On one placement the quick analysis put
0.9 mV of that on the corrected offsets, at link macro 1. Every figure
rests on the macros' stated power and is an estimate. Sign-off counted 307 mW on the workload. Both runs of
the new grid passed each rail and failed only on the pending row of the drop, under which nothing fails now,
so that row must go.

Not run
-------

The kit update ECO was not run on the new grid. In the quick analysis, the routed design of ``01197f9`` with
every cell's power raised by half, and the macros' power as it was, read 1.71% on VDD and 1.43% on VSS. The
full sign-off, and with it the DRC deck on the new vias, was not run. Only the detailed router's own check
covered them. The ingress pins still gather at the east end of their span, and the drop was not judged with
the pins spread.