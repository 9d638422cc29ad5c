Placement timing
================

Runs P2 to P4 took the slice from -70.3 ps to -24.3 ps of worst setup slack after detailed placement, against the goal of -42 ps (5% of 833 ps) before timing repair. Each step changed one path in the RTL.

P2: the fill claim
------------------

P2 was the first placement with ``PEND_DEPTH`` 1 (``make place``, then ``make place-report``). The worst path ended at the fill claim, which the arbiters of all sixteen banks read at the end of their cycle::

    Startpoint: u_fill.head_beat_q[9]$_DFF_P_
    Endpoint: u_fill.fill_claim_valid$_SDFF_PN0_
    ...
                             855.0   data arrival time
                             -70.3   slack (VIOLATED)

The claim had been moved into a flop in 775bcd7, but that flop was fed from the decoders through the clean test. The cause was that the claim flop waited for the whole decode. In 8ef0b96 a clean beat moves from the check register into a new send register, and the claim flop is decided from the two registers' flops alone. The claim then left its flop with 140 ps to spare at the arbiters.

P3: the word flags
------------------

P3 moved the worst path to the decoders themselves::

    Startpoint: u_fill.head_beat_q[40]$_DFF_P_
    Endpoint: u_fill.check_double_q$_DFF_P_
                             824.5   data arrival time
                             -53.0   slack (VIOLATED)

The syndrome tree took 330 ps, and the rest was the OR of the eight words' double flags across the south edge, where the decoders sit beside their pins (two wire buffers on the path). In 51ee2bb the check register keeps the eight flags, and the clean test is made from them a cycle later.

P4: the arbiter loop
--------------------

P4 has 38 failing endpoints, all in the access path's single-cycle allocator (a port's queue offers, a bank picks, the port takes one pick)::

    -24.3 u_access.g_port[7].u_port.entry_valid[2] -> u_access.g_port[6].u_port.track_valid[0]
    -22.4 u_access.g_port[7].u_port.entry_valid[2] -> u_access.g_port[6].u_port.req_ready
    -22.1 u_access.g_port[5].u_port.entry_valid[1] -> u_access.g_port[7].u_port.granted_slot[2]

Worst slack by class in P4: register -24.3 ps, input 50.9 ps, output 24.5 ps, into the SRAMs 182.6 ps, out of the SRAMs 393.7 ps, clock-gate enables 140.5 ps. No timing repair runs before the clock tree in this flow, so these figures are before repair.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - P2
     - fill decoders to the claim flop
     - -70.3
     - -138.6
     - 17
   * - P3
     - fill decoders to the double flag
     - -53.0
     - -308.9
     - not read
   * - P4
     - port queue to bank pick to port accept
     - -24.3
     - -274.8
     - 38

Not run: clock tree, global and detailed routing, and every sign-off check after placement. Hold at the fast corner (-15.0 ps in P4) is read with ideal clocks only.
