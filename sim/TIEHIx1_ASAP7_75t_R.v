// ===========================================================================
// TIEHIx1_ASAP7_75t_R.v   Simulation model of the kit's high tie
// ===========================================================================
module TIEHIx1_ASAP7_75t_R (
    output H
);

    assign H = 1'b1;

endmodule
