.. ===========================================================================
.. x8_eco_trial.rst   ECO trial of a moved and a resized cell
.. ===========================================================================

====================================================================
Run X8: a cell moved and a cell resized by ECO on release 2.0's tile
====================================================================

1 Purpose
=========

A cell that an ECO patch moves, resizes or removes leaves its vacated sites
to the ECO stage, which refills them with the final stage's decap and filler
cells. The drc windows of a change include every window that holds a cell
the patch added, moved, resized or removed, at its old and its new place,
and every fill cell that the stage removed or placed (Itacare-PPE design
review, finding N4). The same
trial on release 1.3's tile could not show a window that only this cell
rule adds, because a rerouted net crossed every window of its changed and
refilled cells. X8 repeats the trial on release 2.0's routed tile with a
moved cell whose old window no rerouted net crosses. The patch was a scratch
patch and was never merged.

2 Patch and start
=================

The start is release 2.0's routed tile (``build/ppe_tile/13_final.odb``),
whose DEF is also the frozen start of the metal-only configuration
(``build/release/start/ppe_tile/final.def``). Sign-off's parasitics of the
start came from a run of their own, which make ran first::

    PASS  parasitics   3 of 3 items passed, 427 s

The patch was kept outside the repository and given to make on its command
line::

    eco_watch _51313_ Y
    eco_watch hold7303 Y
    eco_move _51313_ 121.23 33.48
    eco_resize hold7303 BUFx3_ASAP7_75t_R

The AO21 gate ``_51313_`` (AO21x1_ASAP7_75t_SL) moved 52 sites east in its
row, from window (11,3) into window (12,3), onto decap fill. The 13 other
pins on its four nets all lie in window (12,3), at least 0.3 um east of the
column edge at x = 119.232 um, so the new wires of these nets need not enter
window (11,3). The hold buffer ``hold7303`` went from BUFx2 to BUFx3 in
place in window (12,4), one site wider, over the decap to its east. The
commands were::

    make THREADS=2 ppe_tile_ECO=TRIAL/tile_move_resize.tcl eco-tile gds-tile
    signoff run signoff/ppe_tile.eco.toml -D final=build/ppe_tile/eco/14_eco \
        -D design=build/designs/ppe_tile.json --only lvs,frozen -j 1 --out TRIAL/lvs_frozen
    signoff run signoff/ppe_tile.eco.toml -D final=build/ppe_tile/eco/14_eco \
        -D design=build/designs/ppe_tile.json --only drc [--seed 1] -j 2 \
        --out TRIAL/drc_seed0 (drc_seed1)

``TRIAL`` is the trial's folder outside the repository, and the sign-off
runs started without ``LIBS`` and ``MACRO_LIBS`` in the environment, as
make's own calls do. ``make -n`` showed before the make call that no routed
stage of the tile would be rebuilt. After the parasitics run, the ECO stage,
the final stage and the GDS took about a minute together.

3 Results
=========

The legalizer kept both cells where the patch put them (displacement
0.0 um), and every other cell was locked. The fill within 1 um of the two
cells (setting ``eco_fill_window``) was taken out, and one filler call
before the route filled every gap again::

    [INFO DPL-0001] Placed 67 filler instances.

The ECO report lists the two cells with their old and new outlines::

    cells changed    2
      _51313_    moved    AO21x1_ASAP7_75t_SL  at 121.2300 33.4800 121.5540 33.7500  from 118.4220 33.4800 118.7460 33.7500
      hold7303   resized  BUFx3_ASAP7_75t_R    at 122.1480 40.2300 122.4720 40.5000  from BUFx2_ASAP7_75t_R 122.1480 40.2300 122.4180 40.5000
    fill removed     61
    fill placed      67
    nets rerouted    6 (6 of the patch, 0 moved by the router)
    layers touched   M1 M2 M3 M4

The vacated sites of ``_51313_`` (118.422 to 118.746 um in row 122) hold
the new fillers ``ECO_FILL_122_2183``, ``ECO_FILL_122_2185`` and
``ECO_FILL_122_2187`` (FILLER_ASAP7_75t_R). The six rerouted nets are the
four of ``_51313_`` (``_20401_``, ``_20416_``, ``_20417_``, ``_20421_``)
and the two of ``hold7303`` (``net5580``, ``net5581``). The router left no
violation.

The following table compares the start with the patched tile. Cell counts
and fill area are taken from the two DEFs, with the 3,484 tap cells and the
banks left out of the logic cells. The watched pins give the worst setup at
SS and hold at FF of the paths through them, on sign-off's parasitics for
the start and on the flow's extraction for the patched tile.

================================  ===============  ===============
Figure                            Start (2.0)      Patched
================================  ===============  ===============
logic cells                       43,166           43,166
fill cells                        49,981           49,987
fill area, um2                    4,444.2          4,444.2
setup, flow extraction, ps        26.2             26.2
hold, flow extraction, ps         16.3             16.3
``_51313_/Y`` setup / hold, ps    53.9 / 141.6     48.4 / 141.7
``hold7303/Y`` setup / hold, ps   741.8 / 35.1     740.9 / 35.4
================================  ===============  ===============

On sign-off's parasitics the start has 33.3 ps of setup slack and 15.5 ps
of hold slack.

Sign-off's lvs passed on the patched GDS, and the frozen check failed on
the base layers with the moved cell among the changes::

    FAIL  frozen       4 of 5 items passed, 171 s
            fail base_layers: 18 changes: FILLER_122_2235 (DECAPx10_ASAP7_75t_R gone from 121.23 33.48 R0), FILLER_122_2257 (DECAPx10_ASAP7_75t_R gone from 122.418 33.48 R0), FILLER_147_2257 (DECAPx6_ASAP7_75t_R gone from 122.418 40.23 MX), FILLER_147_2271 (DECAPx2_ASAP7_75t_R gone from 123.174 40.23 MX), _51313_ (AO21x1_ASAP7_75t_SL gone from 118.422 33.48 R0) and 13 more
    PASS  lvs          7 of 7 items passed, 178 s

Its figures were cells_moved 1, cells_resized 1, cells_added 0,
cells_removed 0 and nets_rerouted 5. Pins, pin order, outline and clock tree
passed with 0 changes. Most of the 61 fill cells removed came back with the
same master in the same place, so the check counts 16 fill changes besides
the two cells.

4 Pictures
==========

The pictures show the area from (117.8, 32.4) to (123.8, 41.0) um before
and after the patch, with the layers hidden so that cell outlines and names
can be read. The two changed cells are drawn in green and the fill that the
stage placed in yellow. The column edge of the drc windows at
x = 119.232 um lies 1.4 um right of the picture's left side, and the moved
cell sits in row 122, the fifth from the bottom.

- ``doc/images/x8_before.png``: the start, with ``_51313_`` left of the
  column edge and ``hold7303`` as BUFx2 near the top.
- ``doc/images/x8_after.png``: the patched tile, with ``_51313_`` 2.8 um
  east, its old sites filled, the rows within 1 um of both cells refilled,
  and ``hold7303`` one site wider.

5 DRC windows of the change
===========================

The windows of the change are those of the six rerouted nets, (12,3) and
(12,4), and those of the changed and refilled cells, (11,3), (12,3) and
(12,4). Window (11,3) holds only the old place of ``_51313_`` and the three
fillers of its vacated sites, and no rerouted net passes through it, so it
comes from the cell rule alone. Without that rule the change would have had
two windows. The default draw (seed 0) holds none of the three, and the
window check fails::

    patched: 6 rerouted nets pass through 2 windows, 0 of them in some run: 12,3 12,4
    patched: 2 changed cells and 128 fill cells lie in 3 windows, 0 of them in some run: 11,3 (fill placed, moved) 12,3 (fill placed, fill removed, moved) 12,4 (fill placed, fill removed, resized)
    patched: 3 windows in all, 0 of them in some run
    PATCHED FAIL, in no run: 11,3 (fill placed, moved) 12,3 (fill placed, fill removed, moved) 12,4 (fill placed, fill removed, resized)

The draw of seed 1 holds all three, and with both runs ended the check
passes::

    covered 79 of 252 windows (31.3%); 173 in no run (68.7%)
    patched: 6 rerouted nets pass through 2 windows, 2 of them in some run: 12,3 12,4
    patched: 2 changed cells and 128 fill cells lie in 3 windows, 3 of them in some run: 11,3 (fill placed, moved) 12,3 (fill placed, fill removed, moved) 12,4 (fill placed, fill removed, resized)
    patched: 3 windows in all, 3 of them in some run
    PATCHED PASS

Both draws passed sign-off's drc check on the patched GDS at ``-j 2``, and
together they hold 79 of the tile's 252 windows::

    seed 0  PASS  drc          3 of 3 items passed, 1725 s
    seed 1  PASS  drc          3 of 3 items passed, 1789 s

Note that a seed does not draw the same windows on every layout. On
release 1.3's tile the draw of seed 0 held (12,3) and (12,4), and on
release 2.0's it holds neither, so the cover of a patch can only be judged
on the runs of its own GDS.

6 Not run and weaknesses
========================

- The moved cell went 52 sites (2.8 um), not a few. It was chosen among
  cells within 3 um of a column edge whose nets have every other pin across
  that edge, and only in windows that the seed 0 and seed 1 draws on release
  1.3's tile had held, before it was seen that the draws follow the layout.
  Without that limit a tie cell (TIELOx1
  ``u_ingest.stage2_bb\[1\]\[1\]$_DFF_P__3216``) could have moved 8
  sites from window (10,4) into (11,4).
- lvs and frozen ran at ``-j 1`` beside the seed 0 drc run.
- The frozen check counts 5 rerouted nets where the ECO report lists 6. The
  difference was not traced.
- Only drc, lvs and frozen ran on the patched tile. Timing, routing,
  placement, antennas and equivalence were not checked by sign-off, the
  patched tile's timing views were not compared with the release's, and the
  top was not patched.
- Timing of the patched tile rests on the flow's extraction, not on
  sign-off's.
