// Hash banks, allocator and node map
module sru_banks #(
    parameter CREDITS = 4
) (
    input clk,
    input core_reset,
    input scan_en,

    input [7:0] req_valid,
    input [23:0] req_bank,
    input [63:0] req_row,
    input [255:0] req_key,
    input [31:0] req_entry,
    output [7:0] gnt_valid,
    output [23:0] gnt_lane,
    output [7:0] rsp_valid,
    output [23:0] rsp_lane,
    output [31:0] rsp_entry,
    output [15:0] rsp_kind,
    output [87:0] rsp_lid,

    input [11:0] cfg_node_limit,
    input chunk_start,
    input lookup_done,
    input [11:0] chunk_edges,
    input chunk_edge_over,
    output [11:0] chunk_nodes,
    output chunk_node_over,

    input sweep_start,
    output sweep_done,

    output m_node_tvalid,
    input m_node_tready,
    output [255:0] m_node_tdata,
    output [31:0] m_node_tkeep,
    output m_node_tlast,
    output node_map_idle,

    output [3:0] perf_bank_busy,
    output [3:0] perf_arb_loss,
    output [3:0] perf_collision,
    output [3:0] perf_credit_loss,

    input bist_sel,
    input bist_valid,
    input bist_write,
    input [10:0] bist_addr,
    input bist_data,
    input bist_clear,
    output [7:0] bist_fail
);

    wire [7:0] ins_flag;
    wire [87:0] ins_lid;
    wire [7:0] ins_ok;
    wire [7:0] pair_valid;
    wire [255:0] pair_key;
    wire [87:0] pair_lid;
    wire [7:0] credit_return;
    wire [7:0] bank_sweep_done;
    wire [7:0] bank_busy;
    wire [63:0] bank_arb_loss;
    wire [63:0] bank_credit_loss;
    wire [7:0] bank_collision;

    // Banks

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            sru_bank #(
                .BANK(b),
                .CREDITS(CREDITS)
            ) u_bank (
                .clk(clk),
                .core_reset(core_reset),
                .scan_en(scan_en),
                .req_valid(req_valid),
                .req_bank(req_bank),
                .req_row(req_row),
                .req_key(req_key),
                .req_entry(req_entry),
                .gnt_valid(gnt_valid[b]),
                .gnt_lane(gnt_lane[3*b +: 3]),
                .rsp_valid(rsp_valid[b]),
                .rsp_lane(rsp_lane[3*b +: 3]),
                .rsp_entry(rsp_entry[4*b +: 4]),
                .rsp_kind(rsp_kind[2*b +: 2]),
                .rsp_lid(rsp_lid[11*b +: 11]),
                .ins_flag(ins_flag[b]),
                .ins_lid(ins_lid[11*b +: 11]),
                .ins_ok(ins_ok[b]),
                .pair_valid(pair_valid[b]),
                .pair_key(pair_key[32*b +: 32]),
                .pair_lid(pair_lid[11*b +: 11]),
                .credit_return(credit_return[b]),
                .sweep_start(sweep_start),
                .sweep_done(bank_sweep_done[b]),
                .perf_busy(bank_busy[b]),
                .perf_arb_loss(bank_arb_loss[8*b +: 8]),
                .perf_credit_loss(bank_credit_loss[8*b +: 8]),
                .perf_collision(bank_collision[b]),
                .bist_sel(bist_sel),
                .bist_valid(bist_valid),
                .bist_write(bist_write),
                .bist_addr(bist_addr),
                .bist_data(bist_data),
                .bist_clear(bist_clear),
                .bist_fail(bist_fail[b])
            );
        end
    endgenerate

    assign sweep_done = &bank_sweep_done;

    // Allocator

    sru_allocator u_allocator (
        .clk(clk),
        .core_reset(core_reset),
        .chunk_start(chunk_start),
        .cfg_node_limit(cfg_node_limit),
        .ins_flag(ins_flag),
        .ins_lid(ins_lid),
        .ins_ok(ins_ok),
        .node_count(chunk_nodes),
        .node_over(chunk_node_over)
    );

    // Collector and node map port

    sru_node_collector #(
        .CREDITS(CREDITS)
    ) u_collector (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_key(pair_key),
        .pair_lid(pair_lid),
        .credit_return(credit_return),
        .lookup_done(lookup_done),
        .chunk_nodes(chunk_nodes),
        .chunk_node_over(chunk_node_over),
        .chunk_edges(chunk_edges),
        .chunk_edge_over(chunk_edge_over),
        .m_node_tvalid(m_node_tvalid),
        .m_node_tready(m_node_tready),
        .m_node_tdata(m_node_tdata),
        .m_node_tkeep(m_node_tkeep),
        .m_node_tlast(m_node_tlast),
        .node_map_idle(node_map_idle)
    );

    // Sum event counts

    // Every lane requests one bank at most, so the loss vectors of the
    // banks never overlap and an OR merges them.
    reg [7:0] arb_loss_lanes;
    reg [7:0] credit_loss_lanes;
    integer i;
    always @(*) begin
        arb_loss_lanes = 8'd0;
        credit_loss_lanes = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            arb_loss_lanes = arb_loss_lanes | bank_arb_loss[8*i +: 8];
            credit_loss_lanes = credit_loss_lanes | bank_credit_loss[8*i +: 8];
        end
    end

    reg [3:0] busy_count;
    reg [3:0] arb_loss_count;
    reg [3:0] collision_count;
    reg [3:0] credit_loss_count;
    always @(posedge clk) begin
        if (core_reset) begin
            busy_count <= 4'd0;
            arb_loss_count <= 4'd0;
            collision_count <= 4'd0;
            credit_loss_count <= 4'd0;
        end else begin
            busy_count <= ones(bank_busy);
            arb_loss_count <= ones(arb_loss_lanes);
            collision_count <= ones(bank_collision);
            credit_loss_count <= ones(credit_loss_lanes);
        end
    end

    assign perf_bank_busy = busy_count;
    assign perf_arb_loss = arb_loss_count;
    assign perf_collision = collision_count;
    assign perf_credit_loss = credit_loss_count;

    function [3:0] ones;
        input [7:0] bits;
        integer n;
        begin
            ones = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                ones = ones + {3'd0, bits[n]};
            end
        end
    endfunction

endmodule
