..
   ============================================================================
   tile-03.rst : SLVT share and the Vt recovery step
   ============================================================================

=========================================
Run tile-03: SLVT Share and Vt Recovery
=========================================

Synthesis with ``ASAP7_USE_VT = LVT RVT SLVT`` gave the tile 29.0% SLVT
cells after placement in run tile-02, over the specification's 25%. A Vt
recovery stage was added after ``repair_design``. It moves SLVT cells with
the most slack to their LVT twins in batches and takes back a batch that
costs slack.

In this run the first batch made the worst slack collapse, and taking the
batch back did not restore it::

   [INFO FLW-0030] SLVT 8373 of 29044 cells (28.8%), worst slack 23.7 ps
   [INFO FLW-0031] slack above 300 ps: 779 swaps taken back, worst slack would be -221.7 ps
   [INFO FLW-0033] SLVT 8373 of 29044 cells (28.8%), worst slack -222.3 ps

The swaps used ``dbInst swapMaster``, which changes the database but not the
timer's view of the instances, so the timer worked on a mix of old and new
cells. The stage now uses ``replace_cell``, which keeps the timer in step, and
estimates the parasitics again after each batch. A check with every SLVT cell
of the same placement replaced by its LVT twin then gave a worst slack of
14.8 ps against 23.7 ps, which showed that the tile needs little SLVT at this
point.

The batch was taken back in the database, so the saved placement was the
one from ``repair_design``, and the report stage, in a fresh session, timed
it at 23.8 ps. The runs with the corrected stage gave the figures below.

=========  ===============  ===============  ========
Run        SLVT before      SLVT after       WNS
=========  ===============  ===============  ========
tile-03    28.8%            28.8%            23.8 ps
tile-04    31.3%            11.3%            8.8 ps
tile-05    28.9%            14.2%            1.4 ps
=========  ===============  ===============  ========

Each batch is accepted only while the worst slack stays at or above 10 ps, or
at its starting figure if that is lower. The share is counted over logic
cells, taps and fill aside. Later stages (clock tree, timing and hold repair)
will add cells, and the 20% target of the stage leaves 5 points for them.
