Second full run
===============

Run F2 is one ``make signoff`` from a clean clone of commit a06c749, with the locked limits beside it, on a 15-core machine, started with an empty HOME. Against run F1 it has the upper SRAM row on M4 tracks (run record "First full run", cause of DRT-0255), the clock tree of trial T3, clock nets named apart from their buffers, and repair after global routing bounded to the worst 10% of the setup endpoints. The flow ran on 4 threads to placement, 8 from the clock tree on and 14 in detailed routing; a second clone (run F3) ran beside it from its global route on, so the stage times below are those of a shared machine. The RTL is that of 51ee2bb (run table, "RTL freeze"). Every figure names the log or report it was read from; lines in code blocks are the tools' own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what it did
   * - synthesis
     - 3.1 min
     - 75,137 cells, 22,069.2 um2 (Liberty areas, synth_stat.txt)
   * - floorplan, macros, taps, grid
     - 1 min
     - cells and macros 23,563 um2, core 51,224 um2 at 46% (FLW-0901); 17,230 flops swapped to ``SDFHx1`` (FLW-0931); 17 SRAMs placed, the upper row at 86.40 um (FLW-0912); no row left without a tap (FLW-0950)
   * - global placement with scan
     - 10.5 min
     - 16 chains of 1,077 and 1,076 flops (FLW-0941), chain 12 with the 54 register-domain flops
   * - resize, detailed placement
     - 1.7 min
     - 13 buffers in 6 nets (RSZ-0038); largest move in detailed placement 9.7 um
   * - clock tree and repair
     - 12.4 min
     - own tree (below); setup repaired to +0.060 ps, hold to +5.0 ps with 4,055 hold buffers (RSZ-0032)
   * - global route and repair
     - 104 min
     - no overflow; repair of slew, setup (worst 10% of 933 endpoints) and hold took 75 min (4,515 s)
   * - detailed route
     - 39.8 min
     - violations 48,142 after the first iteration, then 10,101, 8,804, 463, 7, 1, 1 and 0 after the eighth (DRT-0199); 1,260,684 um of wire, 1,259,019 vias; the antenna checks after it found 0 net and 0 pin violations
   * - fill, final report, GDS
     - 6.7 min
     - fill cells, the final report (its own drop analysis read 8.04% on VDD and 8.03% on VSS at the slow corner, 0.252 W), GDS merge (``No orphan cells in the final layout``)
   * - sign-off command and own checks
     - 37.6 min
     - ``scripts/signoff.sh``: the sign-off command on 8 threads, with the own checks beside it; ``make signoff`` took 217.6 min in all

Clock tree
----------

.. code-block:: text

   [INFO FLW-0975] Split 170 clock gates into 432 of at most 40 sinks
   [INFO FLW-0971] Took 17 SRAM clock pins off the clock net
   [INFO FLW-0990] Moved 432 clock gates to their flops and cloned 141 for spread flops
   [INFO FLW-0991] 170 register taps and 574 gates on the tree
   [WARNING FLW-0996] clock_region_6 has 70 taps, so its nodes drive more than eight
   [WARNING FLW-0996] clock_region_7 has 69 taps, so its nodes drive more than eight
   [INFO FLW-0993] Clock tree of 16 regions and 128 nodes
   [INFO FLW-0994] Balanced to 344.1 ps with 740 buffers
   [INFO FLW-0981] Scan order: 10759 scan inputs moved, links between leaves 10837 before and 1491 after

Timing through the stages
-------------------------

The flow repairs with both corners loaded on its own estimate; sign-off reads one corner at a time on its own extraction.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup endpoints failing
     - hold WNS (ps)
     - hold endpoints failing
   * - after the tree, before repair (placement estimate)
     - not read
     - 167
     - -111.1 (``u_csr.aw_index_q[3]`` scan input)
     - 4,521
   * - after repair at the tree
     - +0.060
     - 0
     - +5.0
     - 0
   * - global route, before repair
     - not read
     - 933
     - -44.2 (after setup repair)
     - 2,446 (after setup repair)
   * - after setup repair at global route
     - -104.6 (``u_access.g_port[6].u_port.entry_valid[3]``)
     - 369
     -
     -
   * - global-route report after the last incremental route (5_global_route_timing.rpt)
     - -135.9 slow (``ring_out_data[456]``), -8.4 fast
     - 445 (both corners)
     - -2.0 slow, -11.1 fast (``ring_in_data[12]`` into ``u_ring_west``)
     - 4 (both corners)

Global route (GRT-0096, before repair), after 12 extra iterations to remove overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2             1049501        421674           40.18%             0 /  0 /  0
   M3             1437893        572516           39.82%             0 /  0 /  0
   M4             1108620        402917           36.34%             0 /  0 /  0
   M5             1186099        341879           28.82%             0 /  0 /  0
   M6              868408        354044           40.77%             0 /  0 /  0
   M7              876242         77206            8.81%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          6526763       2170236           33.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1466761 um

The antenna repair after global routing read ``Found 0 net violations`` and ``Found 0 pin violations`` (ANT-0002, ANT-0001).

Detailed routing converged in eight iterations (5_2_route log, DRT-0199) with no DRT-0255 and no DRT-0419: the upper row's pins are on M4 tracks.

Final timing by class
---------------------

``make final-timing`` on F2's final database with its SPEF, func mode, one corner a session (the sign-off command's own figures follow under Sign-off and agree with these worst slacks):

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow (ps)
     - worst setup endpoint
     - hold, fast (ps)
     - worst hold endpoint
   * - register to register
     - -138.9
     - ``u_access.g_port[1].u_port.entry_valid[3]`` (from ``g_port[2]``'s ``entry_valid[2]``)
     - -12.5
     - ``u_access.g_port[4].u_port.g_entry[3].wdata_q[8]`` scan input
   * - output port
     - -85.5
     - ``ring_out_data[456]`` from ``u_ring_east``
     - +19.2
     - ``pm_wr_data[420]``
   * - input port
     - -34.5
     - ``u_access.g_port[3].u_port.behind[11]``
     - -18.2
     - ``u_ring_west.out_data[12]`` from ``ring_in_data[12]``
   * - into an SRAM
     - -25.1
     - ``ce_in`` of bank 1
     - -7.6
     - ``wd_in[12]`` of bank 1
   * - out of an SRAM
     - +356.4
     - ``u_win_ctrl.r2_ok_q``
     - +128.3
     - ``u_access.g_bank[10].u_bank.response_data[45]``
   * - clock-gate enable
     - -62.5
     - ``u_access.g_bank[0].u_bank.u_a_gate.u_icg/ENA``
     - +11.3
     - ``u_ring_east.u_data_gate.u_icg_split_15/ENA``

At the slow corner 675 endpoints fail setup (TNS -22,097.8 ps); at the fast corner 176 fail hold (TNS -416.8 ps).

Sign-off
--------

``make signoff`` ran ``scripts/signoff.sh``, which ran every check of the sign-off command in both modes at every corner, and the own checks. The command's verdict was FAIL, but every failing check failed only on a stale pending row (``nothing fails under the pending row ...: remove the row``), written when run F1 had no final layout; read from its report.json, no check failed on the layout itself. Its lines, with the items that failed on the layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  structure    5 of 7 items passed, 55 s
           fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output": csr_bresp[0], csr_rdata[10], csr_rdata[11], csr_rdata[12], csr_rdata[13] and 7 more
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": csr_araddr[0], csr_araddr[1], csr_awaddr[0], csr_awaddr[1], csr_wdata[10] and 27 more
   PASS  bench        15 of 15 items passed, 362 s
   PASS  coverage     7 of 7 items passed, 380 s
   OPEN  electrical   6 of 13 items passed, 446 s
           fail slew/func/SS: 612 pins over; worst _086638_/A2 0.496 ns (at most 0.32), _102200_/A2 0.4959 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[13], scan_in[14], scan_in[15], scan_out[0], scan_out[10] and 11 more
   OPEN  slack        27 of 36 items passed, 449 s
           fail setup/func/SS: -0.1389 ns (at least 0), u_access.g_port[2].u_port.entry_valid[2]$_SDFF_PN0_/QN to u_access.g_port[1].u_port.entry_valid[3]$_SDFF_PN0_/D; 545 of 36261 endpoints miss, by 19.38 ns in all
           fail output_setup/func/SS: -0.085514 ns (at least 0), u_ring_east.out_data[456]$_DFF_P_/QN to ring_out_data[456]; 130 of 1568 endpoints miss, by 2.719 ns in all
           fail hold/func/FF: -0.018167 ns (at least 0), ring_in_data[12] to u_ring_west.out_data[12]$_DFF_P_/D; 176 of 36259 endpoints miss, by 0.4168 ns in all
   OPEN  drc          3 of 4 items passed, 1423 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (95.15, 85.69) in estuary_hc, (27.00, 88.93) in estuary_hc; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1450 s
   OPEN  rtl          3 of 6 items passed, 1587 s
           fail outputs: 1 of 1564 outputs differ from the RTL: csr_rdata[30]
           fail registers: 5446 of 17516 registers' next states differ from the RTL: u_win_ctrl.cand_window_q[0], u_win_ctrl.cand_window_q[1], u_win_ctrl.cand_window_q[2], u_win_ctrl.cand_window_q[3], u_win_ctrl.grant_window_q[1][0] and 5441 more
           fail macros: 928 of 1245 macro inputs differ from the RTL: u_access.g_bank[9].u_bank.u_sram.u_macro/ce_in, ...
   OPEN  clocks       8 of 13 items passed, 2254 s
           fail port_skew/func/SS/core_clk: 0.051406 ns (at most 0.04165), u_access.g_port[2].u_port.older[2]$_SDFFE_PN0P_/CLK at 0.4573, mean 0.4059; 26 of 5181 port registers over
           fail slew/func/TT: 153.18 ps (at most 60), u_access.g_bank[15].u_bank.entry_window[2]$_DFF_P_/CLK; 91 of 17231 pins over
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_thread_accesses_per_cycle=3.095 bench_fill_windows_per_cycle=0.25 bench_writeback_windows_per_cycle=0.25 bench_read_latency_cycles=6 bench_ring_latency_cycles=2 synth_cells=75120 die_area_um2=53346 core_area_um2=51253 cell_area_um2=14594 wire_length_um=1.2607e+06 power_mw=181.04 period_ns=0.833 setup_slack_ns=-0.1389 hold_slack_ns=-0.018214 timed_endpoints=75658 exceptions=8 excepted_endpoints=8 max_delays_ns=0.833

What passed on the layout, from the same report:

* routing: 0 router violations, 0 opens of 100,784 signal nets, 0 shorts, no net above M7; 1,260,685 um of wire and 1,259,019 vias.
* antenna: nothing to judge (the kit has no antenna rules, as the check notes); the flow's own antenna checks after global and detailed routing found 0 net and 0 pin violations.
* lvs: 0 shorts, 0 opens of 100,786 nets, every one of the 3,289 ports labelled; the kit has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins and extracts no device.
* power: 181.0 mW on the ``workload`` bench test at the typical corner, 108.8 mW of it in the SRAMs; 100% of 341,305 pins annotated.
* ir: 1.94% on VDD (13.6 mV) and 1.83% on VSS (12.8 mV), against 3%, fed over the 15 M9 pin shapes of each net.
* placement: legal, taps within 12.4 um of every cell (at most 30), 98,019 placed cells, 51.6% of the core.
* equiv: every output, register, clock, reset and SRAM input of the final netlist proved equal to the synthesized one.
* gatesim: the bench passes on the synthesized and the final netlist from three random starts and from all ones, in each of its 12 tests.
* crossings, macros, grid, corners, parasitics, sdc, constrained, exceptions and goals pass; lock, design, size, bench (3.095 accesses a cycle), mutants (30 of 30, 20 of 20) and coverage (100% of 846 lines and 327 branches) pass. frozen, rebuilt, levels and faults have nothing to judge (the configuration freezes nothing, lists no rebuilt view and no fault, and the block has no hardened macro).

The pending rows were then rewritten from this report (signoff/pending) on a commit of F2's own (03c352b, whose only change is that file), F2's clone was moved to it, and the sign-off command was run again on the same layout with ``--record`` (below).

The second sign-off run, on F2's clone at 03c352b with ``signoff run signoff/estuary_hc.toml --record -j 8``, read the same figures and:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN estuary_hc (not signed off): 22 passed; open: rtl, structure, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote; later runs are compared with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation on the final netlist
     - passes: 17,230 scan flops on 16 chains, 1,333 shift cycles
   * - four-state reset simulation, final and synthesized netlists
     - both pass: 4,476 samples, no unknown control output
   * - clock report (final SPEF, func mode)
     - fails at the slow corner: core_clk flops 393.2 to 503.3 ps (mean 434.1) against 350 ps, skew 110.2 ps against 80 ps; csr_clk 401.9 to 408.7 ps passes against 420 ps. At the fast corner 294.4 to 395.9 ps, skew 101.6 ps (reported only)
   * - cell shares
     - passes: 15,792 hold buffers, 1,151.2 um2, 7.89% of standard-cell area (under 10%); 9,069 SLVT cells, 9.25% (at most 25%)
   * - floorplan check
     - passes: 17,230 scan flops, 16 chains of 1,076 to 1,077 flops

The tree was balanced to 344.1 ps on the placement estimate; on the final SPEF it reads 393 to 503 ps at the slow corner. Closing it needs the tree balanced on routed parasitics, or a post-route ECO on the clock nets.

F2's routed layout was committed as ``layout.png`` (``make routed-picture``), which now holds the picture of run F28.

Run F3: ring stations at their pins
-----------------------------------

F2's output stage misses because global placement spread ``u_ring_east``'s flops from x = 5 to 172 um (3_place.odb of F2: median 25 um), so that the long wire to the east pins falls on a stage with the period less its port budget. Commit 1db22a3 moved each station's flops to their pins after global placement (east flops in columns 6 um wide at the east edge) and gave every scan port a buffer. On F2's placement inputs the output group's worst slack at placement went from +29.6 to +188.9 ps, and register paths from -29.0 to -63.8 ps (placement estimate, ideal clock). A clean clone of 1db22a3 (run F3), run beside F2, built the tree and then stopped in global routing:

.. code-block:: text

   M2             1049808        474218           45.17%             1 /  0 / 12
   M4             1108620        471918           42.57%             2 /  0 / 32
   M5             1186099        467623           39.43%             0 /  2 /  6
   M6              868408        313934           36.15%             2 /  0 / 29
   Total          6527070       2575249           39.45%             5 /  2 / 79
   [INFO GRT-0018] Total wirelength: 1740235 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 67 congested places in its report lie between x = 300 and 322 um, where the 545 east flops, their port stages and the pins crowd the 10.5 um channel east of the directory; the wire length was 273,000 um above F2's. The ring placement was taken out of the flow again (6126dd6); the scan port buffers stay, and have run through detailed placement only.

A second trial on F2's placement inputs (flow at 6126dd6 with the ring script back, tree built, global route without repair) put the east flops in the band's east end instead, seven a row 4 um apart, clear of the directory's channel. Global routing overflowed far worse (6,158 in all, 1,893,745 um of wire), with the 2,380 congested places around x = 295 to 315 um and y = 58 to 84 um: the band's east end already holds the window control. The east station needs room that neither the directory's channel nor the window control takes, such as the free rows east of bank 7.

Open
----

* Slack: register paths between thread ports (-138.9 ps), the ring's output stage (-85.5 ps), clock-gate enables (-62.5 ps), thread-port inputs (-34.5 ps), SRAM inputs (-25.1 ps); hold on ring inputs (-18.2 ps), scan inputs (-12.5 ps) and SRAM data inputs (-7.6 ps). No ECO after routing yet.
* Clocks: insertion 503 ps and skew 110 ps on routed parasitics; 26 port registers over the port-skew bar; 91 clock pins over 60 ps of slew at the typical corner.
* Electrical: 612 pins over 320 ps of slew at the slow corner; the scan port buffers.
* DRC: two V1.S.2 markers.
* rtl: the comparison with the RTL pairs registers by name. The synthesized netlist (1_2_yosys.v) names ``u_win_ctrl.group_low_q`` (16 x 4 bits) as one vector ``group_low_q[0][0]`` to ``[0][63]`` and ``grant_window_q`` (16 x 8 bits) as ``[0][0..63]`` and ``[1][0..63]``, where the RTL has ``[i][j]``, and drives ``csr_rdata[30]`` from the register of ``csr_rdata[22]`` (both set only by the ID value 0x48430001). The 14 registers read as different are all in those arrays or fed by them.

After the run, the register port's 12 constant outputs and 32 unread inputs were listed under ``[[allow]]`` in the sign-off configuration, each group with its reason from the register map (response codes, word addresses, bits that no register has). ``signoff run signoff/estuary_hc.toml --only structure`` on F2's final netlist then read ``PASS  structure    7 of 7 items passed`` (``constant outputs that are listed: 12``, ``unread inputs that are listed: 32``), and the structure row left the pending list.
