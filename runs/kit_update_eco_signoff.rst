Full sign-off of the kit update ECO with useful skew
====================================================

The repair ECO's useful skew adds clock-path buffers and hold buffers to the frozen database of ``dd1021b``,
and the kit update ECO was built again on that database. Only sign-off's slack and electrical checks had run on
the new kit update ECO, so its DRC, LVS, routing, drop, power, clock and frozen-table figures were those of the
database of ``d5a932e``, and the clock check had not read the slew of the new clock buffers.

What was run
------------

The kit update ECO was rebuilt at ``0e9db1f`` from the frozen database of ``dd1021b``. A fresh checkout gives its
scripts new dates, and its make rule then compared dates, so the ECO ran again. It gave the same router figures
as before (-35.7 ps, TNS -6.02 ns, hold +5.8 ps, no violation, no banned instance). The rule now compares the
content of its inputs. A first sign-off of this database was stopped after 27 minutes, because the views target
rebuilt the ECO under it once the new sum file was first written. The ECO and its GDS were built again and
``make kit-eco-signoff-command SIGNOFF_FLAGS=--record`` ran alone on four jobs, in 82 minutes.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1532 s
           fail setup/func/SS: -0.047709 ns (at least 0), g_lane[2].u_lane.cmd_done$_DFF_P_/QN to
           u_csr.context_q[16]$_DFF_P_/D; 512 of 59514 endpoints miss, by 6.616 ns in all
   PASS  clocks       16 of 16 items passed, 3204 s
   PASS  routing      6 of 6 items passed, 3817 s
   PASS  drc          3 of 3 items passed, 4516 s
   SIGNOFF OPEN cancan_tre_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt,
   levels, faults, record

Every group but the slack check passes, so nothing needed mending. The clock check read the slew at 27,816
clock pins in each mode at TT, at most 42.9 ps (``g_lane[1].u_lane.d_release_point[2]``) against 60 ps. The
electrical check found no pin over its slew limit of 320 ps at SS, TT or FF in either mode.

.. list-table::
   :header-rows: 1

   * - Kit update ECO, full sign-off
     - Layout of ``d5a932e``
     - Useful skew (``dd1021b``)
   * - Setup at SS
     - -117.6 ps, 791 ends, 20.07 ns
     - -47.7 ps, 512 ends, 6.62 ns
   * - Hold, worst corner
     - +3.5 ps
     - +5.2 ps at FF
   * - ``clk`` port registers from their mean, SS, TT, FF
     - 28.9, 19.6, 15.8 ps
     - 30.2, 20.6, 16.7 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.66%, 1.08%
     - 1.72%, 1.02%
   * - Power on the workload, TT
     - 308.8 mW
     - 309.0 mW
   * - Cell area, wire length
     - 27,406.9 um2, 3.118 m
     - 27,473.6 um2, 3.131 m

The figures went to ``runs/signoff.csv`` under ``cancan_tre_eco``.

Not run
-------

The DRC deck ran on 213 of the die's 1,065 windows, as in every sign-off. ``signoff run --release`` was not run
on either database. Every timing and power figure rests on the typical-only SRAM views, so it is an estimate.
