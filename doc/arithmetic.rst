==========================
BULLHEAD-RTU Arithmetic
==========================

Each box test computes six plane distances in a 24-bit floating-point format
(FP24) and compares the resulting interval with the ray's limits. Every entry
distance is rounded toward minus infinity and every exit distance toward plus
infinity, so the computed interval contains the exact one and no box is
missed. The top computes per axis a scale and an offset from the ray and the
node, and each tile forms a distance as ``q * S + O`` from the child's 8-bit
offset ``q``. The Python model in ``model/bullhead_model.py`` is the bit-exact
reference for every step described here.


1. FP24 Format
==============

The fields of an FP24 value are listed below.

=========  ======  ================================
Bits       Field   Meaning
=========  ======  ================================
[23]       S       sign
[22:15]    E       exponent, bias 127
[14:0]     F       fraction
=========  ======  ================================

Finite values are zero and ±1.F x 2^(E-127) for E = 1 to 254. The format has
no subnormals, and E = 0 reads as zero whatever S and F hold. E = 255 with
F = 0 is an infinity, and E = 255 with any other fraction is a NaN. Every zero
that the design produces is 0x000000 and every NaN 0x7FC000, so a -0 never
reaches a comparison.

The following encodings appear often in the test vectors.

==========  ===========================
Encoding    Value
==========  ===========================
0x000000    zero
0x008000    2^-126, smallest nonzero
0x7F7FFF    (2 - 2^-15) x 2^127, max
0x7F8000    +inf
0xFF8000    -inf
0x7FC000    NaN
==========  ===========================


2. Directed Rounding
====================

RD24(x) is the largest FP24 value not above x and RU24(x) the smallest not
below x, with -inf and +inf as the ends of the ordering. One rounding is
applied to the exact real result of each operation. Zero results are always
+0. The table below gives the results that differ from plain truncation.

======================  ==============  ==============
Exact value x           RD24(x)         RU24(x)
======================  ==============  ==============
0 < x < 2^-126          0               2^-126
-2^-126 < x < 0         -2^-126         0
x above max             max             +inf
x below -max            -inf            -max
±inf                    ±inf            ±inf
NaN                     NaN             NaN
======================  ==============  ==============

RD32 and RU32 are the IEEE binary32 roundings toward minus and plus infinity.
They keep subnormal results, and FP32 inputs are taken at their exact value,
subnormals included.


3. Transform
============

The transform runs once per request and axis a, from the node origin n
(FP32), the node exponent e (signed 8-bit, value 2^e), the ray origin o (FP32)
and the reciprocal direction r (FP32). The steps are:

#. ``d_lo = RD32(n - o)`` and ``d_hi = RU32(n - o)``, with IEEE specials
   (inf - inf = NaN).
#. ``flag = 1`` when r is ±inf. ``sigma`` is the sign bit of r, also for
   zeros and NaN.
#. ``r' = sigma ? -1 : +1`` when the flag is set, otherwise ``r' = r``.
#. ``S_lo = RD24(r' x 2^e)`` and ``S_hi = RU24(r' x 2^e)``.
#. With ``sigma = 0``, ``P_lo = d_lo x r'`` and ``P_hi = d_hi x r'``. With
   ``sigma = 1`` the differences swap. Products are exact with IEEE specials
   (inf x 0 = NaN). When r' is ±0 and both origins are finite, both
   products are exactly 0, even where a difference overflowed to an infinity.
   ``O_lo = RD24(P_lo)`` and ``O_hi = RU24(P_hi)``.
#. ``tmin_lo = RD24(tmin)`` and ``tmax_hi = RU24(tmax)``.

A scale that overflows FP24 with a finite r is not flagged. It rounds outward
to max or to an infinity, which is safe because a zero offset count never
multiplies it (see section 4).

The results travel on the 342-bit ray bus in the layout below, with
``base = 98 x a`` for a = 0 (x), 1 (y), 2 (z).

==========================  =========
Bits                        Field
==========================  =========
[base+23 : base+0]          S_lo
[base+47 : base+24]         O_lo
[base+71 : base+48]         S_hi
[base+95 : base+72]         O_hi
[base+96]                   flag
[base+97]                   sigma
[317:294]                   tmin_lo
[341:318]                   tmax_hi
==========================  =========


4. Tile Multiply-Add
====================

For each axis the tile takes the entry count ``q_en`` (the lower offset L when
``sigma = 0``, the upper offset U otherwise) and the exit count ``q_ex`` (the
other one). It computes ``en = MAC_down(q_en, S_lo, O_lo)`` and
``ex = MAC_up(q_ex, S_hi, O_hi)``. The multiply-add applies the first rule of
the following table that matches.

====  ==============================  =================================
Rule  Condition                       Result
====  ==============================  =================================
a     S or O is NaN                   NaN
b     q = 0                           O (a zero gives +0)
c     S = ±inf                        S, or NaN when O is the opposite
                                      infinity
d     O = ±inf                        O
e     otherwise                       RD24 or RU24 of the exact q x S + O
====  ==============================  =================================

On a flagged axis each of en and ex is then mapped by its sign: NaN and zero
give NaN, a positive value gives +inf and a negative one -inf. The flagged
scale and offset hold the plane positions relative to the ray origin, so the
sign decides on which side of the ray each plane lies.


5. Interval Test
================

A child is hit when it is valid, none of the six plane distances nor
``tmin_lo`` nor ``tmax_hi`` is NaN, and

``entry = max(en_x, en_y, en_z, tmin_lo) <= exit = min(ex_x, ex_y, ex_z, tmax_hi)``

in IEEE order. The hit distance is the FP24 entry. A miss reports distance
0x000000. A tile that is disabled by TILE_ENABLE reports every child as a miss.


6. Sort Key and Result Word
===========================

Hits are ordered by an unsigned key formed from the FP24 distance: a negative
distance maps to its inverted bits, a positive one to its bits with bit 23
set. Equal keys are ordered by ascending child index. The lanes of
``result_data`` are shown below.

=======================  ==========================================
Bits                     Field
=======================  ==========================================
[7:0]                    ray slot of the request
[8+28j+27]               lane j hit
[8+28j+26 : 8+28j+24]    lane j child index
[8+28j+23 : 8+28j]       lane j distance (FP24)
=======================  ==========================================

Lane 0 holds the nearest hit. Misses follow the hits in ascending child index
with distance 0.


7. Special Cases
================

The behaviour of every floating-point special case is listed below. Each one
is present in the test vectors.

===============================  ==============================================
Case                             Behaviour
===============================  ==============================================
zero direction (r = ±inf)        axis flagged, plane signs give ±inf distances
origin on a plane, r = ±inf      plane distance zero maps to NaN, box missed
parallel ray outside a slab      entry +inf or exit -inf on that axis, which
                                 misses unless tmax = +inf or tmin = -inf, in
                                 which case the box is a hit at that infinity
finite zero r (±0)               every plane distance of the axis is zero
0 x inf in a multiply-add        rule b, result is O
inf - inf or -inf + inf          NaN, box missed
NaN input or NaN plane           box missed
subnormal FP32 input             exact value used
subnormal FP24 result            RD24 and RU24 round to 0 or ±2^-126
-0 and +0                        read as zero, only +0 produced
equal distances                  ascending child index
tmin above tmax                  every box missed
tmin or tmax NaN                 every box missed
invalid child                    miss, distance 0
scale overflow, finite r         S rounded outward to max or ±inf, no flag
FP32 difference overflow         RD32 and RU32 give max or ±inf per IEEE
===============================  ==============================================


8. Containment
==============

For a finite r, the exact plane distance is
``t = (n - o) x r + q x (2^e x r)``. The difference is bounded by
``d_lo <= n - o <= d_hi``, and multiplying by r with the pair chosen by the
sign of r bounds ``(n - o) x r`` between ``P_lo`` and ``P_hi``. Outward
rounding keeps ``O_lo <= P_lo`` and ``S_lo <= 2^e x r``, and because q is not
negative ``q x S_lo + O_lo <= t``. The final RD24 only lowers it further, so
``en <= t``. The exit side is the mirror image. An infinite scale or offset
arises only from overflow on the outer side of the exact value, and rules c
and d pass it through, so it keeps the bound. For the same reason an offset
never holds the infinity opposite to its scale when the inputs are finite.
The limits are rounded
outward as well, hence the computed entry never exceeds the exact entry, the
computed exit is never below the exact exit, and every exact hit is a hit.

On a flagged axis the same argument bounds the plane position relative to the
ray origin. When the origin lies strictly between the planes, the entry plane
is below zero and the exit plane above, so the outward-rounded values keep
their signs and map to -inf and +inf, the exact result.

A zero reciprocal direction needs one more rule. When r is ±0 and the FP32
difference overflows (node and ray origins of opposite sign near 2^127), the
bound is an infinity and inf x 0 would give NaN, although the exact plane
distance is zero. The exact difference of two finite origins is finite, so
step 5 takes both products as exactly zero. Ray slot 19 against node slot 11
of set a holds this case.

A round-to-nearest difference would not keep the bound. The design review
cases in ray and node slots 1 to 4 place the difference a fraction of an FP32
ulp below the grid, so a nearest difference lifts the entry above tmax while
the exact entry lies below it.


9. Reference Model and Property Test
====================================

The model, its property test and the vector generator are plain Python 3
without packages beyond the standard library.

======================================  ==================================================
Command                                 Action
======================================  ==================================================
``python3 model/test_model.py``         holds the model to exact rational arithmetic,
                                        ends with ``N passed, N failed``
``python3 model/gen_cases.py``          writes every file in ``tests/cases/`` (fixed seed)
======================================  ==================================================

The property test evaluates the exact slab test with rational arithmetic on
the exact FP32 inputs. A plane lies at ``n + q x 2^e``. A finite r (zeros
included) gives the distance ``(plane - o) x r``, and the sign bit of r
chooses the entry plane. An infinite r is a zero direction component, and the
axis admits every t when ``lower < o < upper`` and rejects the box otherwise,
since a ray on a plane gives 0 x inf = NaN and a ray outside never enters the
slab. The box is hit when the child is valid and
``max(entries, tmin) <= min(exits, tmax)``. Inputs with a non-finite origin, a
NaN reciprocal or a NaN limit have no exact result and carry no requirement.
Every exact hit must be a model hit with a model entry at or below the exact
entry. Random draws are biased toward node origins far from short distances,
zero and -0 direction components, subnormals, exponents near the ends, scale
overflow of a finite reciprocal with small or zero offsets and tiny origins,
and tmin above tmax, and the limits are often placed on an exact
entry. The test also checks the rounding and multiply-add rules, the sort
order and the design review cases.


10. Test Vector Files
=====================

Every file starts with one comment line and holds one hexadecimal value per
line for ``$readmemh``. The files are listed below.

===========================  =====  ======  ============================================
File                         Lines  Digits  Content
===========================  =====  ======  ============================================
``rays_a.hex``, ``_b``       256    64      ray word per slot
``nodes_a.hex``, ``_b``      512    160     node word per slot
``pairs_RN.hex``             4096   64      {15'b0, node_slot[8:0], result[231:0]}
``tile_vectors.hex``         2048   104     {ray_bus, child_valid, child_box, hit,
                                            hit_distance}
``transform_vectors.hex``    1024   180     {2'b0, ray_word, node word [119:0],
                                            ray_bus}
``tile_pairs.hex``           14264  104     as ``tile_vectors.hex``
===========================  =====  ======  ============================================

In ``pairs_RN.hex``, R is the ray set and N the node set (aa, ab, ba, bb), and
every tile is enabled. The first 1242 lines of ``pairs_aa.hex`` test every edge
ray against every edge node, ray-major. The other lines are random pairs over
all slots. A tile vector places ``ray_bus`` at [415:74], ``child_valid`` at
[73], ``child_box`` at [72:25], ``hit`` at [24] and ``hit_distance`` at
[23:0]. Its first 1167 lines are built around the multiply-add rules, the
flagged-axis map and the limits, and the rest come from ray-node pairs.
Random rays of set a aim at a central region that the random nodes of set a
cover, so about half of their lanes hit. A quarter of the random rays in each
set start near that centre, inside most boxes, with tmin at -inf or below
zero. Their entry distances are negative on every axis, so the rounding of
negative entries is exercised in every tile.

``tile_pairs.hex`` drives the tile's own testbench. It holds 8,192 random
ray-child pairs of set a, then every valid child of the 1,242 edge pairs,
in the layout of a tile vector.

The edge rays occupy the first slots of ray set a as listed below.

====  ===========================================================================
Slot  Content
====  ===========================================================================
0     origin (5, 5, 10), direction (0, 0, -1), hits node 0 child 0 at 9.0
1     x origin -24 - 2^-6 + 2^-16, rdir x 1, tmax 0.01561
2     x origin 253.75, rdir x 1, tmax 0.25 - 2^-17 + 2^-26
3     x origin 3 x 2^-17, rdir x 1, tmax 0.0625 - 2^-17
4     x origin 24 + 2^-6 - 2^-16, rdir x -1 (slot 1 mirrored)
5     point ray, all directions ±0, tmin -inf, tmax +inf
6     zero direction, origin on a plane of nodes 6 and 16
7     finite zero reciprocals (+0, -0, +0)
8     scale overflow, rdir (3 x 2^126, -3 x 2^126, 2^100)
9     subnormal reciprocal directions
10    subnormal and -0 origin components
11    tmin 5 above tmax 1
12    tmin = tmax = 9 on the geometry of slot 0
13    tmin NaN
14    tmax NaN
15    rdir y NaN
16    origin z NaN
17    origin x +inf
18    x origin -3 x 2^126, rdir x 1, difference overflows FP32
19    x origin -3 x 2^126, rdir x +0, difference overflows FP32
20    tmin -inf, tmax +inf, ordinary direction
21    negative direction on every axis
22    origin -0 and direction -0 on every axis
23    subnormal tmin (negative) and tmax (positive)
24    tmin -FP32 max and tmax +FP32 max, rounded to -inf and +inf
25    origin on the entry plane of node 17 child 0, entry 0
26    rdir near the exponent ends (2^-126, 2^127, -1.5 x 2^-126)
27    rdir -3 x 2^126 on every axis with tmin -inf, entries -inf
28    origin inside every box of nodes 10 and 16, tmin -inf, z entry nearest
29    origin inside every box of node 10, tmin -60, x entry nearest
30    x origin -(2 - 2^-23), rdir x 2 - 2^-23, upper x offset 4.0 on node 0
31    finite scale overflow, origin 0, rdir (2^120, 1, 1), tmin 0, tmax 1000
32    slot 31 with rdir x -2^120
33    slot 31 with tmax +inf
34    origin (0, 1.5, 1.5), rdir (2^120, inf, inf), tmax +inf, x alone bounds
35    slot 31 with tmax 2, the entry of node 22 child 0
36    x origin -2^-125, rdir x 1, x exit 1.5 x 2^-125 on node 24
37    slot 36 with x origin (1 + 2^-15) x 2^-126, tmin 2^-126, x exit -2^-141
38    x origin (1 - 2^-16) x 2^-126, rdir x 2, tmin 2^-126, x exit +2^-141
39    slot 36 with x origin 1 + 2^-6, tmin -inf, inexact negative x entry
40    z origin +inf, rdir z -3 x 2^126, z entry -inf + inf (NaN) on node 1
41    zero direction inside node 0 child 0, tmin 1.5 x 2^126, tmax +inf
42    rdir y 32799 x 2^-15, tmin at the y exit of node 25 (count 31)
43    z origin -(1 + 4089 x 2^-15), rdir z 1, tmin at the z exit of node 25
44    origin (100, 0, 100), rdir (inf, 1.5, inf), tmin 4.5 + 2^-13, tmax 1000,
      y exit 3 x 1.5 on node 26
45    origin (100, 1, -1.5 x 2^64), rdir (inf, inf, 1.5 x 2^64), tmax +inf, z
      entry offset 2.25 x 2^128 on node 26
====  ===========================================================================

The edge nodes occupy the first slots of node set a as listed below.

====  ===========================================================================
Slot  Content
====  ===========================================================================
0     origin 0, exponents 0, child 0 only, x and y 2 to 8, z 0 to 1
1     x origin -1024, exponent 3, child 0 x 125 to 130
2     x origin -(2^-17 - 2^-30), exponent 0, child 0 x 254 to 255
3     x origin -1023.9375, exponent 3, child 0 x 128 to 130
4     x origin -976, exponent 3, child 0 x 120 to 125
5     eight full boxes, every child invalid
6     offsets 0 and 255 in full, flat, inverted and corner boxes
7     exponents 127
8     exponents -128
9     exponents (-128, 127, -127)
10    eight equal boxes
11    x origin +3 x 2^126
12    x origin -3 x 2^126
13    x origin +inf
14    y origin NaN
15    subnormal and -0 origin components
16    origin -0, exponents 0, boxes starting at offset 0
17    boxes sharing planes, equal entries from different boxes
18    scene node with alternate children valid
19    scene node with exponent -2, every child valid
20    origin 0, exponents (10, 0, 0), x offsets 0 to 1 and 1 to 2, scale 2^130
      with ray 31
21    node 20 at x origin -1024
22    node 20 at x origin 2^-119, entry 2 for ray 31
23    node 20 at x origin 2^-130 (subnormal), entry 2^-10
24    origin 0, exponents (-126, 3, 3), child 0 only, x offsets 1 to 1
25    origin 0, exponents (3, 0, -20), child 0 only, x 0 to 255, y 0 to 31,
      z 1 to 255
26    origin 0, exponents 0, child 4 only, x 0 to 255, y 0 to 3, z 0 to 255
====  ===========================================================================

Nodes 1 to 4 keep y and z at origin 0 with exponent 3 and full offsets, and
rays 1 to 4 place y and z at 100 with zero direction, so only the x axis
decides these cases.

Rays 36 to 45 give every axis that the table does not name a zero direction
with the origin inside the box, so the named axis alone decides the result.
Their results depend on the rounding of tiny results, the sticky bits below
the rounding position, a NaN on one plane and the NaN test of a tmin in the
2^126 binade.
