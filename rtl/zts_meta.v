// ----------------------------------------------------------------------------
// zts_meta.v - metadata cache, fetch table, format updates
// ----------------------------------------------------------------------------

module zts_meta (
    input  wire         clk,
    input  wire         reset,
    input  wire         prefetch_enable,
    input  wire         probe_hold,

    // format reads of misses
    input  wire         format_read,
    input  wire [28:0]  format_read_line,
    output wire         format_grant,
    output wire         format_present,
    output wire [15:0]  format_line,
    output wire         fetch_pending,
    output wire [2:0]   fetch_pending_index,
    output wire         fetch_free_valid,
    output wire [2:0]   fetch_free_index,
    input  wire         fetch_allocate,

    // probes
    input  wire         probe_valid,
    input  wire [28:0]  probe_line,
    output wire         probe_take,

    // acknowledged formats
    input  wire         apply_valid,
    input  wire [31:0]  apply_tile,
    input  wire [1:0]   apply_format,
    output wire         apply_done,

    // fetch requests
    output wire         fetch_request_valid,
    output wire [2:0]   fetch_request_index,
    output wire [28:0]  fetch_request_line,
    input  wire         fetch_request_taken,
    input  wire         fetch_line_held,

    // completions and installs
    input  wire         completion_valid,
    input  wire [6:0]   completion_entry,
    input  wire [15:0]  completion_formats,
    output reg          install_valid,
    output reg  [2:0]   install_fetch,
    output reg  [15:0]  install_formats,
    output wire         stale_meta,

    // sweep and flush
    input  wire         meta_clear,
    input  wire [7:0]   meta_clear_index,
    output wire         fetch_idle
);

    integer k;


    // ------------------------------------------------------------------------
    // Fetch table
    // ------------------------------------------------------------------------

    reg  [7:0]   fetch_valid;
    reg  [7:0]   fetch_sent;
    reg  [231:0] fetch_line;
    reg  [7:0]   override_valid [0:7];
    reg  [15:0]  override_format [0:7];

    reg  [2:0] free_index;
    reg        free_any;
    reg  [2:0] spare_index;
    reg        spare_any;

    // A probe reserves its entry when it reads the macro, so its check in
    // the next cycle never finds the table taken by a miss or another probe.
    reg        reserve_valid;
    reg  [2:0] reserve_index;
    reg        reserve_macro;
    wire [7:0] fetch_taken = fetch_valid | (reserve_valid ? (8'd1 << reserve_index) : 8'd0);

    // lowest entry neither valid nor reserved for a miss, the next one for a
    // probe read in a cycle in which a miss may take the lowest
    always @(*) begin
        free_index  = 3'd0;
        free_any    = 1'b0;
        spare_index = 3'd0;
        spare_any   = 1'b0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (!fetch_taken[k]) begin
                spare_index = free_index;
                spare_any   = free_any;
                free_index  = k[2:0];
                free_any    = 1'b1;
            end
        end
    end

    assign fetch_free_valid = free_any;
    assign fetch_free_index = free_index;
    assign fetch_idle       = fetch_valid == 8'd0;

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------

    // The fetch request taken at the edge that registered the completion is
    // on l2_req after the completion was on l2_cpl, so that completion does
    // not answer it.
    reg         sent_fetch;
    reg  [2:0]  sent_index;
    wire [2:0]  completion_index = completion_entry[2:0];
    wire        completion_ok    = completion_valid & (completion_entry[6:3] == 4'd0) &
                                   fetch_valid[completion_index] & fetch_sent[completion_index] &
                                   ~(sent_fetch & (sent_index == completion_index));
    wire        install          = completion_ok;
    wire [28:0] install_line     = fetch_line[completion_index*29 +: 29];
    wire [7:0]  install_override = override_valid[completion_index];
    wire [15:0] install_format   = override_format[completion_index];
    reg  [15:0] merged;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            merged[k*2 +: 2] = install_override[k] ? install_format[k*2 +: 2] : completion_formats[k*2 +: 2];
        end
    end

    assign stale_meta = completion_valid & ~completion_ok;

    always @(posedge clk) begin
        if (reset) begin
            install_valid <= 1'b0;
        end else begin
            install_valid <= install;
        end
    end

    always @(posedge clk) begin
        install_fetch   <= completion_index;
        install_formats <= merged;
    end

    // ------------------------------------------------------------------------
    // Format updates from acknowledgements
    // ------------------------------------------------------------------------

    reg         apply_check;
    reg         apply_macro;
    wire [28:0] apply_line  = {apply_tile[31:15], apply_tile[13:2]};
    wire [2:0]  apply_index = {apply_tile[14], apply_tile[1:0]};

    reg        apply_hit;
    reg [2:0]  apply_entry;

    always @(*) begin
        apply_hit   = 1'b0;
        apply_entry = 3'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (fetch_valid[k] & (fetch_line[k*29 +: 29] == apply_line)) begin
                apply_hit   = 1'b1;
                apply_entry = k[2:0];
            end
        end
    end

    wire apply_override = ~apply_check & apply_valid & apply_hit &
                          ~(install & (completion_index == apply_entry));

    // ------------------------------------------------------------------------
    // Macro access, one a cycle for each macro
    // ------------------------------------------------------------------------

    // Bits 63:37 of a line word are spare and written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data [0:1];
    /* verilator lint_on UNUSEDSIGNAL */
    reg         read_format [0:1];
    reg  [28:0] probe_held;
    reg  [28:0] format_held;

    // The lines of a region of 16 line rows by 32 line columns map to
    // distinct words.
    wire [7:0]  install_address     = {install_line[15:12], install_line[4:1]};
    wire [7:0]  apply_address       = {apply_line[15:12], apply_line[4:1]};
    wire [7:0]  format_read_address = {format_read_line[15:12], format_read_line[4:1]};
    wire [7:0]  probe_address       = {probe_line[15:12], probe_line[4:1]};
    wire [19:0] install_tag         = {install_line[28:16], install_line[11:5]};
    wire [19:0] apply_tag           = {apply_line[28:16], apply_line[11:5]};
    wire [19:0] format_held_tag     = {format_held[28:16], format_held[11:5]};
    wire [19:0] probe_held_tag      = {probe_held[28:16], probe_held[11:5]};

    wire [36:0] apply_word    = read_data[apply_macro][36:0];
    wire        apply_present = apply_word[36] & (apply_word[35:16] == apply_tag);
    reg  [15:0] apply_formats;

    always @(*) begin
        apply_formats = (apply_word[15:0] & ~(16'd3 << (apply_index*2))) |
                        ({14'd0, apply_format} << (apply_index*2));
    end

    wire [1:0]   enable_bus;
    wire [1:0]   write_bus;
    wire [15:0]  address_bus;
    wire [127:0] data_bus;
    // A format read goes ahead of an acknowledgement read, except when the
    // acknowledgement read was refused in the cycle before.
    reg  [1:0] apply_denied;
    wire [1:0] apply_want;
    wire [1:0] format_want;
    wire [1:0] install_here;
    wire [1:0] update_here;
    wire [1:0] format_here;
    wire [1:0] apply_read_here;
    wire [1:0] probe_here;

    wire format_checked;
    wire probe_spare = format_checked;
    wire probe_room  = probe_spare ? spare_any : free_any;

    // Probes are dropped while a flush runs. One that started a fetch after
    // the flush found the table empty would install a stale line after it.
    wire probe_allowed = prefetch_enable & ~probe_hold;

    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_macro
            wire       macro_enable;
            wire       macro_write;
            reg  [7:0] macro_address;
            reg [63:0] macro_data;

            assign install_here[g]    = install & (install_line[0] == g);
            assign update_here[g]     = apply_check & apply_present & (apply_macro == g) & ~install_here[g];
            assign apply_want[g]      = ~apply_check & apply_valid & ~apply_hit & (apply_line[0] == g);
            assign format_want[g]     = format_read & (format_read_line[0] == g);
            assign apply_read_here[g] = apply_want[g] & ~install_here[g] & ~(format_want[g] & ~apply_denied[g]);
            assign format_here[g]     = format_want[g] & ~install_here[g] & ~update_here[g] & ~apply_read_here[g];
            assign probe_here[g]      = probe_valid & probe_allowed & probe_room & (probe_line[0] == g) &
                                        ~install_here[g] & ~update_here[g] & ~apply_read_here[g] &
                                        ~format_here[g];

            assign macro_write  = meta_clear | install_here[g] | update_here[g];
            assign macro_enable = macro_write | format_here[g] | apply_read_here[g] | probe_here[g];

            always @(*) begin
                if (meta_clear) begin
                    macro_address = meta_clear_index;
                    macro_data    = 64'd0;
                end else if (install_here[g]) begin
                    macro_address = install_address;
                    macro_data    = {27'd0, 1'b1, install_tag, merged};
                end else if (update_here[g]) begin
                    macro_address = apply_address;
                    macro_data    = {27'd0, 1'b1, apply_tag, apply_formats};
                end else if (apply_read_here[g]) begin
                    macro_address = apply_address;
                    macro_data    = 64'd0;
                end else if (format_here[g]) begin
                    macro_address = format_read_address;
                    macro_data    = 64'd0;
                end else begin
                    macro_address = probe_address;
                    macro_data    = 64'd0;
                end
            end

            assign enable_bus[g]          = macro_enable;
            assign write_bus[g]           = macro_write;
            assign address_bus[g*8 +: 8]  = macro_address;
            assign data_bus[g*64 +: 64]   = macro_data;

            always @(posedge clk) begin
                if (reset) begin
                    read_format[g]   <= 1'b0;
                    apply_denied[g]  <= 1'b0;
                end else begin
                    read_format[g]   <= format_here[g];
                    apply_denied[g]  <= apply_want[g] & ~apply_read_here[g];
                end
            end
        end
    endgenerate

    zts_sram_sp_256x64 u_meta_even (
        .clk          (clk),
        .enable       (enable_bus[0]),
        .write_enable (write_bus[0]),
        .address      (address_bus[7:0]),
        .write_data   (data_bus[63:0]),
        .read_data    (read_data[0])
    );

    zts_sram_sp_256x64 u_meta_odd (
        .clk          (clk),
        .enable       (enable_bus[1]),
        .write_enable (write_bus[1]),
        .address      (address_bus[15:8]),
        .write_data   (data_bus[127:64]),
        .read_data    (read_data[1])
    );

    assign format_grant = format_here != 2'd0;
    assign probe_take   = (probe_here != 2'd0) | (probe_valid & ~probe_allowed);

    always @(posedge clk) begin
        format_held <= format_read_line;
        probe_held  <= probe_line;
    end

    // update state: a read is checked in the next cycle and written then
    wire apply_read = apply_read_here != 2'd0;
    wire apply_lost = apply_check & apply_present & install_here[apply_macro];

    assign apply_done = apply_override | (apply_check & ~apply_present) |
                        (apply_check & apply_present & ~apply_lost);

    always @(posedge clk) begin
        if (reset) begin
            apply_check <= 1'b0;
            apply_macro <= 1'b0;
        end else begin
            apply_check <= apply_read;
            if (apply_read) begin
                apply_macro <= apply_line[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read results
    // ------------------------------------------------------------------------

    assign      format_checked = read_format[0] | read_format[1];
    wire        format_macro   = read_format[1];
    wire [36:0] format_word  = read_data[format_macro][36:0];

    assign format_present = format_checked & format_word[36] &
                            (format_word[35:16] == format_held_tag);
    assign format_line    = format_word[15:0];

    reg       pending;
    reg [2:0] pending_index;

    always @(*) begin
        pending       = 1'b0;
        pending_index = 3'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (fetch_valid[k] & (fetch_line[k*29 +: 29] == format_held)) begin
                pending       = 1'b1;
                pending_index = k[2:0];
            end
        end
    end

    assign fetch_pending       = pending;
    assign fetch_pending_index = pending_index;

    wire        probe_checked = reserve_valid;
    wire [36:16] probe_word   = read_data[reserve_macro][36:16];
    wire        probe_present = probe_word[36] & (probe_word[35:16] == probe_held_tag);
    reg         probe_pending;

    always @(*) begin
        probe_pending = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
            if (fetch_valid[k] & (fetch_line[k*29 +: 29] == probe_held)) begin
                probe_pending = 1'b1;
            end
        end
    end

    // A probe and a format read checked in the same cycle read different
    // macros, so they never name the same line.
    wire       probe_fetch = probe_checked & ~probe_present & ~probe_pending;
    wire [2:0] probe_index = reserve_index;
    wire       probe_read  = probe_here != 2'd0;

    always @(posedge clk) begin
        if (reset) begin
            reserve_valid <= 1'b0;
        end else begin
            reserve_valid <= probe_read;
        end
    end

    always @(posedge clk) begin
        if (probe_read) begin
            reserve_index <= probe_spare ? spare_index : free_index;
            reserve_macro <= probe_line[0];
        end
    end

    // ------------------------------------------------------------------------
    // Fetch table updates
    // ------------------------------------------------------------------------

    reg [2:0] request_pointer;

    wire request_ready = fetch_valid[request_pointer] & ~fetch_sent[request_pointer];

    // The hold of the line at the pointer is checked in the cycle after the
    // pointer moves to it.
    reg request_checked;

    assign fetch_request_valid = request_ready & request_checked & ~fetch_line_held;
    assign fetch_request_index = request_pointer;
    assign fetch_request_line  = fetch_line[request_pointer*29 +: 29];


    always @(posedge clk) begin
        if (reset) begin
            fetch_valid     <= 8'd0;
            fetch_sent      <= 8'd0;
            sent_fetch      <= 1'b0;
            request_pointer <= 3'd0;
            request_checked <= 1'b0;
        end else begin
            if (install) begin
                fetch_valid[completion_index] <= 1'b0;
            end
            if (fetch_allocate) begin
                fetch_valid[free_index] <= 1'b1;
                fetch_sent[free_index]  <= 1'b0;
            end
            if (probe_fetch) begin
                fetch_valid[probe_index] <= 1'b1;
                fetch_sent[probe_index]  <= 1'b0;
            end
            if (fetch_request_taken) begin
                fetch_sent[request_pointer] <= 1'b1;
            end
            sent_fetch <= fetch_request_taken;
            if (~request_ready | (request_checked & fetch_line_held) | fetch_request_taken) begin
                request_pointer <= request_pointer + 3'd1;
                request_checked <= 1'b0;
            end else begin
                request_checked <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_request_taken) begin
            sent_index <= request_pointer;
        end
    end

    // Each entry is written by its own decode. Yosys's slang front end
    // misplaces a part-select write whose offset is a variable, so no write
    // here takes a variable offset.
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (fetch_allocate & (free_index == k[2:0])) begin
                fetch_line[k*29 +: 29] <= format_held;
                override_valid[k]      <= 8'd0;
            end
            if (probe_fetch & (probe_index == k[2:0])) begin
                fetch_line[k*29 +: 29] <= probe_held;
                override_valid[k]      <= 8'd0;
            end
            if (apply_override & (apply_entry == k[2:0])) begin
                override_valid[k]  <= override_valid[k] | (8'd1 << apply_index);
                override_format[k] <= (override_format[k] & ~(16'd3 << (apply_index*2))) |
                                      ({14'd0, apply_format} << (apply_index*2));
            end
        end
    end

endmodule
