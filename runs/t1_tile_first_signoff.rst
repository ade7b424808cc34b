.. ===========================================================================
.. t1_tile_first_signoff.rst   First routed tile and its sign-off
.. ===========================================================================

======================================
T1: first routed tile and its sign-off
======================================

1 What ran
==========

The ingest change of commit 20afbe2 came after the placed tile of run P3, so
the tile was synthesized and placed again from that RTL (placed setup slack
+32.0 ps) before the new stages ran. The stages after detailed placement load
the FF libraries beside the SS ones, repair setup at SS and hold at FF with a
10 ps margin, and save a database each. The tree keeps the RTL's root and
group gates, is bounded at 40 ps of skew and is estimated on M5. The bank
clock pins are taken off before the tree and each returns on a buffer of its
own, hung on the register tree 24 to 31 ps ahead of the bank-side registers
at SS. The SDC is read again once the tree is built. Decap and filler go in
ahead of detailed routing. The GDS is streamed from the final DEF with the
platform's layer map, the cells kept as instances. The platform maps pins to
datatype 251, so no copy from datatype 16 was needed. The routed LEF and the
SS, TT and FF views were written in a session each.

The figures of each stage come from the flow's own reports (run T1, commit
307ee0c). Hold is the worst over both corners.

================  ===========  =======  ======================================
Stage             Setup (SS)   Hold     Notes
================  ===========  =======  ======================================
detail placement  +32.0 ps     --       estimated wires, ideal clocks
clock tree        +30.2 ps     +10.0    1,327 hold buffers, 72 port buffers
global route      +23.1 ps     +10.1    525 hold buffers
final, extracted  +26.9 ps     +9.6     40,657 cells, 5,960.6 um2
================  ===========  =======  ======================================

The tree reached the registers of core_clk in 251 to 269 ps (skew 17.6 ps)
with 277 buffers. Global routing used 24.2% of the tracks, with one gcell
edge one track over the 25% adjusted capacity and no edge short of real
tracks. The router started from 2,642 violations and ended with none.

2 Sign-off
==========

A first sign-off run (commit 0e49118) failed electrical, besides the items below::

    fail slew/func/SS: 18 pins over; worst u_banks.u_capture_gate.u_gate/SE
         0.3281 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
         in_valid, res_ready

Design repair leaves the nets of ports under case analysis alone, and scan_en
is held in both modes, so one inverter drove 17 scan-enable pins over 70 um.
No stage buffered the inputs. The tree stage now buffers the inputs and
repairs those nets too (commit 307ee0c).

====================  =================  =================
Item                  0e49118            T1, 307ee0c
====================  =================  =================
worst scan_en slew    0.3281 ns          0.2955 ns
unbuffered inputs     2                  0
setup, func SS        +31.0 ps           +33.2 ps
hold, func FF         +8.8 ps            +10.2 ps
cells, area           40,593, 5,952.6    40,657, 5,960.6
====================  =================  =================

Run T1 passed lock, design, bench, coverage, mutants, gatesim, size,
placement, macros, grid, routing, power (30.6 mW), ir (0.17%), drc (no
marker outside the stock rules), lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. These failed::

    FAIL  structure  fail unread_input: 1 unread inputs not listed under
                     [[allow]] what = "unread_input": scan_mode
    FAIL  equiv      fail outputs: 8 of 141 outputs differ from the
                     synthesised netlist: scan_out[0], scan_out[1], ...
                     fail registers: 6886 of 6897 registers' next states differ
    FAIL  rtl        fail registers: 6661 of 6672 registers' next states differ
                     note: 226 registers of the RTL have no partner:
                     u_finalize.u_equalize.u_reciprocal.remainder[110], ...
    FAIL  crossings  fail unlisted/func: 85 crossings with no [[crossing]] entry
    ERROR record     runs/signoff.csv has no row for ppe_tile

3 Diagnosis
===========

None of these is in the layout. equiv and rtl compare through the scan
inputs that layout adds, while clocks, resets and all 1,112 bank inputs are
proved equal. The configuration needs an [[inserted]] entry holding scan_en
at 0 with the scan ports, and the reciprocal registers that synthesis rebuilt
need a [[retimed]] entry or a keep policy in synthesis. scan_mode reaches no
cell and needs an [[allow]] entry or a reader in the RTL. The 85 crossings
need their [[crossing]] entries (both reset synchronizers, the request and
acknowledge synchronizers, and the status_hold and transfer words), and
runs/signoff.csv a row from a run with ``--record``. Each stands in
signoff/pending, and a whole run on the same layout with those rows (commit
446139d) ends in SIGNOFF OPEN, with the same figures.

4 What follows
==============

The configuration entries above, then a whole run with ``--record``. The top
still places from the tile's placed views; the routed views in
build/ppe_tile/routed/ are ready for it, and its own stages after placement
were not started.
