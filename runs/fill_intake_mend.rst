A clean run after the fill intake mend
======================================

A fill beat must answer an outstanding read with the same window and half, and a beat that answers none is dropped with its fill credit returned (Interface specification, Packet memory). The slice broke this for a second beat of a half whose first beat was still inside it. ``hc_fill`` matched a beat at the head of its intake to the slot whose window it named and whose half was OUT, and a half left OUT only when its beat was claimed from the send register or retired from the check register with a double-bit error. While the first beat waited in the head, check and send registers, a second beat for the same half matched the same read and was checked, counted and claimed like the first: a clean one overwrote the window's words, and one with a double-bit error counted as uncorrected and sent a further fill read.

Commit 0d38092 adds a flag per slot and half, set when a matched beat moves into the check register and cleared when a read of that half is sent, and a beat matches only a read that is OUT and not yet answered. The ecc run of the bench now ends with 280 cases of a second beat 1 to 6 cycles after the first, clean and with a double-bit error, for either half, with the other half's beat just before the first, just before the second and 1, 2, 3 and 6 cycles after it, each with the first beat at an even and an odd edge (commit 7819faa). Each case checks the window's words, both counts, one fill read per half and the return of all four fill credits.

.. list-table::
   :header-rows: 1

   * - ``hc_fill.sv``
     - ecc run
     - cases failing alone
   * - before 0d38092
     - BENCH FAIL at the first case: ``read of window 0 offset 0 returned 66c5447d, expected 4a04d80f``; with the double-error cases first, ``fill read of window 0 half 0 with no failed landing to repeat``
     - 112 of 280 (delays 1 and 2 in every position, delay 3 at one phase for each half)
   * - 0d38092
     - BENCH PASS, 18,829 cycles (14,799 before the new cases)
     - none

``signoff run --only lock,design,bench,mutants,coverage`` on 7819faa passed: 899 of 899 lines and 345 of 345 branches covered, 30 of 30 mutants caught.

Run F28
-------

The mend changes the netlist, so the layout of run F23 no longer matched the RTL. F28 built the block again from a clean checkout of 0d38092 with ``make signoff SIGNOFF_RECORD=1``, in one chain from synthesis to the verdict. Its checkout was moved to 7819faa before the sign-off step, which changes only the bench and the documents, so no stage ran again. It took 327.5 minutes on 4 to 14 threads. ``make handoff``, ``make pin-order`` and ``make clock-tables`` then ran on its final database, with two threads each. ``make handoff-test`` passed at every corner (every clock-to-output within 0.54 ps of the block's own timing), and ``make test-handoff-check`` passed (the views as written pass, every doctored copy is caught).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - what the logs report
   * - synthesis
     - 4.3
     - 82,387 cells, 18,958 flops, 23,123.4 um2 with the SRAMs
   * - floorplan and placement
     - 12.1
     - effective utilization 45.6% (IFP-0104)
   * - clock tree
     - 7.9
     - 202 clock gates split into 480, balanced to 350.6 ps with 937 buffers (FLW-0994)
   * - global route
     - 77.9
     - balanced on global routes to 298.4 ps with 364 buffers (FLW-0931); 690 slew buffers and 145 hold buffers; no overflow, M6 busiest at 44.9%
   * - detailed route
     - 62.5
     - 0 violations, 1,314,840 um of wire, 29.1 GB peak
   * - repair after routing, round 1
     - 87.5
     - before repair -86.9 ps setup (391 endpoints) and 880 slew pins at the slow corner, -89.0 ps hold at the fast corner; 763 slew, 42 setup and 684 hold buffers added; no overflow, 0 router violations
   * - Vt swaps
     - 9.8
     - 514 swaps; setup -50.0 to +6.1 ps, fast hold -9.2 to +1.5 ps, slew pins 122 to 114 at the slow corner
   * - final report, GDS
     - 6.2
     -
   * - sign-off and own checks
     - 57.7
     - SIGNOFF OPEN, 26 checks passed, electrical open

The sign-off command's summary::

    PASS  slack        36 of 36 items passed, 1013 s
    OPEN  electrical   7 of 13 items passed, 1010 s
            fail slew/func/SS: 114 pins over; worst _102429_/B2 0.6744 ns (at most 0.32), _103207_/B2 0.6741 ns (at most 0.32)
    PASS  clocks       13 of 13 items passed, 3180 s
    SIGNOFF OPEN estuary_hc (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reported not applicable in this run, since the command found no locked copy beside the checkout to compare the limits with.

.. list-table::
   :header-rows: 1

   * - figure
     - F23 (RTL before 0d38092)
     - F28
   * - setup slack, slow corner
     - +0.9 ps
     - +6.1 ps (bank 7's ``pick_keep_q`` from port 2's queue)
   * - hold slack, fast corner
     - +1.7 ps
     - +1.5 ps (the scan input of a write-back data flop)
   * - clock insertion and skew, slow corner
     - 345.4 ps, 47.7 ps
     - 341.8 ps, 54.1 ps
   * - slew pins over 320 ps, slow corner
     - 164 (worst 823.1 ps) on 31 nets
     - 114 (worst 674.4 ps) on 25 nets
   * - hold buffers, SLVT share
     - 5.04%, 8.83%
     - 5.11%, 9.00%
   * - IR drop
     - 1.60%
     - 1.53%
   * - power on the workload
     - 187.8 mW
     - 187.9 mW
   * - cell area
     - 15,596.1 um2
     - 15,498.7 um2

The 25 slew nets were read on F28's final database. 22 are driven by buffers that round 1 of the repair after routing inserted against slew (``BUFx12f`` and ``BUFx16f``, made SLVT by the Vt swaps for slew), and 3 by placement buffers (SLVT ``BUFx3``). Each net runs east-west for 1.6 to 3.6 times its pins' half-perimeter, 17 of them in the ring band between the bank rows and 8 across the upper bank row (``net32865``: 275 um of wire for 122 um, eight loads). A ``BUFx16f`` does not bring such a wire under the limit, so what is left needs buffers along it. The round's repair read no slew miss on its estimate after repair. Run F29 then found why the round's scaled passes missed these nets, and took the slew misses to 23 pins on 5 nets (run record "Slew repair on the scaled estimate").

Not checked in this run: the second round of the repair after routing (``make signoff ECO_ROUNDS=2``) was not run on F28, and the limits were not compared with the locked copy.
