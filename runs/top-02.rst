..
   ============================================================================
   top-02.rst : scan enable into the ring domain, port strip and pin channels
   ============================================================================

======================================================
Run top-02: Ring Scan Enable, Port Strip, Pin Channels
======================================================

With two cycles for ``scan_en`` and soft blockages over the SRAM pin
channels, the block placed and legalized, but global placement still ended
at -299 ps. The worst paths ran from ``scan_en`` to the scan flops and the
clock gate of the register ring::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_register_ring/u_stage/out_data[45]$_SDFF_PP0_
                     731.1   data arrival time
                     943.0   max_delay

The crossing bound of one core period between core_clk and ring_clk also
covers ``scan_en``, whose input delay is given against core_clk, and that
bound takes precedence over its two-cycle multicycle path. A bound of two
core cycles from ``scan_en`` to ring_clk was added.

The placed database of this run, timed with that SDC, showed the next
problems. The report stage itself was stopped in global routing after 13 of
its 50 rip-up rounds, about a minute each, and now runs 5::

   wns -304.2 ps   u_node_fill_port   from node_fill_data[39]
                   (six BUFx16f wire buffers, 600 ps of wire to upper_beat[39])
        -234.0 ps  u_read_register    from g_bank[0].u_macro_a rd_out[62]
                   (80 fF on the macro output, 685 ps in the bank select AND2)
        -107.9 ps  node_fill_ready    from u_core_reset/u_sync/q
         -70.9 ps  u_events           from node_fill_valid
         -22.5 ps  u_transform        difference to product register

The fill pins were spread over the whole south edge, and the memory column
stood on the south edge, so no fill port register could stand over its pin.
The soft blockages kept the read registers out of the pin channels, so every
macro output crossed its neighbours to a register east of the column. The
floorplan now has a port strip under the memory column, sized from the port
modules' area, with the 598 fill and ray load pins spread under the column,
and the pin channels carry no blockage.

Not checked in this run: routing, the clock tree, hold beyond the
placement estimate.
