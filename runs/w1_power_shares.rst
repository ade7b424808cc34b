.. ===========================================================================
.. w1_power_shares.rst   First estimate of the power shares
.. ===========================================================================

=================================
W1: idle and two-channel shares
=================================

1 Result
========

Run W1 (commit c735609, ``make check-power``) measured the standard-cell
power of the top's own cells and the eight tiles at TT, each tile with its
own activity from the testbench's runs on the RTL.

===============================  ========  ==========  ================  ==========
Workload                         Top mW    Tiles mW    Standard cells    Banks mW
===============================  ========  ==========  ================  ==========
full load (``test=workload``)    2.753     43.868      46.621 mW         69.340
idle (``test=idle``)             0.283     1.276       1.558 mW, 3.3%    8.240
two channels                     1.069     13.958      15.027 mW, 32.2%  27.220
===============================  ========  ==========  ================  ==========

Both shares are inside their targets (15% idle, 38% two channels). An idle
tile draws 0.16 mW, because its root gate stops its tree.

2 What the figures rest on
==========================

The tile is the routed one, with extracted parasitics. The top is only
placed, with parasitics estimated from placement and ideal clocks, so its
clock tree's power is missing from all three workloads. That power is about
the same in each, so adding it will raise the idle share somewhat. The
activity of every register output, clock-gate pin, bank pin and input port
comes from the simulation (5.7% of all pins), and the rest is propagated by
the analysis, so combinational power is an estimate and glitches are not
counted. The idle window is fixed at 5,000 to 25,000 ns, since the idle run
prints no window of its own. The figures are to be measured again on the
routed top.
