.. ===========================================================================
.. x1_eco_trials.rst   Trials of the ECO stage and the metal-only check
.. ===========================================================================

======================================
Runs X1 to X7: trials of the ECO stage
======================================

1 Purpose
=========

The ECO stage (``flow/eco.tcl``) patches a routed level at named points, and
each level's metal-only configuration (``signoff/LEVEL.eco.toml``) checks the
result against the release's rebuilt database. These runs tried both on
scratch patches that were never merged. X1 to X5 ran on the release 1.2
databases and on the release 1.3 tile before the clean run C4 (the tile's
DEF of that build has the same SHA-256 as C4's, ``e4d0265b...``). X6 and X7
ran on the start that ``make release-start RELEASE=1.3`` rebuilt from
commit ccc4be5 and checked against ``release/1.3.tsv``.

2 Results
=========

Each trial's ECO stage took 12 to 15 s and its final extraction 15 to 19 s.
Each frozen run took 2 to 2.5 minutes. Setup is given at SS and hold at FF,
first on sign-off's parasitics of the start and then on the flow's
extraction of the patched level. The flow's extraction of each start gave
the same worst slack as after its patch, so no patch moved the worst path.

===  ======================================  =====  ====  ======  ===========  ===========  =============================
Run  Patch                                   Cells  Nets  Layers  Setup, ps    Hold, ps     Frozen check
===  ======================================  =====  ====  ======  ===========  ===========  =============================
X1   1.2 tile: a constant flop input moved   1      2     M1-M4   32.8 / 26.9  9.9 / 9.6    PASS 5 of 5
     to the neighbouring tie of its value
X2   1.2 tile: buffer inserted on the odd    2      2     M1-M3   32.8 / 26.9  9.9 / 9.6    FAIL: base_layers, 5 changes,
     slot register's output                                                                 cells_added 1
X3   1.3 tile: spare inverter nearest the    1      3     M1-M4   33.8 / 26.3  9.0 / 9.0    PASS 5 of 5
     odd slot register rewired
X4   1.3 tile: ``slot_load & ~rst`` through  22     8     M1-M6   33.8 / 26.3  9.0 / 9.0    PASS 5 of 5, goals 5 of 5
     spare_01's inverters and NAND2s
X5   1.2 top: a reset stage's SETN moved     1      2     M1-M4   flow -5.8    12.9 / 13.9  PASS (base layers)
     to the neighbouring TIEHI
===  ======================================  =====  ====  ======  ===========  ===========  =============================

X2's failure names the new cell: ``eco_slot_odd_buffer7078 (BUFx2_ASAP7_75t_R
new at 98.928 41.04 R0)``. The top's -5.8 ps in X5 is the flow's own reading
at ``scan_out[0]``, equal to that of the release's final report; sign-off
passes that path with its port budgets (record ``runs/q1_final_report.rst``).

X4 is the change planned for release 1.4, made on scratch. Each of the two
registers that form ``slot_load`` (``arrival[2]`` and ``slot_odd``) has every
load but its scan input moved to ``QN | rst``, from a spare inverter and a
spare NAND2 of the group beside the registers. Sign-off's equivalence check
proved the patched netlist equal to the resynthesized patched RTL (6,931
registers, 57 s) and failed it against the unpatched RTL ("64 of 6931
registers' next states differ: u_finalize.slot_i[0] ..."). Slack and
structure passed on it (setup +34.7 ps, hold +9.0 ps). The reset net runs
about 33 um to the spares.

3 Release start
===============

``make release-start`` builds the release's commit in a worktree of its own
and compares the routed databases with the release's manifest. The rebuild
of release 1.2 matched ``release/1.2.tsv`` on all eight files (the ``.odb``,
``.def``, ``.v`` and ``.spef`` of both levels), with detailed routing at 4
threads instead of the release's 8. A copy with one DEF edited failed with
``FAULT ppe_tile/13_final.def: 45181529 bytes ... where the manifest has
45181517``, and a manifest with a malformed row failed with "line 14 is not
a row".

The same check on release 1.3 started ``make release-start RELEASE=1.3``:
commit ccc4be5 was built afresh in a worktree, and its routed databases
matched all eight hashes of ``release/1.3.tsv`` (``PASS 8 files equal
release/1.3.tsv``). X6 and X7 then ran on a throwaway branch, deleted
afterwards, against that start.

X6 rewired the spare inverter nearest the odd slot register
(``spare_01_inv_0``) from its tie net to the register's output and its output
to a new net. The stage changed one cell's connections and rerouted three
nets on M1 to M4, with setup and hold unchanged (33.8 and 9.0 ps on
sign-off's parasitics). The metal-only configuration's frozen check passed::

    PASS  frozen       5 of 5 items passed, 155 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes

X7 made the same edit and moved one cell of the group (``spare_01_tie``)
onto the filler beside it. The frozen check failed on the base layers and
the goal of no moved cell::

    FAIL  frozen       4 of 5 items passed, 172 s
            fail base_layers: 3 changes: FILLER_147_1847 (FILLERxp5_ASAP7_75t_R gone from 100.278 40.23 MX),
                 spare_01_tie (TIELOx1_ASAP7_75t_R gone from 100.116 40.23 MX), spare_01_tie (TIELOx1_ASAP7_75t_R
                 new at 100.17 40.23 MX)
            fail cells_moved: 1 (at most 0)

Both runs took ``--only frozen,goals``, so the goal on the die area, which
the placement check measures, had no figure in them. The stage took 8
minutes for each, most of it sign-off's extraction of the start, and the
refill of X7 left the site that the moved cell vacated empty.

4 Not run
=========

No whole sign-off of a patched level was run, nor a top patch on top of a
patched tile (checked with ``make -n`` only). The router's DRT-1231 retry of
the stage never triggered, and no patch used timing repair.
