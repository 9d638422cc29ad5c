Slew repair on the scaled estimate
==================================

Run F28 left 114 pins over the 320 ps slew limit at the slow corner, on 25 nets. 22 of them were driven by buffers that round 1 of the repair after routing had inserted against slew, and after the round's detailed route each ran 1.6 to 3.6 times its pins' half-perimeter. In the ring band the ring takes the horizontal tracks of M4 and M6, so these east-west nets were routed in steps on the vertical layers (``net32865``: 108 um of M3 and 68 um of M4 in 275 um of wire, for 122 um of half-perimeter and a 2 um span north-south).

The round is meant to cover such detours. After its first repair pass it runs repair again with the estimate's wire resistance and capacitance scaled by two and by three, so that the nets it has just made are judged as if their routes came out longer. On F28's final layout a load of ``net32865`` read 119 ps on the estimate, 394 ps at twice the RC and 831 ps at three times the RC, with each net estimated again at the new RC. In a session that set the RC three times higher and ran the repair without estimating the nets again, the same load still read 119 ps and the repair found nothing to do. Setting the wire RC does not estimate a net again, and the resizer estimates a net only when it changes it, so the scaled passes judged every net made by the first pass on the platform's RC. In F28 the pass at three times the RC found 2 slew misses.

Commit a356fcf estimates every net that differs from the routed layout again before each scaled pass, and once more at the platform's RC before setup and hold repair, with ``est::estimate_parasitic_net`` and ``sta::delays_invalid``.

Run F29
-------

F29 is F28's build with a checkout of that commit. The stages up to the repair after routing had unchanged inputs and were kept, so the chain ran from round 1 on: round 1, the Vt swaps, the final report and GDS, and ``make signoff SIGNOFF_RECORD=1``.

.. list-table::
   :header-rows: 1

   * - round 1
     - F28
     - F29
   * - slew misses found by the passes at 1, 2 and 3 times the RC
     - 714, 247, 2
     - 714, 272, 356
   * - slew buffers added
     - 763
     - 1,153
   * - cells changed, nets changed
     - 1,535, 2,915
     - 1,924, 3,305
   * - global route
     - no overflow, M6 busiest at 42.8%
     - no overflow, M6 busiest at 42.9%
   * - detailed route
     - 0 violations, 55.2 min
     - 0 violations after 46 passes, 74.8 min
   * - slew pins over the limit before the Vt swaps, slow corner
     - 122
     - 28
   * - slew pins over the limit after the Vt swaps, slow corner
     - 114
     - 23
   * - Vt swaps
     - 514
     - 533

The chain from round 1 to the verdict took 178 minutes on 4 to 14 threads. The sign-off command's summary::

    OPEN  electrical   7 of 13 items passed, 1332 s
            fail slew/func/SS: 23 pins over; worst _099006_/A2 0.3858 ns (at most 0.32), _105421_/A2 0.3587 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1335 s
    SIGNOFF OPEN estuary_hc (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - F28
     - F29
   * - setup slack, slow corner
     - +6.1 ps
     - +6.0 ps
   * - hold slack, fast corner, both modes
     - +1.5 ps
     - +2.1 ps
   * - slew pins over 320 ps, slow, typical and fast corner
     - 114, 107, 107 (worst 674.4 ps) on 25 nets
     - 23, 10, 13 (worst 385.8 ps) on 5 nets
   * - clock insertion and skew, slow corner
     - 341.8 ps, 54.1 ps
     - 342.7 ps, 56.8 ps
   * - port register skew
     - 21.8 ps
     - 24.3 ps
   * - hold buffers, SLVT share
     - 5.11%, 9.00%
     - 5.06%, 9.01%
   * - cell area
     - 15,498.7 um2
     - 15,634.0 um2
   * - wire
     - 1,297,551 um
     - 1,292,787 um
   * - IR drop, power
     - 1.53%, 187.9 mW
     - 1.55%, 188.4 mW

Every other check passed in both runs. The lock check reported not applicable, since the command found no locked copy beside the checkout to compare the limits with. ``signoff run signoff/estuary_hc.toml --only lock`` in a checkout of 660fe96 that has the locked copy beside it passed.

The 5 slew nets left were read on F29's final database. Four are driven by placement buffers (SLVT ``BUFx3``, 3 to 14 loads) and one by a ``BUFx16f`` that round 1 inserted. Each runs 1.9 to 3.5 times its pins' half-perimeter east-west, three across the upper bank row and two in the ring band (``net16107``: 260 um of wire for 100 um, 96 um on M4 and 122 um on vertical M5; ``net33562``: 189 um for 54 um, 105 um of it on vertical M3). ``net16107`` was over the limit in F28 as well. Why the round added no buffer to the four placement-buffer nets was not traced.

``make handoff``, ``make handoff-test``, ``make test-handoff-check``, ``make pin-order`` and ``make clock-tables`` ran on F29's final database. Not run: the whole chain from a clean checkout of a356fcf (F29 kept F28's stages before the round, whose inputs had not changed), and a second round of the repair after routing.
