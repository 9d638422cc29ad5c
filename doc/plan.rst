Design plan
===========

estuary_hc is one header-cache slice of the network processor. It holds 256 windows of 128 bytes, each a copy of the head of a packet, in 16 word-interleaved 256x64 SRAM banks. Eight thread ports read and write the windows through a request crossbar and a response crossbar. A window command port acquires a window for a packet handle, which fills it from packet memory with SEC-DED checking, and releases it, which writes the dirty halves back. The neighbouring slices' 544-bit packet ring crosses the block in exactly two cycles. The block is one flat level on ASAP7, clocked at 1.2 GHz (833 ps), with about 50,000 placed cells and 17 SRAMs.

What is seen at the ports is given in the Interface specification, and this plan does not repeat it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - unit (instance)
     - job
     - size drivers
   * - ``hc_thread_port`` x8 (``u_access/g_port[p]/u_port``)
     - request queue with registered ready, every entry offered to the bank arbiters, response register
     - 4 entries of 56 bits, 39-bit response
   * - ``hc_req_xbar``
     - round-robin arbiter per bank over all queue entries, fill and write-back claims, drains, pending-entry count, request register per bank
     - 16 arbiters over 32 entries, 16 x 56-bit request registers
   * - ``hc_bank`` x16 (``u_access/g_bank[b]/u_bank``)
     - bank pipeline: SRAM wrapper, pending writes, read-modify-write merge, forwarding, fill write, write-back read
     - ``PEND_DEPTH`` entries of about 75 flops and 150 cells, about 1,000 cells at depth 2
   * - ``hc_rsp_xbar``
     - one-hot select of the responding bank for each port
     - 8 x 39 bits of 16:1
   * - ``hc_win_ctrl`` (``u_win_ctrl``, directory ``u_dir``)
     - window command port, free map, held flags, dirty bits, directory, owner check, acquire and release sequencing
     - 256 + 256 + 512 flops, one 256x34 SRAM
   * - ``hc_fill`` (``u_fill``)
     - fill reads against 16 read credits, intake of fill beats, check and correct, bounded re-read, fill claims
     - intake of 4 beats of 585 bits, 8 decoders
   * - ``hc_wb`` (``u_wb``)
     - write-back claims, encode, write credits in the order of the beats
     - 576-bit beat register, 8 encoders
   * - ``hc_secded_enc``, ``hc_secded_dec``
     - Hsiao (72,64)
     -
   * - ``hc_ring_station`` x2 (``u_ring_west``, ``u_ring_east``)
     - ring pipeline stations, no reset, data flops gated by the beat's valid
     - 2 x 545 flops
   * - ``hc_csr`` (``u_csr``)
     - AXI4-Lite slave on ``csr_clk``, registers, interrupt, ``csr_phase``
     -
   * - ``hc_err_count`` (``u_err_count``)
     - corrected and uncorrected counts and their overflow flags, on ``core_clk``
     - 2 x 8 bits
   * - ``hc_clkrst`` (``u_clkrst``)
     - divide-by-two clock gate, reset synchronizers, reset fan-out
     -
   * - wrappers
     - ``hc_sram_bank``, ``hc_sram_dir``, ``hc_clock_gate``, ``hc_sync``
     -

``hc_access`` (``u_access``) groups the thread ports, both crossbars and the banks. Fills and write-backs enter it as claims, and it reports each granted thread write so that the window control can set the dirty bit of the write's half.

Thread requests enter on the north edge and wait in their port queues. The bank arbiters sit in the north zone above their columns, and a granted request goes down its column to the bank. Read data come back up the column to the response crossbar and the port. Fill beats enter on the south edge with word k under column k, are checked in the lower channel of that column, and go up the column to bank k (half 0) or bank 8+k (half 1). Write-back words take the same path down and are encoded next to their pins. The ring crosses the middle of the block on its own band, clear of the crossbars.

Thread access pipeline
----------------------

Edge n is the clock edge n cycles after the edge that samples the request at the port.

====  ===========================================================================  ===========
edge  stage                                                                        place
====  ===========================================================================  ===========
0     request sampled into the port queue                                          north zone
1     the bank arbiter picks one entry, pick registered per bank                   north zone
2     the port takes one of the picks it holds, and the entry leaves the queue     north zone
3     request registered at the bank (address, data, byte enables, tag, port)      bank column
4     SRAM samples the address (a read, or the read of a read-modify-write)        bank
5     SRAM data merged with forwarded data, read half or merged write registered   bank column
6     response registered at the port through the response crossbar                north zone
====  ===========================================================================  ===========

The neighbour samples the response at edge 7, so the uncontended read latency is 7 cycles, the specification's limit. Every access to a bank responds at a fixed latency from its pick, and a port takes at most one pick a cycle, so no two responses reach one port in the same cycle.

The pick is registered before the port chooses among its picks. In the first form of the allocator a port's queue offered, a bank picked and the port took one pick in the same cycle, and on the routed layout of run F2 that loop missed by 139 ps, with 743 ps in its 20 cells alone against 788 ps available. With the register the loop is cut into two paths of about half that depth: from the queues through the arbiters to the pick register, and from the pick register through the ports' choice to the queues. It costs the spare cycle of latency.

Arbitration follows these rules:

- Each port offers every entry of its queue. A bank picks the oldest eligible entry, in round robin over the ports, and an entry never passes an older entry of its own port to the same bank. Entries sit in fixed slots of the queue with an age order, and a pick names the port and, through the bank, the slot of that port's oldest entry for the bank.
- A pick is held for two cycles after its edge. In stage 1 the port sees it and takes at most one of the picks it holds, the one of its oldest entry. In stage 2 the bank learns whether it was taken, the port's data cross to the bank, and the request is registered at the bank at the end of the cycle.
- A bank passes over the port that it picked in the previous cycle, since that port's queue shows the same entry until the port's choice is registered, unless a claim took that pick back. The round-robin pointer moves past a pick when the pick leaves stage 1, except when the first port from the pointer offered a write that the count held back: the pointer then stays at that port, other ports' eligible requests are still picked, and the held write is first once an entry is free.
- Fill and write-back claims come first. A claim takes the bank slot of the pick in stage 1, and that pick is dropped: the port does not take it, it frees no entry and does not turn into a drain, and the pointer does not move past it. Its port is not passed over in the claim's cycle and the pointer does not move past it, so the same port comes first in that cycle's pick, for the next slot, unless a port between the pointer and it begins to request in that cycle. Fill claims of a half go only in every second cycle and write-back claims in the others, so a pick can lose two slots in a row. A fill beat that arrives late or out of order moves its claim two cycles later, and a half can then take four claims in five cycles. With a fill and a write-back window every four cycles, half of a bank's slots stay free on average, so claims delay picks but never starve them. Then comes a drain when the pending buffer is full, then threads. A drain also takes every slot that threads leave idle.
- A pick that its port did not take becomes, in stage 2, a drain of the entry that the drain choice gave in the pick's cycle, if there was one.
- The arbiter keeps its own table of each bank's pending entries (valid, window and age), and the count and the drain choice read that table, never the bank's. A write in stage 2, or in stage 1 unless a claim takes it back in that cycle, counts as taking an entry, since its address reaches the bank only in stage 2. An entry enters the table, and becomes a drain candidate, when a write that misses leaves stage 2 taken, with the index that the arbiter gives it. It leaves the table when its drain leaves stage 1 without a claim, or when a pick that was not taken turns into a drain of it, so it is never drained twice.
- A write whose address matches a pending entry, or a write still in flight to that bank, is a hit and takes no entry. An entry whose drain has left stage 1 without a claim is out of the table, so a write to its address needs a free entry and is counted as taking one.
- A write is picked only when the count leaves an entry free. A full buffer drains first, and then picks no read either, when it has an entry that a drain can take.
- A drain is chosen only when no write goes on from stage 1, since that write's address is not yet at the bank. It takes the oldest entry that matches no write in stage 2 and that no pick going on from stage 1 may drain. A pick that a claim takes back in the cycle counts for neither rule, so the dropped write or drain can be picked again at once.

Bank pipeline
-------------

Stage A is the cycle in which the bank request register drives the SRAM pins, and the SRAM samples at its end. Stage B is the next cycle, in which the read data appear about 240 ps after the edge (estimate from the typical-only SRAM view). The bank serves five operations: thread read, thread write (read-modify-write), fill write (whole word, no merge), write-back read and drain (a pending entry written to the SRAM).

- In A the address is compared with every valid pending entry and with the operation in B, and the hits are registered.
- In B the word is taken from, in order of priority, the result of the write that was in B one cycle earlier at the same address (the only bypass), the matching pending entry, or the SRAM data. A write then applies its byte enables to that word.
- At the end of B a thread write updates the pending entry at its address or takes a free one. The operation in B carries the index of the entry that it will hold, and a bypass hit in A takes that index as its pending hit, so an address never has more than one entry.
- A drain is granted with the index of the oldest entry that matches no write in flight (see the arbitration rules above). In its A it writes that entry's current data to the SRAM and frees it. It is cancelled only if the entry has been cleared by a fill or the operation in B is a write to the entry's address. A read in B may use the entry in the cycle that frees it.
- A fill write clears any pending entry at its address at the end of its A, so stale writes of a window's last owner never reach the new packet.
- A write-back read forwards exactly as a thread read does, so a beat contains every write that its banks accepted before it. Its data leave ``hc_access`` at a fixed latency after the claim, in claim order.
- A thread write is reported to the window control in its grant cycle, with its window, so a write whose response has come out has always set its dirty bit.

These are the only stalls and bypasses. The bank pipeline model is built with exactly these.

Window protocol
---------------

Acquire takes the lowest free window, clears its dirty bits, writes the directory (handle, owner, FILLING) and sends two fill reads, half 0 first. Each beat is checked as it lands. Single-bit errors are corrected in line and counted, and a beat with a double-bit error is discarded, counted once and read again up to ``CONTROL.REREAD_LIMIT`` times. When both halves have landed the directory goes to VALID, the window's held flag is set and the response is OK. With no free window the response is FULL at once. When a half runs out of re-reads the response is ERROR, but only once no read of either half is outstanding, and the window is then freed.

Release is checked first and refused with BAD unless the free map shows the window allocated, the held flag is set and the directory's owner equals the command's tag. A release that passes clears the held flag, so a second release, or a release while the window is FILLING, returns BAD. It then writes back each dirty half. A claim reads the eight banks with forwarding, the words are encoded, and the beat is sent when a write credit is held. Packet memory returns write credits in the order of the beats, and only once a beat is visible to later reads, so the window control holds the release's OK until the credits of its own beats have returned. The window is then freed and the response is OK. A release with no dirty half is answered at once.

Fills and write-backs each run at one window every four cycles while threads run. A small scheduler in the window control never lets a fill claim and a write-back claim for the same half meet in one cycle. Claims of different halves may go together.

The window protocol model checks ownership, data, order and deadlock under these rules.

Memories and address map
------------------------

- Bank b (``u_access/g_bank[b]/u_bank/u_sram/u_macro``, ``fakeram_256x64``, 16.72 x 42 um, pins on its west edge on M4, no write mask) holds 64-bit word b of every window at address = window.
- A thread offset o selects bank ``o[4:1]`` and half-word ``o[0]`` (0 is bits 31:0). Half h of a window is banks 8h to 8h+7, and word k of a beat (``data[64k+63:64k]``, ``ecc[8k+7:8k]``) belongs to bank 8h+k.
- The directory (``u_win_ctrl/u_dir/u_macro``, ``fakeram7_256x34``, 8.93 x 42 um) holds handle (24 bits), owner tag (6) and state (4) at address = window.
- The free map, held flags and dirty bits are flops, so a core reset clears them and the release check is sound from any power-up state.
- The kit's fakeram models OR a write into the old word. We use the wrappers only as write-then-read of whole words (a write stores ``wd_in`` exactly, a read returns the word one cycle later), and never use ``rd_out`` after a cycle without a read, because it is undefined then.

Clocks and resets
-----------------

The clocks, reset lengths and the behaviour of each reset alone are in the Interface specification, Clocks and Resets.

- ``core_clk`` comes from port ``clk`` and clocks everything except the register domain.
- ``csr_clk`` is the output of a clock gate (``u_clkrst/u_csr_gate/u_icg``, ``ICGx2_ASAP7_75t_L``) whose enable toggles every core cycle, so it passes every second core pulse. The SDC makes it a generated clock with edges 1 2 5 on the gate's GCLK.
- The divider and ``csr_phase`` are reset only while both synchronized resets are asserted, and the gate is held open then. Any overlap of the two resets therefore restarts the divider, and neither reset alone moves the phase. A master must align to ``csr_phase`` again after every such overlap.
- Both reset inputs pass a two-flop synchronizer (``hc_sync``) on ``core_clk`` and a two-stage fan-out pipeline. Every flop resets synchronously, because ASAP7 has no scan flop with an asynchronous reset. The reset inputs are bounded by the specification's longest ``set_max_delay`` of 833 ps.
- The core and register domains are one clock family, and their crossings are timed at one core period.
- In shift mode ``test_mode`` holds the divider gate open, so every flop shifts on ``scan_clk``, and ``scan_en`` drives the test enable of every clock gate.

Scan and test
-------------

- Full scan in 16 chains of equal length, about 690 flops each at the planned 11,000 flops (estimate), so a load takes about 6.9 us at 100 MHz.
- Synthesis maps flops to ``DFFHQN`` (``DFFHQx4`` is left out because it has no scan twin), and a script swaps them to ``SDFHx1`` after the floorplan. ``SDFH`` has only QN, so the chains invert.
- Chains are stitched by placement. A chain that passes from the core into the register domain gets a lockup latch, and no chain ends on a synchronizer's first stage.
- Once the clock tree is built, each chain is re-ordered so that the flops of one clock leaf follow each other. A link between two leaves is a short path with their skew in front of it, and on the first tree there were 12,473 such links and about 7,000 hold misses, nearly all on scan inputs. After the re-order 2,831 links cross leaves. The first and last flop of each part of a chain keep their places.
- The scan ports stand in the RTL with ``scan_out`` tied low and are listed as inserted.
- The flow buffers the ports before the chains exist, so the stitch script gives each scan port a ``BUFx2`` of its own at the port. Without them, 13 scan ports met logic with no buffer between, which the sign-off command's electrical check fails (seen on a trial layout built from run F1's global route).
- A shift simulation through every chain and a four-state reset simulation are the project's own scripts.

Floorplan
---------

The die is 324.4 x 164.4 um with the long axis east-west, and the core is 320.1 x 160.1 um, inset by 2.16 um on every side. The outline was fixed at RTL freeze (see Sizes and margins). From north to south the core has five zones.

=====================  ===========  ==============================================================================
zone                   height (um)  contents
=====================  ===========  ==============================================================================
north zone             33.9         port queues under their pins, bank arbiters above their columns, response registers
upper bank row         42           banks 0 to 7, one per column, channels with bank logic
ring band              25.0         ring repeaters, clock trunk and spine, window control at the east end
lower bank row         42           banks 8 to 15 under banks 0 to 7, directory at the east end
south zone             17.3         packet-memory registers, word k under column k, fill and write-back control
=====================  ===========  ==============================================================================

- Column k (0 to 7) is 33.9 um wide. It holds a 17.2 um channel on the west side for bank logic and hold buffers, then the macro. The eight columns start 11.5 um from the west core edge and end at 282.5 um. The directory's column follows, 26.1 um wide, and leaves an east strip of 11.5 um.
- The west strip (11.5 um) holds ring station ``u_ring_west`` next to the ring pins, the register domain, the reset synchronizers and the scan ends. The directory with the window control sits at the east end of the lower row and band, so both banks of a column stay over their packet-memory word. ``u_ring_east`` has an exclusive region of its own, 18 um wide, at the east edge of the upper bank row, which the banks and the directory leave free.
- Global placement keeps neither station at its edge: the ring's wire length is the same wherever the flops sit, and in run F2 both stations' flops spread from the west edge to the middle, so that the long wire fell on the output stage, which has only the period less its port budget (-85.5 ps at the slow corner in F2's sign-off). Run F3 moved each bit's west flop to its ``ring_in`` pin and its east flop to its ``ring_out`` pin after global placement, in columns 6 um wide, which took the output group's worst placement slack from 29.6 to 188.9 ps; but global routing then overflowed at 67 places, all within 22 um of the east edge, where the 545 east flops, their port stages and the pins crowd the channel east of the directory. That script is not in the flow. A second form packed the east station into the band's east end and overflowed 6,158 times around the window control (run record "Second full run"). The third form, trial E3, puts the east station in its region above the directory column and spreads the ring pins over 104 um of each side edge; it routed globally without overflow, and on the estimate after the tree the ring outputs' worst slack rose from 24.4 to 174.0 ps (run record "Closure after the second full run").
- SEC-DED decoders and encoders sit in the lower channels, next to the pins that they serve.
- The crossbars fan out east and west in the north zone on M4 and M6 and go down the columns on M5 and M7.
- The ring uses the band's M4 and M6 tracks and also M6 over both bank rows, which the SRAMs leave free (they block only M1 to M4).
- Every macro is R0 (pins west), placed by a script that finds it by name, on the placement grid, with a 1 um halo. Each channel keeps 15.2 um of rows.
- Each bank row sits on the nearest placement row at which the SRAMs' signal pins (24 nm squares on M4) are centred on M4 tracks. In run F1 the upper row at 85.86 um left every pin of banks 0 to 7 half a track off, and detailed routing found no path to ten of them (DRT-0255); the row is now at 86.40 um, and the lower row at 19.44 um was already aligned.
- Sign-off requires every cell within 30 um of a tap along both of its wells. Every row segment, including each channel segment beside a macro, must hold a tap. The floorplan check counts taps by query after the tap step, and the script adds taps where the stock step leaves a segment without one.

Pins are placed by script, by query, in this order.

=====  ======  =========================================================================================================
edge   layer   order
=====  ======  =========================================================================================================
north  M5      centred, west to east: thread ports 0 to 7, each with its request then response bits (97 pins), then the window command port (59 pins), nearest the window control
south  M5      word k of ``pm_fill_data``, ``pm_fill_ecc``, ``pm_wr_data`` and ``pm_wr_ecc`` (144 pins) under the channel of column k, then the 73 control and credit pins at the east end
west   M4      south to north: ``scan_in``, ``scan_out``, ``ring_in_valid`` and ``ring_in_data[0]`` to ``[543]`` centred on the band, ``clk``, ``rst_core_n``, ``rst_csr_n``, ``test_mode``, ``scan_en``, then the register port
east   M4      ``ring_out_valid`` and ``ring_out_data``, each bit at the same height as its west twin
=====  ======  =========================================================================================================

The ring and packet-memory pin orders are part of the hand-off, so the neighbours can adopt them.

Clock tree
----------

- The clock enters on the west edge just north of the band. A root ``BUFx24`` sits at the pin, and a trunk runs along the band to the centre with a repeater halfway. From there an H-tree of ``BUFx24`` reaches four quadrant buffers and 16 regions, one for each column and bank row, and each region buffer drives eight nodes.
- Clock nets route on M4 to M7, and the trunk and H-tree nets down to the region buffers have a rule of three times the minimum width and double spacing. The width rules forbid an even multiple of the minimum width, and the estimate on global routes and extraction both count the width. The setting is made again before global routing, since the platform's floorplan-time setting is not kept and in run F2 60% of the clock wire went on M2 and M3.
- Below the regions the flow's own script builds the leaves: each clock gate is moved to the centre of its flops, or cloned where they span more than 30 um, and becomes an SLVT ``ICGx8DC`` that drives its flops itself; ungated flops are grouped into taps of at most 40 flops within 30 um, each one ``BUFx16f``. A gate and a tap are one stage each. Three balance rounds then add delay buffers to the early branches, up to the 90th percentile of arrivals. The stock tree builder only buffers the root net (``-clk_nets clk``), since the tree below it is already built.
- SRAM clock pins are taken off the net before the tree is built and hung on their region's node afterwards, with a lead of 15 ps on the median register arrival. The lead removes most hold buffers at the SRAM inputs, and the read path in stage B gains the same amount.
- The divider gate is neither split nor moved: it stays where placement put it, by the register domain, with a ``BUFx24`` behind it. The register domain's registers are balanced with the core, because their crossings are timed at one core period.
- Ring stations at the far edges and the north-edge port registers are balanced to the mean arrival rather than left where the tree first reaches them, so that the ports' minimum delays of 0 ps need few hold buffers.
- Clock wires are estimated on M4 and M5 (about 20 ohm/um rather than the platform's 51), signal wires at 26.9 ohm/um (F2's routed mix of layers), and the tree uses SLVT buffers.
- The tree is balanced again on global routes: the block is routed once, each group (a tap or a gate with its flops) early against the 90th percentile gets a ``BUFx12`` for each 22 ps, a late one loses one, and the flow then routes for good. On trial C3 this left 67.6 ps of skew on global routes (F2's tree, balanced on the estimate only, read 83.9 ps there), but insertion stayed at 314 to 382 ps (run record "Closure after the second full run").
- A clock gate that clocks a whole 512-bit register (the fill and write-back registers, the ring stations) would spread its flops along an edge of the block, with a deep subtree and the gate about 250 ps ahead of its flops. The flow first splits every gate except the divider into copies of at most 40 flops, each placed at the centre of its flops. The 170 gates of the RTL become 432 copies, and each enable net is buffered by the repair after the tree.

The first full pass (run F1) built the tree's first form, with an ``ICGx2`` and a ``BUFx24`` behind each gate, two buffers in each tap and no repeaters. On the routed estimate that form clocked the core flops between 491 and 634 ps with 142 ps of skew. The form above is trial T3 of the runs, which on F1's placement read 374 to 463 ps with 89 ps of skew on the global-route estimate, and needed 4,182 hold buffers after the tree where F1 needed 11,884. Both miss the 350 ps insertion limit and the 80 ps skew limit on routed parasitics, because the tree is balanced on an M5 estimate that the routed clock nets do not follow; the next tree is to be balanced on global-route parasitics (see the runs). Run F2 built this form through to sign-off: on its final SPEF the core flops are clocked 393 to 503 ps at the slow corner, with 110 ps of skew, against the 344 ps that the tree was balanced to on the placement estimate.

Power grid
----------

- M1 and M2 follow the rows. Straps run on M5 (vertical) and M6 (horizontal), then M7, with wide straps on M8 and M9, which carry power only. Signals stay on M1 to M7.
- M5 straps also cross every SRAM to reach its M4 supply stripes, which repeat every 0.768 um across the macro.
- pdngen's vias above M6 break the deck's spacing, so the grid script gives every ``add_pdn_connect`` from M6 up a cut pitch.
- The platform gives M8 and M9 no resistance. The flow's own drop analysis sets them to the extraction rules' values before it runs.
- The block is fed over its M9 pins, and static drop is judged per rail (budget below).

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze. The cells and macros then took 23,563 um2 after the scan swap, of which 11,611 um2 are the macros (16 x 16.72 x 42 um for the banks, 8.93 x 42 um for the directory), so at 46% starting utilization and 2:1 the core is 320.1 x 160.1 um (51,253 um2) and the die 324.4 x 164.4 um, with the core inset by 2.16 um. Cells added after the freeze raise the utilization.

- The floorplan script derives the zones and columns from the core outline and the macro sizes. The bank rows take 2 x 42 um, and the rest of the height is shared 28 : 20 : 14 between the north zone, the ring band and the south zone, with each bank row then moved to the nearest placement row that puts the SRAM pins on M4 tracks. This gives 33.9 + 42 + 25.0 + 42 + 17.3 = 160.1 um.
- Across, each strip takes 3.6% of the core width and the nine columns share the rest, so the strips and columns fill 11.5 + 8 x 33.9 + 26.1 + 11.5 = 320.1 um.

Pins per edge
~~~~~~~~~~~~~

Pins on the north and south edges go on M5, and on the west and east edges on M4, both at a track pitch of 0.048 um.

=====  ===========  ======  =====  ==============  =========  ==================================
edge   length (um)  tracks  pins   pin pitch (um)  span (um)  share of the edge
=====  ===========  ======  =====  ==============  =========  ==================================
north  324.4        6,759   835    0.240, 0.288    213.2      the middle two thirds
south  324.4        6,759   1,225  0.240, 0.192    307.2      95% (9 groups, word k under column k)
west   164.4        3,425   682    0.192, 0.336    157.7      96% (ring 104.4 at 0.192)
east   164.4        3,425   545    0.192           104.4      64%
=====  ===========  ======  =====  ==============  =========  ==================================

The west edge carries 545 ring pins, 100 register-port pins and 37 clock, reset and test pins. A 25.0 um band alone would hold only 520 tracks at one pin a track, so the ring pins spread over 104.4 um centred on the band, at four tracks' pitch. At two tracks' pitch (52.3 um) the 545 wires met the east edge within 52 um and overflowed global routing there (run F3).

Stage budgets
~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) we plan an LVT gate at 15 to 25 ps, a flop's setup at 20 ps and its clock-to-Q at 50 ps. The SRAM view is typical-only, so its figures are estimates. Its 218 ps read plus the 10% derate that sign-off applies to such instances gives 240 ps, and it needs 50 ps of setup and 50 ps of hold.

=================================  ========================================  ==========
path                               arithmetic (ps)                           left (ps)
=================================  ========================================  ==========
flop to flop                       833 - 25 uncertainty - 20 - 50            738
stage A, flop to SRAM pin          833 - 25 - 50 SRAM setup - 50 - 15 lead   693
stage B, SRAM read to flop         833 + 15 lead - 25 - 20 - 240             563
=================================  ========================================  ==========

The 5% late derate on cells and nets takes about 35 ps of a full 738 ps path. Stage B needs one 3:1 word mux, the byte merge and the half select after the SRAM data (about 8 gates, with the hits registered in A), which leaves over 350 ps (estimate). Within a column the skew between the SRAM pin and its registers can take up to 30 ps more from stage A or B. The longest crossbar path, from the lower row of column 0 to port 7, is about 280 um of wire plus a 16:1 select in one 738 ps stage, and the ring runs from station to station across about 290 um in one.

Port budgets
~~~~~~~~~~~~

Sign-off counts port delays from the mean clock arrival at the registers, so the insertion delay cancels and a port register is charged only its offset from the mean (at most 41.7 ps). An input keeps the period less the input delay, uncertainty, setup and that offset. An output keeps the period less the output delay, uncertainty, clock-to-Q and the offset. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

==============  ===========  ============  =================  ==================
ports           delay (ps)   inside (ps)   input path (ps)    output path (ps)
==============  ===========  ============  =================  ==================
``thr_, win_``  330 of 833   503           416                386
``pm_``         415 of 833   418           331                301
``ring_``       375 of 833   458           371                341
``csr_``        830 of 1666  836           749                719
==============  ===========  ============  =================  ==================

The north-edge port registers sit under their pins and the packet-memory registers under their columns, so each port path is a short wire with a buffer or two.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===============  =========================================================
item                                       limit            plan
=========================================  ===============  =========================================================
insertion to every flop and SRAM pin       350 ps           trunk 80, tree to the taps 120, leaves 80, so about 280
insertion in the register domain           420 ps           divider gate about 40 more, tree back to the west strip
skew, SRAM pins included                   80 ps            registers within 40 (mean +/- 20), SRAM pins 15 +/- 10 early, so 45
port registers from the mean arrival       41.7 ps          within 20
clock pin slew at typical                  60 ps            ``BUFx12`` tree on M5 to M7
=========================================  ===============  =========================================================

The port rule is sign-off's for ASAP7 (5% of the 833 ps period). We hold the register port to the same 41.7 ps. The insertion figures are budgets to be measured after the tree, and the clock report gives insertion per SRAM and per port register.

Hold
~~~~

Hold uncertainty is 10 ps on every clock, and the SRAM inputs need about 50 ps of hold (estimate, typical-only view). With the 15 ps lead an SRAM input needs 50 + 10 - 15 = 45 ps of clock-to-Q and wire at the fast corner. The input register gives most of it, since ``SDFHx1`` at the fast corner drives 1.4 to 5.8 fF in 30 to 47 ps, and the hold repair adds buffers where the rest falls short. Without the lead the 16 x 74 bank inputs and 44 directory inputs would each need 15 ps more. Hold buffers must stay under 10% of cell area, about 1,200 um2 of the freeze's 11,952 um2 of cells, or about 16,000 cells of ``BUFx2`` size (0.073 um2). The ring and thread ports have minimum delays of 0 ps, so their registers are kept on the safe side of the mean as the clock tree plan says.

IR drop
~~~~~~~

The budget is 3% per rail, which is 18.9 mV of 0.63 V at SS, or 21 mV of 0.7 V at TT, where sign-off takes its power by default. The SRAMs draw 17 x 3 mW = 51 mW. We plan the logic at about 30 mW at TT, from the flops and the tree at about 1.5 fJ a flop a cycle (20 mW with no gating) and the rest of the logic and wires at about 10 mW. This is an estimate until the workload run gives the activity. About 81 mW at 0.7 V is 116 mA per rail, so the grid from the M9 pins to the worst cell may have at most 21 mV / 116 mA = 0.18 ohm. We share it as 7 mV on M8 and M9, 7 mV on M5 to M7 and 5 mV on the rails and vias, with 2 mV spare. Each SRAM draws about 4.3 mA through its own M5 straps.

Throughput
~~~~~~~~~~

Every bank takes one access a cycle, so the slice has 16 bank slots a cycle.

- Fills at one window every four cycles write 16 words per 4 cycles, which is 4 slots a cycle.
- Write-backs at the same rate, with both halves dirty, read 4 slots a cycle.
- A thread read takes 1 slot. A thread write takes 2, the read of its read-modify-write and its drain.
- Three accesses a cycle at 50% writes take 1.5 x 1 + 1.5 x 2 = 4.5 slots.
- The total is 4 + 4 + 4.5 = 12.5 of 16 slots (78%). At 100% writes it is 14 of 16, and at 0% it is 11.

The spare slots absorb the bank conflicts of random traffic, which the four-entry queues and the all-entry arbitration exist to fill. The workload run (``+test=workload``) measures the figure at 50% writes, and the throughput runs at 0% and 100%. The directory sees three accesses per window (the write at acquire, the write of VALID and the read at release), which is 0.75 a cycle at one window every four cycles. The VALID write must therefore write the whole word rather than read it first, which would take the directory to a full cycle.

``PEND_DEPTH`` is the sizing parameter. One step moves the slice by about 2,400 cells. The trial synthesis sets it within 1 to 3 to come nearest 50,000 placed cells, among the depths at which the workload meets 3 accesses a cycle. With the pick registered, the workload gave 2.498 accesses a cycle at depth 1 and 3.105 at depth 2, so the slice is built at depth 2. Each pick stage holds a write that counts as taking an entry, and at depth 1 a bank then takes one write in five cycles.
