.. ===========================================================================
.. c5_metal_only_release.rst   Release 1.4, a metal-only change of both levels
.. ===========================================================================

===================================================
C5: release 1.4, a metal-only change of both levels
===================================================

1 The change
============

In the finalize unit the slot registers (``slot_i``, ``slot_q`` and
``slot_power``) load the banks' read data whenever ``slot_load =
arrival[2] | slot_odd`` is set. A core reset holds their clock gate open
while those two flags still hold their power-up values, so in the first
reset cycle the registers could take a word that no read requested. The
power simulation of release 1.1 saw it as X on channel 7's tile (record
``runs/w4_two_channel_window.rst``, section 5). Release 1.4 gates the load
with the reset, ``slot_load = (arrival[2] | slot_odd) & ~rst``, and REVISION
reads 0x0104 (review finding F3).

The RTL change comes as ``eco/rtl.patch``, with the testbench's new
REVISION value and a tile testbench, ``tests/slot_reset``. The testbench
starts the tile from a random state drawn by the simulator, makes sure a
slot load is pending and that the slot registers differ from the word that
a load would take, holds the core reset for eight cycles and compares the
slot registers with their start values until 32 cycles after the reset.
``make check-slot-reset`` runs five seeds on the patched RTL, and its
self-test runs them on the unpatched RTL, where every seed fails on the
first reset edge::

    ERROR: build/eco/tests/slot_reset/slot_reset_tb.sv:196: cycle 1 (rst 1): slot_i is 0c83cd, expected 0b3a7d

2 Slack before the patch
========================

The patch names the two registers' outputs, and the ECO report gives the
worst paths through them at the start, on sign-off's own extraction of
release 1.3's tile. The load paths had far more slack than the tile's worst
path, so two gates and the route to the reset synchronizer's output fit:

=======================================  ==============  ==============
Worst path through, ps                   setup SS        hold FF
                                         start, patched  start, patched
=======================================  ==============  ==============
``u_finalize.arrival[2]$_DFF_P_/QN``     +239.3, +145.1  +51.5, +29.4
``u_finalize.slot_odd$_DFF_P_/QN``       +269.9, +198.5  +31.6, +24.0
``spare_01_nand2_0/Y`` (new)             --, +97.8       --, +97.2
``spare_01_nand2_1/Y`` (new)             --, +154.0      --, +83.8
whole tile                               +33.8, +26.3    +9.0, +9.0
=======================================  ==============  ==============

The start figures are on sign-off's parasitics and the patched ones on the
layout flow's extraction, which reads the whole tile 7.5 ps lower at the
start already (+26.3 ps). The two gates and the route cost the load paths
about 70 to 95 ps of their margin, and the worst path through the new cells
keeps 97.8 ps.

3 The patches
=============

Each patch edits its level's routed database, rebuilt from release 1.3's
commit, at named points (``eco/ppe_tile.tcl``, ``eco/ppe_top.tcl``).
Synthesis spread ``slot_load`` over the loads of both registers' inverted
outputs (QN), so the tile's patch replaces each register's output, at every
load but its scan input, by ``QN | rst``: a spare inverter turns QN back to
Q and a spare NAND2 combines it with the reset synchronizer's QN, so that
the loads see ``arrival[2] & ~rst`` and ``slot_odd & ~rst``. All four cells
come from spare group 01, beside the registers. The scan inputs stay on QN,
so shift is not gated. The top's patch moves the A input of REVISION's read
terms 0 and 1 to their TIELO cells and that of term 2 to its TIEHI, giving
0x0104. The ECO reports of run C5 give the following.

=====================  ========================================  ==================================
Figure                 ppe_tile                                  ppe_top
=====================  ========================================  ==================================
cells rewired          22: ``spare_01_inv_0``, ``_inv_1``,       3: the read terms of bits 0, 1, 2
                       ``_nand2_0``, ``_nand2_1``, 17 loads
                       of the two outputs, ``rebuffer874``
cells added, removed,  0, 0, 0, 0                                0, 0, 0, 0
moved, resized
fill removed           0                                         0
nets rerouted          8, all of the patch: ``_05514_``,         6, all of the patch: three old and
                       ``_06804_`` (the two QN nets),            three new tie nets
                       ``_06721_`` (reset), ``spare_01_low``,
                       two inverter and two NAND2 outputs
layers touched         M1 to M6                                  M1 to M3
setup SS, start        +33.8 ps (sign-off parasitics)            +23.1 ps (sign-off parasitics)
setup SS, patched      +26.3 ps (flow extraction, +26.3 at       +23.5 ps (flow extraction, +23.5
                       the start)                                at the start)
hold FF, start and     +9.0, +9.0 ps                             +14.2, +14.1 ps
patched
=====================  ========================================  ==================================

The layout flow's setup at the top is its own reading of the port budgets,
lower than sign-off's (record ``runs/q1_final_report.rst``). The router
moved no net that the patches did not touch, and no cell of the base
layers moved, so the refill left nothing to fill.

Before the top's run, ``make tile-views-compare`` read every value of the
patched tile's six timing views against those of release 1.3's rebuild.
About two thirds of the values changed, none by more than 0.03 ps::

    ppe_tile_ss.lib             37440    25757     +0.03  scan_in[3] core_clk hold_rising 1 rise_constraint
    ppe_tile_tt.lib             40649    23683     +0.02  scan_out[2] core_clk rising_edge 1 cell_rise
    ppe_tile_ff.lib             41198    19285     +0.02  scan_in[3] core_clk hold_rising 1 rise_constraint
    VIEWS PASS (tolerance 1 ps)

4 Sign-off
==========

Run C5 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 38955b5, with ``build/`` linked to an empty folder and the
locked limits beside the clone. It built both levels from ``rtl/``, which
holds release 1.3's RTL, and got the hashes of ``release/1.3.tsv``. It
patched them, synthesized the patched RTL as the equivalence reference,
recorded each level's main figures and ran each level's metal-only
configuration as a release. ``make release-start`` rebuilt commit ccc4be5
in a worktree for the frozen check's start and matched all eight hashes
before each level's run. The patched tile's views were compared with
release 1.3's before the top's run, and the top's run read them and the
patched tile's GDS. Both levels are signed off::

    PASS 8 files equal release/1.3.tsv
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ppe_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       5 of 5 items passed, 229 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ppe_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check found no change in the tile's base layers, pins, pin order,
outline and clock tree, nor in the top's, and counted no cell added,
removed, resized or moved. It counted 8 nets rerouted in the tile and 6 in
the top, the same nets as the ECO reports. The equivalence check proved
each patched netlist equal to the synthesized patched RTL, and its rtl
check compared it with the patched RTL itself. The tile's release took 28
minutes and the top's 76, of which the drc check took 4,538 s.

The worst slacks of the release runs are in ps, against release 1.3's run
C4. The top's shift mode runs at WC, TC and BC, listed here under SS and FF.

=============  ===========  ==========  ==========  ==========  ==========
Level          Run          func SS     func FF     shift SS    shift FF
=============  ===========  ==========  ==========  ==========  ==========
ppe_tile       C4           +34.7       +237.7      +812.9      +900.2
               C5           +34.7       +237.8      +812.9      +900.2
               C4 hold      +27.5       +9.0        +27.5       +9.0
               C5 hold      +27.5       +9.0        +27.5       +9.0
ppe_top        C4           +40.7       +176.3      +420.9      +695.3
               C5           +40.7       +176.3      +420.9      +695.3
               C4 hold      +41.1       +14.2       +41.1       +14.2
               C5 hold      +41.1       +14.2       +41.1       +14.2
=============  ===========  ==========  ==========  ==========  ==========

The worst setup at SS and the worst hold of both levels are those of C4 to
0.01 ps, because their paths lie away from the patched nets. Only the
tile's func setup at FF and TT rose, by 0.15 and 0.42 ps (+182.3 to
+182.7 ps at TT), and the tile's clock skew stayed at 37.8 ps. The main figures of the two release
runs are as follows.

=============================  ==================  ==================
Figure                         ppe_tile            ppe_top
=============================  ==================  ==================
IR drop (sign-off's load)      0.29%               1.57%
power at TT (sign-off)         28.5 mW             247.8 mW
cells of the patched RTL       36,330              7,404
cells placed and routed        40,887              20,203
die area                       23,806 um2          285,360 um2
wire length                    270,294 um          466,858 um
timed endpoints                30,174              16,084
lines, branches covered        98.5%, 98.0%        98.9%, 98.5%
mutants caught, all, control   90%, 75%            86.7%, 90%
DRC, LVS                       pass                pass
=============================  ==================  ==================

The patched RTL synthesizes to 229 fewer tile cells than release 1.3's RTL
(36,559); that netlist is only the equivalence check's reference. The
tile's control draw caught 15 of 20 mutants (16 in C4). Its new survivor is
``~rst`` stuck at 1 in ``slot_load``, which gives back release 1.3's
behaviour: no port shows the slot registers before the first read after a
reset, so the bench cannot see it, and ``check-slot-reset`` fails on exactly
that RTL (record ``runs/m1_mutant_survivors.rst``). DRC ran on the release
draw only, 51 of the tile's 252 windows and 578 of the top's 2,888, without
a violation.

5 Checks
========

The same ``make signoff`` ran the power check beside the sign-off runs and
then the hand-off views and the other checks, all on the patched layouts.
The views check found no fault in either level's six Liberty views and the
other files. ``make signoff`` ended with exit 0 after 2 h 59 min.

==============================  ==============================================
Check                           Result
==============================  ==============================================
four-state simulation           pass, with gates open and closed; 3,000
                                core_clk cycles, no unknown control output
clock-gated flops               99.75% tile, 99.40% with the top
SLVT cells                      9.68% tile, 9.41% with the top
scan shift, routed netlists     18 of 18 chains; core_clk chains 7,220
                                flops each, longest 0.00% over the mean
spare groups                    35 and 19 groups, 0.94% and 1.03% of the
                                logic cells; the four spares in use are
                                named by the patch report, and the finalize
                                slot registers' nearest free spare is
                                0.29 um away
REVISION, routed top            0x0104 read; each of 16 bits moved to its
                                other tie reads flipped, alone
slot registers through reset    five seeds pass on the patched RTL
flat timing, SS and FF          func setup +34.7 ps, hold +9.0 ps; shift
                                setup +339.3 ps, hold +9.0 ps
power, three configurations     idle 7.4% to 7.5%, two channels 30.2% to
                                30.7% of each configuration's full load; no
                                net at X in the fifteen windows
IR at 1.25 x full load          VDD 2.37%, VSS 2.19% of 3%; tile 0.66% and
                                0.64% of 1.0%, top 1.71% and 1.55% of 2.0%
==============================  ==============================================

The largest full load is again the mixed configuration's, 34.967 mW of
standard cells and 78.937 mW of banks (estimate), 0.005 mW more than on
release 1.3 (runs W6 and C4)::

    FIGURE idle_power_share_pct 7.5
    FIGURE two_channel_power_share_pct 30.7
    IR VDD tile 0.66% + top 1.71% = 2.37% of 3.0% PASS
    IR VSS tile 0.64% + top 1.55% = 2.19% of 3.0% PASS
    FLAT func SS setup_slack_ps +34.7 PASS
    FLAT func FF hold_slack_ps +9.0 PASS
    FLAT shift SS setup_slack_ps +339.3 PASS
    FLAT shift FF hold_slack_ps +9.0 PASS

Channel 7's tile had shown X through the first reset cycle in the power runs
of release 1.1, before the banks started from seeded data (record
``runs/w5_channel_rates.rst``). No net was at X in any window of C5 either.
The routed databases of C5 are recorded in ``release/1.4.tsv``; the
working build's ECO stage gave the same eight hashes.

6 DRC of the patched windows
============================

The release draw of the drc check covers a fifth of each die, favouring
windows with more signal wires, and need not hold the wires that a patch
rerouted. ``scripts/drc_windows.py --patched`` finds the windows that the
rerouted nets of an ECO report pass through in the patched DEF. The top's
six nets lie in one window (27,19), which the release draw checked. The
tile's eight nets, the reset net among them, pass through ten windows, of
which the release draw held three::

    patched: 8 rerouted nets pass through 10 windows, 3 of them in some run: 9,3 9,4 10,3 10,4 11,3 12,3 13,3 14,2 14,3 15,2
    PATCHED FAIL, in no run: 9,4 10,3 10,4 11,3 13,3 14,2 15,2

Run D3 ran the tile's drc check alone on the C5 layout with further seeds,
chosen from the windows that each seed's draw cut (seeds 1, 3 and 7 of
the eight drawn), in C5's clone and build folder::

    signoff run signoff/ppe_tile.eco.toml -D final=build/ppe_tile/eco/14_eco \
        -D synth=build/ppe_tile/eco/synth/ppe_tile.v -D design=build/eco/designs/ppe_tile.json \
        --only drc --seed N -j 4 --out build/signoff/drc-tile-seedN

Each passed (``PASS  drc  3 of 3 items passed``), and together with the
release draw they hold every patched window and 116 of the tile's 252
windows (46.0%)::

    patched: 8 rerouted nets pass through 10 windows, 10 of them in some run: 9,3 9,4 10,3 10,4 11,3 12,3 13,3 14,2 14,3 15,2
    PATCHED PASS

7 Not run and weaknesses
========================

- DRC covers 116 of the tile's 252 windows (release draw and run D3) and
  578 of the top's 2,888, every window of the patched wires among them.
- The ECO stage moved, added and resized no cell, so its legalization and
  refill were not exercised.
- The slot reset case runs on the RTL only. It sets the reset synchronizer
  to its asserted state at time zero, so a random synchronizer state is
  not covered, and its random start uses a simulator option that the
  simulator's log calls a trial.
- The tile's control mutant draw caught 15 of 20 against the bar of 14; the
  new survivor is covered by ``check-slot-reset`` only.
- The ECO reports give the patched slack on the layout flow's extraction;
  sign-off's extraction of the patched levels is the release runs' and
  gives the figures of section 4.
