Interface specification
=======================

estuary_hc is one header-cache slice. It holds 256 windows of 128 bytes, each a copy of the first 128 bytes of a packet in packet memory. Threads read and write the windows through eight thread ports. A window command port acquires a window for a packet handle, which fills it from packet memory, and releases it, which writes the dirty 64-byte halves back. A 544-bit packet ring of the neighbouring slices passes through the block at a fixed latency.

Every figure here is at the port, in cycles of ``core_clk`` unless it says otherwise. Edge n means the rising edge of ``clk`` n cycles after the reference edge.

Clocks
------

=============  ======================  ===========  ==================================================
clock          source                  period       domain
=============  ======================  ===========  ==================================================
``core_clk``   port ``clk``            0.833 ns     everything except the register port
``csr_clk``    divide-by-two of clk    1.666 ns     register port, its registers and ``csr_phase``
``scan_clk``   port ``clk``            10 ns        every flop, in shift mode (``test_mode`` = 1)
=============  ======================  ===========  ==================================================

``csr_clk`` is made inside the block by a clock gate that passes every second pulse of ``clk``. Its rising edges are rising edges of ``clk``. ``csr_phase`` is a register-domain output that toggles on every rising edge of ``csr_clk``, so a master can find the register clock's edges by watching it change. The master drives its register-port inputs after a ``csr_clk`` edge and samples the outputs at the next one. All register-port timing is against ``csr_clk``.

``csr_clk`` keeps its phase through a core reset alone and through a register reset alone. Any interval in which both resets are asserted together restarts the divider, and ``csr_clk`` then runs at the ``clk`` rate until the later of the two resets is released. After such an overlap the master must align to ``csr_phase`` again before it starts a transfer.

The core and register domains are one clock family and cross without synchronizers. There is no asynchronous clock domain.

Resets
------

Both reset inputs are active low and asynchronous. Each is synchronized to ``clk`` inside the block (two stages) and fanned out through two pipeline stages, so the logic sees the reset four cycles after the input falls and leaves reset four cycles after it rises. Every flop resets synchronously.

===============  ========================  =======================================================================
reset            minimum length            what it does alone
===============  ========================  =======================================================================
``rst_core_n``   16 cycles of ``clk``      Empties the thread, window and packet-memory pipelines, frees every
                                           window, clears the error counters and their overflow flags, and sets
                                           the credit counters to their start values. A request accepted before
                                           the reset gets at most one response, and none is sampled after the
                                           fifth rising edge of ``clk`` after the fall. While the core is in
                                           reset the register port stays up, but ``csr_awready``, ``csr_wready``
                                           and ``csr_arready`` are held low until the core leaves reset.
``rst_csr_n``    16 cycles of ``clk``      Resets the register port and its registers (``CONTROL`` returns to its
                                           default) and drops any register transfer in progress. The core is not
                                           touched: windows, fills, write-backs, counters and thread traffic go on.
both together    16 cycles of ``clk``      As both rows above, and the ``csr_clk`` divider and ``csr_phase`` are
                 of overlap                reset (see Clocks).
===============  ========================  =======================================================================

The minimum length covers the two synchronizer stages, the two fan-out stages, two ``csr_clk`` cycles for the register domain and margin for a reset that falls just after an edge. A shorter pulse is not supported.

No port accepts a transfer while the logic behind it is in reset. ``thr_req_ready``, ``win_cmd_ready``, ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low then, ``pm_fill_credit`` gives no credit, and ``pm_rd_valid``, ``pm_wr_valid``, ``thr_rsp_valid``, ``win_rsp_valid``, ``csr_bvalid`` and ``csr_rvalid`` are low. Packet memory is reset with the slice, so it restores its own credit counts while ``rst_core_n`` is low and drops the transfers that it holds for the slice. Inputs are ignored while the logic behind them is in reset.

The valid, ready and credit outputs, ``csr_irq`` and ``csr_phase`` are known from the end of a reset on. Every other output is a payload field (data, tag, window, handle, half, status, release and the like) and is undefined in a cycle in which its valid is low, so it may stay unknown after a reset until the first transfer.

The ring stations have no reset and pass beats through every reset (see Packet ring).

Readiness after reset
~~~~~~~~~~~~~~~~~~~~~

``thr_req_ready`` and ``win_cmd_ready`` rise no later than the eighth cycle after ``rst_core_n`` rises, and a request presented in the first cycle in which ready is high is accepted. ``csr_awready``, ``csr_wready`` and ``csr_arready`` can be high at the first ``csr_clk`` edge at which both the register domain and the core are out of reset. Testbenches should wait for ready, not count cycles.

Thread ports
------------

There are eight thread ports. Port p uses bits ``[p*W+W-1:p*W]`` of each vector, where W is the field width below.

===================  =====  ===  =========================================================
port                 width  dir  meaning
===================  =====  ===  =========================================================
``thr_req_valid``    1      in   request present
``thr_req_ready``    1      out  the port queue can take a request (registered)
``thr_req_write``    1      in   1 for a write, 0 for a read
``thr_req_window``   8      in   window number
``thr_req_offset``   5      in   32-bit word offset in the window
``thr_req_wdata``    32     in   write data
``thr_req_be``       4      in   byte enables of a write (bit i enables ``wdata[8i+7:8i]``)
``thr_req_tag``      6      in   the thread's tag, returned with the response
``thr_rsp_valid``    1      out  response present, for one cycle (no backpressure)
``thr_rsp_tag``      6      out  the request's tag
``thr_rsp_data``     32     out  read data, or 0 for a write
===================  =====  ===  =========================================================

A request is accepted at an edge where ``thr_req_valid`` and ``thr_req_ready`` are both high. Every accepted request, read or write, returns exactly one response with its tag. A write's response means that the write is visible to every later read. The byte enables of a read are ignored. A write with no byte enable set changes nothing and still responds, and it marks its half of the window dirty like any other write.

Each port has a queue of four requests. ``thr_req_ready`` is registered: it is high in the cycle after edge n exactly when the queue holds at most three requests after edge n, counting the request accepted and the request leaving at edge n.

Addressing
~~~~~~~~~~

A window is 32 words of 32 bits, or 16 words of 64 bits. Offset o selects bank ``o[4:1]``, and ``o[0]`` selects the half of the bank's 64-bit word (0 is bits 31:0). Bank b holds 64-bit word b of every window at address ``window``. Half h of a window (64 bytes) is banks 8h to 8h+7, so offsets 0 to 15 are half 0 and offsets 16 to 31 are half 1.

Order and latency
~~~~~~~~~~~~~~~~~

- A read with no contention is accepted at edge 0, and its response is sampled high at edge 7. The read latency is 7 cycles. A read has no contention when no other request to its bank is waiting, its own port's included: a bank serves one port at most every second cycle, so two back-to-back accesses of one port to one bank respond two cycles apart.
- Every access to a bank responds at a fixed latency from the cycle in which that bank granted it, and a bank grants one access a cycle, so two accesses to one bank never respond in the same cycle. A port responds to at most one access a cycle.
- Requests of one port to one bank are served in the order in which they were accepted. Requests of one port to different banks may respond out of order, and are told apart by their tags.
- Between ports the order is free. The slice behaves as if each bank performed its accesses one at a time in the order of their responses: a read returns the value of its word after every write to that word that responded in an earlier cycle, and after no write that responded later.
- A write merges its enabled bytes into the word. Writes from two ports to one word in one cycle are performed in the order of their responses, and the word then holds the bytes of the later one where both are enabled.
- Each bank arbitrates between ports in round robin, so every request is served in a bounded time while the port's queue keeps making progress. With fills and write-backs at their full rate and random banks and windows, the slice serves at least three thread accesses a cycle (see Throughput).

Accesses outside an owned window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Threads are expected to access only windows that they hold and that are valid. The slice does not check the owner or the state on a thread access, and every access responds as usual:

- A window that is filling: a read returns the old word, the filled word, or a mix of the two in different words. A write may be overwritten by the fill.
- A free window: the access is performed on the banks. Its data are lost at the next acquire of that window.
- A window being released: a write whose response came before the release command was accepted is written back. A later write may or may not be written back, and is lost when the window is freed.

No access to one window ever changes another window.

Rules for thread software
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice checks neither of these, and the guarantees above rest on both:

- A handle is held in at most one window at a time, except where two acquires of one handle are wanted (see Acquire).
- A thread stops writing a window once it has sent its release, and waits for the responses of its writes before it sends the release.

Window command port
-------------------

===================  =====  ===  ================================================================
port                 width  dir  meaning
===================  =====  ===  ================================================================
``win_cmd_valid``    1      in   command present
``win_cmd_ready``    1      out  the window controller can take a command (registered)
``win_cmd_release``  1      in   1 for release, 0 for acquire
``win_cmd_handle``   24     in   packet handle of an acquire (ignored by a release)
``win_cmd_window``   8      in   window of a release (ignored by an acquire)
``win_cmd_tag``      6      in   thread tag: the owner of an acquire, the claimed owner of a release
``win_rsp_valid``    1      out  response present, for one cycle (no backpressure)
``win_rsp_release``  1      out  the command was a release
``win_rsp_window``   8      out  window acquired or released (0 for FULL)
``win_rsp_tag``      6      out  the command's tag
``win_rsp_status``   2      out  OK (0), FULL (1), BAD (2), ERROR (3)
===================  =====  ===  ================================================================

A command is accepted at an edge where ``win_cmd_valid`` and ``win_cmd_ready`` are both high. Every accepted command gets exactly one response. Responses can return in a different order from the commands, and carry the tag and the window to tell them apart.

The window controller takes accepted commands one at a time, in the order of acceptance. A release is taken only while fewer than four releases that passed the check still have beats to send, and the commands behind it wait. ``win_cmd_ready`` is low while two commands wait.

Acquire
~~~~~~~

1. The lowest-numbered free window is taken. Its dirty bits are cleared, and the directory is written with the handle, the owner tag and the state FILLING.
2. Two fill reads are sent on ``pm_rd``, half 0 first, each when a read credit is held.
3. Each fill beat is checked as it lands (see Error correction). A beat with no error, or with single-bit errors only, is corrected and written into its eight banks. A beat with a double-bit error in any word is discarded and read again.
4. When both halves have landed cleanly, the window becomes VALID and the response is OK with the window number.

If no window is free when the acquire is taken, the response is FULL, with window 0, and nothing else happens. A window that is filling or writing back is not free. A window freed by a response (release OK or acquire ERROR) is free for an acquire taken after that response, which can be an acquire accepted before the response, and may or may not be free for one taken in the same cycle.

A half is read again at most ``CONTROL.REREAD_LIMIT`` times (default 3). When a half fails once more after its last re-read, the acquire has failed: once no read of either half is outstanding, the response is ERROR with the window number and the window is freed. Once the acquire has failed, no further fill read is sent for it. An acquire with limit 0 fails at its first double-bit error.

At most eight acquires are in flight at once. ``win_cmd_ready`` is low while eight are in flight.

Two acquires of one handle are allowed. Each gets its own window with its own copy of the packet. The slice does not order their write-backs, so the packet then holds whichever release wrote last.

Release
~~~~~~~

A release is accepted as a command like any other and is checked when it is taken. It is refused with BAD, and changes nothing, unless all of these hold:

- the window is allocated in the free map,
- the window is VALID and no earlier release of it has been accepted (a flag per window, set when the window becomes VALID and cleared when its release passes this check),
- the directory's owner tag equals ``win_cmd_tag``.

So a second release of one window, a release of a window that is still filling, a release by another thread and a release of a free window all return BAD. This holds from any power-up state, because the free map and the flags are reset.

A release that passes the check writes back each dirty half (a half is dirty when a thread write to one of its eight banks has been performed since the acquire). For each dirty half, the eight banks are read with forwarding, so the beat contains every write that the banks accepted before it, the words are encoded, and one beat is sent on ``pm_wr`` when a write credit is held. When the write credits of all its beats have returned (see Packet memory), the window is freed and the response is OK. A release with no dirty half frees the window and responds OK as soon as it has passed the check.

A release that responds OK guarantees that any later fill read of the same handle returns the released data. A thread should therefore wait for the responses of its own writes before it releases, and another thread should acquire a handle only after the release of it has responded.

Free map empty and credits at zero
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An acquire with every window allocated is answered FULL. With no read credit, fill reads wait. With no write credit, write-backs wait. Thread traffic goes on in every case.

Packet memory
-------------

All three channels are credit based. Each credit pulse is one cycle high and returns one credit.

=====================  =====  ===  ==========================================================
port                   width  dir  meaning
=====================  =====  ===  ==========================================================
``pm_rd_valid``        1      out  fill read request, one cycle per request
``pm_rd_handle``       24     out  packet handle
``pm_rd_half``         1      out  half of the window (64 bytes at offset 64h of the packet)
``pm_rd_window``       8      out  window that the fill is for, returned with the fill data
``pm_rd_credit``       1      in   packet memory can take one more read
``pm_wr_valid``        1      out  write-back beat, one cycle per beat
``pm_wr_handle``       24     out  packet handle
``pm_wr_half``         1      out  half of the packet
``pm_wr_data``         512    out  eight 64-bit words
``pm_wr_ecc``          64     out  eight check bytes
``pm_wr_credit``       1      in   one earlier write-back beat is done (see below)
``pm_fill_valid``      1      in   fill beat, one cycle per beat
``pm_fill_window``     8      in   window from the fill read
``pm_fill_half``       1      in   half from the fill read
``pm_fill_data``       512    in   eight 64-bit words
``pm_fill_ecc``        64     in   eight check bytes
``pm_fill_credit``     1      out  the slice can take one more fill beat
=====================  =====  ===  ==========================================================

Word k of a beat is ``data[64k+63:64k]`` with check byte ``ecc[8k+7:8k]``, and it belongs to bank 8h+k.

========================  ============  =======================================================
credit                    after reset   held by
========================  ============  =======================================================
read (``pm_rd``)          16            the slice; one per ``pm_rd_valid``
write (``pm_wr``)         16            the slice; one per ``pm_wr_valid``
fill (``pm_fill``)        4             packet memory; one per ``pm_fill_valid``
========================  ============  =======================================================

- Packet memory may return fill beats in any order. A fill beat must answer an earlier read with the same window and half. A beat that answers no outstanding read is dropped, is not counted, and still returns its fill credit.
- Packet memory returns write credits in the order in which the beats were sent, and returns a write credit only when that beat is visible to every read that packet memory accepts afterwards. The slice holds a release's OK until then.
- ``pm_fill_credit`` pulses once for every fill beat that the slice has taken from its intake buffer. Packet memory sends a fill beat only while it holds a fill credit.
- Packet memory must not return more credits than were used.

Fills and write-backs each run at one window every four cycles while thread traffic runs, given a packet memory that answers in time and returns its credits.

Error correction
~~~~~~~~~~~~~~~~

Every 64-bit word carries eight check bits of a Hsiao (72,64) code. Check bit j is the XOR of the data bits whose column has bit j set:

- data bits 0 to 55 take, in order, the 56 eight-bit values of weight 3 in ascending numerical order (bit 0 has 0x07, bit 1 has 0x0B, bit 2 has 0x0D, ...),
- data bits 56 to 63 take, in order, the first eight values of weight 5 in ascending order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57),
- check bit j has the column with only bit j set.

The syndrome is the received check byte XOR the check byte computed from the received data. A zero syndrome is a clean word. A syndrome equal to a column is a single-bit error in that bit, which is corrected. Any other syndrome is a double-bit error, which cannot be corrected.

Fills are checked as they land. A beat sampled at edge 0 passes the four-beat intake and is checked at an edge no later than edge 8, and the counts take its adds at the next edge, so by edge 9. A beat with a double-bit error is judged against the ``CONTROL.REREAD_LIMIT`` held in the cycle before its check edge.

- Each word with a single-bit error is corrected in line and adds one to the corrected count. This includes errors in the check bits.
- A beat with a double-bit error in any word is discarded, adds one to the uncorrected count (once for the beat, however many words failed), and is read again as the acquire describes. Its corrected words are not counted.

Write-backs are encoded with the same code.

Both counts are 8 bits. A count that wraps from 255 to 0 sets its overflow flag, and ``csr_irq`` is high while an enabled overflow flag is set. Counts and flags are cleared by a core reset and by the register writes below.

Packet ring
-----------

===================  =====  ===  ===========================================
port                 width  dir  meaning
===================  =====  ===  ===========================================
``ring_in_valid``    1      in   beat present (west edge)
``ring_in_data``     544    in   beat
``ring_out_valid``   1      out  beat present (east edge)
``ring_out_data``    544    out  beat
===================  =====  ===  ===========================================

A beat sampled at edge 0 is sampled by the east neighbour at edge 2, so the ring latency is exactly 2 cycles. There is no backpressure. The ring stations have no reset and are not touched by either reset, so every beat passes through a reset at the same latency. ``ring_out_valid`` is known two cycles after ``ring_in_valid`` is first driven. ``ring_out_data`` is undefined in a cycle in which ``ring_out_valid`` is low.

Register port
-------------

AXI4-Lite, clocked by ``csr_clk``, 8-bit address and 32-bit data, with no protection signals.

=================  =====  ===  ================================================
port               width  dir  meaning
=================  =====  ===  ================================================
``csr_awvalid``    1      in
``csr_awready``    1      out
``csr_awaddr``     8      in   byte address (bits 1:0 ignored)
``csr_wvalid``     1      in
``csr_wready``     1      out
``csr_wdata``      32     in
``csr_wstrb``      4      in   byte strobes
``csr_bvalid``     1      out
``csr_bready``     1      in
``csr_bresp``      2      out  OKAY (0) or SLVERR (2)
``csr_arvalid``    1      in
``csr_arready``    1      out
``csr_araddr``     8      in   byte address (bits 1:0 ignored)
``csr_rvalid``     1      out
``csr_rready``     1      in
``csr_rdata``      32     out
``csr_rresp``      2      out  OKAY (0) or SLVERR (2)
``csr_irq``        1      out  an enabled overflow flag is set (register domain)
``csr_phase``      1      out  toggles on every ``csr_clk`` edge
=================  =====  ===  ================================================

The write address and the write data may arrive in either order or together. The slave takes one write and one read at a time: after it has taken a write address and its data it responds on b, and takes the next write only after the response has been accepted. The same holds for reads on r. A read and a write can be in progress together. A write to an unmapped address (0x18 and above) is ignored and answered SLVERR, and a read of one returns 0 and SLVERR. A write to ``ID`` or ``STATUS`` is ignored and answered OKAY. Writes honour the byte strobes, so the clears of ``CORRECTED``, ``UNCORRECTED`` and ``OVERFLOW`` act only with ``wstrb[0]`` set.

Registers
~~~~~~~~~

=======  ==============  ======  =========  ============================================================
offset   name            access  reset      fields
=======  ==============  ======  =========  ============================================================
0x00     ``ID``          RO      0x48430001 constant
0x04     ``CONTROL``     RW      0x00000303 [3:0] REREAD_LIMIT, [8] CORRECTED_IRQ_ENABLE,
                                            [9] UNCORRECTED_IRQ_ENABLE; other bits read 0
0x08     ``STATUS``      RO      see text   [8:0] free windows (0 to 256), [20:16] read credits held,
                                            [28:24] write credits held
0x0C     ``CORRECTED``   RO/WC   0          [7:0] corrected count; a write with ``wstrb[0]`` set clears it
0x10     ``UNCORRECTED`` RO/WC   0          [7:0] uncorrected count; a write with ``wstrb[0]`` set clears it
0x14     ``OVERFLOW``    W1C     0          [0] corrected count wrapped, [1] uncorrected count wrapped;
                                            writing 1 clears the flag
=======  ==============  ======  =========  ============================================================

``STATUS`` reads 256 free windows, 16 read credits and 16 write credits when the slice is idle after a core reset. ``CONTROL`` is in the register domain and is reset by ``rst_csr_n``. The counts and flags are in the core domain and are reset by ``rst_core_n``. ``csr_irq`` is ``(OVERFLOW[0] and CORRECTED_IRQ_ENABLE) or (OVERFLOW[1] and UNCORRECTED_IRQ_ENABLE)``, registered in the register domain. A count that is cleared in the same cycle as an error adds is left at 0 or at the amount added (order free). A register read returns the count at a point between the read's address being taken and its data being returned.

A register access during a core reset waits: the ready signals are low until the core has left reset. A transfer that was taken before the core reset completes normally.

Test mode
---------

``test_mode`` is 0 and ``scan_en`` is 0 in functional operation. In shift mode ``test_mode`` is 1, which holds the divider gate open so that every flop is clocked by ``scan_clk``, and ``scan_en`` is 1, which opens every clock gate and shifts the 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The chains are inserted in the layout. In the RTL ``scan_out`` is tied low.

Throughput
----------

The workload used to measure throughput is:

- eight thread ports, each offering a new request in every cycle in which it is ready,
- random windows among those held (all VALID), random offsets, so random banks, and half of the requests writes with random byte enables,
- acquires and releases each at one window every four cycles, with both halves of every window dirty before its release,
- a packet memory that returns read credits, write credits and fill beats within a few cycles.

Over this workload the slice serves at least 3 thread accesses a cycle and completes one fill and one write-back of a window every four cycles.
