// Local ID allocator
module sru_allocator (
    input clk,
    input core_reset,

    input chunk_start,
    input [11:0] cfg_node_limit,

    input [7:0] ins_flag,
    output [87:0] ins_lid,
    output [7:0] ins_ok,

    output [11:0] node_count,
    output node_over
);

    localparam [11:0] MAX_NODES = 12'd1536;

    reg [11:0] count;
    reg [11:0] room;
    reg [11:0] limit;
    reg over;

    // Precompute counter sums

    // Every sum and limit flag depends on registers only, so it settles
    // while the insert flags travel to the allocator. The numbers left
    // are kept as a register of their own to avoid a comparator here.
    wire [12*9-1:0] sum;
    wire [7:0] fits;
    wire [12*9-1:0] count_advance;
    wire [12*9-1:0] room_advance;
    assign sum[11:0] = count;
    assign count_advance[11:0] = count;
    assign room_advance[11:0] = room;
    genvar k;
    generate
        for (k = 1; k < 9; k = k + 1) begin : advances
            localparam [11:0] STEP = k;
            localparam [11:0] BELOW = k - 1;
            assign sum[12*k +: 12] = count + STEP;
            assign fits[k-1] = (room > BELOW);
            assign count_advance[12*k +: 12] = fits[k-1] ? sum[12*k +: 12] : limit;
            assign room_advance[12*k +: 12] = fits[k-1] ? room - STEP : 12'd0;
        end
    endgenerate

    // Count the flags below each bank

    // therm[9*b + j] is set when at least j of ins_flag[b-1:0] are set.
    wire [9*9-1:0] therm;
    wire [9*9-1:0] exact;
    genvar b;
    generate
        for (b = 0; b < 9; b = b + 1) begin : counts
            if (b == 0) begin : first
                assign therm[8:0] = 9'b000000001;
            end else begin : next
                assign therm[9*b] = 1'b1;
                for (k = 1; k < 9; k = k + 1) begin : level
                    assign therm[9*b+k] = therm[9*(b-1)+k] | (ins_flag[b-1] & therm[9*(b-1)+k-1]);
                end
            end
            for (k = 0; k < 8; k = k + 1) begin : onehot
                assign exact[9*b+k] = therm[9*b+k] & ~therm[9*b+k+1];
            end
            assign exact[9*b+8] = therm[9*b+8];
        end
    endgenerate

    // Select numbers and next counter

    reg [87:0] lid_select;
    reg [7:0] ok_select;
    reg [11:0] count_select;
    reg [11:0] room_select;
    integer bank;
    integer j;
    always @(*) begin
        lid_select = 88'd0;
        ok_select = 8'd0;
        count_select = 12'd0;
        room_select = 12'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                lid_select[11*bank +: 11] = lid_select[11*bank +: 11] | (sum[12*j +: 11] & {11{exact[9*bank+j]}});
                ok_select[bank] = ok_select[bank] | (fits[j] & exact[9*bank+j]);
            end
        end
        for (j = 0; j < 9; j = j + 1) begin
            count_select = count_select | (count_advance[12*j +: 12] & {12{exact[72+j]}});
            room_select = room_select | (room_advance[12*j +: 12] & {12{exact[72+j]}});
        end
    end

    assign ins_lid = lid_select;
    assign ins_ok = ok_select;

    // Update counter and room

    wire [11:0] limit_capped = (cfg_node_limit > MAX_NODES) ? MAX_NODES : cfg_node_limit;

    always @(posedge clk) begin
        if (core_reset) begin
            count <= 12'd0;
            room <= MAX_NODES;
            limit <= MAX_NODES;
            over <= 1'b0;
        end else if (chunk_start) begin
            count <= 12'd0;
            room <= limit_capped;
            limit <= limit_capped;
            over <= 1'b0;
        end else begin
            count <= count_select;
            room <= room_select;
            over <= over | (|(ins_flag & ~ok_select));
        end
    end

    assign node_count = count;
    assign node_over = over;

endmodule
