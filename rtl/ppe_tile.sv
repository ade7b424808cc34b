// ===========================================================================
// ppe_tile.sv   One channel tile: ingest, banks, finalize, registers
// ===========================================================================
module ppe_tile (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        in_valid,
    input  logic [46:0] in_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic        rgr_valid,
    input  logic        rgr_ready,
    output logic [48:0] rgr_data,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched after placement.
    logic unused_scan;

    assign unused_scan = ^{scan_mode, scan_in};
    assign scan_out    = '0;

    // ======================================================================
    // Resets
    // ======================================================================

    logic rst;
    logic ring_rst;

    ppe_reset_sync u_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (rst)
    );

    ppe_reset_sync u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    // ======================================================================
    // Registers and ring node
    // ======================================================================

    logic [3:0]  config_m_minus_one;
    logic [11:0] config_seed;
    logic [11:0] config_threshold;
    logic [2:0]  status_state;
    logic [15:0] drop_count;
    logic [15:0] response_count;
    logic [15:0] sequence_number;

    tile_regs u_regs (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .core_clk        (core_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .m_minus_one     (config_m_minus_one),
        .seed            (config_seed),
        .threshold       (config_threshold),
        .state           (status_state),
        .drop_count      (drop_count),
        .response_count  (response_count),
        .sequence_number (sequence_number)
    );

    // ======================================================================
    // Control
    // ======================================================================

    logic         tile_clk;
    logic         item_take;
    logic         item_first_symbol;
    logic [11:0]  item_seed;
    logic [43:0]  item_subcarrier;
    logic         item_probe;
    logic         item_last;
    logic         ingest_idle;
    logic         ingest_rd_en;
    logic [10:0]  ingest_rd_word;
    logic         ingest_wr_en;
    logic [10:0]  ingest_wr_word;
    logic [127:0] ingest_wr_data;
    logic         finalize_start;
    logic         finalize_n4k;
    logic [4:0]   finalize_m;
    logic [7:0]   finalize_theta;
    logic [3:0]   finalize_floor_shift;
    logic [15:0]  finalize_sequence;
    logic         finalize_busy;
    logic [2:0]   finalize_pass;
    logic         finalize_done;
    logic         finalize_rd_en;
    logic [10:0]  finalize_rd_word;
    logic         finalize_wr_en;
    logic [10:0]  finalize_wr_word;
    logic [127:0] finalize_wr_data;
    logic         bank_clear;
    logic [7:0]   bank_clear_address;
    logic         bank_rd_en;
    logic [10:0]  bank_rd_word;
    logic         bank_wr_en;
    logic [10:0]  bank_wr_word;
    logic [127:0] bank_wr_data;
    logic [127:0] bank_rd_data;
    logic         banks_busy;

    tile_control u_control (
        .core_clk             (core_clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .tile_clk             (tile_clk),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .config_m_minus_one   (config_m_minus_one),
        .config_seed          (config_seed),
        .config_threshold     (config_threshold),
        .status_state         (status_state),
        .drop_count           (drop_count),
        .response_count       (response_count),
        .sequence_number      (sequence_number),
        .item_take            (item_take),
        .item_first_symbol    (item_first_symbol),
        .item_seed            (item_seed),
        .item_subcarrier      (item_subcarrier),
        .item_probe           (item_probe),
        .item_last            (item_last),
        .ingest_idle          (ingest_idle),
        .banks_busy           (banks_busy),
        .ingest_rd_en         (ingest_rd_en),
        .ingest_rd_word       (ingest_rd_word),
        .ingest_wr_en         (ingest_wr_en),
        .ingest_wr_word       (ingest_wr_word),
        .ingest_wr_data       (ingest_wr_data),
        .finalize_start       (finalize_start),
        .finalize_n4k         (finalize_n4k),
        .finalize_m           (finalize_m),
        .finalize_theta       (finalize_theta),
        .finalize_floor_shift (finalize_floor_shift),
        .finalize_sequence    (finalize_sequence),
        .finalize_busy        (finalize_busy),
        .finalize_pass        (finalize_pass),
        .finalize_done        (finalize_done),
        .finalize_rd_en       (finalize_rd_en),
        .finalize_rd_word     (finalize_rd_word),
        .finalize_wr_en       (finalize_wr_en),
        .finalize_wr_word     (finalize_wr_word),
        .finalize_wr_data     (finalize_wr_data),
        .bank_clear           (bank_clear),
        .bank_clear_address   (bank_clear_address),
        .bank_rd_en           (bank_rd_en),
        .bank_rd_word         (bank_rd_word),
        .bank_wr_en           (bank_wr_en),
        .bank_wr_word         (bank_wr_word),
        .bank_wr_data         (bank_wr_data)
    );

    // ======================================================================
    // Ingest
    // ======================================================================

    // The ingest pipeline restarts with every clear, so no word of a
    // response given up waits in it for the next one.
    logic ingest_rst;

    assign ingest_rst = rst | bank_clear;

    tile_ingest u_ingest (
        .clk          (tile_clk),
        .rst          (ingest_rst),
        .scan_en      (scan_en),
        .take         (item_take),
        .first_symbol (item_first_symbol),
        .seed         (item_seed),
        .subcarrier   (item_subcarrier),
        .probe_flag   (item_probe),
        .last_flag    (item_last),
        .rd_en        (ingest_rd_en),
        .rd_word      (ingest_rd_word),
        .rd_data      (bank_rd_data),
        .wr_en        (ingest_wr_en),
        .wr_word      (ingest_wr_word),
        .wr_data      (ingest_wr_data),
        .idle         (ingest_idle)
    );

    // ======================================================================
    // Banks
    // ======================================================================

    tile_banks u_banks (
        .clk           (tile_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .clear         (bank_clear),
        .clear_address (bank_clear_address),
        .rd_en         (bank_rd_en),
        .rd_word       (bank_rd_word),
        .wr_en         (bank_wr_en),
        .wr_word       (bank_wr_word),
        .wr_data       (bank_wr_data),
        .rd_data       (bank_rd_data),
        .busy          (banks_busy)
    );

    // ======================================================================
    // Finalize
    // ======================================================================

    tile_finalize u_finalize (
        .clk             (tile_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .start           (finalize_start),
        .n4k             (finalize_n4k),
        .m_value         (finalize_m),
        .theta           (finalize_theta),
        .floor_shift     (finalize_floor_shift),
        .sequence_number (finalize_sequence),
        .busy            (finalize_busy),
        .pass_state      (finalize_pass),
        .done            (finalize_done),
        .bank_rd_en      (finalize_rd_en),
        .bank_rd_word    (finalize_rd_word),
        .bank_rd_data    (bank_rd_data),
        .bank_wr_en      (finalize_wr_en),
        .bank_wr_word    (finalize_wr_word),
        .bank_wr_data    (finalize_wr_data),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_data        (res_data),
        .res_last        (res_last),
        .rgr_valid       (rgr_valid),
        .rgr_ready       (rgr_ready),
        .rgr_data        (rgr_data)
    );

endmodule
