.. ===========================================================================
.. p2_top_scan_hop.rst   Top placement: a scan hop across the die
.. ===========================================================================

=====================================
P2 and P3: scan hop across the top
=====================================

1 Failing path
==============

Run P2 (commit 1b48ace) placed the top with a worst setup slack of
-2,329.2 ps. The path ran from the output FIFO at the east end of the spine to
the scan input of a ranging register at the west end::

    u_output_fifo.g_entry[12].entry[45]/QN   (SDFHx4)         71.6
    load_slew4734 .. load_slew4739           (BUFx2 x 6)     587.3
    load_slew4733/Y                          (BUFx2)         965.3
    u_ranging.rng_data[33]/SI                (SDFHx1)       2844.1
    library setup time                                      -431.7
    slack (VIOLATED)                                       -2329.2

2 Diagnosis
===========

The west port registers close chain 8, because their clock branch is apart
from the main tree and a chain may step into them but not out of them. The
stitching script ordered the rest of the chain in a serpentine that started
at the west end and finished at the east end, then appended the west
registers, so the last hop crossed the whole spine (about 700 um). Placement
repair strung buffers on it and still missed by 2.3 ns.

3 Fix and result
================

The body of a chain that has tail registers now runs in whichever direction
ends it nearer to the first of them. Run P3 (commit f807cb0) placed the top
at +95.4 ps with no failing endpoint, and +105.0 ps after the tile's timing
views were rebuilt (commit 85fcaed).

====  ============  ============  =================
Run   Top WNS       Top TNS       Chain 8 length
====  ============  ============  =================
P2    -2,329.2 ps   -2,329.2 ps   3,495 flops
P3    +95.4 ps      0             3,495 flops
====  ============  ============  =================
