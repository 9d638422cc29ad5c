Routing
=======

Run P6 routes the P5 clock tree globally with ``make route``, which ends at global routing for now. Signals use M2 to M7, and M8 and M9 carry power only. The step keeps the stock layer adjustment (0.25 on M2 to M7) and 30 congestion iterations. Timing is not repaired at this step (``SKIP_INCREMENTAL_REPAIR = 1``). A hook reports setup and hold on global-route parasitics in the routing session, with both corners loaded, because a later session cannot estimate parasitics from the guides file (GRT-0008).

Congestion
----------

The first pass left horizontal overflow, and the router needed 13 extra iterations to clear it. After 5 iterations 232 gcells still had horizontal overflow (296 tracks in all). About 70% of it lay in the ring band (y 61 to 86 um), and 90% lay at x 120 to 160 um or 200 to 240 um. After 10 iterations 16 gcells were left (17 tracks), 14 of them at x 120 to 140 um. The final report has no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - horizontal
     - 1,055,678
     - 387,833
     - 36.7%
     - 0
   * - M3
     - vertical
     - 1,437,893
     - 524,269
     - 36.5%
     - 0
   * - M4
     - horizontal
     - 1,108,385
     - 342,742
     - 30.9%
     - 0
   * - M5
     - vertical
     - 1,186,099
     - 323,094
     - 27.2%
     - 0
   * - M6
     - horizontal
     - 868,408
     - 326,248
     - 37.6%
     - 0
   * - M7
     - vertical
     - 876,242
     - 67,521
     - 7.7%
     - 0

The total wire length is 1,334,492 um over 99,909 nets, and global routing took about 9 minutes on 8 threads (16 minutes for the step with pin access). The antenna check after global routing found no violation. Usage is low on average, but the band at those two places is where detailed routing will be tightest.

Timing
------

Timing on global-route parasitics is much worse than the placement estimate of P5. Both corners are loaded in this session, so the fast corner's register-domain paths are read against the slow corner's latency up to the divider.

.. list-table::
   :header-rows: 1

   * - figure
     - P5 slow (placement estimate)
     - P6 slow
     - P5 fast (placement estimate)
     - P6 fast
   * - setup WNS (ps)
     - -3.2
     - -186.6
     - 141.9
     - 3.0
   * - setup TNS (ps)
     - -20.1
     - -55,593.1
     - 0
     - 0
   * - hold WNS (ps)
     - -188.7
     - -273.1
     - -155.8
     - -251.2
   * - hold TNS (ps)
     - -24,072.8
     - -74,533.2
     - -58,214.4
     - -168,383.7

Over both corners, 1,110 endpoints fail setup and 6,309 fail hold. Two causes show in the worst paths:

* Long nets are slower on their routes than on the placement estimate. The worst setup path (``u_fill.fill_claim_half`` to ``u_fill.state_q[2][0]``) spends 362 ps in one BUFx5 (``place15699``) and its net.
* Clock skew is large. That path launches at 615 ps and captures at 456 ps. The reset synchronizers, clocked from the slow south-west branch of the tree, miss hold by 273 ps from ``scan_in[9]`` (189 ps on the placement estimate) and by 248 ps from a ring station flop, and bank 8's SRAM inputs by 229 ps.

The next step is to mend the tree's south-west branch and the root delay chain (see `Clock tree <clock_tree.rst>`_), then to let the global-route step repair timing (``SKIP_INCREMENTAL_REPAIR = 0``) before any detailed routing.

Detailed routing was not started. With setup 187 ps and hold 273 ps short on these parasitics, a detailed route would not be worth its run time.
