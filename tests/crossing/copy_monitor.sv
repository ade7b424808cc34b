// ===========================================================================
// copy_monitor.sv   Stability of a crossing word at each core-side load
// ===========================================================================
`timescale 1ps/1fs

// A load is a clock edge, outside a reset, at which the acknowledge takes
// the request or the copy changes. Both follow the edge in the same time
// step, so the word is judged as it stood before that edge.
module copy_monitor #(
    parameter int    WIDTH      = 16,
    parameter int    COPY_WIDTH = 16,
    parameter string NAME       = "word",
    parameter real   STABLE_PS  = 976.5625
) (
    input logic                  clk,
    input logic                  active,
    input logic                  reset,
    input logic                  acknowledge,
    input logic [COPY_WIDTH-1:0] copy,
    input logic [WIDTH-1:0]      word
);

    int      loads      = 0;
    int      violations = 0;
    realtime closest    = 1.0e15;
    realtime changed    = 0.0;
    realtime edge_time  = -1.0;
    realtime last_load  = -1.0;
    bit      reset_at_edge;

    function automatic void violation(realtime distance);
        violations++;
        if (violations <= 5)
            $display("violation: %s loaded %0.1f ps after it changed, at %0.1f ps", NAME, distance, $realtime);
    endfunction

    always @(posedge clk) begin
        edge_time     = $realtime;
        reset_at_edge = (reset !== 1'b0);
    end

    always @(word) begin
        changed = $realtime;
        if (active && changed == last_load) begin
            closest = 0.0;
            violation(0.0);
        end
    end

    always @(acknowledge or copy) begin
        realtime distance;
        if (active && !reset_at_edge && $realtime == edge_time && last_load != edge_time) begin
            loads++;
            last_load = edge_time;
            distance  = edge_time - changed;
            if (distance < closest)
                closest = distance;
            if (distance < STABLE_PS)
                violation(distance);
        end
    end

endmodule
