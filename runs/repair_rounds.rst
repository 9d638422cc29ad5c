Repair after routing in the chain
=================================

Run F13's final layout met every clock target and was DRC clean, and missed setup by 83.8 ps, hold by 14.8 ps in func mode and 16.4 ps in shift mode, with 1,306 pins over the slew limit. Its repair ran on the hook's second global route, and the flow's last global route then routed every net again with nothing after it. These notes cover the repair after routing as a stage of the chain: trial X1, which kept the unchanged nets' wires, run F14a, which ran two rounds in one session and stopped in the second, and run F14, which takes F13's routed layout through the first round to sign-off.

Shift mode's register-port hold
-------------------------------

The test-mode constraints time every port against the mean arrival of the one scan clock over all flops. The register block's flops sit behind the divider gate and are clocked later than that mean, so their inputs have less hold margin in shift mode than in func mode, where they are timed against the register clock's own mean. F13's shift-mode miss at the fast corner was ``csr_rready`` into ``u_csr.csr_rvalid``: reference flop at 200.9 ps, capture at 227.2 ps, slack -16.4 ps. No repair in the flow saw it, since the flow times the functional constraints only.

``flow/shift_hold.sdc`` adds the core clock's mean as a second hold reference (``-min -add_delay``) for the register inputs, and the repair after routing reads it after the functional constraints. A session of the fast corner alone on F13's final database and SPEF (one thread) read:

.. list-table::
   :header-rows: 1

   * - constraints
     - worst hold, fast (ps)
     - failing endpoints
     - ``csr_rready`` into ``csr_rvalid`` (ps)
   * - flow SDC
     - -14.8
     - 17
     - +6.0 (against the register clock's mean)
   * - flow SDC and ``shift_hold.sdc``
     - -15.3
     - 32
     - -15.3 (reference 202.1 ps, capture 227.2 ps)

So the added reference reproduces the sign-off command's shift-mode figure within 1.1 ps. With both corners loaded, as the repair runs, the same inputs read down to -89.0 ps, since the divided register clock then takes the slow corner's latency up to its divider at the fast corner too. The repair therefore gives these inputs more delay than shift mode needs; their setup budget is most of the register clock's 1,666 ps period.

Trial X1: keeping the unchanged nets' wires
-------------------------------------------

X1 ran the stage's first form on a copy of F13's routed database (``5_3_fillcell.odb``) on 14 threads: one round of repair, then only the changed nets and the unchanged nets joined on a pin strap (the first form's cure for DRT-1231) lost their wires, a new global route gave guides to those nets, and every other net kept its wires and guides.

- The repair on F13's extraction inserted 1,049 slew buffers in three passes (the estimate's wire resistance and capacitance at one, two and three times), resized 156 cells for setup (133 of them Vt swaps) and inserted 443 hold buffers, and met every check on its estimate: setup +0.5 ps, hold +5.0 ps, no slew or capacitance pin over.
- 1,546 cells changed and 2,917 nets; 23,256 unchanged nets were joined on a pin strap, so 24,673 wires were removed.
- The global route of those nets had no overflow (567,002 um).
- The detailed router's first pass counted 1,558,125 markers at 30%, and 3,513,768 at 90%, after 16 minutes and at 31 GB. It was stopped there.

So the stage removes every wire and routes the block again along the unchanged nets' guides (commit bac7c67), as trial E7 did.

Run F14a: two rounds in one session
-----------------------------------

F14a is a copy of F13's build (``cp -a``, so every stage up to ``5_route.odb`` stands as F13 left it) with a fresh checkout of bac7c67, through ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14``. Make started at the new stage. Round 1 repaired as X1 did, since the repair is the same, and routed the whole block:

- Global route: no overflow, 1,613,989 um, M3 the busiest layer at 43.2%.
- Detailed route: 0 violations after 61 iterations (the last numbered 60), 55.7 minutes on 14 threads, 28,561 MB at peak. From iteration 27 on no more than 22 violations were left, and the last of them cleared in iteration 60.
- Antennas: none.

The second round's extraction read:

.. list-table::
   :header-rows: 1

   * - F13's layout, the stage's own extraction
     - before the stage
     - after round 1
   * - setup, slow
     - -83.8 ps, 494 endpoints, TNS -10,387 ps
     - -74.8 ps, 128 endpoints, TNS -1,606 ps
   * - hold, fast (with both corners loaded)
     - -89.0 ps, 71 endpoints
     - -1.0 ps, 1 endpoint
   * - hold, slow
     - -3.4 ps, 2 endpoints
     - +5.1 ps
   * - slew, slow
     - 1,306 pins, worst 801.9 ps
     - 168 pins, worst 828.6 ps
   * - capacitance
     - 1 pin
     - none

Round 2 then stopped at once in the resizer with ``[ERROR EST-0104] inconsistent parasitics state``, which names no net. Round 1 had set the estimate's source to placement, and round 2's extraction was read over nets that round 1's repair had made. The same error stopped F13a, where the estimate's source was switched without a placement estimate under it. Each extraction now goes over a placement estimate of every net, as in the global-route hook, and each round is a make stage of its own (``5_4_eco_1.odb``, ``5_4_eco_2.odb``, ...) that reads the round before it, so a further round restarts from the last layout (commit 3e1b407). The final report takes round ``ECO_ROUNDS``, one for now.

Where the slew misses after round 1 lie
---------------------------------------

A session of the slow corner alone on F14a's round-1 layout and its extraction (the second round's SPEF) read the same worst setup (-74.8 ps, 128 endpoints) and 168 slew pins on 13 nets. The worst setup path runs from bank 7's ``response_data[17]`` to port 7's ``rsp_data[17]``. ``wire32220``, a ``BUFx16f`` that round 1's repair inserted, drives eight loads on 59.7 fF of net, and the ``OA22x2`` at its far end takes 338.1 ps.

The wiring of those nets, read from the database:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - worst slew (ps)
     - pins
     - pins' extent (um)
     - routed wire (um)
   * - ``net32216`` (``wire32218``, BUFx16f)
     - 828.6
     - 9
     - 120 x 1
     - 440: M2 42, M3 102, M4 125, M5 98, M6 24, M7 50
   * - ``net32218`` (``wire32220``, BUFx16f)
     - 680.2
     - 9
     - 116 x 2
     - 286
   * - ``net32199`` (``wire32201``, BUFx12f)
     - 658.4
     - 9
     - 89 x 1
     - 251
   * - ``net32113`` (``wire32115``, BUFx16f)
     - 602.2
     - 8
     - 102 x 6
     - 328
   * - ``net17551`` (``place17553``, BUFx3)
     - 571.5
     - 10
     - 70 x 17
     - 241

Nine of the 13 nets are driven by buffers that round 1 made, and the other four by buffers that F13's placement had. Their pins lie in one row, yet the routed wire is two to almost four times the pins' extent, and it climbs through every layer from M2 to M7. The global route's guides of ``net32216`` already take 155 um of M4, 186 um of M3 and 143 um of M2, so the detour comes from the global route around the crowded band between the two rows of banks, not from the detailed router. The repair's estimate at three times the Steiner wire still reads such a net well short, so each round leaves some nets like these. Buffers spaced by a maximum wire length, or less crowding in that band, would act on the cause, and neither has been tried.

Run F14
-------

F14 is F14a's checkout moved to 3e1b407, with ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` and then ``make handoff``. Make started at round 1 of the repair after routing, whose script had changed. Round 1's repair gave the same figures and cell counts as in F14a.

The round took 85.2 minutes on 14 threads, 28.3 GB at peak: extraction 2.8, repair 2.1, global route 18.3 and detailed route 61.6 minutes. It changed 1,546 cells and 2,917 nets, none of them a clock net; 127 of the changed cells only changed Vt and kept their place:

.. list-table::
   :header-rows: 1

   * - repair
     - cells added
     - resized
     - removed
   * - slew and capacitance, wire estimate at one, two and three times
     - 1,049 buffers (367 BUFx12f, 277 BUFx16f, 146 BUFx4f, 131 BUFx10, 53 BUFx24, 46 BUFx12, 24 BUFx6f, 5 BUFx3)
     - 23
     - 0
   * - setup
     - 8 buffers
     - 150
     - 1
   * - hold, to 5 ps
     - 443 BUFx2
     - 0
     - 0

The detailed route ended with 0 violations. The final report took the round's layout (4.7 minutes), and the sign-off command then gave SIGNOFF OPEN: 25 checks pass, and slack and electrical fail on their pending rows. The own checks pass too: clock report, cell shares, both simulations and the floorplan check. The sign-off figures equal the round's own extraction in F14a to the 0.1 ps:

.. list-table::
   :header-rows: 1

   * - sign-off command
     - F13
     - F14
   * - setup, slow
     - -83.8 ps, 493 endpoints, TNS -10.38 ns
     - -74.8 ps, 128 endpoints, TNS -1.61 ns
   * - hold, fast, func
     - -14.8 ps, 17 endpoints
     - -1.0 ps, 1 endpoint (bank 5's ``claim_word[0]`` into ``a_data[0]``)
   * - hold, fast, shift
     - -16.4 ps, 39 endpoints
     - -1.0 ps, 5 endpoints, -3.2 ps in all
   * - slew pins over 320 ps, slow / typical / fast
     - 1,306 / 898 / 868
     - 168 / 152 / 143 (worst 828.6 ps)
   * - capacitance pins over
     - 1
     - 0
   * - clock insertion and skew, ``core_clk`` (clock report, slow)
     - 344.9 ps, 57.1 ps
     - 345.4 ps, 47.7 ps
   * - ``csr_clk`` insertion
     - 313.4 ps
     - 324.4 ps
   * - port register skew, clock slew at the typical corner
     - 20.7 ps, 58.9 ps
     - 17.3 ps, 58.7 ps
   * - DRC
     - 0 markers
     - 0 markers
   * - hold buffers, SLVT share
     - 4.93%, 7.99%
     - 5.04% (10,659 cells), 8.00%
   * - cell area, utilisation
     - 15,295.7 um2
     - 15,596.1 um2, 53.6%
   * - wire
     - 1,359,810 um
     - 1,332,646 um
   * - IR drop, VDD / VSS
     - 1.58% / 1.45%
     - 1.60% / 1.45%
   * - power, typical corner
     - 187.0 mW
     - 187.7 mW

Every clock net kept its guides, yet the tree moved once the block was routed again: the latest ``core_clk`` pin is 0.5 ps later, and ``csr_clk``'s pins are 11.0 ps later. Both stay within their limits.

The hand-off views were built from F14 (``make handoff``). ``make handoff-test`` passes at all three corners, with the clock-to-output within 0.53 ps of the block (``ring_out_data[167]``), and ``make test-handoff-check`` passes. Pin order: 545 of 545 ring pairs level, 1,152 of 1,152 memory pins in their columns. Ring link between two slices: setup slack 350.6 / 475.1 / 546.9 ps at the slow, typical and fast corners, and a hold margin of 95.2 ps at the fast corner from the block's earliest clock-to-output (F13: 102.7 ps).

What the round leaves is mostly on nets that the round itself made (previous section), so F15 ran a second round.

Run F15: a second round
-----------------------

F15 is a copy of F14's build (``cp -a``) with a fresh checkout, through ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` with ``ECO_ROUNDS = 2``. Round 1's layout is F14's. Three starts stopped before round 2 repaired anything, and each led to a change in the stage:

- At ca7f367 make started round 1 again, because a comment in the configuration's ECO section had changed. It was stopped after a minute, and ``5_4_eco_1.odb`` was marked current again.
- Round 2 then stopped with a segmentation fault in the timer (``sta::ArrivalVisitor::enqueueRefPinInputDelays``) as it read the constraints over the extraction. Round 1 had written its SDC from its own session, with the repair's shift-mode hold reference on the register inputs in it, and round 2 loads that SDC and reads the constraints again. A round now passes on the SDC that it read (commit e78aa72), and round 1's SDC was replaced by that copy.
- Round 2 next stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at its first repair, as F14a's second round had. Round 1 connects its fillers to the rails after placing them (152,829 fillers with 305,658 pins connected, against none of the 153,386 in ``5_3_fillcell.odb``), and removing them after the parasitics estimate left nets marked stale. Fillers now come out as the layout is loaded, before any estimate (commit d4d4b72).

Neither change alters round 1's layout, so round 1 was not run again; its repair, placement and routing are the same code. Round 2 read F14's sign-off figures to the 0.1 ps (setup -74.8 ps on 128 endpoints, 168 slew pins, fast hold -1.0 ps) and repaired 192 slew buffers, 7 setup buffers and 174 resized cells (170 of them Vt swaps), and 75 hold buffers. It changed 278 cells and 548 nets, no clock net among them, and routed every net again: global route 18.9 minutes, detailed route 78.9 minutes to 0 violations, 103.1 minutes and 27.6 GB in all.

.. list-table::
   :header-rows: 1

   * - sign-off command and own checks
     - F14 (one round)
     - F15 (two rounds)
   * - verdict
     - OPEN: slack, electrical
     - FAIL: clocks; OPEN: slack, electrical
   * - setup, slow
     - -74.8 ps, 128 endpoints, TNS -1.61 ns
     - -82.7 ps, 71 endpoints, TNS -0.84 ns
   * - hold, fast, func / shift
     - -1.0 ps (1) / -1.0 ps (5)
     - -7.7 ps (62) / -7.6 ps (59)
   * - slew pins over 320 ps, slow
     - 168 (worst 828.6 ps)
     - 9 (worst 539.6 ps)
   * - clock slew at the typical corner (limit 60 ps)
     - 58.7 ps
     - 66.0 ps, 12 pins over
   * - ``core_clk`` insertion, skew (clock report, slow)
     - 345.4 ps, 47.7 ps
     - 362.8 ps (884 pins over 350 ps), 60.1 ps
   * - ``csr_clk`` insertion
     - 324.4 ps
     - 329.0 ps
   * - cell area, hold buffers, SLVT
     - 15,596 um2, 5.04%, 8.00%
     - 15,658 um2, 5.05%, 8.14%
   * - power, IR drop
     - 187.7 mW, 1.60%
     - 187.8 mW (IR check passes)

The slew misses fell from 168 pins to 9, but routing every net again moved the clock tree although every clock net kept its guides. Over the port registers and SRAM pins that both clock reports list, F15's arrivals are 2.7 to 19.2 ps later than F14's (8.5 ps on average at the port inputs), and ``csr_clk``'s pins are all 4.5 to 5.0 ps later, so the shared trunk itself got slower. The latest ``core_clk`` pin went over the 350 ps limit, a leaf net of a port entry's clock gate (34 flops, 36.7 fF) went over the clock slew limit, and the thread-port inputs lost hold: ``thr_req_wdata[170]`` into port 5's ``g_entry[1].wdata_q[10]``, whose clock comes 58 ps after the reference flop's. The round's own hold repair had left these inputs at +5 ps on round 1's clock. The worst setup path is again a bank's response into a port: ``wire33526``, a BUFx24 that round 2 inserted, drives eight loads on 51.4 fF, and the ``OA22x2`` at the far end sees 539.6 ps of slew and takes 287 ps.

So a round that routes every net again does not converge, since each one moves the clock that the previous one repaired against. A further round would have to keep the clock nets' wires (trials X2 and X3 below), and until one can, the chain stays at one round (``ECO_ROUNDS = 1``, F14's result).

Trial X2: keeping every unchanged wire
--------------------------------------

X2 ran round 2 on the same layout in a trial folder, with only the 274 changed nets that had wires losing them. The repair was the same as F15's. The global route took 1.1 minutes, since it routed only the 548 changed nets. The detailed router ran in its incremental mode. A first attempt, beside F15's sign-off, was killed by the machine for memory at 20% of the router's first pass (26 GB). A second, on 14 threads, counted no marker at 10% and 20% and 2,312,717 markers at 30%, as X1 had, and was killed for memory too. Since X2 kept every wire but 274, most of the markers cannot come from the nets that it routes. Their cause has not been found.

Trial X3: keeping the clock nets' wires
---------------------------------------

X3 ran round 2 once more on the same layout, with every clock net that the repair left alone keeping its wires (2,149 nets) and every other wire removed, so that the router would leave the tree as round 1 had routed it. The repair was again the same as F15's, and the global route of the signal nets took 20.8 minutes. The detailed router's first pass ended with 263,323 markers, against 62,838 in F15's first pass, which had routed every net. After that pass the router reported 196 of the kept clock nets with their pins not visited, many with every pin of the net (``u_access.g_port[7].u_port.g_entry[1].entry_clk 35 pin not visited``), so it does not take a kept wire as joined to its pins. X3 was stopped there. In X1, X2 and X3 alike the installed router did not work from kept wires in this block, so a round that keeps the clock could not be built this way, and the chain stays at one round.

Where the long routes are
-------------------------

We measured, on F15's final database, each signal net's routed wire against its pins' half-perimeter, binned by the height of the net's centre (``openroad -python`` on ``6_final.odb``; 103,954 nets):

.. list-table::
   :header-rows: 1

   * - height (um)
     - part of the core
     - wire / half-perimeter
     - nets over 20 um routed more than twice their half-perimeter
   * - 0 to 20
     - south zone
     - 1.03 to 1.16
     - 53
   * - 20 to 60
     - lower bank row (19.4 to 61.4 um)
     - 1.10 to 1.36
     - 390
   * - 60 to 90
     - ring band (61.4 to 86.4 um)
     - 1.26 to 1.37
     - 562
   * - 90 to 130
     - upper bank row (86.4 to 128.4 um)
     - 1.28 to 1.40
     - 479
   * - 130 to 170
     - north zone
     - 1.01 to 1.27
     - 78

The worst are two-pin nets in the lower half of the band: ``net19822`` joins pins 41.1 um apart at 65.2 um and has 182.0 um of wire, and 15 nets of more than 40 um between 60 and 70 um have 3.8 to 4.4 times their half-perimeter. The SRAMs block M1 to M4, so over a bank row M6 is the only horizontal layer left, and the 545 ring pins on each side edge span 21.6 to 126.0 um, over both bank rows and the band. We then summed the horizontal wire on M2, M4 and M6 by height and by the block that drives each net, following repair buffers back to the first named cell (synthesized logic outside the named blocks carries no block name and is counted apart). The west ring station's outputs, which cross the slice to the east station, carry about 166,000 um of it, 545 wires of some 300 um, and they take the largest share on M6 over the upper bank row:

.. list-table::
   :header-rows: 1

   * - height (um)
     - M6 horizontal wire (um)
     - of it from the west ring station
     - M4 horizontal wire (um)
     - of it from the west ring station
   * - 40 to 60
     - 19,960
     - 6,619
     - 15,709
     - 1,718
   * - 60 to 80
     - 43,184
     - 12,173
     - 79,946
     - 11,660
   * - 80 to 100
     - 42,572
     - 28,014
     - 46,799
     - 22,305
   * - 100 to 120
     - 35,153
     - 12,769
     - 16,670
     - 2,439
   * - 120 to 140
     - 28,434
     - 16,286
     - 37,847
     - 14,083

So the ring's crossing is the largest single horizontal load over the bank rows and the band, where the crossbars and the banks' own nets need the same M6 tracks. Its peak, 80 to 100 um, lies above the ring pins' middle (73.9 um) and inside the east station's region, an 18 um strip at the east end of the upper bank row from 86.4 um up, so the wires gather toward that region as they cross. Spreading the crossing over the whole height of the side edges needs both the ring pins and the east station's region spread over that height, with the pins at equal heights on both sides as now. That is the next floorplan step, to be judged at global route by these two measures.

Trial R1 took a first look at it. Its checkout put the ring pins five M4 tracks apart instead of four, so that they span 8.5 to 139.3 um, and the east station's region over that height (18 um wide, partly beside the directory). It ran the floorplan and placement from F15's synthesis (``make place``), and then one global route of the placed database in a session of its own, beside the same route of F15's placed database, both without the clock tree and with the eleven nets of more than 500 pins left out. Neither route overflowed. In the guides:

.. list-table::
   :header-rows: 1

   * - global route of the placed database
     - F15's floorplan
     - trial R1
   * - total wire
     - 1,336,032 um
     - 1,370,557 um
   * - M6, M4 use
     - 33.5%, 31.1%
     - 41.4%, 34.5%
   * - west station's crossing on M6 at 80 to 100 um
     - 28,701 um
     - 16,801 um
   * - west station's crossing on M6 below 60 um
     - 11,787 um
     - 42,354 um
   * - nets over 20 um whose guides run more than twice their half-perimeter
     - 2,853
     - 2,491

The crossing spread as intended, and 13% fewer nets take long detours, for 2.6% more wire. Much of the crossing moved onto M6 over the lower bank row, the other layer-starved zone, so the spread is not yet the right one. These routes carry no clock tree and no repair, and their timing was not read; the floorplan check was not run on R1. The change is not adopted.

IR drop in the final report
---------------------------

F14's final report reads 63.2 mV of drop on ``VDD`` (10.03%) and 57.7 mV on ``VSS`` (9.15%), where the sign-off command reads 11.2 mV (1.60%) and 10.1 mV (1.45%) on the same layout. The sign-off figure stands. Both run OpenROAD's grid solver on the grid of ``6_final.odb``, both feed each net over its 15 M9 pin straps, and both take the platform's resistances for M1 to M7 and the vias. They differ in the currents. We read the final report's script and log and the sign-off command's power and drop output, and ran the final report's ``VDD`` analysis once more in a session of its own, which gave 242 mW and 10.03% again and printed the power by group and the layers' resistances:

.. list-table::
   :header-rows: 1

   * - input
     - final report
     - sign-off command
   * - corner, supply
     - slow, 0.63 V
     - typical, 0.70 V
   * - switching activity
     - the timer's default, propagated (no activity is read)
     - the bench's workload test, every pin annotated
   * - total power, current
     - 242 mW, 0.384 A
     - 187.7 mW, 0.268 A
   * - combinational, sequential, clock
     - 119, 39.0, 27.1 mW
     - 30.1, 20.8, 27.9 mW
   * - SRAMs
     - 57.6 mW (Liberty alone, 3.4 mW each)
     - 108.9 mW (the workload plus 3 mW each)
   * - M8, M9 sheet resistance
     - 0.336, 0.356 ohm a square
     - 0.401 ohm a square
   * - worst ``VDD`` drop
     - 63.2 mV at ``_131107_`` (253.1, 19.2 um)
     - 11.2 mV at ``clock_region_7`` (151.2, 122.3 um)

The default activity puts four times the workload's power into combinational cells, and the worst drops gather in XOR-rich logic along the south edge: every supply pin over 5% lies below y = 28.4 um. On the workload those cells only leak (``_131107_`` draws about 1 nW), and sign-off reads 2.9 mV where the final report reads 63.2 mV. At sign-off's worst point the final report reads 14.6 mV against 11.2 mV, 1.3 times as much, while its total current is 1.4 times sign-off's. So the final report's figure is a vectorless estimate at the slow corner and not a second reading of the workload. The lower M8 and M9 resistance works the other way and is small. ``flow/final.tcl`` called its M8 and M9 values ohms per square; they are per unit length, and its comment now says so. ``VSS`` was not analysed again, and the default-activity power of the cells at the hot spot was not printed.
