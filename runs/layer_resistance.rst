Resistance-aware global routing
===============================

Run F11 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` from a clean checkout of 982eafd, the first full run of the registered response select, the trunk rule at three times the minimum width and the SRAM clock anchors. Its global route told us where the tree's time goes, and trial N2 on its tree database changed one router setting, which run F12 takes through the flow.

Run F11 to global routing
-------------------------

Synthesis to the tree took 14 minutes. The hold repair after the tree met every endpoint with 10,029 buffers, and the balance on global routes reached 338.0 ps with 524 buffers, as in run F10. The repair after global routing took 2,404 slew buffers, left setup at -8.7 ps on its estimate (``pick_write_q`` of bank 0's request register), and met hold to 5 ps with 245 buffers in 1,070 rounds. Between rounds 20 and 1,060 it stood at -41.7 ps on one scan input of bank 3 (``g_entry[0].data_q[54]/SI``) and then cleared it. The hook's report after the repair, with both corners loaded::

    slow setup: worst -40.7 ps, TNS -237.4 ps
    slow hold: worst 5.3 ps, TNS 0.0 ps
    fast setup: worst 88.9 ps, TNS 0.0 ps
    fast hold: worst 3.9 ps, TNS 0.0 ps

Global routing had no overflow. M7 carried 12.7% of its capacity, against 34.5 to 45.4% on M2 to M6.

Run F11 at sign-off
-------------------

Detailed routing ended with no violation after its iterations, so the trunk rule at three times the minimum width routes clean, and the DRC deck found one V1.S.2 marker at (191.16, 99.19) on its 113 windows, where F7 had 55 width markers on the double-width rule. The verdict::

    SIGNOFF FAIL estuary_hc (not signed off): 21 passed; failed: gatesim, routing; open: drc, slack, clocks, electrical

Routing failed only because its pending row was no longer needed. Gatesim failed at seed 3 of the latency run on the synthesized netlist (``full-rate churn, offset 0: read of bank 3 on port 4 (2 reading) took 12 cycles, bound 10``), the bench's bound that 7ba6ecb corrects; with that bench, ``signoff run --only gatesim`` on F11's netlists passed 24 of 24 runs.

The worst setup path runs from port 4's ``granted_slot[0]`` into bank 15's ``a_data[16]``. It is launched from the west half at 416.3 ps and captured at bank 15's stage-A gate at 308.0 ps, so the tree takes 108 ps of the period, against a miss of 76.4 ps; the logic between them has ten cells and one long wire (230.7 ps in the OA22 behind ``place15042``). The clock report read::

    FAIL insertion_core_clk: latest 464.8 ps, 18902 of 18905 pins over 350 ps
    FAIL skew_core_clk: 123.3 ps over 18905 pins, from u_access.g_bank[7].u_bank.u_sram.u_macro/clk at 341.5 ps to u_access.g_bank[3].u_bank.g_entry[0].data_q[33]$_DFF_P_/CLK 464.8 (limit 80 ps)
    PASS insertion_csr_clk: latest 374.7 ps, 0 of 54 pins over 420 ps

.. list-table::
   :header-rows: 1

   * - figure
     - F7 (19700b1)
     - F11 (982eafd)
   * - setup, slow corner
     - -63.5 ps, 704 endpoints
     - -76.4 ps, 586 endpoints
   * - hold, fast corner
     - -27.5 ps, 893 endpoints
     - -52.3 ps, 1,360 endpoints
   * - slew, slow corner
     - 779 pins over 320 ps
     - 125 pins over 320 ps
   * - clock insertion and skew (core_clk, slow)
     - 441.1 ps, 117.1 ps
     - 464.8 ps, 123.3 ps
   * - clock slew, typical corner
     - 131.4 ps, 54 pins
     - 160.5 ps, 66 pins
   * - port register skew
     - 25.8 ps
     - 47.9 ps
   * - router markers, DRC markers
     - 50, 55
     - 0, 1
   * - hold buffers, SLVT cells
     - 4.93% of cell area, 9.45%
     - 5.09%, 8.62%
   * - IR drop, power
     - 1.84%, 189.5 mW
     - 1.89%, 193.8 mW

F11's routed layout was committed as ``layout.png`` (``make routed-picture``), which now holds the picture of run F28.

The slew repair with a 20% margin and the triple-width trunk did what they were for. Setup and hold got worse because the tree did: every class that misses runs between branches whose arrivals lie 100 ps or more apart. The flow's own drop analysis in the final report read 10.66% on ``VDD`` and 9.62% on ``VSS`` at the slow corner; the sign-off command's figure, 1.81% and 1.89% at the typical corner with its own feed at the M9 pins, is the one that stands.

Trial N2: the tree's layers
---------------------------

N2 read F11's tree database, routed it globally with the flow's layers and the trunk rule (``global_route -congestion_iterations 30``), and timed the clock pins at the slow corner on those routes, before the balance and any repair. The same was then done with ``-resistance_aware``, with which the router weighs each layer's resistance when it assigns layers. The trunk and region nets are the 25 nets that carry the trunk rule; their guide lengths are summed by layer.

.. list-table::
   :header-rows: 1

   * - global route
     - core_clk pins, late arrival (ps): min, mean, max
     - trunk and region guides (um): M4, M5, M6, M7
     - worst setup slack before repair (ps)
     - route time (s, 3 threads)
   * - default
     - 291.5, 324.4, 430.8
     - 1,127, 1,815, 335, 3
     - -251.8
     - 624
   * - ``-resistance_aware``
     - 256.1, 284.7, 308.2
     - 16, 72, 1,469, 1,334
     - -29.2
     - 786

With the default the router leaves the trunk on M4 and M5, whose resistance is several times that of M6 and M7, and the late end of the tree lies 106 ps above the mean. Weighing resistance moved the trunk and region nets onto M6 and M7 and brought the whole spread to 52 ps, under the skew limit of 80 ps before any balance. Signal nets take the same rule, which is where most of the setup gain comes from. What N2 did not check: overflow and run time of the whole stage with the setting, the repair after global routing, the detailed router's handling of the new layer mix, and the estimate of clock wires on M4 and M5 that the tree is built with, which would overstate the upper nets.

Run F12: the setting through the flow
-------------------------------------

F12 is ``make global-route`` from a clean checkout of 8db8c3e, which set ``ENABLE_RESISTANCE_AWARE = 1`` for the flow's global route and passed ``-resistance_aware`` to the hook's first route. Synthesis, placement and the tree gave the same database as F11. On the resistance-aware routes the balance reached 299.2 ps with 330 buffers, against F11's 338.0 ps with 524. The flow's global route had no overflow, 35.6% of the capacity in use against F11's 37.1%, and 1,577,888 um of wire against F11's 1,640,165 um. The slew repair then stopped with a router error, 33,000 nets into its first pass, where F11 had inserted 868 buffers by net 43,000 and F12 255::

    [ERROR GRT-0183] Net net31180: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

``net31180`` is not in the tree database, so it is a net that the repair made, routed by the router's incremental mode. The same error on incremental reroutes is a known fault of the global router (OpenROAD issue "Underflow error after antenna repair"). OpenROAD's tracker shows it mended by the change "grt: recover edge instead of failing on maze3D" of September 2026, later than the installed 26Q2 build, and its issue "GRT: Fix edges being skipped from rerouting during maze route 3D" names the resistance-aware mode as the one most exposed. Run F12b ran F12's global-route stage again (on 4 threads) with one change to the hook: every full route kept the mode, and the hook wrapped ``global_route`` so that each incremental reroute, and the repair's own reroutes after a full route, ran with the mode off (``grt::set_resistance_aware 0``). It stopped at the same point with the same error on the same net, so the fault is not in the mode's incremental reroute alone but in the routes that it leaves. Run F12c ran the stage once more with the hook as committed and the trunk rule left off the 25 nets, since the sign-off command's notes on closing report GRT-0183 on a net with a non-default rule going away without the rule. The balance then reached only 332.2 ps with 247 buffers, and the slew repair stopped again at the same point, on ``net14913``, so the rule is not the cause either. The setting was therefore taken out again (the commit after 8db8c3e), so that ``make`` rebuilds the final layout, and F11 stands as the run of record. Keeping the trunk on M6 and M7 without the router's incremental fault is the next attempt at the insertion limit: either the setting only in a route whose repair does not reroute incrementally, or the trunk and region nets routed on M6 and M7 by the flow itself before the rest.

Trial N3 repeated N2's first global route with every clock net held to M6 and M7 (``set_routing_layers -clock M6-M7``), the blunt form of keeping the trunk high. The router disabled the trunk rule on ``clock_trunk_middle_out`` to reduce congestion (GRT-0273) and had not ended after 40 minutes on 8 threads, where N2's routes took 10 to 13 minutes, so it was stopped. The leaf nets, about 2,500 of them, cannot all climb to M6 at their sinks, so the layers must be held for the 25 trunk and region nets alone.


Trial N4: named nets held high
------------------------------

The router gives its clock layer range to every net typed ``CLOCK``. N4 repeated N2's first global route with every other clock net typed as a signal for the route, so that the clock range held only the named nets and the rest took the signal layers, M2 to M7. Two forms were run side by side on 3 threads each.

.. list-table::
   :header-rows: 1

   * - nets held
     - core_clk pins, late arrival (ps): min, mean, max
     - trunk and region guides (um): M4, M5, M6, M7
     - worst setup slack before repair (ps)
     - route time (s)
   * - the 25 trunk and region nets, M6 to M7
     - not reached
     - not reached
     - not reached
     - stopped after 45 min
   * - those and the 128 node nets, M5 to M7
     - 279.9, 323.6, 418.2
     - 0, 1,858, 1,446, 33
     - -266.6
     - 1,487

With the trunk nets alone held to M6 and M7 the router again dropped the trunk rule on ``clock_trunk_middle_out`` (GRT-0273) and was stopped, as N3 was. With M5 allowed the trunk moved off M4, yet the pins read nearly what they read with the default, and setup did not move. The layers of the upper nets are therefore not what the resistance-aware mode gains. It also takes the nets below the regions and the signal nets onto the low-resistance layers wherever their slack asks for it, and that cannot be had by holding named nets.

So the next form keeps the mode in every full global route and avoids the router's incremental reroutes instead: the repair runs on the hook's resistance-aware routes with the placement estimate for the nets it changes, and the flow's own route, with its repair turned off, then routes every net again (run F13).

Run F13: resistance-aware routes with the repair before the last route
-----------------------------------------------------------------------

F13 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` and ``make handoff`` from a clean checkout, with three changes since F11:

- every global route weighs layer resistance, the hook's two and the flow's own. The repair runs in the hook, on the second route's parasitics read back as SPEF over the placement estimate, and the flow's global route then routes every net again with its repair turned off (``SKIP_INCREMENTAL_REPAIR``), so the router never reroutes incrementally and GRT-0183 cannot occur,
- clock gates and register taps whose sinks lie on both sides of an SRAM are split at the SRAM,
- every output port's buffer is moved to its pin after global placement, and those inside the east station's region join its group.

The first form of the hook switched the estimate's source to placement after the second route instead of reading the routes back, and the repair stopped at once (F13a)::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

The nets that the balance had moved stayed marked invalid, which the resizer refuses. With the parasitics written out and read back, the global-route stage ran through in 54.1 minutes (F11: 78.4). The balance on the first route reached 295.9 ps with 296 buffers (F11: 338.0 ps with 524). The repair read setup -23.9 ps and hold -4.1 ps on the read-back parasitics, where the routes themselves had read -31.9 and -4.2 ps, and it inserted 845 buffers for slew, resized 48 cells for setup and inserted 304 hold buffers. The flow's last route had no overflow (M6 busiest at 43.4%, 1,595,869 um of wire), and on its parasitics setup read -35.9 ps (128 endpoints) and hold -0.8 ps. The detailed router ended with no violation after 46.7 minutes (F11: 59.0).

.. list-table::
   :header-rows: 1

   * - sign-off command and clock report
     - F11
     - F13
   * - clock insertion, slow corner
     - 341.5 to 464.8 ps
     - 287.9 to 344.9 ps
   * - clock skew, SRAM pins included
     - 123.3 ps
     - 57.1 ps
   * - register domain insertion
     - 374.7 ps
     - 313.4 ps
   * - port register skew, slow corner
     - 47.9 ps (5 registers over)
     - 20.7 ps
   * - clock slew, typical corner
     - 160.5 ps (66 pins over 60 ps)
     - 58.9 ps
   * - setup, slow
     - -76.4 ps, 586 endpoints, TNS -14.08 ns
     - -83.8 ps, 493 endpoints, TNS -10.38 ns
   * - hold, fast, func mode
     - -52.3 ps, 1,360 endpoints
     - -14.8 ps, 17 endpoints
   * - hold, fast, shift mode
     - passed
     - -16.4 ps, 39 endpoints (``csr_rready`` into ``u_csr.csr_rvalid``)
   * - slew pins over 320 ps, slow corner
     - 125 (worst 482.9 ps)
     - 1,306 (worst 801.9 ps)
   * - DRC markers
     - 1 (V1.S.2)
     - 0
   * - hold buffers, SLVT cells
     - 5.09% of cell area, 8.62%
     - 4.93%, 7.99%
   * - cell area
     - 15,888 um2
     - 15,296 um2
   * - IR drop, power
     - 1.89%, 193.8 mW
     - 1.58%, 187.0 mW

The sign-off command gave SIGNOFF FAIL with 23 checks passed. The clock and DRC checks fail only because their pending rows are no longer needed, and slack and electrical stay open::

    SIGNOFF FAIL estuary_hc (not signed off): 23 passed; failed: drc, clocks; open: slack, electrical

Every clock target is met on the final SPEF: insertion at most 350 ps, skew at most 80 ps with the SRAM pins, port registers within 41.65 ps of the mean, and clock slew within 60 ps. On resistance-aware routes the tree that the balance sees is close to the tree that is built: the balance aimed at 295.9 ps, and the final clock pins read 287.9 to 344.9 ps. In the final guides the trunk and region nets lie on M6 and M7 (``clock_trunk_east_out``: 69 um of M6 and 90 um of M7; ``clock_quadrant_3_out``: 115 um of M6). With the skew at 57.1 ps, hold is nearly closed in func mode. The split at the SRAMs removed the three gates that drove both sides of a macro.

What got worse is slew, and setup with it. The 1,306 slew misses sit on nets of seven or eight loads spread over about 120 um of the ring band (``net17781``, ``net31423``, ``net31464``), driven by the placement's and the hook's repair buffers. The repair saw them on the hook's second route, and the flow's last route, which no repair follows, routed every net again. The worst setup path, port 5's grant into bank 5's stage A, is launched 54 ps after it is captured and runs through two broadcast buffers driving 43 to 59 fF and an OAI22 with a 266 ps slew. In the last route's guides two of them run mostly on M2 and M3 (``net31464``: 50 um of M2 and 112 um of M3 against 153 um above; ``net31423``: 58 and 112 um against 116 um above), the thin layers. The shift-mode hold misses are register-port inputs (``csr_rready``), which passed in F11; what F11 had on these inputs has not been compared. Trial C7 ran F13's global-route stage twice more from its tree database on 6 threads, once as committed and once with the hook's closing placement estimate left out, so that the last route would judge each net on the read-back parasitics instead. Both gave F13's last route to the micron (1,595,869 um) and its timing (setup -35.9 ps, hold -0.8 ps), so the closing estimate is not what put these nets on the thin layers, and the stage repeats exactly at another thread count. A slew report added to the second hook counted 940 violator lines on the last route's parasitics with both corners loaded, so the misses are visible before detailed routing. Their layers in the hook's second route were not read. The next step is a slew and hold repair on the last route's own parasitics, by the same read-back form and one more full route, or by the repair after routing on the extracted layout.

F13's routed layout was committed as ``layout.png`` (``make routed-picture``), which now holds the picture of run F28.

``make handoff-test`` passes at every corner on F13's views: the clock-to-output of every ring output agrees with the block's own timing to within 0.53 ps, since the port buffers now sit at their pins and the views are written without the SDC's output load. ``make test-handoff-check`` passes too: the views as written pass and every doctored copy is caught.
