// ----------------------------------------------------------------------------
// zts_xbar.v - tile to bank routing, record stages, bank to tile
// ----------------------------------------------------------------------------

module zts_xbar (
    input  wire         clk,
    input  wire         reset,

    // split stage
    input  wire         split_valid,
    input  wire [127:0] split_tile,
    input  wire [9:0]   split_sequence,
    input  wire [3:0]   split_mask,
    input  wire [1:0]   split_parity,

    // lanes in bank order
    output wire [3:0]   lane_valid,
    output wire [127:0] lane_tile,

    // advance
    input  wire [3:0]   read_ready,
    input  wire         insert,
    input  wire         tag_write,
    output wire         e4_load,
    output wire         e5_load,

    // compare stage record
    output reg          e5_valid,
    output reg  [9:0]   e5_sequence,
    output reg  [3:0]   e5_mask,
    output reg  [1:0]   e5_parity,

    // token fields from bank order to tile order
    input  wire [1:0]   head_parity,
    input  wire [7:0]   head_way,
    input  wire [3:0]   head_clear,
    output wire [7:0]   token_way,
    output wire [3:0]   token_clear,

    output wire         pipeline_idle
);

    genvar g;

    // ------------------------------------------------------------------------
    // Tile to bank
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            wire [1:0] tile = g[1:0] ^ split_parity;

            assign lane_valid[g]         = split_valid & split_mask[tile];
            assign lane_tile[g*32 +: 32] = split_tile[tile*32 +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Record stages
    // ------------------------------------------------------------------------

    reg       e4_valid;
    reg [9:0] e4_sequence;
    reg [3:0] e4_mask;
    reg [1:0] e4_parity;

    assign e5_load = e4_valid & (read_ready == 4'hf) & (~e5_valid | insert);
    assign e4_load = split_valid & (~e4_valid | e5_load) & ~tag_write;

    always @(posedge clk) begin
        if (reset) begin
            e4_valid <= 1'b0;
            e5_valid <= 1'b0;
        end else begin
            if (e4_load) begin
                e4_valid <= 1'b1;
            end else if (e5_load) begin
                e4_valid <= 1'b0;
            end
            if (e5_load) begin
                e5_valid <= 1'b1;
            end else if (insert) begin
                e5_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (e4_load) begin
            e4_sequence <= split_sequence;
            e4_mask     <= split_mask;
            e4_parity   <= split_parity;
        end
        if (e5_load) begin
            e5_sequence <= e4_sequence;
            e5_mask     <= e4_mask;
            e5_parity   <= e4_parity;
        end
    end

    assign pipeline_idle = ~split_valid & ~e4_valid & ~e5_valid;

    // ------------------------------------------------------------------------
    // Bank to tile
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_tile
            wire [1:0] bank = g[1:0] ^ head_parity;

            assign token_way[g*2 +: 2] = head_way[bank*2 +: 2];
            assign token_clear[g]      = head_clear[bank];
        end
    endgenerate

endmodule
