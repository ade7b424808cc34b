.. ===========================================================================
.. specification.rst   Itacare-PPE design specification
.. ===========================================================================

=================================
Itacare-PPE design specification
=================================

1 Design
========

Itacare-PPE is the probe processor and pre-equalizer engine of an
eight-channel DOCSIS upstream OFDMA receiver, built in ASAP7 for a
1.024 GHz core clock. Each of eight identical tiles serves one OFDMA channel.
A tile strips the BPSK probe pattern from every subcarrier of a probe symbol,
accumulates the response and power of each subcarrier in eight SRAM banks, and
then finalizes the response in three passes into pre-equalizer coefficients, a
noise ratio for each subcarrier and a ranging record. The top level captures
the FFT bus and steers each channel's probe subcarriers to its tile, returns
ranging records to the demodulator, arbitrates the tiles' results onto one
AXI4-Stream port and masters the register ring.

The block is built in two levels. The tile ``ppe_tile`` is hardened once and
placed eight times. The top ``ppe_top`` holds the spine logic and the eight
tile instances (64 SRAMs in all). Ports, registers, frame formats and resets
are specified in the interface specification (``doc/interface.rst``).

2 Clocks, resets and modes
==========================

The design has two clocks, and both reach every tile.

=========  ===============================  =========  ==========================================
Clock      Frequency                        Source     Use
=========  ===============================  =========  ==========================================
core_clk   1.024 GHz (period 976.5625 ps)   west pin   ingest, finalize, FFT bus, ranging, results
ring_clk   100 MHz, asynchronous            south pin  register ring and the register nodes
=========  ===============================  =========  ==========================================

Each clock has its own reset input (``core_rst_n``, ``ring_rst_n``), asserted
low and asynchronous at the pins. Each level synchronizes each reset in its own
domain with a two-flop synchronizer followed by two plain flops on the
ungated clock. All synchronous resets and every clock-gate enable are taken
from the second plain flop, so that the internal reset asserts and deasserts
on clock edges. Only the synchronizer flops reset asynchronously, because no
ASAP7 scan flop has an asynchronous reset. The effect and minimum length of
each reset are given in section 6 of the interface specification.

Two timing modes are signed off. In ``func`` both clocks run at their
functional rates. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both
clocks run at 100 MHz. Timing is closed in both modes at SS 0.63 V 100 C with
5% OCV, and hold also at FF. Setup uncertainty is 30 ps and hold uncertainty
8 ps on every clock.

3 Data flow
===========

The FFT bus carries one subcarrier per cycle for all eight channels, with no
backpressure. The top decodes the channel field and loads a tile's input
register only with that channel's probe subcarriers and, after each symbol
that carried one, that symbol's last subcarrier as an end-of-symbol marker. A
disabled tile (``TILE_ENABLE`` register) is sent no subcarrier. A tile
disabled while it accumulates gives up that response, clears its banks
(CLEAR, 256 cycles) and returns to IDLE. A tile disabled after the ``M``-th
marker finalizes and sends its response.

The first symbol of a probe is marked by the probe start bit (``fft_data``
bit 47) on its subcarrier 0. The top holds a start flag for each channel and
forwards it on the first word of that symbol that it sends to the tile, so
that a start is never lost to an excluded band edge. A tile begins a response
only at a probe start. After a reset, after being enabled and after a dropped
probe, a tile therefore ignores symbols until the next whole probe begins.

Every channel samples at 102.4 MHz whatever its FFT size, so a symbol of
``N`` subcarriers is ready once every ``10 N`` core_clk cycles and each
channel takes at most 10% of the bus. The specification models no cyclic
prefix. The bus carries each channel's symbols whole, one subcarrier a cycle,
beginning at least 10 N cycles apart, so eight channels deliver at most 800
subcarriers in 1,000 cycles.

A tile accumulates ``M`` probe symbols and then finalizes the response in
three passes over its banks. The fit pass sends a ranging record to the top,
which drives it out on ``rng_data`` for one cycle. The output pass sends one
header beat and ``N`` coefficient beats, which the top's arbiter passes as one
response, never interleaved with another, through a 32-entry FIFO to the
AXI4-Stream port.

4 Tile
======

4.1 Units
---------

A tile contains the following units, one module per file.

=============  =============================================================================
Unit           Function
=============  =============================================================================
tile_regs      ring node (ring_clk), configuration and status registers, crossing to core_clk
tile_ingest    pattern regeneration, strip, power, pairing, read-modify-write of the banks
tile_banks     eight ``ppe_sram_256x128`` wrappers, write bus, eight-bank read mux, capture register
tile_fit       pass 1: CORDIC vectoring, phase unwrap, least-squares sums, slope and intercept
tile_equalize  pass 2: slope and phase removal, complex reciprocal, noise ratio, energy sum
tile_output    pass 3: unit-energy scaling, result and ranging interfaces with their buffers
tile_control   response state machine, pass sequencing, bank arbitration, clock-gate enables
=============  =============================================================================

Passes never overlap, so the CORDIC is shared between the fit pass
(vectoring) and the equalize pass (rotation), and the sequential divider,
multiplier and square root serve both solves. A core reset opens every
clock gate of the finalize unit, but its slot registers take no bank word
while the reset is asserted (release 1.4). Clock gates and synchronizers
are instantiated through the ``ppe_clock_gate``, ``ppe_sync`` and
``ppe_reset_sync`` wrappers, and every bank through ``ppe_sram_256x128``.

4.2 Response states
-------------------

A tile passes through the following states.

==========  =========================================================================
State       Activity
==========  =========================================================================
CLEAR       after every core reset and every disable in ACCUMULATE, all 2,048 words
            are written with zero, eight banks together, in 256 cycles; probe starts
            are dropped
IDLE        waiting for a probe start; the root clock gate is closed
ACCUMULATE  probe subcarriers are accumulated, end-of-symbol markers counted to ``M``
FIT         pass 1, then the slope, intercept and power solve; the ranging record leaves
EQUALIZE    pass 2, then the energy normalization solve
OUTPUT      pass 3: header beat, ``N`` coefficient beats, each word cleared after its read
==========  =========================================================================

At a probe start in IDLE, the tile copies ``M``, the seed and the exclusion
threshold from its configuration registers into working registers, which hold
for the whole response. A configuration write or a ring reset during a
response therefore affects only the next one. A probe start in any other
state drops that probe whole. The drop is counted (``DROP_COUNT``) and the
tile ignores every word until it is back in IDLE and sees the next start. A
probe start during ACCUMULATE is counted the same way, and the current
response goes on and takes the following symbols, the one that carries the
start included, until it has ``M``. STATUS reads FIT from the ``M``-th marker
until pass 1 begins.

Every probe start, accepted or dropped, advances the tile's 16-bit sequence
number, which a core reset sets to zero. The header of each response carries
the sequence number of its probe, so the MAC can attribute responses to modems
across drops.

The symbol count advances at each end-of-symbol marker. The response size
``N`` is 4,096 when bit 11 of the marker's index is 1 and 2,048 otherwise.
When the count reaches ``M``, the tile enters FIT.

4.3 Memories
------------

Each tile holds one response in eight 256 x 128 banks. A subcarrier slot is
64 bits, and subcarrier ``s`` lies in word ``w = s / 2``, slot ``s mod 2``
(slot 0 in bits 63:0, slot 1 in bits 127:64). Words are interleaved over the
banks, so bank = ``w mod 8`` and address = ``w / 8``. Consecutive words fall
in different banks, so a read of one bank and a write of another can share a
cycle. The banks have no write mask, and every write carries the whole word.

The slot holds different fields in each phase of a response.

=====================  ============  ============  ==================
Phase                  Bits 19:0     Bits 39:20    Bits 63:40
=====================  ============  ============  ==================
accumulate, fit        I sum         Q sum         power sum (24 bit)
=====================  ============  ============  ==================

=====================  ============  ============  ==================
Phase                  Bits 23:0     Bits 47:24    Bits 63:48
=====================  ============  ============  ==================
equalized, output      coefficient   coefficient   noise ratio
                       C_I           C_Q           (unsigned)
=====================  ============  ============  ==================

A bank's ``ce_in`` is asserted only in a cycle that reads or writes it. Read
data is valid only in the cycle after the read, so the capture register
behind the bank mux loads in that cycle and holds through any stall. The
kit's behavioural model of ``fakeram_256x128`` ORs each write into the stored
word. The project's own model of the macro (``sim/fakeram_256x128.v``, used by
every simulation and by the sign-off configuration) overwrites, returns read
data one cycle after a read and X in every other cycle.

4.4 Bank accesses
-----------------

Every bank enable belongs to one of the accesses below, and the testbench
counts them. ``W`` is the number of words that a probe symbol touches (a word
is touched when either of its subcarriers is a probe subcarrier).

=======================  ===================================================
Activity                 Bank enables
=======================  ===================================================
clear of the banks       2,048 writes (256 cycles, eight banks each cycle),
                         after a core reset or a disable in ACCUMULATE
first probe symbol       one write per touched word, with no read
later probe symbols      one read and one write per touched word
fit pass                 one read per word, ``N / 2`` in all
equalize pass            one read and one write per word, ``N`` in all
output pass              one read and one clearing write per word, ``N`` in all
=======================  ===================================================

A response of ``M`` symbols that touch the same ``W`` words therefore asserts
``W (2M - 1) + 5N / 2`` bank enables, and no bank is enabled in any other cycle.

5 Arithmetic
============

This section defines every result bit-exactly. The reference model
(``model/ppe_model.py``) follows it line by line.

5.1 Notation
------------

All values are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two) and ``<<`` a shift left. ``sat(x, b)`` clamps
``x`` to the symmetric range ``[-(2^(b-1) - 1), 2^(b-1) - 1]``.
``rnd(v, r)`` is ``(v + 2^(r-1)) >> r`` for ``r > 0`` and ``v << -r`` for
``r <= 0``. ``sext(x, b)`` reads the low ``b`` bits of ``x`` as two's
complement. ``lz(x, b)`` is the number of leading zeros of ``x`` in a ``b``-bit
field. Angles are in turns: a ``2^-16`` turn unit is written ``t16``, and
likewise ``t12``, ``t20`` and ``t24``.

5.2 Probe pattern
-----------------

The pattern generator is a 12-bit LFSR for ``x^12 + x^9 + x^8 + x^5 + 1``.
Its state ``s`` starts at the seed (``SEED`` register, reset value 3071) for
subcarrier index 0 and advances once per index::

    f       = s[11] ^ s[8] ^ s[7] ^ s[4]
    s_next  = {s[10:0], f}
    b(k)    = s_k[11]

The sequence has period 4,095. Pattern bit 0 means +1 and 1 means -1. Ingest
computes ``s_k`` from the index ``k`` directly, as the product of the jump
matrices ``A^(2^j)`` for the set bits of ``k`` applied to the seed, so an
excluded subcarrier never shifts the pattern.

5.3 Ingest
----------

For each probe subcarrier with index ``k`` and samples ``I``, ``Q``::

    Is  = clamp(b(k) ? -I : I, -32767, 32767)
    Qs  = clamp(b(k) ? -Q : Q, -32767, 32767)
    P   = (Is^2 + Qs^2 + 2048) >> 12

The slot of subcarrier ``k`` accumulates ``Is`` and ``Qs`` into its 20-bit
sums and ``P`` into its 24-bit power sum. In the first probe symbol of a
response, a touched word is written without a read: the slots that carry probe
subcarriers get ``(Is, Qs, P)`` and any other slot of the word gets zero,
which it already holds. In later symbols each touched word is read, the probe
slots are added to, and the word is written back. With ``M`` at most 16 the
sums never wrap: ``16 x 32,767 < 2^19`` and ``16 x 524,256 < 2^23``.

5.4 Inclusion
-------------

A slot with sums ``I``, ``Q``, ``P`` (read as signed 20-bit, signed 20-bit and
unsigned 24-bit) has ``E = I^2 + Q^2``. It is included in the fit when::

    P != 0  and  E != 0  and  E >= (theta * M * P) << 4

``theta`` is the ``THRESHOLD`` register (8 bits, reset value 64). The test
reads ``E / (4096 M P) >= theta / 256``, a coherence bound, so a response sum
of zero or near zero never reaches the CORDIC or the reciprocal. Slot indices
at or above ``N`` are not visited. The fit and equalize passes apply the same
test to the same sums. A response with fewer than two included slots has its
fit failed (section 5.7).

5.5 CORDIC
----------

One CORDIC of 12 iterations serves both passes, with the angle table (``t16``)::

    A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

Vectoring (fit) of ``(I, Q)``::

    x = 4 I,  y = 4 Q,  z = 0
    if x < 0:  x = -x,  y = -y,  z = 32768
    for i in 0..11:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    p = ((z + 8) >> 4) mod 4096                       (phase, t12)

Rotation (equalize) of ``(I, Q)`` by minus ``phi`` (``phi`` in ``t16``)::

    z = sext(-phi, 16),  x = 4 I,  y = 4 Q
    if z >= 16384 or z < -16384:  x = -x,  y = -y,  z = sext(z + 32768, 16)
    for i in 0..11:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    X = x,  Y = y

``x`` and ``y`` fit 24-bit signed registers in both modes. The rotation output
carries the CORDIC gain (about 6.587 with the factor 4), which the unit-energy
scaling of pass 3 removes.

5.6 Phase unwrap
----------------

The fit pass visits every slot ``k = 0 .. N-1`` in order, one per cycle. It
keeps a reference ``r`` (28-bit signed, ``t20``), a step ``st`` (24-bit
signed, ``t20`` per subcarrier) and a first flag, all zero (flag set) at the
start of the pass. At each slot::

    pred = r + st
    if not included:
        r = pred
    else if first:
        u = sext(p, 12),  e = 0,  first = 0
    else:
        e = sext(p - (pred >> 8), 12)
        u = (pred >> 8) + e                           (20-bit signed, t12)
    if included:
        r  = u << 8
        st = st + 4 e

``r``, ``st`` and ``u`` wrap at their widths. The reference advances through
an excluded band by the smoothed step, so an included slot after the band is
unwrapped against the predicted phase and no whole turn is lost. The low 12
bits of ``u`` always equal ``p``, and its upper 8 bits are those of
``pred >> 8`` plus -1, 0 or +1, so the loop closes with one 20-bit add and a
select.

5.7 Least-squares fit and ranging record
----------------------------------------

Over the included slots, with ``k`` the slot index and ``P`` the power sum,
the fit pass keeps these sums in 64-bit accumulators::

    n = count,  Sk = sum k,  Skk = sum k^2,  Su = sum u,  Sku = sum k u,  SP = sum P

With ``n < 2`` the fit fails. The ranging record then has the fit-failed flag
set and zero timing, phase and power, and every slot is treated as excluded
in pass 2. Otherwise the sequential solver computes::

    den    = n Skk - Sk^2
    num    = n Sku - Sk Su
    q      = min(floor(|num| 2^12 / den), 2^24 - 1)
    slope  = sign(num) q                              (t24 per subcarrier)
    v      = Su 2^12 - slope Sk
    b      = sign(v) floor(|v| / n)                   (intercept, t24)
    timing = clamp(slope >> 4, -32768, 32767)         (t20 per subcarrier)
    phase  = (b >> 8) mod 2^16                        (t16)
    power  = min(floor(SP / (8 n M)), 65535)

A timing offset of ``d`` samples gives a slope of ``-d / N`` turn per
subcarrier, so ``d = -timing N / 2^20``. The record leaves as soon as the solve
ends.

5.8 Equalize
------------

Pass 2 visits every slot in order with an angle accumulator ``th``
(24 bits, ``t24``), which starts at ``b mod 2^24`` and adds ``slope`` modulo
``2^24`` after every slot. For slot ``k`` the rotation angle is
``phi = th >> 8`` (``t16``). An excluded slot (or any slot of a failed fit) is
written back as ``C_I = C_Q = 0`` and a noise ratio of 65,535. So is an
included slot whose power lies more than ``2^f`` below the response's mean,
with ``f`` in ``THRESHOLD`` bits 11:8 (reset value 8) and ``power`` the field
of the ranging record::

    (E << f) < ((M M power) << 15)

This floor keeps a weak but coherent slot (``H = (46, 0)`` among full-scale
slots, say) from taking almost all the output energy after the inversion.
It applies in pass 2 only, so such a slot still counts in the fit. Any other
included slot is rotated by minus ``phi`` to ``(X, Y)`` and inverted::

    E  = I^2 + Q^2                                    (40 bits)
    s  = lz(E, 40)
    mt = (E << s) >> 24                               (2^15 <= mt < 2^16)
    rm = floor(2^31 / mt)                             (2^15 < rm <= 2^16)
    C_I = sat(rnd(X rm, 29 - s), 24)
    C_Q = sat(rnd(-Y rm, 29 - s), 24)

This is ``conj(H') 2^26 / |H|^2`` with the rotated response ``H'``. The noise
ratio uses the exact sums, so the small difference of two large numbers is
formed before any rounding::

    D  = M P 4096 - E
    dn = (D << s) >> 20
    NR = 0                                            if D <= 0
    NR = 65535                                        if dn >= 2^22
    NR = min((dn rm + 2^20) >> 21, 65535)             otherwise

``NR`` is ``(M P 4096 / |H|^2 - 1) 2^14``, an unsigned noise-to-signal ratio
with 14 fraction bits. A clean subcarrier whose rounded power makes the ratio
negative reads 0, and ratios of 4 or more read 65,535. The energy
``En = sum (C_I^2 + C_Q^2)`` over the included slots is kept in 64 bits.

5.9 Output
----------

Before pass 3 the solver forms the unit-energy gain from ``En``. With
``En = 0`` the gain is zero. Otherwise::

    e2 = lz(En, 64) rounded down to an even number
    w  = (En << e2) >> 32                             (2^30 <= w < 2^32)
    qs = floor(sqrt(w))                               (2^15 <= qs < 2^16)
    g  = floor(2^31 / qs)
    c_I = sat(rnd(C_I g, 25 - e2 / 2), 24)
    c_Q = sat(rnd(C_Q g, 25 - e2 / 2), 24)

The output coefficients then have a total energy of ``2^44``, unit energy with
22 fraction bits. Each coefficient beat carries ``c_I`` (23:0), ``c_Q``
(47:24) and ``NR`` (63:48), so an excluded slot leaves as zero coefficients
with a noise ratio of 65,535.

6 Throughput and turnaround
===========================

Ingest takes one subcarrier per cycle. A word is read when its first probe
subcarrier arrives and written when its pair is complete. Consecutive words
lie in different banks, so along a band of probe subcarriers a read and a
write never meet on one bank. After a jump in the index a finished word can
find its bank being read, and it then waits in one of two held entries,
which are written back first. Because every symbol arrives whole, a word is
never read again within a few cycles of its write.

The design is built with one lane (``LANES = 1``; the requirements accept 1
or 2), so each of the three passes streams one subcarrier per cycle and reads
one word every two cycles. The equalize pass writes each word back after an
odd number of cycles, so its writes fall in the cycles between its reads and
never meet a read on one bank. The output pass clears each word in the cycle
after reading it.

For one 4,096-subcarrier response the three passes stream 12,288 cycles,
which leaves 511 cycles for everything else before the 12,800-cycle limit from
the last probe subcarrier in to the last beat out. The latency budget is as
follows.

=====================================  ======
Step                                   Cycles
=====================================  ======
FFT capture and spine to the tile      8
ingest pipeline and last write         12
fit pass drain (CORDIC, unwrap, sums)  24
fit solve                              160
equalize pass drain                    40
energy normalization solve             64
output pass drain and header beat      12
spine arbiter, FIFO and east register  16
margin                                 175
total                                  511
=====================================  ======

The testbench measures the figure on a full-band response with the output
free and prints ``FIGURE finalize_cycles N``.

7 Floorplan
===========

The outlines were frozen with the RTL. The figures in this section are those
of the clean build, run C1, whose floorplan, pin and grid stages match the
earlier trial U8 exactly.

7.1 Tile
--------

The tile's width is set by its bank row and its height by 53% utilization.
Utilization is standard-cell area, taps included, over the core area less the
band that the banks and their halos take. Flops are counted at the area of
their scan twins, which replace them after the floorplan.

The eight banks (``fakeram_256x128``, 16.72 x 84 um, pins on the west edge on
M4) stand unrotated in one row against the north edge of the core, as four
pairs. The left bank of each pair is mirrored (MY), so the two pin edges of a
pair face a 9 um channel between them. Each bank has a 1 um halo on its west,
east and south sides. The row's y lies on the 0.048 um M4 track pitch, so
every bank pin lies on a track. The site is 0.054 x 0.27 um, and the core
stands 0.54 um inside the die on every side.

The outline follows from these sizes as shown below.

==============  ===================================================  ============
Dimension       Derivation                                           Value
==============  ===================================================  ============
bank pair       2 x 16.72 + 9 (channel) + 2 x 1 (halos)              44.44 um
core width      4 pairs, rounded up to the site                      177.768 um
die width       core width + 2 x 0.54                                178.848 um
cell area       5,575.9 um2 of scan-ready cells and 3,486 taps       5,677.6 um2
                (101.7 um2), run C1
free core       core area less banks, halos and band, run C1         10,733.9 um2
core height     fewest rows of 0.27 um that keep utilization at or   132.030 um
                below 53% (489 rows, 52.9%)
die height      core height + 2 x 0.54                               133.110 um
die area        178.848 x 133.110                                    23,806 um2
==============  ===================================================  ============

The banks occupy y = 48.528 to 132.528 um. The ingest, finalize and ring logic
stand in the 47 um of rows below the bank row, and the channels between the
banks hold rows for the cells next to the bank pins. Taps stand every 25 um
along each row. Signals route on M2 to M6, clocks on M4 to M6.

All 222 signal pins lie on the south edge on M5, between x = 13.6 and
161.0 um (4 um corner keep-out). The clocks and resets take a 4 um span at the
middle of the edge. The ring input, scan inputs, ranging and subcarrier ports
take the west half, towards the ranging return at the west end of the spine,
and the results, scan outputs and ring output take the east half, towards the
output FIFO. Each group takes a stretch of its half in proportion to its pin
count.

7.2 Top
-------

The top is a 2:1 rectangle whose width is a row of four tiles with three
channels and two edge spacings. Four tiles stand in a north row placed R0 and
four in a south row placed MX, so every tile's pin edge faces the spine that
runs east to west between the rows. The spine holds the top's own logic, its
long-wire repeaters and decoupling capacitance. The outline follows from the
tile as shown below.

==============  ===================================================  ============
Dimension       Derivation                                           Value
==============  ===================================================  ============
die width       4 x 178.848 + 3 x 10 (channels) + 2 x 5 (edges)      755.460 um
                = 755.392, rounded up to an even number of sites
die height      half the width less 2 x 0.54, rounded up to whole    377.730 um
                rows (1,395 rows, 376.650 um), plus 2 x 0.54
die area        755.460 x 377.730                                    285,360 um2
spine height    377.730 - 2 x (5 + 133.110)                          101.510 um
==============  ===================================================  ============

Each tile's x is rounded to 0.432 um, which lies on both the site grid and
the M5 track grid, and its y to the 0.27 um row grid. Tiles 0 to 3 run west to
east along the north row and tiles 4 to 7 back from east to west along the
south row, which is the order of the register ring and of scan chain 7. The
tiles are placed as follows (run C1).

========  =====  ===========  =====================
Tile      Row    Orientation  Lower left corner, um
========  =====  ===========  =====================
u_tile_0  north  R0           5.184, 239.490
u_tile_1  north  R0           193.968, 239.490
u_tile_2  north  R0           382.752, 239.490
u_tile_3  north  R0           571.536, 239.490
u_tile_4  south  MX           571.536, 5.130
u_tile_5  south  MX           382.752, 5.130
u_tile_6  south  MX           193.968, 5.130
u_tile_7  south  MX           5.184, 5.130
========  =====  ===========  =====================

After rounding, the channels are 9.936 um wide, the west edge spacing is
5.184 um, the east edge spacing 5.076 um and the north and south edge spacings
5.130 um. The spine between the two rows is 101.250 um tall. Every tile has a
halo of 5 um on its west and east sides, half a channel, and of 2 um on its
north and south sides. The channels are plain. Rows outside the spine are
removed before the taps are placed, so standard cells stand only in the spine,
on 97.25 um of rows from y = 140.24 to 237.49 um.

Two regions hold cells at the ends of the spine. The west region (x = 0 to
20 um) holds the west port registers next to their pins and the top's core
reset synchronizer, 109 cells in run C1. The east region (the last 40 um)
holds the output FIFO and the AXI4-Stream registers, 2,394 cells in run C1.

The top's pins lie on three edges, as listed below for run C1. The north edge
carries no pins, and pins keep 10 um from each corner.

=====  =====  ====================================  ==========================================
Edge   Layer  Ports                                 Position, um
=====  =====  ====================================  ==========================================
west   M4     ``core_clk``, ``core_rst_n``          y = 186.9 and 187.3, within 2 um of the
                                                    spine's middle (188.865)
west   M4     ``fft_valid``, ``fft_data``           y = 190.9 to 196.9, above the clock
west   M4     ``rng_valid``, ``rng_data``           y = 174.4 to 180.5, below the clock
east   M4     ``m_axis_*``                          y = 164.0 to 214.9
south  M5     ``ring_clk``, ``ring_rst_n``,         x = 373.4 to 377.2, in the channel between
              ``ring_in_*``, ``ring_out_*``         ``u_tile_6`` and ``u_tile_5``, below the
                                                    ring master
south  M5     ``scan_en``, ``scan_mode``,           x = 184.6 to 193.5, in the channel between
              ``scan_in``, ``scan_out``             ``u_tile_7`` and ``u_tile_6``
=====  =====  ====================================  ==========================================

The south row leaves the south edge free only in its channels, so the south
pins stand there. Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9
carry only power.

8 Power grid
============

8.1 Load
--------

Each tile drew 30.5 mW in its own sign-off workload (run T3), which is
1.28 W/mm2 over its 23,806 um2 and 1.60 W/mm2 at 1.25 times full load. The
top's workload power in run U5 was 248.1 mW, of which the eight tiles take
244 mW, so the spine's own logic draws about 4 mW. The grid is therefore
sized for the tiles, and the top's mesh is uniform over the whole die.

8.2 Tile grid
-------------

The tile's grid is listed below. Each layer except the rails carries pairs of
a VDD and a VSS strap, and the pitch is the distance between two straps of one
net.

=====  =========  ===========  =========  =============================================
Layer  Width, um  Spacing, um  Pitch, um  Extent and purpose
=====  =========  ===========  =========  =============================================
M1     0.018                   0.27       rails along every row
M2     0.018                   0.27       doubles the M1 rails to land the via stacks
M5     0.12       0.072        5.4        whole core, from the rails up
M5     0.12       0.072        2.7        over each bank, onto its M4 supply stripes
M6     0.288      0.096        5.4        whole core, the tile's supply pins
=====  =========  ===========  =========  =============================================

The M6 straps run east to west across the whole tile, 25 of each net, and are
the tile's only supply pins. The banks block M1 to M4, so the M5 straps over
them land on the bank's own M4 stripes and are joined to the M6 straps above.

8.3 Top grid
------------

The top's grid is listed below, in the same form as the tile's.

=====  =========  ===========  =========  =============================================
Layer  Width, um  Spacing, um  Pitch, um  Extent and purpose
=====  =========  ===========  =========  =============================================
M1     0.018                   0.27       spine rails
M2     0.018                   0.27       doubles the M1 rails
M5     0.12       0.072        5.4        spine, from the rails up
M6     0.288      0.096        5.4        spine
M7     0.544      0.128        5.4        whole die, onto the tiles' M6 pins
M8     2.0        2.5          12.5       whole die, power only, four pairs a bump row
M9     2.0        2.0          8.333      whole die, power only, six pairs a bump
                                          column, the top's supply pins
=====  =========  ===========  =========  =============================================

The M7 straps run north to south, 5.4 um apart for each net, so each tile
supply pin meets an M7 strap of its net every 5.4 um along its 177.8 um
length. They take 2 x 0.544 um of every 5.4 um, or 20% of M7, which also
carries the top's signals.

M8 and M9 carry power only. The M8 pairs stand 12.5 um apart, four to each
50 um bump row, so no point of an M7 strap lies more than 6.25 um from an M8
strap of its net. The M9 straps are 2 um wide, the widest M9 that the kit's
DRC deck allows, and stand in pairs 8.333 um apart, six to each 50 um bump
column. That gives each net 6 um of M9 in every 25 um. The 90 M9 straps of
each net run the full height of the die and are the top's supply pins. On
both layers a pair stands centred within 0.5 um of every bump row and
column.

The vias from M6 to M7 and from M8 to M9 are drawn at a cut pitch of 0.078 and
0.114 um, wider than the grid generator's default, because the kit's deck asks
for it. The core grid would also lay M6 straps in the 5 um margins north and
south of the tile rows, where the M7 straps end on them in vias whose M6
landing breaks the deck's M6 spacing. Nothing in the margins draws current,
so the grid stage removes those M6 straps and their vias (282 shapes in run
C1).

8.4 Bumps
---------

Supply bumps stand on a 50 um grid over the whole die, with centres at
x = 25 + 50i and y = 25 + 50j um. The die holds 15 columns and 8 rows, 120
bumps, which alternate VDD and VSS in both directions with VDD at the south
west corner. A bump's pad is taken as 20 um across, an assumption until the
package defines it. Each pad lands on the M9 strap of its own net nearest its
centre (the first VDD bump, at 25, 25 um, on the strap at x = 26.540 um).

The supply is modelled as feed points 4 um apart along that strap under the
pad, six to a bump and 720 in all. The north row of bumps stands 2.73 um
inside the north edge, so its feed points beyond the die are held 1 um inside
the edge. The grid stage writes the bump list, from which the top's sign-off
sources are generated and compared.

8.5 IR budget
-------------

The static IR limit is 3% per rail at 1.25 times full load, which is 2.4% at
full load. The drops of the two levels add, so the limit is shared as 0.8%
inside the tile and 1.6% in the top's grid at full load. Sign-off checks each
level against its share. The project's IR check adds both levels at 1.25 times
full load and holds the sum to 3%. Both take every bank at full access, with
2.5 mW each, an estimate.

9 Clock structure
=================

9.1 Top
-------

The ``core_clk`` pin lies on the west edge at the middle of the spine. One
tree is built from the pin over the top's registers and clock gates and the
eight tiles' ``core_clk`` pins, from BUFx4, BUFx8 and BUFx12 buffers with a
BUFx12 at the root, with a skew bound of 40 ps and without cloned gates. The
tiles' timing views give their own insertion, which the tree allows for at
each tile's clock pin.

Three groups of registers are then moved off the main tree. The west port
registers (the ``fft_*`` capture and ``rng_*`` launch registers) and their two
clock gates hang on a short branch of their own, one BUFx8 driven straight
from the pin net and placed at the gates' centre. This keeps their insertion
small, because the west budgets count from the clock pin. The stages next to
them would then see the whole difference between that branch and the main
tree, so the first FFT spine stage and the last ranging stage each take a tap
down the main tree. Each stage's clock gate gets a BUFx4 of its own beside it,
on the tree net whose arrival at the stage's registers lies nearest a target
share of the main tree's mean arrival.

The first FFT stage feeds decision logic on the main tree, where hold padding
would cost setup time, so its tap lies late, at 80% of the main insertion.
The plain copy from the capture registers takes most of the skew, and hold
padding there costs no setup time. The last ranging stage takes the middle,
50%, so that the skew from the main tree to the ranging launch registers is
split into two steps. The top's core reset synchronizer drives both the west gates' enables
and the whole spine, so it also takes a tap at 50% and stands in the west
region beside those gates.

The arrivals below are the mean rising-edge arrivals at SS on placement
parasitics, from the clock tree stage's report of run C1 (identical in U8).
The targets are shares of the main tree's mean arrival as the tree builder
left it (683.3 ps), and each tap's arrival is measured when the tap is
placed. Repair and legalization then bring the main tree's mean to 726.4 ps.
The main tree clocks 3,287 registers, the two stage taps 104 together, the
reset tap 4 and the east port registers 69.

=======================  ======  ==========  ===========
Group                    Share   Target, ps  Arrival, ps
=======================  ======  ==========  ===========
main tree                                    726.4
west port registers                          116.6
first FFT stage          80%     546.7       542.2
last ranging stage       50%     341.7       341.0
core reset synchronizer  50%     341.7       343.5
east port registers                          739.1
=======================  ======  ==========  ===========

The east port registers arrive 12.7 ps after the main tree's mean, within the
5% of the period (48.8 ps) that the east budget allows. The tiles' clock pins
are reached as follows (run C1).

========  ===========  ========  ===========
Tile      Arrival, ps  Tile      Arrival, ps
========  ===========  ========  ===========
u_tile_0  452.1        u_tile_4  483.5
u_tile_1  457.5        u_tile_5  487.6
u_tile_2  483.7        u_tile_6  461.6
u_tile_3  484.6        u_tile_7  451.7
========  ===========  ========  ===========

The tile's own SS timing view (run C1) gives a ``core_clk`` insertion of
182.9 ps (minimum) to 231.3 ps (maximum) for a sharp rising edge at its pin.

``ring_clk`` enters on the south edge below the ring master and has one tree
over the top's ring_clk registers and the tiles' ``ring_clk`` pins, with no
taps.

9.2 Tile
--------

The tile's clocks enter at the middle of its south edge. Each has one tree,
built with the same buffers and the same 40 ps bound. The clock gates stay as
the RTL built them, one at the tile's root and one for each register group,
so that at least 90% of flops are behind a gate and an idle tile's tree below
its root gate stands still. The reset synchronizers, the ring crossings, the
core-side configuration and status registers and the root gate's enable logic
sit on the ungated branch above the root gate. Each domain's synchronized
reset is ORed into every clock-gate enable, so a reset reaches every register
however its gate stood.

The banks are taken off the tree while it is built, because the tree builder
would put them on a macro tree of their own, clocked well apart from their
registers. Each bank's clock pin then gets a BUFx4 of its own beside it, on
the tree net that brings the pin closest to 30 ps ahead of the mean arrival
of the registers that drive the bank's inputs. The macro asks 50 ps of hold
on every input at every corner, and its read path has room. In run C1 the
bank clock pins lead their registers by 23.8 to 30.7 ps.

9.3 Scan
--------

Scan chains hold one clock domain each and never end on a synchronizer's first
stage. Every flop is on a chain except the four flops of each reset
synchronizer. The spare flops are on the chains too, with D tied low, each
on the gated leaf of the register nearest to it (section 9.1 of the
Itacare-PPE integration notes). A chain may step from a later clock branch into an earlier one,
but never back without a lockup latch. The top's west port registers and the
stages next to them therefore close the westmost core_clk chain, stages first,
and no other chain ends on a register off the main tree. The chains as built
are listed in section 8 of the Itacare-PPE integration notes.

10 Budgets
==========

The budgets below follow from the period, the port delays and the 5% derate.

=================================  ===========================================================
Item                               Budget
=================================  ===========================================================
core_clk stage at SS               period 976.6 ps, 30 ps uncertainty, 5% derate, SLVT at most
                                   28% of cells
placed timing, trial netlist       worst setup slack within 5% of the period (-49 ps)
west input                         635 ps outside, at most 300 ps pin to capture flop, with at
                                   least 30 ps of capture insertion
west output                        launch insertion, clock-to-output and wire at most 296 ps
                                   before derate (976.6 - 635 - 30 = 311.6 ps after it)
east                               clock-to-output, wire and setup at most 482 ps before derate,
                                   from the mean arrival, registers within 20 um of the pins
turnaround at LANES = 1            under 12,800 cycles, 511 of them for latency
cells                              about 26,000 a tile, 12,000 in the top's own logic
IR drop at full load               0.8% tile, 1.6% top
standard-cell power                idle at most 15% and two channels at most 38% of full load
=================================  ===========================================================

Full load is all eight channels accumulating probe symbols and finalizing each
response, back to back, each at its own symbol rate. Idle has no probe in
flight while every channel's data symbols arrive at its rate and the ring
runs. In the two-channel workload channels 1 and 4 are busy back to back and
the other six send data symbols. Power is measured on the routed design at TT
with the testbench's activity.

The testbench schedules these workloads as follows. Each channel's first
symbol is ready at a phase chosen in 512-cycle slots so that no two channels
are ready at once, and each later symbol one period after the one before. A
busy channel starts a probe on its next symbol once its tile is idle, so its
rounds (probe start to probe start) repeat exactly. The power window begins
at the latest first probe start of the busy channels and spans whole rounds
of every one of them, at least 40,960 cycles; with no busy channel it spans
whole bus frames once every channel sends. The testbench fails when a symbol
begins before it is ready or a period after it, and when a busy channel's
rounds do not repeat.

The shares are judged in three channel configurations, each against its own
full load: every channel at 4,096 subcarriers, every channel at 2,048, and
the mixed configuration with channels 1 and 4 at 4,096. Full load takes the
heavier of ``M`` = 1 and ``M`` = 2, and the two-channel workload likewise.
The largest full load is the hand-off's full-load figure and the load of the
IR analysis.

The tile's ports face registers of the top a few tens of um away, so each
core_clk path between the two levels is split evenly. The tile's budgets
below are its own and are not part of the specification's locked limits.

=====================================  ==========  ===========================================
Tile ports                             Outside     Derivation
=====================================  ==========  ===========================================
in_*, res_*, rgr_*, scan chains 0-6    488.3 ps    half the core_clk period, from the mean
                                                   arrival, leaving 458.3 ps inside after the
                                                   30 ps uncertainty
ring_*, scan chain 7                   6,000 ps    leaves 3,970 ps inside and 2 ns for the
                                                   wire between neighbouring tiles
every port in shift                    6,000 ps    as the ring ports
=====================================  ==========  ===========================================
