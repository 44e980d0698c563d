// ----------------------------------------------------------------------------
// zts_tb.sv - self-checking top-level testbench of zts
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "zts_tb_pkg.sv"
`include "zts_rasterizer.sv"
`include "zts_depth_test.sv"
`include "zts_l2_model.sv"
`include "zts_ahb_master.sv"

// Waits at most a number of clk cycles for a condition, and fails past it.
`define ZTS_WAIT(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
      @(posedge clk); \
      waited++; \
    end \
    if (!(condition)) reference.stall($sformatf("%s not seen within %0d cycles", what, limit)); \
  end

module zts_tb;

  import zts_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_RECORDS    = 12'h010;
  localparam logic [11:0] ADDRESS_HITS       = 12'h014;
  localparam logic [11:0] ADDRESS_MISSES     = 12'h018;
  localparam logic [11:0] ADDRESS_SECTORS    = 12'h01C;
  localparam logic [11:0] ADDRESS_WRITEBACKS = 12'h020;
  localparam logic [11:0] ADDRESS_FETCHES    = 12'h024;
  localparam logic [11:0] ADDRESS_STALE      = 12'h028;
  localparam logic [31:0] ID_VALUE           = 32'h5A54_0001;

  // The core enters reset at the fifth clk edge after rst_n falls, and the
  // AHB slave within four hclk edges of hresetn, so outputs are judged low
  // from the edge after.
  localparam int RESET_ACT_CYCLES  = 5;
  localparam int FABRIC_ACT_CYCLES = 4;
  localparam int READY_AFTER_RESET = 300;
  localparam int WATCHDOG_CYCLES   = 120000;

  // Miss phase of the workload: records sent, cycles before the window
  localparam int MISS_RECORDS      = 1000;
  localparam int MISS_WARM_UP      = 8000;
  localparam int MISS_WINDOW       = 4000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  period_ns;
  real  hclk_ns;
  int   seed;
  int   core_reset_cycles;
  int   fabric_reset_cycles;

  initial begin
    clk       = 0;
    hclk      = 0;
    rst_n     = 0;
    hresetn   = 0;
    period_ns = 1.1428;
    hclk_ns   = 2.5;
    seed      = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    // Each reset is held for 16 clk and 8 hclk cycles at least.
    core_reset_cycles   = 16;
    fabric_reset_cycles = 8;
    while (core_reset_cycles * period_ns < 8.0 * hclk_ns) core_reset_cycles++;
    while (fabric_reset_cycles * hclk_ns < 16.0 * period_ns) fabric_reset_cycles++;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The phase of hclk against clk follows the seed.
  initial begin
    #0.001;
    #(0.37 + 0.173 * (seed % 7));
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  always @(negedge clk) reference.cycle = reference.cycle + 1;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  logic        rast_valid;
  logic        rast_ready;
  logic [63:0] rast_record;
  logic        dt_token_valid;
  logic        dt_token_ready;
  logic [31:0] dt_token;
  logic        dt_retire_valid;
  logic [5:0]  dt_retire_token;
  logic [3:0]  dt_retire_dirty;
  logic        l2_req_valid;
  logic [63:0] l2_req;
  logic        l2_req_credit;
  logic        l2_cpl_valid;
  logic [31:0] l2_cpl;
  logic        l2_wb_valid;
  logic [63:0] l2_wb;
  logic        l2_wb_ready;
  logic        l2_wb_ack_valid;
  logic [5:0]  l2_wb_ack;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [8:0]  scan_out;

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

  zts_rasterizer u_rast (
      .clk         (clk),
      .rst_n       (rst_n),
      .rast_ready  (rast_ready),
      .rast_valid  (rast_valid),
      .rast_record (rast_record)
  );

  zts_depth_test u_dt (
      .clk             (clk),
      .rst_n           (rst_n),
      .dt_token_valid  (dt_token_valid),
      .dt_token        (dt_token),
      .dt_token_ready  (dt_token_ready),
      .dt_retire_valid (dt_retire_valid),
      .dt_retire_token (dt_retire_token),
      .dt_retire_dirty (dt_retire_dirty)
  );

  zts_l2_model u_l2 (
      .clk             (clk),
      .rst_n           (rst_n),
      .l2_req_valid    (l2_req_valid),
      .l2_req          (l2_req),
      .l2_req_credit   (l2_req_credit),
      .l2_cpl_valid    (l2_cpl_valid),
      .l2_cpl          (l2_cpl),
      .l2_wb_valid     (l2_wb_valid),
      .l2_wb           (l2_wb),
      .l2_wb_ready     (l2_wb_ready),
      .l2_wb_ack_valid (l2_wb_ack_valid),
      .l2_wb_ack       (l2_wb_ack)
  );

  zts_ahb_master u_ahb (
      .hclk          (hclk),
      .hresetn       (hresetn),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  bit          checks_on;
  bit          reset_output_seen;
  int          core_reset_age;
  int          fabric_reset_age;
  logic        last_token_valid;
  logic        last_token_ready;
  logic [31:0] last_token;
  logic        last_rst_n;

  initial begin
    checks_on         = 0;
    reset_output_seen = 0;
    core_reset_age    = 0;
    fabric_reset_age = 0;
    last_token_valid = 0;
    last_token_ready = 0;
    last_token       = 0;
    last_rst_n       = 0;
  end

  always @(posedge clk) begin
    if (reference.trace && !rst_n && core_reset_age < 8)
      reference.log($sformatf("edge %0d of rst_n: rast_ready %b dt_token_valid %b l2_req_valid %b l2_wb_valid %b",
                              core_reset_age + 1, rast_ready, dt_token_valid, l2_req_valid, l2_wb_valid));
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    // Reported once a run, so that later checks are still read.
    if (checks_on && !rst_n && core_reset_age >= RESET_ACT_CYCLES && !reset_output_seen) begin
      if (rast_ready || dt_token_valid || l2_req_valid || l2_wb_valid) begin
        reset_output_seen = 1;
        reference.fail($sformatf("output high %0d cycles into rst_n: rast_ready %b dt_token_valid %b l2_req_valid %b l2_wb_valid %b",
                                 core_reset_age, rast_ready, dt_token_valid, l2_req_valid, l2_wb_valid));
      end
    end
    if (checks_on && rst_n && last_rst_n && last_token_valid && !last_token_ready) begin
      if (!dt_token_valid || dt_token != last_token)
        reference.fail($sformatf("token %h withdrawn or changed to %b/%h before it was taken", last_token, dt_token_valid, dt_token));
    end
    last_token_valid <= dt_token_valid;
    last_token_ready <= dt_token_ready;
    last_token       <= dt_token;
    last_rst_n       <= rst_n;
  end

  always @(posedge hclk) begin
    fabric_reset_age <= hresetn ? 0 : fabric_reset_age + 1;
    if (checks_on && !hresetn && fabric_reset_age >= FABRIC_ACT_CYCLES && ahb_hreadyout)
      reference.fail($sformatf("ahb_hreadyout high %0d hclk cycles into hresetn", fabric_reset_age));
  end

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void finish();
    if (reference.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", reference.errors);
    $finish;
  endfunction

  // Waits for rast_ready after a core reset and fails past its limit.
  task automatic wait_ready_after_reset();
    int count;
    count = 0;
    while (!rast_ready && count <= READY_AFTER_RESET + 2) begin
      @(posedge clk);
      count++;
    end
    if (!rast_ready) reference.fail($sformatf("rast_ready not up %0d cycles after rst_n", count));
  endtask

  // Random transfers on every input while rst_n is low, stopped two cycles
  // ahead of its release so that none lands in the first cycle after it.
  task automatic inputs_in_reset(bit random_inputs);
    u_rast.garbage_in_reset = random_inputs;
    u_dt.garbage_in_reset   = random_inputs;
    u_l2.garbage_in_reset   = random_inputs;
  endtask

  // With first_record set, a record waits on the port from the release, so
  // that it is offered in the first cycle of rast_ready.
  task automatic power_on(bit first_record = 0);
    inputs_in_reset(1);
    rst_n   = 0;
    hresetn = 0;
    cycles(RESET_ACT_CYCLES);
    checks_on = 1;
    u_ahb.checks_on = 1;
    cycles(core_reset_cycles + 8);
    inputs_in_reset(0);
    cycles(2);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    reference.reset_state();
    if (first_record) u_rast.send(make_tile(5, 40, 40), 4'b1111);
    rst_n = 1;
    wait_ready_after_reset();
  endtask

  // Core reset of the given length at least, asserted and released at
  // random points of a cycle.
  task automatic core_reset(int length, bit wait_ready = 1);
    int start;
    int stop;
    start = reference.random.range(5, 95);
    stop  = reference.random.range(5, 95);
    #(period_ns * 0.01 * start);
    rst_n = 0;
    reference.reset_state();
    u_rast.pending.delete();
    inputs_in_reset(1);
    repeat (length - 2) @(posedge clk);
    inputs_in_reset(0);
    repeat (stop < start ? 3 : 2) @(posedge clk);
    #(period_ns * 0.01 * stop);
    reference.reset_state();
    rst_n = 1;
    if (wait_ready) wait_ready_after_reset();
  endtask

  // Fabric reset of the given length at least, released in the first half
  // of an hclk cycle so that a transfer started at once has its address
  // phase at the first edge after the release.
  task automatic fabric_reset(int length);
    int start;
    int stop;
    start = reference.random.range(5, 95);
    stop  = reference.random.range(5, 40);
    #(hclk_ns * 0.01 * start);
    hresetn = 0;
    repeat (stop < start ? length + 1 : length) @(posedge hclk);
    #(hclk_ns * 0.01 * stop);
    hresetn = 1;
  endtask

  task automatic wait_quiet(int limit, string where);
    int count;
    count = 0;
    while (count < limit) begin
      @(posedge clk);
      count++;
      if (u_rast.backlog() == 0 && reference.quiet() && u_dt.retires.size() == 0 &&
          u_l2.completions.size() == 0 && u_l2.acks.size() == 0 && !l2_wb_valid && !dt_token_valid &&
          u_dt.stale_index.size() == 0) break;
    end
    if (count >= limit)
      reference.stall($sformatf("%s: block not idle after %0d cycles (%0d records, %0d tokens, %0d entries, %0d write-backs outstanding)",
                               where, limit, reference.expected.size() + u_rast.backlog(), reference.tokens_outstanding,
                               reference.entries_busy, reference.writebacks_outstanding()));
    cycles(4);
  endtask

  // Like wait_quiet, but tokens held by the depth-test model may stay out.
  task automatic wait_settled(int limit, string where);
    int count;
    count = 0;
    while (count < limit) begin
      @(posedge clk);
      count++;
      if (u_rast.backlog() == 0 && reference.expected.size() == 0 && reference.entries_busy == 0 &&
          reference.writebacks_outstanding() == 0 && reference.fetches_outstanding() == 0 &&
          u_l2.completions.size() == 0 && u_l2.acks.size() == 0 && !l2_wb_valid && !dt_token_valid) break;
    end
    if (count >= limit)
      reference.stall($sformatf("%s: block not settled after %0d cycles (%0d records, %0d entries, %0d write-backs outstanding)",
                               where, limit, reference.expected.size() + u_rast.backlog(), reference.entries_busy,
                               reference.writebacks_outstanding()));
    cycles(4);
  endtask

  task automatic wait_tokens(longint count, int limit, string where);
    int waited;
    waited = 0;
    while (u_dt.taken < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_dt.taken < count) reference.stall($sformatf("%s: token %0d not offered within %0d cycles", where, count, limit));
  endtask

  // AHB transfers through the master's command queue
  task automatic ahb_wait(int id);
    int count;
    count = 0;
    while (!u_ahb.finished(id) && count < 4000) begin
      @(posedge hclk);
      count++;
    end
    if (!u_ahb.finished(id)) reference.stall("AHB access hangs with ahb_hreadyout low");
    @(posedge hclk);
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output int waits);
    int id;
    id = u_ahb.submit(1, write, address, wdata, size, 0);
    ahb_wait(id);
    rdata = u_ahb.result_data.exists(id) ? u_ahb.result_data[id] : 0;
    error = u_ahb.result_error.exists(id) ? u_ahb.result_error[id] : 1;
    waits = u_ahb.result_waits.exists(id) ? u_ahb.result_waits[id] : 0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata, output bit error);
    int waits;
    ahb_transfer(0, address, 0, 3'd2, rdata, error, waits);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int          waits;
    ahb_transfer(1, address, wdata, 3'd2, rdata, error, waits);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_read(address, value, error);
    if (error) reference.fail($sformatf("read of %h gave an error response", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    bit error;
    ahb_write(address, value, error);
    if (error) reference.fail($sformatf("write of %h gave an error response", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want) reference.fail($sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  // Counters at an idle block against the reference counts.
  task automatic check_counters(string where);
    expect_register(ADDRESS_RECORDS, 32'(reference.records), {where, " RECORDS"});
    expect_register(ADDRESS_MISSES, 32'(reference.allocations), {where, " MISSES"});
    expect_register(ADDRESS_HITS, 32'(reference.lookups - reference.allocations), {where, " HITS"});
    expect_register(ADDRESS_SECTORS, 32'(reference.sectors), {where, " SECTORS"});
    expect_register(ADDRESS_WRITEBACKS, 32'(reference.writebacks), {where, " WRITEBACKS"});
    expect_register(ADDRESS_FETCHES, 32'(reference.fetches), {where, " FETCHES"});
    expect_register(ADDRESS_STALE, 32'(reference.stale_sent), {where, " STALE"});
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string where);
    logic [31:0] status;
    int          count;
    count = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      count++;
    end while (status[bit_index] != value && count < limit);
    if (status[bit_index] != value)
      reference.fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", where, bit_index, value, count));
  endtask

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  int region;

  initial region = 1;

  // A tile in the given bank and set, with a tag made of region and index.
  function automatic logic [31:0] set_tile(int bank, int set, int index, int area);
    int x;
    int y;
    x = ((index & 9'h1FF) << 5) | ((set & 15) << 1) | (bank & 1);
    y = ((area & 10'h3FF) << 4) | (((set >> 4) & 7) << 1) | ((bank >> 1) & 1);
    return make_tile(0, x, y);
  endfunction

  function automatic int fresh_region();
    region = region + 1;
    if (region >= 1000) region = 1;
    return region;
  endfunction

  task automatic send_tile(logic [31:0] tile);
    u_rast.send(tile, 4'b0001);
  endtask

  // Sends a record and waits for its token.
  task automatic lookup_tile(logic [31:0] tile, int limit, string where);
    longint want;
    want = u_dt.taken + 1;
    send_tile(tile);
    wait_tokens(want, limit, where);
  endtask

  function automatic bit fetch_seen(logic [28:0] line, int from);
    for (int i = from; i < u_l2.fetch_log.size(); i++) if (u_l2.fetch_log[i] == line) return 1;
    return 0;
  endfunction

  // Place in the model's request log of the first request of a kind,
  // address and sector, -1 if there is none.
  function automatic int logged_request(int kind, logic [31:0] address, int sector);
    foreach (u_l2.request_log[i]) begin
      logic [63:0] word;
      word = u_l2.request_log[i].word;
      if (int'(word[63:62]) == kind && word[31:0] == address && int'(word[57:56]) == sector) return i;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Model settings
  // --------------------------------------------------------------------------

  task automatic quiet_models();
    u_rast.valid_percent   = 100;
    u_dt.ready_percent     = 100;
    u_dt.ready_hold        = 0;
    u_dt.retire_min        = 2;
    u_dt.retire_max        = 6;
    u_dt.retire_in_order   = 0;
    u_l2.latency_min       = 20;
    u_l2.latency_max       = 20;
    u_l2.fetch_latency_min = 10;
    u_l2.fetch_latency_max = 10;
    u_l2.credit_min        = 1;
    u_l2.credit_max        = 3;
    u_l2.wb_ready_percent  = 100;
    u_l2.wb_ready_hold     = 0;
    u_l2.ack_min           = 10;
    u_l2.ack_max           = 10;
    reference.dirty_percent = 100;
    reference.clear_percent = 0;
  endtask

  task automatic random_models(random_source random);
    u_rast.valid_percent   = random.range(40, 100);
    u_dt.ready_percent     = random.range(30, 100);
    u_dt.retire_min        = 1;
    u_dt.retire_max        = random.range(8, 120);
    u_l2.latency_min       = 1;
    u_l2.latency_max       = random.range(20, 300);
    u_l2.fetch_latency_min = 1;
    u_l2.fetch_latency_max = random.range(10, 250);
    u_l2.credit_min        = 1;
    u_l2.credit_max        = random.range(2, 30);
    u_l2.wb_ready_percent  = random.range(20, 100);
    u_l2.ack_min           = 1;
    u_l2.ack_max           = random.range(5, 150);
    reference.dirty_percent = random.range(20, 80);
    reference.clear_percent = 15;
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  // Origins from a small pool, so that tiles meet on sets, lines and slots.
  function automatic logic [31:0] pool_origin(random_source random, int area);
    int x;
    int y;
    int surface;
    if (random.chance(8)) return make_tile(random.range(0, 15), random.range(0, 16383), random.range(0, 16383));
    x       = random.range(0, 4) + 32 * random.range(0, 3);
    y       = random.range(0, 2) + 16 * random.range(0, 1) + 64 * area;
    surface = random.range(0, 1);
    return make_tile(surface, x, y);
  endfunction

  function automatic logic [3:0] pool_mask(random_source random);
    if (random.chance(4)) return 4'b0000;
    if (random.chance(50)) return 4'b1111;
    return 4'(random.range(1, 15));
  endfunction

  task automatic random_traffic(random_source random, int count, int area);
    for (int i = 0; i < count; i++) begin
      u_rast.send(pool_origin(random, area), pool_mask(random));
      `ZTS_WAIT(u_rast.backlog() <= 8, 20000, "rasterizer backlog")
      if (random.chance(3)) cycles(random.range(1, 40));
    end
  endtask

  // --------------------------------------------------------------------------
  // Prefetch enable as seen from the ports
  // --------------------------------------------------------------------------

  // Pins every way of one set so that a fifth tile stalls the lookups, then
  // queues records on fresh lines: only a running prefetch fetches them.
  task automatic observe_prefetch(bit want, string where);
    logic [31:0] pinned[4];
    logic [31:0] blocked;
    logic [31:0] probe[3];
    longint      target;
    int          area;
    int          from;
    int          seen;
    area   = fresh_region();
    target = u_dt.taken + 4;
    for (int i = 0; i < 4; i++) begin
      pinned[i] = set_tile(3, 77, i, area);
      u_dt.hold(pinned[i]);
      send_tile(pinned[i]);
    end
    wait_tokens(target, 3000, {where, " pinning"});
    blocked = set_tile(3, 77, 9, area);
    send_tile(blocked);
    cycles(30);
    from = u_l2.fetch_log.size();
    for (int i = 0; i < 3; i++) begin
      probe[i] = set_tile(0, 20 + 2 * i, 5, area);
      u_rast.send(probe[i], 4'b0001);
    end
    cycles(160);
    seen = 0;
    for (int i = 0; i < 3; i++) if (fetch_seen(tile_line(probe[i]), from)) seen++;
    if (want && seen == 0) reference.fail($sformatf("%s: prefetch enabled but no line fetched ahead of a stalled lookup", where));
    if (!want && seen != 0) reference.fail($sformatf("%s: prefetch disabled but %0d lines fetched ahead of a stalled lookup", where, seen));
    for (int i = 0; i < 4; i++) u_dt.release_tile(pinned[i]);
    wait_quiet(4000, where);
  endtask

  // --------------------------------------------------------------------------
  // Metadata line eviction
  // --------------------------------------------------------------------------

  // Lines that differ from a line in the surface alone share its place in
  // the direct-mapped metadata cache. Touching five of them, in the bank
  // beside the given tile, replaces the line and pushes it out of the probe
  // filter.
  task automatic evict_metadata_line(logic [31:0] tile, string where);
    for (int k = 1; k <= 5; k++) begin
      logic [31:0] other;
      other = tile ^ 32'h0000_0001;
      other[31:28] = other[31:28] ^ 4'(k);
      send_tile(other);
    end
    wait_settled(3000, {where, " metadata eviction"});
  endtask

  // Makes a set hold the tile and three pinned tiles, so that the next miss
  // in the set evicts the tile.
  task automatic surround(logic [31:0] tile, output logic [31:0] pinned[3]);
    for (int i = 0; i < 3; i++) begin
      pinned[i] = tile + 32'((i + 1) << 5) + 32'((i + 1) << 9);
      u_dt.hold(pinned[i]);
      send_tile(pinned[i]);
    end
    cycles(80);
  endtask

  task automatic release_all(logic [31:0] pinned[3]);
    for (int i = 0; i < 3; i++) u_dt.release_tile(pinned[i]);
  endtask

  // --------------------------------------------------------------------------
  // Every tracker entry
  // --------------------------------------------------------------------------

  // Tiles of this case lie on surface 14, which no other traffic uses.
  function automatic logic [28:0] entry_line(int row, int column);
    return {4'd14, 13'(row), 12'(column)};
  endfunction

  function automatic logic [31:0] entry_tile(int bank, int set, int index, int area);
    logic [31:0] tile;
    tile = set_tile(bank, set, index, area);
    tile[31:28] = 4'd14;
    return tile;
  endfunction

  // Run at the end of a drained run. Format-0 fills held on their metadata
  // take entries 0 to 37 and fills held on their own write-backs the next
  // eight, four of them acknowledged as cleared. Then 56 fills of one sector
  // with their completions held must show exactly TRACKER_ENTRIES distinct
  // entries outstanding at once, so that an entry that a held fill never
  // freed is named.
  task automatic case_every_entry(string where);
    logic [31:0] owned[2];
    logic [31:0] pinned[2];
    logic [31:0] evictors[2];
    logic [31:0] filling[56];
    logic [28:0] lines[5];
    longint      target;
    int          area;
    int          set;
    int          held;
    string       missing;
    quiet_models();
    area = fresh_region();
    set  = 17;

    // The lines of the cleared evictors made present
    for (int w = 0; w < 2; w++) begin
      owned[w]    = entry_tile(0, set, 1 + w, area);
      pinned[w]   = entry_tile(0, set, 3 + w, area);
      evictors[w] = entry_tile(0, set, 5 + w, area ^ 1);
      for (int k = 0; k < 4; k++) begin
        reference.set_format(record_tile(owned[w], k), 1 + k % 3);
        reference.set_format(record_tile(evictors[w], k), 0);
      end
      u_rast.send(evictors[w] + 32'h2, 4'b1111);
    end
    wait_quiet(1000, {where, " every entry: evictor lines"});

    // One set of every bank filled with four tiles held by the depth test,
    // the first four written clear, the next four with data, both dirty
    target = u_dt.taken;
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 4; k++) begin
        u_dt.hold(record_tile(owned[w], k));
        u_dt.hold(record_tile(pinned[w], k));
      end
      reference.clear_percent = (w == 0) ? 100 : 0;
      u_rast.send(owned[w], 4'b1111);
      target++;
      wait_tokens(target, 1000, {where, " every entry: dirty tiles"});
    end
    reference.dirty_percent = 0;
    for (int w = 0; w < 2; w++) u_rast.send(pinned[w], 4'b1111);
    target += 2;
    wait_tokens(target, 1000, {where, " every entry: pinned tiles"});
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 4; k++) u_dt.release_tile(record_tile(owned[w], k));
    `ZTS_WAIT(u_dt.retires.size() == 2, 1000, {where, " every entry: dirty tiles retired"})

    // Format-0 tiles on five lines whose fetches are held
    for (int c = 0; c < 5; c++) begin
      lines[c] = entry_line(8 * area, c);
      u_l2.hold(32'(lines[c]));
      for (int k = 0; k < 8; k++) reference.set_format(line_tile(lines[c], k), 0);
    end
    for (int r = 0; r < 10; r++) u_rast.send(line_tile(lines[r / 2], 2 * (r % 2)), (r == 9) ? 4'b0011 : 4'b1111);
    `ZTS_WAIT(u_rast.backlog() == 0 && reference.writebacks_outstanding() == 0, 2000, {where, " every entry: held fills"})
    cycles(40);

    // The cleared evictors take no entry and can only evict the dirty
    // tiles, whose acknowledgements are held. Their refills, in the ways of
    // the tiles that are then retired, are held on their own write-backs.
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 4; k++) u_l2.hold_ack(record_tile(owned[w], k));
    for (int w = 0; w < 2; w++) u_rast.send(evictors[w], 4'b1111);
    `ZTS_WAIT(u_rast.backlog() == 0, 2000, {where, " every entry: eviction"})
    cycles(100);
    held = 0;
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 4; k++) held += u_l2.held_acks(record_tile(owned[w], k));
    if (held != 8)
      reference.fail($sformatf("%s: %0d of 8 write-backs held; the every-entry case is not reached", where, held));
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 4; k++) u_dt.release_tile(record_tile(pinned[w], k));
    cycles(40);
    for (int w = 0; w < 2; w++) u_rast.send(owned[w], 4'b1111);
    cycles(100);
    for (int c = 0; c < 5; c++) u_l2.release_address(32'(lines[c]), reference.cycle + c);
    for (int i = 0; i < 8; i++) u_l2.release_ack(record_tile(owned[i / 4], i % 4), reference.cycle + 8 + 3 * i);
    wait_quiet(3000, {where, " every entry: held fills"});

    // Fifty-six fills of one sector, completions held
    for (int c = 0; c < 7; c++)
      for (int k = 0; k < 8; k++) begin
        filling[8 * c + k] = line_tile(entry_line(8 * area + 1, c), k);
        reference.set_format(filling[8 * c + k], 1);
        u_l2.hold(filling[8 * c + k]);
      end
    for (int r = 0; r < 14; r++) u_rast.send(line_tile(entry_line(8 * area + 1, r / 2), 2 * (r % 2)), 4'b1111);
    for (int i = 0; i < 3000 && reference.entries_busy < TRACKER_ENTRIES; i++) @(posedge clk);
    cycles(20);
    missing = "";
    for (int e = 0; e < TRACKER_ENTRIES; e++)
      if (reference.entry_outstanding[e] == 0) missing = {missing, $sformatf(" %0d", e)};
    if (missing != "")
      reference.fail($sformatf("%s: %0d tracker entries outstanding at once with fills waiting; entries never outstanding:%s",
                               where, reference.entries_busy, missing));
    for (int i = 0; i < 56; i++) u_l2.release_address(filling[i], reference.cycle + i);
    wait_quiet(3000, {where, " every entry"});
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint      start_tokens;
    longint      start_cycle;
    longint      window_tokens;
    longint      window_cycles;
    longint      start_sectors;
    int          latency_max;
    int          miss_records;
    real         hit_rate;
    real         miss_rate;
    int          tracker_max;

    reference.profile = PROFILE_WORKLOAD;
    quiet_models();
    power_on();

    // Warm-up: 2048 cleared tiles fill every way of every set
    u_l2.latency_min       = 4;
    u_l2.latency_max       = 4;
    u_l2.fetch_latency_min = 4;
    u_l2.fetch_latency_max = 4;
    u_dt.retire_min        = 30;
    u_dt.retire_max        = 30;
    for (int b = 0; b < 16; b++)
      for (int a = 0; a < 32; a++)
        u_rast.send(make_tile(0, 2 * a, 2 * b), 4'b1111);
    wait_quiet(20000, "warm-up");

    // Hit latency on an idle block
    latency_max = 0;
    for (int i = 0; i < 4; i++) begin
      u_rast.send(make_tile(0, 2 * (3 * i), 2 * i), 4'b1111);
      wait_quiet(500, "latency");
      if (reference.last_latency > latency_max) latency_max = int'(reference.last_latency);
    end

    // Hit phase: resident tiles, back to back
    for (int i = 0; i < 2400; i++) begin
      u_rast.send(make_tile(0, 2 * (i % 32), 2 * ((i / 32) % 16)), 4'b1111);
      `ZTS_WAIT(u_rast.backlog() <= 64, 20000, "rasterizer backlog")
      if (i == 400) begin
        start_tokens = u_dt.taken;
        start_cycle  = reference.cycle;
      end
      if (i == 2200) begin
        window_tokens = u_dt.taken - start_tokens;
        window_cycles = reference.cycle - start_cycle;
      end
    end
    wait_quiet(5000, "hit phase");
    hit_rate = 4.0 * real'(window_tokens) / real'(window_cycles);

    // Miss phase: fresh tiles, cold metadata, 200-cycle round trip, dirty victims
    u_l2.latency_min       = 200;
    u_l2.latency_max       = 200;
    u_l2.fetch_latency_min = 200;
    u_l2.fetch_latency_max = 200;
    u_l2.credit_min        = 4;
    u_l2.credit_max        = 4;
    u_l2.ack_min           = 45;
    u_l2.ack_max           = 45;
    miss_records = 0;
    fork
      begin
        // Raster order over 32 line columns, two records to each line
        for (int b = 0; b < 64 && miss_records < MISS_RECORDS; b++)
          for (int m = 0; m < 32 && miss_records < MISS_RECORDS; m++) begin
            u_rast.send(make_tile(1, 4 * m, 2 * b + 32), 4'b1111);
            u_rast.send(make_tile(1, 4 * m + 2, 2 * b + 32), 4'b1111);
            miss_records += 2;
            `ZTS_WAIT(u_rast.backlog() <= 16, 20000, "rasterizer backlog")
          end
      end
      begin
        cycles(MISS_WARM_UP);
        start_sectors = u_l2.sector_completions;
        reference.entries_busy_max = 0;
        reference.reuse_gap_sum    = 0;
        reference.reuse_gap_count  = 0;
        reference.fetch_gap_sum    = 0;
        reference.fetch_gap_count  = 0;
        cycles(MISS_WINDOW);
        miss_rate = real'(u_l2.sector_completions - start_sectors) / real'(MISS_WINDOW);
        tracker_max = reference.entries_busy_max;
        if (reference.reuse_gap_count > 0)
          $display("NOTE miss window: tracker entries wait %0.1f cycles from last completion to next request (%0d reuses)",
                   real'(reference.reuse_gap_sum) / real'(reference.reuse_gap_count), reference.reuse_gap_count);
        if (reference.fetch_gap_count > 0)
          $display("NOTE miss window: fetch entries wait %0.1f cycles from completion to next request (%0d reuses)",
                   real'(reference.fetch_gap_sum) / real'(reference.fetch_gap_count), reference.fetch_gap_count);
      end
    join
    $display("FIGURE hit_lookups_per_cycle %0.3f", hit_rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("FIGURE miss_sectors_per_cycle %0.4f", miss_rate);
    $display("FIGURE tracker_entries %0d", tracker_max);
    wait_quiet(40000, "miss phase");
    case_every_entry("workload");
    check_counters("workload");
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    random_source random;
    random = new(seed * 7919 + 3);
    reference.random = new(seed * 31 + 5);
    u_rast.random    = new(seed * 101 + 7);
    u_dt.random      = new(seed * 211 + 11);
    u_l2.random      = new(seed * 307 + 13);
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      random_models(random);
      $display("NOTE phase %0d: valid %0d%% ready %0d%% retire up to %0d, latency up to %0d, wb ready %0d%%, ack up to %0d",
               phase, u_rast.valid_percent, u_dt.ready_percent, u_dt.retire_max, u_l2.latency_max,
               u_l2.wb_ready_percent, u_l2.ack_max);
      random_traffic(random, 500, phase);
    end
    wait_quiet(30000, "random");
    case_every_entry("random");
    check_counters("random");
  endtask

  // --------------------------------------------------------------------------
  // Tokens under a random ready
  // --------------------------------------------------------------------------

  task automatic test_tokens();
    random_source random;
    random = new(seed + 17);
    quiet_models();
    power_on();

    // Resident tiles
    for (int i = 0; i < 128; i++) u_rast.send(make_tile(0, 2 * (i % 16), 2 * (i / 16)), 4'b1111);
    wait_quiet(8000, "tokens warm-up");

    // Hits with ready toggled at random: no bubble while ready is high
    for (int pass = 0; pass < 2; pass++) begin
      u_dt.ready_percent = (pass == 0) ? 50 : 85;
      u_dt.retire_min    = 2;
      u_dt.retire_max    = 20;
      for (int i = 0; i < 1200; i++) begin
        u_rast.send(make_tile(0, 2 * (i % 16), 2 * ((i / 16) % 8)), 4'(random.range(0, 15)));
        `ZTS_WAIT(u_rast.backlog() <= 32, 20000, "rasterizer backlog")
        if (i == 300) begin
          u_dt.bubbles       = 0;
          u_dt.count_bubbles = 1;
        end
        if (i == 1100) u_dt.count_bubbles = 0;
      end
      wait_quiet(6000, "tokens");
      if (u_dt.bubbles != 0)
        reference.fail($sformatf("pass %0d: %0d cycles with dt_token_ready high and no token, traffic waiting", pass, u_dt.bubbles));
    end

    // Mixed traffic with ready toggled every cycle
    u_dt.ready_percent = 50;
    u_l2.latency_min   = 1;
    u_l2.latency_max   = 80;
    reference.dirty_percent = 50;
    reference.clear_percent = 10;
    random_traffic(random, 600, 3);
    wait_quiet(20000, "tokens mixed");
    case_token_table(random);
    case_every_entry("tokens");
    check_counters("tokens");
  endtask

  // Every token index outstanding at once and retired in random order, over
  // every set of every bank, with misses that evict unpinned lines; then
  // every line is evicted, so that each dirty bit is seen at its write-back.
  task automatic case_token_table(random_source random);
    quiet_models();
    u_dt.retire_shuffled    = 1;
    u_dt.retire_min         = 250;
    u_dt.retire_max         = 400;
    u_l2.latency_min        = 1;
    u_l2.latency_max        = 40;
    reference.dirty_percent = 50;
    reference.clear_percent = 10;
    reference.tokens_outstanding_max = 0;
    for (int t = 0; t < TOKEN_ENTRIES; t++) reference.token_index_used[t] = 0;
    for (int i = 0; i < 640; i++) begin
      int set;
      set = random.range(0, 127);
      u_rast.send(make_tile(random.chance(60) ? 0 : random.range(1, 5), 2 * (set % 16), 2 * (set / 16)),
                  4'(random.range(1, 15)));
      `ZTS_WAIT(u_rast.backlog() <= 16, 20000, "rasterizer backlog")
    end
    wait_quiet(20000, "token table full");
    if (reference.tokens_outstanding_max < TOKEN_ENTRIES)
      reference.fail($sformatf("token table: at most %0d tokens outstanding; the case is not reached",
                               reference.tokens_outstanding_max));
    for (int t = 0; t < TOKEN_ENTRIES; t++)
      if (!reference.token_index_used[t]) reference.fail($sformatf("token table: index %0d never given", t));

    u_dt.retire_shuffled = 0;
    u_dt.retire_min      = 2;
    u_dt.retire_max      = 30;
    for (int surface = 8; surface < 12; surface++)
      for (int set = 0; set < 128; set++)
        u_rast.send(make_tile(surface, 2 * (set % 16), 2 * (set / 16)), 4'b1111);
    wait_quiet(30000, "token table eviction");
  endtask

  // --------------------------------------------------------------------------
  // Directed hazards
  // --------------------------------------------------------------------------

  // DR-01: the last completion of a fill at each edge around a lookup of
  // the same tile, with no stall, a one-cycle stall and a long stall.
  task automatic case_completion_edges();
    for (int stall = 0; stall < 3; stall++) begin
      int offsets;
      offsets = (stall == 2) ? 22 : 13;
      for (int step = 0; step < offsets; step++) begin
        logic [31:0] tile;
        logic [31:0] other;
        int          area;
        int          format;
        int          edge_offset;
        int          sectors;
        longint      baseline;
        longint      accept;
        area        = fresh_region();
        format      = 1 + (step % 3);
        sectors     = format_sectors(format);
        edge_offset = (step < 13) ? step : 13 + 4 * (step - 12);
        tile        = set_tile(step % 4, (step * 9 + stall * 37) % 128, 1, area);
        reference.set_format(tile, format);
        baseline = reference.allocations;
        u_l2.hold(tile);
        send_tile(tile);
        `ZTS_WAIT(u_l2.held_count(tile) >= sectors, 2000, "DR-01 sector requests")
        if (stall == 1) begin
          other = set_tile(step % 4, (step * 9 + stall * 37 + 1) % 128, 2, area);
          send_tile(other);
        end
        if (stall == 2) begin
          for (int i = 0; i < 40; i++) u_rast.send(make_tile(0, 0, 0), 4'b0000);
        end
        send_tile(tile);
        `ZTS_WAIT(u_rast.backlog() == 0, 2000, "DR-01 second record taken")
        accept = reference.cycle;
        // The last sector lands edge_offset cycles after the second lookup
        // was taken.
        while (reference.cycle < accept + edge_offset - sectors) @(posedge clk);
        u_l2.release_address(tile, reference.cycle);
        wait_quiet(600, $sformatf("DR-01 stall %0d offset %0d", stall, edge_offset));
        if (reference.allocations - baseline != 1 + (stall == 1))
          reference.fail($sformatf("DR-01 stall %0d offset %0d: %0d allocations for one tile looked up twice",
                                   stall, edge_offset, reference.allocations - baseline - (stall == 1)));
      end
    end
  endtask

  // DR-02: same set and same tile in records N, N+1 and N+2, with gaps and
  // stalls of one and many cycles.
  task automatic case_same_set();
    int gaps[7] = '{0, 1, 2, 3, 5, 8, 20};
    int set;
    set = 0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int g = 0; g < 7; g++) begin
        for (int stall = 0; stall < 2; stall++) begin
          logic [31:0] tiles[3];
          logic [31:0] order[3];
          int          area;
          int          bank;
          longint      baseline;
          int          distinct;
          area = fresh_region();
          bank = (set / 128) % 4;
          for (int i = 0; i < 3; i++) begin
            tiles[i] = set_tile(bank, set % 128, i + 1, area);
            reference.set_format(tiles[i], (i + g + pattern) % 4);
          end
          set++;
          case (pattern)
            0:       begin order = '{tiles[0], tiles[1], tiles[0]}; distinct = 2; end
            1:       begin order = '{tiles[0], tiles[0], tiles[0]}; distinct = 1; end
            2:       begin order = '{tiles[0], tiles[1], tiles[2]}; distinct = 3; end
            default: begin order = '{tiles[0], tiles[1], tiles[1]}; distinct = 2; end
          endcase
          baseline = reference.allocations;
          if (stall == 1) u_dt.ready_hold = 1;
          for (int i = 0; i < 3; i++) begin
            send_tile(order[i]);
            if (gaps[g] > 0) begin
              `ZTS_WAIT(u_rast.backlog() == 0, 2000, "DR-02 record taken")
              cycles(gaps[g]);
            end
          end
          if (stall == 1) begin
            cycles(40);
            u_dt.ready_hold = 0;
          end
          wait_quiet(1000, $sformatf("DR-02 pattern %0d gap %0d", pattern, gaps[g]));
          if (reference.allocations - baseline != distinct)
            reference.fail($sformatf("DR-02 pattern %0d gap %0d stall %0d: %0d allocations for %0d tiles",
                                     pattern, gaps[g], stall, reference.allocations - baseline, distinct));
          // Hits afterwards must name the same ways.
          for (int i = 0; i < 3; i++) send_tile(order[i]);
          wait_quiet(1000, "DR-02 hits");
          if (reference.allocations - baseline != distinct)
            reference.fail($sformatf("DR-02 pattern %0d gap %0d: resident tiles allocated again", pattern, gaps[g]));
        end
      end
    end
  endtask

  // DR-03: the eviction of tile B in each phase of a fetch of its metadata
  // line, a fetch while B is being written back, and B's refill with its line
  // absent.
  task automatic case_fetch_phases();
    for (int phase = 0; phase < 8; phase++) begin
      logic [31:0] tile;
      logic [31:0] mate;
      logic [31:0] victor;
      logic [31:0] pinned[3];
      logic [28:0] line;
      int          area;
      int          from;
      string       where;
      where = $sformatf("DR-03 phase %0d", phase);
      core_reset(core_reset_cycles);
      quiet_models();
      area   = fresh_region();
      tile   = set_tile(1, 40 + phase, 1, area);
      mate   = tile ^ 32'h0000_0002;
      victor = set_tile(1, 40 + phase, 7, area);
      line   = tile_line(tile);
      reference.set_format(tile, 1);
      reference.set_format(mate, 2);
      reference.set_format(victor, 1);
      u_l2.forced_format[tile] = 3;

      // B resident and dirty, its line then replaced
      lookup_tile(tile, 400, where);
      surround(tile, pinned);
      evict_metadata_line(tile, where);

      from = u_l2.fetch_log.size();
      u_l2.wb_ready_hold = 1;
      case (phase)
        0, 1, 5: begin
          // Write-back ahead of the fetch
          if (phase == 1) u_l2.hold_ack(tile);
          send_tile(victor);
          `ZTS_WAIT(l2_wb_valid, 2000, "DR-03 write-back")
          if (phase != 5) u_l2.wb_ready_hold = 0;
          if (phase == 0) `ZTS_WAIT(!reference.writeback_pending(tile), 2000, "DR-03 acknowledgement")
          send_tile(mate);
          cycles(60);
          if (phase != 0 && fetch_seen(line, from))
            reference.fail($sformatf("%s: line fetched while its tile's write-back is outstanding", where));
          u_l2.wb_ready_hold = 0;
          cycles(5);
          u_l2.release_ack(tile, reference.cycle);
        end
        6: begin
          // Write-back acknowledged while the line is absent, no fetch at all
          u_l2.wb_ready_hold = 0;
          send_tile(victor);
          `ZTS_WAIT(l2_wb_valid, 2000, "DR-03 write-back")
          cycles(2);
          `ZTS_WAIT(!reference.writeback_pending(tile), 2000, "DR-03 acknowledgement")
        end
        7: begin
          // Line absent, B missed again before its acknowledgement
          u_l2.wb_ready_hold = 0;
          u_l2.hold_ack(tile);
          send_tile(victor);
          `ZTS_WAIT(u_l2.held_acks(tile) != 0, 2000, "DR-03 write-back taken")
          send_tile(tile);
          cycles(60);
          u_l2.release_ack(tile, reference.cycle);
        end
        default: begin
          // Fetch first, then the eviction while it is in flight
          u_l2.hold(32'(line));
          send_tile(mate);
          cycles(40);
          if (!fetch_seen(line, from)) begin
            reference.fail($sformatf("%s: metadata line %h not fetched again; the case is not reached", where, line));
          end
          u_l2.hold_ack(tile);
          send_tile(victor);
          `ZTS_WAIT(l2_wb_valid, 2000, "DR-03 write-back")
          u_l2.wb_ready_hold = 0;
          `ZTS_WAIT(u_l2.held_acks(tile) != 0 || !reference.writeback_pending(tile), 2000, "DR-03 write-back taken")
          cycles(3);
          if (phase == 2) begin
            u_l2.release_ack(tile, reference.cycle);
            cycles(10);
            u_l2.release_address(32'(line), reference.cycle);
          end else if (phase == 3) begin
            u_l2.release_ack(tile, reference.cycle + 2);
            u_l2.release_address(32'(line), reference.cycle + 2);
          end else begin
            u_l2.release_address(32'(line), reference.cycle);
            cycles(10);
            u_l2.release_ack(tile, reference.cycle);
          end
        end
      endcase
      wait_settled(2000, where);
      release_all(pinned);
      wait_quiet(2000, where);

      // B again: its fill must use the acknowledged format
      lookup_tile(tile, 1000, {where, " refill"});
      wait_quiet(2000, where);
      u_l2.forced_format.delete(tile);
    end
  endtask

  // DR-07: cleared tiles in the first record after reset, from a metadata
  // miss and from a metadata hit, and many of them without leaking entries.
  task automatic case_cleared();
    for (int variant = 0; variant < 3; variant++) begin
      logic [31:0] origin;
      int          area;
      longint      baseline;
      core_reset(core_reset_cycles);
      quiet_models();
      area   = fresh_region();
      origin = make_tile(2, 8 * variant, 2 * area);
      u_l2.fetch_latency_min = (variant == 1) ? 1 : 60;
      u_l2.fetch_latency_max = (variant == 1) ? 1 : 60;
      for (int i = 0; i < 4; i++) begin
        reference.set_format(record_tile(origin, i), (variant == 2 && i >= 2) ? 1 : 0);
        reference.set_format(record_tile(origin ^ 32'h2, i), 0);
      end
      baseline = reference.sectors;
      u_rast.send(origin, 4'b1111);
      wait_quiet(1000, $sformatf("DR-07 variant %0d", variant));
      if (reference.sectors - baseline != ((variant == 2) ? 2 : 0))
        reference.fail($sformatf("DR-07 variant %0d: %0d sectors requested", variant, reference.sectors - baseline));
      // A second record on the same line finds its format cached.
      origin = origin ^ 32'h0000_0002;
      u_rast.send(origin, 4'b1111);
      wait_quiet(1000, "DR-07 metadata hit");
    end
    // One cleared tile beside three filled ones, in every position and for
    // every bank parity of the origin: first back to back, then each as the
    // first record after a reset
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 16; i++) begin
        logic [31:0] origin;
        int          area;
        if (pass == 1) core_reset(core_reset_cycles);
        quiet_models();
        area   = fresh_region();
        origin = make_tile(6, 8 * i + (i & 1), 4 * area + ((i >> 1) & 1));
        for (int k = 0; k < 4; k++) begin
          reference.set_format(record_tile(origin, k), (k == (i >> 2)) ? 0 : 1 + (k % 3));
          reference.set_format(record_tile(origin, k) ^ 32'h2, 1);
        end
        u_rast.send(origin, 4'b1111);
        if (pass == 1) wait_quiet(1000, $sformatf("DR-07 cleared tile %0d, origin parity %0d", i >> 2, i & 3));
      end
      wait_quiet(3000, "DR-07 mixed records");
    end

    for (int i = 0; i < 200; i++) begin
      logic [31:0] origin;
      origin = make_tile(3, 2 * (i % 64), 2 * (i / 64) + 100);
      for (int k = 0; k < 4; k++) reference.set_format(record_tile(origin, k), 0);
      u_rast.send(origin, 4'b1111);
    end
    for (int i = 0; i < 100; i++) u_rast.send(make_tile(4, 2 * i, 2), 4'b1111);
    wait_quiet(8000, "DR-07 cleared stream");
  endtask

  // Second review, case 1: cleared and re-fetched tiles against the
  // write-back holds.
  task automatic case_writeback_holds();
    for (int variant = 0; variant < 3; variant++) begin
      logic [31:0] tile;
      logic [31:0] victim;
      logic [31:0] victor;
      logic [31:0] pinned[3];
      int          area;
      string       where;
      where = $sformatf("review case 1 variant %0d", variant);
      core_reset(core_reset_cycles);
      quiet_models();
      area = fresh_region();
      if (variant == 0) begin
        // Cleared tile T evicts dirty V whose write-back is held.
        victim = set_tile(2, 90, 1, area);
        tile   = set_tile(2, 90, 2, area);
        reference.set_format(victim, 2);
        reference.set_format(tile, 0);
        reference.set_format(tile ^ 32'h1, 1);
        lookup_tile(victim, 400, where);
        surround(victim, pinned);
        lookup_tile(tile ^ 32'h1, 400, where);
        wait_settled(1000, where);
        u_l2.wb_ready_hold = 1;
        send_tile(tile);
        cycles(120);
        u_l2.wb_ready_hold = 0;
      end else begin
        // T evicted dirty and missed again ahead of its acknowledgement
        tile   = set_tile(2, 91 + variant, 1, area);
        victor = set_tile(2, 91 + variant, 6, area);
        reference.set_format(tile, (variant == 1) ? 0 : 1);
        reference.set_format(victor, 1);
        u_l2.forced_format[tile] = (variant == 1) ? 2 : 3;
        lookup_tile(tile, 400, where);
        surround(tile, pinned);
        wait_settled(1000, where);
        u_l2.hold_ack(tile);
        send_tile(victor);
        `ZTS_WAIT(u_l2.held_acks(tile) != 0, 2000, "review case 1 write-back taken")
        send_tile(tile);
        cycles(120);
        u_l2.release_ack(tile, reference.cycle);
      end
      wait_settled(2000, where);
      release_all(pinned);
      wait_quiet(2000, where);
      u_l2.forced_format.delete(tile);
    end
  endtask

  // An acknowledgement that reports a tile as cleared, met by the tile's
  // second miss while that miss waits in the allocation queue. Tile T is
  // written with the clear value, evicted dirty and missed again while the
  // acknowledgement of its write-back is held, so that its format comes
  // from the acknowledgement (format 0). In variant 0 the miss is the head
  // of the queue and waits for the write-back of its own dirty victim; in
  // variant 1 it is the second entry, behind a miss on tile X of the same
  // record that waits for the write-back of its dirty victim. The
  // acknowledgement is released while that victim's write-back is offered
  // and not taken. T must then end as a cleared tile: no sector of T is
  // requested, and its token carries the clear bit.
  task automatic case_cleared_acknowledgement();
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] origin;
      logic [31:0] tile;
      logic [31:0] other;
      logic [31:0] victor;
      logic [31:0] blocker;
      logic [31:0] pinned[3];
      logic [31:0] pinned_other[3];
      longint      taken;
      longint      want;
      int          area;
      string       where;
      where = $sformatf("cleared acknowledgement variant %0d", variant);
      core_reset(core_reset_cycles);
      quiet_models();
      area    = fresh_region();
      origin  = set_tile(0, 100 + variant, 1, area);
      other   = record_tile(origin, 0);
      tile    = record_tile(origin, 1);
      victor  = set_tile(1, 100 + variant, 6, area);
      blocker = set_tile(0, 100 + variant, 6, area);
      reference.set_format(tile, 0);
      reference.set_format(other, 1);
      reference.set_format(victor, 1);
      reference.set_format(blocker, 1);

      // T resident, written with the clear value
      reference.clear_percent = 100;
      lookup_tile(tile, 400, where);
      reference.clear_percent = 0;
      surround(tile, pinned);
      wait_settled(1000, where);

      // V evicts T; T's write-back is taken and its acknowledgement held.
      // V is left dirty in variant 0 and clean in variant 1.
      reference.dirty_percent = (variant == 0) ? 100 : 0;
      u_l2.hold_ack(tile);
      send_tile(victor);
      `ZTS_WAIT(u_l2.held_acks(tile) != 0, 2000, {where, " write-back of T taken"})
      cycles(60);
      reference.dirty_percent = 100;
      if (variant == 1) begin
        // X's set holds a dirty unpinned line and three pinned ones.
        lookup_tile(blocker, 400, where);
        surround(blocker, pinned_other);
      end

      // T missed again with the write-back port held
      u_l2.wb_ready_hold = 1;
      cycles(2);
      taken = u_l2.writebacks_taken;
      want  = u_dt.taken + 1;
      if (variant == 0) send_tile(tile);
      else u_rast.send(origin, 4'b0011);
      `ZTS_WAIT(l2_wb_valid, 2000, {where, " write-back of the victim"})
      cycles(20);
      u_l2.release_ack(tile, reference.cycle);
      `ZTS_WAIT(!reference.writeback_pending(tile), 200, {where, " acknowledgement of T"})
      cycles(10);
      if (!l2_wb_valid || u_l2.writebacks_taken != taken || u_dt.taken >= want)
        reference.fail($sformatf("%s: the acknowledgement did not arrive while the victim's write-back waited; the case is not reached",
                                 where));
      u_l2.wb_ready_hold = 0;
      wait_tokens(want, 2000, where);
      wait_settled(2000, where);
      if (u_l2.first_request_cycle.exists(tile))
        reference.fail($sformatf("%s: sector of tile %h requested after its acknowledgement reported it cleared", where, tile));
      release_all(pinned);
      if (variant == 1) release_all(pinned_other);
      wait_quiet(2000, where);
    end
  endtask

  // Second review, case 4: a miss whose line nobody is fetching.
  task automatic case_unstarted_fetch();
    logic [31:0] tiles[9];
    logic [31:0] pinned[4];
    logic [31:0] late;
    logic [31:0] other;
    logic [31:0] first;
    longint      target;
    int          area;
    int          from;
    core_reset(core_reset_cycles);
    quiet_models();
    area = fresh_region();

    // Fetch table full, so the probe of the ninth line is dropped
    for (int i = 0; i < 9; i++) begin
      tiles[i] = set_tile(0, 4 * i, 3, area);
      if (i < 8) u_l2.hold(32'(tile_line(tiles[i])));
      send_tile(tiles[i]);
    end
    cycles(120);
    for (int i = 0; i < 8; i++) u_l2.release_address(32'(tile_line(tiles[i])), reference.cycle + i);
    wait_quiet(2000, "review case 4 full table");

    // Probe filtered after its line was replaced
    area = fresh_region();
    late = set_tile(1, 60, 2, area);
    from = u_l2.fetch_log.size();
    send_tile(late);
    wait_quiet(1000, "review case 4 filter");
    for (int k = 1; k <= 3; k++) begin
      logic [31:0] other;
      other = late ^ 32'h0000_0002;
      other[31:28] = other[31:28] ^ 4'(k);
      send_tile(other);
    end
    // The line is now replaced but still among the last four probed.
    wait_quiet(1000, "review case 4 filter");
    if (fetch_seen(tile_line(late), from + 1))
      reference.fail("review case 4: line fetched twice before the case");
    send_tile(late ^ 32'h0000_0001);
    send_tile(late ^ 32'h0000_4000);
    wait_quiet(2000, "review case 4 filter");

    // Line probed, installed and replaced while its lookup is stalled
    area = fresh_region();
    target = u_dt.taken + 4;
    for (int i = 0; i < 4; i++) begin
      pinned[i] = set_tile(3, 50, i, area);
      u_dt.hold(pinned[i]);
      send_tile(pinned[i]);
    end
    wait_tokens(target, 2000, "review case 4 pinning");
    send_tile(set_tile(3, 50, 9, area));
    cycles(30);
    late  = set_tile(0, 20, 4, area);
    other = late ^ 32'h1000_0001;
    send_tile(late);
    send_tile(other);
    cycles(150);
    if (!fetch_seen(tile_line(late), 0) || !fetch_seen(tile_line(other), 0))
      reference.fail("review case 4: lines not probed behind the stall; the case is not reached");
    for (int i = 0; i < 4; i++) u_dt.release_tile(pinned[i]);
    wait_quiet(3000, "review case 4 line replaced before its lookup");

    // Line probed, installed and replaced while its record waits in the queue
    // behind a full release window
    area  = fresh_region();
    first = set_tile(2, 30, 6, area);
    reference.set_format(first, 2);
    u_l2.hold(first);
    send_tile(first);
    for (int i = 0; i < 40; i++) u_rast.send(make_tile(0, 0, 0), 4'b0000);
    late  = set_tile(0, 22, 4, area);
    other = late ^ 32'h1000_0001;
    u_rast.send(late, 4'b0101);
    send_tile(other);
    cycles(150);
    u_l2.release_address(first, reference.cycle);
    wait_quiet(3000, "review case 4 line replaced in the queue");

    // One record missing on two lines that were fetched, then replaced while
    // still in the probe filter, so that both misses must start their fetch
    core_reset(core_reset_cycles);
    quiet_models();
    area = fresh_region();
    late = make_tile(0, 4 * (area % 1000) + 3, 2 * area);
    send_tile(late - 32'h2);
    send_tile(late + 32'h2);
    wait_quiet(1000, "review case 4 two lines");
    send_tile((late - 32'h2) ^ 32'h1000_0000);
    send_tile((late + 32'h2) ^ 32'h1000_0000);
    wait_quiet(1000, "review case 4 two lines");
    u_rast.send(late, 4'b0011);
    wait_quiet(1000, "review case 4 two replaced lines in one record");

    // Records on four cold lines each, back to back, so that the probe
    // register drops lines; then the same with the prefetch disabled
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        write_register(ADDRESS_CONTROL, 0);
        cycles(40);
      end
      for (int i = 0; i < 8; i++) begin
        area = fresh_region();
        u_rast.send(make_tile(i % 3, 4 * i + 3, 2 * area + 1), 4'b1111);
        u_rast.send(make_tile(i % 3, 4 * i + 1, 2 * area), 4'(15 - i));
      end
      wait_quiet(3000, pass == 0 ? "review case 4 with probes dropped" : "review case 4 with prefetch disabled");
    end
    write_register(ADDRESS_CONTROL, 1);
  endtask

  // Holds on the upper tracker entries. Thirty-two fills wait for their
  // sectors, so that sixteen fills take entries 32 to 47: refills of tiles
  // whose write-backs are not yet acknowledged, some written clear (passes 0
  // and 1, the lines replaced in the metadata cache in pass 1), misses on
  // lines whose fetches are pending (pass 2), or, in pass 3, refills whose
  // write-backs are acknowledged but wait behind an older one that is not.
  task automatic case_held_entries();
    for (int pass = 0; pass < 4; pass++) begin
      logic [31:0] tiles[16];
      logic [31:0] filling[32];
      int          order[16];
      int          area;
      int          set;
      int          held;
      string       where;
      where = $sformatf("held entries pass %0d", pass);
      core_reset(core_reset_cycles);
      quiet_models();
      area = fresh_region();
      void'(fresh_region());
      set  = 100 + pass;
      for (int w = 0; w < 4; w++)
        for (int b = 0; b < 4; b++) begin
          tiles[4 * w + b] = set_tile(b, set, w + 1, area);
          reference.set_format(tiles[4 * w + b], (pass == 2) ? (w + b) % 4 : 1 + (w + b) % 3);
        end
      held = (pass == 3) ? 1 : 16;

      if (pass != 2) begin
        // Four dirty ways of one set in every bank
        reference.dirty_percent = 100;
        reference.clear_percent = 25;
        for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
        wait_quiet(2000, {where, " dirty tiles"});
        reference.clear_percent = 0;

        // Clean tiles evict them, with the acknowledgements held (in pass
        // 3 that of the first write-back alone)
        reference.dirty_percent = 0;
        u_l2.hold_next_ack = (pass == 3);
        for (int i = 0; i < 16; i++) begin
          if (pass != 3) u_l2.hold_ack(tiles[i]);
          u_l2.forced_format[tiles[i]] = 1 + (1 + (i / 4 + i % 4) % 3) % 3;
        end
        for (int w = 0; w < 4; w++) u_rast.send(set_tile(0, set, w + 5, area), 4'b1111);
        `ZTS_WAIT(u_rast.backlog() == 0 && reference.expected.size() == 0 && u_dt.retires.size() == 0 &&
                  reference.entries_busy == 0 && reference.writebacks_outstanding() == held, 3000, {where, " eviction"})
        for (int i = 0; i < 16; i++) held -= u_l2.held_acks(tiles[i]);
        if (held != 0) reference.fail($sformatf("%s: %0d write-backs not held; the case is not reached", where, held));
        // Lines of the tiles replaced in the metadata cache, as in
        // evict_metadata_line, while the write-backs stay outstanding
        if (pass == 1) begin
          for (int w = 0; w < 4; w++)
            for (int k = 1; k <= 5; k++) begin
              logic [31:0] other;
              other = tiles[4 * w] ^ 32'h0000_0001;
              other[31:28] = other[31:28] ^ 4'(k);
              send_tile(other);
            end
          `ZTS_WAIT(u_rast.backlog() == 0 && reference.expected.size() == 0 && u_dt.retires.size() == 0 &&
                    reference.entries_busy == 0 && reference.fetches_outstanding() == 0, 3000,
                    {where, " metadata eviction"})
        end
      end else begin
        for (int w = 0; w < 4; w++) u_l2.hold(32'(tile_line(tiles[4 * w])));
      end

      // Entries 0 to 31 wait for their sectors
      for (int r = 0; r < 8; r++) begin
        for (int b = 0; b < 4; b++) begin
          filling[4 * r + b] = set_tile(b, set + 3 + r, 1, area + 1);
          reference.set_format(filling[4 * r + b], 1);
          u_l2.hold(filling[4 * r + b]);
        end
        u_rast.send(filling[4 * r], 4'b1111);
      end
      `ZTS_WAIT(reference.entries_busy == 32, 2000, {where, " thirty-two fills"})

      // Sixteen held fills, in pass 3 with their sectors outstanding until
      // the older write-back is acknowledged
      if (pass == 3) for (int i = 0; i < 16; i++) u_l2.hold(tiles[i]);
      for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
      cycles(120);
      for (int i = 0; i < 16; i++) order[i] = (7 * i + 3 * pass) % 16;
      if (pass == 1) begin
        for (int i = 0; i < 32; i++) u_l2.release_address(filling[i], reference.cycle + i);
        cycles(60);
      end
      for (int i = 0; i < 16; i++) begin
        if (pass != 2) u_l2.release_ack(tiles[order[i]], reference.cycle);
        else if (order[i] < 4) u_l2.release_address(32'(tile_line(tiles[4 * order[i]])), reference.cycle);
        cycles(1 + (i * 5) % 7);
      end
      cycles(60);
      for (int i = 0; i < 32; i++) u_l2.release_address(filling[i], reference.cycle + i);
      if (pass == 3) for (int i = 0; i < 16; i++) u_l2.release_address(tiles[i], reference.cycle + i);
      wait_quiet(3000, where);

      // Every refilled tile holds its data. It is written again and
      // evicted while the entries that filled it are free, then read back.
      reference.dirty_percent = 100;
      for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
      wait_quiet(1000, {where, " hits"});
      reference.dirty_percent = 0;
      for (int w = 0; w < 4; w++) u_rast.send(set_tile(0, set, w + 9, area), 4'b1111);
      wait_quiet(2000, {where, " second eviction"});
      for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
      wait_quiet(2000, {where, " second refill"});
      for (int i = 0; i < 16; i++) u_l2.forced_format.delete(tiles[i]);
    end
  endtask

  // Acknowledgements against the format reads of misses in the same
  // metadata macro. Sixteen write-backs of tiles whose lines are cached are
  // acknowledged one at a time, each at an offset of -8 to 7 cycles from a
  // record that misses, so that the update of the line meets a format read
  // in some cycle. The format read goes first, so the miss keeps the timing
  // of the miss path, and the tiles are then refilled with the acknowledged
  // format.
  task automatic case_acknowledgement_updates();
    logic [31:0] tiles[16];
    logic [31:0] written[16];
    logic [31:0] misses[16];
    int          area;
    int          set;
    string       where;
    where = "acknowledgement updates";
    core_reset(core_reset_cycles);
    quiet_models();
    area = fresh_region();
    void'(fresh_region());
    set  = 20;
    for (int i = 0; i < 16; i++) begin
      tiles[i] = set_tile(i % 4, set, i / 4 + 1, area);
      reference.set_format(tiles[i], 1);
      u_l2.forced_format[tiles[i]] = 3;
      u_l2.hold_ack(tiles[i]);
    end
    for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
    wait_quiet(2000, {where, " dirty tiles"});
    reference.dirty_percent = 0;
    for (int w = 0; w < 4; w++) u_rast.send(set_tile(0, set, w + 5, area), 4'b1111);
    `ZTS_WAIT(u_rast.backlog() == 0 && reference.expected.size() == 0 && u_dt.retires.size() == 0 &&
              reference.entries_busy == 0 && u_l2.acks.size() == 16, 3000, {where, " eviction"})
    foreach (u_l2.acks[i]) written[i] = u_l2.acks[i].tile;
    for (int i = 0; i < 16; i++) begin
      misses[i] = set_tile(i % 4, 8 * i + 2 * int'(tile_line(written[i])[0]), 1, area + 1);
      reference.set_format(misses[i], 1 + i % 3);
      send_tile(misses[i] ^ 32'h1);
    end
    `ZTS_WAIT(u_rast.backlog() == 0 && reference.expected.size() == 0 && u_dt.retires.size() == 0 &&
              reference.entries_busy == 0 && reference.fetches_outstanding() == 0, 2000, {where, " lines of the misses"})
    cycles(4);

    // Acknowledged in queue order, each beside a miss in the macro of its line
    for (int i = 0; i < 16; i++) begin
      logic [31:0] miss;
      int          offset;
      offset = i - 8;
      miss   = misses[i];
      if (offset < 0) begin
        send_tile(miss);
        cycles(-offset);
        u_l2.release_ack(written[i], reference.cycle);
      end else begin
        u_l2.release_ack(written[i], reference.cycle);
        cycles(offset);
        send_tile(miss);
      end
      cycles(40);
      // The first miss of a record on an idle block, with its line cached
      // and an invalid victim, has its first sector on l2_req in cycle 8.
      if (!u_l2.first_request_cycle.exists(miss))
        reference.fail($sformatf("%s: no sector request for tile %h", where, miss));
      else if (u_l2.first_request_cycle[miss] - reference.accept_cycle_of[miss] != 8)
        reference.fail($sformatf("%s: first sector of tile %h in cycle %0d, not 8, with the acknowledgement %0d cycles after the record",
                                 where, miss, u_l2.first_request_cycle[miss] - reference.accept_cycle_of[miss], -offset));
    end
    wait_quiet(2000, where);

    // Refills with the acknowledged format
    for (int w = 0; w < 4; w++) u_rast.send(tiles[4 * w], 4'b1111);
    wait_quiet(2000, {where, " refill"});
    for (int i = 0; i < 16; i++) u_l2.forced_format.delete(tiles[i]);
  endtask

  // A probe of a line that differs from a pending fetch in one bit of the
  // line address, each bit in turn, while every fetch entry is busy. The
  // lookups stall behind a set whose ways are pinned, so only the probe can
  // fetch the line once an entry is free.
  task automatic case_probe_near_line();
    random_source random;
    random = new(seed + 61);
    for (int position = 0; position < 29; position++) begin
      logic [31:0] pinned[4];
      logic [28:0] lines[8];
      logic [28:0] line_at[8];
      logic [28:0] near;
      logic [28:0] release_line;
      longint      target;
      int          area;
      int          entry;
      int          from;
      string       where;
      where = $sformatf("probe near line bit %0d", position);
      quiet_models();
      area   = fresh_region();
      target = u_dt.taken + 4;
      for (int i = 0; i < 4; i++) begin
        pinned[i] = set_tile(3, 77, i, area);
        u_dt.hold(pinned[i]);
        send_tile(pinned[i]);
      end
      wait_tokens(target, 2000, {where, " pinning"});
      send_tile(set_tile(3, 77, 9, area));
      cycles(40);

      // Eight fetches held, each line with the bit set
      for (int j = 0; j < 8; j++) begin
        lines[j] = 29'(random.next()) | (29'h1 << position);
        u_l2.hold(32'(lines[j]));
        send_tile(line_tile(lines[j], j % 8));
      end
      `ZTS_WAIT(reference.fetches_outstanding() == FETCH_ENTRIES, 1000, {where, " full fetch table"})
      foreach (line_at[e]) line_at[e] = 0;
      foreach (u_l2.completions[i])
        if (u_l2.completions[i].kind == 1 && u_l2.completions[i].entry < FETCH_ENTRIES)
          line_at[u_l2.completions[i].entry] = u_l2.completions[i].line;

      // The near line of one entry waits in the probe register until
      // another entry is freed.
      entry        = (position + 7) % FETCH_ENTRIES;
      near         = line_at[entry] ^ (29'h1 << position);
      release_line = line_at[(entry + 1) % FETCH_ENTRIES];
      send_tile(line_tile(near, 5));
      cycles(30);
      from = u_l2.fetch_log.size();
      u_l2.release_address(32'(release_line), reference.cycle);
      cycles(60);
      if (!fetch_seen(near, from))
        reference.fail($sformatf("%s: line %h not probed while fetch entry %0d holds line %h",
                                 where, near, entry, line_at[entry]));
      for (int j = 0; j < 8; j++) u_l2.release_address(32'(lines[j]), reference.cycle + j);
      for (int i = 0; i < 4; i++) u_dt.release_tile(pinned[i]);
      wait_quiet(3000, where);
    end
  endtask

  task automatic test_hazards();
    quiet_models();
    power_on();
    case_completion_edges();
    case_same_set();
    case_cleared();
    case_writeback_holds();
    case_cleared_acknowledgement();
    case_unstarted_fetch();
    case_fetch_phases();
    case_held_entries();
    case_acknowledgement_updates();
    case_probe_near_line();
    wait_quiet(4000, "hazards");
    case_every_entry("hazards");
  endtask

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // A flush while a probe waits for a fetch entry. Eight hits on lines that
  // were replaced in the metadata cache fill the fetch table with probes,
  // whose completions are held, and a ninth hit leaves its line waiting in
  // the probe register. The flush must drop that probe, wait for the eight
  // fetches and send no fetch while it runs. After it every tile misses, and
  // every line is fetched again with the formats that L2 holds by then.
  task automatic case_flush_probe();
    logic [31:0] tiles[9];
    logic [28:0] lines[9];
    logic [31:0] status;
    longint      target;
    longint      start;
    longint      baseline;
    int          from;
    int          low;
    int          area;
    string       where;
    where = "flush with a waiting probe";
    quiet_models();
    area = fresh_region();

    // Nine lines in u_meta_even, each in its own metadata word
    for (int j = 0; j < 9; j++) begin
      lines[j] = {4'd12, 13'(area), 12'(2 * j)};
      tiles[j] = line_tile(lines[j], 0);
      reference.set_format(tiles[j], 1 + j % 3);
    end

    // Tiles resident and dirty, then their lines replaced by lines of
    // surface 13 in the same words
    for (int j = 0; j < 9; j++) send_tile(tiles[j]);
    wait_quiet(2000, {where, ": tiles"});
    for (int j = 0; j < 9; j++) send_tile({4'd13, tiles[j][27:0]} ^ 32'h1);
    wait_quiet(2000, {where, ": lines replaced"});

    // Eight probes hold every fetch entry, and the ninth line waits
    from   = u_l2.fetch_log.size();
    target = u_dt.taken + 9;
    for (int j = 0; j < 8; j++) begin
      u_l2.hold(32'(lines[j]));
      send_tile(tiles[j]);
      cycles(4);
    end
    `ZTS_WAIT(reference.fetches_outstanding() == FETCH_ENTRIES, 500, {where, ": full fetch table"})
    send_tile(tiles[8]);
    wait_tokens(target, 500, where);
    low = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (!rast_ready) low++;
    end
    if (low != 20 || fetch_seen(lines[8], from))
      reference.fail($sformatf("%s: line %h not waiting in the probe register; the case is not reached", where, lines[8]));

    // Flush, the completions held until every dirty line is written back
    // and the scan of the 128 sets is over. A fetch sent during the flush
    // would return after its clear of the metadata words.
    from  = u_l2.fetch_log.size();
    start = reference.cycle;
    u_l2.fetch_latency_min = 300;
    u_l2.fetch_latency_max = 300;
    write_register(ADDRESS_CONTROL, 32'h3);
    `ZTS_WAIT(reference.dirty_slots() == 0 && reference.writebacks_outstanding() == 0 && !l2_wb_valid, 8000,
              {where, ": write-backs of the flush"})
    while (reference.cycle < start + 4000) @(posedge clk);
    read_register(ADDRESS_STATUS, status);
    if (status[3] || !status[2])
      reference.fail($sformatf("%s: STATUS %h with %0d metadata fetches in flight", where, status,
                               reference.fetches_outstanding()));
    for (int j = 0; j < 8; j++) u_l2.release_address(32'(lines[j]), reference.cycle + j);
    wait_status(3, 1, 500, where);
    for (int i = from; i < u_l2.fetch_log.size(); i++)
      reference.fail($sformatf("%s: metadata line %h fetched while the flush ran", where, u_l2.fetch_log[i]));
    foreach (u_l2.completions[i])
      if (u_l2.completions[i].kind == 1)
        reference.fail($sformatf("%s: fetch of line %h still in flight when the flush was done", where,
                                 u_l2.completions[i].line));
    wait_quiet(2000, where);
    if (reference.dirty_slots() != 0)
      reference.fail($sformatf("%s: %0d dirty lines left after the flush", where, reference.dirty_slots()));
    reference.invalidate_all();
    quiet_models();

    // L2 rewrites every tile with a new format after the flush.
    for (int j = 0; j < 9; j++) reference.set_format(tiles[j], 1 + (j + 1) % 3);
    baseline = reference.allocations;
    from     = u_l2.fetch_log.size();
    for (int j = 0; j < 9; j++) send_tile(tiles[j]);
    wait_quiet(2000, {where, ": refills"});
    if (reference.allocations - baseline != 9)
      reference.fail($sformatf("%s: %0d of 9 tiles allocated after the flush", where, reference.allocations - baseline));
    for (int j = 0; j < 9; j++)
      if (!fetch_seen(lines[j], from)) reference.fail($sformatf("%s: line %h not fetched after the flush", where, lines[j]));
  endtask

  task automatic test_flush();
    random_source random;
    logic [31:0]  status;
    logic [31:0]  tile;
    logic [31:0]  mate;
    logic [28:0]  line;
    int           area;
    random = new(seed + 5);
    quiet_models();
    power_on();

    // Flush with records in flight. No record waits on the port when it is
    // written, so that every line filled before it is done is one that the
    // flush must write back.
    u_l2.latency_max = 60;
    u_l2.latency_min = 1;
    random_traffic(random, 300, 0);
    for (int i = 0; i < 40; i++) u_rast.send(pool_origin(random, 0), pool_mask(random));
    `ZTS_WAIT(u_rast.backlog() == 0, 4000, "records ahead of the flush")
    write_register(ADDRESS_CONTROL, 32'h3);
    write_register(ADDRESS_CONTROL, 32'h3);
    wait_status(3, 1, 500, "flush");
    wait_quiet(4000, "flush");
    if (reference.dirty_slots() != 0)
      reference.fail($sformatf("%0d dirty lines left after a flush", reference.dirty_slots()));
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after flush");
    reference.invalidate_all();
    cycles(200);
    read_register(ADDRESS_STATUS, status);
    if (status[2]) reference.fail("a second flush started by a write during the first");
    random_traffic(random, 300, 0);
    wait_quiet(8000, "after flush");

    // Second review, case 3: a fetch in flight while the flush writes back
    quiet_models();
    area = fresh_region();
    tile = set_tile(1, 70, 1, area);
    mate = tile ^ 32'h0000_0002;
    line = tile_line(tile);
    reference.set_format(tile, 1);
    reference.set_format(mate, 1);
    u_l2.forced_format[tile] = 3;
    lookup_tile(tile, 400, "review case 3");
    lookup_tile(mate, 400, "review case 3");
    wait_quiet(1000, "review case 3");
    evict_metadata_line(tile, "review case 3");
    u_l2.hold(32'(line));
    u_l2.hold_ack(tile);
    lookup_tile(mate, 400, "review case 3 probe");
    for (int i = 0; i < 100 && u_l2.held_count(32'(line)) == 0; i++) @(posedge clk);
    if (u_l2.held_count(32'(line)) == 0)
      reference.fail("review case 3: no fetch of the replaced line; the case is not reached");
    write_register(ADDRESS_CONTROL, 32'h3);
    cycles(200);
    u_l2.release_ack(tile, reference.cycle);
    cycles(20);
    u_l2.release_address(32'(line), reference.cycle);
    wait_status(3, 1, 500, "review case 3 flush");
    reference.invalidate_all();
    lookup_tile(tile, 1000, "review case 3 refill");
    wait_quiet(2000, "review case 3");
    u_l2.forced_format.delete(tile);
    case_flush_probe();
    case_every_entry("flush");
    check_counters("flush");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic test_csr();
    random_source random;
    logic [31:0]  value;
    logic [31:0]  rdata;
    bit           error;
    int           waits;
    longint       low;
    longint       high;
    logic [11:0]  unmapped[5] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'hFFC};
    random = new(seed + 9);
    quiet_models();
    power_on();

    // Map and reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL at reset");
    read_register(ADDRESS_STATUS, value);
    if (value[2:0] != 0) reference.fail($sformatf("STATUS %h after reset", value));
    for (int i = 0; i < 5; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, $sformatf("unmapped %h", unmapped[i]));
    end
    write_register(ADDRESS_ID, 0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after write");
    write_register(ADDRESS_RECORDS, 32'h55);
    expect_register(ADDRESS_RECORDS, 0, "RECORDS after write");
    write_register(ADDRESS_CONTROL, 0);
    expect_register(ADDRESS_CONTROL, 0, "CONTROL after write");
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_CONTROL, 1, "CONTROL after write");

    // Sizes other than a word, and addresses off a word
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, ADDRESS_CONTROL, 0, 3'(size), rdata, error, waits);
      if (!error) reference.fail($sformatf("write of size %0d not answered with an error", size));
      ahb_transfer(0, ADDRESS_ID, 0, 3'(size), rdata, error, waits);
      if (!error) reference.fail($sformatf("read of size %0d not answered with an error", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1, ADDRESS_CONTROL | 12'(offset), 0, 3'd2, rdata, error, waits);
      if (!error) reference.fail($sformatf("write to %h not answered with an error", ADDRESS_CONTROL | 12'(offset)));
      ahb_transfer(0, ADDRESS_ID | 12'(offset), 0, 3'd2, rdata, error, waits);
      if (!error) reference.fail($sformatf("read of %h not answered with an error", ADDRESS_ID | 12'(offset)));
    end
    expect_register(ADDRESS_CONTROL, 1, "CONTROL after errored writes");

    // Back-to-back transfers, the second address phase in the first's data phase
    begin
      int second_id;
      void'(u_ahb.submit(1, 1, ADDRESS_CONTROL, 0, 3'd2, 0));
      second_id = u_ahb.submit(1, 0, ADDRESS_CONTROL, 0, 3'd2, 1);
      ahb_wait(second_id);
      if (u_ahb.result_error[second_id] || u_ahb.result_data[second_id] != 0)
        reference.fail($sformatf("read of CONTROL behind its write gave %h, error %b",
                                 u_ahb.result_data[second_id], u_ahb.result_error[second_id]));
    end

    // Configuration writes in quick succession reach the core in order.
    write_register(ADDRESS_CONTROL, 1);
    write_register(ADDRESS_CONTROL, 0);
    observe_prefetch(0, "CONTROL written 1 then 0");
    write_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 1);
    observe_prefetch(1, "CONTROL written 0 then 1");

    // Counters taken during traffic lie between the counts at start and end.
    fork
      random_traffic(random, 600, 0);
      begin
        for (int i = 0; i < 30; i++) begin
          low = reference.records;
          read_register(ADDRESS_RECORDS, value);
          high = reference.records;
          if (longint'(value) < low || longint'(value) > high)
            reference.fail($sformatf("RECORDS read %0d outside %0d to %0d", value, low, high));
          low = reference.sectors;
          read_register(ADDRESS_SECTORS, value);
          high = reference.sectors;
          if (longint'(value) < low || longint'(value) > high)
            reference.fail($sformatf("SECTORS read %0d outside %0d to %0d", value, low, high));
          cycles(random.range(5, 60));
        end
      end
    join
    wait_quiet(20000, "csr traffic");
    check_counters("csr");

    // Flush of an idle block
    write_register(ADDRESS_CONTROL, 32'h3);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL while flushing");
    wait_status(3, 1, 300, "idle flush");
    wait_status(2, 0, 50, "idle flush");
    reference.invalidate_all();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A core-register access with a reset in hclk cycle k of its handshake.
  task automatic handshake_reset(bit write, int k, bit core, bit fabric);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    fork
      begin
        if (write) ahb_transfer(1, ADDRESS_CONTROL, 32'(k & 1), 3'd2, rdata, error, waits);
        else ahb_transfer(0, ADDRESS_RECORDS, 0, 3'd2, rdata, error, waits);
      end
      begin
        repeat (k + 1) @(posedge hclk);
        fork
          if (core) core_reset(core_reset_cycles, 0);
          if (fabric) fabric_reset(fabric_reset_cycles);
        join
      end
    join
    if (core) wait_ready_after_reset();
    repeat (4) @(posedge hclk);
  endtask

  // Traffic with a reset of one or both domains at a random point.
  task automatic reset_in_traffic(random_source random, bit core, bit fabric, int area);
    fork
      random_traffic(random, 300, area);
      begin
        cycles(random.range(100, 1200));
        fork
          if (core) core_reset(core_reset_cycles, 0);
          if (fabric) begin
            cycles(random.range(0, 20));
            fabric_reset(fabric_reset_cycles + random.range(0, 8));
          end
        join
      end
    join
    if (core) wait_ready_after_reset();
  endtask

  task automatic test_reset_core();
    random_source random;
    logic [31:0]  rdata;
    bit           error;
    logic [31:0]  first;
    random = new(seed + 21);
    reference.random = new(seed + 22);
    power_on(1);
    wait_quiet(2000, "first record after power-on");
    quiet_models();
    u_l2.latency_max = 120;
    u_l2.latency_min = 1;
    reference.dirty_percent = 60;
    write_register(ADDRESS_CONTROL, 0);

    for (int round = 0; round < 3; round++) begin
      // Mid-traffic core reset at its minimum length, the depth test and L2
      // models reset with it
      fork
        random_traffic(random, 250, round);
        begin
          cycles(random.range(200, 900));
          core_reset(core_reset_cycles, 0);
        end
      join
      // A record offered from the first cycle, and a core-register read in
      // the first hclk cycle after rst_n
      first = make_tile(5, 2 * round, 6);
      u_rast.send(first, 4'b1111);
      ahb_read(ADDRESS_RECORDS, rdata, error);
      wait_ready_after_reset();
      wait_quiet(20000, "core reset");
      expect_register(ADDRESS_CONTROL, 0, "CONTROL after core reset");
      check_counters($sformatf("core reset %0d", round));
    end
    observe_prefetch(0, "configuration resent after core reset");

    // Core registers during a long core reset
    fork
      core_reset(200, 0);
      begin
        logic [31:0] status;
        bit          status_error;
        cycles(60);
        ahb_read(ADDRESS_RECORDS, rdata, error);
        if (!error) reference.fail($sformatf("RECORDS read during rst_n answered OKAY with %h", rdata));
        ahb_read(ADDRESS_STATUS, status, status_error);
        if (status_error || status != 32'h1)
          reference.fail($sformatf("STATUS read during rst_n gave %h, error %b", status, status_error));
        expect_register(ADDRESS_ID, ID_VALUE, "ID during rst_n");
      end
    join
    wait_ready_after_reset();

    // Stale completion for a free entry after the reset
    u_l2.inject_completion({2'd0, 7'd9, 2'd1, 21'd0});
    u_l2.inject_completion({2'd1, 7'd3, 2'd0, 21'd0});
    cycles(20);
    check_counters("stale after reset");

    // Core reset in each cycle of a configuration write and a counter read
    for (int k = 0; k < 12; k++) begin
      handshake_reset(1, k, 1, 0);
      handshake_reset(0, k, 1, 0);
      send_tile(make_tile(6, 2 * k, 8));
      wait_quiet(2000, $sformatf("core reset in handshake cycle %0d", k));
      check_counters($sformatf("core reset in handshake cycle %0d", k));
    end
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after interrupted writes");
    observe_prefetch(1, "configuration after core resets in handshakes");
    write_register(ADDRESS_CONTROL, 0);
    core_reset(core_reset_cycles);
    observe_prefetch(0, "configuration after a core reset");
  endtask

  task automatic test_reset_fabric();
    random_source random;
    logic [31:0]  rdata;
    bit           error;
    int           waits;
    random = new(seed + 31);
    power_on();
    quiet_models();
    u_l2.latency_min = 1;
    u_l2.latency_max = 100;
    reference.dirty_percent = 60;

    // Fabric reset alone in traffic: the core carries on
    write_register(ADDRESS_CONTROL, 0);
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(random, 250, round);
        begin
          cycles(random.range(100, 800));
          fabric_reset(fabric_reset_cycles);
          // Access in the first hclk cycle after hresetn
          ahb_read(ADDRESS_ID, rdata, error);
          if (error || rdata != ID_VALUE)
            reference.fail($sformatf("first access after hresetn read %h, error %b", rdata, error));
          expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after hresetn");
        end
      join
      wait_quiet(20000, "fabric reset");
      check_counters($sformatf("fabric reset %0d", round));
    end
    observe_prefetch(1, "reset value of CONTROL sent after hresetn");

    // Second review, case 5: another slave keeps ahb_hready high while zts
    // is in reset, and a write to zts comes in the last cycle of the reset.
    for (int lead = -3; lead <= 1; lead++) begin
      fork
        fabric_reset(fabric_reset_cycles);
        begin
          int id;
          @(negedge hresetn);
          @(posedge hclk);
          for (int i = 0; i < fabric_reset_cycles + lead; i++) id = u_ahb.submit(0, 0, 0, 0, 3'd2, i > 0);
          id = u_ahb.submit(1, 1, ADDRESS_CONTROL, 32'(lead & 1), 3'd2, 1);
          ahb_wait(id);
          if (u_ahb.result_error[id]) reference.fail($sformatf("write taken near the end of hresetn (lead %0d) answered with an error", lead));
        end
      join
      expect_register(ADDRESS_CONTROL, 32'(lead & 1), $sformatf("CONTROL written near the end of hresetn (lead %0d)", lead));
    end
    for (int offset = 0; offset < 4; offset++) begin
      fork
        fabric_reset(fabric_reset_cycles);
        begin
          @(posedge hresetn);
          repeat (offset) @(posedge hclk);
          ahb_read(ADDRESS_ID, rdata, error);
          if (error || rdata != ID_VALUE)
            reference.fail($sformatf("read %0d cycles after hresetn gave %h, error %b", offset, rdata, error));
        end
      join
    end
    observe_prefetch(1, "CONTROL after fabric resets");

    // Fabric reset in each cycle of a configuration write and a counter read
    for (int k = 0; k < 12; k++) begin
      handshake_reset(1, k, 0, 1);
      handshake_reset(0, k, 0, 1);
      expect_register(ADDRESS_CONTROL, 32'h1, $sformatf("CONTROL after hresetn in handshake cycle %0d", k));
      expect_register(ADDRESS_ID, ID_VALUE, "ID after hresetn in a handshake");
    end
    write_register(ADDRESS_CONTROL, 0);
    observe_prefetch(0, "CONTROL written after fabric resets");
    fabric_reset(fabric_reset_cycles);
    observe_prefetch(1, "CONTROL after a fabric reset");
    wait_quiet(4000, "fabric reset");
    check_counters("fabric reset");
  endtask

  // Both resets from a random state and in each cycle of a handshake; each
  // must leave the block as after power-on.
  task automatic test_resets();
    random_source random;
    random = new(seed + 41);
    reference.random = new(seed + 42);
    power_on();
    quiet_models();
    u_l2.latency_min = 1;
    u_l2.latency_max = 150;
    reference.dirty_percent = 60;
    for (int round = 0; round < 4; round++) begin
      write_register(ADDRESS_CONTROL, 0);
      reset_in_traffic(random, 1, 1, round);
      wait_quiet(20000, "both resets");
      expect_register(ADDRESS_ID, ID_VALUE, "ID after both resets");
      expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after both resets");
      check_counters($sformatf("both resets %0d", round));
      random_traffic(random, 100, round);
      wait_quiet(20000, "after both resets");
      check_counters($sformatf("traffic after both resets %0d", round));
    end
    observe_prefetch(1, "CONTROL after both resets");
    for (int k = 0; k < 12; k++) begin
      write_register(ADDRESS_CONTROL, 0);
      handshake_reset(k & 1, k, 1, 1);
      expect_register(ADDRESS_CONTROL, 32'h1, $sformatf("CONTROL after both resets in handshake cycle %0d", k));
      send_tile(make_tile(7, 2 * k, 10));
      wait_quiet(2000, "both resets in a handshake");
      check_counters($sformatf("both resets in handshake cycle %0d", k));
    end
    observe_prefetch(1, "CONTROL after both resets in handshakes");
  endtask

  // --------------------------------------------------------------------------
  // Stale returns
  // --------------------------------------------------------------------------

  // Fails on any token, or on a sector request of the tile, within the
  // given number of cycles.
  task automatic expect_held(logic [31:0] tile, int count, string where);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (dt_token_valid) begin
        reference.fail($sformatf("%s: token %h offered", where, dt_token));
        break;
      end
      if (l2_req_valid && l2_req[63:62] == 2'd0 && l2_req[31:0] == tile) begin
        reference.fail($sformatf("%s: sector %0d of tile %h requested", where, l2_req[57:56], tile));
        break;
      end
    end
  endtask

  // A completion for sector 1 of a fill, in the cycle of the fill's sector-0
  // request, is one cycle ahead of the sector-1 request and is stale. The
  // token waits for the real completion of sector 1.
  task automatic case_sector_answered_ahead(string where);
    logic [31:0] tile;
    longint      want;
    int          first;
    int          second;
    quiet_models();
    tile = set_tile(1, 45, 6, fresh_region());
    reference.set_format(tile, 2);
    u_l2.hold(tile);
    u_l2.request_log.delete();
    u_l2.log_requests = 1;
    u_l2.answer_next_sector(tile);
    want = u_dt.taken + 1;
    send_tile(tile);
    `ZTS_WAIT(u_l2.ahead_cycle >= 0 || u_l2.ahead_blocked, 2000, {where, ": sector 0 request"})
    cycles(8);
    u_l2.log_requests = 0;

    // Stray beside sector 0, sector 1 in the next cycle
    first  = logged_request(0, tile, 0);
    second = logged_request(0, tile, 1);
    if (u_l2.ahead_blocked)
      reference.fail($sformatf("%s: stray completion not sent, the model had a completion in its cycle", where));
    else if (first < 0 || second < 0 || u_l2.request_log[first].cycle != u_l2.ahead_cycle ||
             u_l2.request_log[second].cycle != u_l2.ahead_cycle + 1 ||
             u_l2.request_log[second].word[54:48] != u_l2.request_log[first].word[54:48])
      reference.fail($sformatf("%s: sector 1 of tile %h not requested in the cycle after the stray completion in cycle %0d",
                               where, tile, u_l2.ahead_cycle));

    // Sector 0 returned, sector 1 held
    u_l2.release_sector(tile, 0, reference.cycle);
    fork
      expect_register(ADDRESS_STALE, 32'(reference.stale_sent), {where, " STALE with sector 1 held"});
      expect_held(tile, 100, {where, " with sector 1 held"});
    join

    // Sector 1 returned
    u_l2.release_address(tile, reference.cycle);
    wait_tokens(want, 500, where);
    wait_quiet(1000, where);
    check_counters(where);
  endtask

  // A metadata completion for a fetch entry, in the cycle before the entry's
  // request is on l2_req, is stale and the fetch waits for its real
  // completion. From a core reset with quiet models the block repeats
  // itself, so a first pass finds the request's cycle after the record is
  // taken and a second pass puts the stray one cycle ahead of it.
  task automatic case_fetch_answered_ahead(string where);
    logic [31:0] tile;
    logic [28:0] line;
    longint      accepted;
    longint      offset;
    longint      target;
    longint      want;
    int          found;
    int          entry;
    quiet_models();
    u_l2.credit_min = 3;
    u_l2.credit_max = 3;
    tile = set_tile(2, 61, 3, fresh_region());
    line = tile_line(tile);
    reference.set_format(tile, 1);

    // First pass
    core_reset(core_reset_cycles);
    cycles(40);
    u_l2.request_log.delete();
    u_l2.log_requests = 1;
    accepted = u_rast.accepted;
    send_tile(tile);
    `ZTS_WAIT(u_rast.accepted != accepted, 100, {where, ": first record"})
    `ZTS_WAIT(logged_request(1, 32'(line), 0) >= 0, 1000, {where, ": first fetch"})
    found  = logged_request(1, 32'(line), 0);
    offset = u_l2.request_log[found].cycle - reference.accept_cycle_of[tile];
    entry  = int'(u_l2.request_log[found].word[54:48]);
    reference.log($sformatf("%s: fetch entry %0d on l2_req %0d cycles after its record", where, entry, offset));
    wait_quiet(1000, {where, " first pass"});
    check_counters({where, " first pass"});

    // Second pass, the real completion held
    core_reset(core_reset_cycles);
    cycles(40);
    u_l2.hold(32'(line));
    u_l2.request_log.delete();
    accepted = u_rast.accepted;
    want = u_dt.taken + 1;
    send_tile(tile);
    `ZTS_WAIT(u_rast.accepted != accepted, 100, {where, ": second record"})
    target = reference.accept_cycle_of[tile] + offset - 1;
    if (target - 1 <= reference.cycle)
      reference.fail($sformatf("%s: fetch request %0d cycles after its record leaves no time for the stray", where, offset));
    else
      u_l2.inject_completion_in({2'd1, 7'(entry), 2'd0, 5'd0, ~reference.line_formats(line)}, target);
    `ZTS_WAIT(logged_request(1, 32'(line), 0) >= 0, 1000, {where, ": second fetch"})
    u_l2.log_requests = 0;
    found = logged_request(1, 32'(line), 0);
    if (u_l2.stale_cycle != target || u_l2.request_log[found].cycle != target + 1 ||
        int'(u_l2.request_log[found].word[54:48]) != entry)
      reference.fail($sformatf("%s: stray for fetch entry %0d in cycle %0d, not one cycle ahead of the request of entry %0d in cycle %0d",
                               where, entry, u_l2.stale_cycle, int'(u_l2.request_log[found].word[54:48]),
                               u_l2.request_log[found].cycle));

    // Fetch held
    fork
      begin
        cycles(8);
        expect_register(ADDRESS_STALE, 32'(reference.stale_sent), {where, " STALE with the fetch held"});
      end
      expect_held(tile, 120, {where, " with the fetch held"});
    join

    // Fetch returned
    u_l2.release_address(32'(line), reference.cycle);
    wait_tokens(want, 500, where);
    wait_quiet(1000, where);
    check_counters(where);
    quiet_models();
  endtask

  task automatic test_stale();
    random_source random;
    logic [31:0]  tile;
    int           entry;
    random = new(seed + 51);
    quiet_models();
    power_on();
    random_traffic(random, 200, 0);
    wait_quiet(8000, "stale");
    check_counters("stale before");

    // Free entries, a repeated sector, free write-back and token indices
    u_l2.inject_completion({2'd0, 7'd0, 2'd0, 21'd0});
    u_l2.inject_completion({2'd0, 7'd63, 2'd3, 21'd0});
    u_l2.inject_completion({2'd1, 7'd7, 2'd0, 5'd0, 16'hFFFF});
    u_l2.inject_ack(6'h05);
    u_l2.inject_ack(6'h3F);
    u_dt.inject_stale(12);
    u_dt.inject_stale(63);
    cycles(40);
    check_counters("stale free");

    // A sector that was not requested, while its entry is outstanding
    tile = set_tile(2, 33, 4, fresh_region());
    reference.set_format(tile, 1);
    u_l2.hold(tile);
    send_tile(tile);
    `ZTS_WAIT(u_l2.held_count(tile) != 0, 2000, "stale sector request")
    entry = -1;
    for (int e = 0; e < TRACKER_ENTRIES; e++) if (reference.entry_outstanding[e] != 0) entry = e;
    u_l2.inject_completion({2'd0, 7'(entry), 2'd2, 21'd0});
    u_l2.inject_completion({2'd0, 7'(entry), 2'd1, 21'd0});
    cycles(30);
    u_l2.release_address(tile, reference.cycle);
    wait_quiet(1000, "stale unrequested");
    // The same sector again, after its entry completed
    u_l2.inject_completion({2'd0, 7'(entry), 2'd0, 21'd0});
    cycles(30);
    check_counters("stale sectors");

    // Completions one cycle ahead of their requests
    case_sector_answered_ahead("stale sector ahead");
    case_fetch_answered_ahead("stale fetch ahead");

    random_traffic(random, 300, 1);
    wait_quiet(8000, "after stale");
    check_counters("stale after");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    reference.trace = $test$plusargs("trace");
    #1;
    case (test)
      "workload":     test_workload();
      "random":       test_random();
      "tokens":       test_tokens();
      "hazards":      test_hazards();
      "flush":        test_flush();
      "csr":          test_csr();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "resets":       test_resets();
      "stale":        test_stale();
      default:        reference.fail($sformatf("unknown test %s", test));
    endcase
    summary();
    finish();
  end

  // Watchdog
  always @(posedge clk) begin
    if (reference.cycle > WATCHDOG_CYCLES) reference.fail($sformatf("watchdog: run did not end within %0d cycles", WATCHDOG_CYCLES));
    if (reference.cycle > WATCHDOG_CYCLES || reference.errors >= 40 || reference.stalled) begin
      summary();
      finish();
    end
  end

  function automatic void summary();
    $display("NOTE %s ended at cycle %0d: %0d records, %0d tokens, %0d sectors, %0d write-backs, %0d fetches",
             test, reference.cycle, u_rast.accepted, u_dt.taken, u_l2.sector_completions, u_l2.writebacks_taken,
             u_l2.fetch_requests_seen);
  endfunction

endmodule
