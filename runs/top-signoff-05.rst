..
   ============================================================================
   top-signoff-05.rst : sign-off run on the block of run top-eco-06
   ============================================================================

==================================================
Run top-signoff-05: Sign-off of the Routed Block
==================================================

The sign-off command ran on a copy of the final database of run top-eco-06
(no router marker, commit 0596286's configuration with its ``odb`` and
``gds`` entries pointed at the copy) with 3 jobs, beside the block's next
ECO. It was stopped after 87 minutes, once the next block's own run had
begun, with drc and the level, goal and record checks not yet ended. Every
check that ended is listed below.

1. Results
==========

=============  ======  =====================================================
Check          Result  Figure or cause
=============  ======  =====================================================
lock           PASS
size           PASS
structure      FAIL    4 undriven pins, ``wire109.A`` to ``wire112.A``
placement      PASS
design         PASS
grid           PASS
equiv          PASS    compared with ``scan_en`` = 0
lvs            PASS    metal and vias traced to the cells' pins
crossings      FAIL    12 read-back crossings unlisted, the entry for them
                       matched nothing
parasitics     PASS
electrical     PASS
slack          PASS    36 of 36 items
corners        PASS
bench          PASS
coverage       PASS
power          PASS
macros         PASS
rtl            PASS    32 of 38,154 compare points on 20,000 random cycles
ir             PASS    static, VDD and VSS at the bump points
constrained    PASS
clocks         PASS
exceptions     PASS
sdc            PASS
gatesim        PASS
routing        FAIL    73 corner spacing markers on M2 to M5
mutants        PASS
drc            not     stopped before it ended
               ended
=============  ======  =====================================================

2. Causes and Fixes
===================

Structure. The four buffers are made by the tree stage and have neither
an input net nor a load from then on (``12_cts.odb`` holds them, the
scan-stitched database does not). Commit a96ba37 lets the routed ECO's
first round remove every cell with no input and no load.

Crossings. Synthesis names the arbiter's copies of the read-back slot and
slice after the outputs that they drive (``readback_node_slot``,
``readback_node_slice``), while the entry named the RTL registers
(``select_slot``, ``select_slice``). Commit 4dc6b38 names the netlist's
registers, and ``--only crossings`` on the same database then passed 10 of
10 items.

Routing. The command checks the routed wires with the router's own checker
in windows several times wider than the router's global-route cells. The
router had ended the detailed route with no marker, and the routed ECO
with none. The same check on the detailed route before the ECO (``--only
routing`` on ``14_detail_route.odb``, stopped after three of its strips)
found 17 corner spacing markers in those strips against 42 after the ECO,
so both the detailed route and the ECO's routes leave them. The fix is
open (run top-drc-01).
