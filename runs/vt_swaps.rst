Margins in the round and Vt swaps after it
==========================================

Run F14's round of repair after routing left setup at -74.8 ps (128 endpoints), hold at -1.0 ps and 168 pins over the slew limit, most of it on nets that the round's own repair made and that were routed longer than its estimate. A second round that routes every net again moved the clock tree (run F15). These notes cover four attempts on F14's input: margins in the round itself (runs F16a and F16, both stopped), a stage after the round that swaps threshold voltages only, so that no wire moves (run F17), that stage rebuilt so that it writes no extracted database (run F18), and the same stage with swaps on local clock buffers (run F19).

How long the round's new nets were routed
-----------------------------------------

A script in ``openroad -python`` compared the nets of F14's round-1 layout with those of F13's routed layout, and read each net's routed wire against its pins' bounding box (nets whose pins span 30 um or more):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - median
     - one in ten
     - one in a hundred
     - largest
     - over 2x
     - over 3x
   * - made by the round
     - 951
     - 1.52
     - 2.44
     - 3.61
     - 4.44
     - 235
     - 40
   * - kept from F13
     - 10,194
     - 1.12
     - 1.91
     - 3.29
     - 4.81
     - 883
     - 205

The round repaired setup on the unscaled estimate with no margin, and its worst path after routing ran through one of these nets.

Runs F16a and F16: margins in the round
---------------------------------------

Both are copies of F14's build (``cp -a``) with a fresh checkout, so make started at round 1 on F13's routed layout, as F14 did, on 14 threads.

F16a (commit 447d525) repaired setup to 15 ps on every failing endpoint with the Steiner estimate doubled, slew also at four times the estimate, and hold to 10 ps with the buffers capped at 3% of the instances. The setup repair went the wrong way:

.. code-block:: text

      0* |  0 |    0 |   0 | 0 |  0 | +0.0% |  -67.587 | -38362.7 |  -4633.6 |  445 | ...shadow_window\[11\]$_DFFE_PP_/D
     20* |  0 |   16 |   2 | 0 |  1 | +0.0% | -218.733 | -38391.6 | -27212.2 |  445 | ...pick_write_q$_SDFF_PN0_/D
  final |  0 | 1814 | 142 | 0 | 49 | +0.1% | -312.725 | -55149.6 | -89124.9 | 1025 | u_fill.pm_rd_handle\[20\]$_DFFE_PP_/D

This is what nets of resized cells estimated again at the doubled figure would give; it was not traced further. F16a was stopped in its global route.

F16 (commit 72da9ac) kept the margins and the fourth slew pass, and repaired setup on the unscaled estimate. The repair met its margins on the estimate:

.. code-block:: text

  round 1, repaired, estimated   slow  setup  worst     12.3 ps  TNS        0.0 ps  failing     0
  round 1, repaired, estimated   slow  hold   worst     10.4 ps  TNS        0.0 ps  failing     0
  round 1, repaired, estimated   slow  slew   pins over the limit     0
  round 1, repaired, estimated   fast  hold   worst     10.0 ps  TNS        0.0 ps  failing     0
  [INFO FLW-0961] Round 1: 2653 cells changed, 111 Vt swaps kept in place, 5124 nets changed, 102418 wires removed for routing again

It added 1,050 slew buffers, 67 setup buffers and 1,466 hold buffers (F14: 1,049, 8 and 443). The global route had no overflow (1,601,267 um). The detailed route followed F14's closely up to its 40th pass and then held 9 violations (M4 and M5 rect-only and spacing, one short on M4 and one on M6) from pass 42 on. One worker of pass 53 ran for more than 60 minutes at 90% with no progress, and the run was stopped 2 h 35 min into the detailed route. F14's route had also ended late: 3 violations from pass 53 to 59 and 0 at pass 60. The cause of the stall was not found, and the three times as many hold buffers in the band are only a suspect. The round's settings went back to F14's (commit 14c19ed).

Run F17: Vt swaps on the routed layout
--------------------------------------

A swap between LVT and SLVT keeps the cell's footprint and pin shapes, so every wire stays as routed, and the timing after the swaps is the timing that they were chosen on. ``flow/eco_vt.tcl`` is a make stage after the last round (``5_5_eco_vt.odb``). It extracts the layout, swaps to SLVT every data-path cell of each failing endpoint's worst path (up to three passes), then swaps each driver of a net with a pin over the slew limit, and fails if any change is not a Vt swap of the same footprint. The clock path is left alone. The resizer's own Vt-swap move (``repair_timing -sequence vt_swap``) stopped with a segmentation fault on this layout in its first pass, so the timer's paths choose the cells.

F17 is the F16 checkout moved to commit 62adec7, on F14's round-1 layout. F14's round had written its SDC from its own session, with the shift-mode hold references; the current round writes a copy of the SDC that it read, so that copy (``5_1_grt.sdc``) was put in its place, and the round's database and content stamps were left as they were, so that make started at the new stage. The stage's first forms used the resizer and stopped in it: on EST-0104 at the start of its Vt-swap pass, with the fillers in place and again with them removed, and, once the slew swaps came after it, with the segmentation fault.

.. code-block:: text

  routed       slow  setup  worst    -74.8 ps  TNS    -1605.9 ps
  routed       slow  slew   pins over the limit 168
  routed       fast  hold   worst     -1.0 ps  TNS       -1.0 ps
  setup pass 1: 611 cells swapped
  setup pass 2: 0 cells swapped
  drivers swapped for slew: 27
  cells swapped in all: 638
  swapped      slow  setup  worst     -5.1 ps  TNS       -9.9 ps
  swapped      slow  slew   pins over the limit 164
  swapped      fast  hold   worst     -1.0 ps  TNS       -1.0 ps

The stage took 3.4 minutes. The second pass found no cell left to swap on the failing paths, so what is left needs sizes or buffers, which move wires.

The final report, GDS and ``make signoff SIGNOFF_RECORD=1`` followed (``make handoff`` beside them). The sign-off command's timing agreed with the stage's own figures:

.. code-block:: text

  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.005137 ns (at least 0), u_access.g_port[2].u_port.granted_slot[0]$_DFF_P_/QN to
             u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D; 2 of 39743 endpoints miss, by 0.009861 ns in all
        fail hold/func/FF: -0.001029 ns (at least 0), u_access.g_bank[5].u_bank.claim_word[0]$_DFF_P_/QN to
             u_access.g_bank[5].u_bank.a_data[0]$_DFF_P_/D; 3 of 39741 endpoints miss, by 0.001384 ns in all
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 164 pins over; worst _102985_/B1 0.8231 ns (at most 0.32)
  FAIL  routing      4 of 21 items passed
        fail rules/Corner_Spacing/M3: 11465 in .../routing/violations.txt: _000035_ and _060134_ at 228.483 76.548 um, ...
  FAIL  lvs          6 of 7 items passed
        fail gds/wires: 119 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 9.297 um, ...
  FAIL  drc          2 of 8 items passed
        fail rule/M2.S.6: 849 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
        fail rule/M3.S.6: 3864 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
        fail rule/V1.M2.EN.2: 25097 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none

The verdict was SIGNOFF FAIL (22 checks passed; routing, drc and lvs failed; slack and electrical open). The routing check counted 2,102, 11,465, 5,568 and 1,308 corner-spacing violations on M2 to M5, against none in F14. The own checks passed: clock report, cell shares (SLVT 8.63%, hold buffers 5.04%), both simulations and the floorplan check.

So the swaps took setup from -74.8 ps at 128 endpoints to -5.1 ps at 2, but the layout that the stage wrote was no longer F14's. A comparison in ``openroad -python`` of the stage's input and output databases found no instance moved, 638 masters changed, and 68,477 nets with a different wire length, of which only 1,312 touch a swapped cell. The GDS step warned 123 times of joining paths at short-edged segments, where F14's had no such warning. The stage extracted the layout and wrote its database in the same session. A check after the run confirmed the cause: F14's round-1 database, loaded, extracted and written again with nothing else done, also has 68,477 nets with a different wire length. The repair rounds extract before they remove every wire, which is why they never showed it. A round that finds nothing to repair, however, writes the layout after its extraction, so it would write rewritten wires too; no run has reached that branch, and it is not fixed yet.

The stage was taken out of the chain again (commit 934db12), so ``make`` rebuilds F14's layout, and F14 stays the best routed database and the source of ``runs/signoff.csv``, the hand-off views and the integration notes. F17's figures are not recorded with ``--record``.

Next step: choose the swaps on an extracted copy and apply them, with ``dbInst`` master swaps only, to the database as the round wrote it, in a session that runs no extraction; then check that every wire is unchanged before the final report.

Run F18: Vt swaps applied without extraction
--------------------------------------------

The stage was rebuilt in three steps and a check (commits 813529a to 7da97dd), all in ``flow/eco_vt.tcl`` and the Makefile rule for ``5_5_eco_vt.odb``:

- ``choose-func`` loads the round's layout, extracts it and times it with the functional constraints. It swaps to SLVT every data-path cell of the worst path to each endpoint within 5 ps of failing (up to three passes), then the drivers of nets with a pin over the slew limit; then, on each path within 2 ps of missing hold, it moves the driving cell with the most setup slack to the next slower Vt, if that slack is at least 20 ps. It writes the list of swaps and each cell's setup slack, and no database.
- ``choose-shift`` applies the list, extracts, and times the layout with the shift-mode constraints alone; it slows cells for shift-mode hold under the same guard, read in both modes, and adds them to the list.
- ``apply`` reads the round's layout again, changes each listed master with ``dbInst::swapMaster`` (same base cell and footprint, or it stops), and writes the database without timing or extraction.
- ``flow/eco_vt_compare.py`` then compares that database with the round's: every net's wire entry for entry, every instance's place, orientation and status, and every master against the list. The rule keeps the database only if the check passes.

The check was seen to fail twice. On F17's database, with an empty list, it reported 103,918 nets with changed wires and 1,707 changed masters (F17's swaps and the fillers it placed again). On F18's first complete pass it failed on four flops that the list swapped to SLVT for setup and back to LVT for hold, which the first form compared from the last line alone; the compare now follows each cell from its first master to its last (commit 7da97dd).

Four tries stopped before that, each on a fault in the stage and fixed in turn: paths read after a swap (an assertion in the timer, since a swap rebuilds the graph's edges; all paths are now read before any swap), cells without timing (edge and tap cells, whose library cell reads NULL), the shift-mode constraints sourced over the functional ones (a segmentation fault in the timer, as in run F15; the shift step now loads them alone), and a top-level ``return``. In one of them four hold swaps made with ``replace_cell`` were followed by a worst setup slack of -826.8 ps; made in the database, the same swaps left it at -5.2 ps, so every swap is now made in the database.

F18 is a copy of F17's build (F14's round-1 layout, with the round's SDC as in F17) and a checkout at 7da97dd. The choosing steps and the apply step ran in the rule; the compare was then run by hand on the apply step's database after its fix, its content stamp made, and the database moved into place, so that make went on to the final report and ``make signoff SIGNOFF_RECORD=1``, with ``make handoff`` beside it. The stage's report:

.. code-block:: text

  func   before swaps   slow  setup  worst    -74.8 ps  TNS    -1605.9 ps
  func   before swaps   slow  slew   pins over the limit 168
  func   before swaps   fast  hold   worst     -1.0 ps  TNS       -1.0 ps
  setup pass 1: 815 cells swapped
  setup pass 2: 8 cells swapped
  setup pass 3: 0 cells swapped
  drivers swapped for slew: 26
  func hold pass 1: 4 cells slowed, 16 paths with no cell to slow
  func   after swaps    slow  setup  worst     -5.2 ps  TNS       -9.9 ps
  func   after swaps    slow  slew   pins over the limit 164
  func   after swaps    fast  hold   worst     -1.0 ps  TNS       -1.0 ps
  shift  before swaps   fast  hold   worst      4.9 ps  TNS        0.0 ps
  shift hold pass 1: 0 cells slowed, 0 paths with no cell to slow
  choose-func step 3.1 min
  choose-shift step 2.5 min

  nets compared: 103956 (2 special), instances compared: 262669, cells in the list: 849, of which changed: 845, changes found: 845
  PASS: the layout differs from the routed one only in the listed masters

845 cells changed Vt: 845 from LVT to SLVT, and four that went to SLVT and back. No path within 2 ps of missing hold had a cell that could be slowed: the flow loads LVT and SLVT only, and the worst hold path (bank 5's ``claim_word[0]`` through one AOI21 into ``a_data[0]``) is LVT throughout, while the four cells that were slowed drive the SRAM data pins. The shift step read hold at +4.9 ps at the fast corner, where sign-off read -1.0 ps in shift mode on the functional path above. A later trial timed F18's database with the shift-mode constraints in the same way (``report_checks -path_delay min -through`` the D pin of bank 5's ``a_data[0]``) and the timer found no path, so the step's timer drops the D pins' hold checks with ``scan_en`` held at 1, where sign-off keeps them; why was not traced.

The final report, GDS and sign-off followed (``make handoff`` and the hand-off checks beside them, from F18's final database). The sign-off command's lines (paths shortened):

.. code-block:: text

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 164 pins over; worst _102985_/B1 0.8231 ns (at most 0.32), _104150_/A2 0.8228 ns (at most 0.32)
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.005156 ns (at least 0), u_access.g_port[2].u_port.granted_slot[0]$_DFF_P_/QN to
             u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D; 2 of 39743 endpoints miss, by 0.009906 ns in all
        fail hold/func/FF: -0.001029 ns (at least 0), u_access.g_bank[5].u_bank.claim_word[0]$_DFF_P_/QN to
             u_access.g_bank[5].u_bank.a_data[0]$_DFF_P_/D; 3 of 39741 endpoints miss, by 0.001384 ns in all
        fail hold/shift/FF: -0.001029 ns (at least 0), (the same path); 3 of 39741 endpoints miss, by 0.00172 ns in all
  PASS  clocks       13 of 13 items passed
  PASS  routing      5 of 5 items passed
  SIGNOFF OPEN estuary_hc (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed: clock report (``core_clk`` 345.4 ps, skew 47.7 ps; ``csr_clk`` 324.4 ps), cell shares (SLVT 8,937 cells, 8.83%; hold buffers 5.04%), the scan shift simulation, the four-state reset simulations on both netlists, and the floorplan check. The hand-off views, their check against the block (largest difference 0.53 ps) and its doctored cases, the pin order and the clock tables were built from F18.

.. list-table::
   :header-rows: 1

   * - figure
     - F14 (round 1)
     - F17 (swaps, extracted database)
     - F18 (swaps, database as routed)
   * - setup, slow
     - -74.8 ps, 128 endpoints, TNS -1.61 ns
     - -5.1 ps, 2 endpoints
     - -5.2 ps, 2 endpoints, TNS -9.9 ps
   * - hold, fast
     - -1.0 ps (1 func, 5 shift endpoints)
     - -1.0 ps (3 func endpoints)
     - -1.0 ps (3 func, 3 shift endpoints)
   * - slew pins over 320 ps, slow
     - 168 (worst 828.6 ps)
     - 164
     - 164 (worst 823.1 ps)
   * - routing, DRC, LVS
     - pass
     - fail (20,443 corner-spacing violations, 29,856 markers, 119 wires missing)
     - pass
   * - SLVT share
     - 8.00%
     - 8.63%
     - 8.83%
   * - power on the workload, typical
     - 187.7 mW
     - not read
     - 187.8 mW
   * - verdict
     - SIGNOFF OPEN (25 passed)
     - SIGNOFF FAIL (22 passed)
     - SIGNOFF OPEN (25 passed)

F18 replaced F14 as the best layout and the source of ``runs/signoff.csv`` (written by ``--record``), the hand-off views and the integration notes, until F19 below. What is left is three endpoints of hold on an LVT path that no swap can slow, two endpoints of setup and 164 slew pins on nets that the round routed long: each needs a cell that changes the wires, which the installed router cannot route without moving the clock (run F15), or less crowding between the bank rows.


Run F19: swaps on local clock buffers
-------------------------------------

F18 left two setup endpoints whose data cells were all SLVT, and three hold endpoints whose data cells were all LVT. Both sit on the bank's SRAM input registers (``a_data``), and both come from the clock: in bank 5 the launching ``claim_word`` flops and the capturing ``a_data`` flops hang from different quadrants of the tree, and at the fast corner the capture clock arrived 35 ps after the launch clock (203.7 against 238.7 ps in F18's sign-off report), against a data path of 39.4 ps. A trial in one session on F18's database (extraction, functional constraints, swaps in the database) measured what one Vt step on the balance buffers in front of a clock gate does:

.. code-block:: text

  BEFORE WNS -5.16 WHS -1.03
  BEFORE bank14 a_data: worst hold D 10.778878, worst setup D -5.155543, worst setup from Q 434.201508, latest clk 330.528137
  AFTER-clock_balance_0_239 WNS -2.06 WHS -1.03
  AFTER-clock_balance_1_128 WNS 0.87 WHS -1.03
  AFTER-clock_balance_1_128 bank14 a_data: worst hold D 8.646194, worst setup D 0.874967, worst setup from Q 427.003357, latest clk 337.723297
  AFTER-bank5-launch WNS 0.87 WHS 0.20

The stage now does this by rule, after the data-cell swaps in the functional step (commit 4d6a678): for each failing setup endpoint it walks up from the capture flop's clock pin, and for each failing hold path up from the launch flop's, through clock gates, taking each buffer that drives at most two loads (``ECO_VT_CLOCK_FANOUT``) and has a slower Vt. A trial swap is kept only if the endpoint's slack grows, no clock pin below the buffer then arrives later than the block's latest register clock arrival before the step (345.4 ps, so neither the insertion nor the skew can grow), every flop below keeps 20 ps of setup slack on the paths that it launches and 2 ps of hold slack on those that it captures, the block's worst setup slack does not fall and its worst hold slack does not fall below the lower of its old value and zero; otherwise the buffer is swapped back. No buffer above an SRAM clock pin is taken.

F19 ran in F18's build and checkout, moved to 4d6a678: make restarted at the Vt-swap stage and went through the final report and ``make signoff SIGNOFF_RECORD=1``, with ``make handoff`` beside it. The stage chose the same three buffers as the trial:

.. code-block:: text

  latest clock arrival at a register clock pin: 345.4 ps
  clock swap clock_balance_0_239 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L for setup at u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D: -5.2 -> -2.1 ps, 39 flops below
  clock swap clock_balance_1_128 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L for setup at u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D: -2.1 -> 0.9 ps, 39 flops below
  clock swap clock_balance_1_142 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L for hold at u_access.g_bank[5].u_bank.a_data[0]$_DFF_P_/D: -1.0 -> 0.2 ps, 32 flops below
  clock-path swaps: 3 tried, 3 kept
  func   after swaps    slow  setup  worst      0.9 ps  TNS        0.0 ps
  func   after swaps    fast  hold   worst      0.2 ps  TNS        0.0 ps
  func   after swaps    slow  slew   pins over the limit 164
  choose-func step 5.0 min

  nets compared: 103956 (2 special), instances compared: 262669, cells in the list: 852, of which changed: 848, changes found: 848
  PASS: the layout differs from the routed one only in the listed masters

The sign-off command's lines (paths shortened):

.. code-block:: text

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 164 pins over; worst _102985_/B1 0.8231 ns (at most 0.32), _104150_/A2 0.8228 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.000605 ns (at least 0), thr_req_wdata[14] to u_access.g_port[0].u_port.g_entry[1].wdata_q[14]$_DFF_P_/D;
             2 of 39741 endpoints miss, by 0.001157 ns in all
        fail hold/shift/FF: -0.000217 ns (at least 0), thr_req_wdata[14] to u_access.g_port[0].u_port.g_entry[1].wdata_q[14]$_DFF_P_/D;
             2 of 39741 endpoints miss, by 0.000381 ns in all
  PASS  clocks       13 of 13 items passed
  PASS  routing      5 of 5 items passed
  SIGNOFF OPEN estuary_hc (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passes: the recorded worst setup slack is +0.875 ps, the stage's +0.9 ps. The clock checks pass with the same figures as F18 (port-register skew 17.3 ps, clock slew 58.7 ps at the typical corner), and the project's clock report reads the same insertion and skew (``core_clk`` latest 345.4 ps, skew 47.7 ps), since the three slowed buffers feed flops that arrive well before the latest. The own checks passed (SLVT 8,934 cells, 8.83%; hold buffers 5.04%; both simulations; floorplan), and the hand-off views, their check and the generated tables were built from F19.

The two bank paths are mended, but two thread-port inputs now miss hold at the fast corner, by 0.6 ps in func mode and 0.2 ps in shift mode (F14's shift mode had missed on the same inputs by up to 0.9 ps). Their path is the port's input buffer and four hold buffers, all LVT ``BUFx2``, from an input delay of zero at the register whose clock arrives nearest the mean, into a flop whose clock comes through two SLVT balance buffers, so neither side has a slower or faster Vt to give. The stage read the block's worst hold at +0.2 ps, sign-off -0.6 ps. Sign-off referred those inputs to bank 3's ``data_q[24]`` in F19 (bank 14's ``a_data[62]`` in F14), the register that it found nearest the mean clock arrival. A trial of the stage's functional step that read the constraints again after the clock swaps still read +0.2 ps. A second trial on F19's database printed the register that the stage's timer chose, with both corners loaded: ``u_wb.credit_window_q[13][3]``, whose clock arrives at 206.9 ps at the fast corner, where sign-off's fast-corner session chose bank 3's ``data_q[24]`` at 205.9 ps; on ``thr_req_wdata[14]`` the stage read +0.3 ps against sign-off's -0.6 ps. So the stage refers the port delays to a register about 1 ps later than sign-off does at the fast corner, because it weighs both corners in one session; the repair rounds time the same way. Either way no swap can mend these paths: a hold buffer on those inputs needs a repair round that routes again.

.. list-table::
   :header-rows: 1

   * - figure
     - F18 (data-cell swaps)
     - F19 (and three clock buffers)
   * - setup, slow
     - -5.2 ps, 2 endpoints, TNS -9.9 ps
     - +0.9 ps, met
   * - hold, fast
     - -1.0 ps (3 func, 3 shift endpoints), bank 5's SRAM input register
     - -0.6 ps func, -0.2 ps shift (2 endpoints each), thread-port inputs
   * - slew pins over 320 ps, slow
     - 164
     - 164
   * - clock report, core_clk
     - 345.4 ps, skew 47.7 ps
     - 345.4 ps, skew 47.7 ps
   * - SLVT share
     - 8.83% (8,937 cells)
     - 8.83% (8,934 cells)
   * - verdict
     - SIGNOFF OPEN (25 passed)
     - SIGNOFF OPEN (25 passed)

F19 replaces F18 as the best layout and the source of ``runs/signoff.csv``, the hand-off views and the integration notes.


Run F23: RVT for the hold swaps
-------------------------------

F19's last hold misses ran through LVT cells only, and LVT was the slowest Vt that the flow loaded. The kit's RVT cells have the same footprints and pin shapes as their LVT twins (``BUFx2`` is 270 x 270 in both, with the same M1 pins), so a swap to RVT keeps every wire too. Synthesis, placement, the clock tree and the repair rounds keep to LVT and SLVT, and ``RVT_VIEWS=1`` on make's command line adds the RVT Liberty, LEF and GDS from the Vt-swap stage on: the stage itself, the final report, the GDS, the clock report, the final timing and the hand-off (commit 4f3da59). The stage reads the RVT LEF into the round's database, whose libraries hold no RVT masters, and its choosing steps stop if no RVT Liberty is loaded. The stage's rules are unchanged: one cell of each path within 2 ps of missing hold goes one step slower, now LVT to RVT where it was LVT, if its setup slack is at least 20 ps.

F23 ran in F20's build, which holds F19's round-1 database and content stamps, with a fresh checkout at 4f3da59, so make started at the Vt-swap stage and went through the final report, the GDS and ``make signoff SIGNOFF_RECORD=1``. The stage's lines:

.. code-block:: text

  func   setup swaps    fast  hold   worst     -1.0 ps  TNS       -1.0 ps
  func hold pass 1: 20 cells slowed, 0 paths with no cell to slow
  func hold pass 2: 1 cells slowed, 0 paths with no cell to slow
  clock swap clock_balance_0_239 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L for setup at u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D: -5.2 -> -2.1 ps, 39 flops below
  clock swap clock_balance_1_128 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L for setup at u_access.g_bank[14].u_bank.a_data[5]$_DFF_P_/D: -2.1 -> 0.9 ps, 39 flops below
  func   after swaps    slow  setup  worst   -788.7 ps  TNS   -18810.6 ps
  func   after swaps    fast  hold   worst      2.0 ps  TNS        0.0 ps
  872 swaps chosen in the func mode, 872 in all

  nets compared: 103956 (2 special), instances compared: 262669, cells in the list: 870, of which changed: 868, changes found: 868
  PASS: the layout differs from the routed one only in the listed masters

The hold passes slowed 21 cells: 11 of bank 5's launching ``claim_word`` flops, six hold buffers and two inverters from LVT to RVT, and two SRAM input registers from SLVT to LVT. Among them is the last hold buffer on ``thr_req_wdata[14]`` (``hold24464``, 14.2 ps at the fast corner against 10.4 to 11.2 ps for the LVT buffers before it). No buffer of the tree was slowed for hold, where F19 had slowed one.

The stage's own figure after its swaps, -788.7 ps of setup, is wrong: a session that loaded the written database with both corners and the RVT views, and read the stage's extraction, found +0.9 ps at bank 14's ``a_data[5]``, and sign-off found +0.875 ps (below). A session that swapped one ``claim_word`` flop to RVT in the database left the worst slack unchanged, so the fault lies in the timer's state after the stage's run of swaps and was not traced further. The clock-path guard on the block's worst setup slack read that state, so it judged nothing in F23; the two buffers it kept are F19's two setup swaps.

The sign-off command's lines:

.. code-block:: text

  OPEN  electrical   7 of 13 items passed, 733 s
        fail slew/func/SS: 164 pins over; worst _102985_/B1 0.8231 ns (at most 0.32), _104150_/A2 0.8228 ns (at most 0.32)
  FAIL  slack        36 of 37 items passed, 735 s
        fail pending/*: nothing fails under the pending row estuary_hc:slack: remove the row
  PASS  clocks       13 of 13 items passed, 2088 s
  PASS  routing      5 of 5 items passed, 2520 s
  SIGNOFF FAIL estuary_hc (not signed off): 25 passed; failed: slack; open: electrical

Setup and hold pass in both modes at every corner: the recorded worst hold slack is +1.686 ps (fast corner, func and shift), the worst setup slack +0.875 ps. The verdict is FAIL only because the pending row for slack had nothing left under it, and the row is removed. The own checks passed: clock report (``core_clk`` latest 345.4 ps, skew 47.7 ps; ``csr_clk`` 324.4 ps), cell shares (SLVT 8,937 cells, 8.83%; hold buffers 5.04%), the scan shift simulation, the four-state reset simulations on both netlists and the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - F19 (LVT the slowest Vt)
     - F23 (RVT loaded from the Vt swaps on)
   * - setup, slow
     - +0.9 ps
     - +0.9 ps
   * - hold, fast
     - -0.6 ps func, -0.2 ps shift (2 endpoints each)
     - +1.7 ps, met in both modes
   * - slew pins over 320 ps, slow
     - 164
     - 164
   * - clock report, core_clk
     - 345.4 ps, skew 47.7 ps
     - 345.4 ps, skew 47.7 ps
   * - SLVT share
     - 8.83% (8,934 cells)
     - 8.83% (8,937 cells)
   * - RVT cells
     - none
     - 19
   * - verdict
     - SIGNOFF OPEN (25 passed)
     - SIGNOFF FAIL on the stale slack row (25 passed); electrical open

F23 replaces F19 as the best layout and the source of ``runs/signoff.csv``. What is left is the slew class, which needs buffers and so wires.
