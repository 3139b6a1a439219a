Chunk manager, release and payload timing
==========================================

At ``7b8d4b3`` the placed paths of the chunk manager, the release unit and the payload banks missed the clock
by up to 229 ps. Most of them were late requests from other units that passed deep logic here before they
reached a register. The lanes' head take and the resolver's allocation take ran through the choice of the
next ready chunk, the resolver's link request ran through the refill and spill decisions into every ready
queue entry, and ``egr_tready`` ran through the output queue's count into its write enables. Inside the
release unit, the slot decision began at the read pointer of the 64-entry chunk list and ended at 256
enables of the bypass word, and the returned bank words passed an eight-way select, the word selects and
the rotation in one cycle.

Changes
-------

Chunk manager. The lanes and the resolver each read the oldest of two prefetched chunks. A take is only
held in a register, the second chunk is offered in the next cycle, and the prefetch registers shift and
refill from the held takes, so each late take reaches one register. The ready banks are ranked one-hot from
the rotation point. A spill moves the newest queue entry to its own register at once and a granted refill
pushes the list head a cycle later, so the queue side of both is decided from registers. The resolver's link
request selects last in the link bank inputs and in the reclaim grant. The reclaim walker's grant and the
list links of spills and reclaims are held in a register and applied a cycle later, while the walker is read
through its pending step, which keeps its rate. Returned reservations and the status free count take their
changes from registers.

Release unit. The window reads a front of four registers, which refills from a stage of two registers, which
refills from the chunk list store at its read pointer. Each chunk that can enter the window is compared with
the resolver's write registers and looked up in the bank state ahead of the window selects. The pops and the
run end select last. The bypass word loads in every cycle that a bypass could fire. The word selects of the
rotation are registered one-hot a cycle ahead. Every arriving beat is written into a four-entry circular
queue, and ``egr_tready`` only moves the read pointer and loads the port registers with values that are ready
before it arrives. The chunk list's ready is a register that keeps room for two pushes.

Payload banks. The read banks are selected into one register per requester and word parity in the macro
cycle, instead of a register per bank. The selects are registers, so their fan-out settles while the macros
read. The write data follows the write requests alone, and the release read selects last in the address.

Results
-------

Both placements ran ``make place`` at 4 threads in one worktree, with the lanes and the resolver as at
``7b8d4b3``. Ends are those below -43 ps in the path listing, by unit pair.

.. list-table::
   :header-rows: 1

   * - Unit pair
     - Ends at ``7b8d4b3``
     - Worst (ps)
     - Ends at ``4525b2d``
     - Worst (ps)
   * - Lane to chunk manager
     - 38
     - -228.8
     - 3
     - -121.4
   * - Chunk manager to chunk manager
     - 16
     - -204.2
     - 0
     - none
   * - Resolver to chunk manager
     - 272
     - -108.4
     - 0
     - none
   * - Release to release
     - 95
     - -91.1
     - 0
     - none
   * - Release to payload
     - 30
     - -94.4
     - 0
     - none
   * - Payload to release
     - 45
     - -69.6
     - 0
     - none
   * - ``egr_tready`` to release
     - 129
     - -93.2
     - 0
     - none
   * - Resolver to release
     - 63
     - -195.5
     - 56
     - -183.7
   * - Resolver to payload
     - 80
     - -191.8
     - 15
     - -104.7

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7b8d4b3``
     - ``4525b2d``
   * - Placed worst slack of the block (ps)
     - -281.9
     - -192.0
   * - Placed total negative slack (ns)
     - -159.9
     - -81.1
   * - Ends below -43 ps
     - 1,319
     - 724
   * - Synthesized cells
     - 116,854
     - 111,697
   * - Registers
     - 25,010
     - 23,909
   * - ``egr_tready`` to the port registers, worst slack (ps)
     - -93.2
     - +52.1

The bench figures are unchanged except the header rate: in-order latency 13 cycles, 980 headers and 906
beats per 1,000 cycles (962 and 906 before). Sign-off's mutant check on ``4525b2d`` catches 27 of 30 mutants,
and 17 of 20 in the control-logic draw. Its two survivors in these units are the first-beat term of the
bypass, which only saves a cycle, and a priority term of the prefetch refill, which only orders refills. The worst internal paths of the three units are the chunk list
store read into the release stage (-12.3 ps) and the release slot decision into the payload park register
(+0.7 ps).

The block's worst slack moved between -141 ps and -257 ps over eleven placements of intermediate revisions,
with the lanes and the resolver unchanged, and the lanes' own paths moved as much. The rows above are
therefore judged by their worst paths and by where those paths start, not by the counts alone.

What is still open
------------------

The remaining ends of these units start in the other units. The take registers of the chunk manager are
reached by the lanes' chunk and byte checks and by the resolver's allocation decision, with at most one gate
in the chunk manager. The release unit's end queue is reached by the resolver's final length, which still needs
the word counts worked out here, and the payload bank enables are reached by the resolver's merge reads. Hold,
the clock tree and routing were not run.
