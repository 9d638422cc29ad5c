Trial synthesis and PEND_DEPTH
==============================

The first synthesis of the full slice counts far more cells than the plan's 50,000. We set ``PEND_DEPTH`` from the counts and the workload run, as the plan asks, and record the figures here.

Cell counts
-----------

ORFS synthesis (yosys with slang, ``SYNTH_ARGS = -noabc``, LVT first, SLVT allowed, flops mapped to DFFHQN), from ``build/flow/reports/asap7/estuary_hc/base/synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - RTL
     - PEND_DEPTH
     - cells
     - flops
     - clock gates
     - cell and macro area (um2)
   * - 775bcd7
     - 1
     - 74,468
     - 16,699
     - 170
     - 21,960
   * - 51ee2bb
     - 1
     - 75,137
     - 17,230
     - 171
     - 22,100

The estimate for ``hc_access`` alone at each depth (quick ASAP7 map, not the flow) was 31,700 cells at depth 1, 38,300 at depth 2 and 40,200 at depth 3. One step of depth costs 6,000 to 7,000 cells, not the plan's 2,400, because every entry carries a 64-bit word into the forwarding and drain selects.

Workload throughput (``signoff run signoff/estuary_hc.toml --only bench``, run ``+test=workload``, 50% writes, fills and write-backs at one window per four cycles):

.. list-table::
   :header-rows: 1

   * - RTL
     - PEND_DEPTH
     - 50% writes
     - 0% writes
     - 100% writes
   * - 775bcd7 with depth 2
     - 2
     - 3.557
     - 4.002
     - 2.983
   * - 775bcd7
     - 1
     - 3.201
     - 3.832
     - 2.374
   * - 51ee2bb
     - 1
     - 3.095
     - 3.635
     - 2.319

Decision
--------

Every depth meets 3 accesses per cycle on the workload, so the depth nearest 50,000 cells is 1, and ``PEND_DEPTH`` is 1. The slice is still about 25,000 cells over the plan at that depth. The largest parts are the port queues and the pending buffers in the access path (about 32,000 cells), the fill path with its four-beat intake, check and send registers and eight decoders (about 11,000), and the window controller, where about 5,900 cells decode the sixteen per-bank write grants into the 512 dirty bits. We did not pad or cut any function to move the count.

The margin over 3 accesses per cycle at depth 1 is small (3.095). The claim flop added for timing in 8ef0b96 holds each fill beat one more cycle, which cost 0.1 access per cycle. Write-heavy traffic (100% writes) stays under 3 at every depth. The specification sets the throughput target on the 50% workload, so that run is not a miss, but it is listed in the README.
