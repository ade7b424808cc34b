.. ===========================================================================
.. integration.rst   Notes for chip integration of Itacare-PPE
.. ===========================================================================

==============================
Itacare-PPE integration notes
==============================

1 Design
========

Itacare-PPE is handed over as one hard block, ``ppe_top``, of 755.460 x
377.730 um in ASAP7. It holds the spine logic and eight placed copies of the
channel tile ``ppe_tile``, with 64 SRAM banks in all. ``core_clk`` runs at
1.024 GHz and ``ring_clk`` at 100 MHz, asynchronous to it. The ports, frame
formats, registers and resets are specified in the Itacare-PPE interface
specification. The floorplan, power grid and clock structure are derived in
sections 7 to 9 of the Itacare-PPE design specification.

Figures marked C7 come from the clean build of release 3.0. Figures of
earlier releases are marked with their runs (C4 for release 1.3, C5 for
release 1.4, C6 for release 2.0).
Figures of other runs carry their run's name from the run table.

2 Views
=======

2.1 Files
---------

Each level's views are written to ``build/views/LEVEL/``, where ``LEVEL`` is
``ppe_top`` or ``ppe_tile``. The integrator needs the top's views. The
tile's views serve flat timing and any check that descends into the tiles,
because the top's netlist and parasitics stop at the eight tile instances.
The files of a level are listed below.

========================  ==================================================================
File                      Contents
========================  ==================================================================
``LEVEL.gds``             layout, with the tiles' layout merged into the top's
``LEVEL.lef``             abstract with the outline, signal pins, supply pins and
                          obstructions
``LEVEL_ss.lib``          timing view of func at SS (0.63 V, 100 C)
``LEVEL_tt.lib``          timing view of func at TT
``LEVEL_ff.lib``          timing view of func at FF
``LEVEL_shift_ss.lib``    timing view of shift at SS, and ``_tt``, ``_ff`` at
                          TT and FF
``LEVEL.v``               routed netlist without supply pins
``LEVEL.pg.v``            routed netlist with ``VDD`` and ``VSS`` pins
``LEVEL.spef``            extracted parasitics of the routed level
``LEVEL.func.sdc``        constraints of the functional mode
``LEVEL.shift.sdc``       constraints of the scan shift mode
``manifest.tsv``          size, SHA-256 and source of every file above
========================  ==================================================================

Each timing view is of one mode and one corner, written in a session with
that corner alone, on the extracted wires and the level's own clock tree.
They carry each clock pin's insertion as clock-tree path arcs. Each view's
area is the level's outline, not the area of its cells. The views are
written from a copy of the mode's constraints without the input drivers,
because a timing model would count a port's driver into every arc, and the
top's views of a mode read the tile's views of the same mode.

The kit has one set of extraction rules, with a single nominal corner, so
the one SPEF serves the SS, TT and FF views alike. The top's LEF obstructs
every layer from M1 to M9 over the whole outline, so no chip wire crosses the
block. The SRAM bank ``fakeram_256x128`` has no layout in the kit. It stands
in the GDS as an empty cell of that name, to be replaced by the memory's own
layout.

The manifest begins with the commit that the views were built from (marked
``-dirty`` when the checkout had uncommitted changes) and the size and
SHA-256 of the routed database. Its rows give the file, its size in bytes,
its SHA-256, its mode, its corner and its source.

2.2 Building and checking
-------------------------

``make views`` builds both levels' views from the routed databases, and
builds those first where they are missing or out of date, which runs the
layout flow of that level. ``make views-check`` then checks each level's
views against each other and fails on any of the following faults:

- a signal or supply pin that differs in name, direction or width between the
  LEF, any of the six timing views and the two netlists,
- a timing view whose area lies more than 1% off the LEF's outline,
- a SPEF of another design,
- a file missing from the manifest, listed but absent, or of another size or
  SHA-256 than the manifest gives,
- a timing view missing from the manifest or listed under the wrong mode.

``make views-check-selftest`` shows the check failing on a renamed pin, on a
view that kept its cells' area and on a constraint file changed after the
manifest was written, on the same faults in a shift view, on a shift view
listed as func, on a missing shift view and on a stray view. ``make
signoff`` builds and checks the views after both levels' sign-off runs.

3 Pins
======

The top's pins lie on three edges, as listed below. The exact positions of
run C1 are given in section 7.2 of the design specification. Pins keep 10 um
from each corner, and the north edge carries none.

=====  =====  ===============================================================
Edge   Layer  Ports
=====  =====  ===============================================================
west   M4     ``core_clk`` and ``core_rst_n`` at the middle of the spine,
              ``fft_valid`` and ``fft_data`` above them, ``rng_valid`` and
              ``rng_data`` below them
east   M4     ``m_axis_*``, across the spine
south  M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*``
              in the channel between ``u_tile_6`` and ``u_tile_5``, the
              middle one of the south row
south  M5     ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` in the
              channel between ``u_tile_7`` and ``u_tile_6``, the westmost
              of the south row
=====  =====  ===============================================================

The supply pins are the 90 M9 straps of each net, 2 um wide and the full
height of the die (section 6).

4 Clocks and port timing
========================

4.1 Clock pins
--------------

``core_clk`` enters on the west edge and ``ring_clk`` on the south edge. The
two are asynchronous, and every crossing inside the block is synchronized.
The top's ``core_clk`` tree is built in three parts: a short branch for the
west port registers, taps part way down for the stages next to them, and the
main tree for everything else, including the tiles' clock pins. The mean
arrivals below are those of the clock tree stage's report of run C1, rising
edge at SS on placement parasitics.

==================================  ===========
Registers                           Arrival, ps
==================================  ===========
west port registers                 116.6
main tree (3,287 registers)         726.4
east port registers (69)            739.1
==================================  ===========

The tiles' ``core_clk`` pins are reached at 451.7 to 487.6 ps (run C1). The
stage report gives no mean for ``ring_clk``. Its insertion, and that of
``core_clk`` at each corner on the extracted wires, is carried by the
clock-tree path arcs of the timing views.

4.2 Port budgets
----------------

The external delays of the constraints are listed below. Each applies to
inputs and outputs alike, as a maximum, with a minimum of 0 ps. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The clocks
carry 30 ps of setup and 8 ps of hold uncertainty and 5% derate each way.

=================================  ======  ==========  ===============================
Ports                              Mode    Outside     Counted from
=================================  ======  ==========  ===============================
``fft_*``, ``rng_*``               func    635 ps      the ``core_clk`` pin
``fft_*``, ``rng_*``               shift   4.5 ns      the ``core_clk`` pin
``m_axis_*``                       func    440 ps      mean ``core_clk`` arrival
``ring_*``                         func    4.5 ns      mean ``ring_clk`` arrival
scan ends of chains 0 to 6 and 8   func    195.3 ps    mean ``core_clk`` arrival
scan ends of chains 7 and 9        func    2 ns        mean ``ring_clk`` arrival
every other port but the resets    shift   4.5 ns      mean arrival of its clock
=================================  ======  ==========  ===============================

The demodulator's own flops drive and capture the west wires, so the west
ports are timed from the block's clock pin in both modes. The demodulator's
flops must be clocked in step with the block's ``core_clk`` pin, and their
clock-to-output and wire delay (inputs), or wire delay and setup (outputs),
must fit in 635 ps in func and 4.5 ns in shift. The block's own share of
the period is derived in section 10 of the design specification.

The east, south and scan budgets count from the mean clock arrival of the
block's registers. The integrator's tree must therefore balance the block's
clock pin, plus the block's insertion, against the MAC's flops and the
ring's neighbours. The scan ends carry no data while ``scan_en`` is low and
keep a fifth of their clock's period in func only so that no endpoint goes
untimed.

The reset pins have no port budget. Each is held to one core period
(976.6 ps) from the pin to every reset synchronizer of the top and the tiles,
in both modes, with no hold check.

4.3 Mean clock arrival
----------------------

The constraints source ``/opt/signoff/sdc.tcl``, which is part of the
sign-off installation, for the procedure ``at_mean_arrival``. The integrator
needs that procedure to read the SDC files. ``at_mean_arrival CLOCK``
returns the words ``-clock CLOCK -reference_pin PIN``. ``PIN`` is the clock
pin of the register whose arrival lies nearest the mean arrival of all the
clock's registers, taking the largest gap over the corners loaded. Each
register's arrival is taken midway between its early and late arrival, and
clock gates and macros are left out. Before the clock tree is built, with
ideal clocks, it returns ``-clock CLOCK`` alone. A delay given with these
words therefore counts from the block's mean insertion. Without the
procedure, each reference can be replaced by the clock alone, with the
block's mean insertion added to the external delays.

5 Interfaces
============

The demodulator must deliver every symbol whole, one symbol at a time,
indices 0 to ``N - 1`` in order, at most one word a cycle, with the symbols
of each channel beginning at least 10 N cycles apart, and must set the
probe start bit (bit 47) on index 0 of the first symbol of each probe. A tile
begins a response only at a probe start, so a probe whose start is lost is
ignored whole. The probe flag (bit 49) marks exactly the subcarriers to be
accumulated.

The ring master addresses the top as node 0 and tile ``c`` as node
``c + 1``. Each tile lowers the node field of every header that passes it, so
a frame leaves ``ring_out`` with a changed node field, exactly 11
``ring_clk`` cycles after it entered.

6 Supply
========

6.1 Bumps and straps
--------------------

The supply comes from bumps on a 50 um grid over the whole die, 15 columns
by 8 rows with centres at x = 25 + 50i and y = 25 + 50j um, alternating VDD
and VSS in both directions with VDD at the south west corner. Each pad is
taken as 20 um across and lands on the M9 strap of its own net nearest its
centre. The M9 straps, 2 um wide in pairs 8.333 um apart, feed M8 straps,
2 um wide in pairs 12.5 um apart, and M8 feeds the M7 straps that land on
the tiles' M6 supply pins. The straps are derived in section 8 of the design
specification.

The feed points used by sign-off are listed in
``signoff/ppe_top.sources.toml``, six for each bump, 4 um apart along the
strap under the pad, 360 for each net.
The file is generated from the bump list that the power grid stage writes
(``make signoff/ppe_top.sources.toml``), and ``make check-sources`` fails when
the committed list differs from that of the layout. The north row of bumps
stands 2.73 um inside the die's north edge, so its feed points beyond the die
are held 1 um inside the edge.

6.2 IR drop between the levels
------------------------------

The static IR limit is 3% per rail at 1.25 times full load, 2.4% at full
load. The drops of the tile's grid and the top's grid add, so the limit is
shared between the levels as listed below. Sign-off holds each level to its
share at full load. The project's IR check adds both levels at 1.25 times
the largest full load of the power check (section 6.3) and holds the sum to
3%. Each instance's share of its level's power comes from the level's
sign-off run. The totals are those of the largest full load: every tile at
the heaviest tile's cell power (4.114 mW in run C7), the top's own cells at
theirs (4.212 mW), and every bank at 2.5 mW at full access.

=====  ==================  ============================  ============================
Level  Share, full load    Run C6, 1.25 x full load      Run C7, 1.25 x full load
=====  ==================  ============================  ============================
tile   0.8%                VDD 0.31%, VSS 0.29%          VDD 0.38%, VSS 0.31%
top    1.6%                VDD 1.72%, VSS 1.56%          VDD 1.71%, VSS 1.55%
sum    2.4%                VDD 2.03%, VSS 1.84% of 3%    VDD 2.09%, VSS 1.86% of 3%
=====  ==================  ============================  ============================

Run C6 analysed the release 2.0 layouts and run C7 the release 3.0
layouts, each at the largest full load of its power check. The tile's
share had doubled in release 1.3, with its worst drop at a clock buffer
that the tree placed beside a spare flop far from its leaf (record
``runs/c4_clean_release.rst``). In release 3.0 it reads 0.38%, its worst
drop of 2.64 mV (VDD) at the tile's root clock gate. Each level is held to
its share scaled to 1.25 x full load (1.0% tile, 2.0% top). All 64 banks
are taken at full access, the conservative bound. Every figure here is an
estimate (section 10). The map of both rails, drawn by run C7, is
``doc/images/ir_map.png``.

6.3 Power
---------

Every channel delivers its symbols at its own rate, one of ``N``
subcarriers every ``10 N`` cycles, so all eight together carry at most 800
subcarriers in 1,000 cycles whatever their FFT sizes. The power of the
full-load, idle and two-channel workloads in three channel configurations is
given below, as written by ``make check-power`` (run named in the table's
heading). Each configuration's shares are set against its own full load, the
heavier of ``M`` = 1 and 2, and every share meets its target. The largest
full load, that of the mixed configuration, is the hand-off's full-load
figure and the load of the IR analysis in section 6.2.

.. include:: power_figures.rst

7 Resets
========

Each clock has its own reset input, ``core_rst_n`` and ``ring_rst_n``,
asserted low and asynchronous at the pins. They may be asserted in any
order. A core reset must last at least 16 ``core_clk`` cycles and a ring reset
at least 8 ``ring_clk`` cycles, with the clock running (section 6 of the
interface specification).

A core reset cuts a result stream short without ``m_axis_tlast``, so the
MAC's receiving side must be reset with the block. After a core reset alone
the tile enable mask reaches the core side again over the ring clock, which
must therefore keep running.

8 Scan and test modes
=====================

Two modes are signed off. In ``func``, ``scan_en`` and ``scan_mode`` are 0
and both clocks run at their functional rates. In ``shift``, both are 1 and
both clocks run at 100 MHz. No other test mode is constrained. ``scan_en``
selects the scan input of every flop and opens every clock gate.
``scan_mode`` is held at 1 in shift but is not used by the logic. The shift
simulation holds both resets high.

The block has ten chains, each of one clock domain, listed below with their
lengths as stitched in run C7. Each core_clk chain runs through the seven
core_clk chains of one tile and then through a strip of the top's own
core_clk registers, which drives its ``scan_out``. The strips are cut by x
from west to east in the order 0, 8, 1, 6, 2, 5, 3, 4. Chain 0's strip is the
westmost, and it ends with the stages next to the west port registers and
then with the west port registers themselves.

=====  ========  ==============================================  ======  ============
Chain  Clock     Path from ``scan_in`` to ``scan_out``           Flops   Polarity
=====  ========  ==============================================  ======  ============
0-3    core_clk  tile ``c`` chains 0 to 6 for chain ``c``,       7,222   true
                 top strip
4      core_clk  tile 4 chains 0 to 6, top strip                 7,223   inverted
5-6    core_clk  tile ``c`` chains 0 to 6 for chain ``c``,       7,222   true
                 top strip
7      ring_clk  chain 7 of tiles 0 to 7 in order                1,144   true
8      core_clk  tile 7 chains 0 to 6, top strip                 7,222   true
9      ring_clk  the top's ring_clk registers                    103     inverted
=====  ========  ==============================================  ======  ============

In run C7 every tile holds 6,780 core_clk scan flops in its chains 0 to 6,
34 spare flops among them, and 143 ring_clk scan flops in its chain 7, one
spare flop among them. The top's strips hold 442 flops each but chain 4's,
which holds 443, and chain 9 holds 103, its ring_clk spare flop included. ASAP7's scan flop has only an
inverting output, so a chain of odd length inverts. The four flops of each reset
synchronizer are on no chain. The shift simulation through every chain
(``make check-scan``) passed on the routed netlists of runs C4 to C7.

9 Metal-only changes
====================

9.1 Spare cells
---------------

Both levels carry spare cells in their base layers for changes made in metal
only. They stand in groups of eleven cells, listed below, whose instance
names all begin with ``spare_`` followed by the group's number. The kit has
no MUX2 cell, so the group's AO22 serves as a multiplexer with one of the
group's inverters. Every input of a group is tied low through the group's
own tie cell, and every gate output is left open. The gates and tie cells
are kept dont_touch. The scan flop is clocked from the gated leaf of the
scan-clock register nearest to it, and is stitched into that clock's chains
with D tied, so it counts as gated and stays scanned. The leaf is chosen by
its registers' places, not by its clock gate's, so that the tree reaches
the flop from a cluster that is already there; every spare flop of release
2.0 lies within 6 um of a register of its leaf. ``make check-spare-skew``
measures the spread of clock arrival at SS over each level's flops with and
without the spare flops, and fails if the spares widen it by more than
2 ps.

============================  =====  =======================================
Cell                          Count  Use
============================  =====  =======================================
``NAND2x1_ASAP7_75t_R``       2      ``spare_NN_nand2_0``, ``_1``
``NOR2x1_ASAP7_75t_R``        2      ``spare_NN_nor2_0``, ``_1``
``INVx2_ASAP7_75t_R``         2      ``spare_NN_inv_0``, ``_1``
``AO22x1_ASAP7_75t_R``        1      ``spare_NN_ao22_0``, multiplexer
``BUFx4_ASAP7_75t_R``         1      ``spare_NN_buf_0``
``AOI21x1`` or ``OAI21x1``    1      ``spare_NN_aoi21_0`` in even groups,
                                     ``spare_NN_oai21_0`` in odd ones
``SDFHx1_ASAP7_75t_R``        1      ``spare_NN_flop``
``TIELOx1_ASAP7_75t_R``       1      ``spare_NN_tie``, driving ``spare_NN_low``
============================  =====  =======================================

The groups are added in the global placement stage, before the chains are
stitched. One group stands at the register nearest the centroid of each
register group that a later change is likely to touch, and the rest are
spread over the logic region, each in the bin of logic farthest from the
groups placed so far. The tile has 35 groups (385 cells, 0.94% of its
40,887 routed logic cells) and the top 19 groups (209 cells, 1.03% of
20,203). ``make check-spares`` checks every group on the routed levels and
gives each register group's distance to its nearest spare, all under 20 um.

========  =============================================================
Level     Register groups with a group of spares of their own
========  =============================================================
tile      finalize slot registers, finalize control, tile control,
          ingest, ring node
top       arbiter, ranging, ring master, register node
========  =============================================================

9.2 REVISION
------------

Address 0x03 of the top's register node reads REVISION, 0x0300 in
release 3.0 (interface specification, section 4.2, which gives the
numbering rule and each release's value). Each of its 16
bits has its own TIEHI and TIELO cell and its own AND2 read term, which
takes the tie of the bit's value and the address decode. These 48 cells are
instantiated in the RTL and kept through synthesis and layout, and the
unused tie of each bit is placed beside the used one. A new value is made
by moving a read term's input to its other tie, in metal only. Release 1.4
moved bits 2:0 in this way, from 0x0103 to 0x0104. The release being made
stands in ``release/number``. Make passes its value to every testbench run
as ``+revision``, and ``make check-revision-source`` fails when the RTL's
constant differs from it, so a metal-only change that moves ties must also
change the constant in its RTL patch and the number.

9.3 ECO stage
-------------

A metal-only change is written as a patch of the routed netlist,
``eco/LEVEL.tcl``, of edits at named points (connect or disconnect a pin,
move a load from one tie to the other, insert a buffer on a named net, move,
resize or remove a cell). The ECO stage reads the level's routed database
and the parasitics that sign-off extracts from it, and applies the patch.
Fill within 1 um of an added, moved or resized cell is removed, every other
cell is locked while those are legalized, and the vacated and freed sites
are refilled with the final stage's decap and filler cells before the
touched nets are routed incrementally and the supplies reconnected. It
writes ``build/LEVEL/eco/14_eco`` (database, DEF, netlist and SPEF) and a
report of every cell added, moved, resized, removed or rewired with its
outline (and its old outline), every fill cell removed or placed, the nets
rerouted, the layers touched, and setup at SS and hold at FF before and
after. ``scripts/drc_windows.py --patched`` takes from the report the drc
windows of the rerouted nets and of every changed and fill cell, and fails
unless the drc draws given cover them all. A patch can name the pins whose paths it changes, and the report then
gives their worst setup and hold before and after. The GDS, the views and
sign-off then take the patched database unchanged.

A functional change also comes as ``eco/rtl.patch``, together with its
testbench changes. Make applies it to a copy of the RTL, the testbench and
the designs' file lists under ``build/eco``, so that the RTL in ``rtl/``
stays that of the release and make rebuilds the release's databases. The
copy's synthesis is the reference of sign-off's equivalence check and never
the source of the edits, and sign-off's bench, coverage and mutants, the
power check and the REVISION check run on the copy. With no patch present,
the build is that of the release.

9.4 Metal-only sign-off
-----------------------

Each level has a metal-only configuration, ``signoff/LEVEL.eco.toml``, which
includes the level's own and adds a frozen check and goals of no cell added,
removed or moved and at least one net rerouted. The frozen check compares
the patched layout with the release's routed database, which ``make
release-start`` rebuilds from the release's commit in a worktree and uses
only when the routed databases match every hash of the release's manifest
(``release/N.tsv``, written by ``make release-manifest``). The start of the
next metal-only change is release 3.0 (``release/3.0.tsv``). The tile keeps
its base layers, pins, pin order, outline and clock tree, so that the top
needs no new placement, and the top keeps the same items. ``make signoff``
runs a patched level in its metal-only configuration. Before the top's run,
``make tile-views-compare`` compares every value of the patched tile's six
timing views with those of the rebuilt release and fails on a change of
more than 1 ps, or on a pin or arc that only one of them has. The spare
check of a patched level leaves out the spares that the patch report lists
as used.

9.5 Views of both modes
-----------------------

The timing views of section 2.1 exist for both modes. The shift views
(``LEVEL_shift_ss.lib`` and so on) are written from the shift constraints,
each corner in a session of its own, and the top's read the tile's shift
views. The top's sign-off times shift at WC, TC and BC, the kit's other
names for SS, TT and FF, where it reads the tile's shift views. The kit's
scan flops have an unconditional setup arc on D, so the two modes' views
differ today only by fractions of a ps on clock pins.

9.6 Release 1.4
---------------

Release 1.4 is the first metal-only change, made on release 1.3's routed
databases. In the finalize unit, ``slot_load`` (``arrival[2] | slot_odd``)
gains ``& ~rst``, so that the slot registers take no bank word while a core
reset holds their clock gate open, and REVISION reads 0x0104. Synthesis
spread ``slot_load`` over the loads of both registers' inverted outputs, so
the tile's patch moves each of those loads, the scan input aside, to
``QN | rst`` made by an inverter and a NAND2 of spare group 01 beside the
registers, the NAND2's second input being the reset synchronizer's
inverted output. The top's patch moves REVISION's bits 2:0 to their other ties. The
changes are listed below.

========  =====================================================  ===========  =======
Level     Cells whose connections changed                        Nets         Layers
                                                                 rerouted
========  =====================================================  ===========  =======
tile      spare_01_inv_0, _inv_1, _nand2_0, _nand2_1 and 18       8            M1-M6
          loads of ``arrival[2]`` and ``slot_odd``
top       the read terms of REVISION bits 0, 1 and 2             6            M1-M3
========  =====================================================  ===========  =======

9.7 Release 2.0
---------------

Release 2.0 is a full-mask revision of the same function. Release 1.4's
change is part of ``tile_finalize``, REVISION reads 0x0200, and both levels
were laid out, closed and signed off again from that RTL, so that every
spare of both levels is free for the next metal-only change. The outlines,
floorplans, pins, power grids, bumps and spare plans are those of release
1.3, and so are the ports, their budgets and the register map apart from
REVISION's value. An integrator who placed release 1.3 or 1.4 can place
release 2.0 in the same place, but must take its new LEF, timing views,
netlist and SPEF, since every cell was placed again.

Release 1.4 can still be built from its own commit, 38955b5, whose
``make signoff`` rebuilds release 1.3's databases and patches them. ``make
release-start RELEASE=1.4`` builds that commit in a worktree under
``build/release/1.4`` and checks the patched databases against
``release/1.4.tsv``.

9.8 Release 3.0
---------------

Release 3.0 is a full-mask revision that changes two behaviours at the
ports. A tile whose channel is disabled while it accumulates gives that
response up, clears its banks and returns to IDLE, where release 2.0 merged
the next probe after the enable into the old response. The top tells the
tile by a notice word on its ``in_valid`` and ``in_data`` (interface
specification, section 2), so the tile keeps its ports. The register
crossings of both levels keep running through a core reset, so a read made
while the reset is held returns the cleared counters and STATUS = CLEAR
within 8 ``ring_clk`` cycles, where release 2.0 could return the values
from before the reset for the whole of it. REVISION reads 0x0300.

The outlines, floorplans, pins, power grids, bumps and spare plans are
those of release 2.0. Both levels were placed and routed again, so an
integrator takes the new LEF, timing views, netlist and SPEF of both.

10 Estimates
============

The figures below rest on assumptions or on models that are not of sign-off
quality, and are marked as estimates wherever they are used.

=====================================  ==========================================================
Figure                                 Basis
=====================================  ==========================================================
bank timing                            the bank's Liberty is characterised at TT only, so its
                                       arcs carry 10% derate each way at every corner
bank power                             the bank's TT-only Liberty
bank power for sign-off and IR         2.5 mW for every bank, taken at full access. The 0.1 mW
                                       of a deselected bank is not used, so the figure bounds it
tile power at the top                  each tile draws the 30.5 mW of its own sign-off workload
                                       (run T3), because the tile's timing views carry no power
bump pad                               20 um across, an assumption until the package defines it
power activity                         zero-delay simulation of the routed netlists of both
                                       levels over each workload's window, at TT, without
                                       glitch power; the banks start from seeded random data
                                       and hold their output between reads (run W5)
=====================================  ==========================================================
