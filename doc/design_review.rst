Design review
=============

Before any design work, the plan was reviewed by readers who had no part in it and got only the requirements and the plan. They worked each finding through the plan as a concrete failing case, and the plan was then fixed. No requirement was eased. Rows O1 to O4 come from ordinary traffic, L1 to L5 from limits, errors and mode changes, and B1 to B4 from the budgets. Rows R1 to R5 are later failing cases, each of which changed the architecture. The Design plan and the Interface specification hold every fix below.

The review recomputed the area, the outline, the zone heights, the pins per edge, the stage timing at the slow corner and the SRAM read, and found them sound apart from the rows below.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - case
     - severity
     - fix or reason for none
     - covering test or run
   * - O1. With arbitration at the queue heads only, drains only when a pending buffer is full, and claims taking half of every bank's slots, a slot count gives about 2.7 thread accesses a cycle at 50% writes and 2.2 at 100%, short of 3.
     - serious
     - Every queue entry is offered to the arbiters (oldest eligible, never passing an older entry of its port to the same bank, one grant per port a cycle), and drains take every idle slot. The workload is defined at 50% writes with both halves of every window dirty.
     - ``+test=workload``, ``+test=throughput +write_pct=0``, ``+test=throughput +write_pct=100``
   * - O2. At ``PEND_DEPTH`` 2, three ports write bank 5 in three consecutive slots. Each passes the free-entry test because none has reached its entry yet, and the third finds the buffer full at the end of B and is lost.
     - serious
     - The arbiter counts entries at grant time, and a write that matches a write still in flight to the bank counts as a hit.
     - ``+test=collide`` at ``PEND_DEPTH`` 1 and 2, bank pipeline model (no write finds the buffer full)
   * - O3. Offsets 6 and 7 of window 7 (both in bank 3) are written back to back. The second compares in A before the first holds its entry, misses, and takes a second entry, so a later read matches two.
     - serious
     - The operation in B carries the index of the entry that it will hold, and a bypass hit in A takes that index.
     - ``+test=collide``, bank pipeline model (at most one valid entry per address)
   * - O4. One port rewrites the word of the oldest pending entry every cycle, so the drain of the oldest entry never issues while another port's write waits for a free entry.
     - minor
     - The drain takes the oldest entry that matches no write in flight.
     - ``+test=collide``, with a bound on the waiting port's latency
   * - L1. The ring has no ready, and with its stations on the core reset every beat during a reset was lost and ``ring_out_valid`` stayed low.
     - serious
     - The ring stations have no reset and pass beats through every reset at two cycles.
     - ``+test=ring``, ``+test=reset_core``
   * - L2. Half 0 runs out of re-reads and the window is freed and given to the next acquire. The late re-read of half 1 then lands as the new packet's half 1.
     - serious
     - The ERROR response, and the freeing of the window, wait until no read of either half is outstanding.
     - ``+test=ecc``, window protocol model
   * - L3. The register reset's synchronizer can release on either of two core edges, and holding the divider open during the reset made the new phase depend on which. A master one core cycle off keeps 3 ps of its 830 ps budget.
     - serious
     - The divider and ``csr_phase`` are reset only while both resets are asserted, so neither reset alone moves the phase.
     - ``+test=reset_csr`` (release at each core-cycle offset, access in the first cycle after), ``+test=csr``
   * - L4. A drain granted one slot after a fill loads the last owner's pending entry before the fill clears it, and writes it over the filled word.
     - serious
     - The drain carries only its entry index. In its A it writes the entry only if the entry is still valid, and is otherwise cancelled (see R2 for the rest of the rule).
     - bank pipeline model (no entry older than the last fill at an address reaches the SRAM), ``+test=window``
   * - L5. From an all-ones power-up the directory names tag 63 as owner of every window, so tag 63 releases a window that nobody acquired and gets OK.
     - minor
     - A release is refused with BAD when the free map shows the window free. The held flag of R3 now also refuses it.
     - ``+test=window`` on RTL and netlist, ``+test=reset_core``
   * - B1. Side-edge pins go on M4 at 0.048 um, so a 20 um band holds 416 tracks for 545 ring pins, and the band's M4 and M6 tracks after the routing adjustment (546) leave nothing for the clock spine.
     - serious
     - The ring pins spread over about 52 um of each side edge, centred on the band, at two tracks' pitch and equal heights east and west. The ring also routes on M6 over both bank rows. After run F3 overflowed global routing at the east edge, the pitch became four tracks (104.4 um of each edge).
     - floorplan check (pin sides and heights), global-route congestion map (no overflow in the band)
   * - B2. A write takes two bank slots, and with head-only arbitration the first plan gave 2.69, 3.04 and 3.25 accesses a cycle at ``PEND_DEPTH`` 1, 2 and 3. The sizing rule, which went by cell count alone, could then pick depth 1.
     - serious
     - Queues of four entries, all visible to the arbiters. ``PEND_DEPTH`` is set by cell count only among the depths that meet the throughput.
     - ``+test=workload``, ``+test=throughput +write_pct=100``
   * - B3. A 14.28 um column channel less the platform's 2 um row halos is 10.28 um, under the first plan's 14 um row rule, which would have removed about 6,000 um2 of placeable area.
     - minor
     - Halos of about 1 um, no 14 um rule, and a tap in every channel row segment, counted by query after the tap step.
     - floorplan check (channel sites and taps), ``signoff run --early`` (tap rule)
   * - B4. The directory and the window control in the middle of the lower row pushed banks 12 to 15 about 27 um east of banks 4 to 7, so packet-memory word k no longer sat under both banks of column k.
     - minor
     - The directory and the window control go at the east end of the lower row.
     - floorplan check (macro positions against the pin order)
   * - R1. A write to the address of an entry whose drain is already granted counted as a hit. The drain then emptied the entry, the write took a place that the count showed free, and a later write granted on that count found the buffer full and was lost.
     - serious
     - The arbiter's hit check ignores an entry whose drain is granted. A write to that address needs a free entry and is counted as taking one.
     - bank pipeline model, ``+test=collide``
   * - R2. A read in B at the address of the entry being drained cancelled the drain after the arbiter had counted the entry free at the grant. The entry stayed, and a later write granted on the count found the buffer full and was lost.
     - serious
     - A drain is cancelled only if its entry was cleared by a fill or the operation in B is a write to it. A read in B may use the entry in the cycle that frees it.
     - bank pipeline model, ``+test=collide``
   * - R3. A second release of one window, accepted while the first was writing back, or a release while the window was FILLING, passed the owner check and later freed the window after another thread had acquired it.
     - serious
     - A release passes only while the window's held flag is set. The flag is set when the window becomes VALID and cleared when a release passes the check, so the second release and the release while FILLING return BAD.
     - window protocol model, ``+test=window``
   * - R4. A release answered OK as soon as its write-back beat was sent. Reads and write-backs use separate channels and writes had no acknowledgement, so a fill read for the next acquire of the packet was served ahead of the write and returned the old data.
     - serious
     - Packet memory returns write credits in the order of the beats, and only once a beat is visible to later reads. The release's OK waits for the credits of its own beats.
     - window protocol model, ``+test=window``
   * - R5. A master aligns to ``csr_phase`` once after power-up. A later overlap of both resets restarts the divider and can shift ``csr_clk`` by one core cycle against that master.
     - serious
     - Any overlap of the two resets restarts the divider and ``csr_phase`` (the divider is reset only while both synchronized resets are asserted), and the master must align again after each overlap (Interface specification, Clocks).
     - ``+test=reset_both``, ``+test=csr``

Model findings
--------------

``make model`` ran both models to completion with every fix in (window protocol model 5.7 million states in 111 s, bank pipeline model at ``PEND_DEPTH`` 1 and 2 in 205 s together). With each fix reverted the model fails, and the shortest trace is kept as a text case under tests/cases/model. The findings below are new.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1. With only the O4 fix, a waiting write can starve for good: at ``PEND_DEPTH`` 1 one port writing the pending word every third cycle keeps it from ever getting an entry.
     - serious
     - While a write waits for a free entry, the arbiter grants no write. The RTL arbiter grants no write while its buffer is full, which has the same effect but is not the structure the model checks.
     - bank pipeline model (wait bound 13 cycles at one bank), ``+test=collide`` (O4 case with a bound of 64 cycles)
   * - M2. A fill that freed a pending entry at once left the grant-time count one too high for good.
     - serious
     - A cleared entry keeps its place in the count until a drain is granted for it, and that drain frees it without writing the SRAM.
     - bank pipeline model, ``+test=collide``
   * - M3. A write to an address with a fill in flight was counted as a hit on the entry that the fill would clear.
     - serious
     - The youngest operation in flight at the address decides the hit: a write means a hit, a fill or a granted drain means a miss.
     - bank pipeline model, ``+test=collide``
   * - M4. The plan did not say whether a fill or the write in B wins at one edge.
     - minor
     - The fill clears after the write in B has updated its entry, so a write accepted just before a fill never survives it.
     - bank pipeline model, ``+test=collide`` (L4 case)

The bank pipeline model of the first allocator followed the plan's arbiter, which read the bank's entry table. The model of the registered pick follows the arbiter as built, with its own entry table (below).

Review of the registered pick
-----------------------------

The allocator was changed after run F2 so that a bank's pick is registered before the port chooses among its picks (Design plan, Thread access pipeline). The change was reviewed in the same way, from the requirements and the plan alone, by a reader who had no part in it. The reader stepped each case edge by edge through the rules as written, and ran the three serious ones in a small cycle model of one bank. The plan and the RTL were then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - case
     - severity
     - fix or reason for none
     - covering test or run
   * - A1. A fill and a write-back window in flight can claim one half in every second cycle. A claimed pick was dropped and its port passed over in the next cycle, so a lone read picked in the wrong phase met a claim at every pick and was never served, and at ``PEND_DEPTH`` 1 the drain of the only entry likewise.
     - serious
     - A claimed pick's port is not passed over in the claim's cycle, and the pointer has not moved past it, so the same port comes first in that cycle's pick, for the next slot.
     - ``+test=latency`` (``reads_behind_writeback_burst`` and ``reads_under_churn``, read-start sweeps against claim bursts and a full-rate stream, which fail on the RTL before the fix), bank pipeline model
   * - A2. Three writers and one reader on one bank at ``PEND_DEPTH`` 2, all misses. Each time the count freed, the pointer stood at the first two writers, and the read picked while the third writer was held moved the pointer back past it, so the third writer was never served.
     - serious
     - The pointer stays at a port whose write the count holds back, while other ports' eligible requests are still picked, so that write is first once an entry is free. The statement of row M1 that the RTL's rule had the same effect as the model's held only for two ports.
     - ``+test=collide`` (``three_writers_one_reader`` on every bank; before the fix a write of port 3 waited 133 cycles), ``+test=latency`` (``held_write_keeps_pointer``)
   * - A3. Read against the bank's table, an entry whose drain had left stage 1 still looked valid, so an idle slot could drain it a second time and the count went below zero.
     - serious
     - The count and the drain choice read the arbiter's own entry table, from which an entry leaves when its drain leaves stage 1 without a claim. The plan now says so. The RTL already worked this way.
     - ``+test=collide`` (``idle_entry_then_three``, data check; it also passes on the RTL before the review, which already kept its own table), bank pipeline model (table against the bank at every edge)
   * - A4. The rule that a pick not taken becomes a drain had no exception for a claimed pick, which would free an entry that stays in the bank.
     - minor
     - A claimed pick is dropped, frees nothing and never becomes a drain.
     - bank pipeline model with claims
   * - A5. A drain taken back by a claim had "left stage 1", so a later write to its address would be counted as a miss while the bank merged it into the entry.
     - minor
     - Only a drain that leaves stage 1 without a claim takes its entry out of the table.
     - bank pipeline model with claims
   * - A6. The plan did not say how a registered pick names its queue entry. With a compacting queue a pick could name a different request after an older one left.
     - minor
     - Entries sit in fixed slots with an age order, and a pick names the port's oldest entry for the bank. A slot emptied at an edge holds no pick registered there, since only its own bank could have picked it and that bank passes over the port.
     - ``+test=collide`` (``third_entry_on_leave``, data check)
   * - A7. The ready rule ("a free place at the next edge, taking the requests leaving in this cycle into account") could be read so that a registered ready must rise in the cycle in which the leaving entry is chosen.
     - minor
     - The Interface specification gives the rule as a formula: ready after edge n is high exactly when the queue holds at most three requests after edge n.
     - every run (ready check against the queue occupancy)
   * - A8. Two back-to-back reads of one port to one bank: the second waits for the pass-over and answers two cycles after the first, at 8 cycles, while the Interface specification did not say whether that counts as contention.
     - minor
     - A read has no contention only when no other request to its bank is waiting, its own port's included, and the specification gives the two-cycle spacing.
     - ``+test=latency`` (``same_bank_pair``, 7 cycles and then 2 more)
   * - A9. The plan did not say when an entry becomes a drain candidate (when its write is counted taken, or when it appears in the bank), which changes the write rate at ``PEND_DEPTH`` 1 from one in five cycles to one in seven.
     - minor
     - An entry enters the arbiter's table and becomes a candidate when its write leaves stage 2 taken, with the index the arbiter gives it.
     - bank pipeline model

The bank pipeline model was then rebuilt on the arbiter as built, with the port's take or refusal as a free input, and found one more case:

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - case
     - severity
     - fix or reason for none
     - covering test or run
   * - M5. With a claim in every second cycle of a half, a write dropped by a claim still counted as taking an entry and still stopped the drain choice in the claim's cycle, so it was held back there and dropped again at the next claim, at both depths.
     - serious
     - A pick that a claim takes back counts for neither rule in the claim's cycle, so it is picked again at once.
     - bank pipeline model (wait bound 48 cycles at ``PEND_DEPTH`` 1, 32 at 2, with claims), case ``claimed_pick_depth1``

The review found the latency (7 cycles, at the limit), the slot budget and the two single-cycle paths sound. Its timing estimate for each half of the old loop was about 464 ps against 788 ps available; placement of the first form of the change measured the worst path into the port queues at 672.7 ps (run record "Registered pick").
