.. ===========================================================================
.. w3_netlist_power.rst   Power from the routed netlists' activity
.. ===========================================================================

==============================================
W3: power from the routed netlists' activity
==============================================

1 Why the figures disagreed
===========================

For the same workload, sign-off gave 30.5 mW a tile and 248.1 mW for the
top at TT, while run W2 gave 45.9 mW of standard cells and 69.3 mW of banks,
about 115 mW. The sign-off reports of both levels break down as follows, in
mW.

=======================================  ==========  ==========
Part                                     Tile run    Top run
=======================================  ==========  ==========
standard cells, clock tree included      2.660       4.115
banks, typical-only Liberty view         7.845       --
2.5 mW added to each bank                20.000      --
tiles, 30.5 mW each                      --          244.000
power_mw                                 30.505      248.115
=======================================  ==========  ==========

These parts, and the comparisons below, were measured during development on
the layouts of runs T4 and U5 with the testbench of commit d8438fe. Four
differences account for the gap.

- Sign-off adds 2.5 mW to every bank, the locked bank figure for IR at full
  access, on top of the banks' own Liberty power. That is 20 mW a tile and
  160 mW of the top's 248.1 mW. The top then takes each tile at the tile
  run's 30.5 mW. The shares count standard cells only, and W2 listed the
  banks' Liberty power apart, without the 2.5 mW.
- W2 set the activity of register outputs, clock-gate and bank pins and
  inputs from the RTL run, 5.6% of all pins, and left the rest to the power
  analysis's propagation. That put the eight tiles' combinational power at
  23.6 mW and their flops' at 12.9 mW, where a simulation of the routed
  netlists gives 9.5 and 10.8 mW. The tiles' clock trees agree at 5.1 mW.
  Sign-off simulates the routed tile netlist and sets every pin.
- Sign-off's window is the whole run, 0 to 65,994 ns, with reset,
  configuration and the closing register reads. W2 and W3 take the window
  that the workload prints, 2,735 to 64,981 ns.
- The tile run stands for one tile. Its 2.660 mW of standard cells matches
  channel 0's tile in W3, 2.826 mW over the window or 2.666 mW spread over
  the whole run, while the two 4,096-subcarrier channels draw 4.8 mW each.

The clock trees count in all three. With the window allowed for, W3 and
sign-off agree on the tile within 0.3% and on the top within 3%.

2 Full load
===========

The specification takes full load as all eight channels accumulating probe
symbols and finalizing each response, back to back. The workload run used to
send two probes to each channel and end its window at the slowest channel's
last response, so three channels had finished early and the tiles' root
gates ran for 26% to 71% of the window, 51% on average. The testbench now
lets every active channel start its next probe as soon as its tile is idle,
until each has finished its rounds, and ends the window at the last of them
(commit 6c61457). The workload run finishes 29 responses in a window of
2,735 to 92,987 ns, and the two-channel run keeps channels 3 and 4 busy the
same way. The tiles' root gates still run for only 36% to 76% of the
window: the FFT bus carries one channel's symbol at a time, so after
finalizing a tile waits with its gate closed until its channel's next probe
comes round. That is full load as the bus allows it.

3 What was measured
===================

The check simulates the routed netlists of the top and all eight tiles
together, zero delay and four-state, with the kit's cell models and the
project's bank model, and runs each workload of the testbench to the end of
its window. The RTL bench run gives the window, from the workload's FIGURE
lines; the idle run now prints its own (``idle_start_ns`` 493,
``idle_end_ns`` 23,931). Every cell output, bank output and input port of
both levels takes its toggles and high time from that simulation, and the
power analysis propagates them only to the load pins of the same nets. The
flops start at random values, so no register holds x from power-up.

The bank model drives x on its read data in every cycle without a read. That
time, 2.3% of net time in most tiles, counts as no toggle, as a macro that
holds its output would show. Channel 7's tile shows 10.4% of its net time at
x in the workload run, and 17,126 of its nets, nearly all in finalize, stay
at x throughout the idle and two-channel runs. The cause was not found. In
the workload run that x time lowers full load a little, which raises both
shares.

4 Result
========

Run W3 (``make check-power POWER_RUN=W3``, 34 minutes) measured the layouts
of run C1 with the testbench of commit 6c61457; its table was written again
at commit 68e2af3 with a corrected sentence on the tiles' busy share
(``doc/power_figures.rst``). In mW, for the standard cells of both levels,
clock trees included:

==============  ==========  =========================  =================
Workload        Window, ns  W3                         Target
==============  ==========  =========================  =================
full load       90,252      33.375                     --
idle            23,438      2.501, 7.5%                at most 15%
two channels    30,272      12.779, **38.3%**          at most 38%
==============  ==========  =========================  =================

The banks draw 76.8 mW at full load, an estimate from their typical-only
view, for 110.2 mW in all. The idle share is met. The two-channel share
misses its target by 0.3 points::

    FIGURE idle_power_share_pct 7.5
    FIGURE two_channel_power_share_pct 38.3
    MISS two_channel_power_share_pct 38.3 over 38

The two-channel run keeps channels 3 and 4 busy. Channel 4 takes 4,096
subcarriers, one of the two heaviest channels: its tile draws 6.35 mW
where channel 3's draws 3.00 mW, against a mean of 3.62 mW a tile at full
load. The top's own logic and clock tree draw 2.51 mW of the 12.78 mW, and
the six idle tiles 0.93 mW. Before the testbench kept channel 3 busy back to
back, the development run on the U5 layout read 37.4%. No fix was tried in
the time of this run; the miss stays listed in the README.

5 What was not checked
======================

Glitch power is not counted, since the simulation has no cell delays. The
banks' power rests on their typical-only view. The x time of channel 7's
tile was not traced.
