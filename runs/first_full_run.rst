First full run
==============

Run F1 is one ``make signoff`` from a clean clone of commit 94525db, with the locked limits beside it, on a 15-core machine. It ran every stage to global routing; detailed routing stopped in its first iteration with DRT-0255, so fill, the final report, the GDS and the sign-off step did not run. The sections below say what was read at each stage. The flow ran on 4 threads to placement and 8 from the clock tree on. When detailed routing was about to start, make was stopped, the clone was moved to b7e686a (whose only change gives detailed routing 14 threads) and ``make signoff`` was run again; the content stamps left every finished stage as it was, and the run went on from detailed routing. The RTL is that of 51ee2bb, unchanged since (run table, "RTL freeze"). Every figure below names the log or report it was read from; lines in code blocks are the tools' own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what it did
   * - synthesis
     - 2.5 min
     - 75,137 cells, 22,069.2 um2 (Liberty areas)
   * - floorplan, macros, taps, grid
     - under 1 min
     - 17,230 flops swapped to ``SDFHx1`` (FLW-0931), 17 SRAMs placed (FLW-0912), no row left without a tap (FLW-0950)
   * - global placement with scan
     - 6.2 min
     - 16 chains stitched by location: 14 of 1,077 flops and 2 of 1,076 (FLW-0941); chain 12 holds the 54 register-domain flops behind lockup latch ``scan_lockup_12``
   * - resize, detailed placement
     - 2 min
     -
   * - clock tree and repair
     - 18.4 min
     - own tree, scan re-order, repair of slew, setup and hold (below)
   * - global route and repair
     - 217 min
     - no overflow; repair of slew, setup and hold (below); the setup and hold repair alone took 189 min (11,311 s)
   * - detailed route
     - 5 min, stopped
     - DRT-0255 on 10 nets at the SRAM pins of banks 1 and 6, at 20% of the first iteration (below)
   * - fill, final report, GDS
     - not run
     -
   * - sign-off command and own checks
     - not run by ``make signoff``
     - read by hand on the global-route database (below)

Scan
----

The scan swap, stitch and re-order ran as in the plan. After the tree the re-order moved 10,674 scan inputs and cut the links between clock leaves from 10,725 to 1,488 (FLW-0981), so that a shift path mostly joins two flops of one leaf. The scan shift simulation on the final netlist is in the own checks below.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0975] Split 170 clock gates into 432 of at most 40 sinks
   [INFO FLW-0971] Took 17 SRAM clock pins off the clock net
   [INFO FLW-0990] Moved 432 clock gates to their flops and cloned 147 for spread flops
   [INFO FLW-0991] 183 register taps and 325 gate pairs
   [INFO FLW-0993] Clock tree of 16 regions and 128 nodes
   [INFO FLW-0994] Balanced to 356.4 ps with 680 buffers
   [WARNING CTS-0041] Net "clk" has 1 sinks. Skipping...

``make clock-report`` at the slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - core flops min / max / mean (ps)
     - SRAM pins min / max (ps)
     - register domain max (ps)
     - core skew with SRAMs (ps)
     - verdict
   * - 4_cts.odb, placement estimate
     - 336.2 / 363.6 / 351.0
     - 332.5 / 359.7
     - 347.0
     - 31.1
     - insertion fails (limit 350 ps), skew passes
   * - 5_1_grt.odb, global-route estimate, after repair
     - 491.2 / 633.6 / 551.2
     - 493.0 / 600.3
     - 558.2
     - 142.3
     - insertion fails for both clocks (350 ps, 420 ps), skew fails

The trials in the run record "Clock tree" trace the growth from the placement estimate to the routed figures: the tree is balanced on an M5 estimate that the routed clock nets do not follow.

Timing through the stages
-------------------------

The flow repairs with both corners loaded (slow for setup, fast for hold) on its own estimate; sign-off reads one corner at a time on the final SPEF.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup endpoints failing
     - hold WNS (ps)
     - hold endpoints failing
     - buffers added
   * - after the tree, before repair (placement estimate)
     - not read
     - 170
     - not read
     - 4,759 (after setup repair)
     - 854 for slew and capacitance
   * - after repair at the tree
     - -1.0
     - not read
     - +3.96
     - 0
     - 156 for setup, 11,884 for hold
   * - global route, before repair
     - -206.3 (``ring_out_data[474]``)
     - 1,342
     - not read
     - 3,576 (after setup repair)
     - 898 for slew (540 nets)
   * - after repair at global route
     - -75.5 (``u_access.g_port[5].u_port.entry_valid[0]``)
     - 69
     - -36.2 (``u_csr.aw_index_q[3]`` scan input), RSZ-0064
     - not read
     - 462 for setup; hold buffers 19,621 in all after this step
   * - global-route report after the last incremental route (5_global_route_timing.rpt)
     - -221.3 slow, -62.7 fast
     - 245 (both corners)
     - -23.4 slow, -35.7 fast
     - 9 (both corners)
     - 

Routing
-------

Global route, before its repair (5_1_grt log, GRT-0096), after 13 extra iterations to remove overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2             1055020        434094           41.15%             0 /  0 /  0
   M3             1437893        585959           40.75%             0 /  0 /  0
   M4             1108385        405343           36.57%             0 /  0 /  0
   M5             1186099        351782           29.66%             0 /  0 /  0
   M6              868408        335209           38.60%             0 /  0 /  0
   M7              876242         74689            8.52%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          6532047       2187076           33.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1481471 um
   [INFO GRT-0014] Routed nets: 96312

The antenna check after global routing read ``Found 0 net violations`` and ``Found 0 pin violations`` (ANT-0002, ANT-0001).

Detailed routing (14 threads) stopped five minutes in, at 20% of its first iteration (``Completing 20% with 0 violations``):

.. code-block:: text

   Failed to find a path between pin u_access.g_bank\[6\].u_bank.u_sram.u_macro/rd_out[10] and source aps:
   ( 154 280 3 ) (Idx) / ( 231420 88812 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_access.g_bank\[6\].u_bank.sram_rd\[10\] in worker of routeBox ( 231420 87780 ) ( 235410 91770 ).
   Error: detail_route.tcl, 54 DRT-0255

Ten nets failed, five at bank 1 (``rd_out[13]``, ``rd_out[36]``, ``wd_in[5]``, ``wd_in[25]``, ``wd_in[63]``) and five at bank 6 (``rd_out[10]``, ``rd_out[35]``, ``wd_in[9]``, ``wd_in[35]`` and one whose pin the log leaves unnamed), all in route boxes that hold the SRAM's west edge. What was read so far, without a cause found:

* The SRAM pins are 24 x 24 nm squares on M4 at the macro's west edge, reached only along M4 or by a via at the pin.
* At bank 6 (west edge at 234.09 um) the grid's M5 pair runs at 234.60 to 234.91 um, over the macro just inside its edge, with VIA45 to the macro's M4 supply stripes; at bank 1 (64.692 um) the M5 pair runs at 61.80 to 62.11 um in the channel, with a stack from the rails to M5 in every row. Bank 2, which routed past this point, has its pairs 1.0 um inside the macro and 4.1 um west of it.
* Cells sit up to the 1 um halo on every bank (234 to 252 cells within 1.5 um of each west edge).

The next run reads pin access at those edges (``pin_access`` and the router's debug output for one of the boxes) before any change to the grid, halo or macro positions.

Cause, found after the run: the router's log holds DRT-0419 (``No routing tracks pass through the center of Term``) for every signal pin of banks 0 to 7, the upper row, and none for the lower row (the message limit of 1,000 was reached in bank 7). M4 tracks lie at 12 + 48k nm and the pins at 48k nm from the macro's origin, so a pin is centred on a track only where the macro's y is a multiple of 48 nm: the lower row at 19.44 um is, the upper row at 85.86 um is not, and each of its pins sat half a track off. With the upper row moved to 86.40 um on F1's global-route database (a trial, without a new grid), the router's pin access reported no DRT-0419 and its first two iterations found a path for every net. The floorplan script now puts each bank row on the nearest placement row at which the pins are centred on M4 tracks (commit a06c749).

The layout after global routing and its repair (``make global-route-picture``):

.. image:: global_route.png
   :width: 600

Sign-off
--------

``make signoff`` did not reach ``scripts/signoff.sh``. By hand, on F1's clone, ``signoff run signoff/estuary_hc.toml --only size,rtl,structure,crossings`` read:

.. code-block:: text

   OPEN  structure    0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/flow/results/asap7/estuary_hc/base/6_final.odb [open: no final netlist yet]
   OPEN  rtl          0 of 1 items passed, 0 s
   OPEN  crossings    0 of 1 items passed, 0 s
   FAIL  size         2 of 3 items passed, 17 s
           fail pending/*: nothing fails under the pending row estuary_hc:size: remove the row
   figures: synth_cells=75120

The size check passes on the synthesized netlist (75,120 cells as it counts them), so its pending row is gone. The function checks (lock, design, bench, mutants, coverage) pass in CI at 94525db: bench 3.095 accesses a cycle, 0.25 fills and 0.25 write-backs a cycle, read latency 6, ring latency 2; mutants 30 of 30 and 20 of 20; coverage 100% of 846 lines and 327 branches. Power, IR drop, DRC, LVS, the timing corners and every other layout check wait for a final layout.

Own checks
----------

Read by hand on F1's global-route database and netlist, since ``make signoff`` did not reach them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report`` (slow, func, global-route estimate)
     - fails: insertion 633.6 ps (core) and 558.2 ps (register domain), skew 142.3 ps; see Clock tree
   * - ``make cell-shares``
     - passes: 19,621 hold buffers, 1,430.4 um2, 9.56% of 14,959.7 um2 of standard cells; 9,469 SLVT cells, 9.23% of 102,613
   * - ``make scan-sim`` and ``make reset-sim``
     - the netlist written from 5_1_grt.odb does not compile in Icarus: the clock-tree script had given 1,777 nets the names of the buffers that drive them (``'clock_trunk_root' has already been declared in this scope``). The script now names them apart (checked on a tree-only trial of the same placement: no net named like an instance, same arrivals). On F1's netlist with those nets renamed by a trial script, the scan shift simulation passes (17,230 flops on 16 chains, 1,333 shift cycles) and the reset simulation passes (4,476 samples, no unknown control output)
   * - ``make check-floorplan``
     - passes in CI at 94525db on the placed database

Open
----

* Detailed routing: DRT-0255 at the SRAM pins of banks 1 and 6. Nothing after it has run: fill, final report, GDS, and every layout check of the sign-off command (power, IR drop with 3 mW per SRAM, DRC, LVS, antennas, corners, slack, clocks, electrical).
* Clock tree: on global-route parasitics the tree misses insertion by 284 ps and skew by 62 ps. The flow now builds trial T3's tree (run record "Clock tree"), which has not been routed.
* Setup at global route: the ring's output ports (``ring_out_data[501]`` -221.3 ps, with a 357 ps buffer on a long wire to the east pins) and the thread ports' entry state. Hold: ring input ports into ``u_ring_west`` (-35.7 ps fast) and ``scan_in[12]`` into the register domain (-33.0 ps fast).
* Repair at global route took 189 minutes, most of it spent with the worst slack unchanged.
