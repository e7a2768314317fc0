// Hash bank
module sru_bank #(
    parameter BANK = 0,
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

    output gnt_valid,
    output [2:0] gnt_lane,

    output rsp_valid,
    output [2:0] rsp_lane,
    output [3:0] rsp_entry,
    output [1:0] rsp_kind,
    output [10:0] rsp_lid,

    output ins_flag,
    input [10:0] ins_lid,
    input ins_ok,

    output pair_valid,
    output [31:0] pair_key,
    output [10:0] pair_lid,
    input credit_return,

    input sweep_start,
    output sweep_done,

    output perf_busy,
    output [7:0] perf_arb_loss,
    output [7:0] perf_credit_loss,
    output perf_collision,

    input bist_sel,
    input bist_valid,
    input bist_write,
    input [10:0] bist_addr,
    input bist_data,
    input bist_clear,
    output bist_fail
);

    localparam [31:0] CREDIT_WORD = CREDITS;
    localparam [3:0] CREDIT_INIT = CREDIT_WORD[3:0];
    localparam [1:0] KIND_HIT = 2'd0;
    localparam [1:0] KIND_INSERTED = 2'd1;
    localparam [1:0] KIND_COLLISION = 2'd2;
    localparam [1:0] KIND_OVER = 2'd3;

    // Decode requests for this bank

    wire [7:0] request;
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : decode
            assign request[k] = req_valid[k] & (req_bank[3*k+2:3*k] == BANK);
        end
    endgenerate

    reg [7:0] priority_mask;
    wire [7:0] masked_request = request & priority_mask;
    wire [7:0] candidates = (|masked_request) ? masked_request : request;

    // Find the lowest candidate
    wire [7:0] below;
    assign below[0] = 1'b0;
    generate
        for (k = 1; k < 8; k = k + 1) begin : prefix
            assign below[k] = below[k-1] | candidates[k-1];
        end
    endgenerate
    wire [7:0] winner = candidates & ~below;

    wire [7:0] above_winner;
    assign above_winner[0] = 1'b0;
    generate
        for (k = 1; k < 8; k = k + 1) begin : suffix
            assign above_winner[k] = above_winner[k-1] | winner[k-1];
        end
    endgenerate

    wire [2:0] winner_lane;
    assign winner_lane[0] = winner[1] | winner[3] | winner[5] | winner[7];
    assign winner_lane[1] = winner[2] | winner[3] | winner[6] | winner[7];
    assign winner_lane[2] = winner[4] | winner[5] | winner[6] | winner[7];

    // Select the winner's request
    reg [7:0] winner_row;
    reg [31:0] winner_key;
    reg [3:0] winner_entry;
    integer i;
    always @(*) begin
        winner_row = 8'd0;
        winner_key = 32'd0;
        winner_entry = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            winner_row = winner_row | (req_row[8*i +: 8] & {8{winner[i]}});
            winner_key = winner_key | (req_key[32*i +: 32] & {32{winner[i]}});
            winner_entry = winner_entry | (req_entry[4*i +: 4] & {4{winner[i]}});
        end
    end

    reg [3:0] credit;
    reg sweep_active;
    reg [7:0] sweep_row;
    reg sweep_finished;

    reg b_valid;
    reg b_insert;
    reg b_pending;
    reg b_hit;
    wire port_write = b_insert;

    wire any_request = |request;
    wire has_credit = (credit != 4'd0);
    wire grant = any_request & ~port_write & ~sweep_active & has_credit;
    wire sweep_write = sweep_active & ~port_write;

    // Advance the pointer past the winner
    always @(posedge clk) begin
        if (core_reset)
            priority_mask <= 8'd0;
        else if (grant)
            priority_mask <= above_winner;
    end

    // Drive the macro port

    wire [7:0] b_row;
    wire [31:0] b_key;
    wire ram_ce = grant | port_write | sweep_write;
    wire ram_we = port_write | sweep_write;
    wire [7:0] ram_addr = port_write ? b_row : (sweep_active ? sweep_row : winner_row);
    // An over-limit miss still writes its empty slot, with the valid bit
    // clear, so that the late allocator answer reaches only the data pins.
    wire [63:0] ram_wd = port_write ? {20'd0, ins_ok, ins_lid, b_key} : 64'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] ram_rd;
    /* verilator lint_on UNUSEDSIGNAL */

    sru_hash_ram u_hash_ram (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wd(ram_wd),
        .rd(ram_rd),
        .bist_sel(bist_sel),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail)
    );

    // Register the granted request

    reg a_valid;
    always @(posedge clk) begin
        if (core_reset)
            a_valid <= 1'b0;
        else
            a_valid <= grant;
    end

    wire clk_a;
    sru_clock_gate u_gate_a (
        .clk_in(clk),
        .enable(any_request),
        .test_enable(scan_en),
        .clk_out(clk_a)
    );

    reg [2:0] a_lane;
    reg [3:0] a_entry;
    reg [7:0] a_row;
    reg [31:0] a_key;
    always @(posedge clk_a) begin
        a_lane <= winner_lane;
        a_entry <= winner_entry;
        a_row <= winner_row;
        a_key <= winner_key;
    end

    assign gnt_valid = a_valid;
    assign gnt_lane = a_lane;

    // Compare the entry

    reg [2:0] b_lane;
    reg [3:0] b_entry;
    reg [7:0] b_row_q;
    reg [31:0] b_key_q;
    reg [10:0] b_lid;
    assign b_row = b_row_q;
    assign b_key = b_key_q;

    // A read one cycle behind an insert of the same slot cannot see the
    // write in the macro, so it is answered from the insert held in stage 5.
    wire pending_slot = b_insert & (b_row_q == a_row);
    wire pending_key = (b_key_q == a_key);
    wire entry_valid = ram_rd[43];
    wire entry_match = (ram_rd[31:0] == a_key);

    wire next_insert = a_valid & ~pending_slot & ~entry_valid;
    wire next_pending = a_valid & pending_slot & pending_key;
    wire next_hit = a_valid & ~pending_slot & entry_valid & entry_match;

    always @(posedge clk) begin
        if (core_reset) begin
            b_valid <= 1'b0;
            b_insert <= 1'b0;
            b_pending <= 1'b0;
            b_hit <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_insert <= next_insert;
            b_pending <= next_pending;
            b_hit <= next_hit;
        end
    end

    wire clk_b;
    sru_clock_gate u_gate_b (
        .clk_in(clk),
        .enable(a_valid),
        .test_enable(scan_en),
        .clk_out(clk_b)
    );

    always @(posedge clk_b) begin
        b_lane <= a_lane;
        b_entry <= a_entry;
        b_row_q <= a_row;
        b_key_q <= a_key;
        b_lid <= ram_rd[42:32];
    end

    assign ins_flag = b_insert;

    // Form the response

    reg rsp_valid_q;
    reg [2:0] rsp_lane_q;
    reg [3:0] rsp_entry_q;
    reg [1:0] rsp_kind_q;
    reg [10:0] rsp_lid_q;

    wire [1:0] insert_kind = ins_ok ? KIND_INSERTED : KIND_OVER;
    wire [1:0] pending_kind = (rsp_kind_q == KIND_INSERTED) ? KIND_HIT : KIND_OVER;
    wire [1:0] other_kind = b_hit ? KIND_HIT : KIND_COLLISION;
    wire [1:0] next_kind = b_insert ? insert_kind : (b_pending ? pending_kind : other_kind);
    wire [10:0] next_lid = b_insert ? ins_lid : (b_pending ? rsp_lid_q : b_lid);

    always @(posedge clk) begin
        if (core_reset)
            rsp_valid_q <= 1'b0;
        else
            rsp_valid_q <= b_valid;
    end

    wire clk_r;
    sru_clock_gate u_gate_r (
        .clk_in(clk),
        .enable(b_valid),
        .test_enable(scan_en),
        .clk_out(clk_r)
    );

    always @(posedge clk_r) begin
        rsp_lane_q <= b_lane;
        rsp_entry_q <= b_entry;
        rsp_kind_q <= next_kind;
        rsp_lid_q <= next_lid;
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_lane = rsp_lane_q;
    assign rsp_entry = rsp_entry_q;
    assign rsp_kind = rsp_kind_q;
    assign rsp_lid = rsp_lid_q;

    // Hand the pair to the collector

    reg pair_valid_q;
    always @(posedge clk) begin
        if (core_reset)
            pair_valid_q <= 1'b0;
        else
            pair_valid_q <= b_insert & ins_ok;
    end

    wire clk_p;
    sru_clock_gate u_gate_p (
        .clk_in(clk),
        .enable(b_insert),
        .test_enable(scan_en),
        .clk_out(clk_p)
    );

    reg [31:0] pair_key_q;
    always @(posedge clk_p) begin
        pair_key_q <= b_key_q;
    end

    assign pair_valid = pair_valid_q;
    assign pair_key = pair_key_q;
    assign pair_lid = rsp_lid_q;

    // Count collector credits

    // The allocator answer arrives late in the cycle, so both credit sums
    // are formed first and the answer only selects between them.
    wire stage5_return = b_valid & ~b_insert;
    wire [3:0] credit_base = credit - {3'd0, grant} + {3'd0, credit_return} + {3'd0, stage5_return};
    wire [3:0] credit_over = credit_base + 4'd1;

    always @(posedge clk) begin
        if (core_reset)
            credit <= CREDIT_INIT;
        else if (b_insert & ~ins_ok)
            credit <= credit_over;
        else
            credit <= credit_base;
    end

    // Sweep the table

    always @(posedge clk) begin
        if (core_reset) begin
            sweep_active <= 1'b0;
            sweep_finished <= 1'b0;
            sweep_row <= 8'd0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_finished <= 1'b0;
            sweep_row <= 8'd0;
        end else if (sweep_write) begin
            sweep_row <= sweep_row + 8'd1;
            if (sweep_row == 8'd255) begin
                sweep_active <= 1'b0;
                sweep_finished <= 1'b1;
            end
        end
    end

    assign sweep_done = sweep_finished;

    // Register event counts

    reg busy_q;
    reg [7:0] arb_loss_q;
    reg [7:0] credit_loss_q;
    wire blocked = port_write | sweep_active;

    always @(posedge clk) begin
        if (core_reset) begin
            busy_q <= 1'b0;
            arb_loss_q <= 8'd0;
            credit_loss_q <= 8'd0;
        end else begin
            busy_q <= ram_ce;
            arb_loss_q <= port_write ? request : (grant ? request & ~winner : 8'd0);
            credit_loss_q <= (~blocked & ~has_credit) ? request : 8'd0;
        end
    end

    assign perf_busy = busy_q;
    assign perf_arb_loss = arb_loss_q;
    assign perf_credit_loss = credit_loss_q;
    assign perf_collision = rsp_valid_q & (rsp_kind_q == KIND_COLLISION);

endmodule
