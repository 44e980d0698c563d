// ----------------------------------------------------------------------------
// zts_hazard.v - miss sequencer, victims, write-back queue, sweep and flush
// ----------------------------------------------------------------------------

module zts_hazard (
    input  wire         clk,
    input  wire         reset,

    // compare stage and the lookups entering it
    input  wire         e5_valid,
    input  wire         insert,
    input  wire         e5_load,
    input  wire [3:0]   lookup_miss,
    input  wire [127:0] lookup_tile,
    input  wire [3:0]   e5_lane_valid,
    input  wire [3:0]   e5_hit,
    input  wire [127:0] e5_tile,
    input  wire [15:0]  e5_way_valid,
    input  wire [367:0] e5_tags,
    input  wire [15:0]  e5_dirty,
    input  wire [15:0]  pinned,
    input  wire         pin_lookup,

    // miss results for the window
    output wire [3:0]   result_pending,
    output wire [27:0]  result_entry,
    output wire [7:0]   result_way,
    output wire [3:0]   result_clear,
    output wire         misses_done,

    // tag writes and maintenance of the banks
    output wire [3:0]   alloc_write,
    output wire [1:0]   alloc_way,
    output wire [31:0]  alloc_word,
    output wire         maintenance_active,
    output wire         maintenance_read,
    output wire         maintenance_capture,
    output wire         maintenance_clear,
    output wire [6:0]   maintenance_set,
    output wire         meta_clear,
    output wire [7:0]   meta_clear_index,
    output wire         filter_clear,

    // format reads
    output wire         format_read,
    output wire [28:0]  format_read_line,
    input  wire         format_grant,
    input  wire         format_present,
    input  wire [15:0]  format_line,
    input  wire         fetch_pending,
    input  wire [2:0]   fetch_pending_index,
    input  wire         fetch_free_valid,
    input  wire [2:0]   fetch_free_index,
    output wire         fetch_allocate,

    // tracker allocation and done channel
    input  wire         entry_available,
    input  wire         issue_available,
    input  wire [6:0]   alloc_entry,
    input  wire         alloc_reuse,
    output wire         alloc_valid,
    output wire [31:0]  alloc_tile,
    output wire [10:0]  alloc_slot,
    output wire [1:0]   alloc_format,
    output wire         alloc_own_hold,
    output wire         alloc_meta_hold,
    output wire [2:0]   alloc_fetch,
    input  wire         done_valid,
    input  wire [6:0]   done_entry,
    input  wire         done_clear,

    // broadcasts
    input  wire         install_valid,
    input  wire [2:0]   install_fetch,
    input  wire [15:0]  install_formats,
    output reg          ack_valid,
    output reg  [31:0]  ack_tile,
    output reg  [1:0]   ack_format,

    // metadata updates and fetch holds
    output wire         apply_valid,
    output wire [31:0]  apply_tile,
    output wire [1:0]   apply_format,
    input  wire         apply_done,
    input  wire [28:0]  fetch_hold_line,
    output wire         fetch_line_held,

    // control and status
    input  wire         flush_start,
    input  wire         ingress_idle,
    input  wire         pipeline_idle,
    input  wire         release_idle,
    input  wire         tracker_idle,
    input  wire         fetch_idle,
    output wire         accept_enable,
    output reg          sweep_running,
    output reg          flush_running,
    output reg          flush_done,
    input  wire         stale_completion,
    input  wire         stale_meta,
    input  wire         stale_retire,
    output reg  [2:0]   count_misses,
    output reg          count_writeback,
    output reg  [1:0]   count_stale,

    // write-back ports
    output wire         l2_wb_valid,
    output wire [63:0]  l2_wb,
    input  wire         l2_wb_ready,
    input  wire         l2_wb_ack_valid,
    input  wire [5:0]   l2_wb_ack
);

    integer k;
    genvar  g;

    // ------------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------------

    localparam [3:0] STATE_SWEEP   = 4'd0;
    localparam [3:0] STATE_IDLE    = 4'd1;
    localparam [3:0] STATE_DRAIN   = 4'd2;
    localparam [3:0] STATE_READ    = 4'd3;
    localparam [3:0] STATE_CAPTURE = 4'd4;
    localparam [3:0] STATE_SCAN    = 4'd5;
    localparam [3:0] STATE_CLEAR   = 4'd6;
    localparam [3:0] STATE_WAIT    = 4'd7;
    localparam [3:0] STATE_META    = 4'd8;

    reg [3:0] state;
    reg [7:0] counter;
    reg [3:0] scan_line;

    // ------------------------------------------------------------------------
    // Write-back queue storage
    // ------------------------------------------------------------------------

    reg  [15:0] wb_valid;
    reg  [15:0] wb_sent;
    reg  [15:0] wb_acked;
    reg  [15:0] wb_superseded;
    reg  [1:0]  wb_format [0:15];
    reg  [31:0] wb_address [0:15];
    reg  [10:0] wb_slot [0:15];
    reg  [3:0]  create_pointer;
    reg  [3:0]  send_pointer;
    reg  [3:0]  release_pointer;
    reg  [4:0]  wb_count;

    wire wb_space = wb_count != 5'd16;

    reg        ack_in_valid;
    reg [5:0]  ack_in;
    reg [3:0]  ack_index_q;

    // The head entry is released at the edge after its format reached the
    // metadata cache. For that one cycle the entry and the cache agree on the
    // format, so a miss of the tile reads the same format either way.
    reg        applied;

    // ------------------------------------------------------------------------
    // Victim choice, one register per bank
    // ------------------------------------------------------------------------

    // The pins of the compare stage's sets are registered, so a victim is
    // chosen from them one cycle later: victims are registered at edge 7 and
    // written at edge 8 for a record that reached the compare stage at edge 5.
    reg  [15:0]  pinned_q;
    reg          pins_ready;

    always @(posedge clk) begin
        pinned_q <= pinned;
    end

    // Pins found for the tag-read stage are the compare stage's after a
    // move between the two, and pins found for the compare stage are its
    // own while it holds its record.
    reg pins_of_lookup;
    reg e5_loaded;

    always @(posedge clk) begin
        if (reset) begin
            pins_of_lookup <= 1'b0;
            e5_loaded      <= 1'b0;
        end else begin
            pins_of_lookup <= pin_lookup;
            e5_loaded      <= e5_load;
        end
    end

    always @(*) begin
        pins_ready = pins_of_lookup ? e5_loaded : ~e5_loaded;
    end

    reg  [3:0]   victim_ok;
    reg  [7:0]   victim_way;
    reg  [3:0]   victim_valid;
    reg  [3:0]   victim_dirty;
    reg  [127:0] victim_tile;
    reg  [7:0]   victim_pointer;
    wire [3:0]   victim_take;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_victim
            wire [3:0]  valid_ways = e5_way_valid[g*4 +: 4];
            wire [3:0]  free_ways  = ~pinned_q[g*4 +: 4];
            wire [3:0]  dirty_ways = e5_dirty[g*4 +: 4];
            wire [91:0] tags       = e5_tags[g*92 +: 92];
            wire [6:0]  set        = {e5_tile[g*32 + 15 +: 3], e5_tile[g*32 + 1 +: 4]};
            wire [1:0]  start      = victim_pointer[g*2 +: 2];
            reg  [1:0]  way;
            reg         found;
            reg  [1:0]  probe;
            reg         have_invalid;
            integer     step;

            always @(*) begin
                way          = 2'd0;
                found        = 1'b0;
                have_invalid = 1'b0;
                probe        = 2'd0;
                for (step = 3; step >= 0; step = step - 1) begin
                    if (!valid_ways[step]) begin
                        way          = step[1:0];
                        have_invalid = 1'b1;
                    end
                end
                if (have_invalid) begin
                    found = 1'b1;
                end else begin
                    for (step = 3; step >= 0; step = step - 1) begin
                        probe = start + step[1:0];
                        if (free_ways[probe]) begin
                            way   = probe;
                            found = 1'b1;
                        end
                    end
                end
            end

            wire [22:0] victim_tag = tags[way*23 +: 23];

            always @(posedge clk) begin
                if (reset) begin
                    victim_ok[g]          <= 1'b0;
                    victim_pointer[g*2 +: 2] <= 2'd0;
                end else begin
                    victim_ok[g] <= found & pins_ready & ~victim_take[g];
                    if (victim_take[g]) begin
                        victim_pointer[g*2 +: 2] <= victim_way[g*2 +: 2] + 2'd1;
                    end
                end
            end

            always @(posedge clk) begin
                victim_way[g*2 +: 2]    <= way;
                victim_valid[g]         <= ~have_invalid;
                victim_dirty[g]         <= ~have_invalid & dirty_ways[way];
                victim_tile[g*32 +: 32] <= {victim_tag[22:9], set[6:4], g[1], victim_tag[8:0], set[3:0], g[0]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Format read stage
    // ------------------------------------------------------------------------

    wire [3:0] miss_mask = e5_lane_valid & ~e5_hit;
    reg  [3:0] taken;
    reg        read_valid;
    reg  [1:0] read_bank;
    reg  [31:0] read_tile;
    wire       read_take;
    wire       commit_write;
    wire       commit_free;

    // The bank in the format read stage is not picked again in the same
    // cycle; if its result is not taken it is picked in a later cycle.
    wire [3:0] read_left = miss_mask & ~taken &
                           ~(read_valid ? (4'd1 << read_bank) : 4'd0);
    reg  [1:0] next_bank;
    reg        next_any;
    reg  [1:0] first_bank;
    reg        first_any;

    always @(*) begin
        next_bank  = 2'd0;
        next_any   = 1'b0;
        first_bank = 2'd0;
        first_any  = 1'b0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (read_left[k]) begin
                next_bank = k[1:0];
                next_any  = 1'b1;
            end
            if (lookup_miss[k]) begin
                first_bank = k[1:0];
                first_any  = 1'b1;
            end
        end
    end

    // The first miss of a record is read as the record enters the compare
    // stage, from the tag-read stage's compare.
    wire        running    = (state == STATE_IDLE) | (state == STATE_DRAIN);
    wire        early      = e5_load & first_any & running;
    wire        sequencing = e5_valid & running & ~insert;
    wire [1:0]  read_pick  = early ? first_bank : next_bank;
    wire [31:0] next_tile  = early ? lookup_tile[first_bank*32 +: 32] : e5_tile[next_bank*32 +: 32];

    assign format_read      = early | (sequencing & next_any & commit_free);
    assign format_read_line = {next_tile[31:28], next_tile[27:15], next_tile[13:2]};

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= format_read & format_grant;
        end
    end

    always @(posedge clk) begin
        read_bank <= read_pick;
        read_tile <= next_tile;
    end

    // own write-back of the tile
    reg        own_match;
    reg        own_acked;
    reg [3:0]  own_index;
    reg [1:0]  own_format;

    always @(*) begin
        own_match  = 1'b0;
        own_acked  = 1'b0;
        own_index  = 4'd0;
        own_format = 2'd0;
        for (k = 0; k < 16; k = k + 1) begin
            if (wb_valid[k] & ~wb_superseded[k] & (wb_address[k] == read_tile)) begin
                own_match  = 1'b1;
                own_acked  = wb_acked[k];
                own_index  = k[3:0];
                own_format = wb_format[k];
            end
        end
    end

    wire [2:0] read_tile_index = {read_tile[14], read_tile[1:0]};
    wire [1:0] meta_format     = format_line[read_tile_index*2 +: 2];
    wire       need_fetch      = ~own_match & ~format_present & ~fetch_pending;
    // The result is refused for a line that is absent with no fetch pending
    // while the fetch table is full, even when the tile's own write-back
    // gives its format, so that the wide match stays off the commit enables.
    wire       read_result_ok  = format_present | fetch_pending | fetch_free_valid;

    assign read_take      = read_valid & read_result_ok & commit_free;
    assign fetch_allocate = read_take & need_fetch;

    always @(posedge clk) begin
        if (reset | insert) begin
            taken <= 4'd0;
        end else if (read_take) begin
            taken <= taken | (4'd1 << read_bank);
        end
    end

    // ------------------------------------------------------------------------
    // Commit register
    // ------------------------------------------------------------------------

    reg        commit_valid;
    reg [1:0]  commit_bank;
    reg [31:0] commit_tile;
    reg        commit_known;
    reg [1:0]  commit_format;
    reg        commit_own;
    reg [3:0]  commit_wb;
    reg        commit_meta;
    reg [2:0]  commit_fetch;

    wire [2:0] commit_tile_index = {commit_tile[14], commit_tile[1:0]};
    wire       commit_acked      = ack_valid & commit_own & (ack_index_q == commit_wb);
    wire       commit_installed  = install_valid & commit_meta & (install_fetch == commit_fetch);
    wire       commit_known_now  = commit_known | commit_acked | commit_installed;
    wire [1:0] commit_format_now = commit_acked ? ack_format :
                                   commit_installed ? install_formats[commit_tile_index*2 +: 2] :
                                   commit_format;
    wire       commit_own_now    = commit_own & ~commit_acked;
    wire       commit_meta_now   = commit_meta & ~commit_installed;

    wire        commit_victim_ok    = victim_ok[commit_bank];
    wire [1:0]  commit_victim_way   = victim_way[commit_bank*2 +: 2];
    wire        commit_victim_dirty = victim_dirty[commit_bank] & victim_valid[commit_bank];
    wire [31:0] commit_victim_tile  = victim_tile[commit_bank*32 +: 32];
    wire [6:0]  commit_set          = {commit_tile[17:15], commit_tile[4:1]};

    reg  [1:0] queue_count;

    assign commit_write = commit_valid & commit_victim_ok & (queue_count != 2'd2) &
                          (~commit_victim_dirty | wb_space);
    assign commit_free  = ~commit_valid | commit_write;
    assign victim_take  = commit_write ? (4'd1 << commit_bank) : 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            commit_valid <= 1'b0;
        end else if (read_take) begin
            commit_valid <= 1'b1;
        end else if (commit_write) begin
            commit_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_take) begin
            commit_bank   <= read_bank;
            commit_tile   <= read_tile;
            commit_known  <= own_match ? own_acked : format_present;
            commit_format <= own_match ? own_format : meta_format;
            commit_own    <= own_match & ~own_acked;
            commit_wb     <= own_index;
            commit_meta   <= ~own_match & ~format_present;
            commit_fetch  <= fetch_pending ? fetch_pending_index : fetch_free_index;
        end else begin
            commit_known  <= commit_known_now;
            commit_format <= commit_format_now;
            commit_own    <= commit_own_now;
            commit_meta   <= commit_meta_now;
        end
    end

    // tag word of the new line
    wire       commit_clean_known = commit_known_now & ~commit_own_now & ~commit_meta_now;
    wire [1:0] commit_word_format = commit_clean_known ? commit_format_now : 2'd0;

    assign alloc_write = commit_write ? (4'd1 << commit_bank) : 4'd0;
    assign alloc_way   = commit_victim_way;
    assign alloc_word  = {6'd0, commit_word_format, 1'b1, commit_tile[31:18], commit_tile[13:5]};

    // ------------------------------------------------------------------------
    // Allocation queue, two entries
    // ------------------------------------------------------------------------

    reg [1:0]  queue_bank [0:1];
    reg [31:0] queue_tile [0:1];
    reg [1:0]  queue_way [0:1];
    reg [1:0]  queue_known;
    reg [1:0]  queue_format [0:1];
    reg [1:0]  queue_own;
    reg [3:0]  queue_wb [0:1];
    reg [1:0]  queue_meta;
    reg [2:0]  queue_fetch [0:1];
    reg [1:0]  queue_wait;
    reg [3:0]  queue_victim_wb [0:1];

    reg [1:0]  snoop_known;
    reg [1:0]  snoop_format [0:1];
    reg [1:0]  snoop_own;
    reg [1:0]  snoop_meta;

    always @(*) begin
        for (k = 0; k < 2; k = k + 1) begin
            snoop_known[k]  = queue_known[k];
            snoop_format[k] = queue_format[k];
            snoop_own[k]    = queue_own[k];
            snoop_meta[k]   = queue_meta[k];
            if (ack_valid & queue_own[k] & (ack_index_q == queue_wb[k])) begin
                snoop_known[k]  = 1'b1;
                snoop_format[k] = ack_format;
                snoop_own[k]    = 1'b0;
            end
            if (install_valid & queue_meta[k] & (install_fetch == queue_fetch[k])) begin
                snoop_known[k]  = 1'b1;
                snoop_format[k] = install_formats[{queue_tile[k][14], queue_tile[k][1:0]}*2 +: 2];
                snoop_meta[k]   = 1'b0;
            end
        end
    end

    wire        head_hold   = snoop_own[0] | snoop_meta[0];
    wire        head_zero   = snoop_known[0] & ~head_hold & (snoop_format[0] == 2'd0);
    wire        head_ready  = (queue_count != 2'd0) & (~queue_wait[0] | wb_sent[queue_victim_wb[0]]);
    wire        allocate    = head_ready & (head_zero | (entry_available & (head_hold | issue_available)));
    wire [1:0]  head_bank   = queue_bank[0];
    wire [1:0]  head_way    = queue_way[0];

    assign alloc_valid     = allocate & ~head_zero;
    assign alloc_tile      = queue_tile[0];
    assign alloc_slot      = {head_bank, queue_tile[0][17:15], queue_tile[0][4:1], head_way};
    assign alloc_format    = snoop_format[0];
    assign alloc_own_hold  = snoop_own[0];
    assign alloc_meta_hold = snoop_meta[0];
    assign alloc_fetch     = queue_fetch[0];

    // push into the slot left free after this edge's pop
    wire push_low = (queue_count == 2'd0) | ((queue_count == 2'd1) & allocate);

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, commit_write} - {1'b0, allocate};
        end
    end

    always @(posedge clk) begin
        if (allocate) begin
            queue_bank[0]      <= queue_bank[1];
            queue_tile[0]      <= queue_tile[1];
            queue_way[0]       <= queue_way[1];
            queue_known[0]     <= snoop_known[1];
            queue_format[0]    <= snoop_format[1];
            queue_own[0]       <= snoop_own[1];
            queue_wb[0]        <= queue_wb[1];
            queue_meta[0]      <= snoop_meta[1];
            queue_fetch[0]     <= queue_fetch[1];
            queue_wait[0]      <= queue_wait[1];
            queue_victim_wb[0] <= queue_victim_wb[1];
        end else begin
            queue_known[0]     <= snoop_known[0];
            queue_format[0]    <= snoop_format[0];
            queue_own[0]       <= snoop_own[0];
            queue_meta[0]      <= snoop_meta[0];
        end

        queue_known[1]  <= snoop_known[1];
        queue_format[1] <= snoop_format[1];
        queue_own[1]    <= snoop_own[1];
        queue_meta[1]   <= snoop_meta[1];

        if (commit_write) begin
            if (push_low) begin
                queue_bank[0]      <= commit_bank;
                queue_tile[0]      <= commit_tile;
                queue_way[0]       <= commit_victim_way;
                queue_known[0]     <= commit_known_now;
                queue_format[0]    <= commit_format_now;
                queue_own[0]       <= commit_own_now;
                queue_wb[0]        <= commit_wb;
                queue_meta[0]      <= commit_meta_now;
                queue_fetch[0]     <= commit_fetch;
                queue_wait[0]      <= commit_victim_dirty;
                queue_victim_wb[0] <= create_pointer;
            end else begin
                queue_bank[1]      <= commit_bank;
                queue_tile[1]      <= commit_tile;
                queue_way[1]       <= commit_victim_way;
                queue_known[1]     <= commit_known_now;
                queue_format[1]    <= commit_format_now;
                queue_own[1]       <= commit_own_now;
                queue_wb[1]        <= commit_wb;
                queue_meta[1]      <= commit_meta_now;
                queue_fetch[1]     <= commit_fetch;
                queue_wait[1]      <= commit_victim_dirty;
                queue_victim_wb[1] <= create_pointer;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Miss results
    // ------------------------------------------------------------------------

    reg [3:0]  outcome_valid;
    reg [3:0]  outcome_pending;
    reg [27:0] outcome_entry;
    reg [7:0]  outcome_way;
    reg [3:0]  outcome_clear;
    reg [3:0]  outcome_reused;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_result
            wire done_here  = done_valid & outcome_pending[g] & ~outcome_reused[g] &
                              (done_entry == outcome_entry[g*7 +: 7]);
            wire alloc_here = allocate & (head_bank == g);

            // The done channel in the cycle after a reuse names the old fill.
            always @(posedge clk) begin
                outcome_reused[g] <= alloc_here & alloc_reuse;
            end

            always @(posedge clk) begin
                if (reset | insert) begin
                    outcome_valid[g]   <= 1'b0;
                    outcome_pending[g] <= 1'b0;
                    outcome_clear[g]   <= 1'b0;
                end else if (alloc_here) begin
                    outcome_valid[g]   <= 1'b1;
                    outcome_pending[g] <= ~head_zero;
                    outcome_clear[g]   <= head_zero;
                end else if (done_here) begin
                    outcome_pending[g] <= 1'b0;
                    outcome_clear[g]   <= done_clear;
                end
            end

            always @(posedge clk) begin
                if (alloc_here) begin
                    outcome_entry[g*7 +: 7] <= alloc_entry;
                    outcome_way[g*2 +: 2]   <= head_way;
                end
            end

            assign result_pending[g] = outcome_pending[g] & ~done_here;
            assign result_clear[g]   = done_here ? done_clear : outcome_clear[g];
        end
    endgenerate

    assign result_entry = outcome_entry;
    assign result_way   = outcome_way;
    assign misses_done  = (miss_mask & ~outcome_valid) == 4'd0;

    // ------------------------------------------------------------------------
    // Write-back creation, by a miss or by the flush
    // ------------------------------------------------------------------------

    wire [1:0]  scan_bank  = scan_line[3:2];
    wire [1:0]  scan_way   = scan_line[1:0];
    wire [91:0] scan_tags  = e5_tags[scan_bank*92 +: 92];
    wire [22:0] scan_tag   = scan_tags[scan_way*23 +: 23];
    wire        scanning   = state == STATE_SCAN;

    // The line visited by the flush scan is registered before its
    // write-back is created, to keep the tag and dirty muxes out of the
    // queue's write path.
    reg         scan_pending;
    reg         scan_dirty;
    reg         scan_last;
    reg  [31:0] scan_tile;
    reg  [10:0] scan_slot;

    wire scan_consume = scanning & scan_pending & (~scan_dirty | wb_space);
    wire scan_load    = scanning & (~scan_pending | scan_consume) & ~(scan_pending & scan_last);
    wire scan_create  = scan_consume & scan_dirty;

    always @(posedge clk) begin
        if (reset) begin
            scan_pending <= 1'b0;
        end else if (scan_load) begin
            scan_pending <= 1'b1;
        end else if (scan_consume | ~scanning) begin
            scan_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (scan_load) begin
            scan_dirty <= e5_way_valid[scan_line] & e5_dirty[scan_line];
            scan_last  <= scan_line == 4'd15;
            scan_tile  <= {scan_tag[22:9], counter[6:4], scan_bank[1], scan_tag[8:0], counter[3:0], scan_bank[0]};
            scan_slot  <= {scan_bank, counter[6:0], scan_way};
        end
    end

    wire        create      = (commit_write & commit_victim_dirty) | scan_create;
    wire [31:0] create_tile = scanning ? scan_tile : commit_victim_tile;
    wire [10:0] create_slot = scanning ? scan_slot : {commit_bank, commit_set, commit_victim_way};

    // older entries of the same tile
    reg [15:0] create_match;

    always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
            create_match[k] = wb_valid[k] & (wb_address[k] == create_tile);
        end
    end

    // ------------------------------------------------------------------------
    // Write-back output buffer
    // ------------------------------------------------------------------------

    reg        out0_valid;
    reg        out1_valid;
    reg [46:0] out0;
    reg [46:0] out1;

    wire        unsent      = send_pointer != create_pointer;
    wire        move        = ~out1_valid & (unsent | create);
    wire [46:0] move_data   = unsent ? {send_pointer, wb_slot[send_pointer], wb_address[send_pointer]} :
                                       {create_pointer, create_slot, create_tile};
    wire        pop         = out0_valid & l2_wb_ready;

    always @(posedge clk) begin
        if (reset) begin
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
        end else begin
            if (pop) begin
                out0_valid <= out1_valid | move;
                out1_valid <= out1_valid & move;
            end else begin
                out0_valid <= out0_valid | move;
                out1_valid <= out1_valid | (out0_valid & move);
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            if (out1_valid) begin
                out0 <= out1;
            end else if (move) begin
                out0 <= move_data;
            end
        end else if (~out0_valid & move) begin
            out0 <= move_data;
        end

        if (move & ((out0_valid & ~pop) | (out1_valid & pop))) begin
            out1 <= move_data;
        end
    end

    assign l2_wb_valid = out0_valid;
    assign l2_wb       = {16'd0, out0[46:43], 1'b0, out0[42:0]};

    // ------------------------------------------------------------------------
    // Write-back queue
    // ------------------------------------------------------------------------

    wire [3:0] ack_index = ack_in[3:0];
    wire       ack_ok    = ack_in_valid & wb_valid[ack_index] & wb_sent[ack_index] & ~wb_acked[ack_index];

    always @(posedge clk) begin
        if (reset) begin
            ack_in_valid <= 1'b0;
        end else begin
            ack_in_valid <= l2_wb_ack_valid;
        end
    end

    always @(posedge clk) begin
        ack_in <= l2_wb_ack;
    end

    always @(posedge clk) begin
        if (reset) begin
            ack_valid <= 1'b0;
        end else begin
            ack_valid <= ack_ok;
        end
    end

    always @(posedge clk) begin
        ack_index_q <= ack_index;
        ack_tile    <= wb_address[ack_index];
        ack_format  <= ack_in[5:4];
    end

    always @(posedge clk) begin
        if (reset) begin
            wb_valid        <= 16'd0;
            wb_sent         <= 16'd0;
            wb_acked        <= 16'd0;
            wb_superseded   <= 16'd0;
            create_pointer  <= 4'd0;
            send_pointer    <= 4'd0;
            release_pointer <= 4'd0;
            wb_count        <= 5'd0;
            applied         <= 1'b0;
        end else begin
            if (create) begin
                wb_superseded <= wb_superseded | create_match;
                wb_valid[create_pointer]      <= 1'b1;
                wb_sent[create_pointer]       <= 1'b0;
                wb_acked[create_pointer]      <= 1'b0;
                wb_superseded[create_pointer] <= 1'b0;
                create_pointer                <= create_pointer + 4'd1;
            end

            if (move) begin
                send_pointer <= send_pointer + 4'd1;
            end

            if (pop) begin
                wb_sent[out0[46:43]] <= 1'b1;
            end

            if (ack_ok) begin
                wb_acked[ack_index] <= 1'b1;
            end

            applied <= apply_done;

            if (applied) begin
                wb_valid[release_pointer] <= 1'b0;
                release_pointer           <= release_pointer + 4'd1;
            end

            wb_count <= wb_count + {4'd0, create} - {4'd0, applied};
        end
    end

    always @(posedge clk) begin
        if (create) begin
            wb_address[create_pointer] <= create_tile;
            wb_slot[create_pointer]    <= create_slot;
        end
        if (ack_ok) begin
            wb_format[ack_index] <= ack_in[5:4];
        end
    end

    // The head entry is copied into registers in every cycle, from the entry
    // that is the head after the edge, so the update path starts at flops.
    reg        head_acked;
    reg [31:0] head_tile_copy;
    reg [1:0]  head_format_copy;

    wire [3:0] head_next = release_pointer + {3'd0, applied};

    always @(posedge clk) begin
        if (reset) begin
            head_acked <= 1'b0;
        end else begin
            head_acked <= wb_valid[head_next] & wb_acked[head_next];
        end
    end

    always @(posedge clk) begin
        head_tile_copy   <= wb_address[head_next];
        head_format_copy <= wb_format[head_next];
    end

    assign apply_valid  = head_acked & ~applied;
    assign apply_tile   = head_tile_copy;
    assign apply_format = head_format_copy;

    // fetch hold on a line with an unacknowledged write-back
    // The check is registered, so a write-back that is being created holds
    // the fetch too.
    reg line_match;
    reg line_held;

    always @(*) begin
        line_match = 1'b0;
        for (k = 0; k < 16; k = k + 1) begin
            if (wb_valid[k] & ~wb_acked[k] &
                ({wb_address[k][31:15], wb_address[k][13:2]} == fetch_hold_line)) begin
                line_match = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            line_held <= 1'b1;
        end else begin
            line_held <= line_match | create;
        end
    end

    assign fetch_line_held = line_held | create;

    // ------------------------------------------------------------------------
    // Sweep and flush
    // ------------------------------------------------------------------------

    wire everything_idle = ingress_idle & pipeline_idle & release_idle & tracker_idle &
                           ~commit_valid & (queue_count == 2'd0) & ~read_valid;
    wire writebacks_done = (wb_count == 5'd0) & ~out0_valid & fetch_idle;

    always @(posedge clk) begin
        if (reset) begin
            state         <= STATE_SWEEP;
            counter       <= 8'd0;
            scan_line     <= 4'd0;
            sweep_running <= 1'b1;
            flush_running <= 1'b0;
            flush_done    <= 1'b0;
        end else begin
            case (state)
                STATE_SWEEP: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd255) begin
                        state         <= STATE_IDLE;
                        sweep_running <= 1'b0;
                    end
                end
                STATE_IDLE: begin
                    if (flush_start) begin
                        state         <= STATE_DRAIN;
                        flush_running <= 1'b1;
                        flush_done    <= 1'b0;
                    end
                end
                STATE_DRAIN: begin
                    counter <= 8'd0;
                    if (everything_idle) begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    state <= STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    state     <= STATE_SCAN;
                    scan_line <= 4'd0;
                end
                STATE_SCAN: begin
                    if (scan_load) begin
                        scan_line <= scan_line + 4'd1;
                    end
                    if (scan_consume & scan_last) begin
                        state <= STATE_CLEAR;
                    end
                end
                STATE_CLEAR: begin
                    counter <= counter + 8'd1;
                    if (counter[6:0] == 7'd127) begin
                        state   <= STATE_WAIT;
                        counter <= 8'd0;
                    end else begin
                        state <= STATE_READ;
                    end
                end
                STATE_WAIT: begin
                    if (writebacks_done) begin
                        state <= STATE_META;
                    end
                end
                default: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd255) begin
                        state         <= STATE_IDLE;
                        flush_running <= 1'b0;
                        flush_done    <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign maintenance_active     = (state == STATE_SWEEP) | (state == STATE_READ) | (state == STATE_CAPTURE) |
                              (state == STATE_SCAN) | (state == STATE_CLEAR);
    assign maintenance_read       = state == STATE_READ;
    assign maintenance_capture    = state == STATE_CAPTURE;
    assign maintenance_clear      = ((state == STATE_SWEEP) & ~counter[7]) | (state == STATE_CLEAR);
    assign maintenance_set        = counter[6:0];
    assign meta_clear       = (state == STATE_SWEEP) | (state == STATE_META);
    assign meta_clear_index = counter;
    assign filter_clear     = (state == STATE_META) & (counter == 8'd255);
    assign accept_enable    = (state == STATE_IDLE) & ~flush_start;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [1:0] stale_sum = {1'b0, stale_completion | stale_meta} +
                           {1'b0, ~ack_ok & ack_in_valid} +
                           {1'b0, stale_retire};

    always @(posedge clk) begin
        if (reset) begin
            count_misses    <= 3'd0;
            count_writeback <= 1'b0;
            count_stale     <= 2'd0;
        end else begin
            count_misses    <= {2'd0, allocate};
            count_writeback <= pop;
            count_stale     <= stale_sum;
        end
    end

endmodule
