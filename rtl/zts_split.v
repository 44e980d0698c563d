// ----------------------------------------------------------------------------
// zts_split.v - record to four tile addresses
// ----------------------------------------------------------------------------

module zts_split (
    input  wire         clk,
    input  wire         reset,

    // queue head
    input  wire         head_valid,
    input  wire [45:0]  head_record,
    output wire         head_take,

    // split stage
    input  wire         split_take,
    output reg          split_valid,
    output reg  [127:0] split_tile,
    output reg  [9:0]   split_sequence,
    output reg  [3:0]   split_mask,
    output reg  [1:0]   split_parity
);

    wire [13:0] tile_x   = head_record[13:0];
    wire [13:0] tile_y   = head_record[27:14];
    wire [3:0]  surface  = head_record[31:28];
    wire [13:0] next_x   = tile_x + 14'd1;
    wire [13:0] next_y   = tile_y + 14'd1;

    wire split_load = head_valid & (~split_valid | split_take);

    assign head_take = split_load;

    always @(posedge clk) begin
        if (reset) begin
            split_valid <= 1'b0;
        end else if (split_load) begin
            split_valid <= 1'b1;
        end else if (split_take) begin
            split_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (split_load) begin
            split_tile     <= {surface, next_y, next_x, surface, next_y, tile_x,
                               surface, tile_y, next_x, surface, tile_y, tile_x};
            split_mask     <= head_record[35:32];
            split_sequence <= head_record[45:36];
            split_parity   <= {tile_y[0], tile_x[0]};
        end
    end

endmodule
