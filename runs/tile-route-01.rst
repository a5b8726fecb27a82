..
   ============================================================================
   tile-route-01.rst : scan chains of box_tile and their shift simulation
   ============================================================================

==========================================
Run tile-route-01: Scan Chains of the Tile
==========================================

The 1,658 scan flops of the placed tile (``9_detail_place.odb``) were
stitched into four chains by ``flow/backend/scan_stitch.tcl``. Each chain
takes a horizontal band of equal flop count, chain 0 at the south, and runs
west to east through columns of 5.4 um, north and south in turn. Every chain
gets a BUFx4 on its ``scan_in`` and ``scan_out`` ports, and the RTL's tie
cells on ``scan_out`` are removed. The tile has a single clock and no
synchronizer, so every chain holds flops of ``core_clk`` only.

The stage reported the following::

   [INFO FLW-0041] chain 0: 414 flops, scan_in[0] to scan_out[0]
   [INFO FLW-0041] chain 1: 415 flops, scan_in[1] to scan_out[1]
   [INFO FLW-0041] chain 2: 414 flops, scan_in[2] to scan_out[2]
   [INFO FLW-0041] chain 3: 415 flops, scan_in[3] to scan_out[3]
   [INFO FLW-0042] 1658 links, 3461.8 um between flop centres
   max displacement            0.5 u

The links average 2.1 um. The total includes the runs from the port
buffers at the north-west corner to the start of each band and back to the
north-east corner.

Shift Simulation
================

``scripts/scan_shift_check`` writes the netlist from the database, maps
every Vt flavour to the kit's RVT models (read from the platform at run time)
and simulates it in Icarus with ``scan_en`` at 1. A random pattern of 1,029
cycles is shifted into all four chains. The length of each chain is the
first cycle at which its ``scan_out`` is no longer unknown, and every later
bit must equal the bit shifted in that many cycles before, inverted once per
flop, since SDFH has only QN. The lengths must add up to the scan flops in
the netlist. Each flop model is given 10 ps of clock-to-output in a wrapper,
because a flop behind a clock gate otherwise sees its clock a few
zero-delay events late and captures the new value.

The stitched database gave the following::

   chain 0: 414 flops, 0 mismatches, non-inverting, ok
   chain 1: 415 flops, 0 mismatches, inverting, ok
   chain 2: 414 flops, 0 mismatches, non-inverting, ok
   chain 3: 415 flops, 0 mismatches, inverting, ok
   1658 flops shifted of 1658 in the netlist, 1029 cycles
   PASS

To show that the check fails, one link was cut in a copy of the written
netlist: the SI pin of ``stage_active[2]``, the 200th flop of chain 2, was
tied to ``1'b0``, and the copy was given with ``--netlist``. The check then
gave the following and exited with 1::

   chain 2: 215 flops, 415 mismatches, inverting, broken
   1459 flops shifted of 1658 in the netlist, 1029 cycles
   FAIL

The table below compares the two runs.

=====================  ===========  ===========  ========
Netlist                Chain 2      Flops found  Verdict
=====================  ===========  ===========  ========
Stitched               414 flops    1,658        PASS
One link cut (copy)    215 flops    1,459        FAIL
=====================  ===========  ===========  ========

The check was run again on the routed database (``final.odb``, with the
clock tree and 755 hold buffers) and gave the same four lengths, no
mismatch and PASS in 73 s.

Not checked here: capture mode, and shift with the timing of the built
clock tree (the simulation has no delays besides the 10 ps of the flops).
