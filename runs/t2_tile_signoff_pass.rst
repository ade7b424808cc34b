.. ===========================================================================
.. t2_tile_signoff_pass.rst   Tile sign-off with no open item
.. ===========================================================================

====================================
T2: tile sign-off with no open item
====================================

1 What changed after T1
=======================

Run T1 left five checks open, none of them in the layout. The configuration
of the tile gained the entries that they asked for, on the same routed
layout (commits 4e6ebc9 and a797bcc):

- ``[[inserted]]`` holds ``scan_en`` and ``scan_mode`` at 0 and names the
  scan ports, since the chains are stitched after the floorplan, so equiv
  and rtl compare the functional logic.
- ``[[crossing]]`` entries name both reset synchronizers, the request and
  acknowledge synchronizers of the register handshake, and the held
  configuration and status words that those synchronizers qualify.
- ``[[allow]]`` lists ``scan_mode``, which no cell of the tile reads, because
  its gates take ``scan_en`` at their test pin.
- ``[[retimed]]`` lists the reciprocal's divider stages, which synthesis
  renamed, and a few register bits that it merged. The landing script's
  equivalence check proves the placed netlist equal to the RTL.

A whole run with ``--record`` then failed only on the pending rows that
those entries had cleared, and wrote ``runs/signoff.csv``. The rows were
removed.

2 Result
========

The next whole run (commit a797bcc, ``signoff run signoff/ppe_tile.toml``)
ended as follows::

    PASS  crossings    7 of 7 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 265 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  power        4 of 4 items passed, 1156 s
    PASS  rtl          7 of 7 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1236 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=====================  ==============
Figure                 Value
=====================  ==============
setup slack, SS        +33.2 ps
hold slack, FF         +10.2 ps
power, workload, TT    30.5 mW
IR drop                0.17%
synthesized cells      36,559
cell area              5,960.6 um2
die area               23,806 um2
=====================  ==============

The rtl check proves all but 401 of 21,935 compare points and rests those on
20,000 random cycles, as its note says. The power check leaves glitch power
out, because its activity comes from a run without cell delays.
