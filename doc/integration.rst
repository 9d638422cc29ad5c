Integration notes
=================

estuary_hc is one header-cache slice of the network processor, one flat block on ASAP7 at 1.2 GHz (833 ps). Its die is 324.432 x 164.430 um, with 16 ``fakeram_256x64`` banks in two rows of eight and the ``fakeram7_256x34`` directory at the east end of the lower row. The chip places eight slices side by side. The 544-bit packet ring leaves each slice on its east edge and enters the next one on its west edge, packet memory lies under the south edge, and the thread and window ports come in on the north edge. These notes give the chip team what the block expects of its neighbours and what it hands over.

Every figure below comes from run F29, unless it names another source (run record "Slew repair on the scaled estimate"). F29 is the layout of commit a356fcf: run F28 built the block from a clean checkout of commit 0d38092 through ``make signoff``, and F29 ran its chain again from the repair after routing on, with one round of that repair and the Vt swaps after it. ``make handoff`` then ran on F29's final database. F29 is not signed off: its slew misses are listed under Known limits. Release 1.0 (commit 982eafd, run F11) is an older RTL and is not signed off either. The generated tables below were written from F29's final database.

Hand-off files
--------------

``make handoff`` builds these files from a routed database into ``build/handoff``. The inputs default to the final results of the flow and can be given on make's command line (``HANDOFF_ODB``, ``HANDOFF_SPEF``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST``), so any routed run can be handed off.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``estuary_hc.gds``
     - the final GDS as the flow streamed it. The fakeram cells are empty, since the kit gives the SRAMs as abstracts only.
   * - ``estuary_hc.v``
     - the final netlist with scan inserted (18,958 ``SDFHx1`` flops on 16 chains and three lockup latches), without fill or tap cells
   * - ``estuary_hc_slow.spef``, ``estuary_hc_typical.spef``, ``estuary_hc_fast.spef``
     - parasitics of the routed block. The platform has one set of extraction rules, so the three files are copies of one extraction (the flow's, with the platform's OpenRCX rules) and are identical. Each is named for the corner at which it is read.
   * - ``estuary_hc_func_CORNER.sdc``, ``estuary_hc_shift_CORNER.sdc``
     - the committed constraints of each mode (the same files that sign-off reads), read on the final database with its SPEF at one corner with propagated clocks, and written out by ``write_sdc``. The port budgets in them stand against the register whose clock arrival is nearest the mean at that corner (``-reference_pin``), as sign-off judged them, so they need nothing from the sign-off's own scripts. The reference register differs from corner to corner.
   * - ``estuary_hc.lef``
     - the abstract: every pin as placed, the whole outline blocked on M1 to M7, and the M8 and M9 supply straps as shapes of the ``VDD`` and ``VSS`` pins (see Abstract)
   * - ``estuary_hc_slow.lib``, ``estuary_hc_typical.lib``, ``estuary_hc_fast.lib``
     - timing views of the functional mode, one for each corner (see Timing views)
   * - ``SHA1SUMS``
     - checksums of the files above

``make handoff-test`` compares each timing view with the block's own timing at its corner, and ``make test-handoff-check`` shows that comparison failing on doctored views. ``make clock-tables`` and ``make pin-order`` write the two generated parts of these notes, and ``make clock-tables`` also writes ``build/handoff/clock_registers.csv`` with the insertion of every port register and SRAM clock pin at every corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``core_clk``
     - pin ``clk``
     - 833 ps
     - everything except the register port
   * - ``csr_clk``
     - the divide-by-two gate ``u_clkrst.u_csr_gate.u_icg``, generated from ``clk``
     - 1,666 ps
     - the register port (``csr_*``), its registers, ``csr_irq`` and ``csr_phase``
   * - ``scan_clk``
     - pin ``clk``, in shift mode
     - 10 ns
     - every flop while ``test_mode`` is 1

The chip gives every slice's ``clk`` pin the same clock. ``csr_clk`` is made inside the block. It rises on every second rising edge of ``clk``, so the register port's master must know which edges those are. It finds them from ``csr_phase``, a register-domain output that toggles on every ``csr_clk`` edge. The master drives its register-port inputs after a ``csr_clk`` edge and samples the outputs at the next one. At the slow corner ``csr_phase`` changes 382.8 to 450.5 ps after the rising edge at ``clk``, and at the fast corner 254.3 to 294.2 ps after it (Clock insertion).

The divider keeps its phase through a core reset alone and through a register reset alone. Any interval in which both resets are asserted together restarts it, and ``csr_clk`` then runs at the ``clk`` rate until the later of the two resets is released. After every such overlap the master must align to ``csr_phase`` again before its next transfer. The design review found that a master one core cycle off the phase keeps only 3 ps of its 830 ps budget (Design review, row L3).

The core and register domains are one clock family and cross without synchronizers. There is no asynchronous clock domain.

Resets
------

Both reset inputs are active low and asynchronous. Each passes a two-flop synchronizer on ``clk`` and two fan-out stages, so the logic enters reset four cycles after the pin falls and leaves it four cycles after the pin rises. Every flop resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 16 cycles of ``clk``
     - empties the thread, window and packet-memory pipelines, frees every window, clears the error counts and sets the credit counts to their start values. The register port stays up, but its ready signals are low until the core has left reset.
   * - ``rst_csr_n``
     - 16 cycles of ``clk``
     - resets the register port and its registers. The core goes on.
   * - both together
     - 16 cycles of overlap
     - as both rows above, and restarts the ``csr_clk`` divider and ``csr_phase``

Packet memory is reset with the slice: it restores its own credit counts while ``rst_core_n`` is low and drops the transfers that it holds for the slice. ``thr_req_ready`` and ``win_cmd_ready`` rise no later than the eighth cycle after ``rst_core_n`` rises, and neighbours should wait for ready rather than count cycles. The ring stations have no reset and pass beats through every reset.

The reset pins are timed only into the synchronizers' first stages, bounded to one core period (``set_max_delay 833 -ignore_clock_latency``) with no hold check.

Port budgets
------------

Each port's delay outside the block is counted from the mean clock arrival at the block's registers, so the block's own insertion delay cancels and a port register is charged only its offset from that mean. The maximum delay is the part of the cycle that the neighbour and the wire between may take, and the minimum of 0 ps means that an input must not change before the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside, maximum
     - minimum
     - left inside the block
   * - ``thr_*``, ``win_*``
     - ``core_clk``
     - 330 of 833 ps
     - 0 ps
     - 503 ps
   * - ``pm_*``
     - ``core_clk``
     - 415 of 833 ps
     - 0 ps
     - 418 ps
   * - ``ring_*``
     - ``core_clk``
     - 375 of 833 ps
     - 0 ps
     - 458 ps
   * - ``csr_*``
     - ``csr_clk``
     - 830 of 1,666 ps
     - 0 ps
     - 836 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``core_clk``
     - 330 of 833 ps
     - 0 ps
     - 503 ps

The block assumes of every neighbour that:

- it drives each input no more weakly than a ``BUFx4_ASAP7_75t_L`` and loads each output with no more than 5 fF,
- its registers are clocked by the same ``clk`` with about the same insertion as the block's, since each budget counts from the mean clock arrival on both sides,
- it keeps within the maximum above and holds each input until the block's mean clock arrival.

In shift mode every data port has 4,000 of 10,000 ps outside, and the resets keep their 833 ps bound.

Packet ring
-----------

A beat sampled at ``ring_in`` on edge 0 is sampled by the east neighbour on edge 2. The station ``u_ring_west`` registers the beat near the west pins, ``u_ring_east`` registers it again and drives ``ring_out``, and the link from one slice's ``u_ring_east`` to the next slice's ``u_ring_west`` takes one cycle. There is no backpressure and no reset on the stations, so every beat passes a reset at the same latency. ``ring_out_valid`` is known two cycles after ``ring_in_valid`` is first driven, and ``ring_out_data`` is undefined in a cycle in which ``ring_out_valid`` is low.

Bit i of ``ring_in_data`` on the west edge and bit i of ``ring_out_data`` on the east edge lie at exactly the same height, as do the two valid pins, so abutted slices join bit for bit in a straight line. The floorplan check fails if a pair loses its common height (see Pin order).

The port budget of 375 ps gives each side of the link 458 ps inside its block, which together exceed one period. The link is therefore judged on the two blocks' real timing, which the views give (see Timing views).

Packet memory
-------------

Word k of a beat (``data[64k+63:64k]`` with check byte ``ecc[8k+7:8k]``) belongs to bank 8h+k and has its pins under bank column k, for both ``pm_fill`` and ``pm_wr``. The control and credit pins sit at the east end of the south edge.

All three channels run on credits. Each credit pulse is one cycle high and returns one credit.

.. list-table::
   :header-rows: 1

   * - credit
     - after reset
     - held by
   * - read (``pm_rd_credit``)
     - 16
     - the slice, one spent per ``pm_rd_valid``
   * - write (``pm_wr_credit``)
     - 16
     - the slice, one spent per ``pm_wr_valid``
   * - fill (``pm_fill_credit``)
     - 4
     - packet memory, one spent per ``pm_fill_valid``

Packet memory must return write credits in the order in which the beats were sent, and only once the beat is visible to every read that it accepts afterwards. The slice holds a release's OK until the credits of that release's own beats have returned, so that a fill read of the handle after the release's OK returns the released data.

Packet memory may return fill beats in any order. Each must answer an earlier read with the same window and half. A beat that answers no outstanding read is dropped and not counted, and still returns its fill credit. ``pm_fill_credit`` pulses once for every beat that the slice has taken from its intake buffer, and packet memory sends a beat only while it holds a fill credit. No channel may return more credits than were used.

Scan
----

Every flop is a scan flop (``SDFHx1``, which has only QN, so the chains invert). The chains are inserted in the layout and stitched by placement, so they are in the final netlist but not in the RTL, where ``scan_out`` is tied low.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, from ``scan_in[k]`` to ``scan_out[k]``
   * - lengths
     - chains 0 to 13 hold 1,185 flops and chains 14 and 15 hold 1,184 (18,958 in all), and chains 12 to 14 hold a lockup latch each
   * - register domain
     - its 54 flops are in chains 12, 13 and 14 (21, 16 and 17 flops), each part joined to the core part of its chain by one lockup latch (``scan_lockup_12`` to ``scan_lockup_14``, ``DLLx1``)
   * - shift clock
     - ``clk`` at 10 ns in shift mode, so a load of 1,185 cycles takes 11.85 us
   * - shift mode
     - ``test_mode`` = 1 holds the divider gate open, so every flop shifts on ``scan_clk``. ``scan_en`` = 1 opens every clock gate and selects the scan input of every flop.
   * - functional mode
     - ``test_mode`` = 0 and ``scan_en`` = 0

No chain ends on a synchronizer's first stage. The project's shift simulation passed on F29's final netlist, with 18,958 flops on 16 chains and 1,441 shift cycles, and every scan port has a ``BUFx2`` of its own.

Power and IR drop
-----------------

F29's sign-off took 188.4 mW on the bench's workload test at the typical corner. Its static drop was 1.55% on ``VDD`` (10.9 mV) and 1.48% on ``VSS`` (10.4 mV), against the limit of 3%. That analysis fed each net over its 15 M9 pin shapes, and the drop with the chip's own feed points has not been analysed. The flow's own drop analysis in F29's final report read 52.0 mV (8.25%) on ``VDD`` and 47.1 mV (7.48%) on ``VSS``. It uses the same grid, straps and solver, but takes its currents from the slow corner at 0.63 V with the timer's default switching activity (252 mW), which puts a hot spot in logic along the south edge that only leaks on the workload. The sign-off figure is the one that stands (run record "Repair after routing in the chain", IR drop).

The block is fed over its M9 pins, 15 straps of 1.6 um for each net across the full height. M8 carries horizontal supply straps under them, and neither layer carries signals.

Abstract
--------

The abstract is written by OpenROAD's ``write_abstract_lef -bloat_occupied_layers``. That command blocks the whole outline on every layer that holds a shape, M8 and M9 included, and gives the supplies their M9 pins only. ``scripts/handoff_abstract.tcl`` then drops the blockages above M7 and adds every supply shape on M8 and M9 to its pin, so the chip can route over the block on M8 and M9 between the straps and can connect to them. The abstract is read back after it is written, and each of the 3,289 pins must carry exactly the shapes of its placed pin in the database (the supplies their M9 pins, beside the M8 straps). On F29 all of them did. The blockage on M1 to M7 covers the pins at the edges too, as the command writes it.

Timing views
------------

The views are written by OpenSTA's ``write_timing_model`` on the final database with its SPEF and clocks propagated, one corner a session, since with several corners loaded the fast view takes the slow corner's clock-to-output. The functional SDC is read without ``set_driving_cell``, because ``write_timing_model`` counts an input's driving cell into every arc from it, the clock's included. Both traps are described in the sign-off command's notes on closing (asap7, at 20,000 cells and more). The SDC's output load is left out as well. ``write_timing_model`` builds each output arc from the arrival at the pin and adds the driver's delay along the load axis, counted from the pin's load without the SDC's 5 fF, while the arrival that it reads still carries that load when the SDC has set it. On F11's slow view this put ``ring_out_data[123]`` 15.6 ps late at 5 fF. Written without the load, the same view read 0.4 ps early there.

Each view contains:

- setup and hold arcs from ``clk`` for every input timed against ``core_clk``,
- the latest clock-to-output from ``clk`` for every output timed against ``core_clk``, as a table over the load,
- the earliest and latest clock insertion to the registers and SRAMs as clock tree paths on ``clk``.

The arcs include the block's clock insertion, so the top must time them with propagated clocks. With an ideal clock OpenSTA takes the insertion off the output arcs but not off the input arcs.

The views leave out:

- derates. ``write_timing_model`` sets the SDC's derates aside, so the top applies its own 5% to the views' arcs,
- the register port. ``csr_*`` is timed against ``csr_clk``, which is generated inside the block, so these ports have no arcs and must be timed at the top from the block's SDC or with the block's netlist and SPEF,
- the earliest clock-to-output. A hold check at a neighbour reads the latest, which is optimistic,
- shift mode.

``make handoff-test`` times the ring ports of each view in a top of their own and compares them with the block's timing at the same corner, read from the final database with its SPEF in a session of that corner alone, with the same constraints and no derates. Input arcs and the clock insertion must agree within 1 ps. An output arc may read up to 5 ps later than the block and never more than 1 ps earlier, because ``write_timing_model`` rebuilds it around the port's driver and the top adds the routed wire inside the block to the load as pin capacitance.

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold arcs (1,090 each), largest difference
     - clock-to-output (1,090), largest difference
     - clock insertion, earliest and latest
     - result
   * - slow
     - 0.00 ps
     - -0.54 ps (``ring_out_data[110]``)
     - as the block to 0.00 ps
     - passes
   * - typical
     - 0.00 ps
     - -0.53 ps (``ring_out_data[110]``)
     - as the block
     - passes
   * - fast
     - 0.00 ps
     - -0.54 ps (``ring_out_data[110]``)
     - as the block
     - passes

F11's views failed this check at every corner: every output arc read later than the block, by up to 15.19 ps at the slow corner, because they were written with the SDC's output load (see above). Written without it, F11's slow view read up to 4.26 ps early instead, at the ring outputs whose port buffers lay farthest from their pins (67.8 um for ``ring_out_data[139]``), since a view's table adds the load through the driver alone and not through the routed wire to the pin. From F13 on every output port's buffer is placed at its pin, and F29's views agree with the block to 0.54 ps.

The insertion in the views is lower than in the clock report below, which counts the SDC's derates and the driving cell at ``clk``.

``make test-handoff-check`` gives the comparison doctored copies of the views and passes only if each is caught: a setup arc 20 ps off, a clock-to-output 10 ps early, a latest insertion 15 ps short, and the slow view read against the fast block. On F29's views it passes: the views as written pass, and every doctored copy is caught.

The same run gives the ring link between two slices whose ``clk`` pins are clocked together, before the top's wire, uncertainty and derates:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ps)
     - hold margin from the views (ps)
     - hold margin from the block's earliest clock-to-output (ps)
   * - slow
     - 379.5 (``ring_out_valid``)
     - 232.9 (``ring_out_data[455]``)
     - 215.4 (``ring_out_data[455]``)
   * - typical
     - 497.5 (``ring_out_valid``)
     - 157.8
     - 145.0
   * - fast
     - 566.0 (``ring_out_valid``)
     - 117.0
     - 106.6

F29 meets hold at the fast corner by 2.1 ps in both modes, at a data input of bank 8's SRAM, and the ring ports meet hold. The thread-port inputs meet it by 2.2 ps (``thr_req_valid[5]`` into port 5's queue). Between two slices the upstream data change at least 106.6 ps after the downstream hold requirement at the fast corner (table above), before the top's wire and derates.

Pin order
---------

The ring and packet-memory pin orders are part of the hand-off, so the neighbours can adopt them. The tables are generated by ``make pin-order`` and replaced by each release run. The floorplan check (``make check-floorplan``, which CI runs on the placed design) fails if a ring pin pair loses its common height or a packet-memory pin leaves its column, and its test (``make test-floorplan-check``) shows both failing on a database with one pin of each moved.

.. include:: pin_order.rst

Clock insertion
---------------

The clock report (``make clock-report``) judges insertion against 350 ps (420 ps in ``csr_clk``) and skew against 80 ps at the slow corner. F29 meets both on its final SPEF: ``core_clk`` reaches its flop and SRAM pins at 285.9 to 342.7 ps, with 56.8 ps of skew, and ``csr_clk`` at 302.7 to 308.7 ps. The tables are generated by ``make clock-tables`` and replaced by each release run.

.. include:: clock_tables.rst

Known limits
------------

- F29 meets setup at the slow corner by 6.0 ps and hold at the fast corner by 2.1 ps. Before the Vt swaps setup missed by 50.9 ps.
- 23 pins are over the 320 ps slew limit at the slow corner (worst 385.8 ps), 10 at the typical and 13 at the fast corner, on 5 long nets inside the block. No pin is over the capacitance limit, and no port is among them.
- The SRAM views are typical only. The SDC derates them by 10% either way, and every corner reads the same view.
- The views carry no derates, no register-port arcs and no earliest clock-to-output (see Timing views).
- The three SPEF files are one extraction.
