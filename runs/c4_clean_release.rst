.. ===========================================================================
.. c4_clean_release.rst   Clean build and release 1.3 of both levels
.. ===========================================================================

==============================================
C4: clean build and release 1.3 of both levels
==============================================

1 Changes since run C3
======================

Release 1.3 lays the base for metal-only changes (review findings E1, E2,
E4 and E5). Both levels carry spare cell groups in their base layers, added
in the global placement stage and stitched into the scan chains. The top's
register node answers address 0x03 with REVISION, 0x0103, built from tie
cells and read terms that synthesis and layout keep. The hand-off views
hold Liberty of both modes, and the top's sign-off times shift through the
tile's shift views at WC, TC and BC, the kit's other names for SS, TT and
FF. Two checks were added, ``check-spares`` and ``check-revision``. The RTL
changed in the top only, for REVISION, which is a change after the freeze
made for finding E1.

2 Clean run
===========

Run C4 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ccc4be5, with ``build/`` linked to an empty folder and the
locked limits beside the clone. It synthesized and laid out both levels,
recorded each level's main figures, ran each level's whole release, wrote
the hand-off views and went on to ``make checks``. Both levels are signed
off, with the lock check passed::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS ppe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ppe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release took 34 minutes and the top's 101, of which the drc check
took 6,082 s on a machine loaded with other runs. The routed databases of
both levels are recorded in ``release/1.3.tsv``. ``make release-start
RELEASE=1.3`` later rebuilt commit ccc4be5 in a worktree and matched all
eight hashes. A build of commit 108085e, which adds the ECO stage and the
metal-only configurations, from an empty folder
(``make final-tile routed-views-tile final-top``) matched them too.

The worst slacks of the release runs are in ps. The top's shift mode runs
at WC, TC and BC, listed here under SS and FF.

=============  ==========  ==========  ==========  ==========
Level          func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
ppe_tile       +34.7       +237.7      +812.9      +900.2
               hold +27.5  hold +9.0   hold +27.5  hold +9.0
ppe_top        +40.7       +176.3      +420.9      +695.3
               hold +41.1  hold +14.2  hold +41.1  hold +14.2
=============  ==========  ==========  ==========  ==========

The main figures of the two release runs are as follows.

=============================  ==================  ==================
Figure                         ppe_tile            ppe_top
=============================  ==================  ==================
IR drop (sign-off's load)      0.29%               1.57%
power at TT (sign-off)         28.5 mW             247.8 mW
cells synthesized              36,559              7,405
cells placed and routed        40,887              20,203
die area                       23,806 um2          285,360 um2
wire length                    270,213 um          466,857 um
timed endpoints                30,174              16,084
lines, branches covered        98.5%, 98.0%        98.9%, 98.5%
mutants caught, all, control   90%, 80%            86.7%, 90%
DRC, LVS                       pass                pass
=============================  ==================  ==================

The top's mutant draw changed with its RTL. Of its four survivors, three
were survivors of C3 as well; the new one, a read term's select stuck at 1
on a REVISION bit that holds 0, is equivalent and is listed in record
``runs/m1_mutant_survivors.rst``.

3 What the spares changed
=========================

The table sets the figures of release 1.2 (run C3, without spares or
REVISION) against C4. The tile has 35 spare groups of eleven cells (385
cells, 0.94% of its routed logic cells), the top 19 groups (209 cells,
1.03%) and REVISION's 48 cells. Every register group named in the settings
has a spare within 0.32 um after legalization (``make check-spares``).

============================  =====================  =====================
Figure                        C3                     C4
============================  =====================  =====================
tile cells placed and routed  40,657                 40,887
top cells placed and routed   19,353                 20,203
tile setup SS, hold FF        +33.2, +10.2 ps        +34.7, +9.0 ps
top setup SS, hold FF         +49.2, +12.0 ps        +40.7, +14.2 ps
tile clock skew               23.8 ps                37.8 ps
tile sign-off IR drop         0.14%                  0.29%
flops behind clock gates      99.75% tile, 99.39%    99.75% tile, 99.40%
SLVT cells                    7.79% tile, 7.59%      9.68% tile, 9.41%
core_clk chains of the top    7,182 to 7,183 flops   7,220 flops each
power shares, idle            7.3% to 7.4%           7.4% to 7.5%
power shares, two channels    30.1% to 30.6%         30.2% to 30.7%
largest full load, cells      34.673 mW              34.962 mW
IR at 1.25 x full load        VDD 2.04%, VSS 1.80%   VDD 2.37%, VSS 2.19%
============================  =====================  =====================

The spares cost the tile 230 cells net: repair placed 85 fewer timing
buffers and 24 fewer hold buffers, and the tree 19 more clock buffers. The
top gained 850 cells: 209 spares, REVISION's 48, 541 more slew repair
buffers, 213 more hold buffers and 40 more clock buffers, against 166 fewer
timing buffers (counted by instance name prefix in the routed DEFs). The spare flops hang on the
nearest clock gate's leaf, up to 127 um away in the tile, which the tree
builder balanced with 14 ps more skew. Hold at the tile's FF corner fell by
1.2 ps, and the tile's worst drop in sign-off, 2 mV, sits at the clock
buffer of such a leaf. Repair after the tree chose more SLVT cells in both
levels; the share stays far below the limit of 28%. The top's setup slack
fell by 8.5 ps; the path was not traced, and it stays positive.

Each tile holds 6,781 core_clk scan flops in its chains 0 to 6 (968 or 969 a
chain) and 141 in chain 7; the top's strips hold 439 flops and chain 9
holds 103. Every chain shifted through in the scan check.

4 Checks
========

The same ``make signoff`` went on to the hand-off views and ``make checks``.
The views check found no fault in either level's six Liberty views and the
other files. The power shares and the IR drop were run in the working build
on the same layouts (the same hashes), with C4's sign-off instance power, as
runs W6 and I6; the rest of the table is C4's own. C4's own power check
and IR check later gave the same figures to the last digit (idle 7.5%, two
channels 30.7%, largest full load 34.962 mW of cells; VDD 2.37%, VSS 2.19%),
and ``make signoff`` ended with exit 0.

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
                                logic cells, every register group's nearest
                                spare within 0.32 um
REVISION, routed top            0x0103 read; each of 16 bits moved to its
                                other tie reads flipped, alone; a write
                                leaves the value
flat timing, SS and FF          func setup +34.7 ps, hold +9.0 ps; shift
                                setup +339.3 ps, hold +9.0 ps
power, three configurations     idle 7.4% to 7.5%, two channels 30.2% to
                                30.7% of each configuration's full load; no
                                net at X in the fifteen windows (W6)
IR at 1.25 x full load          VDD 2.37%, VSS 2.19% of 3%; tile 0.66% and
                                0.64% of 1.0%, top 1.71% and 1.55% of 2.0%
                                (I6)
==============================  ==============================================

The largest full load is again the mixed configuration's, 34.962 mW of
standard cells and 78.937 mW of banks (estimate), 0.8% more cells than in
C3. The IR check took every tile at the heaviest tile's cell power of that
load. The tile's share doubled from C3's 0.33% while its power barely moved:
sign-off's worst drop in the tile, 2 mV against C3's 1 mV, now sits at the
clock buffer ``clkbuf_leaf_3__07948_`` at (152.7, 56.7) um, near the
banks, a BUFx8 that drives four buffers of the next level. C3's buffer of
that name was a BUFx12 at (158.3, 27.8) um, since the tree was built again
around the spare flops. The drop around that buffer was not studied
further, and the share stays within its 1.0%::

    IR VDD tile 0.66% + top 1.71% = 2.37% of 3.0% PASS
    IR VSS tile 0.64% + top 1.55% = 2.19% of 3.0% PASS
    FLAT func SS setup_slack_ps +34.7 PASS
    FLAT func FF hold_slack_ps +9.0 PASS
    FLAT shift SS setup_slack_ps +339.3 PASS
    FLAT shift FF hold_slack_ps +9.0 PASS
    FIGURE idle_power_share_pct 7.5
    FIGURE two_channel_power_share_pct 30.7

The flat shift setup fell from C3's +373.0 ps to +339.3 ps, still far above
the limit; the path was not traced.

5 Not run
=========

No metal-only change was signed off in this release; the ECO stage was
tried on scratch patches only (record ``runs/x1_eco_trials.rst``).
