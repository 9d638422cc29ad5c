Runs
====

Each row is one flow run of ``estuary_hc`` at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV derates and 25 ps setup uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Timing up to the clock tree is an estimate from placement parasitics, and P6 reads global-route parasitics with both corners loaded. The records below say what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps, fast)
     - overflow
     - DRC
     - cell area (um2)
   * - P1
     - before 775bcd7
     - floorplan
     - -414
     - not read
     - not read
     - not reached
     - not reached
     - not read
   * - P2
     - 775bcd7
     - detailed placement
     - -70.3
     - -138.6
     - -16.5
     - not reached
     - not reached
     - 23,415 (cells and macros)
   * - P3
     - 8ef0b96
     - detailed placement
     - -53.0
     - -308.9
     - -15.5
     - not reached
     - not reached
     - 23,563 (cells and macros)
   * - P4
     - 51ee2bb
     - detailed placement
     - -24.3
     - -274.8
     - -15.0
     - not reached
     - not reached
     - 23,563 (cells and macros)
   * - P5
     - 51ee2bb
     - clock tree
     - -3.2
     - -20.1
     - -155.8
     - not reached
     - not reached
     - 26,143 (cells and macros)
   * - P6
     - 51ee2bb
     - global route
     - -186.6
     - -55,593.1
     - -251.2
     - 0
     - not reached
     - 26,143 (cells and macros)
   * - P7
     - 51ee2bb
     - clock tree (stopped in hold repair)
     - not read
     - not read
     - -91.8 (scan inputs)
     - not reached
     - not reached
     - not read
   * - S1
     - 51ee2bb
     - global route (cut off)
     - -94.9
     - not read
     - -47.2 (during repair)
     - 0
     - not reached
     - not read
   * - P8
     - 51ee2bb
     - global route (cut off)
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - F1
     - 51ee2bb
     - detailed route (stopped, DRT-0255)
     - -221.3
     - -11,929.5
     - -35.7
     - 0
     - not reached
     - 26,571 (14,960 of standard cells, taps left out)
   * - F2
     - 51ee2bb
     - sign-off (every stage and check)
     - -138.9
     - not read
     - -18.2
     - 0
     - 0 in routing, 2 (V1.S.2) in the GDS
     - 26,205 (14,594 of standard cells, taps and fill left out)
   * - F3
     - 51ee2bb
     - global route (overflow 79)
     - not read
     - not read
     - not read
     - 79
     - not reached
     - not read
   * - C2
     - 51ee2bb
     - clock tree (global route stopped)
     - +0.2 (estimate, after repair)
     - not read
     - not read (11,740 hold buffers)
     - not reached
     - not reached
     - not read
   * - C3
     - 51ee2bb
     - global route in a trial session
     - -269.3 (before repair)
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - C4
     - 51ee2bb
     - global route (stopped, EST-0104)
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - C5
     - 51ee2bb
     - global route in a trial session
     - -381.7 (before repair)
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - F4
     - 51ee2bb
     - global route (stopped in repair)
     - -273.9 before repair, -181.5 at round 429
     - -68,907.6 before repair
     - not read
     - 0
     - not reached
     - not read
   * - E3
     - 51ee2bb
     - global route (stopped in repair)
     - not read (ring outputs +174.0 on the estimate)
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - A1
     - 51ee2bb
     - detailed placement
     - -89.3 (ideal clocks)
     - -3,627.2
     - not read
     - not reached
     - not reached
     - not read
   * - A2
     - de8db2a
     - detailed placement
     - +24.6 (ideal clocks)
     - 0.0
     - not read
     - not reached
     - not reached
     - 23,061 synthesized (cells and SRAMs)
   * - F5
     - 51ee2bb
     - global route (stopped in repair)
     - -163.9 before repair, -106.3 at round 1,470
     - -63,084.3 before repair
     - not read
     - 0
     - not reached
     - not read
   * - F6
     - de8db2a
     - global route (stopped after it)
     - -64.7
     - -1,161.6
     - -0.9
     - 0
     - not reached
     - not read
   * - F7
     - 19700b1
     - sign-off
     - -63.5
     - -10,080
     - -27.5
     - 0
     - 50 router markers, 55 DRC markers
     - 27,068 (15,457 of cells, 11,611 of SRAM outlines)
   * - E4
     - 51ee2bb
     - repair after routing on F2's layout, routed again
     - -198.7
     - -19,392.8
     - -43.1
     - not read
     - 0 router violations
     - not read
   * - E5
     - 19700b1
     - repair after routing on F7's layout, incremental global route after the repair
     - +0.1 (estimate after repair)
     - 0.0 (estimate)
     - -0.0 (estimate)
     - not reached
     - not reached (12,420 new nets without guides)
     - not read
   * - E6
     - 19700b1
     - repair after routing on F7's layout, kept guides for unchanged nets, stopped before detailed routing
     - +0.1 (estimate after repair)
     - 0.0 (estimate)
     - -0.0 (estimate)
     - 0
     - not reached
     - not read
   * - E7
     - 19700b1
     - E6 routed again along the kept guides, trunk at triple width
     - -175.2
     - -21,475.9
     - -17.1
     - 0 (E6)
     - 0 router violations
     - not read
   * - F8
     - 35521f8
     - stopped in the hold repair after global routing
     - not read
     - not read
     - -45.8 in the repair (15 ps margin)
     - 0
     - not reached
     - not read
   * - F9
     - 756157d
     - stopped in the hold repair after global routing
     - not read
     - not read
     - -64.8 in the repair (SRAM inputs of bank 12)
     - 0
     - not reached
     - not read
   * - F10
     - 607651c
     - ended by the machine's replacement in the repair after global routing
     - not read
     - not read
     - +1.25 after the tree
     - not read
     - not reached
     - not read
   * - F11
     - 982eafd
     - sign-off (release 1.0)
     - -76.4
     - -14,080
     - -52.3
     - 0
     - 0 router violations, 1 DRC marker
     - 27,499 (15,888 of cells, 11,611 of SRAM outlines)
   * - N2
     - 982eafd
     - first global route of F11's tree database, default and resistance-aware
     - -251.8 and -29.2 (before repair)
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - F12
     - 8db8c3e
     - global route, stopped in the repair by GRT-0183
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - F12b
     - 8db8c3e and a hook that turns the mode off for incremental routes
     - global route, stopped in the repair by GRT-0183 on the same net
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - F12c
     - 8db8c3e without the trunk rule
     - global route, stopped in the repair by GRT-0183
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - N4
     - 982eafd
     - first global route of F11's tree database, named clock nets held high
     - -266.6 (before repair, trunk, region and node nets on M5 to M7)
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - F13a
     - 9b6065e
     - global route, stopped in the hook's repair by EST-0104
     - -31.9 (before repair)
     - not read
     - -4.2 (before repair)
     - not read
     - not reached
     - not read
   * - F13
     - 22dfcb1
     - sign-off
     - -83.8
     - -10,380
     - -14.8 (func), -16.4 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 26,907 (15,296 of cells, 11,611 of SRAM outlines)
   * - X1
     - 22dfcb1 (F13's layout; the stage in a form that kept the unchanged nets' wires)
     - repair after routing on F13's layout, stopped in the detailed route's first pass
     - +0.5 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - not reached
     - 3,513,768 markers at 90% of the first pass
     - not read
   * - F14a
     - bac7c67
     - repair after routing on F13's layout, round 1, stopped at the start of round 2 by EST-0104
     - -74.8 (after round 1)
     - -1,606
     - -1.0
     - 0
     - 0 router violations
     - not read
   * - F14
     - 3e1b407
     - sign-off
     - -74.8
     - -1,606
     - -1.0 (func), -1.0 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 27,207 (15,596 of cells, 11,611 of SRAM outlines)
   * - F15
     - d4d4b72 (F14's round 1)
     - sign-off, two rounds of the repair after routing
     - -82.7
     - -836
     - -7.7 (func), -7.6 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 27,269 (15,658 of cells, 11,611 of SRAM outlines)
   * - X2
     - d4d4b72 (F14's round 1; the round keeping every unchanged wire)
     - round 2, stopped in the detailed route's first pass
     - +0.2 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - not reached
     - 2,312,717 markers at 30% of the first pass
     - not read
   * - F16a
     - 447d525 (F13's layout)
     - round 1 with margins and the estimate doubled for setup, stopped in its global route
     - -312.7 (estimate after repair)
     - -89,125 (estimate)
     - +10.0 (estimate)
     - not reached
     - not reached
     - not read
   * - F16
     - 72da9ac (F13's layout)
     - round 1 with margins, stopped in the detailed route's pass 53
     - +12.3 (estimate after repair)
     - 0.0 (estimate)
     - +10.0 (estimate)
     - 0
     - 9 router violations from pass 42 on
     - not read
   * - F17
     - 62adec7 (F14's round 1)
     - sign-off, after Vt swaps on the routed layout
     - -5.1
     - -10
     - -1.0 (func), -1.0 (shift)
     - 0
     - 29,856 DRC markers in 5 rules, 119 database wires missing from the GDS, 20,443 corner-spacing violations in the routing check
     - 15,596 of cells (as F14)
   * - F18
     - 7da97dd (F14's round 1)
     - sign-off, after Vt swaps applied without extraction
     - -5.2
     - -10
     - -1.0 (func), -1.0 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 15,596 of cells (as F14)
   * - F19
     - 4d6a678 (F14's round 1)
     - sign-off, after Vt swaps with three clock buffers slowed
     - +0.9
     - 0
     - -0.6 (func), -0.2 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 15,596 of cells (as F14)
   * - H1
     - 5af9ec3 and a trial script (F19's layout)
     - a patch routing the 415 changed nets with every other net held, stopped in the detailed route's pass 26
     - +5.2 (estimate after repair)
     - 0.0 (estimate)
     - +3.0 (estimate)
     - 0
     - 1,091 router violations after pass 25, 3,646 after pass 26
     - not read
   * - H2
     - 5af9ec3 and a trial script (F19's layout)
     - the same with 7,358 neighbouring nets routed too, stopped in the detailed route's first pass
     - +5.2 (estimate after repair)
     - 0.0 (estimate)
     - +3.0 (estimate)
     - not read
     - 43,039 router violations at 60% of the first pass
     - not read
   * - H3
     - 5af9ec3 and a trial script (F19's layout)
     - the same with 1,543 neighbouring nets and the held wires counted in the global route, stopped in the detailed route's second pass
     - +5.2 (estimate after repair)
     - 0.0 (estimate)
     - +3.0 (estimate)
     - 0
     - 18,636 router violations after the first pass
     - not read
   * - F20
     - b311f50 (F14's round 1)
     - round 2 with the clock nets held, stopped in the detailed route (159 router violations after 16 passes)
     - +0.2 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - 0
     - 159 router violations after 16 passes; no database written
     - not read
   * - F22
     - 458a7e5 (F14's round 1)
     - round 2 with the clock nets held and the changed cells placed clear of the clock wires, stopped in the detailed route
     - +0.2 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - 0
     - 150 router violations after 13 passes; no database written
     - not read
   * - F21
     - 5af9ec3 (clean checkout)
     - detailed route, stopped
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - F23
     - 4f3da59 (F14's round 1)
     - sign-off, after Vt swaps with RVT for hold
     - +0.9
     - 0
     - +1.7 (func), +1.7 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 15,596 of cells (as F14)
   * - F24
     - 228155d (F14's round 1)
     - round 2 with the tree's last stage routed again, stopped in the detailed route
     - +0.2 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - 0
     - 314 router violations after 11 passes; no database written
     - not read
   * - F25
     - 27852cd (F14's round 1)
     - round 2 on a new global route; the router stopped on out of memory after its last pass
     - +0.2 (estimate after repair)
     - 0.0 (estimate)
     - +5.0 (estimate)
     - 0
     - 0 router violations after 10 passes; no database written
     - not read
   * - F26
     - 05104b6 (F14's round 1)
     - a repeat of F25 without the per-pass reports, stopped before its detailed route
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - not read
   * - F27
     - b8275be (F14's round 1)
     - sign-off after round 2 (pin access before the hold) and the Vt swaps; compare run by hand
     - +2.8
     - 0
     - +2.2 (func), +2.2 (shift)
     - 0
     - 24 router violations on held clock shapes; sign-off: 30 shorts, DRC markers in 7 rules
     - not read
   * - F28
     - 0d38092 (clean checkout, moved to 7819faa before its sign-off)
     - sign-off, after one round of the repair after routing and the Vt swaps
     - +6.1
     - 0
     - +1.5 (func), +1.5 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 15,499 of cells
   * - F29
     - 7780a65 (F28's build from round 1 on; as a356fcf)
     - sign-off, after one round of the repair after routing and the Vt swaps
     - +6.0
     - 0
     - +2.1 (func), +2.1 (shift)
     - 0
     - 0 router violations, 0 DRC markers
     - 15,634 of cells

Up to P4, hold is read before the clock tree and without hold repair, so it only shows that hold repair will be needed. From P5 on, it is read after hold repair, with the fast corner alone loaded.

P7 stopped in hold repair after the tree (RSZ-0060, the resizer's buffer limit, after 18,297 buffers) with 8,841 hold misses, nearly all on scan inputs; that led to the scan re-order after the tree. S1 was a ``make signoff`` from a clean checkout at 0b5191a with the stock tree on the split gates, and P8 the same from 94525db with the own tree; a machine stop ended both during repair at global route, and their logs are lost, so their rows hold only what was read at the time. F1 is the first full pass (run record "First full run"); T1 to T5 are clock-tree trials on F1's placement (run record "Clock tree").

F1's timing is the global-route report after its repair, with both corners loaded (setup slow, hold fast). F2's is the sign-off command's, one corner at a time on its own extraction of the final layout: setup at the slow corner, hold at the fast one; its area is the sign-off command's cell area (``cell_area_um2``) plus the SRAMs' LEF outlines. F2 is the second full pass from a clean checkout (run record "Second full run"), and the first to reach the sign-off step; F3 was a clean checkout of 1db22a3 beside it, which moved the ring stations to their pins and overflowed global routing at the east edge (same record).

``runs/signoff.csv`` holds the sign-off figures that later runs are compared with; it is written by ``signoff run signoff/estuary_hc.toml --record`` and was last written by F29's sign-off (run record "Slew repair on the scaled estimate").

C2 to C5 are clock-tree trials of the layer fix, the balance on global routes and three tree forms, E3 is the third placement of the east ring station, and F4 is a clean checkout with all of them, stopped in the repair after global routing; all are in the run record "Closure after the second full run", which also gives the rtl check on the new synthesis and the first try of a repair after routing on F2's layout.

A1 and A2 are placement trials of the allocator loop (pins at the middle of the north edge, and the registered pick), F5 to F7 clean checkouts with the registered pick or just before it, and E4 the second form of the repair after routing; all are in the run record "Registered pick". A1 and A2 are read with ideal clocks, F6 from the global-route report with both corners loaded (setup slow, hold fast), F7 from the sign-off command as F2, and E4 on its own extraction.

E5 to E7 are trials of the repair after routing on F7's layout, N1 and P1 trials of the clock tree on F8's and F9's tree databases (rows only in the record), and F8 to F10 runs of the new RTL, F9 and F10 in F8's checkout with its synthesis and placement, whose inputs had not changed; all are in the run record "Repair after routing". E5 and E6 are read on the ECO's estimate after its repair, E7 on its own extraction, and F8 and F9 from the hold repair's table after global routing.

F11 is a clean checkout through ``make signoff`` and ``make handoff``, read as F2; N2 and N3 are trials on its tree database (N3 stopped in its first global route, row only in the record), and F12 to F12c are clean checkouts of the resistance-aware setting taken to global routing, F12b (on 4 threads) and F12c with the global-route stage alone run again; all are in the run record "Resistance-aware global routing".

N4 is a trial on F11's tree database, C7 two runs of F13's global-route stage (rows only in the record), and F13 a clean checkout through ``make signoff`` and ``make handoff``, read as F2. F13 was started at 20d949a and restarted from global placement at 9b6065e in the same checkout, whose synthesis and floorplan inputs had not changed; its first global-route stage (F13a) stopped in the hook's repair, and the stage alone was run again at 22dfcb1. Both are in the run record "Resistance-aware global routing".

X1 is a trial of the repair after routing on F13's layout, and F14a and F14 copies of F13's build with a fresh checkout, through ``make signoff SIGNOFF_RECORD=1`` from the repair after routing on (F14 also ``make handoff``); all are in the run record "Repair after routing in the chain". X1 is read on the stage's estimate after its repair, F14a on the stage's own extraction, and F14 as F2. F15 is a copy of F14's build through a second round and sign-off, read as F2, X2 and X3 trials of that round on the same layout (X2's row read on its estimate after repair, X3 in the record only), and R1 a floorplan trial of the ring pins taken to one global route of the placed database (record only; same record).

F16a and F16 are copies of F14's build with a fresh checkout, through round 1 of the repair after routing with margins, both stopped; F16a is read on its estimate after repair, F16 on its estimate and its router log. F17 is F16's checkout on F14's round-1 layout through the Vt swaps and ``make signoff SIGNOFF_RECORD=1``, read as F2. F18 is a copy of F17's build with a fresh checkout at 7da97dd, through the rebuilt Vt-swap stage, ``make signoff SIGNOFF_RECORD=1`` and ``make handoff``, read as F2, and F19 the same build and checkout moved to 4d6a678, from the Vt-swap stage on. All five are in the run record "Margins in the round and Vt swaps after it".

H1 to H3 are trials of a patch on F19's layout that held every unchanged net as fixed shapes, G0 a trial of the global router alone (record only), F20 a copy of F19's build with a fresh checkout at b311f50, through ``make signoff SIGNOFF_RECORD=1`` with two rounds, read on the round's estimate after repair and its router log, F22 the same build and checkout moved to 458a7e5, from round 2 on, and F21 a clean checkout of 5af9ec3 through ``make signoff SIGNOFF_RECORD=1``, stopped in its detailed route, whose databases through the first global route are F13's bit for bit; all are in the run record "A second round with the clock nets held".

F24 is a copy of F19's build with a fresh checkout at 228155d, through round 2 alone (``make .../5_4_eco_2.odb ECO_ROUNDS=2``), read on the round's estimate after repair and its router log, F25 the same build and checkout moved to 27852cd, F26 moved to 05104b6 and stopped, and F27 moved to b8275be, through round 2, a compare run by hand, the Vt swaps and ``make signoff ECO_ROUNDS=2 SIGNOFF_RECORD=1``, read as F2; all are in the run record "A second round with the clock nets held".

F23 is a copy of F19's build with a fresh checkout at 4f3da59, from the Vt-swap stage on, with RVT loaded for the hold swaps, through ``make signoff SIGNOFF_RECORD=1`` and ``make handoff``, read as F2 (run record "Margins in the round and Vt swaps after it").

F28 is a clean checkout of 0d38092, the first RTL after the fill intake mend, through ``make signoff SIGNOFF_RECORD=1`` in one chain from synthesis to the verdict, with its checkout moved to 7819faa (bench and documents only) before the sign-off step, then ``make handoff``, read as F2 (run record "A clean run after the fill intake mend").

F29 is a copy of F28's build with a checkout of 502149a and the change of commit a356fcf (as 7780a65), from round 1 of the repair after routing on, through ``make signoff SIGNOFF_RECORD=1`` and ``make handoff``, read as F2 (run record "Slew repair on the scaled estimate").

Records: `Trial synthesis and PEND_DEPTH <trial_synthesis.rst>`_, `Placement timing <placement_timing.rst>`_, `Clock tree <clock_tree.rst>`_, `Routing <routing.rst>`_, `First full run <first_full_run.rst>`_, `Second full run <second_full_run.rst>`_, `Closure after the second full run <closure.rst>`_, `Registered pick <registered_pick.rst>`_, `Repair after routing <repair_after_routing.rst>`_, `Resistance-aware global routing <layer_resistance.rst>`_, `Repair after routing in the chain <repair_rounds.rst>`_, `Margins in the round and Vt swaps after it <vt_swaps.rst>`_, `A second round with the clock nets held <held_clock_round.rst>`_, `A clean run after the fill intake mend <fill_intake_mend.rst>`_, `Slew repair on the scaled estimate <scaled_estimate.rst>`_.

RTL freeze
----------

The RTL is frozen at commit 51ee2bb: ``rtl/`` and ``design.json`` have not changed since, and every run from P4 to C3 synthesizes the same netlist. From C4 on the project's synthesis script keeps memories at the RTL's word width, so that flops keep the RTL's names; the RTL is the same and the netlist has 75,089 cells. From here on an RTL change needs a reason from a report, a review or a failing test, and each such change is listed below with that reason. The reports of the first full pass (run F1) pointed to the clock tree, the flow's repair and the router's access to the SRAM pins, not to the RTL, and the scan ports stood in the RTL from the start. The outline stays as fixed at the freeze (below), so a change that adds cells raises the utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 75,137 (17,230 flops, 171 clock gates, 17 SRAMs)
     - synthesis report of run F1
   * - synthesized area
     - 22,069.2 um2: 10,696.1 um2 of standard cells (flops at DFFHQN size, before the scan swap) and 11,373.0 um2 of SRAMs
     - the same report, by Liberty area
   * - SRAM outlines
     - 11,610.9 um2 (16 x 16.72 x 42.0 um and 8.93 x 42.0 um)
     - the SRAMs' LEF
   * - cells and SRAMs after the scan swap
     - 23,563 um2
     - floorplan log of run F1 (FLW-0901)
   * - outline at 46% and 2:1
     - core 320.1 x 160.1 um (51,253 um2), die 324.4 x 164.4 um, core inset 2.16 um
     - floorplan log of run F1 (FLW-0902, IFP-0101)

RTL changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - de8db2a
     - bank picks registered before the ports choose (read latency 7), ``PEND_DEPTH`` 2
     - run F2's worst setup path, the one-cycle allocator loop: 743 of 788 ps in its cells alone on the routed layout (run record "Closure after the second full run"); at depth 1 the new allocator gave 2.498 accesses a cycle
   * - 19700b1
     - a claimed pick's port comes first again, the pointer waits at a write held by the count
     - review of the registered pick, cases A1 and A2 (Design review)
   * - ccb1a5d
     - a pick that a claim takes back counts for neither the count nor the drain rule
     - bank pipeline model of the registered pick, case M5 (Design review)
   * - 35521f8
     - the last response-tracking stage holds the bank as a one-hot select
     - run F7's worst setup class, from ``track_valid[3]`` through the select decoder into the response crossbar (-63.5 ps, run record "Repair after routing")
   * - 0d38092
     - a fill read counts as answered once a beat for it enters the check register, so a second beat for the same window and half is dropped
     - a second beat for a half whose first beat was still in the check or send register matched the same read and was checked, counted and written like the first, where the Interface specification (Packet memory) drops a beat that answers no read; the ecc run's second-beat sequence fails without it

At 19700b1 (run F7) synthesis gives 82,975 cells (18,846 flops) and 23,200 um2 with the SRAMs, against 75,089 cells and about 22,100 um2 at the freeze, and the cells and SRAMs after the scan swap take 49% of the core (floorplan log of run F7), where the freeze's took 46%.

At 0d38092 (run F28) synthesis gives 82,387 cells (18,958 flops) and 23,123.4 um2 with the SRAMs, and the floorplan reads an effective utilization of 45.6% in the outline fixed at the freeze (floorplan log of run F28).
