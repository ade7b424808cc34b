.. ===========================================================================
.. c3_clean_release.rst   Clean build and release 1.2 of both levels
.. ===========================================================================

==============================================
C3: clean build and release 1.2 of both levels
==============================================

1 Changes since run C2
======================

Release 1.1 (run C2, commit 479bf84) measured its power shares with a bus
schedule that gave every channel one whole symbol a turn, counted time at X
as no toggle, and left the flow's final report reading its port references
before extraction. Release 1.2 changes the testbench's workloads to each
channel's own symbol rate, judges the shares in three channel
configurations, fails the power check on any net at X, loads the IR check
with the largest full load, and reads the final stage's constraints again
after extraction (records ``w5_channel_rates.rst`` and
``q1_final_report.rst``). The RTL, constraints, layout stages before the
final one and their settings are those of C2.

2 Clean run
===========

Run C3 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 5411fbe, with ``build/`` linked to an empty folder and the
locked limits beside the clone, as CI's checkout has them. It synthesized
and laid out both levels, recorded each level's main figures, ran each
level's whole release, wrote the hand-off views and ran ``make checks``.
Both layouts came out identical to those of C2: the routed DEF, netlist and
SPEF of each level are byte-identical, and the GDS files differ only in the
dates of their headers. Both levels are signed off, the lock check passed::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS ppe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ppe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst slacks of the release runs, from each mode and corner's timing
figures, are in ps:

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
IR drop (sign-off's load)      0.14%               1.57%
power at TT (sign-off)         28.5 mW             247.7 mW
cells synthesized              36,559              7,353
die area                       23,806 um2          285,360 um2
wire length                    268,947 um          461,910 um
timed endpoints                30,104              16,046
lines, branches covered        98.5%, 98.0%        98.9%, 98.5%
mutants caught                 90%                 90%
DRC, LVS                       pass                pass
=============================  ==================  ==================

Sign-off's power and IR figures follow the testbench's new default
workload (the mixed configuration, 127,974 ns long), so they moved a little
from C2's (29.4 mW and 0.15% at the tile). The drc check took 3,059 s of the
tile's run and 4,560 s of the top's, on the release draw of windows (51 and
578); runs D1 and D2 cover the rest of the share given in the README. The
record check compared 57 figures at each level with ``runs/signoff.csv`` as
recorded at the start of the same run.

3 Checks
========

The same ``make signoff`` went on to the hand-off views and ``make checks``
and ended with exit 0 after 4 h 38 min, on a machine shared with other runs.
The views check found no fault in either level's views. The checks at
commit 5411fbe gave the following.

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
power, three configurations     idle 7.3% to 7.4%, two channels 30.1% to
                                30.6% of each configuration's full load; no
                                net at X in the fifteen windows
IR at 1.25 x full load          VDD 2.04%, VSS 1.80% of 3%; tile 0.33% and
                                0.25% of 1.0%, top 1.71% and 1.55% of 2.0%
==============================  ==============================================

The power figures equal those of run W5 to the last digit, which measured
the same layouts with the same testbench. The largest full load is the
mixed configuration's, 34.673 mW of standard cells and 78.9 mW of banks
(estimate); ``doc/power_figures.rst`` is its table, written again from the
run's data with the run's name (its "local changes" are the figures that
the run recorded into ``runs/signoff.csv``). The IR check took every tile at
the heaviest tile's 4.054 mW of cells and the top's cells at 4.342 mW, with
sign-off's instance power of the new default workload as the distribution,
so VDD reads 2.04% where run I5, with release 1.1's sign-off power as the
distribution, read 2.02%. ``doc/images/ir_map.png`` is the map that this run
drew::

    IR VDD tile 0.33% + top 1.71% = 2.04% of 3.0% PASS
    IR VSS tile 0.25% + top 1.55% = 1.80% of 3.0% PASS
    FLAT func SS setup_slack_ps +33.2 PASS
    FLAT func FF hold_slack_ps +10.2 PASS
    FLAT shift SS setup_slack_ps +373.0 PASS
    FLAT shift FF hold_slack_ps +10.2 PASS
    FIGURE idle_power_share_pct 7.4
    FIGURE two_channel_power_share_pct 30.6

