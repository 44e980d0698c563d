// ----------------------------------------------------------------------------
// zts_release.v - release window, tokens, token table, pins, retires
// ----------------------------------------------------------------------------

module zts_release (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // compare stage
    input  wire         e5_valid,
    input  wire [9:0]   e5_sequence,
    input  wire [3:0]   e5_mask,
    input  wire [1:0]   e5_parity,
    input  wire [3:0]   e5_lane_valid,
    input  wire [3:0]   e5_hit,
    input  wire [7:0]   e5_way,
    input  wire [127:0] e5_tile,
    input  wire [3:0]   e5_pending,
    input  wire [27:0]  e5_entry,
    input  wire [3:0]   result_pending,
    input  wire [27:0]  result_entry,
    input  wire [7:0]   result_way,
    input  wire [3:0]   result_clear,
    input  wire         misses_done,
    output wire         insert,
    input  wire [127:0] lookup_tile,
    output wire         pin_lookup,
    output wire [15:0]  pinned,

    // done channel
    input  wire         done_valid,
    input  wire [6:0]   done_entry,
    input  wire         done_clear,

    // token fields in tile order
    output wire [1:0]   head_parity,
    output wire [7:0]   head_way,
    output wire [3:0]   head_clear,
    input  wire [7:0]   token_way,
    input  wire [3:0]   token_clear,

    // dirty flops of the banks
    output wire [3:0]   retire_write,
    output wire [27:0]  retire_set,
    output wire [7:0]   retire_way,

    // status
    output wire         stale_retire,
    output reg  [2:0]   count_hits,
    output wire         release_idle,

    // depth-test ports
    output wire         dt_token_valid,
    output wire [31:0]  dt_token,
    input  wire         dt_token_ready,
    input  wire         dt_retire_valid,
    input  wire [5:0]   dt_retire_token,
    input  wire [3:0]   dt_retire_dirty
);

    integer k;
    genvar  g;

    // ------------------------------------------------------------------------
    // Insert
    // ------------------------------------------------------------------------

    reg  [4:0] window_head;
    reg  [4:0] window_tail;
    reg  [5:0] window_count;
    wire       form;

    assign insert = e5_valid & misses_done & (window_count != 6'd32);

    wire [3:0]  miss = e5_lane_valid & ~e5_hit;
    reg  [3:0]  insert_pending;
    reg  [27:0] insert_entry;
    reg  [7:0]  insert_way;
    reg  [27:0] insert_set;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            insert_set[k*7 +: 7] = {e5_tile[k*32 + 15 +: 3], e5_tile[k*32 + 1 +: 4]};
            if (miss[k]) begin
                insert_pending[k]    = result_pending[k];
                insert_entry[k*7 +: 7] = result_entry[k*7 +: 7];
                insert_way[k*2 +: 2]   = result_way[k*2 +: 2];
            end else begin
                insert_pending[k]    = e5_pending[k] & ~(done_valid & (done_entry == e5_entry[k*7 +: 7]));
                insert_entry[k*7 +: 7] = e5_entry[k*7 +: 7];
                insert_way[k*2 +: 2]   = e5_way[k*2 +: 2];
            end
        end
    end

    wire [3:0] insert_clear = miss & result_clear;

    // ------------------------------------------------------------------------
    // Window entries
    // ------------------------------------------------------------------------

    wire [31:0]  window_valid;
    wire [319:0] window_sequence;
    wire [127:0] window_mask;
    wire [63:0]  window_parity;
    wire [127:0] window_covered;
    wire [895:0] window_set;
    wire [255:0] window_way;
    wire [127:0] window_pending;
    wire [127:0] window_clear;

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_window
            reg        valid;
            reg [9:0]  record_sequence;
            reg [3:0]  mask;
            reg [1:0]  parity;
            reg [3:0]  covered;
            reg [27:0] set;
            reg [7:0]  way;
            reg [27:0] entry;
            reg [3:0]  allocator;
            reg [3:0]  pending;
            reg [3:0]  clear;
            wire       gated_clk;
            wire       write  = insert & (window_tail == g);
            wire       remove = form & (window_head == g);
            wire [3:0] done_hit;

            assign done_hit[0] = done_valid & (done_entry == entry[6:0]);
            assign done_hit[1] = done_valid & (done_entry == entry[13:7]);
            assign done_hit[2] = done_valid & (done_entry == entry[20:14]);
            assign done_hit[3] = done_valid & (done_entry == entry[27:21]);

            zts_clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                record_sequence <= e5_sequence;
                mask      <= e5_mask;
                parity    <= e5_parity;
                covered   <= e5_lane_valid;
                set       <= insert_set;
                way       <= insert_way;
                entry     <= insert_entry;
                allocator <= miss;
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid <= 1'b0;
                end else if (write) begin
                    valid <= 1'b1;
                end else if (remove) begin
                    valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    pending <= 4'd0;
                    clear   <= 4'd0;
                end else if (write) begin
                    pending <= insert_pending & e5_lane_valid;
                    clear   <= insert_clear;
                end else begin
                    pending <= pending & ~done_hit;
                    clear   <= clear | (done_hit & pending & allocator & {4{done_clear}});
                end
            end

            assign window_valid[g]              = valid;
            assign window_sequence[g*10 +: 10]  = record_sequence;
            assign window_mask[g*4 +: 4]        = mask;
            assign window_parity[g*2 +: 2]      = parity;
            assign window_covered[g*4 +: 4]     = covered;
            assign window_set[g*28 +: 28]       = set;
            assign window_way[g*8 +: 8]         = way;
            assign window_pending[g*4 +: 4]     = pending;
            assign window_clear[g*4 +: 4]       = clear;
        end
    endgenerate

    // head record
    wire [3:0] head_covered  = window_covered[window_head*4 +: 4];
    wire [3:0] head_pending  = window_pending[window_head*4 +: 4];
    wire [3:0] head_mask     = window_mask[window_head*4 +: 4];
    wire [9:0] head_sequence = window_sequence[window_head*10 +: 10];
    wire [27:0] head_set     = window_set[window_head*28 +: 28];
    wire       head_complete = (window_count != 6'd0) & ((head_covered & head_pending) == 4'd0);

    assign head_parity = window_parity[window_head*2 +: 2];
    assign head_way    = window_way[window_head*8 +: 8];
    assign head_clear  = window_clear[window_head*4 +: 4] & head_covered;

    // ------------------------------------------------------------------------
    // Token table
    // ------------------------------------------------------------------------

    wire [63:0]   table_valid;
    wire [255:0]  table_covered;
    wire [1791:0] table_set;
    wire [511:0]  table_way;
    wire [127:0]  table_parity;

    reg  [5:0] free_index;
    reg        free_any;

    always @(*) begin
        free_index = 6'd0;
        free_any   = 1'b0;
        for (k = 63; k >= 0; k = k - 1) begin
            if (!table_valid[k]) begin
                free_index = k[5:0];
                free_any   = 1'b1;
            end
        end
    end

    // retire stages
    reg        retire_in_valid;
    reg  [5:0] retire_in_token;
    reg  [3:0] retire_in_dirty;
    reg        retire_stage_valid;
    reg  [5:0] retire_stage_token;
    reg  [3:0] retire_stage_write;
    reg  [27:0] retire_stage_set;
    reg  [7:0] retire_stage_way;

    reg        token_valid;
    reg [31:0] token;
    reg        out0_valid;
    reg        out1_valid;

    wire token_move = token_valid & ~out1_valid;
    wire [7:0] way_mask = {{2{head_mask[3]}}, {2{head_mask[2]}}, {2{head_mask[1]}}, {2{head_mask[0]}}};

    assign form = head_complete & free_any & (~token_valid | token_move);

    generate
        for (g = 0; g < 64; g = g + 1) begin : g_table
            reg        valid;
            reg [3:0]  covered;
            reg [27:0] set;
            reg [7:0]  way;
            reg [1:0]  parity;
            wire       gated_clk;
            wire       write = form & (free_index == g);
            wire       free  = retire_stage_valid & (retire_stage_token == g);

            zts_clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                covered <= head_covered;
                set     <= head_set;
                way     <= head_way;
                parity  <= head_parity;
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid <= 1'b0;
                end else if (write) begin
                    valid <= 1'b1;
                end else if (free) begin
                    valid <= 1'b0;
                end
            end

            assign table_valid[g]          = valid;
            assign table_covered[g*4 +: 4] = covered;
            assign table_set[g*28 +: 28]   = set;
            assign table_way[g*8 +: 8]     = way;
            assign table_parity[g*2 +: 2]  = parity;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Window pointers and token register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            window_head  <= 5'd0;
            window_tail  <= 5'd0;
            window_count <= 6'd0;
        end else begin
            if (insert) begin
                window_tail <= window_tail + 5'd1;
            end
            if (form) begin
                window_head <= window_head + 5'd1;
            end
            window_count <= window_count + {5'd0, insert} - {5'd0, form};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            token_valid <= 1'b0;
        end else if (form) begin
            token_valid <= 1'b1;
        end else if (token_move) begin
            token_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (form) begin
            token <= {head_sequence, token_clear & head_mask, token_way & way_mask, head_mask, free_index};
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer, the only logic that dt_token_ready reaches
    // ------------------------------------------------------------------------

    reg  [31:0] out0;
    reg  [31:0] out1;
    wire        pop = out0_valid & dt_token_ready;

    always @(posedge clk) begin
        if (reset) begin
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
        end else if (pop) begin
            out0_valid <= out1_valid | token_move;
            out1_valid <= 1'b0;
        end else begin
            out0_valid <= out0_valid | token_move;
            out1_valid <= out1_valid | (out0_valid & token_move);
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            if (out1_valid) begin
                out0 <= out1;
            end else if (token_move) begin
                out0 <= token;
            end
        end else if (~out0_valid & token_move) begin
            out0 <= token;
        end

        if (token_move & out0_valid & ~pop) begin
            out1 <= token;
        end
    end

    assign dt_token_valid = out0_valid;
    assign dt_token       = out0;

    // ------------------------------------------------------------------------
    // Retire notices
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            retire_in_valid <= 1'b0;
        end else begin
            retire_in_valid <= dt_retire_valid;
        end
    end

    always @(posedge clk) begin
        retire_in_token <= dt_retire_token;
        retire_in_dirty <= dt_retire_dirty;
    end

    wire        retire_known   = table_valid[retire_in_token] &
                                 ~(retire_stage_valid & (retire_stage_token == retire_in_token));
    wire        retire_accept  = retire_in_valid & retire_known;
    wire [3:0]  retire_covered = table_covered[retire_in_token*4 +: 4];
    wire [1:0]  retire_parity  = table_parity[retire_in_token*2 +: 2];
    reg  [3:0]  retire_bank_dirty;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            retire_bank_dirty[k] = retire_in_dirty[k[1:0] ^ retire_parity];
        end
    end

    assign stale_retire = retire_in_valid & ~retire_known;

    always @(posedge clk) begin
        if (reset) begin
            retire_stage_valid <= 1'b0;
            retire_stage_write <= 4'd0;
        end else begin
            retire_stage_valid <= retire_accept;
            retire_stage_write <= retire_accept ? (retire_covered & retire_bank_dirty) : 4'd0;
        end
    end

    always @(posedge clk) begin
        retire_stage_token <= retire_in_token;
        retire_stage_set   <= table_set[retire_in_token*28 +: 28];
        retire_stage_way   <= table_way[retire_in_token*8 +: 8];
    end

    assign retire_write = retire_stage_write;
    assign retire_set   = retire_stage_set;
    assign retire_way   = retire_stage_way;

    // ------------------------------------------------------------------------
    // Pins of the compare stage's sets
    // ------------------------------------------------------------------------

    // The pins are found for the compare stage's sets while its record
    // still has misses to place, and otherwise for the tag-read stage's
    // sets, which then includes the lines of the record leaving the compare
    // stage, so they are ready when the next record arrives.
    assign pin_lookup = ~e5_valid | misses_done;

    reg [27:0] pin_set;
    reg [15:0] pin;
    integer    bank;
    integer    way_index;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            pin_set[k*7 +: 7] = pin_lookup ? {lookup_tile[k*32 + 15 +: 3], lookup_tile[k*32 + 1 +: 4]} :
                                             insert_set[k*7 +: 7];
        end
    end

    always @(*) begin
        pin = 16'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (way_index = 0; way_index < 4; way_index = way_index + 1) begin
                for (k = 0; k < 32; k = k + 1) begin
                    if (window_valid[k] & window_covered[k*4 + bank] &
                        (window_set[k*28 + bank*7 +: 7] == pin_set[bank*7 +: 7]) &
                        (window_way[k*8 + bank*2 +: 2] == way_index[1:0])) begin
                        pin[bank*4 + way_index] = 1'b1;
                    end
                end
                for (k = 0; k < 64; k = k + 1) begin
                    if (table_valid[k] & table_covered[k*4 + bank] &
                        (table_set[k*28 + bank*7 +: 7] == pin_set[bank*7 +: 7]) &
                        (table_way[k*8 + bank*2 +: 2] == way_index[1:0])) begin
                        pin[bank*4 + way_index] = 1'b1;
                    end
                end
                if (pin_lookup & e5_valid & e5_lane_valid[bank] &
                    (insert_set[bank*7 +: 7] == pin_set[bank*7 +: 7]) &
                    (insert_way[bank*2 +: 2] == way_index[1:0])) begin
                    pin[bank*4 + way_index] = 1'b1;
                end
            end
        end
    end

    assign pinned = pin;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire [2:0] hits = {2'd0, e5_hit[0]} + {2'd0, e5_hit[1]} + {2'd0, e5_hit[2]} + {2'd0, e5_hit[3]};

    always @(posedge clk) begin
        if (reset) begin
            count_hits <= 3'd0;
        end else begin
            count_hits <= insert ? hits : 3'd0;
        end
    end

    assign release_idle = (window_count == 6'd0) & ~token_valid & ~out0_valid &
                          (table_valid == 64'd0) & ~retire_in_valid & ~retire_stage_valid;

endmodule
