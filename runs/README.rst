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

Up to P4, hold is read before the clock tree and without hold repair, so it only shows that hold repair will be needed. From P5 on, it is read after hold repair, with the fast corner alone loaded.

Records: `Trial synthesis and PEND_DEPTH <trial_synthesis.rst>`_, `Placement timing <placement_timing.rst>`_, `Clock tree <clock_tree.rst>`_, `Routing <routing.rst>`_.
