.. ===========================================================================
.. integration.rst   Notes for chip integration of Itacare-PPE
.. ===========================================================================

==============================
Itacare-PPE integration notes
==============================

1 Views
=======

The block is handed over as the top level ``ppe_top`` with its eight placed
copies of ``ppe_tile``. The views below are built by ``make`` from the
repository. Views that need a routed layout are not built yet.

==================================  =============================================  ==========
View                                Source                                         State
==================================  =============================================  ==========
RTL                                 ``rtl/ppe_top.f``                              available
SDC, ``func`` and ``shift``         ``constraints/ppe_top.*.sdc``                  available
scan-ready netlist                  ``make synth``                                 available
tile LEF and SS, TT, FF Liberty     ``make tile-views``, from the placed tile      available
GDS, routed netlist, SPEF           routing stages                                 not built
top LEF and Liberty                 routing stages                                 not built
==================================  =============================================  ==========

2 Clocks and resets
===================

``core_clk`` (1.024 GHz) enters on the west edge at the spine and
``ring_clk`` (100 MHz) on the south edge. The two are asynchronous, and every
crossing inside the block is synchronized. The west port budgets count from
the clock pin, because the demodulator's own flops drive and capture those
wires. The east and south budgets count from the mean clock arrival at the
block's registers, so the integrator's tree must balance the block's clock
pin against the block's insertion delay.

A core reset cuts a result stream short without ``m_axis_tlast``, so the
MAC's receiving side must be reset with the block. After a core reset alone
the tile enable mask reaches the core side again over the ring clock, which
must therefore keep running. The minimum reset lengths are 16 ``core_clk``
cycles and 8 ``ring_clk`` cycles.

3 FFT bus
=========

The demodulator must deliver every symbol whole, indices 0 to ``N - 1`` in
order, at most one word a cycle, and must set the probe start bit (bit 47)
on index 0 of the first symbol of each probe. A tile begins a response only
at a probe start, so a probe whose start is lost is ignored whole. The probe
flag (bit 49) marks exactly the subcarriers to be accumulated.

4 Register ring
===============

The ring master addresses the top as node 0 and tile ``c`` as node
``c + 1``. Each tile lowers the node field of every header that passes it, so
a frame leaves ``ring_out`` with a changed node field and exactly 11
``ring_clk`` cycles after it entered.

5 Scan
======

Scan chains 0 to 6 (``core_clk``) and 7 (``ring_clk``) run through the eight
tiles in order, chain ``j`` of tile ``c`` feeding chain ``j`` of tile
``c + 1``. Chains 8 (``core_clk``) and 9 (``ring_clk``) hold the top's own
flops. ASAP7's scan flop has only an inverting output, so a chain of odd
length inverts. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` at 1.
