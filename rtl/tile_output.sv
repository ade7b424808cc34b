// ===========================================================================
// tile_output.sv   Pass 3: scaling, result and ranging ports
// ===========================================================================

module tile_output (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                n4k,
  input  logic        [63:0]  header,
  input  logic                record_load,
  input  logic        [48:0]  record,
  output logic                active,
  output logic                bank_rd_en,
  output logic        [10:0]  bank_rd_word,
  input  logic        [127:0] bank_rd_data,
  output logic                bank_wr_en,
  output logic        [10:0]  bank_wr_word,
  output logic                res_valid,
  input  logic                res_ready,
  output logic        [63:0]  res_data,
  output logic                res_last,
  output logic                rgr_valid,
  input  logic                rgr_ready,
  output logic        [48:0]  rgr_data,
  output logic signed [23:0]  scale_i,
  output logic signed [23:0]  scale_q,
  input  logic signed [23:0]  scaled_i,
  input  logic signed [23:0]  scaled_q,
  output logic                done
);

  // ---------------------------------------------------------------------------
  // Ranging record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rgr_valid <= 1'b0;
    end else if (record_load) begin
      rgr_valid <= 1'b1;
      rgr_data  <= record;
    end else if (rgr_ready) begin
      rgr_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads with credit for the beat buffer
  // ---------------------------------------------------------------------------

  // A word is read only when the buffer and output register have room for
  // both of its beats, counting every beat still in the pipeline. Nine
  // entries are the fewest at which the reads keep one beat per cycle.
  localparam int DEPTH    = 9;
  localparam int CAPACITY = DEPTH + 1;

  logic        reading;
  logic [10:0] read_word;
  logic        read_last;
  logic        issue;
  logic [4:0]  reserved;
  logic        beat_moves;
  logic        header_push;
  logic        read_is_last;
  logic [2:0]  arrival;
  logic [2:0]  arrival_last;

  assign read_last  = read_word == {n4k, 10'h3FF};
  assign issue      = reading && !bank_rd_en && reserved <= 5'(CAPACITY - 2);
  assign beat_moves = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      reading      <= 1'b0;
      bank_rd_en   <= 1'b0;
      bank_wr_en   <= 1'b0;
      reserved     <= 5'd0;
      header_push  <= 1'b0;
      read_is_last <= 1'b0;
      arrival      <= 3'd0;
      arrival_last <= 3'd0;
      done         <= 1'b0;
    end else begin
      header_push <= start;
      bank_rd_en  <= issue;
      bank_wr_en  <= bank_rd_en;
      read_is_last <= issue & read_last;
      arrival      <= {arrival[1:0], bank_rd_en};
      arrival_last <= {arrival_last[1:0], read_is_last};
      done        <= beat_moves && res_last;
      reserved    <= reserved + (start ? 5'd1 : 5'd0) + (issue ? 5'd2 : 5'd0) - (beat_moves ? 5'd1 : 5'd0);
      if (start) begin
        active    <= 1'b1;
        reading   <= 1'b1;
        read_word <= 11'd0;
      end else if (issue) begin
        read_word <= read_word + 11'd1;
        if (read_last)
          reading <= 1'b0;
      end
      if (beat_moves && res_last)
        active <= 1'b0;
    end
    if (issue)
      bank_rd_word <= read_word;
    if (bank_rd_en)
      bank_wr_word <= bank_rd_word;
  end

  // ---------------------------------------------------------------------------
  // Unit-energy scaling
  // ---------------------------------------------------------------------------

  // Slot 0 is taken in the cycle its word arrives and slot 1 in the next,
  // while the capture register still holds the word. The products and the
  // rounding are those of pass 2, two cycles from the slot to the result.
  logic               take;
  logic [63:0]        slot;
  logic               valid_1;
  logic               odd_1;
  logic               last_pending;
  logic               last_1;
  logic [15:0]        ratio_1;

  assign take    = arrival[2] | odd_1;
  assign slot    = odd_1 ? bank_rd_data[127:64] : bank_rd_data[63:0];
  assign scale_i = slot[23:0];
  assign scale_q = slot[47:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      odd_1   <= 1'b0;
    end else begin
      valid_1 <= take;
      odd_1   <= arrival[2];
    end
    last_pending <= arrival_last[2];
    last_1       <= odd_1 & last_pending;
    ratio_1      <= slot[63:48];
  end

  logic        valid_2;
  logic        last_2;
  logic [15:0] ratio_2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    last_2  <= last_1;
    ratio_2 <= ratio_1;
  end

  // ---------------------------------------------------------------------------
  // Beat buffer and output register
  // ---------------------------------------------------------------------------

  logic [64:0] buffer [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  buffered;
  logic        push;
  logic [64:0] push_beat;
  logic        pop;

  assign push      = valid_2 | header_push;
  assign push_beat = header_push ? {1'b0, header} : {last_2, ratio_2, scaled_q, scaled_i};
  assign pop       = buffered != 4'd0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      buffered      <= 4'd0;
      res_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      buffered <= buffered + (push ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
      if (pop)
        res_valid <= 1'b1;
      else if (res_ready)
        res_valid <= 1'b0;
    end
    if (push)
      buffer[write_pointer] <= push_beat;
    if (pop)
      {res_last, res_data} <= buffer[read_pointer];
  end

endmodule
