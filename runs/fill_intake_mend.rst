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

The mend changes the netlist, so the layout of run F23 no longer matches the RTL, and run F28 builds the block again from a clean checkout.
