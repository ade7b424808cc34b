// ===========================================================================
// load_monitor.sv   Stability of a crossing word at each load
// ===========================================================================
`timescale 1ps/1fs

module load_monitor #(
    parameter int    WIDTH     = 16,
    parameter string NAME      = "word",
    parameter real   STABLE_PS = 976.5625
) (
    input logic             clk,
    input logic             active,
    input logic             load,
    input logic [WIDTH-1:0] word
);

    int      loads      = 0;
    int      violations = 0;
    realtime closest    = 1.0e15;
    realtime changed    = 0.0;
    realtime last_load  = -1.0;

    function automatic void violation(realtime distance);
        violations++;
        if (violations <= 5)
            $display("violation: %s loaded %0.1f ps after it changed, at %0.1f ps", NAME, distance, $realtime);
    endfunction

    // A change in the time step of a load, after the edge was seen, counts as 0 ps
    always @(word) begin
        changed = $realtime;
        if (active && changed == last_load) begin
            closest = 0.0;
            violation(0.0);
        end
    end

    always @(posedge clk) begin
        realtime distance;
        if (active && load === 1'b1) begin
            loads++;
            last_load = $realtime;
            distance  = $realtime - changed;
            if (distance < closest)
                closest = distance;
            if (distance < STABLE_PS)
                violation(distance);
        end
    end

endmodule
