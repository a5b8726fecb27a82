..
   ============================================================================
   top-drc-01.rst : corner spacing that the router does not see
   ============================================================================

=====================================================
Trial top-drc-01: Corner Spacing and the Router Cells
=====================================================

The sign-off command's routing check found 73 corner spacing markers on
the final database of run top-eco-06 and 75 on that of run top-eco-07, and
its drc check found the same class in the GDS (M2.S.6 and M3.S.6,
corner-to-corner spacing under 20 nm). The router had ended its detailed
route and the routed ECO with no marker. The trial looked for the cause on
copies of the second round's database of run top-eco-07, in sessions of
its own outside the flow (scripts kept with the trial, not committed).

1. Search Windows
=================

The router's checker was run over the whole die in four strips, with the
global-route cell grid of the database (0.57 um) and with grids four, five
and six times as wide. The corner spacing markers found were:

===========================  =======
Grid                         Markers
===========================  =======
0.57 um (the router's own)   0 (one strip, no marker of any type)
2.28 um                      85
2.85 um                      86
3.42 um                      75
===========================  =======

In its own cells the checker sees no marker at all, so the router cannot
repair these. The detailed route before the ECO already holds them (17 in
three strips of the sign-off check, run top-signoff-05), and the ECO's
routes add more.

2. Routing Again
================

The 149 nets of the markers found at the three widths (87 distinct pairs)
lost their wires, kept their guides and were routed in a child session
with every other net held, as in the routed ECO. The table gives the
corner spacing markers at 2.85 um afterwards.

=======================================  ==========  ==================
Session                                  Router end  Markers at 2.85 um
=======================================  ==========  ==================
Before                                   none        86
Routed again in the router's own cells   0 markers   55
Routed again in 2.85 um cells            3 markers   44
Second round in 2.85 um cells            3 markers   44
=======================================  ==========  ==================

In cells of 2.85 um the router saw the violations (623 at its first pass,
3 at its last, all end-of-line keep-outs) and cleared every one of the 87
pairs. All 44 markers left are new pairs, each between a net routed again
and a held net, which the router treats as fixed shapes and against which
it does not check corner spacing. A second round freed both nets of each of
the 44 pairs (75 nets) and routed them again in the same way. It cleared
those 44 pairs and left 44 new ones, again each between a net routed again
and a held net, so the rounds move the markers without reducing them.

3. Next Step
============

The neighbours of a marked net must be wires that the router checks
against, not fixed shapes. Two ways remain to be tried: freeing every net
with a wire within a micron or so of each marker, so that the router may
move both sides, or holding the other nets by a means that the router still
checks corner spacing against. The stage would then run after the routed
ECO, so that only the threshold ECO, the final stage, the views and the
sign-off steps run again. Each round took about 14 minutes to search at
three widths and 20 minutes to route beside the block's sign-off run. This
session ended before such a stage was built into the flow.
