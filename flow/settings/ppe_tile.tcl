# ===========================================================================
# ppe_tile.tcl   Tile layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site_name           asap7sc7p5t
set utilization         0.53       ;# cells and taps over the free core
set core_margin         0.54       ;# um, die edge to core on every side
set bank_master         fakeram_256x128
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25.0       ;# um between taps along a row
set utilization_growth  0.07       ;# what placement and repair may add

# ---------------------------------------------------------------------------
# Bank row
# ---------------------------------------------------------------------------

set bank_channel        9.0        ;# um, between the pin edges of a pair
set bank_halo_x         1.0        ;# um, left and right of each bank
set bank_halo_y         1.0        ;# um, below each bank
set bank_pin_pitch      0.048      ;# um, M4 track pitch of the bank pins

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_edge            bottom
set pin_layer           M5
set pin_corner_keepout  4.0        ;# um from each corner

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_spacing    0.072
set strap_m5_pitch      5.4
set strap_m5_offset     0.30
set strap_m6_width      0.288
set strap_m6_spacing    0.096
set strap_m6_pitch      5.4
set strap_m6_offset     0.513
set bank_strap_pitch    2.7        ;# um, M5 straps over each bank
set bank_strap_offset   1.0
set supply_pin_layer    M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.62
set place_seed          1
set setup_margin        10.0       ;# ps kept in hand by the placement repair

# Spares: about 1% of the logic cells in groups, each of two NAND2, two
# NOR2, two inverters, an AO22 (the kit has no MUX2), a buffer, an AOI21 or
# OAI21 in turn, a scan flop and a tie cell that holds the inputs low.
set spare_prefix        spare_
set spare_share         0.01       ;# spare cells over placed logic cells
set spare_bin           10.0       ;# um, bins of the logic region
set spare_bin_fill      0.5        ;# of the mean bin count, for a bin of logic
set spare_cells         {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                         INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set spare_complex       {AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_leaf_reach    20.0       ;# um, spare flop to its leaf's nearest register
set spare_near          {finalize_slot    {u_finalize.slot_i* u_finalize.slot_q* u_finalize.slot_power*}
                         finalize_control {u_finalize.arrival* u_finalize.slot_odd* u_finalize.valid_* u_finalize.state*}
                         control          {u_control.*}
                         ingest           {u_ingest.*}
                         ring_node        {u_regs.*}}
set kept_cells          {}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains         {core_clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_tail_ports     {}
set scan_band_height    4.0        ;# um, band of a chain's serpentine

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      40.0       ;# ps between registers of one clock
set bank_clock_pin      clk
set bank_clock_lead     30.0       ;# ps, bank clock pins ahead of their registers
set bank_tap_buffer     BUFx4_ASAP7_75t_L
# Detailed routing took up to 10.4 ps of hold from the port input paths
# that global routing's estimate had repaired (scan_in and res_ready to
# their first flops), so repair keeps 22 ps for about 10 ps after routing.
set hold_margin         22.0       ;# ps kept at the fast corner
# Detailed routing took up to 26 ps of hold from port input paths, whose
# reference moves with the mean clock arrival (run K2).
set port_hold_margin    15.0       ;# ps more on the inputs below
set port_hold_inputs   {core_clk {in_valid in_data[*] res_ready rgr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
                         ring_clk {ring_in_valid ring_in_data[*] scan_in[7]}}
set slew_margin         0.0        ;# % of each slew limit kept in hand by repair
set case_held_ports    {}         ;# repaired with their case analysis lifted

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment    0.25       ;# share of global-route capacity held back
set route_time_limit    3000       ;# s, detailed route
set decap_cells         {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*}
set filler_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules    $::env(PLATFORM_DIR)/rcx_patterns.rules
# ---------------------------------------------------------------------------
# Engineering change
# ---------------------------------------------------------------------------

# The routing section above ends without a blank line, as the routed
# releases were built from it, so that its stages do not run again.
set eco_fill_window     1.0        ;# um of fill cleared around a new cell
set eco_route_rounds    3          ;# detailed routes, the later ones after DRT-1231
