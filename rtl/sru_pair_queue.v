// Node pair queue of one bank
module sru_pair_queue #(
    parameter DEPTH = 4
) (
    input clk,
    input core_reset,
    input scan_en,

    input push,
    input [31:0] push_key,
    input [10:0] push_lid,

    input pop,
    output head_valid,
    output [31:0] head_key,
    output [10:0] head_lid
);

    localparam [31:0] LAST_WORD = DEPTH - 1;
    localparam [3:0] LAST = LAST_WORD[3:0];

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [4:0] fill;

    wire [3:0] write_next = (write_pointer == LAST) ? 4'd0 : write_pointer + 4'd1;
    wire [3:0] read_next = (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;
    wire take = pop & (fill != 5'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            fill <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_next;
            if (take)
                read_pointer <= read_next;
            fill <= fill + {4'd0, push} - {4'd0, take};
        end
    end

    // Store entries and select the head

    wire [43*(DEPTH+1)-1:0] head_chain;
    assign head_chain[42:0] = 43'd0;
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            localparam [3:0] INDEX = e;
            wire clk_entry;
            sru_clock_gate u_gate (
                .clk_in(clk),
                .enable(push & (write_pointer == INDEX)),
                .test_enable(scan_en),
                .clk_out(clk_entry)
            );

            reg [42:0] data;
            always @(posedge clk_entry) begin
                data <= {push_lid, push_key};
            end

            assign head_chain[43*(e+1) +: 43] = head_chain[43*e +: 43] | (data & {43{read_pointer == INDEX}});
        end
    endgenerate

    wire [42:0] head = head_chain[43*DEPTH +: 43];

    assign head_valid = (fill != 5'd0);
    assign head_key = head[31:0];
    assign head_lid = head[42:32];

endmodule
