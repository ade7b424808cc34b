// ===========================================================================
// tb_solver.sv   Unit testbench of the fit and gain solves
// ===========================================================================

module tb_solver;

  localparam int COUNT      = 2000;
  localparam int FIT_LIMIT  = 160;
  localparam int GAIN_LIMIT = 64;

  logic clk;
  initial clk = 1'b0;
  always #1 clk = ~clk;

  logic [351:0] vector [COUNT];

  logic               rst;
  logic               fit_start;
  logic               gain_start;
  logic        [4:0]  m_value;
  logic        [3:0]  floor_shift;
  logic        [12:0] count;
  logic        [22:0] sum_k;
  logic        [34:0] sum_kk;
  logic signed [31:0] sum_u;
  logic signed [43:0] sum_ku;
  logic        [35:0] sum_p;
  logic        [58:0] energy;
  logic               busy;
  logic               fit_done;
  logic               fit_failed;
  logic signed [24:0] slope;
  logic        [23:0] intercept;
  logic        [15:0] timing;
  logic        [15:0] power;
  logic        [39:0] floor_energy;
  logic               gain_done;
  logic        [16:0] gain;
  logic        [4:0]  gain_shift;

  tile_solver dut (
    .clk          (clk),
    .rst          (rst),
    .fit_start    (fit_start),
    .gain_start   (gain_start),
    .m_value      (m_value),
    .floor_shift  (floor_shift),
    .count        (count),
    .sum_k        (sum_k),
    .sum_kk       (sum_kk),
    .sum_u        (sum_u),
    .sum_ku       (sum_ku),
    .sum_p        (sum_p),
    .energy       (energy),
    .busy         (busy),
    .fit_done     (fit_done),
    .fit_failed   (fit_failed),
    .slope        (slope),
    .intercept    (intercept),
    .timing       (timing),
    .power        (power),
    .floor_energy (floor_energy),
    .gain_done    (gain_done),
    .gain         (gain),
    .gain_shift   (gain_shift)
  );

  int errors       = 0;
  int fit_cycles   = 0;
  int gain_cycles  = 0;

  initial begin
    $readmemh("solver.hex", vector);
    rst        = 1'b1;
    fit_start  = 1'b0;
    gain_start = 1'b0;
    repeat (4) @(posedge clk);
    #0.5;
    rst = 1'b0;

    for (int n = 0; n < COUNT; n++) begin
      logic [351:0] v;
      int           cycles;
      v = vector[n];
      {m_value, count, sum_k, sum_kk, sum_u, sum_ku, sum_p, energy} = v[350:104];
      floor_shift = 4'(n);

      // Fit solve
      fit_start = 1'b1;
      @(posedge clk);
      #0.5;
      fit_start = 1'b0;
      cycles = 1;
      while (!fit_done) begin
        @(posedge clk);
        #0.5;
        cycles++;
      end
      if (cycles > fit_cycles)
        fit_cycles = cycles;
      if ({fit_failed, slope, intercept, timing, power} !== v[103:22]) begin
        errors++;
        if (errors < 10)
          $display("FAIL fit %0d: got %b %h %h %h %h expected %b %h %h %h %h", n,
                   fit_failed, slope, intercept, timing, power,
                   v[103], v[102:78], v[77:54], v[53:38], v[37:22]);
      end

      // The equalize floor, (M M power) << (15 - f), after a fit that holds
      if (!fit_failed && floor_energy !== (40'(m_value * m_value) * 40'(power)) << (4'd15 - floor_shift)) begin
        errors++;
        if (errors < 10)
          $display("FAIL floor %0d: got %h", n, floor_energy);
      end

      // Gain solve
      gain_start = 1'b1;
      @(posedge clk);
      #0.5;
      gain_start = 1'b0;
      cycles = 1;
      while (!gain_done) begin
        @(posedge clk);
        #0.5;
        cycles++;
      end
      if (cycles > gain_cycles)
        gain_cycles = cycles;
      if ({gain, gain_shift} !== v[21:0]) begin
        errors++;
        if (errors < 10)
          $display("FAIL gain %0d: got %h %0d expected %h %0d", n, gain, gain_shift, v[21:5], v[4:0]);
      end
    end

    $display("solver: %0d vectors, fit solve %0d cycles, gain solve %0d cycles at most",
             COUNT, fit_cycles, gain_cycles);
    if (fit_cycles > FIT_LIMIT || gain_cycles > GAIN_LIMIT) begin
      errors++;
      $display("FAIL solve cycles over the budget");
    end
    if (errors == 0)
      $display("PASS tb_solver");
    else
      $display("FAIL tb_solver: %0d errors", errors);
    $finish;
  end

endmodule
