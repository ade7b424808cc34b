.. ===========================================================================
.. d1_drc_coverage.rst   DRC coverage of the release 1.1 layouts
.. ===========================================================================

==================================================
D1 and D2: DRC coverage of the release 1.1 layouts
==================================================

1 What the drc check samples
============================

On ASAP7, sign-off's drc check does not run the flow's KLayout deck on the
whole die. It cuts the die into a grid of windows of about 10 um and runs
the deck on a draw of them (``signoff help decks``): "A die of over 36
windows of 10 um is checked on 36 of them or a fifth, whichever is more".
Each drawn window is written to ``drc/window<N>.gds`` with every shape
that touches the window grown by 0.6 um, whole, and the nearest tap cell;
a marker counts if it touches its window. ``--seed N`` draws other
windows. The draw is not uniform: it favours windows that hold more signal
wires (the doc string of the draw in sign-off's ASAP7 module), so dense
windows come back in most draws and the union grows more slowly than the
1 - 0.8^k of independent fifths.

The grid is the GDS top cell's outline cut into ceil(width / 10) columns
and ceil(height / 10) lines of equal size:

========  =====================  ================  =======  =====
Level     die, um                window, um        windows  draw
========  =====================  ================  =======  =====
ppe_tile  178.848 x 133.110      9.936 x 9.508     252      51
ppe_top   755.460 x 377.730      9.940 x 9.940     2,888    578
========  =====================  ================  =======  =====

Release run C2 (``c2_clean_release.rst``) checked 51 of the tile's 252
windows (1,321 s) and 578 of the top's 2,888 (4,386 s), each at -j 8, with
the default seed 0. Its report says so only in a note of the drc check
("the deck ran on 51 of the die's 252 windows; --seed draws others"), and
nothing in the repository said so (finding P4). Runs D1 (tile) and D2
(top) ran the drc check again on the same release layouts with further
seeds, until the draws together, the release draw included, cover at
least half of each level's windows.

2 Runs
======

Each run is the drc check alone, in a clone of commit 4f3cd57 (whose
``signoff/``, ``designs/`` and ``constraints/`` are those of 479bf84) with
``build/`` linked to the build folder of run C2::

    signoff run signoff/<level>.toml --only drc --seed N -j 4 --out <own folder>

Two runs went side by side at -j 4 each (8 threads in all), on a machine
shared with other work. Each run read the GDS of the release (the
``inputs`` of its report.json give the same sha256 as those of C2, section
6) and ended with ``SIGNOFF PARTIAL``, as any ``--only`` run does.

**Choice of seeds.** A seed's draw depends only on the layout and the
seed, and a run writes all its window files before the deck starts on the
first one, so a run's draw can be read from its folder a few minutes after
its start. The draws of seeds 1 to 300 were listed beforehand with
sign-off's own draw function on the release run's routing dump (a
throwaway script outside the repository), and the seeds were taken
greedily, each adding the most windows not yet drawn. No two seeds reach
half with the release draw (best pair: 116 of 252 windows of the tile,
1,283 of 2,888 of the top), so each level needs three more runs.
``scripts/drc_windows.py`` then read the window files of every run: each
run drew the windows listed for its seed, in the same order, and the
files of release run C2 are those of seed 0 (51 and 578 windows).

``scripts/drc_windows.py`` names the window of each ``window<N>.gds`` as
the grid square whose grown outline touches the most shapes of the file
(all but the added tap's), and adds up the runs; it stops with exit 1 on
a folder with no window files, a cut not yet ended, or a report.json that
gives another count. It reads outlines only and checks no rule of the
deck. For the tile::

    python3 scripts/drc_windows.py build/ppe_tile/ppe_tile.gds \
        build/signoff/ppe_tile DRC/ppe_tile-seed111 DRC/ppe_tile-seed173 \
        DRC/ppe_tile-seed156 --missing

where ``DRC`` is ``/var/cache/itacare-ppe/drc``, which holds the folders
of the runs and their printed output (``logs/``).

3 D1: ppe_tile
==============

=====  ======  =====  =============  ============================  ======  ====
Seed   Drawn   New    Union          drc result                    Time    Jobs
=====  ======  =====  =============  ============================  ======  ====
0      51      51     51 (20.2%)     PASS, 3 of 3 items (C2)       1321 s  8
111    51      38     89 (35.3%)     PASS, 3 of 3 items            826 s   4
173    51      27     116 (46.0%)    PASS, 3 of 3 items            860 s   4
156    51      17     133 (52.8%)    PASS, 3 of 3 items            1061 s  4
=====  ======  =====  =============  ============================  ======  ====

``scripts/drc_windows.py`` on the four folders (each file's shapes lie
in its window, bar at most 31, those of the added tap)::

    die 178.848 x 133.110 um: 18 columns of 9.9360 um, 14 lines of 9.5079 um, 252 windows
    build/signoff/ppe_tile: 51 windows, 51 new, union 51 of 252 (20.2%)
    DRC/ppe_tile-seed111: 51 windows, 38 new, union 89 of 252 (35.3%)
    DRC/ppe_tile-seed173: 51 windows, 27 new, union 116 of 252 (46.0%)
    DRC/ppe_tile-seed156: 51 windows, 17 new, union 133 of 252 (52.8%)
    covered 133 of 252 windows (52.8%); 119 in no run (47.2%)

Times are the drc check's own; the runs took 13 min 49 s, 14 min 23 s and
17 min 43 s from start to end. Their drc lines::

    seed 111  PASS  drc          3 of 3 items passed, 826 s
                      note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
                      note: the deck ran on 51 of the die's 252 windows; --seed draws others
                      note: 18379 markers lie in 13 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_tile (not signed off): 1 passed; not run: lock, design, ...
    seed 173  PASS  drc          3 of 3 items passed, 860 s
                      note: 19298 markers lie in 14 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_tile (not signed off): 1 passed; not run: lock, design, ...
    seed 156  PASS  drc          3 of 3 items passed, 1061 s
                      note: 19338 markers lie in 14 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_tile (not signed off): 1 passed; not run: lock, design, ...

The items are ``gds/wires`` (0 wires, vias or pins of the database missing
from the GDS), ``gds/cells`` (0 cells differ) and ``deck`` (ran 258
rules). Every marker of every run lies in a rule that stock blocks break
too, which the check counts and does not judge; the stock rules met differ
a little from draw to draw (LIG.SDT.S.8, 4 markers, only in seed 173).

4 D2: ppe_top
=============

=====  ======  =====  =============  ============================  ======  ====
Seed   Drawn   New    Union          drc result                    Time    Jobs
=====  ======  =====  =============  ============================  ======  ====
0      578     578    578 (20.0%)    PASS, 3 of 3 items (C2)       4386 s  8
291    578     391    969 (33.6%)    PASS, 3 of 3 items            7212 s  4
25     578     313    1282 (44.4%)   PASS, 3 of 3 items            7280 s  4
240    578     260    1542 (53.4%)   PASS, 3 of 3 items            7224 s  4
=====  ======  =====  =============  ============================  ======  ====

``scripts/drc_windows.py`` on the first three folders (it read seed 25's
window files before that run had ended)::

    die 755.460 x 377.730 um: 76 columns of 9.9403 um, 38 lines of 9.9403 um, 2888 windows
    build/signoff/ppe_top: 578 windows, 578 new, union 578 of 2888 (20.0%)
    DRC/ppe_top-seed291: 578 windows, 391 new, union 969 of 2888 (33.6%)
    DRC/ppe_top-seed25: 578 windows, 313 new, union 1282 of 2888 (44.4%); the run has not ended
    covered 1282 of 2888 windows (44.4%); 1606 in no run (55.6%)

The window files of seed 240, read by the same script before its run
ended, add 260 windows, so the four draws cover 1,542 of the 2,888 windows
(53.4%). Its run then passed, after 2 h 0 min.

The runs of seeds 291, 25 and 240 took 2 h 0 min, 2 h 1 min and 2 h 0 min
from start to end, on a machine that other work kept busy (a load of about 20 on 15
cores); the cut of the 578 windows alone took about 14 minutes of each.
Their drc lines::

    seed 291  PASS  drc          3 of 3 items passed, 7212 s
                      note: the deck ran on 578 of the die's 2888 windows; --seed draws others
                      note: 553802 markers lie in 16 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_top (not signed off): 1 passed; not run: lock, design, ...

    seed 25   PASS  drc          3 of 3 items passed, 7280 s
                      note: the deck ran on 578 of the die's 2888 windows; --seed draws others
                      note: 563782 markers lie in 17 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_top (not signed off): 1 passed; not run: lock, design, ...

    seed 240  PASS  drc          3 of 3 items passed, 7224 s
                      note: the deck ran on 578 of the die's 2888 windows; --seed draws others
                      note: 559484 markers lie in 17 rules that stock blocks break too, and are not judged
              SIGNOFF PARTIAL ppe_top (not signed off): 1 passed; not run: lock, design, ...

The items are those of the tile's runs; here too every marker lies in a
rule that stock blocks break, as in the release run (554,759 markers in
17 such rules).

5 What stays unchecked
======================

**Tile.** 119 of the 252 windows (47.2%) are in no draw. 105 of them lie
over half or more on the eight SRAM macros (``fakeram_256x128``, black
boxes with no layout, which the check draws as their LEF pins only), and
115 touch one; the macros fill over half of 126 windows of the die. Counted
from the release run's routing dump, the way the draw weighs windows, the
133 drawn windows hold 92.5% of the tile's signal wire shapes (the release
draw alone 40.1%); the median window left out holds 59 of them, the median
drawn one 11,420.

**Top.** 1,346 of the 2,888 windows (46.6%) are in no draw: 857 lie
wholly on a tile, 263 partly and 226 off the tiles. The four draws hold
98.0% of the top's own signal wire shapes (the release draw alone 87.5%).

Of the top's 2,888 windows, 1,632 lie wholly on one of the eight tiles,
496 partly and 760 off them. The tiles' shapes in the top's GDS are the
cell of the tile's GDS, which run D1 samples on the tile's own grid (the
two grids do not line up). The top's draw weighs windows by the top's own
signal wires, which the tiles' windows lack, so most windows left out lie
on the tiles.

No draw of a seed is a proof for the windows it leaves out: a marker there
would not be seen by these runs.

6 The layouts judged
====================

The runs judged the GDS files of release 1.1 (run C2, commit 479bf84),
which the drc check reads as ``files.gds`` of each configuration:

=============================  ================================================================
File                           sha256
=============================  ================================================================
build/ppe_tile/ppe_tile.gds    564f97147dfcbf67e1469e34a50e553a7dbb204972bc0c816a8c16f63ca03b13
build/ppe_top/ppe_top.gds      dfd4c2264e59e5dbce792db3e03b4e1f81754ef76ca075d548232b7f1e5c999b
=============================  ================================================================

The top's GDS holds the tile's layout, placed eight times. The draws are
fixed by the layout and the seed. The GDS files of release 1.2 (run C3)
have other sha256 sums, but compared record by record they differ only in
the dates of the library and cell headers, and their DEF, netlist and SPEF
are byte-identical to those of run C2, so these draws cover release 1.2 as
well.
