// ===========================================================================
// gate_start_closed.sv   Clock-gate latches start closed on request
// ===========================================================================
`timescale 1ns/1ps

// The simulator has no option to start one variable at a value of its own,
// so the latch is written from here, after its own evaluation at time zero.
module gate_start_closed;

  initial begin
    if ($test$plusargs("gates_closed")) begin
      #0;
      ICGx1_ASAP7_75t_R.enable_latched = 1'b0;
      #0.1;
      if (ICGx1_ASAP7_75t_R.enable_latched === 1'b0)
        fourstate_tb.closed_gates++;
    end
  end

endmodule
