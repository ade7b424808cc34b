.. ===========================================================================
.. w5_channel_rates.rst   Power workloads at the channels' own symbol rate
.. ===========================================================================

=====================================================
W5: power workloads at the channels' own symbol rate
=====================================================

1 Cause
=======

The workloads of run W4 gave every channel one whole symbol a turn on the
FFT bus, so a 4,096-subcarrier channel had twice the bus time of a 2,048
one, and the full-load bus carried 990 probe subcarriers in 1,000 cycles.
Every channel samples at 102.4 MHz whatever its FFT size, so it delivers one
symbol of ``N`` subcarriers every ``10 N`` cycles, and eight channels at most
800 subcarriers in 1,000 cycles. In W4 a 4,096-subcarrier tile drew 6.3 mW
against 2.05 to 3.3 mW for the 2,048 ones, and the two-channel share (36.6%)
depended on which two channels ran.

The power check also counted a net's time at X as no toggle. In W4 every
tile held its 1,024 bank output nets at X through the idle run, and channel
7's tile held 17,126 nets at X, because the bank model returns X outside the
cycle after a read and a random start state let the finalize slot registers
load it during reset.

2 Fix
=====

- The testbench's schedule (commit 5cef730) makes each channel's symbols
  ready one period of ``10 N`` cycles apart, from phases packed in 512-cycle
  slots, and puts ready symbols on the bus whole in order of readiness. A
  busy channel starts a probe on its next symbol once its tile is idle, so
  its rounds repeat exactly. Each run prints a window that begins at the
  latest first probe start and spans whole rounds of every busy channel, at
  least 40,960 cycles. The bus monitor fails a symbol that begins before it
  is ready or a period after it, and the bench fails when a busy channel's
  rounds do not repeat.
- The power check (commit d8cdccb) runs three configurations (all 4,096,
  all 2,048, and the mixed one with channels 1 and 4 at 4,096), each with
  full load and two channels (1 and 4) at ``M`` = 1 and 2, and idle. Each
  configuration's shares are set against its heavier full load.
- The activity step fails on any net at X in the window (commit 3f07a9a),
  and the power runs alone start the bank model from seeded random data
  (``+bank_seed``), holding its output between reads. Every functional
  simulation keeps the model's X.

Run on release 1.1's idle activity (run W4), the new activity step fails as
it must::

    ppe_tb/dut/u_tile_0  driver pins 43810/43810  unknown throughout 1024  unknown time 2.3%
    ppe_tb/dut/u_tile_7  driver pins 43810/43810  unknown throughout 17126  unknown time 39.0%
    X: 1024 nets of ppe_tb/dut/u_tile_0 are unknown for part of the window, 1024 of them
       throughout; for example u_banks.g_bank[0].u_sram.u_ram/rd_out[127], ...
    X: 17126 nets of ppe_tb/dut/u_tile_7 are unknown for part of the window, 17126 of them
       throughout; for example scan_in[1], _40837_/Y, _40838_/Y, _40839_/Y, _40840_/Y

``make check-power-selftest`` also shows a single input at X stopping the
activity step and channel 0 at twice its rate failing the bench::

    X: 1 nets of ppe_tb/dut are unknown for part of the window, 0 of them throughout;
       for example fft_valid
    ERROR at 12744.4 ns: channel 0: symbol 1 began at cycle 13059, ready at 23297
       with a period of 20480 cycles

3 Result
========

Run W5 (``make check-power POWER_RUN=W5``, 2 h 18 min with three netlist
runs side by side on a loaded machine) measured the layouts of run C2 with
the testbench and checks of commit d8cdccb, run from the working tree before
that commit; its table names the commit current when the report was written.
No net was at X in any of the fifteen windows. In mW of standard cells, both
levels with their clock trees:

=============  ================  ================  ===================  ===================  =====  ===========================
Configuration  Full load, M = 1  Full load, M = 2  Two channels, M = 1  Two channels, M = 2  Idle   Idle and two-channel shares
=============  ================  ================  ===================  ===================  =====  ===========================
4096           34.227            21.767            10.383               7.316                2.523  7.4%, 30.3%
2048           34.232            21.952            10.459               7.371                2.524  7.4%, 30.6%
mixed          34.673            21.837            10.451               7.391                2.523  7.3%, 30.1%
=============  ================  ================  ===================  ===================  =====  ===========================

Every share meets its target (idle at most 15%, two channels at most 38%)
in every configuration. ``M`` = 1 is the heavier full load everywhere,
because a tile finalizes once a symbol period instead of once in two. The
largest full load is that of the mixed configuration, 34.673 mW of cells
and 78.9 mW of banks (estimate); the heaviest tile there draws 4.054 mW.

The busy fraction of each tile (its root clock gate running) is listed
below for full load and the two-channel run at ``M`` = 1.

=============  ===============================  ========================
Configuration  Full load, tiles 0 to 7, %       Two channels, tiles 1, 4
=============  ===============================  ========================
4096           41 40 41 41 41 41 41 41          41, 40
2048           41 41 41 41 41 41 41 41          41, 41
mixed          41 46 41 41 56 41 41 41          41, 40
=============  ===============================  ========================

At ``M`` = 2 every busy tile is busy 70% to 71%, since it waits with its
clock running for the probe's second symbol, a period after the first. In
the mixed full load the two 4,096-subcarrier tiles wait longer for the
output port while the others send, which makes them busy 46% and 56%.

The tiles now draw alike whatever their size, 3.67 to 4.05 mW at full load,
because each handles 102.4 million subcarriers a second. At full load the
top takes 4.34 mW (1.25 mW of it clock tree); with two channels busy 2.04
mW, and the six idle tiles 0.16 mW each. The two-channel share no longer
depends on which pair runs: all three configurations give 30.1% to 30.6%.

4 Not measured
==============

Only ``M`` = 1 and 2 were run; longer probes keep a tile waiting longer per
finalize and, like ``M`` = 2, draw less. Other busy pairs than channels 1
and 4 were not run, since every configuration's tiles of one size draw
alike. The banks' power rests on their typical-only view, an estimate, and
the activity has no glitches (zero-delay simulation).
