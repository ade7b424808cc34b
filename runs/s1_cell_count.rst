.. ===========================================================================
.. s1_cell_count.rst   Cell count at first synthesis and LANES
.. ===========================================================================

===================================
S1 and S2: cell count and LANES
===================================

1 Result
========

The first whole-tile synthesis (run S1, commit c795ddb) gave 43,559 cells and
8,606 flops at ``LANES = 1``, against the specification's estimate of about
26,000 cells a tile. The finalize passes alone took 33,848 cells (mean of four
synthesis seeds, since one run varies by about 2%). ``LANES = 2`` doubles the
CORDIC, the reciprocal and the per-slot multipliers and would move the count
further from the estimate, so ``LANES`` stays at 1, the planned value, and
was not built at 2.

2 Cause and change
==================

The flops of the finalize units showed where the area went.

=============  ===============  ===============
Unit           S1 cells/flops   S2 cells/flops
=============  ===============  ===============
output         6,068 / 1,220    2,862 / 802
equalize       9,588 / 1,837    8,387 / 1,161
solver         5,197 / 969      4,167 / 645
fit            3,199 / 755      2,161 / 427
magnitude      3,073 / 566      2,352 / 327
CORDIC         5,593 / 445      5,553 / 445
reciprocal     1,640 / 304      1,596 / 296
=============  ===============  ===============

The passes never overlap, so pass 3's scaling and pass 1's ``k u`` product
moved onto the multipliers and rounding of pass 2, and the equalize floor onto
the solver's idle multiplier. Values that travelled beside the pipelines are
now recomputed or counted late, the beat buffer went from 11 to 9 entries,
and register bits that are constant or never read were removed. Every result
bit is unchanged: the finalize unit tests compare seven whole responses with
the reference model, with and without backpressure, and the solver test
compares 2,000 solves.

3 After
=======

Run S2 (commit 8d81794) gives 35,988 cells and 6,614 flops for the tile, and
the synthesis estimate meets 976.6 ps with 2 ps to spare. That is still about
10,000 cells over the estimate. The CORDIC (about 5,500 cells) is at its
minimum for 12 iterations at 24 bits, and the tile flow keeps every register
by name (about 600 cells). The design is neither padded nor cut to reach the
estimate. The turnaround is unchanged at 12,533 cycles.
