.. ===========================================================================
.. c2_clean_release.rst   Clean build and release 1.1 of both levels
.. ===========================================================================

==============================================
C2: clean build and release 1.1 of both levels
==============================================

1 Changes since run C1
======================

Run C1 had signed off both levels at commit d8438fe, but its project checks
were those of that commit. The power check later simulated the routed
netlists and read a two-channel share of 38.3% (run W3). Run W4 traced that
to the two-channel run's one-round window and measured 36.6% once the run
took the workload's two rounds (commit 479bf84, record
``w4_two_channel_window.rst``). The testbench, the power check and the IR
check had changed since d8438fe, so the whole build and sign-off were run
again from that commit. The RTL, constraints, layout scripts and settings
are those of C1.

2 Clean run
===========

Run C2 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 479bf84, with ``build/`` linked to an empty folder. It
synthesized and laid out both levels, recorded each level's main figures,
ran each level's whole release, wrote the hand-off views and ran
``make checks``. Both layouts came out identical to those of C1 (same DEF
of the routed tile and top). Both levels are signed off::

    SIGNOFF PASS ppe_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ppe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no folder of locked limits beside it, so sign-off's lock
check was not applicable there. The configurations in ``signoff/`` are
unchanged since run V1, and the lock check passed in CI at commit e9ca136
(``PASS lock 2 of 2 items passed`` at both levels).

The worst slacks of the release runs, from each mode and corner's timing
report, are in ps:

=============  ==========  ==========  ==========  ==========
Level          func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
ppe_tile       +33.2       +234.4      +811.3      +898.6
               hold +27.9  hold +10.2  hold +27.9  hold +10.2
ppe_top        +49.2       +177.0      +451.2      +713.9
               hold +36.0  hold +12.0  hold +36.0  hold +12.0
=============  ==========  ==========  ==========  ==========

The main figures of the two release runs are as follows.

=============================  ==================  ==================
Figure                         ppe_tile            ppe_top
=============================  ==================  ==================
IR drop (sign-off's load)      0.15%               1.57%
power at TT (sign-off)         29.4 mW             248.2 mW
cells synthesized              36,559              7,353
die area                       23,806 um2          285,360 um2
wire length                    268,947 um          461,910 um
timed endpoints                30,104              16,046
DRC, LVS                       pass                pass
=============================  ==================  ==================

The drc check took 1,321 s of the tile's run and 4,386 s of the top's. The
record check compared 27 figures at each level with ``runs/signoff.csv`` as
recorded at the start of the same run; only the two-channel bench figures
(its cycle count and end time) differ from the file of C1, 76,054 cycles in
place of 30,998.

3 Checks
========

The same ``make signoff`` went on to the hand-off views and ``make checks``
and ended with exit 0 after 3 h 20 min. The views check found no fault in
either level's views. The checks at commit 479bf84 gave the following.

==============================  ==============================================
Check                           Result
==============================  ==============================================
four-state simulation           pass, with gates open and closed; 3,000
                                core_clk cycles, no unknown control output
clock-gated flops               99.75% tile, 99.39% with the top
SLVT cells                      7.79% tile, 7.59% with the top
scan shift, routed netlists     18 of 18 chains; core_clk chains 7,182 to
                                7,183 flops, longest 0.00% over the mean
flat timing, SS and FF          func setup +33.2 ps, hold +10.2 ps; shift
                                setup +373.0 ps, hold +10.2 ps
IR at 1.25 x full load          VDD 1.78%, VSS 1.60% of 3%; tile 0.18% and
                                0.15% of 1.0%, top 1.59% and 1.44% of 2.0%
idle standard-cell power        2.501 mW, 7.5% of full load (at most 15%)
two channels busy               12.217 mW, 36.6% of full load (at most 38%)
==============================  ==============================================

Full load is 33.375 mW of standard cells and 76.8 mW of banks (estimate).
The power figures equal those of run W4, which measured the same layouts
with the same testbench. The IR check loads each tile with its own
sign-off power and every bank at 2.5 mW; the bound with every tile at the
heaviest tile's full-load power is that of run I4 (VDD 2.13%). The IR map
``doc/images/ir_map.png`` is the one that this run drew, and the layout
pictures drawn again from its databases came out identical to the committed
ones::

    IR VDD tile 0.18% + top 1.59% = 1.78% of 3.0% PASS
    IR VSS tile 0.15% + top 1.44% = 1.60% of 3.0% PASS
    FLAT func SS setup_slack_ps +33.2 PASS
    FLAT func FF hold_slack_ps +10.2 PASS
    FLAT shift SS setup_slack_ps +373.0 PASS
    FLAT shift FF hold_slack_ps +10.2 PASS
    FIGURE idle_power_share_pct 7.5
    FIGURE two_channel_power_share_pct 36.6

4 The flow's own final report
=============================

The layout flow's final report of the top reads -5.8 ps of setup at
``scan_out[0]`` in func, on the path from the last west capture register
through its hold buffers, where sign-off reads +53.5 ps on the same path.
Of the 59.3 ps, 25.6 ps lie in the reference register that the port budget
counts from. The flow's final stage reads the constraints before the
extracted parasitics, so ``at_mean_arrival`` picks
``u_arbiter.u_spine_stage.out_data[0]``, which arrives at 565.4 ps in that
report, while sign-off picks ``u_regs.responses_core[11]`` at 591.0 ps and
has ``out_data[0]`` at 616.6 ps. The remaining 33.7 ps lie on the launch
and data side of the path and were not broken down. Sign-off is the
reference, so the flow's reading is listed and not acted on.
