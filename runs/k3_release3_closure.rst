.. ===========================================================================
.. k3_release3_closure.rst   Closure trials of the release 3.0 RTL
.. ===========================================================================

============================================
J1 to K3: closure trials of release 3.0
============================================

1 Change under trial
====================

Release 3.0 changes the RTL in three places. A tile whose channel is
disabled while it accumulates gives the response up (the top sends it a
notice word, ``tile_control`` returns to CLEAR, the ingest pipeline restarts
with every clear). The acknowledges of the register crossings follow their
requests through a core reset and the hold words change only with a load
(``tile_regs``, ``top_regs``). REVISION reads 0x0300. Each trial below laid
both levels out in a working build (``make -j2 final-top gds-tile gds-top
routed-views-tile``) and ran the sign-off groups named, never a whole
sign-off.

2 Trials
========

The table below gives sign-off's worst slack at the corner that sets it
(setup at SS, hold at FF), in ps.

=====  =======  ==================================  ============  ============  ==========================
Run    Commit   Change                              Tile          Top           Result
=====  =======  ==================================  ============  ============  ==========================
J1     ef82f46  first RTL of release 3.0            +33.0 / +15.3 +28.6 / +9.6  slack, clocks, electrical
                                                                                pass
J2     b7b1562  as J1, in a release run             --            --            tile equiv: one register
                                                                                undecided; run stopped
J3     b43b3ba  hold gate opens in reset            +39.0 / +1.3  +38.9 / +9.7  equiv, structure, slack
                                                                                pass
K2     b1350a8  first status load after a ring      +45.0 / -4.0  +61.9 / +13.7 tile hold misses at
       reset no longer skipped                                                  res_ready
K3     ccee5e3  hold repair keeps 15 ps more on     +45.4 / +17.3 +27.8 / +17.3 equiv, structure, slack
       port inputs                                                              pass
=====  =======  ==================================  ============  ============  ==========================

3 Undecided spare flop (J2)
===========================

The first release run stopped in the tile's netlist comparison::

    ERROR equiv        5 of 6 items passed, 139 s
            error registers: 1 of 6933 registers' next states are undecided: spare_04_flop

The flop had been given the leaf of the new hold gate of the status
crossing (``u_regs.u_hold_gate``), which opened only for a load. Every
other clock gate of the design also opens in reset, so that resets reach
its flops, and a spare flop on any other leaf takes its tied input during
reset. On this leaf the spare flop had no defined state after reset. The
gate now opens in reset as well, and the hold word still changes only with
a load (commit b43b3ba). In J3 the comparison passed at both levels.

4 Port input hold (J3, K2, K3)
==============================

J3 passed with the tile's hold at +1.3 ps, on ``scan_in[5]`` to a scan
flop of the output buffer, and K2 missed it by 4.0 ps at FF on
``res_ready`` to ``u_finalize.u_output.res_valid``::

    fail hold/func/FF: -0.004014 ns (at least 0), res_ready to u_finalize.u_output.res_valid$_DFFE_PP_/D;
         1 of 14943 endpoints miss, by 0.004014 ns in all

Global routing's estimate had left every hold path with at least 22.0 ps.
The port budgets are referenced to the register nearest the mean clock
arrival, and in the flow's final report of K2 that register's arrival was
120.5 ps against 141.1 ps at ``res_valid``, so detailed routing and
extraction took
26 ps from a port path while internal paths kept their margin. In K3 the
global-route stage sees the listed inputs of each level 15 ps earlier for
its hold repair alone (``port_hold_margin``, ``port_hold_inputs`` in the
settings). The worst hold of both levels then lies on internal paths, and
the flow's final report reads +17.5 ps (tile) and +18.7 ps (top).

5 Not checked
=============

The trials ran no DRC, LVS, power, IR or bench at the layout level. K2's
tile took one RTL change after J3 (the ring side's ``primed`` flag without
reset) and was not compared separately, because J3 had passed the
comparison on the same structure. The release run C7 checks everything on
K3's commit.
