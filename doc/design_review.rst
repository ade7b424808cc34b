.. ===========================================================================
.. design_review.rst   Review findings against the plan and their cover
.. ===========================================================================

=========================
Itacare-PPE design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second set of cases was later found by
reading the plan and the requirements. Each finding below gives its failing
case, its severity, the fix adopted or the reason for none, and the test or
run that covers it. The status column states the outcome of the latest run of
that test, named as in the run table (``runs/runs.rst``). Findings L1 to L7
came after the first whole sign-off of the top, L1 from that run and L2 to
L7 from a review of the routed design for closure. F2 came from the power
run W3 and F3 from run W4. P1 to P4 came from a review of release 1.1 as a
chip integrator reads a hand-off. E1 to E6 came from a review of release 1.2
for metal-only changes after the base layers are made. N1 to N5 came from
a review of the plan of release 2.0, the next full-mask revision.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 32 7 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
     - Status
   * - R1
     - With band edges 0 to 147 and 3,948 to 4,095 unflagged, forwarding only
       probe subcarriers hid ``last``, and an LFSR stepped per received
       subcarrier gave the wrong sign on 1,910 of 3,800 subcarriers.
     - high
     - The top forwards the symbol's last subcarrier as an end-of-symbol
       marker, and ingest computes each pattern bit from the index by
       jump-ahead.
     - bench ``exclusions``, ``golden``
     - passed (B2)
   * - R2
     - The kit's SRAM model ORs each write into the word and starts at X, so
       ``M = 2`` with ``I = 1`` twice reads 3.
     - high
     - The project's own macro model overwrites and reads X except in the
       cycle after a read; it is used in every simulation and in sign-off.
     - bench (all runs), sign-off gatesim
     - passed (B2, gatesim of T2)
   * - R3
     - A response with an excluded band after a full one reads the old words
       as included subcarriers; the same after power-up or a reset.
     - high
     - Pass 3 clears each word after reading it, and every core reset clears
       all 2,048 words before a probe is accepted.
     - bench ``exclusions``, ``resets``; bank-enable counts
     - passed (B2)
   * - R4
     - ``H = 0`` with nonzero power reaches the reciprocal; ``H = (1, 0)``
       takes almost all the energy; fewer than two slots divide by zero.
     - high
     - A coherence threshold against ``M`` times the power sum excludes such
       slots, the reciprocal saturates, and fewer than two included slots
       set fit failed with zero coefficients. The model showed that a weak
       but coherent slot, ``(46, 0)`` among full-scale slots, still took 99%
       of the energy, so pass 2 also zeroes any slot more than ``2^f`` below
       the response's mean power.
     - bench ``exclusions``; RTL assertions on solver and reciprocal outputs
     - passed (B2)
   * - R5
     - Unscaled power overflows 24 bits, and 16 samples of -32,768 under a -1
       pattern bit wrap the 20-bit sum.
     - medium
     - Stripped samples saturate at +/-32,767, and power is rounded and
       shifted right by 12 before it is summed.
     - model self-check; bench ``exclusions``
     - passed (B2)
   * - R6
     - A noise ratio formed in pass 3 from a 20-bit coefficient had a floor
       near -20 to -32 dB.
     - medium
     - Pass 2 forms the ratio from the exact sums, subtracting before any
       rounding, and stores it in place of the power sum.
     - model self-check at -6, -18 and -30 dBFS; bench ``exclusions``
     - passed (B2)
   * - R7
     - A closed root gate held a seed write back until the next probe; a
       gate closed in pass 3 held a stale beat through a core reset.
     - medium
     - Synchronizers, crossings, configuration and status registers and the
       root-gate enable sit above the root gate, and the synchronized reset
       is ORed into every gate enable.
     - bench ``ring``, ``resets``; four-state simulation
     - passed (B2, four-state)
   * - R8
     - Eight unrotated banks with their channels do not fit a 160 um tile or
       a 700 um top.
     - medium
     - The tile's width comes from its bank row (about 180 um) and the top's
       2:1 outline from four tiles and three channels (about 760 x 380 um).
     - floorplan check in CI
     - passed (P3)
   * - R9
     - West registers clocked at about 70 ps against a 265 ps spine stage
       need about 220 ps of hold delay on each FFT bit, and the ranging
       launch loses about 417 ps of setup.
     - medium
     - The first FFT spine stage and the last ranging stage take taps down
       the main tree (the FFT stage at 80% of its insertion, since it feeds
       decision logic), and hold cells on the FFT bits are budgeted.
     - sign-off timing at the top (hold at FF, setup at SS)
     - passed (U5)
   * - R10
     - The macro asks 50 ps of hold at every input, which a bank-side flop
       at FF misses on 1,104 pins a tile.
     - medium
     - The bank clock pins are tapped about 30 ps ahead of the bank-side
       registers.
     - sign-off timing of the tile (hold at FF)
     - passed (T2)
   * - R11
     - The west budgets left out the 5% derate.
     - low
     - The budgets state 296 ps before derate for the west output and at
       least 30 ps of capture insertion for the west input.
     - sign-off timing at the top (setup at SS)
     - passed (U5)
   * - R12
     - Counted from the pin, east insertion and clock-to-output exceed the
       506.6 ps left after the 440 ps external delay.
     - high as raised
     - Not adopted. The east budget counts from the mean clock arrival, as
       the limits state, and the east registers lie within 5% of the period
       of that mean.
     - sign-off port budgets and port-register skew at the top
     - passed (U5)
   * - S1
     - Nothing marked a probe's first symbol, so after a reset in mid-probe
       every response mixed two modems.
     - high
     - FFT bus bit 47 marks a probe start. The top holds it per channel and
       forwards it, and a tile begins a response only at a start.
     - bench ``drop``, ``resets``
     - passed (B2)
   * - S2
     - Unwrapping against the previous included slot lost a whole turn
       across a 100-subcarrier exclusion band at a 32-sample offset.
     - medium
     - The unwrap reference advances through excluded slots by a smoothed
       step, and the next included slot is unwrapped against the prediction.
     - model self-check at known offsets; bench ``exclusions``
     - passed (B2)
   * - S3
     - After a dropped probe the MAC could not tell which modem a response
       belonged to.
     - medium
     - The header beat carries a per-tile sequence number that every probe
       start advances, dropped ones included.
     - bench ``drop``
     - passed (B2)
   * - S4
     - An asynchronously asserted reset fed synchronous resets and gate
       enables directly, so a ranging record could leave half cleared.
     - medium
     - Each reset synchronizer is followed by two plain flops, and every
       synchronous reset and gate enable is taken from the second.
     - bench ``resets``; sign-off crossings
     - passed (B2, crossings of T2)
   * - S5
     - A write of ``M`` or the seed during a response had no defined effect.
     - medium
     - ``M``, the seed and the threshold are copied into working registers
       at each probe start, so writes and ring resets affect the next
       response.
     - bench ``ring``, ``resets``
     - passed (B2)
   * - S6
     - The rounded power made the noise ratio of a clean subcarrier negative,
       and an unsigned field wrapped to full scale.
     - medium
     - The ratio is unsigned and clamped to zero, and saturates at 4.
     - model self-check; bench ``exclusions``
     - passed (B2)
   * - F1
     - Eight identical hardened tiles cannot hold their own ring node number.
     - medium
     - Each tile claims node field 1 and lowers the field of every passing
       header, so tile ``c`` is node ``c + 1`` at the ring input.
     - bench ``ring``
     - passed (B2)
   * - L1
     - The west output registers sit on the short branch from the pin for the
       func budget, but the limits timed every port in ``shift`` from the mean
       clock arrival, so their -min of 0 read as +0.567 ns and no layout met
       both modes.
     - medium
     - The limits give ``fft_*`` and ``rng_*`` in ``shift`` a 4.5 ns budget
       against the pin, and the shift constraints time both directions from
       the pin.
     - sign-off sdc at the top
     - passed (V1, C1)
   * - L2
     - The top's core_clk chains 0 to 6 held 7,704 to 7,712 flops through the
       tiles and chain 8 the top's 3,495 flops, so shift time followed the
       longest chain.
     - medium
     - Each core_clk chain runs through the seven core_clk chains of one tile
       and then through a strip of the top's own flops, cut by placement; the
       ring_clk flops keep chains 7 and 9. The chains hold 7,182 or 7,183
       flops.
     - ``make check-scan`` on the routed netlists, longest chain at most 2%
       over the mean, and its self-test; top unit test of the chain wiring
     - passed (U8, C1)
   * - L3
     - Hold at the top was +4.1 ps at FF against the 10 ps that the tile
       keeps.
     - medium
     - The worst paths were scan hops between registers on different gated
       leaves, four of them on the west branch, and routing took 6 ps from
       the global route's estimate. The top's repair keeps 18 ps in hand.
       Top hold is now +12.0 ps; the tile's own +10.2 ps paths are the worst
       of the flat netlist.
     - sign-off slack at FF, flat timing, hold classes in the run record
     - passed (C1, F2)
   * - L4
     - The power figures disagreed: sign-off gave 30.5 mW a tile and
       248.1 mW for the top, the power-shares check about 115 mW.
     - medium
     - Sign-off adds the locked 2.5 mW a bank to the banks' own typical
       power (20 mW a tile) and averages the whole run of one tile, while
       the shares check took 5.6% of pins from the RTL and left the rest to
       propagation. The check now simulates the routed netlists of both
       levels, and full load keeps all eight channels busy back to back.
     - ``make check-power``, power record W3
     - done (W3): full load 33.4 mW of cells, 76.8 mW of banks
   * - L5
     - The top's IR (1.57% of its 1.6% share) and the two-channel share
       (35.3% of 38%) had little room, and the top was placed again for L2
       and L3.
     - medium
     - Both were measured again on the new layout. The IR check now takes
       each bank at 2.5 mW in place of its view's figure (it had added
       both), and compares each level with its share.
     - sign-off ir, ``make check-ir``, ``make check-power``
     - IR passed (C2): top 1.57% at sign-off, VDD 1.78% and VSS 1.60%
       of 3% at 1.25 x full load. Two channels met (W4, C2): 36.6% of
       38%, after finding F2
   * - L6
     - The documents still said that checks needing the tree or routing had
       not run and that routed views were not built.
     - low
     - Statuses, the integration notes and the README follow the clean
       runs C1 and C2.
     - this document, the integration notes, the README
     - done (C2)
   * - L7
     - CI took about 33 minutes against an aim of 20.
     - low
     - Each level's bench, coverage and mutants run beside the placement,
       equivalence and early checks, with no step dropped.
     - ``.ci/run``
     - 11 steps in 907 s (15 minutes) at commit e9ca136, beside a
       sign-off run
   * - F2
     - The two-channel run took one round, so its window ran from channel
       3's probe start to the end of the same response. That tile was busy
       99.9% of the window against 67% at full load and drew 3.00 mW against
       2.05 mW, which put the share at 38.3%.
     - medium
     - The two-channel run takes the workload's two rounds with the same
       schedule, so both windows hold the waits between probes. The tile is
       now busy 81% of the window.
     - ``make check-power``, power record W4
     - met (W4, C2): 36.6% of full load
   * - F3
     - A core reset opens the finalize unit's stream clock while
       ``arrival[2]`` and ``slot_odd`` still hold their power-up values, so
       in the first reset cycle the slot registers load a bank word that no
       read requested. The power run of release 1.1 saw it as X on channel
       7's tile (record W4, section 5).
     - low
     - ``slot_load`` gains ``& ~rst`` (``eco/rtl.patch``), made in metal on
       release 1.3's tile through spare group 01, REVISION 0x0104.
     - ``check-slot-reset`` (five random start states with a load pending,
       the slot registers compared through reset) and its self-test, which
       fails on the unpatched RTL; release 1.4 sign-off
     - passed (C5, CI): five seeds on the patched RTL; the self-test fails
       all five on release 1.3's RTL
   * - P1
     - The workloads gave every channel one whole symbol a turn, so a
       4,096-subcarrier channel had twice the bus time of a 2,048 one and
       the bus carried 990 probe subcarriers in 1,000 cycles. A
       4,096-subcarrier tile drew 6.3 mW against 2.05 to 3.3 mW, and the
       two-channel share depended on the pair (channels 1 and 4 would have
       drawn about 48% of full load).
     - high
     - Each channel's symbols are ready one period of ``10 N`` cycles apart
       and the bus carries them whole in order of readiness; the testbench
       fails a symbol outside its period. The shares are judged in the
       all-4,096, all-2,048 and mixed configurations, each against its own
       heavier full load of ``M`` = 1 and 2, over windows of whole rounds.
     - bench rate monitor and its fault (``+rate_fault``); ``make
       check-power``, power record W5
     - met (W5, C3): idle 7.3% to 7.4%, two channels 30.1% to 30.6%
   * - P2
     - The power check counted time at X as no toggle: 1,024 bank output
       nets of every tile through the idle run and 17,126 nets of tile 7.
     - medium
     - The activity step fails on any net at X in the window. The power
       runs alone start the bank model from seeded random data and hold its
       output between reads; functional simulations keep its X.
     - ``make check-power`` and its self-test; the step failing on release
       1.1's idle run (record W5)
     - passed (W5, C3): no net at X in fifteen windows
   * - P3
     - The flow's final stage read its constraints before extraction, so an
       output budget's reference register came from unextracted wires: -5.8
       ps at ``scan_out[0]`` against sign-off's +53.5 ps.
     - low
     - The final stage reads the constraints again over the extracted wires
       and reports both modes. Hold now agrees within 1.9 ps. The rest is
       traced to the extraction (up to 17.6 ps on a path) and to the
       timers' treatment of an output's reference register (78.7 ps at
       ``scan_out[0]``, where the layout tool takes its early arrival and
       sign-off its late one); neither was changed.
     - final report against sign-off, record Q1
     - open: setup at output ports and extraction differ as stated
   * - P4
     - Sign-off's drc check ran the deck on a draw of a fifth of each
       layout's 10 um windows (578 of the top's 2,888), and no document said
       so.
     - medium
     - Three further draws of each level on the release layouts, seeds
       chosen so that the draws together cover the most windows, and the
       share stated in the README.
     - drc runs D1 and D2, record ``runs/d1_drc_coverage.rst``
     - passed (D1, D2): 133 of 252 tile windows (52.8%), 1,542 of 2,888
       top windows (53.4%), no violation
   * - E1
     - The requirements ask for ECO scripts, and a metal-only change after
       the base layers are made had no spare cells to use, no stage to make
       it and no register that tells one layout from another.
     - high
     - Spare groups in both levels' base layers, REVISION at address 0x03
       of the top's node, and a scripted ECO stage on the routed database
       with a metal-only sign-off configuration for each level.
     - ``check-spares``, ``check-revision``, ECO trials X1 to X7 (record
       ``runs/x1_eco_trials.rst``), metal-only release 1.4 (record
       ``runs/c5_metal_only_release.rst``), drc of every window of the
       patched wires (``drc_windows.py --patched``, run D3)
     - passed (C4, X1 to X7, C5): release 1.4 signed off as a metal-only
       change of both levels
   * - E2
     - The top's sign-off in shift timed the tiles through their func views,
       so the shift timing across the hierarchy rested on the flat timing
       check alone, and an integrator had no shift view.
     - medium
     - Liberty at SS, TT and FF for each mode and level, each written in a
       session of its own from that mode's constraints. The top's shift
       sign-off runs at the kit's other names of those corners (WC, TC, BC)
       and reads the tile's shift views there.
     - sign-off of the top in shift, ``views-check``
     - passed (C4)
   * - E3
     - Synthesis keeps only register names, so a patch copied cone by cone
       from the resynthesized tile touches almost every net of the 64 slot
       bits, where about ten spares lie within 20 um.
     - high
     - The ECO edits the routed netlist at named points, and the
       resynthesized netlist is the equivalence check's reference only. The
       path's slack is read before the patch, through pins that the patch
       names (``eco_watch``). Synthesis spread ``slot_load`` over the
       loads of both registers' inverted outputs, so the patch takes an
       inverter and a NAND2 for each register in place of one inverter and
       a NOR2 on a common net.
     - ECO trial X4, release 1.4's tile patch (``eco/ppe_tile.tcl``): the
       ECO report's slack through the watched pins, sign-off's equiv
       against the resynthesized patched RTL, frozen check
     - passed (C5): the load paths kept +239.3 and +269.9 ps of setup at the
       start and the new paths +97.8 ps after; equiv and frozen pass
   * - E4
     - The top's register read is a case statement, so synthesis folds
       constant bits into the decode; bit 2 of 0x0103 would have no gate
       left to reconnect for 0x0104.
     - high
     - Sixteen tie pairs and sixteen AND2 read terms instantiated in a
       wrapper, kept by synthesis and layout; each unused tie is placed
       beside its pair.
     - ``check-revision``: gate-level test of the routed top that moves each
       bit to its other tie; bench reads 0x0103 and writes it
     - passed (C4)
   * - E5
     - Spare flops placed before stitching have no listed clock, placed
       after they lie outside every chain; spare gates with tied inputs
       have constant outputs.
     - medium
     - Spare flops are clocked from a gated leaf of a scan clock and
       stitched with D tied, in the global placement stage before the
       chains. From release 2.0 the leaf is that of the register nearest
       to the flop. All spares carry the prefix ``spare_``. Sign-off's structure
       check finds no constant output among them and fails an allowance
       that matches no finding, and the frozen check fails an exception
       that matches no change, so neither names the prefix.
     - ``check-scan``, ``check-spares``, ``check-gating``, sign-off
       structure and equiv
     - passed (C4)
   * - E6
     - Nothing tied a rebuilt release database to the GDS handed off, and
       keeping the base layers alone would let an ECO reroute the tile's
       clock and port nets while the top is not placed again.
     - medium
     - A release commits the hashes of its routed databases
       (``release/N.tsv``); the frozen start is rebuilt from the release's
       commit and used only when every hash matches. The frozen checks of
       both levels keep base layers, pins, pin order, outline and clock
       tree, and the patched tile's timing views are compared with the
       release's before the top's sign-off.
     - ``release-start`` on releases 1.2 and 1.3, frozen check in X6, X7
       and release 1.4, ``tile-views-compare`` (with a self-test)
     - passed (C5): the rebuild matched ``release/1.3.tsv`` before each
       level's run, both frozen checks passed, and no view value moved by
       more than 0.03 ps

   * - N1
     - With REVISION defined once in the RTL and read from it by the
       testbench and the REVISION check, a fold of release 1.4's patch that
       left 0x0104 (or a typo such as 0x2000) would read back as expected
       on RTL and netlists, and the check would pass.
     - high
     - The release being made stands once, in ``release/number``. Make
       passes it to every bench run as ``+revision``, and the testbench
       fails a REVISION read without it. The RTL keeps its own constant,
       and ``check-revision-source`` fails when the two differ.
     - bench (runs with ``+revision``), ``check-revision-source`` and
       ``check-revision``; the top's faults with release 1.4's value
     - passed (C6): the bench check passed at both levels (14 of 14
       items) with ``+revision=0200`` on every run, both REVISION checks passed on the routed top, and
       the top's faults check passed 2 of 2, the bench's ring run and
       ``check-revision-source`` failing with 0x0104 in the RTL
   * - N2
     - A random start of the core reset synchronizer leaves rst low for one
       to three edges in half of its 16 states, so the slot reset case
       would judge edges before the tile sees its reset, or find the
       pending load spent.
     - medium
     - The case draws the synchronizer with the tile, judges no edge
       before the first one that samples reset, takes its reference and
       the pending load at the edge before, holds reset for its minimum of
       16 cycles, and names each run's start latency; make fails unless
       the seeds cover latencies 0 to 3.
     - ``check-slot-reset`` (eight seeds)
     - passed (C6): eight seeds without a mismatch, start latencies 0, 1,
       2 and 3 each named in a seed's log
   * - N3
     - Once the change is in the RTL, the slot reset case has no failing
       RTL left to show that it can fail, and sign-off's mutant of
       ``~rst`` stuck at 1 survives the bench.
     - medium
     - A fault of the tile's configuration removes ``& ~rst`` from
       ``slot_load``, with the case as its command and its failure line
       as the expected message. CI's self-test applies the same patch.
     - sign-off faults check, ``check-slot-reset-selftest``
     - passed (C6): the tile's faults check passed 1 of 1, and CI's
       self-test fails all eight seeds on the same patch
   * - N4
     - The DRC windows of a change came from the rerouted nets only, so a
       moved cell's vacated and refilled rows were checked only where a
       new wire crossed them.
     - low
     - The ECO stage refills the sites of moved, resized and removed
       cells with the final stage's fill, and its report lists each
       changed cell and each fill cell removed or placed, whose windows
       ``drc_windows.py --patched`` adds.
     - ECO self-test, trial X8 that moves and resizes a cell
     - passed (X8): on release 2.0's tile the vacated sites were refilled,
       window (11,3) came from the cell rule alone, the window check failed
       on the default draw and passed with seed 1, lvs passed and the
       frozen check failed on the moved cell
   * - N5
     - Redefining the REVISION fields as counts of full-mask and metal-only
       revisions would read 0x0103 and 0x0104 as metal revisions 3 and 4.
     - low
     - The fields keep their meaning, major and minor release number. A
       full-mask release takes the next major number with minor 0 (release
       2.0 reads 0x0200), a metal-only release the next minor number on
       its base (interface specification, REVISION register).
     - interface specification, ``check-revision`` of release 2.0
     - passed (C6): the interface specification gives the rule and the
       value of each release, and ``check-revision`` reads 0x0200 on the
       routed top
