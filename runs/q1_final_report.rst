.. ===========================================================================
.. q1_final_report.rst   The flow's final report against sign-off
.. ===========================================================================

=============================================
Q1: the flow's final report against sign-off
=============================================

1 Case
======

The final stage of the top read -5.8 ps of setup at ``scan_out[0]`` in func,
where sign-off's slack check of the same layout read +53.5 ps (run C2). The
stage read its constraints before it extracted the wires, so the port
budgets took their reference register (``at_mean_arrival``) from wires
without parasitics. The report also covered func alone.

2 Fix
=====

``flow/final.tcl`` now reads the func constraints again after the extracted
parasitics, and the parasitics once more after them, as sign-off does. A new
section adds the shift mode at the slow and fast corners in the same order
and writes each mode's worst setup at SS and worst hold at FF to
``reports/final_modes.rpt``, with the four paths in full beside it. The
database, DEF, netlist and SPEF are written before extraction as before, and
the final stage now also depends on the shift constraints. Run Q1 reran the
final stage of both levels on the databases of run C2; every output of the
stage stayed byte-identical.

3 Result
========

The flow's final report (run Q1) and sign-off (run C2) on each level's worst
path, in ps, are listed below. The last column times the flow's session on
sign-off's own extraction in place of its own.

========  ===============  ================================  ================================  ===========
Level     Mode and check   Flow, Q1                          Sign-off, C2                      Flow on
                                                                                               sign-off's
                                                                                               parasitics
========  ===============  ================================  ================================  ===========
ppe_tile  func setup SS    +26.9 ``x_square_15[34]/D``       +33.2 ``step_low[19]/D``          +32.8
ppe_tile  func hold FF     +10.3 ``stage_x[0][1]/SI``        +10.2, same path                  +10.2
ppe_tile  shift setup SS   +808.3 ``seed[10]/D``             +811.3, same path                 +811.3
ppe_tile  shift hold FF    +10.4 ``stage_x[2][1]/SI``        +10.2, same path                  +10.2
ppe_top   func setup SS    -29.2 ``scan_out[0]``             +49.2 ``u_capture_gate/ENA``      +49.1
ppe_top   func hold FF     +13.9 ``entry[12]/SI``            +12.0 ``out_valid/D``             +12.2
ppe_top   shift setup SS   +433.6 ``u_tile_3/ring_rst_n``    +451.2, same path                 +451.3
ppe_top   shift hold FF    +13.9 ``entry[12]/SI``            +12.0 ``out_valid/D``             +12.2
========  ===============  ================================  ================================  ===========

Hold agrees within 0.2 ps on the tile and within 1.9 ps on the top, and the
tile's shift setup within 3.0 ps. The rest does not agree within a few ps,
for two causes found by reading the paths in full.

- Extraction. The layout tool's extraction differs from sign-off's own,
  although both use the kit's RC rules with one corner: the tile's func
  setup path of about twenty stages is 10.7 ps slower on the flow's wires,
  the top's ``ring_rst_n`` path in shift 17.6 ps, and the top's clock tree
  at FF about 14 ps earlier. With sign-off's parasitics read in their place,
  every path except the one below agrees with sign-off within 0.4 ps.
- The reference register of an output budget. At ``scan_out[0]`` the data
  arrive at 1,322.4 ps in the flow and 1,324.9 ps in sign-off, and clock
  uncertainty, derate, CRPR and the 195.3 ps output delay are the same. The
  required time counts from the reference register's clock pin, and there
  the layout tool's timer takes the early arrival for a setup check while
  sign-off takes the late one. Of the 82.7 ps between -29.2 and +53.5 ps,
  5.9 ps come from extraction, 78.7 ps from early against late arrival at the
  same register, and -2.0 ps from the choice of register. That accounts for
  +53.4 ps against sign-off's +53.5 ps.

The fix moved the top's func setup figure away from sign-off (-5.8 to -29.2
ps). Run C2 had put 25.6 ps of its gap on the register choice and left 33.7
ps unexplained. In fact the whole gap lay on the reference side: the
register that the unextracted wires picked happened to sit 26 ps late of the
mean, which hid part of the early-against-late difference.

4 Open
======

The flow's output-port setup figures stay pessimistic against sign-off by
the spread of the reference register's early and late arrival (78.7 ps at
the top's ``scan_out[0]``), and the flow's extraction differs from
sign-off's by up to 17.6 ps on a path. Neither was changed, since sign-off
is the reference. The tile's ``scan_out[0]`` (+163.2 ps in the flow, +199.8
ps in sign-off, not a worst path) was not broken down. TT, setup at FF, hold
at SS, recovery and removal as a kind of their own, slew, capacitance,
fanout and skew were not compared.
