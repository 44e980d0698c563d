// ----------------------------------------------------------------------------
// zts_l2_model.sv - L2 model: fills, metadata, credits and write-backs
// ----------------------------------------------------------------------------

module zts_l2_model (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        l2_req_valid,
    input  logic [63:0] l2_req,
    output logic        l2_req_credit,
    output logic        l2_cpl_valid,
    output logic [31:0] l2_cpl,
    input  logic        l2_wb_valid,
    input  logic [63:0] l2_wb,
    output logic        l2_wb_ready,
    output logic        l2_wb_ack_valid,
    output logic [5:0]  l2_wb_ack
);

  import zts_tb_pkg::*;

  typedef struct {
    logic [31:0] word;
    longint      due;
    bit          held;
    bit          stale;
    int          kind;
    logic [31:0] tile;
    logic [28:0] line;
    int          slot;
    int          entry;
    int          sector;
    longint      content;
  } completion_t;

  typedef struct {
    longint      cycle;
    logic [63:0] word;
  } request_seen_t;

  typedef struct {
    int          index;
    int          format;
    logic [31:0] tile;
    longint      due;
    bit          held;
    bit          stale;
  } ack_t;

  // Latencies, counted from the cycle a request is on the port
  int           latency_min;
  int           latency_max;
  int           fetch_latency_min;
  int           fetch_latency_max;
  int           credit_min;
  int           credit_max;
  int           wb_ready_percent;
  bit           wb_ready_hold;
  int           ack_min;
  int           ack_max;
  bit           garbage_in_reset;
  bit           hold_next_ack;
  int           forced_format[int unsigned];
  int unsigned  hold_address[int unsigned];
  int unsigned  hold_ack_tile[int unsigned];

  // Queues
  completion_t  completions[$];
  ack_t         acks[$];
  longint       credit_due[$];
  logic [63:0]  wb_offer;
  bit           wb_offered;

  // Observations
  longint       sector_completions;
  longint       requests_seen;
  longint       fetch_requests_seen;
  longint       writebacks_taken;
  logic [28:0]  fetch_log[$];
  longint       first_request_cycle[int unsigned];
  bit           log_requests;
  request_seen_t request_log[$];
  longint       stale_cycle;
  random_source random;

  // Completion port: the queue's completion, or a stray one driven from a
  // falling edge
  logic         queued_cpl_valid;
  logic [31:0]  queued_cpl;
  logic         early_cpl_valid;
  logic [31:0]  early_cpl;
  bit           ahead_armed;
  logic [31:0]  ahead_tile;
  longint       ahead_cycle;
  bit           ahead_blocked;

  assign l2_cpl_valid = queued_cpl_valid | early_cpl_valid;
  assign l2_cpl       = early_cpl_valid ? early_cpl : queued_cpl;

  initial begin
    l2_req_credit       = 0;
    queued_cpl_valid    = 0;
    queued_cpl          = 0;
    early_cpl_valid     = 0;
    early_cpl           = 0;
    ahead_armed         = 0;
    ahead_tile          = 0;
    ahead_cycle         = -1;
    ahead_blocked       = 0;
    l2_wb_ready         = 0;
    l2_wb_ack_valid     = 0;
    l2_wb_ack           = 0;
    latency_min         = 4;
    latency_max         = 40;
    fetch_latency_min   = 4;
    fetch_latency_max   = 40;
    credit_min          = 1;
    credit_max          = 6;
    wb_ready_percent    = 100;
    wb_ready_hold       = 0;
    ack_min             = 4;
    ack_max             = 45;
    garbage_in_reset    = 0;
    hold_next_ack       = 0;
    wb_offer            = 0;
    wb_offered          = 0;
    sector_completions  = 0;
    requests_seen       = 0;
    fetch_requests_seen = 0;
    writebacks_taken    = 0;
    log_requests        = 0;
    stale_cycle         = -1;
    random              = new(37);
  end

  // --------------------------------------------------------------------------
  // Controls for directed cases
  // --------------------------------------------------------------------------

  // Completions for a held tile or line address wait for release_address.
  function automatic void hold(logic [31:0] address);
    hold_address[address] = 1;
  endfunction

  function automatic void release_address(logic [31:0] address, longint at_cycle);
    if (hold_address.exists(address)) hold_address.delete(address);
    foreach (completions[i]) begin
      if (completions[i].held && ((completions[i].kind == 0 && completions[i].tile == address) ||
                                  (completions[i].kind == 1 && 32'(completions[i].line) == address))) begin
        completions[i].held = 0;
        completions[i].due  = at_cycle;
      end
    end
  endfunction

  // Releases one sector of a held tile; the rest of the tile stays held.
  function automatic void release_sector(logic [31:0] tile, int sector, longint at_cycle);
    foreach (completions[i]) begin
      if (completions[i].held && completions[i].kind == 0 && completions[i].tile == tile &&
          completions[i].sector == sector) begin
        completions[i].held = 0;
        completions[i].due  = at_cycle;
      end
    end
  endfunction

  function automatic int held_count(logic [31:0] address);
    int count;
    count = 0;
    foreach (completions[i])
      if (completions[i].held && ((completions[i].kind == 0 && completions[i].tile == address) ||
                                  (completions[i].kind == 1 && 32'(completions[i].line) == address))) count++;
    return count;
  endfunction

  function automatic void hold_ack(logic [31:0] tile);
    hold_ack_tile[tile] = 1;
  endfunction

  function automatic void release_ack(logic [31:0] tile, longint at_cycle);
    if (hold_ack_tile.exists(tile)) hold_ack_tile.delete(tile);
    foreach (acks[i]) begin
      if (acks[i].held && acks[i].tile == tile) begin
        acks[i].held = 0;
        acks[i].due  = at_cycle;
      end
    end
  endfunction

  function automatic int held_acks(logic [31:0] tile);
    int count;
    count = 0;
    foreach (acks[i]) if (acks[i].held && acks[i].tile == tile) count++;
    return count;
  endfunction

  // Stray completion on the port in the given cycle, while no other is due
  function automatic void inject_completion_in(logic [31:0] word, longint in_cycle);
    completion_t item;
    item.word  = word;
    item.due   = in_cycle - 1;
    item.held  = 0;
    item.stale = 1;
    item.kind  = int'(word[31:30]);
    completions.push_front(item);
  endfunction

  function automatic void inject_completion(logic [31:0] word);
    inject_completion_in(word, reference.cycle + 1);
  endfunction

  // Sector 1 of the tile's fill answered in the cycle of its sector-0
  // request, one cycle ahead of the sector-1 request
  function automatic void answer_next_sector(logic [31:0] tile);
    ahead_armed   = 1;
    ahead_tile    = tile;
    ahead_cycle   = -1;
    ahead_blocked = 0;
  endfunction

  function automatic void inject_ack(logic [5:0] word);
    ack_t item;
    item.index  = int'(word[3:0]);
    item.format = int'(word[5:4]);
    item.tile   = 0;
    item.due    = reference.cycle;
    item.held   = 0;
    item.stale  = 1;
    acks.push_front(item);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle behaviour
  // --------------------------------------------------------------------------

  // The design takes a request and samples l2_cpl at the same rising edge,
  // so a completion meant for the cycle of a request is driven from the
  // falling edge, once the request is on the port, to the next one. One
  // that would meet a completion of the queue is not sent.
  always @(negedge clk) begin
    early_cpl_valid <= 0;
    if (rst_n && ahead_armed && l2_req_valid && l2_req[63:62] == 2'd0 && l2_req[57:56] == 2'd0 &&
        l2_req[31:0] == ahead_tile) begin
      ahead_armed = 0;
      if (queued_cpl_valid) begin
        ahead_blocked = 1;
      end else begin
        early_cpl_valid <= 1;
        early_cpl       <= {2'd0, l2_req[54:48], 2'd1, 21'd0};
        reference.stale_sent++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      completions.delete();
      acks.delete();
      credit_due.delete();
      wb_offered       <= 0;
      l2_req_credit    <= garbage_in_reset && random.chance(50);
      queued_cpl_valid <= garbage_in_reset && random.chance(50);
      queued_cpl       <= random.next();
      l2_wb_ready      <= random.chance(50);
      l2_wb_ack_valid  <= garbage_in_reset && random.chance(50);
      l2_wb_ack        <= 6'(random.next());
    end else begin
      int pick;

      // Request
      if (l2_req_valid) begin
        completion_t item;
        longint      content;
        content = reference.on_request(l2_req);
        item.word    = 0;
        item.held    = 0;
        item.stale   = 0;
        item.kind    = int'(l2_req[63:62]);
        item.tile    = l2_req[31:0];
        item.line    = l2_req[28:0];
        item.slot    = int'(l2_req[42:32]);
        item.entry   = int'(l2_req[54:48]);
        item.sector  = int'(l2_req[57:56]);
        item.content = content;
        requests_seen++;
        if (log_requests) request_log.push_back('{reference.cycle, l2_req});
        if (item.kind == 1) begin
          item.word = {2'd1, item.entry[6:0], 2'd0, 5'd0, reference.line_formats(item.line)};
          item.due  = reference.cycle - 1 + random.range(fetch_latency_min, fetch_latency_max);
          item.held = hold_address.exists(32'(item.line));
          fetch_requests_seen++;
          fetch_log.push_back(item.line);
        end else begin
          if (!first_request_cycle.exists(item.tile)) first_request_cycle[item.tile] = reference.cycle;
          item.word = {2'd0, item.entry[6:0], item.sector[1:0], 21'd0};
          item.due  = reference.cycle - 1 + random.range(latency_min, latency_max);
          item.held = hold_address.exists(item.tile);
        end
        completions.push_back(item);
        credit_due.push_back(reference.cycle - 1 + random.range(credit_min, credit_max));
      end

      // Completion, one a cycle, the earliest due first
      pick = -1;
      for (int i = 0; i < completions.size(); i++) begin
        if (!completions[i].held && completions[i].due <= reference.cycle &&
            (pick < 0 || completions[i].due < completions[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        completion_t item;
        item = completions[pick];
        completions.delete(pick);
        queued_cpl_valid <= 1;
        queued_cpl       <= item.word;
        if (item.stale) begin
          reference.stale_sent++;
          stale_cycle = reference.cycle + 1;
        end else if (item.kind == 0) begin
          reference.on_sector_completion(item.tile, item.slot, item.entry, item.sector, item.content);
          sector_completions++;
        end else begin
          reference.on_fetch_completion(item.entry, item.line);
        end
      end else begin
        queued_cpl_valid <= 0;
        queued_cpl       <= random.next();
      end
      if (early_cpl_valid) ahead_cycle = reference.cycle;

      // Credit, one a cycle
      if (credit_due.size() > 0 && credit_due[0] <= reference.cycle) begin
        void'(credit_due.pop_front());
        reference.on_credit();
        l2_req_credit <= 1;
      end else begin
        l2_req_credit <= 0;
      end

      // Write-back request
      if (l2_wb_valid && !wb_offered) reference.on_writeback_offered(l2_wb);
      if (l2_wb_valid && wb_offered && l2_wb != wb_offer)
        reference.fail($sformatf("write-back request changed from %h to %h while waiting", wb_offer, l2_wb));
      if (wb_offered && !l2_wb_valid)
        reference.fail("write-back request withdrawn before it was taken");
      if (l2_wb_valid && l2_wb_ready) begin
        ack_t item;
        int   forced;
        forced = forced_format.exists(l2_wb[31:0]) ? forced_format[l2_wb[31:0]] : 0;
        item.format = reference.on_writeback_taken(l2_wb, forced);
        item.index  = int'(l2_wb[47:44]);
        item.tile   = l2_wb[31:0];
        item.due    = reference.cycle - 1 + random.range(ack_min, ack_max);
        item.held   = hold_ack_tile.exists(item.tile) || hold_next_ack;
        hold_next_ack = 0;
        item.stale  = 0;
        acks.push_back(item);
        writebacks_taken++;
        wb_offered <= 0;
      end else begin
        wb_offered <= l2_wb_valid;
      end
      wb_offer    <= l2_wb;
      l2_wb_ready <= !wb_ready_hold && random.chance(wb_ready_percent);

      // Acknowledgement, one a cycle
      pick = -1;
      for (int i = 0; i < acks.size(); i++) begin
        if (!acks[i].held && acks[i].due <= reference.cycle && (pick < 0 || acks[i].due < acks[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        l2_wb_ack_valid <= 1;
        l2_wb_ack       <= {2'(acks[pick].format), 4'(acks[pick].index)};
        if (acks[pick].stale) reference.stale_sent++;
        else reference.on_ack(acks[pick].index);
        acks.delete(pick);
      end else begin
        l2_wb_ack_valid <= 0;
        l2_wb_ack       <= 6'(random.next());
      end
    end
  end

endmodule
