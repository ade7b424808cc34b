.. ===========================================================================
.. w4_two_channel_window.rst   Two-channel window brought in line with full load
.. ===========================================================================

=========================================================
W4: the two-channel window brought in line with full load
=========================================================

1 Cause
=======

Run W3 measured 38.3% of full load for two channels busy, against at most
38%. The tiles of channels 3 and 4 drew 3.00 and 6.35 mW there, while the
same tiles drew 2.05 and 6.34 mW at full load. Channel 4's tile agreed, so
the layout and the per-tile activity were not at fault. Channel 3's tile
drew 47% more for the same work.

The difference lay in the window. The workload run keeps every channel busy
back to back for two rounds and ends its window at the last channel's second
response, so each tile's window holds the waits between its probes, when
the tile has finalized and its channel's next turn on the FFT bus has not
yet come. The two-channel run took one round. Channel 3 started first and
finished last, so its window ran from its own probe start to the end of the
same response, and its tile was busy 99.9% of it against 67% at full load::

    two channels, one round:   u_tile_3 busy 99.9%  u_tile_4 busy 74.0%
    workload, two rounds:      u_tile_3 busy 67.0%  u_tile_4 busy 74.1%

2 Fix
=====

The two-channel run now takes the workload's two rounds (commit 479bf84),
with the same schedule: every active channel starts its next probe as soon
as its tile is idle, an inactive channel's turn carries one of its data
symbols, and the window ends at the last active channel's second response.
The window grew from 30,998 to 76,054 cycles. Nothing else changed: the
layouts are those of run C1, and the full-load and idle runs gave the same
activity as in W3.

3 Result
========

Run W4 (``make check-power POWER_RUN=W4``, 38 minutes) measured the C1
layouts with the testbench of commit 479bf84 and wrote
``doc/power_figures.rst``. In mW, for the standard cells of both levels,
clock trees included:

==============  ==========  ==========  ==========  ===============
Workload        W3          W4          Share, W4   Target
==============  ==========  ==========  ==========  ===============
full load       33.375      33.375      100%        --
idle            2.501       2.501       7.5%        at most 15%
two channels    12.779      12.217      **36.6%**   at most 38%
==============  ==========  ==========  ==========  ===============

::

    two_channels   74272   1.336   1.018   7.616   2.247   12.217   30.293  19.4%   6.5%
                   tiles 0.157 0.157 0.158 2.468 6.466 0.157 0.157 0.143 mW, busy 0 to 81%
    FIGURE idle_power_share_pct 7.5
    FIGURE two_channel_power_share_pct 36.6

Channel 3's tile is still busy for 81% of the longer window against 67% at
full load and draws 2.47 mW against 2.05 mW, so the figure still leans to the
high side. The tile does the same work in both runs: it is busy for about
61,900 cycles in each and finishes its second response at cycle 87,015 and
87,018. The two-channel window spans only channel 3's own probes (76,054
cycles), while the full-load window begins with channel 0's first probe and
ends with channel 6's last response (92,418 cycles)::

    two channels: channel 3 started 2 probes, finished its response 2 at cycle 87015
    workload:     channel 3 started 2 probes, finished its response 2 at cycle 87018
    workload:     channel 6 started 2 probes, finished its response 2 at cycle 95219

The top draws 2.35 mW of the 12.22 mW and the six idle tiles 0.93 mW.

4 Where the power goes
======================

Instance power of the top on the C1 layouts, with the activity of run W3
(``report_power`` at TT, each instance summed by kind), shows what the share
depends on. At full load, channels 3 and 4 take 29% of the eight tiles'
28.96 mW, since channel 4 has 4,096 subcarriers. The rest of the share comes
from what runs whatever the load.

=======================================  ========  ============  =========
Top, mW                                  Idle      Two channels  Full load
=======================================  ========  ============  =========
clock tree buffers                       0.806     0.925         1.115
hold buffers                             0.095     0.363         0.716
repair and slew buffers                  0.018     0.438         1.046
registers of the FFT capture             0.022     0.243         0.517
clock gates, other registers and logic   0.315     0.536         1.020
total                                    1.257     2.505         4.415
=======================================  ========  ============  =========

Of the top's hold buffers, 1,179 pad the copy from the west capture
registers to the first FFT stage (0.42 mW at full load), which the
specification places on a tap at 80% of the main insertion (section 9.1 of
the specification), and 294 the ``fft_data`` inputs (0.09 mW in every
workload). A saving in logic that scales with the load lowers full load and
the two-channel figure alike and moves the share little; only the always-on
part, mainly the top's clock tree and the idle tiles' clock pins, moves it.

5 Channel 7's unknown nets
==========================

Channel 7's tile shows 17,126 nets at x throughout the idle and two-channel
runs and 10.4% x time in the workload. Of its registers, 528 hold x with an
x at D, all in finalize (``u_finalize.slot_i`` and the stages after it), and
none holds x with known inputs. The slot registers load from the banks'
read data whenever ``arrival[2]`` or ``slot_odd`` is set, and their clock
gate is open during reset. With random initial values in channel 7's tile,
one of the two started set, so the registers took the bank model's x output
in the first reset cycle and kept it once the gate closed. The other tiles
happened to start with both clear. In silicon the registers would hold some
value. The x time counts as no toggle and lowers channel 7's full-load power
by about 0.05 mW (3.26 mW against 3.30 and 3.31 mW for channels 2 and 5,
which run the same configuration), which raises both shares a little. It was
not corrected.

6 Not checked
=============

Glitch power is not counted. The banks' power rests on their typical-only
view. The choice of channels 3 and 4 for the two-channel run was kept; two
2,048-subcarrier channels would give a lower share and channels 1 and 4, both
of 4,096 subcarriers, a higher one.
