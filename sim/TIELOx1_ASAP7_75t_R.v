// ===========================================================================
// TIELOx1_ASAP7_75t_R.v   Simulation model of the kit's low tie
// ===========================================================================
module TIELOx1_ASAP7_75t_R (
    output L
);

    assign L = 1'b0;

endmodule
