Unit resets, the read result and the lanes' free-count copy
=========================================================

The full sign-off of the design at ``5512b37`` missed setup at SS by 81.9 ps on 168 ends, and the routed
and repaired flow by 108.0 ps. Four groups of paths were traced to the RTL, and each was changed at its
cause after RTL freeze. This record covers those changes and one placement of the result. Nothing beyond
placement was run on the new RTL.

Causes
------

The paths below are the worst of each group in the reports of the reference build at ``5512b37``.

- The chunk manager's free count and a lane's chunk check. Sign-off's worst end ran from lane 2's
  ``p2_chunk_base[1]`` through the 14-bit sum of the chunk check, ``head_take`` and 250 um of wire to
  ``u_chunk_mgr.head_take_hold`` (-81.9 ps). The next, ``u_chunk_mgr.avail_chunks[4]`` into lane 0's
  context macro (-74.0 ps), carried the free count from x = 284 um to lane 0 at the west end before the
  same sum. At placement the first group was at -20.3 ps.
- The core reset. ``core_rst`` was one register at x = 223 um whose tree reached every synchronous reset
  and every clock gate enable of the block. Its path into ``u_csr.context_q[61]`` missed by 71.8 ps at
  sign-off and by 302.7 ps after global routing.
- The read response. ``u_csr.g_bytes[1].latched[1]`` into ``u_csr.response_data[1]`` missed by 70.7 ps at
  sign-off. The counters spread from x = 91 to 311 um, and ``response_data`` sat near x = 90 um, pulled
  towards the port registers at the west pins.

  ::

    u_csr.g_bytes[1].latched[1]$_DFF_P_/QN   632.3
    rebuffer67662/Y                           973.2   (five repeaters, 541 ps of wire)
    u_csr.response_data[1]$_DFF_P_/D         1373.3   slack -109.0 (routed)

- The lanes' inputs from the west end. ``u_ingress.queue[0][14]`` into lane 2's ``p0_len[3]`` missed by
  113.4 ps after routing, through the lane's clamp of the length and 700 um of wire. The ingress had
  already clamped the length. ``u_csr.g_class[2].stored[17]`` into lane 3's ``cfg_window_m1[2][7]``
  missed by 108.1 ps, through the subtract of the window and the same distance.

Changes
-------

- Each unit registers its own ``core_rst`` from the port register ``rst_n_port`` (commit ``531da25``). The
  top keeps one copy for the lane order and the ready flag. The reset still acts from the second edge after
  the port samples it, so the minimum lengths and the port behaviour are unchanged.
- The control unit registers the read data in ``read_result`` and loads ``response_data`` from it a cycle
  later, and the acknowledge waits for that load (``fd7f3e8``). Every access now takes one more ``clk``
  cycle before its response.
- The lane takes the length from the header queue without a clamp (``97dc368``).
- Each lane takes the class limits, the defaults and the reserve through a stage of plain registers
  (``bdc99ee``). A lane now uses a new value two cycles after the register changes.
- Each lane keeps ``avail_room``, the free count less the reserve and the reservation in flight, and
  subtracts its need from it in cycle 1. Cycle 2 takes off the reservation of one cycle earlier on six bits
  and compares the one in flight (``f24d11a``). The free count no longer enters cycle 2, and the 14-bit sum
  left cycle 2 for cycle 1. A first placement formed the copy's high part less one and less two after the
  sum, and that missed by 9.7 ps from lane 0's ``d_reserve_add[0]``; they are now summed beside it.

Results at placement
--------------------

Both placements ran the flow's synthesis, floorplan and placement at 4 threads. The slacks are the worst
of each group at SS with ideal clocks and wires estimated from placement, read from the placed databases.
Every figure rests on the typical-only SRAM views, so each is an estimate.

.. list-table::
   :header-rows: 1

   * - Group (worst end)
     - ``5512b37`` (ps)
     - ``f24d11a`` (ps)
   * - Into ``u_chunk_mgr.head_take_hold``
     - -20.3
     - +37.0
   * - From ``u_chunk_mgr.avail_chunks``
     - -4.3
     - +72.2
   * - Into the lanes' ``d_reserve_add``
     - -17.4
     - +33.5
   * - Into the lanes' context and interval macros
     - -36.1
     - +3.6
   * - Into the lanes' ``avail_room`` copies
     - not in the design
     - +24.6
   * - Into ``u_csr.context_q``
     - +48.8
     - +51.9
   * - Into ``u_csr.response_data`` or ``read_result``
     - +30.3
     - +42.8
   * - Into the lanes' ``p0_len``
     - +101.6
     - +81.8
   * - Into the lanes' ``cfg_*``
     - +53.0
     - +99.2
   * - Into the lanes' configuration stage
     - not in the design
     - +122.9
   * - Whole block, WNS and TNS
     - -36.1, -0.23 ns
     - -94.7, -0.09 ns, one end
   * - Synthesized cells and registers
     - 133,048 and 27,238
     - 132,995 and 27,993
   * - Placed area
     - 64,227 um2
     - 64,449 um2

The reset, the read response, the segment length and the configuration copies already met at placement in
the reference build and missed only after routing, so placement does not show what their changes gained.
The one end that misses at ``f24d11a`` is ``u_resolver.first_read``, from ``u_resolver.ivl_hi[5][11]``,
which none of the changes touches apart from the resolver's own reset register. It met by 68.9 ps in the
reference build. The setup repair reported every end met before its last sizing pass,
and the path is left in weak LVT and RVT cells::

    repair_timing: 0 endpoints miss (305 before). Slack: worst 3.071
    u_resolver.first_read$_DFFE_PP_/D   819.5  914.2  -94.7 (VIOLATED)

Chunk check proof
-----------------

``checks/chunk_fits_proof.sv`` now proves the lane's room after the need and the cycle 2 check equal to the
copy less the need and both reservations in flight, over the copy's range of -1,087 to 2,047 chunks, and its
task ``wide`` fails without that range. ``checks/chunk_reserve_check.sv`` models the chunk manager's count and
the lane's copy as the RTL forms them, with any takes, frees, reclaims and returns, and asserts that the free
count less the reservations, plus the chunks held for in-order data and the head shares not yet returned,
never falls below the reserve. It passes to a depth of six cycles from reset in about two minutes, and its task ``stale``,
which leaves out the reservation of one cycle earlier, fails in the sixth cycle. No induction over it closed
within 15 minutes, with z3, yices or PDR, so the reserve is checked only over those six cycles.
``make check-proof`` and ``make check-proof-bad`` run both.

Bench runs
----------

All twelve runs of ``tb/tb.mk`` (``make sim``) pass on the RTL of ``f24d11a``, with
``beats_per_kcycle`` 908, ``headers_per_kcycle`` 980 and ``inorder_latency_cycles`` 14, as before. The
testbench was not changed. The project's four-state reset check passes on the placed netlist of
``f24d11a``, with all 12 control outputs known from the release of the reset through 400 cycles, and its
bad case fails as it must.

Not run
-------

The clock tree, routing, the repair ECO and sign-off were not run on the new RTL, so the routed misses of
the reset, the read response, the segment length and the configuration copies are not yet measured. The
coverage and mutant checks of sign-off were not run. The resolver's ``first_read`` end is left for the
next placement.
