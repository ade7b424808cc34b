// ===========================================================================
// top_revision.sv   REVISION register built from tie cells
// ===========================================================================

module top_revision #(
    parameter logic [15:0] VALUE = 16'h0000
) (
    input  logic        select,
    output logic [15:0] read_data
);

    // Every bit carries a tie cell of each value beside its read term, and
    // VALUE picks the one that the read term takes. The other tie stays
    // unconnected, so that a metal-only change can move the bit to it.
    for (genvar b = 0; b < 16; b++) begin : g_bit
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_R u_tie_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_R u_tie_low (
            .L (low)
        );

        AND2x2_ASAP7_75t_R u_read_term (
            .Y (read_data[b]),
            .A (VALUE[b] ? high : low),
            .B (select)
        );
    end

endmodule
