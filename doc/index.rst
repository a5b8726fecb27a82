..
   ============================================================================
   index.rst : contents of the block documents
   ============================================================================

============
BULLHEAD-RTU
============

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of
the GPU, 96 copies per die. It tests one ray against the eight child boxes
of one BVH node in every cycle of a 1.06 GHz clock and returns the hits
sorted by entry distance. The ASAP7 hard macro holds a node buffer of 512
nodes, a ray store of 256 rays, a transform to 24-bit floating point and a
sorter, and it arrays eight copies of one hardened box-test tile along a
registered ray bus. Directed rounding keeps every interval around the exact
one, so no box is missed.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   registers
   floorplan
   constraints
   integration
   design_review
