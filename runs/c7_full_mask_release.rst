.. ===========================================================================
.. c7_full_mask_release.rst   Release 3.0 of both levels
.. ===========================================================================

=========================================
C7: release 3.0, a full-mask revision
=========================================

1 Changes since run C6
======================

Release 3.0 rebuilds both levels from RTL that changes two behaviours at
the ports. The changes are as follows.

- A tile whose channel is disabled while it accumulates gives that response
  up: the top's FFT capture sends the tile a notice word (neither probe nor
  last) behind every word already sent to it, ``tile_control`` goes from
  ACCUMULATE to CLEAR, and the ingest pipeline restarts with every clear.
  The testbench run ``disable_accumulate`` covers it.
- The acknowledges of the register crossings (``tile_regs``, ``top_regs``)
  follow their requests through a core reset, and the hold words change
  only with a load that the ring side paces. The testbench run
  ``reset_reads`` and ``make check-crossings`` cover it.
- REVISION reads 0x0300 and ``release/number`` holds 3.0.
- The spare flops are kept out of the placement repair and, from the clock
  tree on, out of every repair (run K1), so ``check-spares`` passes at both
  levels.
- The hold gate of the tile's status crossing opens in reset as every other
  clock gate does (run J2), and hold repair at global routing keeps 15 ps
  more on the input ports of both levels (runs K2 and K3; record
  ``runs/k3_release3_closure.rst``).

The outlines, floorplans, pins, power grids, bumps and spare plans are
those of release 2.0.

2 Clean run
===========

Run C7 is ``make -j 2 signoff RECORD=1 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ccee5e3, with ``build/`` linked to an empty folder and the
locked limits beside the clone. It synthesized and laid out both levels,
recorded each level's main figures, ran each level's release with the power
check beside them, wrote and checked the hand-off views and ran the
project's checks. ``make`` ended with exit status 0 after 2 h 33 min. The
routed databases had the same hashes as those of trial K3, made from the
same commit in a working build. Each level's release ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1396 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 286 s
    PASS  record       57 of 57 items passed, 0 s
    SIGNOFF PASS ppe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3363 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 238 s
    PASS  record       57 of 57 items passed, 0 s
    SIGNOFF PASS ppe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The views check found 0 faults at both levels::

    ppe_tile: 21 signal pins (222 bits), 2 supply pins, outline 23806.457 um2, 6 Liberty views, 13 files in the manifest, 0 faults
    ppe_top: 21 signal pins (234 bits), 2 supply pins, outline 285359.906 um2, 6 Liberty views, 13 files in the manifest, 0 faults

The main figures of the two levels are listed below against release 2.0.

============================  =====================  =====================
Figure                        C6 (release 2.0)       C7 (release 3.0)
============================  =====================  =====================
tile cells synthesized        36,330                 36,517
tile cells placed and routed  43,166                 43,977
top cells synthesized         7,415                  7,518
top cells placed and routed   20,271                 19,655
tile setup SS, hold FF        +35.1, +11.2 ps        +45.4, +17.3 ps
top setup SS, hold FF         +54.0, +15.3 ps        +27.8, +17.3 ps
top shift setup at WC         +275.0 ps              +568.2 ps
tile shift setup at SS        +794.3 ps              +770.4 ps
tile clock skew (sign-off)    43.8 ps                46.6 ps
flops behind clock gates      99.75% tile, 99.40%    99.74% tile, 99.38%
SLVT cells                    8.29% tile, 8.51%      6.67% tile, 6.88%
mutants, tile and top         90%/75%, 86.7%/90%     90%/75%, 86.7%/95%
============================  =====================  =====================

3 Worst paths
=============

Sign-off's worst path of each check, from the slack items of run C7:

==========  ==============  ===========================================  ===========================================  =========
Level       Check           Start                                        End                                          Slack
==========  ==============  ===========================================  ===========================================  =========
tile        setup func SS   ``u_reciprocal.g_stage[7].quotient[1]``      ``u_equalize.excess_low_12[21]``             +45.4 ps
tile        setup shift SS  ``u_regs.status_hold[19]``                   ``u_regs.ring_status[19]``                   +770.4 ps
tile        hold FF         ``u_energy.low_sum[11]``                     ``u_solver.energy_zero``, scan input         +17.3 ps
top         setup func SS   port ``fft_data[49]``                        capture clock gate's enable                  +27.8 ps
top         setup shift WC  port ``ring_rst_n``                          ``u_tile_3/ring_rst_n``                      +568.2 ps
top         hold FF         ``u_arbiter.u_spine_stage.skid_data[52]``    ``u_arbiter.u_spine_stage.out_data[46]``,    +17.3 ps
                                                                         scan input
==========  ==============  ===========================================  ===========================================  =========

The tile's worst setup lies in the equalizer's reciprocal (release 2.0:
a CORDIC stage). The top's worst setup is ``fft_data[49]`` to the enable of
the capture clock gate, as in trial H4 of release 2.0. Both shift figures are paths held to one core period by a bound, not by a clock edge:
the tile's status crossing, and the top's ring reset wire to tile 3's pin.
Hold at both levels lies on internal scan paths, after the repair's 15 ps
more on port inputs (record ``runs/k3_release3_closure.rst``).

4 Project checks
================

The project's checks of run C7 gave the following, all on the release
layouts.

=======================  ====================================================  ======
Check                    Result                                                Verdict
=======================  ====================================================  ======
four-state simulation    no unknown control output after reset, clock gates    pass
                         open and closed
gating and SLVT          99.74% of flops gated, 6.67% SLVT in the tile;        pass
                         99.38% and 6.88% with the top
scan shift               every chain; core_clk chains 7,222 to 7,223 flops,    pass
                         0.01% over their mean
spare groups             tile: 35 groups, 385 cells (0.88%); top: 19 groups,   pass
                         209 cells (1.06%); every spare flop an SDFHx1
spare flop skew          tile core_clk 50.8 ps with and without the spares,    pass
                         top core_clk 569.4 ps; 0.0 ps added in each domain
REVISION                 RTL constant 0300 = release 3.0; routed top reads     pass
                         0300, 16 bits moved to their other tie, 0 errors
IR drop, 1.25 x load     VDD 2.09% (tile 0.38%, top 1.71%), VSS 1.86%          pass
                         (0.31%, 1.55%), of 3%
flat timing              func +27.8 ps setup, +17.3 ps hold; shift +429.6 ps   pass
                         setup, +17.3 ps hold
slot reset case          8 seeds, latencies 0 to 3, no mismatch                pass
register crossings       5,710 loads and 8,628 toggles checked, 0 violations   pass
equivalence              tile 1,368 compare points in 11 s, top 958 in 4 s,    pass
                         equivalent
power shares             idle 7.3% to 7.4%, two channels 30.1% to 30.6%,       pass
                         largest full load 34.985 mW of cells
views                    0 faults, six Liberty views a level                   pass
=======================  ====================================================  ======

The flat shift figure is the core reset's recovery check at tile 3's
synchronizer (``core_rst_n`` to ``u_tile_3/u_core_reset.release_first``),
held to one core period like the top's reset wires in section 3; release
2.0 read +85.0 ps on the same path.

5 Other runs of this release
============================

**R2.** ``make release-start RELEASE=2.0`` from a checkout of commit
05d9c13 built commit 7073ff0 in a worktree and checked it against its
manifest::

    PASS 8 files equal release/2.0.tsv

**R3.** After the release, the comments of ``tile_regs`` and ``top_regs``
were corrected on their own lines (commit ebd26bc). ``make synth`` in the
working build of K3 then wrote netlists of both levels byte-identical to
those of the release's synthesis; the layout was not run again.

**Y1.** ``make check-crossings`` at commit ebd26bc judges both ring-side
copies of the status crossings at every falling ring edge from the fourth
edge after each ring reset, against the values that the core side held in
the last 8 ring cycles. In the run from unknowns (seed 1) the check took
8,418 samples over 41 ring resets with 0 violations, and found 121 of the
123 first-frame samples older than 8 ring cycles, the limit that the
interface specification states in section 6. The 16 runs from random
starts of ``tile_regs`` and ``top_regs`` passed as well. The faults
``status_sample_late`` and ``responses_sample_late``, which take an
acknowledge one ring cycle late, failed it with 41 and 40 violations, each
at the fourth edge after a ring reset.

6 DRC coverage (D5)
===================

Run D5 ran sign-off's drc check again on the release 3.0 layouts with
further seeds (``signoff run signoff/LEVEL.toml --only drc --seed N -j J``,
each with its own ``--out``), from commits f7c101b and b4c263a, whose ``signoff/``,
``designs/`` and ``constraints/`` are those of ccee5e3, in the working
build of K3, whose final databases have the hashes of ``release/3.0.tsv``.
Seeds were taken in order, not chosen for new windows. ``python3
scripts/drc_windows.py`` gives the union of the draws, with C7's release
draw as seed 0. Every run passed the check (``PASS  drc  3 of 3 items
passed``).

=====  ======  ======  =====  =============  ======
Level  Seed    Drawn   New    Union          Time
=====  ======  ======  =====  =============  ======
tile   0       51      51     51 (20.2%)     C7
tile   1       51      29     80 (31.7%)     1053 s
tile   2       51      20     100 (39.7%)    1050 s
tile   3       51      16     116 (46.0%)    1048 s
tile   4       51      9      125 (49.6%)    942 s
tile   5       51      5      130 (51.6%)    950 s
tile   6       51      8      138 (54.8%)    932 s
top    0       578     578    578 (20.0%)    C7
top    1       578     369    947 (32.8%)    4102 s
top    2       578     298    1,245 (43.1%)  4183 s
top    3       578     249    1,494 (51.7%)  3264 s
top    4       578     206    1,700 (58.9%)  2167 s
=====  ======  ======  =====  =============  ======

The tile's runs went at ``-j 2``, three side by side; the top's seeds 1 and
2 at ``-j 4``, seed 3 at ``-j 6`` and seed 4 at ``-j 8``. The draws
together cover 138 of the tile's 252 windows (54.8%) and 1,700 of the
top's 2,888 (58.9%). The markers in the rules that stock blocks break too
(about 20,000 in each tile run and 555,000 in each top run) are not
judged, as in the release run.

7 Sign-off repeated at commit 057e4db (C8)
==========================================

Commit 057e4db changes only the make recipe of the crossing check: make no
longer echoes the loop of random starts, so that the check's output says
``CROSSING FAIL`` only when a run fails. Run C8 is ``make -j 2 signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with ``build/``
linked to an empty folder and the locked limits beside the clone; it
records nothing.

- The eight routed databases have the sizes and hashes of
  ``release/3.0.tsv`` (compared after the run).
- ``SIGNOFF PASS ppe_tile: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` and ``SIGNOFF PASS ppe_top: 31 passed; not applicable:
  frozen, antenna, rebuilt``; lock 2 of 2 at each level.
- Faults: 3 of 3 at each level. Tile: slot_load_without_reset ("SLOT RESET
  FAIL"), status_acknowledge_in_reset ("CROSSING FAIL"),
  disable_notice_ignored (caught by the bench). Top:
  revision_previous_release_source ("REVISION FAIL"),
  responses_acknowledge_in_reset ("CROSSING FAIL"),
  revision_previous_release_bench (caught by the bench).
- Slack as in C7: tile setup +45.4 ps and hold +17.3 ps, top +27.8 ps and
  +17.3 ps; flat func +27.8/+17.3 ps, flat shift +429.6/+17.3 ps.
- Project checks after the sign-off as in C7: IR VDD 2.09%, VSS 1.86%;
  idle 7.4%, two channels 30.6% at worst, largest full load 34.985 mW of
  cells; spare skew 0.0 ps added; scan chains unbroken, longest 0.01%
  over the mean; equivalence of the tile (1,368 compare points) and the
  top (958); the crossing check passes the run from unknowns and 16
  random starts. ``make`` ended with exit status 0 after 2 h 22 min.

8 Not run or open
=================

- Sign-off's DRC has covered 54.8% of the tile's windows and 58.9% of the
  top's (section 6), not the whole die.
- The pictures in ``doc/images`` were drawn from the K3 build, whose
  databases have the hashes of ``release/3.0.tsv``.
- The mutants that survive are listed in the README (section 5); those that
  are not equivalent have no test yet.
- The first frame after a ring reset may read a status value from before
  the reset, or after power-up any value; the interface states it, and the
  RTL was not changed for it.
