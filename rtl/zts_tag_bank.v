// ----------------------------------------------------------------------------
// zts_tag_bank.v - one tag bank, compare, read replay, dirty flops
// ----------------------------------------------------------------------------

module zts_tag_bank (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset,

    // lookup stages
    input  wire         e4_load,
    input  wire         e5_load,
    input  wire         lane_valid,
    input  wire [31:0]  lane_tile,
    output wire         read_ready,
    output wire         read_miss,
    output wire [31:0]  read_tile,

    // compare stage
    output reg          e5_lane_valid,
    output reg  [31:0]  e5_tile,
    output reg          e5_hit,
    output reg  [1:0]   e5_way,
    output wire [3:0]   e5_way_valid,
    output wire [91:0]  e5_tags,
    output wire [3:0]   e5_dirty,

    // allocation write into the compare stage's set
    input  wire         alloc_write,
    input  wire [1:0]   alloc_way,
    input  wire [31:0]  alloc_word,

    // sweep and flush
    input  wire         maintenance_active,
    input  wire         maintenance_read,
    input  wire         maintenance_capture,
    input  wire         maintenance_clear,
    input  wire [6:0]   maintenance_set,

    // retire notices
    input  wire         retire_valid,
    input  wire [6:0]   retire_set,
    input  wire [1:0]   retire_way
);

    // ------------------------------------------------------------------------
    // Tag-read stage
    // ------------------------------------------------------------------------

    reg        e4_valid;
    reg [31:0] e4_tile;
    reg        fresh;

    wire [6:0] lane_set = {lane_tile[17:15], lane_tile[4:1]};
    wire [6:0] e4_set   = {e4_tile[17:15], e4_tile[4:1]};
    wire [6:0] e5_set   = {e5_tile[17:15], e5_tile[4:1]};

    wire read_new = e4_load & lane_valid;
    wire replay   = ~e4_load & e4_valid & ~fresh & ~alloc_write;

    always @(posedge clk) begin
        if (reset) begin
            e4_valid <= 1'b0;
            fresh    <= 1'b0;
        end else if (e4_load) begin
            e4_valid <= lane_valid;
            fresh    <= lane_valid;
        end else if (alloc_write) begin
            fresh <= 1'b0;
        end else if (replay) begin
            fresh <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (e4_load) begin
            e4_tile <= lane_tile;
        end
    end

    assign read_ready = ~e4_valid | fresh;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    reg  [127:0] e5_words;
    wire [63:0]  way01_data;
    wire [63:0]  way23_data;

    wire [63:0] alloc_pair  = alloc_way[1] ? e5_words[127:64] : e5_words[63:0];
    wire [63:0] alloc_data  = alloc_way[0] ? {alloc_word, alloc_pair[31:0]} : {alloc_pair[63:32], alloc_word};
    wire        write01     = (alloc_write & ~alloc_way[1]) | maintenance_clear;
    wire        write23     = (alloc_write & alloc_way[1]) | maintenance_clear;
    wire        read_both   = read_new | replay | maintenance_read;
    wire [63:0] write_data  = maintenance_clear ? 64'd0 : alloc_data;

    reg  [6:0] address;

    always @(*) begin
        if (maintenance_active) begin
            address = maintenance_set;
        end else if (alloc_write) begin
            address = e5_set;
        end else if (read_new) begin
            address = lane_set;
        end else begin
            address = e4_set;
        end
    end

    zts_sram_sp_128x64 u_way01 (
        .clk          (clk),
        .enable       (read_both | write01),
        .write_enable (write01),
        .address      (address),
        .write_data   (write_data),
        .read_data    (way01_data)
    );

    zts_sram_sp_128x64 u_way23 (
        .clk          (clk),
        .enable       (read_both | write23),
        .write_enable (write23),
        .address      (address),
        .write_data   (write_data),
        .read_data    (way23_data)
    );

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    wire [127:0] read_words = {way23_data, way01_data};
    wire [22:0]  e4_tag     = {e4_tile[31:18], e4_tile[13:5]};
    reg  [3:0]   way_match;
    reg  [1:0]   match_way;
    integer      w;

    always @(*) begin
        match_way = 2'd0;
        for (w = 0; w < 4; w = w + 1) begin
            way_match[w] = read_words[w*32 + 23] & (read_words[w*32 +: 23] == e4_tag);
            if (way_match[w]) begin
                match_way = match_way | w[1:0];
            end
        end
    end

    assign read_miss = e4_valid & (way_match == 4'd0);
    assign read_tile = e4_tile;

    always @(posedge clk) begin
        if (reset) begin
            e5_lane_valid <= 1'b0;
            e5_hit        <= 1'b0;
        end else if (e5_load) begin
            e5_lane_valid <= e4_valid;
            e5_hit        <= e4_valid & (way_match != 4'd0);
        end
    end

    always @(posedge clk) begin
        if (e5_load) begin
            e5_tile  <= e4_tile;
            e5_way   <= match_way;
            e5_words <= read_words;
        end else if (maintenance_capture) begin
            e5_words <= read_words;
        end
    end

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_way
            assign e5_way_valid[g]       = e5_words[g*32 + 23];
            assign e5_tags[g*23 +: 23]   = e5_words[g*32 +: 23];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dirty flops, 16 gated groups of 8 sets
    // ------------------------------------------------------------------------

    wire [511:0] dirty;
    wire [6:0]   dirty_read_set = maintenance_active ? maintenance_set : e5_set;

    assign e5_dirty = dirty[dirty_read_set*4 +: 4];

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_dirty
            reg  [31:0] bits;
            wire        gated_clk;
            wire        retire_here = retire_valid & (retire_set[6:3] == g);
            wire        alloc_here  = alloc_write & (e5_set[6:3] == g);
            wire [4:0]  retire_bit  = {retire_set[2:0], retire_way};
            wire [4:0]  alloc_bit   = {e5_set[2:0], alloc_way};

            zts_clock_gate u_gate (
                .clk         (clk),
                .enable      (retire_here | alloc_here),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (alloc_here) begin
                    bits[alloc_bit] <= 1'b0;
                end
                if (retire_here) begin
                    bits[retire_bit] <= 1'b1;
                end
            end

            assign dirty[g*32 +: 32] = bits;
        end
    endgenerate

endmodule
