.. ===========================================================================
.. c6_full_mask_release.rst   Release 2.0 of both levels
.. ===========================================================================

=========================================
C6: release 2.0, a full-mask revision
=========================================

1 Changes since run C5
======================

Release 1.4 (run C5) was a metal patch on release 1.3's base layers.
Release 2.0 rebuilds both levels from RTL that carries release 1.4's
change, so that the next metal-only change starts from a base whose spares
are all free. The changes are as follows.

- ``tile_finalize`` holds the slot load off in reset
  (``slot_load = (arrival[2] | slot_odd) & ~rst``), and ``eco/`` holds no
  patch. The slot reset case is a permanent test in CI and in ``make
  checks``. Its random start includes the core reset synchronizer, its
  eight seeds cover the synchronizer's start latencies 0 to 3, and a fault
  of the tile's sign-off configuration removes ``& ~rst`` (review findings
  N2 and N3).
- REVISION reads 0x0200. The release being made stands in
  ``release/number``, the testbench takes its expected value from
  ``+revision``, which make adds to every bench run, and
  ``check-revision-source`` fails when the RTL's constant differs from the
  number (findings N1 and N5). The top's configuration carries two faults
  with release 1.4's value, one for the bench and one for the source check.
- Each spare flop takes its clock from the gated leaf of the register
  nearest to it, judged from the registers' places, where release 1.3 took
  the leaf of the nearest clock gate, up to 126.9 um from the flop. Every
  spare flop of the tile now lies within 5.9 um of a register of its leaf;
  in the top 9 of 19 lie more than 20 um from one (section 6).
- Hold repair keeps 22 ps at the fast corner in both levels (section 3).
- ``make checks`` gained ``check-equivalence`` (the equivalence checker on
  both final netlists) and ``check-spare-skew``, and the power figures give
  each level's split into clock tree, registers and combinational logic and
  its leakage by threshold class.
- The ECO stage refills the sites of moved, resized and removed cells and
  reports every changed cell and fill cell, whose drc windows
  ``drc_windows.py --patched`` adds (finding N4, trial X8).

The outlines, floorplans, pins, power grids and spare plans are those of
release 1.3.

2 Clean run
===========

Run C6 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 7073ff0, with ``build/`` linked to an empty folder and the
locked limits beside the clone. It synthesized and laid out both levels,
recorded each level's main figures, ran each level's release with the power
check beside them, wrote the hand-off views and started the project's
checks. The layouts were identical to those of the working build in which
runs H3 and H5 had been made (the same SHA-256 for both levels' final
databases and DEFs). Each level's release ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    PASS  record       57 of 57 items passed, 0 s
    SIGNOFF PASS ppe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4826 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 192 s
    PASS  record       57 of 57 items passed, 0 s
    SIGNOFF PASS ppe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The views check found 0 faults at both levels (six Liberty views a level,
13 files in each manifest). ``make signoff`` then stopped with exit 2 after
2 h 52 min, because ``check-spares`` failed on the top: the layout's repair
had upsized five of the top's 19 spare flops, those of groups 01, 05, 06
and 09 to SDFHx2 and that of group 15 to SDFHx3, where the settings name
SDFHx1 (section 6). The four-state, gating and scan checks had passed by
then, and make stopped the checks not yet started. These were run on the
same build with ``make -j 2 -k check-revision check-ir check-flat-timing
check-slot-reset check-equivalence check-spare-skew`` (run C6, second
part), which ended with exit 0 after 33 min.

The main figures of the two levels are listed below against release 1.3,
whose base layers release 1.4 kept.

============================  =====================  =====================
Figure                        C4 (release 1.3)       C6 (release 2.0)
============================  =====================  =====================
tile cells synthesized        36,559                 36,330
tile cells placed and routed  40,887                 43,166
top cells synthesized         7,405                  7,415
top cells placed and routed   20,203                 20,271
tile setup SS, hold FF        +34.7, +9.0 ps         +35.1, +11.2 ps
top setup SS, hold FF         +40.7, +14.2 ps        +54.0, +15.3 ps
top shift setup at WC         +420.9 ps              +275.0 ps
tile shift setup at SS        +812.9 ps              +794.3 ps
tile clock skew (sign-off)    37.8 ps                43.8 ps
flops behind clock gates      99.75% tile, 99.40%    99.75% tile, 99.40%
SLVT cells                    9.68% tile, 9.41%      8.29% tile, 8.51%
mutants, tile and top         90%/80%, 86.7%/90%     90%/75%, 86.7%/90%
============================  =====================  =====================


3 Closure
=========

The first layout of the release 2.0 RTL met timing at both levels, but
with less hold margin than release 1.3. Sign-off's slack (``--only slack``
on the working build, each run a whole layout) was as follows.

=====  ========  ===================  ==============  ==============
Run    Level     Hold repair margin   Setup at SS     Hold at FF
=====  ========  ===================  ==============  ==============
C5     ppe_tile  10 ps                +34.7 ps        +9.0 ps
H1     ppe_tile  10 ps                +43.4 ps        +3.7 ps
H2     ppe_tile  16 ps                +35.2 ps        +5.9 ps
H3     ppe_tile  22 ps                +35.1 ps        +11.2 ps
C5     ppe_top   18 ps                +40.7 ps        +14.2 ps
H4     ppe_top   18 ps                +38.0 ps        +11.1 ps
H5     ppe_top   22 ps                +54.0 ps        +15.3 ps
=====  ========  ===================  ==============  ==============

The tile's worst hold paths in H1 and H2 start at input ports (``scan_in[3]``,
``scan_in[4]``, ``res_ready``) and end at the first flop behind the input
buffer. Global routing's estimate gave them their margin, and detailed
routing took up to 10.4 ps of it: in H2, ``scan_in[4]`` to the scan input of
``u_control.input_data[2]`` had 16.0 ps after global route and 5.6 ps after
routing. The estimate put 15.9 fF on the input buffer's net where the
routed net has 13.5 fF, so the hold buffer behind it switches 7 ps faster
than repair had assumed. Repair now keeps 22 ps, which leaves about 10 ps
after routing, at the cost of 1,478 more hold buffers than a margin of
16 ps.

In H4 the top's hold ended at +11.1 ps between output FIFO entries, and its
setup at +38.0 ps on ``fft_data[49]`` to the enable of the capture clock
gate, through five hold buffers that the repair had placed on that input.
With 22 ps the repair buffered the FIFO paths further, the input path no
longer sets the setup, and the top ends at +54.0 and +15.3 ps.

4 Worst paths
=============

The worst path of each level at SS in each mode and at FF in func are
traced below from sign-off's timing reports of run C6. The worst hold path
of shift at FF is the same as func's at both levels.

==========  =====  ===========================================  ===========================================  =========
Level       Check  Start                                        End                                          Slack
==========  =====  ===========================================  ===========================================  =========
tile        func   ``u_finalize.u_cordic.stage_x[0][3]``         ``u_finalize.u_cordic.stage_z[1][15]``        +35.1 ps
            setup
tile        shift  ``u_regs.transfer[18]`` (ring_clk)           ``u_regs.seed[6]`` (core_clk)                +794.3 ps
            setup
tile        hold   port ``scan_in[4]``                          ``u_control.input_data[2]``, scan input      +11.2 ps
top         func   ``u_regs.u_responses_request_sync``           ``u_regs.responses_hold[11]``                +54.0 ps
            setup  ``.data_out``
top         shift  port ``core_rst_n``                          ``u_tile_3/core_rst_n``                      +275.0 ps
            setup
top         hold   ``u_output_fifo.g_entry[24].entry[36]``      ``u_output_fifo.g_entry[26].entry[36]``      +15.3 ps
==========  =====  ===========================================  ===========================================  =========

**Tile, func setup.** The path runs through one CORDIC iteration: the
register of stage 0's x, an inverter, the carry chain of the arctangent
selection and the z adder (MAJ, AO331 and eight full adders), 27 cells that
take 873 ps of the 977 ps period. Launch and capture sit on two leaves of
the same stream gate, and the capture clock arrives 38.1 ps earlier than
the launch clock (199.7 against 237.8 ps), of which 27.9 ps come back as
common-path pessimism. The one-cycle CORDIC stage is the limit, as in earlier
releases; release 1.3's worst path was the solver's saturation flag at
+34.7 ps.

**Tile, shift setup.** In shift every clocked path has the 10 ns shift
period, and the worst slack is that of a crossing held to one core period
by ``set_max_delay``: the ring-side configuration word into the core-side
seed register, a flop output and a NAND2 (142 ps against 976.6 ps less the
flop's setup). Release 1.3 had +812.9 ps on the same kind of path.

**Tile, hold.** ``scan_in[4]`` has no input delay at its minimum, and its
first flop is clocked 150 ps after the port's reference edge, so the path
needs the input buffer and a hold buffer to stay ahead of the capture
edge. Detailed routing lowered the buffer's input slew and took about 7 ps
from the estimate that repair used (section 3).

**Top, func setup.** The synchronized request of the response count
handshake enables ``responses_hold``. Its path runs through fourteen hold
buffers (about 520 ps) that repair placed for the hold of other loads of
the same nets at FF, through an AO32 that fans out to 17 loads, and the
capture clock arrives 76 ps before the launch clock (578 against 654 ps),
of which 65 ps come back as common-path pessimism. The path keeps
+54.0 ps. In H4, with 18 ps of hold
margin, the worst was ``fft_data[49]`` to the capture gate's enable at
+38.0 ps, through five hold buffers on the port input.

**Top, shift setup.** As in the tile, the worst is a path held to one core
period: ``core_rst_n`` from the west edge to tile 3's reset pin in the
north east, 23 buffers (892.6 ps) on a net that repair built as a chain
with branches to the other tiles, against 13 buffers and 539.6 ps in
release 1.3. The tile's reset pin has a negative setup of 191 ps in its
view, so the path keeps +275.0 ps.

**Top, hold.** Between output FIFO entries the data path is a flop and a
multiplexer, and the capture entry's leaf is later than the launching one,
so hold rests on repair's buffers; detailed routing left +15.3 ps of the
22 ps that repair kept.

5 Clock skew and spare flops
============================

Sign-off's clock skew figure of the tile is 43.8 ps, against 23.8 ps in
release 1.2 (no spares) and 37.8 ps in release 1.3. ``make
check-spare-skew`` takes the spread of the latest rising clock arrival at
SS over the clock pins of each level's flops, from the flow's extraction,
with and without the spare flops:

=========  ========  ======  ==================  ==================  ===========
Release    Level     Clock   With spares         Without spares      Spares add
=========  ========  ======  ==================  ==================  ===========
1.3        ppe_tile  core    42.9 ps (6,785)     42.9 ps             0.0 ps
2.0        ppe_tile  core    48.4 ps (6,785)     48.4 ps             0.0 ps
2.0        ppe_tile  ring    2.6 ps (145)        2.6 ps              0.0 ps
2.0        ppe_top   core    591.1 ps (3,515)    591.1 ps            0.0 ps
2.0        ppe_top   ring    7.6 ps (108)        7.6 ps              0.0 ps
=========  ========  ======  ==================  ==================  ===========

In release 2.0 the tile's spare flops take the clock between 234.8 and
275.8 ps, inside the 233.0 to 281.4 ps of the other flops, whose extremes
are a CORDIC stage register (earliest) and a bank write data register
(latest). On release 1.3's layout the spare flops already lay inside the
spread (248.5 to 283.2 ps, against 243.3 to 286.1 ps), even those up to
127 um from their clock gate. The rise of sign-off's figure since release
1.2 therefore comes from the tree itself, which the tree builder balances
to a bound of 40 ps and which the larger hold repair of release 2.0 loads
further, and not from the spares. The top's core_clk spread includes the
west port registers on their own branch, ahead of the main tree on purpose
([[timing.offset]] of its configuration).

6 Project checks
================

The project's checks of run C6 gave the following, all on the release
layouts.

=======================  ====================================================  ======
Check                    Result                                                Verdict
=======================  ====================================================  ======
four-state simulation    no unknown control output in 3,000 cycles after       pass
                         reset, clock gates open and closed
gating and SLVT          99.75% of flops gated, 8.29% SLVT in the tile;        pass
                         99.40% and 8.51% with the top
scan shift               every chain; core_clk chains 7,219 to 7,220 flops,    pass
                         0.00% over their mean
spare groups             tile: 35 groups, every register group within          fail
                         0.42 um of a spare; top: 19 groups, 5 spare flops
                         upsized (groups 01, 05, 06, 09 SDFHx2, 15 SDFHx3)
spare flop skew          0.0 ps added at both levels (section 5)               pass
REVISION                 RTL constant 0200 = release 2.0; routed top reads     pass
                         0200, 16 bits moved to their other tie, 0 errors
IR drop, 1.25 x load     VDD 2.03% (tile 0.31%, top 1.72%), VSS 1.84%          pass
                         (0.29%, 1.56%), of 3%
flat timing              func +35.1 ps setup, +15.3 ps hold; shift +85.0 ps    pass
                         setup, +15.3 ps hold
slot reset case          8 seeds, latencies 0 to 3, no mismatch                pass
equivalence              both final netlists equivalent (section 7)            pass
power shares             idle 7.5% to 7.6%, two channels 30.3% to 30.7%,       pass
                         largest full load 35.534 mW of cells
views                    0 faults, six Liberty views a level                   pass
=======================  ====================================================  ======

The top's spare flops of groups 01, 05, 06, 09 and 15 were already upsized
in the detailed placement database, so the repair of the placement stages
changed them after they were stitched. Nine of the top's 19 spare flops lie
more than 20 um from a register of their leaf (up to 76.2 um), since the
spine's spread points can be far from any gated register; the five upsized
flops are among them. The miss stands in ``signoff/pending`` as the
project's own row. The flat shift figure is the core reset's recovery
check at tile 3's synchronizer, held to one core period like the top's
reset wire in section 4; it read +339.3 ps in release 1.4.

7 Equivalence of the final netlists
===================================

Sign-off's rtl check proves all but 401 of the tile's 21,970 compare points
and rests those (``u_finalize.u_equalize.excess_high_12[*]`` and others) on
20,000 random cycles, as its note says. ``make check-equivalence`` runs the
equivalence checker on both final routed netlists of the release with the
settings of CI's run: ``scan_en`` held at 0, the scan outputs left out,
both domains reset at once, and glitches not looked for. The top keeps the
tile as a black box compared at its pins::

    ppe_tile: equivalent, 1365 compare points, 21 s, 1304 MB peak
    ppe_top: equivalent, 955 compare points, 9 s, 457 MB peak

The registers are matched freely, not one to one, so the points that the
rtl check left to simulation are covered through the tile's outputs and
bank pins. The self-test turns the first AND2 of the final tile into an
OR2, and the checker finds ``res_valid`` different.

8 DRC coverage
==============

Sign-off's drc check runs the deck on a draw of each layout's windows of
about 10 um (a fifth on these dies, favouring windows with more signal
wires). Run D4 ran the drc check again on the release 2.0 layouts with
further seeds (``signoff run signoff/LEVEL.toml --only drc --seed N -j 2``,
each with its own ``--out``), in a working build whose final databases have
the hashes of ``release/2.0.tsv``. ``scripts/drc_windows.py`` gives the
union of the draws. Every run passed the check (3 of 3 items).

=====  ======  =====  =============  ======
Seed   Drawn   New    Union          Time
=====  ======  =====  =============  ======
0      51      51     51 (20.2%)     C6
1      51      28     79 (31.3%)     2386 s
2      51      19     98 (38.9%)     2518 s
3      51      15     113 (44.8%)    2508 s
4      51      7      120 (47.6%)    2555 s
5      51      6      126 (50.0%)    1943 s
6      51      8      134 (53.2%)    1865 s
=====  ======  =====  =============  ======

The tile's draws together cover 134 of its 252 windows (53.2%). The top's
release draw took 578 of its 2,888 windows (20.0%, 4,826 s at ``-j 8``),
and further draws of the top ran at ``-j 3``:

=====  ======  =====  ==============  ======
Seed   Drawn   New    Union           Time
=====  ======  =====  ==============  ======
0      578     578    578 (20.0%)     C6
1      578     365    943 (32.7%)     9437 s
2      578     308    1,251 (43.3%)   9514 s
=====  ======  =====  ==============  ======

Both passed (``PASS  drc  3 of 3 items passed``, with 551,874 markers in
16 rules that stock blocks break too, not judged). A third draw of the top
(seed 3) had not ended when this was written, so the top's coverage stays
below the half that the release plan asks for.

9 ECO trial
===========

Trial X8 (record ``runs/x8_eco_trial.rst``) moved a cell and resized
another on release 2.0's routed tile, whose database in the trial's build
had the hashes of ``release/2.0.tsv``. The stage refilled the vacated
sites, window (11,3) came into the windows of the change from the cell rule
alone, lvs passed and the frozen check failed on the moved cell.

Release 1.4 stays buildable from its own commit. ``make release-start
RELEASE=1.4`` in a fresh clone of commit 81f2704 built commit 38955b5 in a
worktree, ran its ECO stage on the rebuilt release 1.3 databases and
checked the result::

    PASS 8 files equal release/1.4.tsv

10 Not run or open
==================

- ``check-spares`` fails on the top (section 6). Release 2.0's layout was
  not changed for it, because a new layout needs a new release run. After
  the release, the flow was changed to keep the spare flops out of the
  placement repair and, once the tree drives them, out of every later
  repair. With the placement repair alone kept from them, the tree stage's
  repair upsized the spare flops of top groups 01, 05, 10 and 16 instead.
  With both (run K1, a working build from release 2.0's synthesis) both
  levels pass ``check-spares``, and sign-off's ``--only slack`` gives
  +42.4 and +15.4 ps in the tile and +63.5 and +10.7 ps in the top. The
  top's hold then lies below release 2.0's, and K1 has not been through a
  release run.
- The top's core reset wire keeps less margin than in release 1.3 in shift
  (section 4), and the tile's worst shift path, a crossing held to one core
  period, lost 18.6 ps. Both are bounds of one core period on wires and
  crossings, not clocked paths, and both hold.
- The top's DRC coverage is 43.3% of its windows, below half (section 8).
- Sign-off's clock skew of the tile rose to 43.8 ps; the spare flops are
  not its cause (section 5), and the tree was not rebalanced.
- The hold margins of section 3 were judged on ``--only slack`` runs of
  whole layouts, not on a placement or global route alone.
- ``make content-test`` failed after the release on its clock-tree case,
  which still edited the tile's old hold margin of 10 ps and so changed
  nothing; with the case edited to the margin of 22 ps it passed.


