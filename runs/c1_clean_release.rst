.. ===========================================================================
.. c1_clean_release.rst   Closure of both levels and release 1.0
.. ===========================================================================

==============================================
C1: closure of both levels and release 1.0
==============================================

1 Changes since run U5
======================

The top's whole run U5 had failed on two items only: the shift budget of the
west outputs and the levels check. The changes below led from there to the
clean run C1.

- The locked limits now time ``fft_*`` and ``rng_*`` in ``shift`` against
  the clock pin, at 4.5 ns, as in ``func``. The shift constraints time the
  west inputs from the pin as well, and the pending row of the sdc item was
  removed. Run V1 (commit 45d1663, ``signoff run --only lock,sdc`` on the U5
  layout) passed both checks, sdc with 21 of 21 items.
- The top's scan chains were balanced (review finding L2). Each core_clk
  chain 0 to 6 and 8 runs through the seven core_clk chains of one tile,
  joined in the RTL, and then through a strip of the top's own core_clk
  registers, stitched by location from the tile's last scan output. The
  west port registers and the stages next to them close chain 0.
- The top's hold repair keeps 18 ps in hand in place of 10 (finding L3).
- Stages are rebuilt by the content of their inputs, each stage by the
  sections of the settings that it reads (section 5).

2 Trial runs
============

Run U7 (commit 5252fbe) routed the top with the balanced chains and ran
sign-off without the function checks and the decks. Setup was +50.2 ps,
hold +12.8 ps at FF and IR 1.57%, but clocks failed::

    FAIL  clocks       13 of 16 items passed, 385 s
            fail port_skew/func/SS/core_clk: 0.097865 ns (at most 0.048828),
            u_fft_capture.first_data[49]$_DFF_P_/CLK at 0.4714, mean 0.5692

Chain 8's strip had taken some first FFT stage registers, which hang on a
tap at 80% of the main insertion, but no port register, so the chain ended
on one and made it a port register of ``scan_out[8]``. Every tail register
now closes chain 0, whose strip takes fewer of the others (commit
27b11f9). Run U8 on that layout passed every timing check, setup +49.2 ps and
hold +12.0 ps at FF, and the flat timing of U8 with the tile of T4 (run F2)
gave func setup +33.2 ps and hold +10.2 ps, shift setup +373.0 ps and hold
+10.2 ps.

3 Clean run
===========

Run C1 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit d8438fe, with ``build/`` linked to an empty folder. It
synthesized and laid out both levels, recorded each level's main figures
with ``--only ... --record`` and then ran each level's whole release. The
tile's layout came out identical to that of T4 (same DEF), and the top's to
that of U8. A first attempt with ``--release --record`` together had stopped
at once, because a release compares with the record and cannot write it.
Both levels are signed off::

    SIGNOFF PASS ppe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ppe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the two release runs are as follows.

=============================  ==================  ==================
Figure                         ppe_tile            ppe_top
=============================  ==================  ==================
setup slack, func, SS          +33.2 ps            +49.2 ps
setup slack, shift, SS         +811.3 ps           +451.2 ps
hold slack, FF, both modes     +10.2 ps            +12.0 ps
IR drop (sign-off's load)      0.17%               1.57%
power at TT (sign-off)         30.5 mW             248.1 mW
cells synthesized              36,559              7,353
die area                       23,806 um2          285,360 um2
wire length                    268,947 um          461,910 um
DRC, LVS                       pass                pass
=============================  ==================  ==================

The drc check took 1,283 s of the tile's run and 4,469 s of the top's.

4 Hold paths
============

At U5 the ten worst hold paths at FF of the top, in both modes, were scan
hops between registers on different gated leaves, four of them on the west
branch, and the global route had read them 6 ps better than the routed
layout. ``scripts/hold_classes.py`` sorts the worst paths of a report into
port paths, bank interfaces, scan hops (between tiles or from a tile to the
top), reset synchronizers and plain register paths, and marks those on the
west branch or a stage tap. The classes after the fix are below.

==========================================  ==========  ===================================
Report                                      Worst       Classes of the worst paths
==========================================  ==========  ===================================
top sign-off, func FF, 10 paths (C1)        +12.0 ps    7 scan hops, 2 port paths,
                                                        1 reset synchronizer
top sign-off, shift FF, 10 paths (C1)       +12.0 ps    the same
flat timing, func FF, 20 paths (F2)         +10.2 ps    20 scan hops inside the tiles
tile sign-off, func FF, 10 paths (C1)       +10.2 ps    10 scan hops
==========================================  ==========  ===================================

The top now keeps the tile's 10 ps. The worst paths of the flat netlist are
the tile's own scan hops in the CORDIC stages, at the same +10.2 ps as in
the tile's run.

5 Rebuilding by content
=======================

Each stage depends on content stamps of the committed files that it reads,
and on a cut of the settings file up to the last section that it reads, so
that a fresh checkout reruns nothing. ``make content-test`` shows this in a
scratch worktree with ``make -n`` and ``make -t`` only::

    === 1 every file of the worktree touched
    make -n: 0 command lines, make -q: exit 0
    === 2b ppe_tile clock-tree setting changed
    make -n: 76 command lines, make -q: exit 1
    === 2c ppe_top routing setting changed
    make -n: 19 command lines, make -q: exit 1
    === 4 fresh worktree on the old build folder
    make -n: 0 command lines, make -q: exit 0
    === 6 tile floorplan reads a routing setting
    FAIL: tile_floorplan.tcl reads route_adjustment of ppe_tile section 8 (Routing), ...
    CONTENT PASS

A changed hold margin in the tile's clock-tree section reruns the tile from
its tree on, and the top from synthesis, which reads the tile's routed
views. A changed routing setting of the top reruns only the top's routing
stages.

6 Checks after the release
==========================

The same ``make signoff`` went on to the hand-off views and ``make checks``,
and ended with exit 0 at 10:39, 2 h 53 min after it began. Its checks at
commit d8438fe gave the following.

==============================  ==============================================
Check                           Result
==============================  ==============================================
four-state simulation           pass, with gates open and closed
clock-gated flops               99.75% tile, 99.39% with the top
SLVT cells                      7.79% tile, 7.59% with the top
scan shift, routed netlists     18 of 18 chains; core_clk chains 7,182 to
                                7,183 flops, longest 0.00% over the mean
flat timing, SS and FF          func setup +33.2 ps, hold +10.2 ps; shift
                                setup +373.0 ps, hold +10.2 ps
==============================  ==============================================

The testbench, the power check and the IR check changed after d8438fe, so
their figures were taken again at the final commits on the layouts of C1.
The power record ``w3_netlist_power.rst`` gives run W3. The IR check (run
I4, commit 68e2af3) now takes each bank at 2.5 mW in place of its view's
figure, where it had added both, and sets each level against its share::

    IR VDD tile 0.21% + top 1.61% = 1.82% of 3.0% PASS
    IR VDD top share 1.61% of 2.00% (1.6% at full load x 1.25) PASS
    IR VSS tile 0.18% + top 1.46% = 1.63% of 3.0% PASS
    IR VSS top share 1.46% of 2.00% (1.6% at full load x 1.25) PASS

Every one of the 64 banks is taken at full access, the conservative bound.
The cells of each tile draw the power of the tile's own sign-off run, which
is channel 0's tile (2.66 mW). The heaviest tile at full load draws 6.53 mW
of cells in run W3, so the check was run once more with every tile's load
raised to that (``IR_SCALE=1.464``): VDD 2.13%, of which the top 1.89%, and
VSS 1.91%, still within 3% and within the top's 2.0% at 1.25 x full load.
The map is ``doc/images/ir_map.png``, copied from
``build/checks/ir_final/ppe_top_ir.png`` of run I4.

The bench and power figures of ``runs/signoff.csv`` were recorded again at
the final testbench with ``--only bench --record`` and ``--only power
--record`` (tile 29.4 mW, top 248.2 mW). The release runs of C1 ran the
testbench of d8438fe; CI ran the final one at commit 68e2af3 (11 steps
passed in 910 s), but sign-off's gate-level simulation has not run it.
