// ----------------------------------------------------------------------------
// zts.v - depth-tile prefetch and eviction scheduler, top level
// ----------------------------------------------------------------------------

module zts #(
    parameter TRACKER_ENTRIES = 48,
    parameter REQUEST_CREDITS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    // rasterizer
    input  wire        rast_valid,
    output wire        rast_ready,
    // Bits 63:46 of a record are reserved and ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] rast_record,
    /* verilator lint_on UNUSEDSIGNAL */

    // depth test
    output wire        dt_token_valid,
    input  wire        dt_token_ready,
    output wire [31:0] dt_token,
    input  wire        dt_retire_valid,
    input  wire [5:0]  dt_retire_token,
    input  wire [3:0]  dt_retire_dirty,

    // L2 request and completion
    output wire        l2_req_valid,
    output wire [63:0] l2_req,
    input  wire        l2_req_credit,
    input  wire        l2_cpl_valid,
    // Bits 20:16 of a completion are reserved and ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] l2_cpl,
    /* verilator lint_on UNUSEDSIGNAL */

    // L2 write-back
    output wire        l2_wb_valid,
    output wire [63:0] l2_wb,
    input  wire        l2_wb_ready,
    input  wire        l2_wb_ack_valid,
    input  wire [5:0]  l2_wb_ack,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    // The scan chains are stitched after synthesis, which connects scan_in
    // and drives scan_out.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out
);

    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Core reset synchronizer and distribution tree
    // ------------------------------------------------------------------------

    wire core_run;

    zts_sync #(
        .RESET_VALUE (1'b0)
    ) u_reset_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (rst_n),
        .data_out (core_run)
    );

    reg        reset_root;
    reg [11:0] reset_leaf;

    always @(posedge clk) begin
        reset_root <= ~core_run;
        reset_leaf <= {12{reset_root}};
    end

    wire [11:0] reset_unit = reset_leaf & {12{~test_mode}};

    wire reset_ingress = reset_unit[0];
    wire reset_split   = reset_unit[1];
    wire reset_xbar    = reset_unit[2];
    wire reset_bank0   = reset_unit[3];
    wire reset_bank1   = reset_unit[4];
    wire reset_bank2   = reset_unit[5];
    wire reset_bank3   = reset_unit[6];
    wire reset_meta    = reset_unit[7];
    wire reset_tracker = reset_unit[8];
    wire reset_hazard  = reset_unit[9];
    wire reset_release = reset_unit[10];
    wire reset_csr     = reset_unit[11];

    // ------------------------------------------------------------------------
    // Unit wiring
    // ------------------------------------------------------------------------

    // ingress and split
    wire         accept_enable;
    wire         head_valid;
    wire [45:0]  head_record;
    wire         head_take;
    wire         probe_valid;
    wire [28:0]  probe_line;
    wire         probe_take;
    wire         filter_clear;
    wire         count_record;
    wire         ingress_idle;

    wire         split_valid;
    wire [127:0] split_tile;
    wire [9:0]   split_sequence;
    wire [3:0]   split_mask;
    wire [1:0]   split_parity;

    // crossbar and banks
    wire [3:0]   lane_valid;
    wire [127:0] lane_tile;
    wire [3:0]   read_ready;
    wire [3:0]   read_miss;
    wire [127:0] read_tile;
    wire         insert;
    wire         e4_load;
    wire         e5_load;
    wire         e5_valid;
    wire [9:0]   e5_sequence;
    wire [3:0]   e5_mask;
    wire [1:0]   e5_parity;
    wire [1:0]   head_parity;
    wire [7:0]   head_way;
    wire [3:0]   head_clear;
    wire [7:0]   token_way;
    wire [3:0]   token_clear;
    wire         pipeline_idle;

    wire [3:0]   e5_lane_valid;
    wire [127:0] e5_tile;
    wire [3:0]   e5_hit;
    wire [7:0]   e5_way;
    wire [15:0]  e5_way_valid;
    wire [367:0] e5_tags;
    wire [15:0]  e5_dirty;

    wire [3:0]   alloc_write;
    wire [1:0]   alloc_way;
    wire [31:0]  alloc_word;
    wire         maintenance_active;
    wire         maintenance_read;
    wire         maintenance_capture;
    wire         maintenance_clear;
    wire [6:0]   maintenance_set;

    wire [3:0]   retire_write;
    wire [27:0]  retire_set;
    wire [7:0]   retire_way;

    // tracker
    wire [3:0]   e5_pending;
    wire [27:0]  e5_entry;
    wire         done_valid;
    wire [6:0]   done_entry;
    wire         done_clear;
    wire         entry_available;
    wire         issue_available;
    wire [6:0]   alloc_entry;
    wire         alloc_reuse;
    wire         alloc_valid;
    wire [31:0]  alloc_tile;
    wire [10:0]  alloc_slot;
    wire [1:0]   alloc_format;
    wire         alloc_own_hold;
    wire         alloc_meta_hold;
    wire [2:0]   alloc_fetch;
    wire         ack_valid;
    wire [31:0]  ack_tile;
    wire [1:0]   ack_format;
    wire         stale_completion;
    wire         count_sector;
    wire         count_fetch;
    wire         tracker_idle;

    // metadata
    wire         format_read;
    wire [28:0]  format_read_line;
    wire         format_grant;
    wire         format_present;
    wire [15:0]  format_line;
    wire         fetch_pending;
    wire [2:0]   fetch_pending_index;
    wire         fetch_free_valid;
    wire [2:0]   fetch_free_index;
    wire         fetch_allocate;
    wire         apply_valid;
    wire [31:0]  apply_tile;
    wire [1:0]   apply_format;
    wire         apply_done;
    wire         fetch_request_valid;
    wire [2:0]   fetch_request_index;
    wire [28:0]  fetch_request_line;
    wire         fetch_request_taken;
    wire         fetch_line_held;
    wire         meta_completion_valid;
    wire [6:0]   meta_completion_entry;
    wire [15:0]  meta_completion_formats;
    wire         install_valid;
    wire [2:0]   install_fetch;
    wire [15:0]  install_formats;
    wire         stale_meta;
    wire         meta_clear;
    wire [7:0]   meta_clear_index;
    wire         fetch_idle;

    // hazard and release
    wire [15:0]  pinned;
    wire         pin_lookup;
    wire [3:0]   result_pending;
    wire [27:0]  result_entry;
    wire [7:0]   result_way;
    wire [3:0]   result_clear;
    wire         misses_done;
    wire         stale_retire;
    wire         release_idle;

    // control and status
    wire         prefetch_enable;
    wire         flush_start;
    wire         sweep_running;
    wire         flush_running;
    wire         flush_done;
    wire [2:0]   count_hits;
    wire [2:0]   count_misses;
    wire         count_writeback;
    wire [1:0]   count_stale;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    zts_ingress u_ingress (
        .clk           (clk),
        .reset         (reset_ingress),
        .rast_valid    (rast_valid),
        .rast_ready    (rast_ready),
        .rast_record   (rast_record[45:0]),
        .accept_enable (accept_enable),
        .head_valid    (head_valid),
        .head_record   (head_record),
        .head_take     (head_take),
        .probe_valid   (probe_valid),
        .probe_line    (probe_line),
        .probe_take    (probe_take),
        .filter_clear  (filter_clear),
        .fetch_active  (~fetch_idle),
        .count_record  (count_record),
        .ingress_idle  (ingress_idle)
    );

    zts_split u_split (
        .clk            (clk),
        .reset          (reset_split),
        .head_valid     (head_valid),
        .head_record    (head_record),
        .head_take      (head_take),
        .split_take     (e4_load),
        .split_valid    (split_valid),
        .split_tile     (split_tile),
        .split_sequence (split_sequence),
        .split_mask     (split_mask),
        .split_parity   (split_parity)
    );

    zts_xbar u_xbar (
        .clk            (clk),
        .reset          (reset_xbar),
        .split_valid    (split_valid),
        .split_tile     (split_tile),
        .split_sequence (split_sequence),
        .split_mask     (split_mask),
        .split_parity   (split_parity),
        .lane_valid     (lane_valid),
        .lane_tile      (lane_tile),
        .read_ready     (read_ready),
        .insert         (insert),
        .tag_write      (alloc_write != 4'd0),
        .e4_load        (e4_load),
        .e5_load        (e5_load),
        .e5_valid       (e5_valid),
        .e5_sequence    (e5_sequence),
        .e5_mask        (e5_mask),
        .e5_parity      (e5_parity),
        .head_parity    (head_parity),
        .head_way       (head_way),
        .head_clear     (head_clear),
        .token_way      (token_way),
        .token_clear    (token_clear),
        .pipeline_idle  (pipeline_idle)
    );

    zts_tag_bank u_bank0 (
        .clk                 (clk),
        .scan_en             (scan_en),
        .reset               (reset_bank0),
        .e4_load             (e4_load),
        .e5_load             (e5_load),
        .lane_valid          (lane_valid[0]),
        .lane_tile           (lane_tile[31:0]),
        .read_ready          (read_ready[0]),
        .read_miss           (read_miss[0]),
        .read_tile           (read_tile[31:0]),
        .e5_lane_valid       (e5_lane_valid[0]),
        .e5_tile             (e5_tile[31:0]),
        .e5_hit              (e5_hit[0]),
        .e5_way              (e5_way[1:0]),
        .e5_way_valid        (e5_way_valid[3:0]),
        .e5_tags             (e5_tags[91:0]),
        .e5_dirty            (e5_dirty[3:0]),
        .alloc_write         (alloc_write[0]),
        .alloc_way           (alloc_way),
        .alloc_word          (alloc_word),
        .maintenance_active  (maintenance_active),
        .maintenance_read    (maintenance_read),
        .maintenance_capture (maintenance_capture),
        .maintenance_clear   (maintenance_clear),
        .maintenance_set     (maintenance_set),
        .retire_valid        (retire_write[0]),
        .retire_set          (retire_set[6:0]),
        .retire_way          (retire_way[1:0])
    );

    zts_tag_bank u_bank1 (
        .clk                 (clk),
        .scan_en             (scan_en),
        .reset               (reset_bank1),
        .e4_load             (e4_load),
        .e5_load             (e5_load),
        .lane_valid          (lane_valid[1]),
        .lane_tile           (lane_tile[63:32]),
        .read_ready          (read_ready[1]),
        .read_miss           (read_miss[1]),
        .read_tile           (read_tile[63:32]),
        .e5_lane_valid       (e5_lane_valid[1]),
        .e5_tile             (e5_tile[63:32]),
        .e5_hit              (e5_hit[1]),
        .e5_way              (e5_way[3:2]),
        .e5_way_valid        (e5_way_valid[7:4]),
        .e5_tags             (e5_tags[183:92]),
        .e5_dirty            (e5_dirty[7:4]),
        .alloc_write         (alloc_write[1]),
        .alloc_way           (alloc_way),
        .alloc_word          (alloc_word),
        .maintenance_active  (maintenance_active),
        .maintenance_read    (maintenance_read),
        .maintenance_capture (maintenance_capture),
        .maintenance_clear   (maintenance_clear),
        .maintenance_set     (maintenance_set),
        .retire_valid        (retire_write[1]),
        .retire_set          (retire_set[13:7]),
        .retire_way          (retire_way[3:2])
    );

    zts_tag_bank u_bank2 (
        .clk                 (clk),
        .scan_en             (scan_en),
        .reset               (reset_bank2),
        .e4_load             (e4_load),
        .e5_load             (e5_load),
        .lane_valid          (lane_valid[2]),
        .lane_tile           (lane_tile[95:64]),
        .read_ready          (read_ready[2]),
        .read_miss           (read_miss[2]),
        .read_tile           (read_tile[95:64]),
        .e5_lane_valid       (e5_lane_valid[2]),
        .e5_tile             (e5_tile[95:64]),
        .e5_hit              (e5_hit[2]),
        .e5_way              (e5_way[5:4]),
        .e5_way_valid        (e5_way_valid[11:8]),
        .e5_tags             (e5_tags[275:184]),
        .e5_dirty            (e5_dirty[11:8]),
        .alloc_write         (alloc_write[2]),
        .alloc_way           (alloc_way),
        .alloc_word          (alloc_word),
        .maintenance_active  (maintenance_active),
        .maintenance_read    (maintenance_read),
        .maintenance_capture (maintenance_capture),
        .maintenance_clear   (maintenance_clear),
        .maintenance_set     (maintenance_set),
        .retire_valid        (retire_write[2]),
        .retire_set          (retire_set[20:14]),
        .retire_way          (retire_way[5:4])
    );

    zts_tag_bank u_bank3 (
        .clk                 (clk),
        .scan_en             (scan_en),
        .reset               (reset_bank3),
        .e4_load             (e4_load),
        .e5_load             (e5_load),
        .lane_valid          (lane_valid[3]),
        .lane_tile           (lane_tile[127:96]),
        .read_ready          (read_ready[3]),
        .read_miss           (read_miss[3]),
        .read_tile           (read_tile[127:96]),
        .e5_lane_valid       (e5_lane_valid[3]),
        .e5_tile             (e5_tile[127:96]),
        .e5_hit              (e5_hit[3]),
        .e5_way              (e5_way[7:6]),
        .e5_way_valid        (e5_way_valid[15:12]),
        .e5_tags             (e5_tags[367:276]),
        .e5_dirty            (e5_dirty[15:12]),
        .alloc_write         (alloc_write[3]),
        .alloc_way           (alloc_way),
        .alloc_word          (alloc_word),
        .maintenance_active  (maintenance_active),
        .maintenance_read    (maintenance_read),
        .maintenance_capture (maintenance_capture),
        .maintenance_clear   (maintenance_clear),
        .maintenance_set     (maintenance_set),
        .retire_valid        (retire_write[3]),
        .retire_set          (retire_set[27:21]),
        .retire_way          (retire_way[7:6])
    );

    zts_meta u_meta (
        .clk                 (clk),
        .reset               (reset_meta),
        .prefetch_enable     (prefetch_enable),
        .probe_hold          (flush_running),
        .format_read         (format_read),
        .format_read_line    (format_read_line),
        .format_grant        (format_grant),
        .format_present      (format_present),
        .format_line         (format_line),
        .fetch_pending       (fetch_pending),
        .fetch_pending_index (fetch_pending_index),
        .fetch_free_valid    (fetch_free_valid),
        .fetch_free_index    (fetch_free_index),
        .fetch_allocate      (fetch_allocate),
        .probe_valid         (probe_valid),
        .probe_line          (probe_line),
        .probe_take          (probe_take),
        .apply_valid         (apply_valid),
        .apply_tile          (apply_tile),
        .apply_format        (apply_format),
        .apply_done          (apply_done),
        .fetch_request_valid (fetch_request_valid),
        .fetch_request_index (fetch_request_index),
        .fetch_request_line  (fetch_request_line),
        .fetch_request_taken (fetch_request_taken),
        .fetch_line_held     (fetch_line_held),
        .completion_valid    (meta_completion_valid),
        .completion_entry    (meta_completion_entry),
        .completion_formats  (meta_completion_formats),
        .install_valid       (install_valid),
        .install_fetch       (install_fetch),
        .install_formats     (install_formats),
        .stale_meta          (stale_meta),
        .meta_clear          (meta_clear),
        .meta_clear_index    (meta_clear_index),
        .fetch_idle          (fetch_idle)
    );

    zts_tracker #(
        .ENTRIES (TRACKER_ENTRIES),
        .CREDITS (REQUEST_CREDITS)
    ) u_tracker (
        .clk                     (clk),
        .reset                   (reset_tracker),
        .scan_en                 (scan_en),
        .e4_load                 (e4_load),
        .e5_load                 (e5_load),
        .lane_valid              (lane_valid),
        .lane_tile               (lane_tile),
        .e5_pending              (e5_pending),
        .e5_entry                (e5_entry),
        .done_valid              (done_valid),
        .done_entry              (done_entry),
        .done_clear              (done_clear),
        .entry_available         (entry_available),
        .issue_available         (issue_available),
        .alloc_entry             (alloc_entry),
        .alloc_reuse             (alloc_reuse),
        .alloc_valid             (alloc_valid),
        .alloc_tile              (alloc_tile),
        .alloc_slot              (alloc_slot),
        .alloc_format            (alloc_format),
        .alloc_own_hold          (alloc_own_hold),
        .alloc_meta_hold         (alloc_meta_hold),
        .alloc_fetch             (alloc_fetch),
        .ack_valid               (ack_valid),
        .ack_tile                (ack_tile),
        .ack_format              (ack_format),
        .install_valid           (install_valid),
        .install_fetch           (install_fetch),
        .install_formats         (install_formats),
        .fetch_request_valid     (fetch_request_valid),
        .fetch_request_index     (fetch_request_index),
        .fetch_request_line      (fetch_request_line),
        .fetch_request_taken     (fetch_request_taken),
        .meta_completion_valid   (meta_completion_valid),
        .meta_completion_entry   (meta_completion_entry),
        .meta_completion_formats (meta_completion_formats),
        .stale_completion        (stale_completion),
        .count_sector            (count_sector),
        .count_fetch             (count_fetch),
        .tracker_idle            (tracker_idle),
        .l2_req_valid            (l2_req_valid),
        .l2_req                  (l2_req),
        .l2_req_credit           (l2_req_credit),
        .l2_cpl_valid            (l2_cpl_valid),
        .l2_cpl_header           (l2_cpl[31:21]),
        .l2_cpl_formats          (l2_cpl[15:0])
    );

    zts_hazard u_hazard (
        .clk                 (clk),
        .reset               (reset_hazard),
        .e5_valid            (e5_valid),
        .insert              (insert),
        .e5_load             (e5_load),
        .lookup_miss         (read_miss),
        .lookup_tile         (read_tile),
        .e5_lane_valid       (e5_lane_valid),
        .e5_hit              (e5_hit),
        .e5_tile             (e5_tile),
        .e5_way_valid        (e5_way_valid),
        .e5_tags             (e5_tags),
        .e5_dirty            (e5_dirty),
        .pinned              (pinned),
        .pin_lookup          (pin_lookup),
        .result_pending      (result_pending),
        .result_entry        (result_entry),
        .result_way          (result_way),
        .result_clear        (result_clear),
        .misses_done         (misses_done),
        .alloc_write         (alloc_write),
        .alloc_way           (alloc_way),
        .alloc_word          (alloc_word),
        .maintenance_active  (maintenance_active),
        .maintenance_read    (maintenance_read),
        .maintenance_capture (maintenance_capture),
        .maintenance_clear   (maintenance_clear),
        .maintenance_set     (maintenance_set),
        .meta_clear          (meta_clear),
        .meta_clear_index    (meta_clear_index),
        .filter_clear        (filter_clear),
        .format_read         (format_read),
        .format_read_line    (format_read_line),
        .format_grant        (format_grant),
        .format_present      (format_present),
        .format_line         (format_line),
        .fetch_pending       (fetch_pending),
        .fetch_pending_index (fetch_pending_index),
        .fetch_free_valid    (fetch_free_valid),
        .fetch_free_index    (fetch_free_index),
        .fetch_allocate      (fetch_allocate),
        .entry_available     (entry_available),
        .issue_available     (issue_available),
        .alloc_entry         (alloc_entry),
        .alloc_reuse         (alloc_reuse),
        .alloc_valid         (alloc_valid),
        .alloc_tile          (alloc_tile),
        .alloc_slot          (alloc_slot),
        .alloc_format        (alloc_format),
        .alloc_own_hold      (alloc_own_hold),
        .alloc_meta_hold     (alloc_meta_hold),
        .alloc_fetch         (alloc_fetch),
        .done_valid          (done_valid),
        .done_entry          (done_entry),
        .done_clear          (done_clear),
        .install_valid       (install_valid),
        .install_fetch       (install_fetch),
        .install_formats     (install_formats),
        .ack_valid           (ack_valid),
        .ack_tile            (ack_tile),
        .ack_format          (ack_format),
        .apply_valid         (apply_valid),
        .apply_tile          (apply_tile),
        .apply_format        (apply_format),
        .apply_done          (apply_done),
        .fetch_hold_line     (fetch_request_line),
        .fetch_line_held     (fetch_line_held),
        .flush_start         (flush_start),
        .ingress_idle        (ingress_idle),
        .pipeline_idle       (pipeline_idle),
        .release_idle        (release_idle),
        .tracker_idle        (tracker_idle),
        .fetch_idle          (fetch_idle),
        .accept_enable       (accept_enable),
        .sweep_running       (sweep_running),
        .flush_running       (flush_running),
        .flush_done          (flush_done),
        .stale_completion    (stale_completion),
        .stale_meta          (stale_meta),
        .stale_retire        (stale_retire),
        .count_misses        (count_misses),
        .count_writeback     (count_writeback),
        .count_stale         (count_stale),
        .l2_wb_valid         (l2_wb_valid),
        .l2_wb               (l2_wb),
        .l2_wb_ready         (l2_wb_ready),
        .l2_wb_ack_valid     (l2_wb_ack_valid),
        .l2_wb_ack           (l2_wb_ack)
    );

    zts_release u_release (
        .clk             (clk),
        .reset           (reset_release),
        .scan_en         (scan_en),
        .e5_valid        (e5_valid),
        .e5_sequence     (e5_sequence),
        .e5_mask         (e5_mask),
        .e5_parity       (e5_parity),
        .e5_lane_valid   (e5_lane_valid),
        .e5_hit          (e5_hit),
        .e5_way          (e5_way),
        .e5_tile         (e5_tile),
        .e5_pending      (e5_pending),
        .e5_entry        (e5_entry),
        .result_pending  (result_pending),
        .result_entry    (result_entry),
        .result_way      (result_way),
        .result_clear    (result_clear),
        .misses_done     (misses_done),
        .insert          (insert),
        .lookup_tile     (read_tile),
        .pin_lookup      (pin_lookup),
        .pinned          (pinned),
        .done_valid      (done_valid),
        .done_entry      (done_entry),
        .done_clear      (done_clear),
        .head_parity     (head_parity),
        .head_way        (head_way),
        .head_clear      (head_clear),
        .token_way       (token_way),
        .token_clear     (token_clear),
        .retire_write    (retire_write),
        .retire_set      (retire_set),
        .retire_way      (retire_way),
        .stale_retire    (stale_retire),
        .count_hits      (count_hits),
        .release_idle    (release_idle),
        .dt_token_valid  (dt_token_valid),
        .dt_token        (dt_token),
        .dt_token_ready  (dt_token_ready),
        .dt_retire_valid (dt_retire_valid),
        .dt_retire_token (dt_retire_token),
        .dt_retire_dirty (dt_retire_dirty)
    );

    zts_csr u_csr (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .clk             (clk),
        .core_reset      (reset_csr),
        .prefetch_enable (prefetch_enable),
        .flush_start     (flush_start),
        .sweep_running   (sweep_running),
        .flush_running   (flush_running),
        .flush_done      (flush_done),
        .count_record    (count_record),
        .count_hits      (count_hits),
        .count_misses    (count_misses),
        .count_sector    (count_sector),
        .count_writeback (count_writeback),
        .count_fetch     (count_fetch),
        .count_stale     (count_stale)
    );

endmodule
