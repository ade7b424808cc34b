.. ===========================================================================
.. b1_first_bench.rst   First whole testbench run at both levels
.. ===========================================================================

=============================
B1: first whole bench run
=============================

1 Result
========

Run B1 (commit 8367db8) ran ``signoff run --only lock,design,bench`` at both
levels. Eight of the ten runs passed, and the turnaround figure was
``bench_finalize_cycles = 12533``, under the limit of 12,799. The report's
failing lines were::

    fail run/test=exclusions: tile_ingest.sv:428: Assertion failed in
         ppe_tb.dut.u_tile_7.u_ingest
    fail run/test=ring: a read with header bits 10:8 of 3 returns 5050
    fail run/test=resets: tile_ingest.sv:428: Assertion failed in
         ppe_tb.dut.u_tile_5.u_ingest

2 Faults and fixes
==================

The testbench found three faults in the RTL, one of them before this run.

==========================================  ==========================================  ==========
Fault                                       Fix                                         Commit
==========================================  ==========================================  ==========
a tile enabled in mid-probe took the start  the start flag is held only for an          80b3467
seen while its channel was disabled         enabled channel
the top's ring node answered a header with  such a header addresses no register         acdb06e
bits 10:8 set
a lone probe subcarrier at index 0 of a     a finished word that meets a read of its    20afbe2
later symbol, followed by a band from       bank waits in one of two held entries
index 3565, lost word 0's write-back
==========================================  ==========================================  ==========

With all three fixed, run B2 (commit 1f1b9e4) passed all ten runs at both
levels, with ``bench_finalize_cycles`` unchanged at 12,533. The same run B1 also found that idle tiles missed 8 of the 2,048 clearing writes,
because the last clearing write waited for the root gate to open; the gate
now stays open while the banks have a request in flight.
