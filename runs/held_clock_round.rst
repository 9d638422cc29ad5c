A second round with the clock nets held
=======================================

Run F19 left two classes that no Vt swap can mend: hold at two thread-port inputs (-0.6 ps in func mode, -0.2 ps in shift mode), whose paths are LVT hold buffers that need more delay, and 164 pins over the slew limit on 13 nets routed two to four times their pins' extent, which need buffers. Both change wires. A second round that routes every net again mended the slew (run F15: 9 pins) but moved the clock tree 8.5 ps later on average and failed the clock limits, and a round that kept the clock nets' regular wires did not work, since the installed router does not take a kept wire as joined to its pins (trial X3). These notes cover four trials that held every unchanged net and routed only what changed (H1 to H3, with G0 on the global router), and the round that holds only the clock nets, as fixed special shapes, and routes every data net again (run F20).

Holding nets as special shapes
------------------------------

A held net's wire is read shape by shape (``odb::dbWirePathItr``), each segment and via is made a box of the net's special wiring (``odb::dbSWire_create``, ``odb::dbSBox_create``), the net is marked special, and its wire is taken off the net (``dbWire detach``) and kept. The routers do not route special nets and take their boxes as fixed. After the detailed route the boxes are destroyed, the net is made a signal net again, and the kept wire is put back on it (``dbWire attach``), so that its entries are the ones that it had. The net's guides are kept and put back the same way.

Trials H1 to H3: holding every unchanged net
--------------------------------------------

The trials ran a patch stage on F19's database (the Vt-swap stage's layout) in folders of their own, on 6 to 8 threads, with sign-off's extraction of F19 (the command writes one SPEF for all corners) in place of a new one. The repair was the first round's: slew with the 20 ps margin and the estimate scaled by 2 and 3, then hold to 3 ps. It added 186 buffers for slew (77, 88 and 21 in the three passes) and 26 hold buffers, 212 cells in all, and read no slew miss and hold at +3.0 ps on its estimate. Legalising moved no cell more than 12.2 um.

.. list-table::
   :header-rows: 1

   * - trial
     - what was routed
     - global route
     - detailed route
   * - H1
     - the 415 nets that the repair changed; 103,715 nets held (2,573,292 boxes)
     - 415 nets, 18,322 um; M2 offered 1,038,335 tracks, as many as with no wire in the block
     - 9,875 violations after the first pass, 1,135 after the 17th, 1,091 after the 25th and 3,646 after the 26th; stopped
   * - H2
     - the changed nets and every data net with a box on M1 to M3 within 0.3 um of a changed net's pin, on a 1 um grid (28,937 nets); then, exact to 0.1 um on M1 and M2, 7,773 nets
     - the first form was stopped in the global route; the second routed 7,773 nets, 267,327 um
     - 43,039 violations at 60% of the first pass; stopped
   * - H3
     - the changed nets and every data net with a box on M1 or M2 within 0.1 um of a pin of a new or moved cell (1,958 nets; 102,172 held)
     - with the held wires on their nets (G0 below): 1,958 nets, 129,003 um; M2 offered 606,072 tracks
     - 18,636 violations after the first pass, 9,776 at 80% of the second; stopped

Trial G0 ran the global router alone on F19's database with all but 519 nets held, once with the held wires left on their nets and once with them taken off. With the wires on, M2 offered 579,929 tracks; with them off, 1,038,335, the figure of a block without wires. So the global router counts a special net's boxes against the tracks only while the net still has its wire, and in H1 and H2 it routed the changed nets as if the block were empty. H3 kept the wires on for the global route and took them off for the detailed one.

In all three the detailed router's markers were spread over M2 to M7 (H3's first pass: 2,442 shorts on M2, 1,118 on M3, 982 on M6, and 3,876 end-of-line keep-outs on M2), not gathered at the new cells. With 98% of the wires fixed the router can only move the few that it routes, so it does not converge in this block, where M2 and M3 are 42% used. Holding every unchanged net was dropped.

The round that holds only the clock
-----------------------------------

``flow/eco_clock_held.tcl`` is the second round of the repair after routing (``ECO_ROUNDS`` is now 2). A first step extracts round 1's layout and writes only the SPEF, since the extraction rewrites the wires of the database that it reads (run F17). A second step reads round 1's layout as written, reads that SPEF for both corners, and repairs as round 1 does: slew with the scaled estimates, setup, and hold to ``ECO_HOLD_MARGIN`` (5 ps). It places the changed cells with every other cell locked, as round 1 does. Then it holds the 2,149 clock nets as above, destroys every data net's wire, runs one global route with the clock wires on their nets (so that they count against the tracks), puts back the guides of every data net that the repair left alone, takes the clock wires off, and routes the block. The clock wires then go back on their nets, fill is placed, and the step writes the database and a list of the cells and nets that it changed or routed again.

``flow/eco_held_compare.py`` then compares that database with round 1's. Every net that the list does not name (the clock nets) must keep its wire entry for entry and its special flag, every cell that it does not name its master, place, orientation and status, and every listed net with two pins or more must have a wire. Only then does the Makefile rule keep the database. The compare was seen to fail twice with an empty list: on F19's Vt-swap database against round 1's (848 changed masters), and on round 1's database against the flow's routed layout (1,501 nets and cells in one database only, 61,954 nets with changed wires, 173 changed cells). It passed on round 1's database against itself.

Run F20
-------

F20 is a copy of F19's build (``cp -a``, so round 1 and every stage before it stood as F14 left them) and a fresh checkout at b311f50, through ``make signoff SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` with two rounds; make started at round 2. Round 2 read round 1's extraction, as F14's sign-off had (setup -74.8 ps at 128 endpoints, hold -1.0 ps, 168 slew pins at the slow corner), and repaired:

.. code-block:: text

   after round 1          slow  setup  worst    -74.8 ps  TNS    -1605.9 ps  failing   128
   after round 1          slow  slew   pins over the limit   168  worst 828.6 ps
   after round 1          fast  hold   worst     -1.0 ps  TNS       -1.0 ps  failing     1
   slew repair            181 nets, 81 buffers; 103 nets, 90 buffers; 21 nets, 21 buffers (estimate x1, x2, x3)
   hold repair            95 endpoints, 75 hold buffers
   repaired, estimated    slow  setup  worst      0.2 ps  TNS        0.0 ps  failing     0
   repaired, estimated    slow  slew   pins over the limit     0
   repaired, estimated    fast  hold   worst      5.0 ps  TNS        0.0 ps  failing     0
   Round 2: 278 cells changed, 170 Vt-only changes kept in place, 102079 data nets to route (101769 wires removed),
            2149 clock nets held as 152708 fixed shapes

The global route, with the clock wires counted, ran 16 extra iterations, as the flow's first global route had, and ended with no overflow (M2 42% used, M6 42%). The detailed route's first passes went as round 1's had (62,619, 21,847 and 19,585 violations, against 61,952, 19,156 and 17,285), but it then fell slowly (4,023, 2,033, 1,277, 1,002, 790, 558, 456, 325, 240, 202, 183, 176 and 159 after the sixteenth pass), and from the tenth pass on each pass took five to six and a half minutes, nearly all on one thread (cpu 7:29 for 6:27 elapsed in pass 13), in a few clips; F13's routed block took seconds a pass that late. A trial of round 2's repair and placement on the same inputs (D1) then read the changed cells' pins against the clock wires: 10 of the 278 changed cells, eight of them hold or slew buffers, had a signal pin within 40 nm of a clock wire on M2 (clock taps, port entries' gated clocks, banks' split clocks). Where a data net was routed with the clock, as in round 1, the two share the tracks; with the clock held, such a pin may have no way in that the router can find.

F20 was stopped in its seventeenth pass, with 159 violations: at six minutes a pass its remaining passes would have taken hours, and the cause below had been found. It wrote no database, so it has no sign-off figures.

The fix went into the round (commit 458a7e5): after the changed cells are placed, any changed cell with a signal pin within 40 nm of a clock wire on M1 or M2 gets a placement blockage over its site and is placed again, with every other cell locked, until none is left; the blockages are then removed. On the same inputs (trial D2) this took three passes: 10 cells, then 3, then none. Run F22 is F20's build and checkout moved to 458a7e5, through ``make signoff ECO_ROUNDS=2 SIGNOFF_RECORD=1 SIGNOFF_CORES=14`` from round 2 on.

Run F22
-------

F22's repair gave F20's figures (278 cells changed, and the same setup, hold and slew on its estimate), and the new placement pass took the changed cells with a pin near a clock wire from 10 to 3 to none. Its global route again ran 16 extra iterations and ended with no overflow. The detailed route:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 16
   * - F20, violations
     - 62,619
     - 21,847
     - 19,585
     - 4,023
     - 2,033
     - 1,277
     - 1,002
     - 790
     - 558
     - 456
     - 325
     - 240
     - 202
     - 159
   * - F22, violations
     - 62,619
     - 21,710
     - 19,183
     - 4,119
     - 1,908
     - 1,133
     - 760
     - 560
     - 408
     - 387
     - 261
     - 213
     - 150
     - not reached

F22 fell a little faster, but its passes slowed as F20's had (the eleventh to the thirteenth took 3.9, 5.3 and 5.0 minutes, for 9.9, 9.0 and 7.8 minutes of CPU), so the ten cells beside the clock wires were not the whole cause. F22 was stopped in its fourteenth pass, with 150 violations; it wrote no database. Where the remaining markers lie has not been read: the router writes its marker report only at the end, and ``detailed_route -drc_report_iter_step`` would write one every few passes.

Run F24: the tree's last stage routed again, and where the markers lie
----------------------------------------------------------------------

The tree's last stage, from a balance buffer or a gate to its flops, runs on M2 to M4 among the cells' pins, and held there it gives the router fixed shapes beside many data pins. The round now holds only the clock nets with a wire on M5 or above, 844 of the 2,149 (the trunk, the H-tree, the region taps and the gates whose nets climb), and routes the other 1,305 again with the data nets (commit 228155d); F15's full second route had moved the clock through the trunk, which stays held. ``DETAILED_ROUTE_DRC_STEP=1`` on make's command line makes the router write its markers after every pass. F24 took a fresh copy of F19's build with a fresh checkout at 228155d through ``make .../5_4_eco_2.odb ECO_ROUNDS=2 DETAILED_ROUTE_DRC_STEP=1``; its detailed route was held (SIGSTOP) for seven minutes at its start while run F23's sign-off finished, which changes nothing in its result.

.. code-block:: text

  [INFO FLW-0974] Round 2: 278 cells changed, 170 Vt-only changes kept in place, 103384 nets to route (103074 wires
                  removed, 1305 of them clock nets on M4 and below), 844 clock nets held as 137503 fixed shapes

The detailed route went as F22's had, 62,887, 21,721, 19,227, 4,367, 2,138, 1,091, 849, 645, 483, 354 and 314 violations after eleven passes, with the tenth and eleventh taking 4.3 and 5.8 minutes for 9.3 and 8.2 minutes of CPU. The marker reports show why. After the fifth pass 2,108 of 2,138 markers lie between data nets alone and 10 touch a held clock net; after the eleventh, 279 of the 314 lie in one spot, x 130 to 140 um and y 70 to 100 um, in the band between the bank rows at the west edge of bank 3's column (bank 3's SRAM spans x 132.5 to 149.2 um above it, bank 11's below). They are end-of-line keep-outs, shorts and spacing on M2 to M4, and shorts on M6. A trial of the round's repair and placement alone on the same inputs (P1) wrote the changed cells' places: 13 of the 274 new cells sit in that spot, all repeaters of the long nets in the band (``BUFx16f``, ``BUFx12f`` and ``BUFx24`` among them), six of them within 5 by 7 um.

Both the held clock and the new repeaters were in round 1 too, whose route converged in 60 passes. What round 1 and the second round share is that every unchanged net follows the guides of its last route; the flow's own detailed route on a fresh global route (F13's, the same block before the repair) fell much faster: 1,324 and 315 violations after its fourth and fifth passes, against 4,367 and 2,138 in F24 and 2,896 and 1,248 in round 1. The new repeaters' nets get new guides, but the old nets' guides were laid for a block without those repeaters, so in that spot they may ask for tracks that the global route did not count; that is the reason taken for the next run, and it was not measured. F24 was stopped after its eleventh pass. The round now routes every net that it does not hold on a new global route (commit 27852cd), which is run F25.

Run F25: a new global route for every routed net
------------------------------------------------

F25 is F24's build and checkout moved to 27852cd, from round 2 on, with the same command. Its repair gave F20's figures (278 cells changed; setup +0.2 ps, hold +5.0 ps and no slew miss on the estimate), its global route ran 15 extra iterations and ended with no overflow (1,556,654 um, against F20's 1,556,835 um), and the detailed route converged:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - F24, old guides, violations
     - 62,887
     - 21,721
     - 19,227
     - 4,367
     - 2,138
     - 1,091
     - 849
     - 645
     - 483
     - 354
   * - F25, new guides, violations
     - 55,726
     - 15,039
     - 13,252
     - 1,284
     - 190
     - 50
     - 36
     - 31
     - 31
     - 0
   * - flow's own route (F13), violations
     - 56,925
     - 15,159
     - 12,376
     - 1,324
     - 315
     - 118
     - 82
     - 63
     - 63
     - 36

The ten passes took 27.8 minutes (5 h 23 min of CPU), and the route ended with 1,331,664 um of wire and 1,365,947 vias. The router then stopped the session before its post-processing, with the database not yet written:

.. code-block:: text

  [INFO DRT-0198] Complete detail routing.
  [INFO DRT-0267] cpu time = 05:23:08, elapsed time = 00:27:49, memory = 24290.29 (MB), peak = 26972.84 (MB)

  Error: out of memory.Signal 6 received

The session held 24.3 GB and about 22 GB of the machine's 47 GB were free, and no other large job ran then. In round 1, whose route ended at 25.7 GB, the router's next line is its post-processing (DRT-0180), so the fault lies between the end of the passes and the writing of the routes into the database. Two things were new to this point of the router: special signal nets with pins (the held clock nets) and the per-pass marker reports (``-drc_report_iter_step``). F25 wrote no database, so it has no sign-off figures. The round now writes the database that the detailed route starts from (commit 05104b6), so that the route can be run alone on it.

A trial on the flow's own gcd design (built with the stock flow to its routed database, trial S1) held its six clock nets the same way, took every other wire off, ran the global route and ``detailed_route``, and stopped at the same point, with the router's own stack:

.. code-block:: text

  [INFO DRT-0198] Complete detail routing.
  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)
   5# drt::TritonRoute::endFR()

So the router cannot write access points for the pins of a special net. Destroying the held nets' regular wires instead of detaching them, holding them as FIXED instead of ROUTED special wiring, or giving them the signal type SIGNAL each stopped the same way, and ``pin_access`` run after the nets were held stopped in the same update. ``detailed_route -no_pin_access`` on the database's own access points finished, and so did ``pin_access`` run before the nets were held followed by ``detailed_route -no_pin_access``, both with no violation. The round now finds the access points before it holds any net and routes with them as they stand (commit b8275be). For the unchanged cells they are the access points that round 1 found with the same cells and no held net, to which the held clock wires were routed. Run F26, a repeat of F25 without the per-pass reports, was stopped once the trial had shown the fault to be the router's, and run F27 is the round with this change.

Run F27: the round through its compare
--------------------------------------

F27 is F25's build and checkout moved to b8275be, from round 2 on. The pin-access step took 4.0 minutes, the global route 18.4 (15 extra iterations, no overflow, 1,570,287 um), and the detailed route 38.3, with no fault after its last pass; the round took 65.0 minutes and 26.4 GB. The route fell as F25's had at first (61,964, 9,713, 6,303, 811, 179, 71, 41 and 37 violations after eight passes) but held between 21 and 98 from the thirteenth pass on, and ended after 61 reported passes with 24, every one a "Rect Only" marker on M4 or M5 on the shapes of a held clock net alone (``clock_trunk_west_out``, ``clock_region_10_out`` and four others). Those shapes are round 1's wires, which F23's sign-off found without a routing violation, held as special wiring, where a via's enclosure and the wire it lands on are two overlapping rectangles. The round gives them back their regular wires entry for entry, so the markers do not describe the layout that it writes; the router was not asked to leave markers on fixed shapes out, and whether the routing check agrees is read from F27's sign-off below.

The compare then failed:

.. code-block:: text

  nets compared: 846 held, 103384 in the list; cells compared: 109836 kept, 278 in the list (274 added)
  FAIL: 170 unlisted cells changed master, place, orientation or status, among them ['_078456_', '_079070_', ...]

The round lists the cells that it changed and places again, but not the 170 cells whose repair changed only their Vt and which keep their places. A trial script read both databases and found all 170 to be Vt-only changes of the same footprint in the same place, and none else. The round now lists them (commit 339f416). For F27, the compare was run by hand with those 170 cells added to the round's list, and passed; the database was then moved into place as the make rule does, and make went on from the Vt-swap stage. F27's round-2 database is therefore the round's as written, passed by a compare on a list that the round as committed now writes, but not by make itself.

The Vt-swap stage on F27's round-2 layout read what the new global route had done to the nets that the repair had not changed:

.. code-block:: text

  func   before swaps   slow  setup  worst    -83.9 ps  TNS    -7484.1 ps
  func   before swaps   slow  slew   pins over the limit 639
  func   before swaps   fast  hold   worst      1.9 ps  TNS        0.0 ps
  setup pass 1: 1531 cells swapped
  drivers swapped for slew: 184
  latest clock arrival at a register clock pin: 349.2 ps
  func   after swaps    slow  setup  worst      2.8 ps  TNS        0.0 ps
  func   after swaps    slow  slew   pins over the limit 533
  func   after swaps    fast  hold   worst      2.2 ps  TNS        0.0 ps

The repair had read no slew miss and +0.2 ps of setup on its estimate, with every unchanged net at its round-1 parasitics. Routed again on a new global route, those nets no longer keep their round-1 routes: the router ended with 1,370,122 um of wire against round 1's 1,332,646 um, 639 pins are over the slew limit against round 1's 168, and setup misses by 83.9 ps before the swaps. The latest register clock arrives at 349.2 ps against round 1's 345.4 ps, from the tree's last stage routed again. So a round that routes the unchanged nets on a new global route converges but undoes the repair that it was made for, and a round that keeps them on their old guides keeps the repair but stalls where the new repeaters crowd the band. What is left to try is between the two: old guides for the nets away from the repair's new cells, and a new global route only around them, or a repair of the round's own route in a further round.

F27's sign-off (``make signoff ECO_ROUNDS=2 SIGNOFF_RECORD=1`` in its checkout, whose ``runs/signoff.csv`` was not taken into the project) passed slack in both modes (setup +2.8 ps, hold +2.2 ps), the clock checks, IR drop and power, and failed on the layout:

.. code-block:: text

  FAIL  lvs          6 of 7 items passed, 330 s
        fail shorts: 30 shorts: _000625_ to _001891_ to _010079_ to _012101_, _004768_ to clock_quadrant_0_out, ...
  FAIL  drc          3 of 10 items passed, 539 s
        fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (96.32, 146.41) in estuary_hc, ...
  OPEN  electrical   1 of 13 items passed, 661 s
        fail slew/func/SS: 533 pins over; worst _103294_/B1 0.8021 ns (at most 0.32), _104072_/B1 0.802 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _124371_/Y 49.02 fF (at most 46.08)
  PASS  slack        36 of 36 items passed, 663 s
  PASS  clocks       13 of 13 items passed, 2103 s

The routing check failed too (``SIGNOFF FAIL``: 23 passed; failed routing, drc and lvs; electrical open), with corner spacing on M2 to M5 and cut shorts on V2 and V3, each between a data net and a clock net (``clock_tap_104_out``, ``u_wb.beat_clk_split_15_near_1``, a port entry's ``entry_clk_split_1``). The router had reported none of these, so they came with the clock wires given back or with the access points that it took as they stood; which was not traced. One candidate is read from the round's script: the held shapes are taken from the wires' paths, and a wire's patch rectangles, which the router adds for minimum area, may not be among them, so the router would not have seen them. F27 is not a candidate layout, and F23 stays the best.
