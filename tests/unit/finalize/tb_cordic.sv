// ===========================================================================
// tb_cordic.sv   Unit testbench of the CORDIC and the reciprocal
// ===========================================================================

module tb_cordic;

  localparam int COUNT          = 4000;
  localparam int CORDIC_LATENCY = 6;
  localparam int RECIP_LATENCY  = 7;

  logic clk;
  initial clk = 1'b0;
  always #1 clk = ~clk;

  logic [116:0] cordic_vector [COUNT];
  logic [32:0]  recip_vector  [COUNT];

  logic               rotate;
  logic signed [19:0] in_i;
  logic signed [19:0] in_q;
  logic        [15:0] in_angle;
  logic signed [23:0] out_x;
  logic signed [23:0] out_y;
  logic        [11:0] out_phase;
  logic        [15:0] mantissa;
  logic        [16:0] reciprocal;

  tile_cordic u_cordic (
    .clk       (clk),
    .rotate    (rotate),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_angle  (in_angle),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_phase (out_phase)
  );

  tile_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa),
    .reciprocal (reciprocal)
  );

  int errors = 0;

  initial begin
    $readmemh("cordic.hex", cordic_vector);
    $readmemh("reciprocal.hex", recip_vector);

    // Vectoring and rotation, one mode at a time
    for (int mode = 0; mode < 2; mode++) begin
      rotate = mode[0];
      for (int n = 0; n < COUNT + CORDIC_LATENCY; n++) begin
        if (n < COUNT) begin
          in_i     = cordic_vector[n][115:96];
          in_q     = cordic_vector[n][95:76];
          in_angle = cordic_vector[n][75:60];
        end
        @(posedge clk);
        #0.5;
        if (n >= CORDIC_LATENCY && cordic_vector[n - CORDIC_LATENCY][116] == rotate) begin
          logic [116:0] expected;
          expected = cordic_vector[n - CORDIC_LATENCY];
          if (rotate && (out_x !== expected[59:36] || out_y !== expected[35:12])) begin
            errors++;
            if (errors < 10) $display("rotation %0d: got %h %h expected %h %h", n - CORDIC_LATENCY, out_x, out_y, expected[59:36], expected[35:12]);
          end
          if (!rotate && out_phase !== expected[11:0]) begin
            errors++;
            if (errors < 10) $display("vectoring %0d: got %h expected %h", n - CORDIC_LATENCY, out_phase, expected[11:0]);
          end
        end
      end
    end

    // Reciprocal
    for (int n = 0; n < COUNT + RECIP_LATENCY; n++) begin
      if (n < COUNT)
        mantissa = recip_vector[n][32:17];
      @(posedge clk);
      #0.5;
      if (n >= RECIP_LATENCY && reciprocal !== recip_vector[n - RECIP_LATENCY][16:0]) begin
        errors++;
        if (errors < 20) $display("reciprocal %h: got %h expected %h", recip_vector[n - RECIP_LATENCY][32:17], reciprocal, recip_vector[n - RECIP_LATENCY][16:0]);
      end
    end

    if (errors == 0)
      $display("PASS tb_cordic");
    else
      $display("FAIL tb_cordic: %0d errors", errors);
    $finish;
  end

endmodule
