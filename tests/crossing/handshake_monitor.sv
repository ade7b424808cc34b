// ===========================================================================
// handshake_monitor.sv   Each request toggle answered before the next
// ===========================================================================
`timescale 1ps/1fs

module handshake_monitor #(
    parameter string NAME = "request"
) (
    input logic active,
    input logic request,
    input logic acknowledge
);

    int   toggles    = 0;
    int   violations = 0;
    bit   pending    = 1'b0;
    logic wanted;

    // The acknowledge must take the new value after the toggle, so a value
    // that it already held answers nothing.
    always @(request) begin
        if (active && (request === 1'b0 || request === 1'b1)) begin
            toggles++;
            if (pending) begin
                violations++;
                if (violations <= 5)
                    $display("violation: %s toggled to %0d at %0.1f ps before its acknowledge took %0d", NAME, request,
                             $realtime, wanted);
            end
            pending = 1'b1;
            wanted  = request;
        end
    end

    always @(acknowledge) begin
        if (pending && acknowledge === wanted)
            pending = 1'b0;
    end

endmodule
