// ----------------------------------------------------------------------------
// zts_csr.v - AHB-Lite slave, registers, counters and clock crossings
// ----------------------------------------------------------------------------

module zts_csr (
    // fabric side
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    // core side
    input  wire        clk,
    input  wire        core_reset,
    output wire        prefetch_enable,
    output wire        flush_start,
    input  wire        sweep_running,
    input  wire        flush_running,
    input  wire        flush_done,
    input  wire        count_record,
    input  wire [2:0]  count_hits,
    input  wire [2:0]  count_misses,
    input  wire        count_sector,
    input  wire        count_writeback,
    input  wire        count_fetch,
    input  wire [1:0]  count_stale
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [31:0] ID_VALUE         = 32'h5A540001;

    localparam [9:0]  WORD_ID          = 10'h000;
    localparam [9:0]  WORD_CONTROL     = 10'h001;
    localparam [9:0]  WORD_STATUS      = 10'h002;
    localparam [9:0]  WORD_RECORDS     = 10'h004;
    localparam [9:0]  WORD_STALE       = 10'h00A;

    localparam [2:0]  SIZE_WORD        = 3'b010;

    localparam [2:0]  STATE_READY      = 3'd0;
    localparam [2:0]  STATE_WRITE      = 3'd1;
    localparam [2:0]  STATE_ERROR      = 3'd2;
    localparam [2:0]  STATE_ERROR_LAST = 3'd3;
    localparam [2:0]  STATE_CORE_WAIT  = 3'd4;
    localparam [2:0]  STATE_RESET      = 3'd5;

    // ------------------------------------------------------------------------
    // Handshake signals
    // ------------------------------------------------------------------------

    reg         read_request;
    reg  [2:0]  read_index_held;
    wire        read_requested;
    reg         read_acknowledge;
    wire        read_request_acknowledged;
    reg  [31:0] read_data_held;

    reg         control_request;
    reg  [1:0]  control_held;
    wire        control_requested;
    reg         control_acknowledge;
    wire        control_acknowledged;

    // ------------------------------------------------------------------------
    // Fabric reset
    // ------------------------------------------------------------------------

    wire hresetn_synchronized;
    reg  fabric_reset_distributed;
    wire fabric_reset;

    zts_sync u_sync_fabric_reset (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (hresetn),
        .data_out (hresetn_synchronized)
    );

    always @(posedge hclk) begin
        fabric_reset_distributed <= ~hresetn_synchronized;
    end

    assign fabric_reset = fabric_reset_distributed & ~test_mode;

    // ------------------------------------------------------------------------
    // Core reset state in hclk
    // ------------------------------------------------------------------------

    wire core_in_reset;

    zts_sync u_sync_core_reset (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (core_reset),
        .data_out (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Address phase capture
    // ------------------------------------------------------------------------

    // These flops have no reset and keep sampling while the slave is in
    // reset, so that an address phase taken in the first cycles after
    // hresetn is not lost. Any cycle with ahb_hready high and no transfer
    // clears access_valid, which removes a random start value.
    reg        access_valid;
    reg [11:0] access_address;
    reg        access_write;
    reg [2:0]  access_size;

    wire        next_valid   = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : access_valid;
    wire [11:0] next_address = ahb_hready ? ahb_haddr : access_address;
    wire        next_write   = ahb_hready ? ahb_hwrite : access_write;
    wire [2:0]  next_size    = ahb_hready ? ahb_hsize : access_size;

    always @(posedge hclk) begin
        access_valid   <= next_valid;
        access_address <= next_address;
        access_write   <= next_write;
        access_size    <= next_size;
    end

    // ------------------------------------------------------------------------
    // Decode of the access entering its data phase
    // ------------------------------------------------------------------------

    wire [9:0] next_word          = next_address[11:2];
    wire       next_is_id         = (next_word == WORD_ID);
    wire       next_is_control    = (next_word == WORD_CONTROL);
    wire       next_is_status     = (next_word == WORD_STATUS);
    wire       next_is_counter    = (next_word >= WORD_RECORDS) & (next_word <= WORD_STALE);
    wire       next_malformed     = (next_size != SIZE_WORD) | (next_address[1:0] != 2'b00);
    wire       next_error         = next_valid & (next_malformed | (next_is_counter & core_in_reset));
    wire       next_core_read     = next_valid & ~next_malformed & ~next_write & (next_is_counter | next_is_status) & ~core_in_reset;
    wire       next_control_write = next_valid & ~next_malformed & next_write & next_is_control;
    wire       next_local_read    = next_valid & ~next_malformed & ~next_write & ~next_core_read & ~next_error;

    // status is index 0, the counters 1 to 7 in address order
    wire [2:0] next_index         = next_is_status ? 3'd0 : (next_word[2:0] - 3'd3);
    wire [2:0] access_index       = (access_address[11:2] == WORD_STATUS) ? 3'd0 : (access_address[4:2] - 3'd3);

    // ------------------------------------------------------------------------
    // Data phase state machine
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         bus_ready;
    reg         bus_error;
    reg  [31:0] bus_read_data;

    wire        starting     = ~fabric_reset & ((state == STATE_RESET) | (bus_ready & ahb_hready));
    wire        core_waiting = ~fabric_reset & (state == STATE_CORE_WAIT);
    wire        read_abort   = core_waiting & core_in_reset;
    wire        read_answer  = core_waiting & ~core_in_reset & read_request & read_request_acknowledged;
    wire        read_idle    = ~read_request & ~read_request_acknowledged;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            state     <= STATE_RESET;
            bus_ready <= 1'b0;
            bus_error <= 1'b0;
        end else if (starting) begin
            if (next_error) begin
                state     <= STATE_ERROR;
                bus_ready <= 1'b0;
                bus_error <= 1'b1;
            end else if (next_core_read) begin
                state     <= STATE_CORE_WAIT;
                bus_ready <= 1'b0;
                bus_error <= 1'b0;
            end else if (next_control_write) begin
                state     <= STATE_WRITE;
                bus_ready <= 1'b1;
                bus_error <= 1'b0;
            end else begin
                state     <= STATE_READY;
                bus_ready <= 1'b1;
                bus_error <= 1'b0;
            end
        end else if (state == STATE_ERROR) begin
            state     <= STATE_ERROR_LAST;
            bus_ready <= 1'b1;
        end else if (read_abort) begin
            state     <= STATE_ERROR;
            bus_error <= 1'b1;
        end else if (read_answer) begin
            state     <= STATE_READY;
            bus_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // CONTROL register
    // ------------------------------------------------------------------------

    reg  control_prefetch;

    wire control_write_now     = ~fabric_reset & (state == STATE_WRITE) & ahb_hready;
    wire control_prefetch_next = control_write_now ? ahb_hwdata[0] : control_prefetch;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            control_prefetch <= 1'b1;
        end else if (control_write_now) begin
            control_prefetch <= ahb_hwdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (next_is_id) begin
            local_data = ID_VALUE;
        end
        if (next_is_control) begin
            local_data = {31'd0, control_prefetch_next};
        end
        if (next_is_status) begin
            local_data = {31'd0, core_in_reset};
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset) begin
            bus_read_data <= 32'd0;
        end else if (starting & next_local_read) begin
            bus_read_data <= local_data;
        end else if (read_answer) begin
            bus_read_data <= read_data_held;
        end
    end

    assign ahb_hrdata    = bus_read_data;
    assign ahb_hreadyout = bus_ready;
    assign ahb_hresp     = bus_error;

    // ------------------------------------------------------------------------
    // Register read handshake, hclk side
    // ------------------------------------------------------------------------

    // A request starts only when the previous one has returned to idle on
    // both sides, and read_index_held changes only then.
    wire read_launch_now   = starting & next_core_read & read_idle;
    wire read_launch_later = core_waiting & ~core_in_reset & read_idle;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            read_request <= 1'b0;
        end else if (read_abort | read_answer) begin
            read_request <= 1'b0;
        end else if (read_launch_now | read_launch_later) begin
            read_request <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (read_launch_now) begin
            read_index_held <= next_index;
        end else if (read_launch_later) begin
            read_index_held <= access_index;
        end
    end

    zts_sync u_sync_read_acknowledge (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (read_acknowledge),
        .data_out (read_request_acknowledged)
    );

    // ------------------------------------------------------------------------
    // Configuration handshake, hclk side
    // ------------------------------------------------------------------------

    // Writes that arrive while one is being sent are merged into one pending
    // send of the latest prefetch enable and any flush request. A core reset
    // drops a pending flush, since the reset sweep leaves nothing to flush,
    // and queues a send of the configuration for when it ends.
    reg  pending_send;
    reg  pending_flush;

    wire control_launch = ~fabric_reset & pending_send & ~control_request & ~control_acknowledged & ~core_in_reset;
    wire control_done   = control_request & control_acknowledged;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            pending_send <= 1'b1;
        end else if (core_in_reset | control_write_now) begin
            pending_send <= 1'b1;
        end else if (control_launch) begin
            pending_send <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset) begin
            pending_flush <= 1'b0;
        end else if (core_in_reset) begin
            pending_flush <= 1'b0;
        end else if (control_write_now & ahb_hwdata[1]) begin
            pending_flush <= 1'b1;
        end else if (control_launch) begin
            pending_flush <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (control_launch) begin
            control_held <= {pending_flush, control_prefetch};
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset) begin
            control_request <= 1'b0;
        end else if (core_in_reset | control_done) begin
            control_request <= 1'b0;
        end else if (control_launch) begin
            control_request <= 1'b1;
        end
    end

    zts_sync u_sync_control_acknowledge (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (control_acknowledge),
        .data_out (control_acknowledged)
    );

    // ------------------------------------------------------------------------
    // Configuration handshake, clk side
    // ------------------------------------------------------------------------

    // After a core reset a request is answered only once its synchronizer has
    // shown it low, so that a request cut short by the reset is never
    // answered late.
    reg  control_armed;
    reg  prefetch_enable_current;
    reg  flush_pulse;

    zts_sync u_sync_control_request (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (control_request),
        .data_out (control_requested)
    );

    wire control_capture = control_requested & control_armed & ~control_acknowledge;

    always @(posedge clk) begin
        if (core_reset) begin
            control_armed <= 1'b0;
        end else if (~control_requested) begin
            control_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            control_acknowledge <= 1'b0;
        end else begin
            control_acknowledge <= control_requested & control_armed;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            prefetch_enable_current <= 1'b1;
        end else if (control_capture) begin
            prefetch_enable_current <= control_held[0];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            flush_pulse <= 1'b0;
        end else if (control_capture) begin
            flush_pulse <= control_held[1];
        end else begin
            flush_pulse <= 1'b0;
        end
    end

    assign prefetch_enable = prefetch_enable_current;
    assign flush_start     = flush_pulse;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [20:0]  count_increments = {
        1'b0,  count_stale,
        2'b00, count_fetch,
        2'b00, count_writeback,
        2'b00, count_sector,
        count_misses,
        count_hits,
        2'b00, count_record
    };
    wire [223:0] counter_values;

    genvar counter;
    generate
        for (counter = 0; counter < 7; counter = counter + 1) begin : g_counter
            wire [2:0]  increment = count_increments[3*counter +: 3];
            wire        counter_clk;
            reg  [31:0] value;

            zts_clock_gate u_gate (
                .clk         (clk),
                .enable      (core_reset | (increment != 3'd0)),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (core_reset) begin
                    value <= 32'd0;
                end else begin
                    value <= value + {29'd0, increment};
                end
            end

            assign counter_values[32*counter +: 32] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register read handshake, clk side
    // ------------------------------------------------------------------------

    reg         read_armed;
    reg  [31:0] read_select;
    wire        read_data_clk;

    zts_sync u_sync_read_request (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (read_request),
        .data_out (read_requested)
    );

    wire read_capture = read_requested & read_armed & ~read_acknowledge;

    always @(posedge clk) begin
        if (core_reset) begin
            read_armed <= 1'b0;
        end else if (~read_requested) begin
            read_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            read_acknowledge <= 1'b0;
        end else begin
            read_acknowledge <= read_requested & read_armed;
        end
    end

    always @(*) begin
        case (read_index_held)
            3'd0:    read_select = {28'd0, flush_done, flush_running, sweep_running, 1'b0};
            3'd1:    read_select = counter_values[31:0];
            3'd2:    read_select = counter_values[63:32];
            3'd3:    read_select = counter_values[95:64];
            3'd4:    read_select = counter_values[127:96];
            3'd5:    read_select = counter_values[159:128];
            3'd6:    read_select = counter_values[191:160];
            3'd7:    read_select = counter_values[223:192];
        endcase
    end

    zts_clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data_held <= read_select;
    end

endmodule
