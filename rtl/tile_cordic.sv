// ===========================================================================
// tile_cordic.sv   Shared CORDIC, vectoring and rotation
// ===========================================================================

module tile_cordic (
  input  logic               clk,
  input  logic               rotate,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  logic        [15:0] in_angle,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y,
  output logic        [11:0] out_phase
);

  localparam int STAGES = 6;

  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  logic signed [23:0] stage_x [STAGES+1];
  logic signed [23:0] stage_y [STAGES+1];
  logic        [15:0] stage_z [STAGES+1];

  // Pre-rotation into the right half plane
  logic               flip;
  logic signed [23:0] wide_i;
  logic signed [23:0] wide_q;

  assign flip   = rotate ? (in_angle[15] ^ in_angle[14]) : in_i[19];
  assign wide_i = {{2{in_i[19]}}, in_i, 2'b00};
  assign wide_q = {{2{in_q[19]}}, in_q, 2'b00};

  always_ff @(posedge clk) begin
    stage_x[0] <= flip ? -wide_i : wide_i;
    stage_y[0] <= flip ? -wide_q : wide_q;
    if (rotate)
      stage_z[0] <= in_angle ^ {flip, 15'd0};
    else
      stage_z[0] <= {flip, 15'd0};
  end

  // Two iterations per stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic               first_clockwise;
    logic signed [23:0] middle_x;
    logic signed [23:0] middle_y;
    logic        [15:0] middle_z;
    logic               second_clockwise;

    assign first_clockwise = rotate ? stage_z[s][15] : ~stage_y[s][23];
    assign middle_x = first_clockwise ? stage_x[s] + (stage_y[s] >>> (2*s))
                                      : stage_x[s] - (stage_y[s] >>> (2*s));
    assign middle_y = first_clockwise ? stage_y[s] - (stage_x[s] >>> (2*s))
                                      : stage_y[s] + (stage_x[s] >>> (2*s));
    assign middle_z = first_clockwise ? stage_z[s] + ANGLE[2*s]
                                      : stage_z[s] - ANGLE[2*s];

    assign second_clockwise = rotate ? middle_z[15] : ~middle_y[23];

    always_ff @(posedge clk) begin
      stage_x[s+1] <= second_clockwise ? middle_x + (middle_y >>> (2*s+1))
                                       : middle_x - (middle_y >>> (2*s+1));
      stage_y[s+1] <= second_clockwise ? middle_y - (middle_x >>> (2*s+1))
                                       : middle_y + (middle_x >>> (2*s+1));
      stage_z[s+1] <= second_clockwise ? middle_z + ANGLE[2*s+1]
                                       : middle_z - ANGLE[2*s+1];
    end
  end

  // Phase rounded to t12
  logic [15:0] rounded_z;

  assign rounded_z = stage_z[STAGES] + 16'd8;
  assign out_x     = stage_x[STAGES];
  assign out_y     = stage_y[STAGES];
  assign out_phase = rounded_z[15:4];

endmodule
