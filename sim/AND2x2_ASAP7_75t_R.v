// ===========================================================================
// AND2x2_ASAP7_75t_R.v   Simulation model of the kit's AND2 gate
// ===========================================================================
module AND2x2_ASAP7_75t_R (
    output Y,
    input  A,
    input  B
);

    assign Y = A & B;

endmodule
