// ----------------------------------------------------------------------------
// zts_reset_xsim_tb.v - four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zts_reset_xsim_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------

  reg         clk             = 1'b0;
  reg         hclk            = 1'b0;
  reg         rst_n           = 1'b0;
  reg         hresetn         = 1'b0;
  reg         rast_valid      = 1'b0;
  reg  [63:0] rast_record     = 64'd0;
  reg         dt_token_ready  = 1'b1;
  reg         ahb_hsel        = 1'b0;
  reg  [11:0] ahb_haddr       = 12'd0;
  reg  [1:0]  ahb_htrans      = 2'd0;
  reg         ahb_hwrite      = 1'b0;
  reg  [2:0]  ahb_hsize       = 3'd2;
  reg  [31:0] ahb_hwdata      = 32'd0;

  wire        rast_ready;
  wire        dt_token_valid;
  wire [31:0] dt_token;
  wire        l2_req_valid;
  wire [63:0] l2_req;
  wire        l2_wb_valid;
  wire [63:0] l2_wb;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [8:0]  scan_out;

  always #0.5714 clk = ~clk;
  always #1.25   hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Responders: completions, credits, acknowledgements and retire notices
  // --------------------------------------------------------------------------

  // Every request is answered 12 cycles later and its credit returned after
  // 4; every write-back is acknowledged 8 cycles after it is taken.
  reg  [11:0] request_pipe    = 12'd0;
  reg  [63:0] request_word [0:11];
  reg  [7:0]  ack_pipe        = 8'd0;
  reg  [3:0]  ack_index    [0:7];
  reg  [5:0]  retire_pipe     = 6'd0;
  reg  [5:0]  retire_index [0:5];
  integer     i;

  always @(posedge clk) begin
    request_pipe    <= {request_pipe[10:0], l2_req_valid === 1'b1};
    request_word[0] <= l2_req;
    ack_pipe        <= {ack_pipe[6:0], l2_wb_valid === 1'b1};
    ack_index[0]    <= l2_wb[47:44];
    retire_pipe     <= {retire_pipe[4:0], dt_token_valid === 1'b1};
    retire_index[0] <= dt_token[5:0];
    for (i = 1; i < 12; i = i + 1) request_word[i] <= request_word[i - 1];
    for (i = 1; i < 8; i = i + 1) ack_index[i] <= ack_index[i - 1];
    for (i = 1; i < 6; i = i + 1) retire_index[i] <= retire_index[i - 1];
  end

  wire        l2_req_credit   = rst_n & request_pipe[3];
  wire        l2_cpl_valid    = rst_n & request_pipe[11];
  wire [31:0] l2_cpl          = {request_word[11][63:62], request_word[11][54:48], request_word[11][57:56],
                                 5'd0, 16'h5555};
  wire        l2_wb_ready     = 1'b1;
  wire        l2_wb_ack_valid = rst_n & ack_pipe[7];
  wire [5:0]  l2_wb_ack       = {2'd1, ack_index[7]};
  wire        dt_retire_valid = rst_n & retire_pipe[5];
  wire [5:0]  dt_retire_token = retire_index[5];
  wire [3:0]  dt_retire_dirty = 4'b1111;
  wire        ahb_hready      = ahb_hreadyout;

  zts dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .hclk            (hclk),
      .hresetn         (hresetn),
      .rast_valid      (rast_valid),
      .rast_ready      (rast_ready),
      .rast_record     (rast_record),
      .dt_token_valid  (dt_token_valid),
      .dt_token_ready  (dt_token_ready),
      .dt_token        (dt_token),
      .dt_retire_valid (dt_retire_valid),
      .dt_retire_token (dt_retire_token),
      .dt_retire_dirty (dt_retire_dirty),
      .l2_req_valid    (l2_req_valid),
      .l2_req          (l2_req),
      .l2_req_credit   (l2_req_credit),
      .l2_cpl_valid    (l2_cpl_valid),
      .l2_cpl          (l2_cpl),
      .l2_wb_valid     (l2_wb_valid),
      .l2_wb           (l2_wb),
      .l2_wb_ready     (l2_wb_ready),
      .l2_wb_ack_valid (l2_wb_ack_valid),
      .l2_wb_ack       (l2_wb_ack),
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
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (9'd0),
      .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  reg     checking = 1'b0;
  integer unknown  = 0;
  integer tokens   = 0;

  always @(posedge clk) begin
    if (checking && ^{rast_ready, dt_token_valid, l2_req_valid, l2_wb_valid} === 1'bx) begin
      if (unknown < 10)
        $display("XSIM unknown at %0t: rast_ready %b dt_token_valid %b l2_req_valid %b l2_wb_valid %b",
                 $time, rast_ready, dt_token_valid, l2_req_valid, l2_wb_valid);
      unknown = unknown + 1;
    end
    if (dt_token_valid === 1'b1 && dt_token_ready) tokens = tokens + 1;
  end

  always @(posedge hclk) begin
    if (checking && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      if (unknown < 10)
        $display("XSIM unknown at %0t: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
      unknown = unknown + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task ahb_read(input [11:0] address);
    integer count;
    begin
      @(negedge hclk);
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      @(posedge hclk);
      count = 0;
      while (ahb_hreadyout !== 1'b1 && count < 200) begin
        @(posedge hclk);
        count = count + 1;
      end
      @(negedge hclk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge hclk);
      count = 0;
      while (ahb_hreadyout !== 1'b1 && count < 200) begin
        @(posedge hclk);
        count = count + 1;
      end
      $display("XSIM read %h: %h", address, ahb_hrdata);
    end
  endtask

  integer cycle;
  integer record;

  initial begin
    // Held for well over the minimum, checked from its sixteenth cycle
    repeat (16) @(posedge clk);
    checking = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    while (rast_ready !== 1'b1 && cycle < 400) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    if (rast_ready !== 1'b1) $display("XSIM rast_ready not up %0d cycles after rst_n", cycle);

    // A few records, missing and then hitting
    for (record = 0; record < 8; record = record + 1) begin
      @(negedge clk);
      rast_valid  = 1'b1;
      rast_record = {18'd0, 10'(record), 4'b1111, 4'd0, 14'(2 * (record % 4)), 14'(2 * (record % 4))};
      @(posedge clk);
      while (rast_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    rast_valid = 1'b0;
    ahb_read(12'h000);
    ahb_read(12'h008);
    ahb_read(12'h010);
    repeat (600) @(posedge clk);

    $display("XSIM %0d tokens, %0d unknown control outputs", tokens, unknown);
    if (unknown == 0 && rast_ready === 1'b1) $display("XSIM PASS");
    else $display("XSIM FAIL");
    $finish;
  end

endmodule
