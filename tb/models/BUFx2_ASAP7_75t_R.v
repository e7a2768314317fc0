// Simulation model of the kit buffer BUFx2_ASAP7_75t_R

module BUFx2_ASAP7_75t_R (
    input  A,
    output Y
);

assign Y = A;

endmodule
