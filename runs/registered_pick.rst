Registered pick
===============

Run F2 missed setup by 138.9 ps on the allocator loop, in which a port's queue offers its entries, a bank's arbiter picks one, and each port takes at most one of the banks' picks, all in one cycle. On F2's routed path the 20 cells alone took 743 of the 788 ps available (run record "Closure after the second full run"). These notes cover the physical trial that confirmed that the loop needs an RTL change, the change and its review, the runs on the new RTL, and a second form of the repair after routing.

Port pins at the middle of the edge
-----------------------------------

Trial A1 kept the RTL and gathered the request controls of all eight ports (valid, ready, write and offset, 64 pins) at the middle of the north edge, so that the queue state they load would sit with the bank arbiters. Each port's other pins stayed in its own group. It was judged at placement on the synthesized netlist of 1e86545, ideal clocks, against run F5's placement of the same netlist (``report_checks`` to the 32 ``entry_valid`` flops at the slow corner):

.. list-table::
   :header-rows: 1

   * - placement, slow corner, ideal clocks
     - worst path into the port queues (ps)
     - worst slack, block (ps)
     - TNS, block (ps)
   * - F5 (pins by port)
     - -79.8
     - -79.8
     - -6,100.1
   * - A1 (controls at the middle)
     - -89.3
     - -89.3
     - -3,627.2

All 32 queue endpoints still failed, and the worst path now ran from one port's queue back to the same port (``g_port[6]``), through 20 cells. Shorter wires do not shorten the loop, so the pins stayed as they were.

The change
----------

The pick is now registered at the bank before the ports choose (commit de8db2a). In stage 1 the port sees its picks and takes at most one, in stage 2 the bank learns whether it was taken and the data cross, and the request is registered at the bank one cycle later than before. The read latency becomes 7 cycles, the specification's limit. A bank passes over the port it picked in the previous cycle, writes in both stages count as taking a pending entry, and no drain is chosen behind a write in stage 1 (Design plan, Arbitration).

The extra counting costs throughput at ``PEND_DEPTH`` 1, so the top is now built at depth 2, which the plan allows (bench, workload run, ``signoff run --only bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``PEND_DEPTH``
     - thread accesses a cycle (workload, 50% writes)
   * - 51ee2bb (one-cycle loop)
     - 1
     - 3.095
   * - de8db2a (registered pick)
     - 1
     - 2.498
   * - de8db2a
     - 2
     - 3.105
   * - 19700b1 (review fixes)
     - 2
     - 3.137

Trial A2 synthesized and placed de8db2a (``make place`` in a copy, four threads). Synthesis gave 81,705 cells and 23,061 um2 by Liberty area with the SRAMs, against 75,089 cells and about 22,100 um2 before. At placement, ideal clocks, slow corner:

.. list-table::
   :header-rows: 1

   * - placement, slow corner, ideal clocks
     - worst path into the port queues (ps)
     - worst slack, block (ps)
     - TNS, block (ps)
   * - F5 (one-cycle loop)
     - -79.8
     - -79.8
     - -6,100.1
   * - A2 (registered pick)
     - +101.4
     - +24.6
     - 0.0

The worst path into the queues now starts at the fill claim (``u_fill.fill_claim_valid``, 672.7 ps), and the block's worst path ends at a response register (``g_port[6].rsp_data[18]``).

Review
------

The changed plan was reviewed by a reader who had no part in it, from the requirements and the plan alone (Design review, "Review of the registered pick"). Three serious cases were found: a claimed pick's port starved when claims fell in every second cycle, a writer could be passed by other writers for good while the count held it, and, read against the bank's table, an entry could be drained twice. The first two changed the RTL (commit 19700b1): a claimed pick's port is not passed over and comes first again, and the pointer waits at a write held by the count. The third and six minor cases changed only the plan's wording, since the RTL's arbiter already kept its own entry table. The bench was brought to the new latency and depth, with sequences for a pick not taken and for the held write; it passes all 12 runs, with 886 of 886 lines and 339 of 339 branches covered and 30 of 30 mutants caught (20 of 20 in control logic), on 19700b1.

Runs on the new RTL
-------------------

F5 is a clean checkout of 1e86545 (the one-cycle loop with the flow of run F4 and the outline fixed). It was started before the change and stopped in the repair after global routing once the change had been placed: setup went from -163.9 ps before that repair to -106.3 ps at round 1,470, with 1,005 failing endpoints, all in the fill unit's read requests (``u_fill.pm_rd_handle``).

F6 is a clean checkout of de8db2a, run to global routing and stopped there, since 19700b1 followed. F7 is a clean checkout of 19700b1, ``make signoff``.

.. list-table::
   :header-rows: 1

   * - slow corner (ps)
     - F5 (1e86545)
     - F6 (de8db2a)
     - F7 (19700b1)
   * - setup after the tree, before its repair
     - -159.7 (211 endpoints)
     - -150.0 (116)
     - -156.0 (162)
   * - setup after the tree's repair
     - -8.2
     - +0.5
     - +0.7
   * - tree balanced on the estimate
     - 348.2
     - 350.8
     - 349.6
   * - tree balanced on global routes
     - 341.5
     - 361.3
     - 338.3
   * - setup on global routes, before repair
     - -163.9 (1,005)
     - -177.5 (1,057)
     - -169.1 (1,202)
   * - setup on global routes, after repair
     - -106.3 at round 1,470, stopped
     - -41.1 (9)
     - -11.3 (4)
   * - global-route report, both corners loaded
     - not reached
     - setup -64.7 (73 endpoints, TNS -1,161.6), hold -0.9
     - setup -51.3 (13 endpoints, TNS -166.8), hold +4.7
   * - overflow
     - 0
     - 0
     - 0

On F6's global routes the worst path is the stage-2 transfer from a port's granted slot to a bank's stage A data register (``g_port[1].granted_slot[1]`` to ``g_bank[6].a_data[33]``), 43.5 ps of it clock skew and 182.5 ps in one ``OA222x2`` driving the long wire down the column. The allocator loop no longer appears among the failing paths.

F7 then routed (64 passes, 50 markers left), filled, and ran the sign-off step, 209.6 minutes in all. The sign-off command read SIGNOFF FAIL: 18 checks pass, four are open on their pending rows and seven fail::

    OPEN  slack        fail setup/func/SS: -0.063515 ns, u_access.g_port[7].u_port.track_valid[3]$_SDFF_PN0_/QN
                       to u_access.g_port[7].u_port.rsp_data[21]$_DFF_P_/D; 704 of 39603 endpoints miss
                       fail hold/func/FF: -0.02748 ns, pm_fill_data[179] to u_fill.in_data_q[179]$_DFF_P_/D
    OPEN  clocks       fail slew/func/TT: 131.42 ps (at most 60), u_access.g_bank[11].u_bank.write_grant_window[7]
    FAIL  routing      fail rules/Rect_Only/M5: 45 ... clock_quadrant_0_out at 19.062 42.268 um
    OPEN  drc          fail rule/M4.W.3: 35 of 'M4 vertical width may not be an even integer multiple of its minimum width'

.. list-table::
   :header-rows: 1

   * - sign-off, final layout
     - F2 (a06c749)
     - F7 (19700b1)
   * - setup, slow
     - -138.9 ps (allocator loop)
     - -63.5 ps (response register), 704 endpoints
   * - hold, fast
     - -18.2 ps
     - -27.5 ps (fill inputs), 893 endpoints
   * - clock insertion and skew, final SPEF, slow (clock report)
     - 393.2 to 503.3 ps, skew 110.2 ps
     - 324.0 to 441.1 ps, skew 117.1 ps
   * - port register skew, core clock
     - 51.4 ps, 26 over
     - 25.8 ps, none over
   * - clock slew at the typical corner
     - 153.2 ps, 91 pins over 60 ps
     - 131.4 ps, 54 pins over
   * - slew misses, slow
     - 612
     - 779
   * - router markers, DRC markers
     - 0, 2
     - 50, 55
   * - rtl check
     - fails (register names)
     - passes, 7 of 7
   * - hold buffers, SLVT share
     - 7.89%, 9.25%
     - 4.93%, 9.45%
   * - IR drop, power (workload, typical)
     - 1.94%, 181.0 mW
     - 1.84%, 189.5 mW

The allocator loop is gone from the failing paths. The worst setup path is now the response register of a port, fed through the response crossbar. The tree is 62 ps faster at its latest pin, and its spread comes from one branch: bank 11's entry and claim registers arrive at 413 to 441 ps, against 360 ps on average, and the same pins carry the worst clock slew. The trunk rule's double width broke the kit's width rules (a wire may not be an even multiple of the minimum width on M4, M5 and M7), which neither the router nor F4's global route could show; the rule now keeps the default width and only doubles the spacing (commit b5c267e).

The bench, coverage, mutant and gate-level checks of F7's checkout failed only on the latency run, which expected 6 cycles there. With the bench of the current commit copied in, the RTL and gate-level runs of F7's netlists (``signoff run --only bench,gatesim``) passed every run but the latency run's sweep of read starts against full-rate claims, where a read took 11 to 12 cycles against a bound of 10: that is the starvation which ccb1a5d removed, so F7's netlist is not the design's final allocator. The rtl check passed on the routed netlist, which settles the register-name question of F2. The goals check could not read the read latency (the latency run failed), and the record check fails against F2's figures in ``runs/signoff.csv`` for a design with 8% more cells.

Not done in this run: a repair after routing, and the hand-off views.

Repair after routing, routed again
----------------------------------

The first form of the repair after routing kept every wire it had not changed and did not converge (closure record). The second form removes every wire after the repair and routes the block again from a new global route, with the flow's antenna repair (commit f1a38df). Trial E4 ran it on a copy of F2's routed layout at six threads. Two tries before it failed: with an incremental global route started after the repair, the repair's new nets got no guides and were left unrouted ("Design has unrouted nets" after a clean detailed route), and started before the repair, the incremental global route stopped the resizer with GRT-0703. With a new global route the block routed to 0 violations in 55.8 minutes (75.9 minutes for the stage, 23.3 GB):

.. list-table::
   :header-rows: 1

   * - F2's layout, extracted
     - before the stage
     - after repair (estimate for new nets)
     - routed again
   * - setup, slow
     - -138.9 ps, 717 failing
     - -67.1 ps, 231 failing
     - -198.7 ps, 538 failing
   * - hold, fast
     - -18.2 ps, 177 failing
     - +5.0 ps, 0 failing
     - -43.1 ps, 420 failing
   * - slew misses, slow
     - 612 (worst 496.0 ps)
     - 0
     - 339 (worst 691.3 ps)

The repair added 721 buffers for slew, 90 for setup and 936 for hold and resized 1,026 cells (941 Vt swaps kept in place). Routing everything again undid it: the clock nets and the unchanged nets took new routes, so the tree's balance on F2's global routes no longer holds (fast hold -43.1 ps) and nets that the estimate read short came out longer. The stage therefore stays out of the chain. The next form keeps the clock tree's wires and guides and the guides of unchanged nets, and routes again only the nets that changed.
