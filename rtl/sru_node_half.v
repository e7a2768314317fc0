// Node map collector half
module sru_node_half #(
    parameter CREDITS = 4
) (
    input clk,
    input core_reset,
    input scan_en,

    input [3:0] pair_valid,
    input [127:0] pair_key,
    input [43:0] pair_lid,

    input [3:0] pop,
    output [3:0] head_valid,
    output [127:0] head_key,
    output [43:0] head_lid,

    output empty
);

    // Each bank holds at most CREDITS pairs in flight, so a queue of that
    // depth per bank can never overflow.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            sru_pair_queue #(
                .DEPTH(CREDITS)
            ) u_queue (
                .clk(clk),
                .core_reset(core_reset),
                .scan_en(scan_en),
                .push(pair_valid[b]),
                .push_key(pair_key[32*b +: 32]),
                .push_lid(pair_lid[11*b +: 11]),
                .pop(pop[b]),
                .head_valid(head_valid[b]),
                .head_key(head_key[32*b +: 32]),
                .head_lid(head_lid[11*b +: 11])
            );
        end
    endgenerate

    assign empty = ~(|head_valid) & ~(|pair_valid);

endmodule
