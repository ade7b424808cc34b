.. ===========================================================================
.. runs.rst   Table of synthesis, placement and testbench runs
.. ===========================================================================

==================
Itacare-PPE runs
==================

1 Run table
===========

Every run that produced a figure of the README is listed below, newest last.
Times are in ps at SS 0.63 V 100 C, func mode, with 5% derate and 30 ps of
setup uncertainty. Placement figures are those of the placer's own timing
with estimated wires and ideal clocks. Hold, overflow and DRC are given only
once the clock tree and routing have run.

=====  =======  ========  ==================  ========  ======  =====  ========  =====  ============================
Run    Commit   Level     Stage reached       WNS       TNS     Hold   Overflow  DRC    Cells, area
=====  =======  ========  ==================  ========  ======  =====  ========  =====  ============================
S1     c795ddb  ppe_tile  synthesis           met       0       --     --        --     43,559 cells, 8,606 flops
S2     8d81794  ppe_tile  synthesis           +2        0       --     --        --     35,988 cells, 6,614 flops
P1     662b466  ppe_tile  detailed placement  +22.1     0       --     --        --     40,439 placed, 55% util.
P1     662b466  ppe_top   detailed placement  +106.4    0       --     --        --     17,689 placed
P2     1b48ace  ppe_tile  detailed placement  +26.4     0       --     --        --     35,988 synthesized
P2     1b48ace  ppe_top   detailed placement  -2,329.2  -2,329  --     --        --     7,330 synthesized
P3     f807cb0  ppe_top   detailed placement  +95.4     0       --     --        --     7,330 synthesized
P3     85fcaed  ppe_tile  detailed placement  +26.4     0       --     --        --     35,988 synthesized
P3     85fcaed  ppe_top   detailed placement  +105.0    0       --     --        --     7,330 synthesized
B1     8367db8  both      testbench           --        --      --     --        --     8 of 10 runs passed
B2     1f1b9e4  both      testbench           --        --      --     --        --     10 of 10 runs passed
W1     c735609  both      power at TT         --        --      --     --        --     idle 3.3%, two channels 32.2%
T1     307ee0c  ppe_tile  GDS, sign-off       +33.2     0       +10.2  0         0      40,657 placed, 5,961 um2
T2     a797bcc  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      36,559 synthesized, 5,961 um2
T3     56f494d  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      36,559 synthesized, 5,961 um2
T4     f974d36  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      same layout, GDS streamed again
U1     834474a  ppe_top   GDS, sign-off       met       0       met    0         0      17,952 placed, nine checks fail
U2     8952046  ppe_top   sign-off, no drc    met       0       -336   0         --     four checks fail
U3     c886aa6  ppe_top   sign-off, no drc    met       0       met    0         --     sdc (pending), ir 2.28%
W2     c97fbaf  both      power at TT         --        --      --     --        --     idle 5.8%, two channels 35.3%
U4     c97fbaf  ppe_top   GDS, sign-off       +64.6     0       +4.1   0         0      19,107 placed; drc, levels fail
I1     c97fbaf  both      IR at 1.25 x load   --        --      --     --        --     VDD 2.14%, VSS 1.96% of 3%
U5     f974d36  ppe_top   GDS, sign-off       +64.6     0       +4.1   0         0      19,107 placed; levels fails
U6     f974d36  ppe_top   levels alone        --        --      --     --        --     levels passes
F1     f974d36  both      flat timing         +33.2     0       +4.1   --        --     both netlists and SPEF
I2     f974d36  both      IR at 1.25 x load   --        --      --     --        --     VDD 2.38%, VSS 2.14% of 3%
V1     45d1663  ppe_top   lock and sdc        --        --      --     --        --     west shift on pin timing: pass
U7     5252fbe  ppe_top   sign-off, partial   +50.2     0       +12.8  0         --     balanced chains; clocks fails
U8     27b11f9  ppe_top   timing checks       +49.2     0       +12.0  0         --     tail registers close chain 0
F2     27b11f9  both      flat timing         +33.2     0       +10.2  --        --     U8 with the tile of T4
I3     65684ed  both      IR at 1.25 x load   --        --      --     --        --     U5 layout, banks at 2.5 mW
C1     d8438fe  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      release; same layout as T4
C1     d8438fe  ppe_top   SIGNOFF PASS        +49.2     0       +12.0  0         0      release; 19,353 logic cells
W3     6c61457  both      power at TT         --        --      --     --        --     idle 7.5%, two channels 38.3%
I4     68e2af3  both      IR at 1.25 x load   --        --      --     --        --     C1 layouts: VDD 1.82%, VSS 1.63%
W4     479bf84  both      power at TT         --        --      --     --        --     idle 7.5%, two channels 36.6%
C2     479bf84  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      release 1.1; same layout as C1
C2     479bf84  ppe_top   SIGNOFF PASS        +49.2     0       +12.0  0         0      release 1.1; checks all pass
Q1     b46d501  both      final stage report  --        --      --     --        --     C2 databases; outputs unchanged
W5     d8cdccb  both      power at TT         --        --      --     --        --     3 configurations: idle 7.4%, two 30.6%
I5     aef9007  both      IR at 1.25 x load   --        --      --     --        --     C2 layouts: VDD 2.02%, VSS 1.81%
D1     4f3cd57  ppe_tile  drc, 3 more seeds   --        --      --     --        0      133 of 252 windows, 52.8%
D2     4f3cd57  ppe_top   drc, 3 more seeds   --        --      --     --        0      1,542 of 2,888 windows, 53.4%
C3     5411fbe  ppe_tile  SIGNOFF PASS        +33.2     0       +10.2  0         0      release 1.2; same layout as C2
C3     5411fbe  ppe_top   SIGNOFF PASS        +49.2     0       +12.0  0         0      release 1.2; checks all pass
X1     490abdf  ppe_tile  ECO trial, 1.2      +26.9     --      +9.6   --        0      tie load moved; frozen pass
X2     746f4b2  ppe_tile  ECO trial, 1.2      +26.9     --      +9.6   --        0      buffer added; frozen fails
X3     e5e2403  ppe_tile  ECO trial, 1.3      +26.3     --      +9.0   --        0      spare inverter; frozen pass
X4     67541ae  ppe_tile  ECO trial, 1.3      +26.3     --      +9.0   --        0      slot_load & ~rst; equiv pass
X5     36bb1ba  ppe_top   ECO trial, 1.2      -5.8      --      +13.9  --        0      tie load moved; frozen pass
C4     ccc4be5  ppe_tile  SIGNOFF PASS        +34.7     0       +9.0   0         0      release 1.3; 35 spare groups
C4     ccc4be5  ppe_top   SIGNOFF PASS        +40.7     0       +14.2  0         0      release 1.3; 19 groups, REVISION
W6     108085e  both      power at TT         --        --      --     --        --     C4 layouts: idle 7.5%, two 30.7%
I6     108085e  both      IR at 1.25 x load   --        --      --     --        --     C4 layouts: VDD 2.37%, VSS 2.19%
X6     fdfd4bf  ppe_tile  ECO trial, 1.3      +26.3     --      +9.0   --        0      spare inverter; frozen pass
X7     ce8c7ce  ppe_tile  ECO trial, 1.3      +26.3     --      +9.0   --        0      a cell moved; frozen fails
C5     38955b5  ppe_tile  SIGNOFF PASS        +34.7     0       +9.0   0         0      release 1.4; metal only, 22 rewired
C5     38955b5  ppe_top   SIGNOFF PASS        +40.7     0       +14.2  0         0      release 1.4; REVISION 0x0104
D3     38955b5  ppe_tile  drc, 3 more seeds   --        --      --     --        0      C5 layout: all 10 patched windows
H1     728d0d9  ppe_tile  slack only          +43.4     0       +3.7   0         0      2.0 RTL; hold repair 10 ps
H2     728d0d9  ppe_tile  slack only          +35.2     0       +5.9   0         0      as H1, hold repair 16 ps
H3     1ce4dbf  ppe_tile  slack only          +35.1     0       +11.2  0         0      hold repair 22 ps; 43,166 placed
H4     1ce4dbf  ppe_top   slack only          +38.0     0       +11.1  0         0      hold repair 18 ps
H5     1ce4dbf  ppe_top   slack only          +54.0     0       +15.3  0         0      as H4, hold repair 22 ps (969c3a9)
X8     7073ff0  ppe_tile  ECO trial, 2.0      +26.2     --      +16.3  --        0      a cell moved, one resized; lvs pass
C6     7073ff0  ppe_tile  SIGNOFF PASS        +35.1     0       +11.2  0         0      release 2.0; 43,166 placed
C6     7073ff0  ppe_top   SIGNOFF PASS        +54.0     0       +15.3  0         0      release 2.0; check-spares fails
D4     7073ff0  ppe_tile  drc, 6 more seeds   --        --      --     --        0      C6 layout: 134 of 252 windows
D4     7073ff0  ppe_top   drc, 2 more seeds   --        --      --     --        0      C6 layout: 1,251 of 2,888 windows
K1     89787e3  ppe_tile  slack only          +42.4     0       +15.4  0         0      spare flops kept from repair
K1     89787e3  ppe_top   slack only          +63.5     0       +10.7  0         0      check-spares passes, not released
J1     ef82f46  ppe_tile  slack only          +33.0     0       +15.3  0         0      release 3.0 RTL, first layout
J1     ef82f46  ppe_top   slack only          +28.6     0       +9.6   0         0      release 3.0 RTL, first layout
J2     b7b1562  ppe_tile  release, stopped    --        --      --     --        --     equiv: spare_04_flop undecided
J3     b43b3ba  ppe_tile  slack, equiv        +39.0     0       +1.3   0         0      hold gate opens in reset
J3     b43b3ba  ppe_top   slack, equiv        +38.9     0       +9.7   0         0      equiv passes
K2     b1350a8  ppe_tile  slack, equiv        +45.0     0       -4.0   0         0      res_ready hold misses at FF
K2     b1350a8  ppe_top   slack, equiv        +61.9     0       +13.7  0         0      primed kept through ring reset
K3     ccee5e3  ppe_tile  slack, equiv        +45.4     0       +17.3  0         0      15 ps more hold on port inputs
K3     ccee5e3  ppe_top   slack, equiv        +27.8     0       +17.3  0         0      internal paths set hold
R2     05d9c13  both      release-start 2.0   --        --      --     --        --     8 of 8 hashes of release 2.0
C7     ccee5e3  ppe_tile  SIGNOFF PASS        +45.4     0       +17.3  0         0      release 3.0; 43,977 placed
C7     ccee5e3  ppe_top   SIGNOFF PASS        +27.8     0       +17.3  0         0      release 3.0; 19,655 placed
R3     ebd26bc  both      synthesis           --        --      --     --        --     netlists equal release 3.0's
Y1     ebd26bc  both      crossing test       --        --      --     --        --     8,418 copies judged, 0 late
D5     f7c101b  ppe_tile  drc, 6 more seeds   --        --      --     --        0      C7 layout: 138 of 252 windows
D5     f7c101b  ppe_top   drc, 4 more seeds   --        --      --     --        0      C7 layout: 1,700 of 2,888 windows
C8     057e4db  ppe_tile  SIGNOFF PASS        +45.4     0       +17.3  0         0      8 of 8 hashes of release 3.0
C8     057e4db  ppe_top   SIGNOFF PASS        +27.8     0       +17.3  0         0      faults 3 of 3 at each level
=====  =======  ========  ==================  ========  ======  =====  ========  =====  ============================

Routed figures are sign-off's, on extracted wires, with hold at FF and DRC the
router's count. The ECO trials give the flow's own timing of the patched
level, whose extraction reads lower than sign-off's, and their commits lie
on scratch branches that were not merged (record ``runs/x1_eco_trials.rst``).

Synthesis figures are the synthesis tool's own estimate of the layout. The
trial global route of P1 used 17.8% of the tile's routing resources with no
overflow, with a worst spot of 117% in a bank channel.

2 Records
=========

The runs that decided something have a record of their own.

=====================================  ===================================================
Record                                 Decision
=====================================  ===================================================
``s1_cell_count.rst``                  cell count at first synthesis, LANES kept at 1,
                                       the finalize logic made smaller
``p2_top_scan_hop.rst``                the scan chain's body turned to end at its tail
``b1_first_bench.rst``                 three RTL faults found by the testbench, fixed
                                       by run B2
``w1_power_shares.rst``                first estimate of the idle and two-channel shares
``m1_mutant_survivors.rst``            tests added for surviving mutants, and the
                                       survivors that no port-level test can reach
``t2_tile_signoff_pass.rst``           configuration entries that closed the tile's
                                       sign-off: SIGNOFF PASS
``t1_tile_first_signoff.rst``          first routed tile: layout, timing and decks pass,
                                       scan, crossing and record entries left open
``u1_top_first_signoff.rst``           first routed top: the misses of runs U1 to U3 and
                                       their fixes (tree repair, GDS, grid, assertions)
``w2_routed_power_shares.rst``         power shares on the routed top
``u4_top_signoff.rst``                 whole sign-off runs U4 and U5 of the top, and
                                       the levels check alone (U6)
``c1_clean_release.rst``               balanced scan chains, hold margin, the clean
                                       build and release 1.0 of both levels (C1)
``w3_netlist_power.rst``               power from the routed netlists' activity, full
                                       load back to back, the two-channel miss
``w4_two_channel_window.rst``          the two-channel run over the workload's two
                                       rounds: 36.6%, met; channel 7's x traced
``c2_clean_release.rst``               clean build and release 1.1 of both levels,
                                       every project check passing (C2)
``q1_final_report.rst``                the final stage's report against sign-off: port
                                       references after extraction, what still differs
``w5_channel_rates.rst``               workloads at each channel's symbol rate, shares
                                       in three configurations, no net at X
``d1_drc_coverage.rst``                drc of the release 1.1 layouts on three more
                                       draws of windows per level (D1, D2)
``c3_clean_release.rst``               clean build and release 1.2 of both levels with
                                       the lock check, every project check passing (C3)
``x1_eco_trials.rst``                  the ECO stage and the metal-only check on
                                       scratch patches (X1 to X7)
``c4_clean_release.rst``               clean build and release 1.3 with spares,
                                       REVISION and views of both modes (C4)
``c5_metal_only_release.rst``          release 1.4 as a metal-only change of both
                                       levels: slot load held in reset, REVISION
                                       0x0104, metal-only sign-off (C5)
``x8_eco_trial.rst``                   a cell moved and one resized by the ECO stage on
                                       release 2.0's tile: refill, drc windows (X8)
``c6_full_mask_release.rst``           release 2.0, a full-mask revision: hold margins
                                       (H1 to H5), worst paths, spare skew, DRC
                                       coverage (C6, D4)
``k3_release3_closure.rst``            closure of the release 3.0 RTL: the spare flop on
                                       a gate without reset, hold on port inputs
                                       (J1 to K3)
``c7_full_mask_release.rst``           release 3.0, a full-mask revision: sign-off of
                                       both levels, worst paths, project checks (C7),
                                       the rebuild of release 2.0 (R2), synthesis after
                                       the comment change (R3), ring-side copies after
                                       a ring reset (Y1), DRC coverage (D5), the
                                       sign-off repeated at 057e4db (C8)
=====================================  ===================================================
