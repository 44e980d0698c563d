// ----------------------------------------------------------------------------
// zts_ingress.v - rasterizer port, lookahead queue, metadata probes
// ----------------------------------------------------------------------------

module zts_ingress (
    input  wire         clk,
    input  wire         reset,

    // rasterizer port
    input  wire         rast_valid,
    output reg          rast_ready,
    input  wire [45:0]  rast_record,
    input  wire         accept_enable,

    // queue head
    output reg          head_valid,
    output wire [45:0]  head_record,
    input  wire         head_take,

    // metadata probes
    output wire         probe_valid,
    output wire [28:0]  probe_line,
    input  wire         probe_take,
    input  wire         filter_clear,
    input  wire         fetch_active,

    // status
    output reg          count_record,
    output wire         ingress_idle
);

    integer k;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg [45:0] in_record;

    always @(posedge clk) begin
        if (reset) begin
            in_valid     <= 1'b0;
            count_record <= 1'b0;
        end else begin
            in_valid     <= rast_valid & rast_ready;
            count_record <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (rast_ready) begin
            in_record <= rast_record;
        end
    end

    // ------------------------------------------------------------------------
    // Lookahead queue with bypass
    // ------------------------------------------------------------------------

    reg  [8:0] write_pointer;
    reg  [8:0] read_pointer;
    reg  [1:0] head_source;
    reg [45:0] bypass_record;

    // The count is formed from the registered pointers, so the late read
    // decision only enables the read pointer.
    wire [8:0] queue_count = write_pointer - read_pointer;

    wire head_free = ~head_valid | head_take;
    wire read      = head_free & (queue_count != 9'd0);
    wire bypass    = head_free & (queue_count == 9'd0) & in_valid;
    wire write     = in_valid & ~bypass;
    wire       probe_busy;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            head_valid    <= 1'b0;
            head_source   <= 2'd0;
            rast_ready    <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 9'd1;
            end
            if (head_free) begin
                head_valid  <= read | bypass;
                head_source <= read ? {1'b1, read_pointer[0]} : 2'd0;
            end
            rast_ready <= accept_enable & (queue_count < 9'd252) & ~(fetch_active & probe_busy);
        end
    end

    always @(posedge clk) begin
        if (bypass) begin
            bypass_record <= in_record;
        end
    end

    // Bits 63:46 of a queue word are reserved fields of the record and are
    // stored as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] even_data;
    wire [63:0] odd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    zts_sram_1r1w_128x64 u_queue_even (
        .clk           (clk),
        .read_enable   (read & ~read_pointer[0]),
        .read_address  (read_pointer[7:1]),
        .read_data     (even_data),
        .write_enable  (write & ~write_pointer[0]),
        .write_address (write_pointer[7:1]),
        .write_data    ({18'd0, in_record})
    );

    zts_sram_1r1w_128x64 u_queue_odd (
        .clk           (clk),
        .read_enable   (read & read_pointer[0]),
        .read_address  (read_pointer[7:1]),
        .read_data     (odd_data),
        .write_enable  (write & write_pointer[0]),
        .write_address (write_pointer[7:1]),
        .write_data    ({18'd0, in_record})
    );

    assign head_record = ~head_source[1] ? bypass_record :
                         head_source[0]  ? odd_data[45:0] : even_data[45:0];

    assign ingress_idle = ~in_valid & (queue_count == 9'd0) & ~head_valid;

    // ------------------------------------------------------------------------
    // Metadata lines of the record
    // ------------------------------------------------------------------------

    wire [13:0] tile_x  = in_record[13:0];
    wire [13:0] tile_y  = in_record[27:14];
    wire [3:0]  surface = in_record[31:28];
    wire [3:0]  mask    = in_record[35:32];
    wire [11:0] next_x  = tile_x[13:2] + {11'd0, tile_x[1:0] == 2'd3};
    wire [12:0] next_y  = tile_y[13:1] + {12'd0, tile_y[0]};

    wire [115:0] line;

    assign line[28:0]   = {surface, tile_y[13:1], tile_x[13:2]};
    assign line[57:29]  = {surface, tile_y[13:1], next_x};
    assign line[86:58]  = {surface, next_y, tile_x[13:2]};
    assign line[115:87] = {surface, next_y, next_x};

    // tiles of one record that share a line
    wire same_column = tile_x[1:0] != 2'd3;
    wire same_row    = ~tile_y[0];

    wire [3:0] first;

    assign first[0] = mask[0];
    assign first[1] = mask[1] & ~(same_column & mask[0]);
    assign first[2] = mask[2] & ~(same_row & mask[0]);
    assign first[3] = mask[3] & ~(same_column & mask[2]) & ~(same_row & mask[1]) &
                      ~(same_column & same_row & mask[0]);

    // ------------------------------------------------------------------------
    // Probe filter and probe register
    // ------------------------------------------------------------------------

    reg [115:0] filter_line;
    reg [3:0]   filter_valid;
    reg [115:0] probe_lines;
    reg [3:0]   probe_pending;
    reg [3:0]   recent;
    integer     entry;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            recent[k] = 1'b0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (filter_valid[entry] & (filter_line[entry*29 +: 29] == line[k*29 +: 29])) begin
                    recent[k] = 1'b1;
                end
            end
        end
    end

    // A probe taken in one cycle is removed from the register at the next
    // edge, and the pick of the cycle between leaves it out, so the late
    // probe grant ends at these flops.
    reg        taken_valid;
    reg        probed;
    reg  [1:0] taken_pick;
    reg [28:0] taken_line;

    wire [3:0] probe_left = probe_pending & ~(taken_valid ? (4'd1 << taken_pick) : 4'd0);
    reg  [1:0] probe_pick;

    always @(*) begin
        probe_pick = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (probe_left[k]) begin
                probe_pick = k[1:0];
            end
        end
    end

    assign probe_valid = probe_left != 4'd0;
    assign probe_line  = probe_lines[probe_pick*29 +: 29];
    assign probe_busy  = in_valid | (rast_valid & rast_ready) | probe_valid;

    always @(posedge clk) begin
        if (reset | filter_clear) begin
            probe_pending <= 4'd0;
            filter_valid  <= 4'd0;
            taken_valid   <= 1'b0;
            probed        <= 1'b0;
        end else begin
            taken_valid <= probe_take & ~in_valid;
            probed      <= probe_take;
            if (in_valid) begin
                probe_pending <= first & ~recent;
            end else begin
                probe_pending <= probe_left;
            end
            if (probed) begin
                filter_valid <= {filter_valid[2:0], 1'b1};
            end
        end
    end

    always @(posedge clk) begin
        taken_pick <= probe_pick;
        taken_line <= probe_line;
        if (in_valid) begin
            probe_lines <= line;
        end
        if (probed) begin
            filter_line <= {filter_line[86:0], taken_line};
        end
    end

endmodule
