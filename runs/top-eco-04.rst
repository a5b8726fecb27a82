..
   ============================================================================
   top-eco-04.rst : setup repair in the routed ECO of the revised block
   ============================================================================

=====================================================
Run top-eco-04: Setup Repair in the Block's Routed ECO
=====================================================

The routed block of run top-route-07 was timed on its extracted wires as
the ECO stage reads them (flat names escaped, SS and FF loaded). It misses
setup, which the ECO did not repair until this run (Design Review, P15 and
P16):

==========================  =====================================
Figure at SS                top-route-07, extracted wires
==========================  =====================================
Setup WNS / TNS             -50.2 ps / -1,715 ps
Hold WNS (FF)               -6.7 ps
Pins over the slew limit    24
Worst endpoint              ``u_node_buffer/g_bank[0].u_macro_b/u_macro/wd_in[170]``
==========================  =====================================

The worst paths start at the register ``fill_waiting`` and select the
fill port's write word (``write_waiting ? upper_beat : captured_data``,
rtl/node_fill_port.sv) through a buffer tree of 24 to 54 loads a stage to
the write data pins of every node buffer macro. Their launch clock arrives
at 524.5 ps and the macro's capture clock at 412.6 ps (late and early
derates applied), so the path has about 112 ps less than a period. The
route repair had timed the same paths at +4.0 ps on global routes.

1. Changes
==========

The ECO repairs setup on the extracted wires before hold, with a margin of
8 ps, by sizing up and buffering only (no pin swap, no buffer removal).
Cells that it resizes to another master are freed, so that the legalizer
may move them, and their nets are routed again.

2. Tries
========

The stage ran three times on the routed database of run top-route-07 at
12 threads.

- The first try stopped in the legalizer (DPL-0033): cells sized up in
  place overlapped their fixed neighbours. Resized cells were then freed.
- The second try repaired setup from -50.2 to +11.6 ps (75 cells resized,
  43 up and 32 to a faster threshold, and 9 buffers), then inserted 196 hold
  buffers. It freed 65 cells, and 270 cells were new or resized; 556 nets
  were routed. The first router run inside the stage cleared 527 markers to
  19 in six passes, and the release round in a session of its own routed to
  no marker. The machine then ran out of memory and the stage was killed
  after 2,728 s: the stage's own session still held 34.9 GB of the router's
  data beside the 13.5 GB of the release round's session.

The logs of these tries were lost with the machine, so the figures above
are those noted from them while the stage ran, and no report lines can be
given.

3. Fix
======

Every router run of the ECO now goes in a session of its own on a copy of
the database, the first one too, and at a fixed 8 threads
(flow/bullhead_rtu/eco_route.tcl, commit a51e391). The stage's session no
longer holds the router's data, so a release round runs beside it within
the machine's memory.

4. Open
=======

The ECO did not finish, so neither the ECO's routed figures nor the
sign-off command's judgement of this block exist. The block was then built
again with new clock settings (run top-route-08), and its ECO runs there.
