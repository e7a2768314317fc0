// Node map collector and output port
module sru_node_collector #(
    parameter CREDITS = 4
) (
    input clk,
    input core_reset,
    input scan_en,

    input [7:0] pair_valid,
    input [255:0] pair_key,
    input [87:0] pair_lid,
    output [7:0] credit_return,

    input lookup_done,
    input [11:0] chunk_nodes,
    input chunk_node_over,
    input [11:0] chunk_edges,
    input chunk_edge_over,

    output m_node_tvalid,
    input m_node_tready,
    output [255:0] m_node_tdata,
    output [31:0] m_node_tkeep,
    output m_node_tlast,

    output node_map_idle
);

    // Collector halves

    wire [7:0] pop;
    wire [7:0] head_valid;
    wire [255:0] head_key;
    wire [87:0] head_lid;
    wire low_empty;
    wire high_empty;

    sru_node_half #(
        .CREDITS(CREDITS)
    ) u_half_low (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .pair_valid(pair_valid[3:0]),
        .pair_key(pair_key[127:0]),
        .pair_lid(pair_lid[43:0]),
        .pop(pop[3:0]),
        .head_valid(head_valid[3:0]),
        .head_key(head_key[127:0]),
        .head_lid(head_lid[43:0]),
        .empty(low_empty)
    );

    sru_node_half #(
        .CREDITS(CREDITS)
    ) u_half_high (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .pair_valid(pair_valid[7:4]),
        .pair_key(pair_key[255:128]),
        .pair_lid(pair_lid[87:44]),
        .pop(pop[7:4]),
        .head_valid(head_valid[7:4]),
        .head_key(head_key[255:128]),
        .head_lid(head_lid[87:44]),
        .empty(high_empty)
    );

    // Rank the queue heads

    // rank[5*i + j] is set when at least j of head_valid[i-1:0] are set.
    wire [5*8-1:0] rank;
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : ranks
            if (i == 0) begin : first
                assign rank[4:0] = 5'b00001;
            end else begin : next
                assign rank[5*i] = 1'b1;
                for (j = 1; j < 5; j = j + 1) begin : level
                    assign rank[5*i+j] = rank[5*(i-1)+j] | (head_valid[i-1] & rank[5*(i-1)+j-1]);
                end
            end
        end
    endgenerate

    // place[4*i + f] is set when head i goes to field f
    wire [31:0] place;
    generate
        for (i = 0; i < 8; i = i + 1) begin : places
            for (j = 0; j < 4; j = j + 1) begin : field
                assign place[4*i+j] = head_valid[i] & rank[5*i+j] & ~rank[5*i+j+1];
            end
        end
    endgenerate

    // Pack up to four pairs

    reg [127:0] packed_key;
    reg [43:0] packed_lid;
    reg [3:0] packed_keep;
    integer h;
    integer f;
    always @(*) begin
        packed_key = 128'd0;
        packed_lid = 44'd0;
        packed_keep = 4'd0;
        for (h = 0; h < 8; h = h + 1) begin
            for (f = 0; f < 4; f = f + 1) begin
                packed_key[32*f +: 32] = packed_key[32*f +: 32] | (head_key[32*h +: 32] & {32{place[4*h+f]}});
                packed_lid[11*f +: 11] = packed_lid[11*f +: 11] | (head_lid[11*h +: 11] & {11{place[4*h+f]}});
                packed_keep[f] = packed_keep[f] | place[4*h+f];
            end
        end
    end

    // Hold the chunk status

    reg status_pending;
    reg [31:0] status_word;
    reg a_valid;
    reg b_valid;

    wire upstream_ready = ~b_valid;
    wire pairs_ready = |head_valid;
    wire push_pairs = upstream_ready & pairs_ready;
    wire push_status = upstream_ready & status_pending & low_empty & high_empty;
    wire push = push_pairs | push_status;

    always @(posedge clk) begin
        if (core_reset)
            status_pending <= 1'b0;
        else if (lookup_done)
            status_pending <= 1'b1;
        else if (push_status)
            status_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (lookup_done)
            status_word <= {6'd0, chunk_edge_over, chunk_node_over, chunk_edges, chunk_nodes};
    end

    // Choose the next beat

    wire [7:0] take;
    generate
        for (i = 0; i < 8; i = i + 1) begin : takes
            assign take[i] = head_valid[i] & ~rank[5*i+4];
        end
    endgenerate
    assign pop = take & {8{push_pairs}};

    localparam BEAT = 4 + 1 + 128 + 44 + 8;
    wire [BEAT-1:0] status_beat = {4'b0001, 1'b1, 96'd0, status_word, 33'd0, 11'h7FF, 8'd0};
    wire [BEAT-1:0] pair_beat = {packed_keep, 1'b0, packed_key, packed_lid, take};
    wire [BEAT-1:0] beat_in = push_status ? status_beat : pair_beat;

    // Load output and skid registers

    // The queues see only the registered skid state, so m_node_tready
    // reaches no further than the output register.
    wire a_free = ~a_valid | m_node_tready;
    wire load_a = a_free & (b_valid | push);
    wire load_b = ~a_free & push;
    wire accept = a_valid & m_node_tready;

    always @(posedge clk) begin
        if (core_reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else if (a_free) begin
            a_valid <= b_valid | push;
            b_valid <= 1'b0;
        end else begin
            b_valid <= b_valid | push;
        end
    end

    reg [BEAT-1:0] b_beat;
    reg [BEAT-1:0] a_beat;

    wire clk_skid;
    sru_clock_gate u_gate_skid (
        .clk_in(clk),
        .enable(load_b),
        .test_enable(scan_en),
        .clk_out(clk_skid)
    );

    always @(posedge clk_skid) begin
        b_beat <= beat_in;
    end

    wire clk_out;
    sru_clock_gate u_gate_out (
        .clk_in(clk),
        .enable(load_a),
        .test_enable(scan_en),
        .clk_out(clk_out)
    );

    always @(posedge clk_out) begin
        a_beat <= b_valid ? b_beat : beat_in;
    end

    // Return credits

    // Credits of the pairs in a beat return one cycle after the beat is
    // accepted, which keeps m_node_tready off the paths to the banks.
    reg [7:0] credit_return_q;
    always @(posedge clk) begin
        if (core_reset)
            credit_return_q <= 8'd0;
        else if (accept)
            credit_return_q <= a_beat[7:0];
        else
            credit_return_q <= 8'd0;
    end

    assign credit_return = credit_return_q;

    // Drive the port

    wire [3:0] out_keep = a_beat[BEAT-1 -: 4];
    wire out_last = a_beat[BEAT-5];
    wire [127:0] out_key = a_beat[BEAT-6 -: 128];
    wire [43:0] out_lid = a_beat[51:8];

    generate
        for (j = 0; j < 4; j = j + 1) begin : fields
            assign m_node_tdata[64*j +: 32] = out_key[32*j +: 32];
            assign m_node_tdata[64*j+32 +: 11] = out_lid[11*j +: 11];
            if (j == 0) begin : status_high
                assign m_node_tdata[63:43] = {21{out_last}};
            end else begin : pair_high
                assign m_node_tdata[64*j+43 +: 21] = 21'd0;
            end
            assign m_node_tkeep[8*j +: 8] = {8{out_keep[j] & a_valid}};
        end
    endgenerate

    assign m_node_tvalid = a_valid;
    // The beat register has no reset, so the control fields are qualified by valid.
    assign m_node_tlast = out_last & a_valid;

    assign node_map_idle = ~status_pending & ~a_valid & ~b_valid & low_empty & high_empty;

endmodule
