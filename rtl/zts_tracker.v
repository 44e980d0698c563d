// ----------------------------------------------------------------------------
// zts_tracker.v - fill entries, five-port match, sector issue
// ----------------------------------------------------------------------------

module zts_tracker #(
    parameter ENTRIES = 64,
    parameter CREDITS = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // lookup lanes
    input  wire         e4_load,
    input  wire         e5_load,
    input  wire [3:0]   lane_valid,
    input  wire [127:0] lane_tile,
    output wire [3:0]   e5_pending,
    output wire [27:0]  e5_entry,

    // done channel
    output reg          done_valid,
    output reg  [6:0]   done_entry,
    output reg          done_clear,

    // allocation
    output wire         entry_available,
    output wire         issue_available,
    output wire [6:0]   alloc_entry,
    output wire         alloc_reuse,
    input  wire         alloc_valid,
    input  wire [31:0]  alloc_tile,
    input  wire [10:0]  alloc_slot,
    input  wire [1:0]   alloc_format,
    input  wire         alloc_own_hold,
    input  wire         alloc_meta_hold,
    input  wire [2:0]   alloc_fetch,

    // acknowledged tiles and installed lines
    input  wire         ack_valid,
    input  wire [31:0]  ack_tile,
    input  wire [1:0]   ack_format,
    input  wire         install_valid,
    input  wire [2:0]   install_fetch,
    input  wire [15:0]  install_formats,

    // metadata fetch requests and completions
    input  wire         fetch_request_valid,
    input  wire [2:0]   fetch_request_index,
    input  wire [28:0]  fetch_request_line,
    output wire         fetch_request_taken,
    output wire         meta_completion_valid,
    output wire [6:0]   meta_completion_entry,
    output wire [15:0]  meta_completion_formats,

    // status
    output wire         stale_completion,
    output reg          count_sector,
    output reg          count_fetch,
    output wire         tracker_idle,

    // L2 request and completion ports
    output reg          l2_req_valid,
    output reg  [63:0]  l2_req,
    input  wire         l2_req_credit,
    input  wire         l2_cpl_valid,
    input  wire [10:0]  l2_cpl_header,
    input  wire [15:0]  l2_cpl_formats
);

    localparam PAYLOAD_BITS = (ENTRIES > 64) ? 7 : 6;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg         completion_valid;
    reg  [10:0] completion_header;
    reg  [15:0] completion_formats;
    reg         credit_returned;

    always @(posedge clk) begin
        if (reset) begin
            completion_valid <= 1'b0;
            credit_returned  <= 1'b0;
        end else begin
            completion_valid <= l2_cpl_valid;
            credit_returned  <= l2_req_credit;
        end
    end

    always @(posedge clk) begin
        completion_header  <= l2_cpl_header;
        completion_formats <= l2_cpl_formats;
    end

    wire [1:0] completion_kind   = completion_header[10:9];
    wire [6:0] completion_entry  = completion_header[8:2];
    wire [1:0] completion_sector = completion_header[1:0];

    assign meta_completion_valid   = completion_valid & (completion_kind == 2'd1);
    assign meta_completion_entry   = completion_entry;
    assign meta_completion_formats = completion_formats;

    // lowest set bit, searched in groups of eight to keep the depth short
    localparam GROUPS = (ENTRIES + 7) / 8;

    function [7:0] pick_lowest;
        input [ENTRIES-1:0] bits;
        reg   [GROUPS*8-1:0] padded;
        reg   [GROUPS-1:0]   group_any;
        reg   [3*GROUPS-1:0] group_low;
        integer group;
        integer bit_index;
        begin
            padded = {{(GROUPS*8-ENTRIES){1'b0}}, bits};
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_any[group]           = padded[group*8 +: 8] != 8'd0;
                group_low[group*3 +: 3]    = 3'd0;
                for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                    if (padded[group*8 + bit_index]) begin
                        group_low[group*3 +: 3] = bit_index[2:0];
                    end
                end
            end
            pick_lowest = 8'd0;
            for (group = GROUPS - 1; group >= 0; group = group - 1) begin
                if (group_any[group]) begin
                    pick_lowest = {1'b1, group[3:0], group_low[group*3 +: 3]};
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry state, published as flat vectors
    // ------------------------------------------------------------------------

    wire [ENTRIES-1:0]    entry_valid;
    wire [ENTRIES*4-1:0]  entry_outstanding;
    wire [ENTRIES-1:0]    entry_issued;
    wire [ENTRIES*2-1:0]  entry_format;
    wire [ENTRIES-1:0]    entry_issue;
    wire [ENTRIES-1:0]    entry_zero;

    // ------------------------------------------------------------------------
    // Completions and the done channel
    // ------------------------------------------------------------------------

    wire                    completion_in_range    = {25'd0, completion_entry} < ENTRIES;
    wire [PAYLOAD_BITS-1:0] completion_index       = completion_entry[PAYLOAD_BITS-1:0];
    wire [3:0]              completion_outstanding = entry_outstanding[completion_index*4 +: 4];
    wire                    completion_issued      = entry_issued[completion_index];
    wire                    completion_entry_valid = completion_in_range & entry_valid[completion_index];

    // The sector request loaded into l2_req at the edge that registered the
    // completion is on the port after the completion was on l2_cpl, so that
    // completion does not answer it.
    reg        sent_fill;
    reg  [6:0] sent_entry;
    reg  [1:0] sent_sector;
    wire [3:0] completion_sent  = (sent_fill & (sent_entry == completion_entry)) ?
                                  (4'd1 << sent_sector) : 4'd0;

    wire [3:0] completion_bit   = 4'd1 << completion_sector;
    wire       completion_fill  = completion_valid & (completion_kind == 2'd0);
    wire       completion_hit   = completion_fill & completion_entry_valid &
                                  ((completion_outstanding & ~completion_sent & completion_bit) != 4'd0);
    wire       completion_last  = completion_hit & completion_issued &
                                  (completion_outstanding == completion_bit);

    assign stale_completion = (completion_fill & ~completion_hit) |
                              (completion_valid & completion_kind[1]);

    reg        zero_pick_valid;
    reg  [6:0] zero_pick_entry;
    wire       zero_used = zero_pick_valid & ~completion_last;

    // The done channel is registered at the edge that frees the entry. An
    // entry reused at that same edge is named by the channel in the next
    // cycle, so the new fill's own miss result ignores the channel then.
    always @(posedge clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= completion_last | zero_pick_valid;
        end
    end

    always @(posedge clk) begin
        done_entry <= completion_last ? completion_entry : zero_pick_entry;
        done_clear <= ~completion_last;
    end

    // ------------------------------------------------------------------------
    // Free entry pick
    // ------------------------------------------------------------------------

    wire [7:0] free_search = pick_lowest(~entry_valid);
    wire [6:0] free_pick   = free_search[6:0];
    wire       free_any    = free_search[7];

    // With no entry free, the entry that its last completion frees at this
    // edge is allocated again at the same edge. Its done channel is valid in
    // the next cycle, which the new fill's own result ignores (alloc_reuse).
    // A last completion names an entry in range, so the index is cut to
    // the payload's width.
    wire [6:0] completion_free = completion_entry & ((ENTRIES > 64) ? 7'h7f : 7'h3f);

    assign entry_available = free_any | completion_last;
    assign alloc_entry     = free_any ? free_pick : completion_free;
    assign alloc_reuse     = ~free_any;

    // ------------------------------------------------------------------------
    // Zero-format completions, one a cycle on the done channel
    // ------------------------------------------------------------------------

    // The last pick is left out of the next one whether it was used or not,
    // so the pick does not wait for the completion's entry lookup.
    wire [ENTRIES-1:0] zero_left = entry_zero &
                                   ~({{(ENTRIES-1){1'b0}}, zero_pick_valid} << zero_pick_entry);
    wire [7:0]         zero_search     = pick_lowest(zero_left);
    wire [6:0]         zero_next       = zero_search[6:0];
    wire               zero_next_valid = zero_search[7];

    always @(posedge clk) begin
        if (reset) begin
            zero_pick_valid <= 1'b0;
            zero_pick_entry <= 7'd0;
        end else begin
            zero_pick_valid <= zero_next_valid;
            zero_pick_entry <= zero_next;
        end
    end

    // ------------------------------------------------------------------------
    // Request issue: burst, held entries, fetches, allocations
    // ------------------------------------------------------------------------

    reg  [4:0]  credit_count;
    reg         burst_valid;
    reg  [6:0]  burst_entry;
    reg  [31:0] burst_address;
    reg  [10:0] burst_slot;
    reg  [1:0]  burst_sector;
    reg  [1:0]  burst_last;
    reg         issue_read_valid;
    reg  [6:0]  issue_read_entry;
    reg  [1:0]  issue_read_format;
    // Bits 63:43 of the payload word are spare and written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] payload_data;
    /* verilator lint_on UNUSEDSIGNAL */

    wire credit_ok   = credit_count != 5'd0;
    wire send_burst  = burst_valid & credit_ok;
    wire send_issue  = ~burst_valid & issue_read_valid & credit_ok;
    wire send_fetch  = ~burst_valid & ~issue_read_valid & fetch_request_valid & credit_ok;
    wire alloc_held  = alloc_own_hold | alloc_meta_hold;
    wire send_alloc  = alloc_valid & ~alloc_held;
    wire send_any    = send_burst | send_issue | send_fetch | send_alloc;

    assign issue_available     = ~burst_valid & ~issue_read_valid & ~fetch_request_valid & credit_ok;
    assign fetch_request_taken = send_fetch;

    // last sector index and mask of each format
    function [1:0] last_sector;
        input [1:0] format;
        begin
            case (format)
                2'd2:    last_sector = 2'd1;
                2'd3:    last_sector = 2'd3;
                default: last_sector = 2'd0;
            endcase
        end
    endfunction

    wire [1:0] alloc_last = last_sector(alloc_format);
    wire [1:0] issue_last = last_sector(issue_read_format);

    // held entry pick for the payload read
    wire [7:0] issue_search      = pick_lowest(entry_issue);
    wire [6:0] issue_pick        = issue_search[6:0];
    wire       issue_any         = issue_search[7];
    wire [1:0] issue_pick_format = entry_format[issue_pick[PAYLOAD_BITS-1:0]*2 +: 2];

    wire issue_launch = issue_any & (~issue_read_valid | send_issue);

    always @(posedge clk) begin
        if (reset) begin
            issue_read_valid <= 1'b0;
        end else if (issue_launch) begin
            issue_read_valid <= 1'b1;
        end else if (send_issue) begin
            issue_read_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_launch) begin
            issue_read_entry  <= issue_pick;
            issue_read_format <= issue_pick_format;
        end
    end

    // burst register
    always @(posedge clk) begin
        if (reset) begin
            burst_valid <= 1'b0;
        end else if (send_burst) begin
            burst_valid <= burst_sector != burst_last;
        end else if (send_issue) begin
            burst_valid <= issue_last != 2'd0;
        end else if (send_alloc) begin
            burst_valid <= alloc_last != 2'd0;
        end
    end

    always @(posedge clk) begin
        if (send_burst) begin
            burst_sector <= burst_sector + 2'd1;
        end else if (send_issue) begin
            burst_entry   <= issue_read_entry;
            burst_address <= payload_data[31:0];
            burst_slot    <= payload_data[42:32];
            burst_sector  <= 2'd1;
            burst_last    <= issue_last;
        end else if (send_alloc) begin
            burst_entry   <= alloc_entry;
            burst_address <= alloc_tile;
            burst_slot    <= alloc_slot;
            burst_sector  <= 2'd1;
            burst_last    <= alloc_last;
        end
    end

    // request register
    always @(posedge clk) begin
        if (reset) begin
            l2_req_valid <= 1'b0;
            count_sector <= 1'b0;
            count_fetch  <= 1'b0;
        end else begin
            l2_req_valid <= send_any;
            count_sector <= send_burst | send_issue | send_alloc;
            count_fetch  <= send_fetch;
        end
    end

    always @(posedge clk) begin
        if (send_burst) begin
            l2_req <= {6'd0, burst_sector, 1'b0, burst_entry, 5'd0, burst_slot, burst_address};
        end else if (send_issue) begin
            l2_req <= {6'd0, 2'd0, 1'b0, issue_read_entry, 5'd0, payload_data[42:32], payload_data[31:0]};
        end else if (send_fetch) begin
            l2_req <= {2'd1, 4'd0, 2'd0, 1'b0, 4'd0, fetch_request_index, 5'd0, 11'd0, 3'd0, fetch_request_line};
        end else if (send_alloc) begin
            l2_req <= {6'd0, 2'd0, 1'b0, alloc_entry, 5'd0, alloc_slot, alloc_tile};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sent_fill <= 1'b0;
        end else begin
            sent_fill <= send_burst | send_issue | send_alloc;
        end
    end

    always @(posedge clk) begin
        if (send_burst) begin
            sent_entry  <= burst_entry;
            sent_sector <= burst_sector;
        end else if (send_issue) begin
            sent_entry  <= issue_read_entry;
            sent_sector <= 2'd0;
        end else if (send_alloc) begin
            sent_entry  <= alloc_entry;
            sent_sector <= 2'd0;
        end
    end

    // credits, both sums formed ahead of the late request decision
    wire [4:0] credit_kept = credit_count + {4'd0, credit_returned};
    wire [4:0] credit_less = credit_kept - 5'd1;

    always @(posedge clk) begin
        if (reset) begin
            credit_count <= CREDITS[4:0];
        end else begin
            credit_count <= send_any ? credit_less : credit_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Payload memory
    // ------------------------------------------------------------------------

    wire [63:0] payload_write = {21'd0, alloc_slot, alloc_tile};

    generate
        if (ENTRIES > 64) begin : g_payload_large
            zts_sram_1r1w_128x64 u_payload (
                .clk           (clk),
                .read_enable   (issue_launch),
                .read_address  (issue_pick[PAYLOAD_BITS-1:0]),
                .read_data     (payload_data),
                .write_enable  (alloc_valid),
                .write_address (alloc_entry[PAYLOAD_BITS-1:0]),
                .write_data    (payload_write)
            );
        end else begin : g_payload
            zts_sram_1r1w_64x64 u_payload (
                .clk           (clk),
                .read_enable   (issue_launch),
                .read_address  (issue_pick[PAYLOAD_BITS-1:0]),
                .read_data     (payload_data),
                .write_enable  (alloc_valid),
                .write_address (alloc_entry[PAYLOAD_BITS-1:0]),
                .write_data    (payload_write)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane registers and the five-port match
    // ------------------------------------------------------------------------

    reg  [3:0]   lane_valid_q;
    reg  [127:0] lane_tile_q;

    always @(posedge clk) begin
        if (reset) begin
            lane_valid_q <= 4'd0;
        end else if (e4_load) begin
            lane_valid_q <= lane_valid;
        end
    end

    always @(posedge clk) begin
        if (e4_load) begin
            lane_tile_q <= lane_tile;
        end
    end

    wire [ENTRIES*4-1:0] lane_match;

    reg  [6:0] match_index [0:3];
    reg  [3:0] match_any;
    integer    lane;
    integer    k;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            match_index[lane] = 7'd0;
            match_any[lane]   = 1'b0;
            for (k = 0; k < ENTRIES; k = k + 1) begin
                if (lane_match[k*4 + lane]) begin
                    match_index[lane] = match_index[lane] | k[6:0];
                    match_any[lane]   = 1'b1;
                end
            end
        end
    end

    // compare stage copy of the match, snooping the done channel
    reg [3:0]  pending_q;
    reg [27:0] pending_entry_q;

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            wire held_done = done_valid & (done_entry == pending_entry_q[g*7 +: 7]);

            always @(posedge clk) begin
                if (reset) begin
                    pending_q[g] <= 1'b0;
                end else if (e5_load) begin
                    pending_q[g] <= lane_valid_q[g] & match_any[g];
                end else if (held_done) begin
                    pending_q[g] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (e5_load) begin
                    pending_entry_q[g*7 +: 7] <= match_index[g];
                end
            end
        end
    endgenerate

    assign e5_pending = pending_q;
    assign e5_entry   = pending_entry_q;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
            reg        valid;
            reg [31:0] address;
            reg [3:0]  outstanding;
            reg        issued;
            reg [1:0]  format;
            reg        own_hold;
            reg        meta_hold;
            reg [2:0]  fetch;
            reg        issue;
            reg        zero;

            wire       gated_clk;
            wire       allocate   = alloc_valid & (alloc_entry == g);
            wire       completed  = completion_hit & (completion_entry == g);
            wire       freed      = (completion_last & (completion_entry == g)) |
                                    (zero_used & (zero_pick_entry == g));
            wire       by_burst   = send_burst & (burst_entry == g);
            wire       by_issue   = send_issue & (issue_read_entry == g);
            wire       launched   = issue_launch & (issue_pick == g);
            wire       acked      = ack_valid & valid & own_hold & (address == ack_tile);
            wire       installed  = install_valid & valid & meta_hold & (fetch == install_fetch);
            wire [2:0] tile_index = {address[14], address[1:0]};
            wire [1:0] installed_format = install_formats[tile_index*2 +: 2];
            wire [1:0] new_format = acked ? ack_format : installed_format;

            zts_clock_gate u_gate (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                address <= alloc_tile;
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid       <= 1'b0;
                    outstanding <= 4'd0;
                    issued      <= 1'b0;
                    format      <= 2'd0;
                    own_hold    <= 1'b0;
                    meta_hold   <= 1'b0;
                    fetch       <= 3'd0;
                    issue       <= 1'b0;
                    zero        <= 1'b0;
                end else if (allocate) begin
                    valid       <= 1'b1;
                    outstanding <= alloc_held ? 4'd0 : 4'd1;
                    issued      <= ~alloc_held & (alloc_last == 2'd0);
                    format      <= alloc_format;
                    own_hold    <= alloc_own_hold;
                    meta_hold   <= alloc_meta_hold & ~alloc_own_hold;
                    fetch       <= alloc_fetch;
                    issue       <= 1'b0;
                    zero        <= 1'b0;
                end else begin
                    if (freed) begin
                        valid <= 1'b0;
                        zero  <= 1'b0;
                    end

                    if (acked | installed) begin
                        own_hold  <= 1'b0;
                        meta_hold <= 1'b0;
                        format    <= new_format;
                        zero      <= new_format == 2'd0;
                        issue     <= new_format != 2'd0;
                    end else if (launched) begin
                        issue <= 1'b0;
                    end

                    outstanding <= (outstanding & ~(completed ? completion_bit : 4'd0)) |
                                   (by_burst ? (4'd1 << burst_sector) : 4'd0) |
                                   (by_issue ? 4'd1 : 4'd0);

                    if ((by_burst & (burst_sector == burst_last)) | (by_issue & (issue_last == 2'd0))) begin
                        issued <= 1'b1;
                    end
                end
            end

            assign entry_valid[g]               = valid;
            assign entry_outstanding[g*4 +: 4]  = outstanding;
            assign entry_issued[g]              = issued;
            assign entry_format[g*2 +: 2]       = format;
            assign entry_issue[g]               = issue;
            assign entry_zero[g]                = zero;

            assign lane_match[g*4 + 0] = valid & (address == lane_tile_q[31:0]);
            assign lane_match[g*4 + 1] = valid & (address == lane_tile_q[63:32]);
            assign lane_match[g*4 + 2] = valid & (address == lane_tile_q[95:64]);
            assign lane_match[g*4 + 3] = valid & (address == lane_tile_q[127:96]);
        end
    endgenerate

    assign tracker_idle = (entry_valid == {ENTRIES{1'b0}}) & ~burst_valid & ~issue_read_valid;

endmodule
