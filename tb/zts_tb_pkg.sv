// ----------------------------------------------------------------------------
// zts_tb_pkg.sv - fields, random source and reference model of zts
// ----------------------------------------------------------------------------

package zts_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int TRACKER_ENTRIES   = 48;
  localparam int REQUEST_CREDITS   = 16;
  localparam int TOKEN_ENTRIES     = 64;
  localparam int WRITEBACK_ENTRIES = 16;
  localparam int FETCH_ENTRIES     = 8;
  localparam int SLOTS             = 2048;
  localparam int NONE              = -1;

  localparam int PROFILE_RANDOM    = 0;
  localparam int PROFILE_WORKLOAD  = 1;

  // --------------------------------------------------------------------------
  // Field helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] make_tile(int surface, int x, int y);
    return {surface[3:0], y[13:0], x[13:0]};
  endfunction

  function automatic logic [31:0] record_tile(logic [31:0] origin, int i);
    logic [13:0] x;
    logic [13:0] y;
    x = origin[13:0] + 14'(i & 1);
    y = origin[27:14] + 14'((i >> 1) & 1);
    return {origin[31:28], y, x};
  endfunction

  function automatic logic [63:0] make_record(logic [31:0] origin, logic [3:0] mask, int sequence_number);
    return {18'd0, sequence_number[9:0], mask, origin};
  endfunction

  function automatic int tile_bank(logic [31:0] tile);
    return int'({tile[14], tile[0]});
  endfunction

  function automatic int tile_set(logic [31:0] tile);
    return int'({tile[17:15], tile[4:1]});
  endfunction

  function automatic int make_slot(logic [31:0] tile, int way);
    return (tile_bank(tile) << 9) | (tile_set(tile) << 2) | (way & 3);
  endfunction

  function automatic logic [28:0] tile_line(logic [31:0] tile);
    return {tile[31:28], tile[27:15], tile[13:2]};
  endfunction

  function automatic int line_position(logic [31:0] tile);
    return int'({tile[14], tile[1:0]});
  endfunction

  function automatic logic [31:0] line_tile(logic [28:0] line, int position);
    logic [2:0] k;
    k = position[2:0];
    return {line[28:25], line[24:12], k[2], line[11:0], k[1:0]};
  endfunction

  function automatic int format_sectors(int format);
    case (format & 3)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    int unsigned h;
    h = value ^ 32'h9E37_79B9;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that every run is repeatable on RTL
  // and netlists alike, whatever the simulator does with $urandom.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return int'(state >> 16);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0] origin;
    logic [3:0]  mask;
    int          sequence_number;
    longint      accept_cycle;
  } record_t;

  typedef struct {
    bit          active;
    logic [31:0] tile[4];
    int          slot[4];
    logic [3:0]  mask;
    logic [3:0]  dirty;
    int          sequence_number;
  } token_entry_t;

  typedef struct {
    bit          active;
    logic [31:0] tile;
    int          slot;
    longint      content;
    int          format;
  } writeback_t;

  class zts_reference;

    // Run state
    bit          trace;
    bit          stalled;
    int          errors;
    int          printed;
    longint      cycle;
    int          profile;
    int          clear_percent;
    int          dirty_percent;
    random_source random;

    // L2 memory and the depth test's view of every tile
    longint      memory_content[int unsigned];
    int          memory_format[int unsigned];
    longint      golden[int unsigned];
    longint      version_count;

    // Depth-cache data array outside the block
    logic [31:0] data_tile[SLOTS][4];
    longint      data_content[SLOTS][4];

    // Slot state as seen from the ports
    bit          slot_valid[SLOTS];
    logic [31:0] slot_owner[SLOTS];
    bit          slot_dirty[SLOTS];
    int          slot_pins[SLOTS];
    int          tile_slot[int unsigned];

    // Fill of each slot
    bit          fill_active[SLOTS];
    logic [31:0] fill_tile[SLOTS];
    int          fill_entry[SLOTS];
    logic [3:0]  fill_expected[SLOTS];
    logic [3:0]  fill_requested[SLOTS];
    logic [3:0]  fill_completed[SLOTS];
    bit          fill_checked[SLOTS];

    // Tracker entries and fetches in flight
    logic [3:0]  entry_outstanding[TRACKER_ENTRIES];
    int          entry_slot[TRACKER_ENTRIES];
    int          entries_busy;
    int          entries_busy_max;
    longint      entry_free_cycle[TRACKER_ENTRIES];
    longint      reuse_gap_sum;
    int          reuse_gap_count;
    bit          fetch_busy[FETCH_ENTRIES];
    logic [28:0] fetch_line[FETCH_ENTRIES];
    longint      fetch_free_cycle[FETCH_ENTRIES];
    longint      fetch_gap_sum;
    int          fetch_gap_count;
    int          line_fetching[int unsigned];
    bit          line_fetched[int unsigned];

    // Write-backs and credits
    writeback_t  writeback[WRITEBACK_ENTRIES];
    int          tile_writebacks[int unsigned];
    int          credits;

    // Tokens
    record_t     expected[$];
    longint      accept_cycle_of[int unsigned];
    token_entry_t token_table[TOKEN_ENTRIES];
    int          tokens_outstanding;
    int          tokens_outstanding_max;
    bit          token_index_used[TOKEN_ENTRIES];

    // Counts since the end of rst_n
    longint      records;
    longint      lookups;
    longint      allocations;
    longint      sectors;
    longint      writebacks;
    longint      fetches;
    longint      tokens;
    longint      completions;
    longint      stale_sent;
    longint      last_latency;

    function new();
      random        = new(1);
      profile       = PROFILE_RANDOM;
      clear_percent = 10;
      dirty_percent = 50;
      version_count = 0;
      errors        = 0;
      printed       = 0;
      cycle         = 0;
      trace         = 0;
      stalled       = 0;
      reset_state();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH ERROR cycle %0d time %0t: %s", cycle, $time, message);
        printed++;
      end
    endfunction

    // A block that stops answering ends the run, since later checks would
    // only time out in turn.
    function void stall(string message);
      fail(message);
      stalled = 1;
    endfunction

    function void log(string message);
      if (trace) $display("TRACE %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Memory view
    // ------------------------------------------------------------------------

    function int default_format(logic [31:0] tile);
      int position;
      if (profile == PROFILE_WORKLOAD) begin
        if (tile[31:28] == 0) return 0;
        position = line_position(tile);
        if (position < 2) return 1;
        if (position == 2) return 3;
        return 2;
      end
      return int'(mix32(tile) & 3);
    endfunction

    function int format_of(logic [31:0] tile);
      if (memory_format.exists(tile)) return memory_format[tile];
      return default_format(tile);
    endfunction

    function longint content_of(logic [31:0] tile);
      if (memory_content.exists(tile)) return memory_content[tile];
      if (default_format(tile) == 0) return 0;
      return (64'h1 << 32) | longint'(tile);
    endfunction

    function longint golden_of(logic [31:0] tile);
      if (golden.exists(tile)) return golden[tile];
      return content_of(tile);
    endfunction

    // Sets a tile's stored format ahead of a directed case.
    function void set_format(logic [31:0] tile, int format);
      if (tile_slot.exists(tile) || line_fetched.exists(tile_line(tile)))
        fail($sformatf("bench: format of tile %h changed after its line was fetched", tile));
      memory_format[tile]  = format;
      memory_content[tile] = (format == 0) ? 0 : ((64'h3 << 32) | longint'(tile));
      golden.delete(tile);
    endfunction

    function longint new_version();
      version_count++;
      return (64'h2 << 40) | version_count;
    endfunction

    function logic [3:0] sector_mask(int format);
      case (format_sectors(format))
        0:       return 4'b0000;
        1:       return 4'b0001;
        2:       return 4'b0011;
        default: return 4'b1111;
      endcase
    endfunction

    function logic [15:0] line_formats(logic [28:0] line);
      logic [15:0] bits;
      for (int k = 0; k < 8; k++) begin
        int format;
        format = format_of(line_tile(line, k));
        bits[2*k +: 2] = format[1:0];
      end
      return bits;
    endfunction

    function bit line_writeback_pending(logic [28:0] line);
      for (int k = 0; k < 8; k++) begin
        logic [31:0] tile;
        tile = line_tile(line, k);
        if (tile_writebacks.exists(tile) && tile_writebacks[tile] > 0) return 1;
      end
      return 0;
    endfunction

    function bit writeback_pending(logic [31:0] tile);
      return tile_writebacks.exists(tile) && tile_writebacks[tile] > 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The L2 side keeps data it has taken, while lines that were dirty in
    // the depth cache are lost with the block's state.
    function void reset_state();
      for (int i = 0; i < WRITEBACK_ENTRIES; i++) begin
        if (writeback[i].active) begin
          memory_content[writeback[i].tile] = writeback[i].content;
          memory_format[writeback[i].tile]  = writeback[i].format;
        end
        writeback[i].active = 0;
      end
      golden.delete();
      tile_writebacks.delete();
      tile_slot.delete();
      line_fetching.delete();
      line_fetched.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s]     = 0;
        slot_owner[s]     = 0;
        slot_dirty[s]     = 0;
        slot_pins[s]      = 0;
        fill_active[s]    = 0;
        fill_requested[s] = 0;
        fill_completed[s] = 0;
        fill_checked[s]   = 1;
      end
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        entry_outstanding[e] = 0;
        entry_slot[e]        = NONE;
        entry_free_cycle[e]  = -1;
      end
      for (int f = 0; f < FETCH_ENTRIES; f++) begin
        fetch_busy[f]       = 0;
        fetch_free_cycle[f] = -1;
      end
      for (int t = 0; t < TOKEN_ENTRIES; t++) token_table[t].active = 0;
      expected.delete();
      tokens_outstanding = 0;
      entries_busy       = 0;
      credits            = REQUEST_CREDITS;
      records            = 0;
      lookups            = 0;
      allocations        = 0;
      sectors            = 0;
      writebacks         = 0;
      fetches            = 0;
      tokens             = 0;
      completions        = 0;
      stale_sent         = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Allocation of a slot to a tile
    // ------------------------------------------------------------------------

    function void allocate(logic [31:0] tile, int slot, string cause);
      if (tile_slot.exists(tile) && tile_slot[tile] != slot) begin
        int old;
        old = tile_slot[tile];
        if (slot_valid[old] && slot_owner[old] == tile) begin
          if (slot_pins[old] > 0)
            fail($sformatf("%s: tile %h allocated to slot %0d while pinned in slot %0d", cause, tile, slot, old));
          slot_valid[old] = 0;
        end
      end
      if (slot_valid[slot] && slot_owner[slot] != tile) begin
        if (tile_slot.exists(slot_owner[slot]) && tile_slot[slot_owner[slot]] == slot)
          tile_slot.delete(slot_owner[slot]);
      end
      if (slot_pins[slot] > 0)
        fail($sformatf("%s: slot %0d refilled with tile %h while pinned by %0d tokens", cause, slot, tile, slot_pins[slot]));
      if (slot_dirty[slot])
        fail($sformatf("%s: slot %0d refilled with tile %h before the write-back of tile %h was taken",
                       cause, slot, tile, slot_owner[slot]));
      if (fill_active[slot] && fill_completed[slot] != fill_requested[slot])
        fail($sformatf("%s: slot %0d refilled while the fill of tile %h is in flight", cause, slot, fill_tile[slot]));
      slot_valid[slot] = 1;
      slot_owner[slot] = tile;
      slot_dirty[slot] = 0;
      tile_slot[tile]  = slot;
      allocations++;
    endfunction

    // ------------------------------------------------------------------------
    // Rasterizer port
    // ------------------------------------------------------------------------

    function void on_record(logic [63:0] record);
      record_t entry;
      log($sformatf("record %h", record));
      entry.origin       = record[31:0];
      entry.mask         = record[35:32];
      entry.sequence_number = int'(record[45:36]);
      entry.accept_cycle = cycle;
      accept_cycle_of[entry.origin] = cycle;
      expected.push_back(entry);
      records++;
      lookups += popcount4(entry.mask);
    endfunction

    // ------------------------------------------------------------------------
    // Depth-test port
    // ------------------------------------------------------------------------

    // Checks one token and applies the depth test's writes. The dirty bits
    // of the retire notice are returned.
    function logic [3:0] on_token(logic [31:0] token, output int index);
      record_t     head;
      logic [3:0]  mask;
      logic [3:0]  clear;
      logic [3:0]  dirty;
      int          sequence_number;

      log($sformatf("token %h", token));
      index    = int'(token[5:0]);
      mask     = token[9:6];
      clear    = token[21:18];
      sequence_number = int'(token[31:22]);
      dirty    = 0;
      tokens++;

      if (expected.size() == 0) begin
        fail($sformatf("token %h with no record outstanding", token));
        return 0;
      end
      head = expected.pop_front();
      last_latency = cycle - head.accept_cycle;

      if (sequence_number != head.sequence_number || mask != head.mask)
        fail($sformatf("token sequence %0d mask %b, expected sequence %0d mask %b",
                       sequence_number, mask, head.sequence_number, head.mask));
      if (token_table[index].active)
        fail($sformatf("token index %0d given while still outstanding", index));

      token_index_used[index]     = 1;
      token_table[index].active   = 1;
      token_table[index].mask     = head.mask;
      token_table[index].sequence_number = head.sequence_number;
      tokens_outstanding++;
      if (tokens_outstanding > tokens_outstanding_max) tokens_outstanding_max = tokens_outstanding;

      for (int i = 0; i < 4; i++) begin
        logic [31:0] tile;
        int          way;
        int          slot;
        tile = record_tile(head.origin, i);
        way  = int'(token[10 + 2*i +: 2]);
        token_table[index].tile[i] = tile;
        token_table[index].slot[i] = NONE;
        if (!head.mask[i]) begin
          if (way != 0 || clear[i])
            fail($sformatf("token %0d: uncovered tile %0d has way %0d clear %b", head.sequence_number, i, way, clear[i]));
          continue;
        end
        slot = make_slot(tile, way);
        token_table[index].slot[i] = slot;
        if (clear[i])
          check_clear_tile(head.sequence_number, tile, slot);
        else
          check_resident_tile(head.sequence_number, tile, slot);
        slot_pins[slot]++;

        // Quads of the record
        if (random.chance(dirty_percent)) begin
          longint content;
          content = random.chance(clear_percent) ? 0 : new_version();
          golden[tile] = content;
          for (int k = 0; k < 4; k++) begin
            data_tile[slot][k]    = tile;
            data_content[slot][k] = content;
          end
          dirty[i] = 1;
        end
      end
      token_table[index].dirty = dirty;
      return dirty;
    endfunction

    function void check_clear_tile(int sequence_number, logic [31:0] tile, int slot);
      if (golden_of(tile) != 0)
        fail($sformatf("token %0d: tile %h marked clear but holds data %h", sequence_number, tile, golden_of(tile)));
      if (writeback_pending(tile))
        fail($sformatf("token %0d: tile %h filled as clear before its write-back was acknowledged", sequence_number, tile));
      if (slot_valid[slot] && slot_owner[slot] == tile && slot_pins[slot] > 0)
        fail($sformatf("token %0d: tile %h allocated again in slot %0d while pinned there", sequence_number, tile, slot));
      allocate(tile, slot, $sformatf("token %0d", sequence_number));
      fill_active[slot]  = 0;
      fill_checked[slot] = 1;
      for (int k = 0; k < 4; k++) begin
        data_tile[slot][k]    = tile;
        data_content[slot][k] = 0;
      end
    endfunction

    function void check_resident_tile(int sequence_number, logic [31:0] tile, int slot);
      longint want;
      int     count;
      if (!slot_valid[slot] || slot_owner[slot] != tile) begin
        fail($sformatf("token %0d: way of tile %h names slot %0d, which holds %s", sequence_number, tile, slot,
                       slot_valid[slot] ? $sformatf("tile %h", slot_owner[slot]) : "no tile"));
        return;
      end
      if (fill_active[slot] && !fill_checked[slot]) begin
        if (fill_completed[slot] != fill_requested[slot])
          fail($sformatf("token %0d: tile %h offered before its fill completed (sectors %b of %b)",
                         sequence_number, tile, fill_completed[slot], fill_requested[slot]));
        if (fill_requested[slot] != fill_expected[slot])
          fail($sformatf("token %0d: tile %h filled with sectors %b, its format needs %b",
                         sequence_number, tile, fill_requested[slot], fill_expected[slot]));
        fill_checked[slot] = 1;
      end
      want  = golden_of(tile);
      count = (content_of(tile) == want && format_of(tile) != 0) ? format_sectors(format_of(tile)) : 4;
      for (int k = 0; k < count; k++) begin
        if (data_tile[slot][k] != tile || data_content[slot][k] != want) begin
          fail($sformatf("token %0d: slot %0d sector %0d holds tile %h data %h, expected tile %h data %h",
                         sequence_number, slot, k, data_tile[slot][k], data_content[slot][k], tile, want));
          break;
        end
      end
    endfunction

    function void on_retire(int index, logic [3:0] dirty);
      if (!token_table[index].active) begin
        fail($sformatf("retire of index %0d that is not outstanding", index));
        return;
      end
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = token_table[index].slot[i];
        if (!token_table[index].mask[i] || slot == NONE) continue;
        if (slot_pins[slot] > 0) slot_pins[slot]--;
        if (dirty[i] && slot_valid[slot] && slot_owner[slot] == token_table[index].tile[i])
          slot_dirty[slot] = 1;
      end
      token_table[index].active = 0;
      tokens_outstanding--;
    endfunction

    // ------------------------------------------------------------------------
    // L2 request port
    // ------------------------------------------------------------------------

    // Checks a request and returns the content that L2 will return for it.
    function longint on_request(logic [63:0] request);
      int kind;
      kind = int'(request[63:62]);
      log($sformatf("request %h", request));
      if (credits <= 0)
        fail($sformatf("request %h sent without a credit", request));
      credits--;
      if (request[47:43] != 0 || request[55] != 0 || request[61:58] != 0)
        fail($sformatf("request %h has reserved bits set", request));
      if (kind == 0) return on_sector_request(request);
      if (kind == 1) on_fetch_request(request);
      else fail($sformatf("request %h of unknown kind", request));
      return 0;
    endfunction

    function longint on_sector_request(logic [63:0] request);
      logic [31:0] tile;
      int          slot;
      int          entry;
      int          sector;
      tile   = request[31:0];
      slot   = int'(request[42:32]);
      entry  = int'(request[54:48]);
      sector = int'(request[57:56]);
      sectors++;

      if ((slot >> 2) != ((tile_bank(tile) << 7) | tile_set(tile)))
        fail($sformatf("fill of tile %h names slot %0d outside its bank and set", tile, slot));
      if (entry >= TRACKER_ENTRIES) begin
        fail($sformatf("fill of tile %h names tracker entry %0d", tile, entry));
        return content_of(tile);
      end
      if (writeback_pending(tile))
        fail($sformatf("sector of tile %h requested before its write-back was acknowledged", tile));

      if (!(fill_active[slot] && fill_tile[slot] == tile && fill_entry[slot] == entry && !fill_requested[slot][sector])) begin
        allocate(tile, slot, $sformatf("fill of tile %h", tile));
        fill_active[slot]    = 1;
        fill_tile[slot]      = tile;
        fill_entry[slot]     = entry;
        fill_expected[slot]  = sector_mask(format_of(tile));
        fill_requested[slot] = 0;
        fill_completed[slot] = 0;
        fill_checked[slot]   = 0;
      end
      if (!fill_expected[slot][sector])
        fail($sformatf("sector %0d of tile %h requested, its format %0d needs %b",
                       sector, tile, format_of(tile), fill_expected[slot]));
      fill_requested[slot][sector] = 1;

      if (entry_outstanding[entry] != 0 && entry_slot[entry] != slot)
        fail($sformatf("tracker entry %0d used for slot %0d while slot %0d is outstanding", entry, slot, entry_slot[entry]));
      if (entry_outstanding[entry][sector])
        fail($sformatf("tracker entry %0d requests sector %0d twice", entry, sector));
      if (entry_outstanding[entry] == 0) begin
        entries_busy++;
        if (entries_busy > entries_busy_max) entries_busy_max = entries_busy;
        if (entry_free_cycle[entry] >= 0) begin
          reuse_gap_sum += cycle - entry_free_cycle[entry];
          reuse_gap_count++;
        end
      end
      entry_outstanding[entry][sector] = 1;
      entry_slot[entry] = slot;
      return content_of(tile);
    endfunction

    function void on_fetch_request(logic [63:0] request);
      logic [28:0] line;
      int          entry;
      line  = request[28:0];
      entry = int'(request[54:48]);
      fetches++;
      if (request[31:29] != 0 || request[42:32] != 0 || request[57:56] != 0 || entry >= FETCH_ENTRIES)
        fail($sformatf("metadata request %h has a bad field", request));
      if (entry >= FETCH_ENTRIES) return;
      if (fetch_busy[entry])
        fail($sformatf("fetch entry %0d reused while its fetch of line %h is in flight", entry, fetch_line[entry]));
      if (line_fetching.exists(line) && line_fetching[line] > 0)
        fail($sformatf("second fetch of metadata line %h while one is in flight", line));
      if (line_writeback_pending(line))
        fail($sformatf("fetch of metadata line %h while a tile of it has an unacknowledged write-back", line));
      if (fetch_free_cycle[entry] >= 0) begin
        fetch_gap_sum += cycle - fetch_free_cycle[entry];
        fetch_gap_count++;
      end
      fetch_busy[entry]  = 1;
      fetch_line[entry]  = line;
      line_fetching[line] = line_fetching.exists(line) ? line_fetching[line] + 1 : 1;
    endfunction

    function void on_credit();
      credits++;
    endfunction

    // ------------------------------------------------------------------------
    // L2 completion port
    // ------------------------------------------------------------------------

    function void on_sector_completion(logic [31:0] tile, int slot, int entry, int sector, longint content);
      log($sformatf("completion tile %h slot %0d entry %0d sector %0d", tile, slot, entry, sector));
      data_tile[slot][sector]    = tile;
      data_content[slot][sector] = content;
      completions++;
      if (fill_active[slot] && fill_tile[slot] == tile) fill_completed[slot][sector] = 1;
      if (entry < TRACKER_ENTRIES && entry_outstanding[entry][sector]) begin
        entry_outstanding[entry][sector] = 0;
        if (entry_outstanding[entry] == 0) begin
          entries_busy--;
          entry_free_cycle[entry] = cycle;
        end
      end
    endfunction

    function void on_fetch_completion(int entry, logic [28:0] line);
      log($sformatf("metadata completion entry %0d line %h formats %h", entry, line, line_formats(line)));
      if (entry < FETCH_ENTRIES) begin
        fetch_busy[entry]       = 0;
        fetch_free_cycle[entry] = cycle;
      end
      if (line_fetching.exists(line) && line_fetching[line] > 0) line_fetching[line]--;
      line_fetched[line] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // L2 write-back port
    // ------------------------------------------------------------------------

    function void on_writeback_offered(logic [63:0] request);
      logic [31:0] tile;
      int          slot;
      int          index;
      tile  = request[31:0];
      slot  = int'(request[42:32]);
      index = int'(request[47:44]);
      log($sformatf("write-back offered %h", request));
      if (request[43] != 0 || request[63:48] != 0)
        fail($sformatf("write-back %h has reserved bits set", request));
      if ((slot >> 2) != ((tile_bank(tile) << 7) | tile_set(tile)))
        fail($sformatf("write-back of tile %h names slot %0d outside its bank and set", tile, slot));
      if (writeback[index].active)
        fail($sformatf("write-back index %0d offered while outstanding", index));
      if (!slot_valid[slot] || slot_owner[slot] != tile)
        fail($sformatf("write-back of tile %h from slot %0d, which holds %s", tile, slot,
                       slot_valid[slot] ? $sformatf("tile %h", slot_owner[slot]) : "no tile"));
      else if (!slot_dirty[slot])
        fail($sformatf("write-back of tile %h from slot %0d, which is not dirty", tile, slot));
      if (slot_pins[slot] > 0)
        fail($sformatf("write-back of tile %h from slot %0d while it is pinned", tile, slot));
      tile_writebacks[tile] = tile_writebacks.exists(tile) ? tile_writebacks[tile] + 1 : 1;
    endfunction

    // Copies the slot out and returns the format in which L2 stores it.
    function int on_writeback_taken(logic [63:0] request, int forced_format);
      logic [31:0] tile;
      int          slot;
      int          index;
      longint      content;
      int          format;
      tile    = request[31:0];
      slot    = int'(request[42:32]);
      index   = int'(request[47:44]);
      content = data_content[slot][0];
      writebacks++;
      for (int k = 0; k < 4; k++) begin
        if (data_tile[slot][k] != tile || data_content[slot][k] != content) begin
          fail($sformatf("write-back of tile %h copies slot %0d sector %0d holding tile %h data %h",
                         tile, slot, k, data_tile[slot][k], data_content[slot][k]));
          break;
        end
      end
      if (content == 0) format = 0;
      else if (forced_format > 0) format = forced_format;
      else format = random.range(1, 3);
      writeback[index].active  = 1;
      writeback[index].tile    = tile;
      writeback[index].slot    = slot;
      writeback[index].content = content;
      writeback[index].format  = format;
      if (slot_valid[slot] && slot_owner[slot] == tile) begin
        slot_dirty[slot] = 0;
        slot_valid[slot] = 0;
        if (tile_slot.exists(tile) && tile_slot[tile] == slot) tile_slot.delete(tile);
      end
      return format;
    endfunction

    function void on_ack(int index);
      logic [31:0] tile;
      if (!writeback[index].active) return;
      tile = writeback[index].tile;
      log($sformatf("acknowledgement %0d tile %h format %0d", index, tile, writeback[index].format));
      memory_content[tile] = writeback[index].content;
      memory_format[tile]  = writeback[index].format;
      writeback[index].active = 0;
      if (tile_writebacks.exists(tile) && tile_writebacks[tile] > 0) tile_writebacks[tile]--;
    endfunction

    // ------------------------------------------------------------------------
    // Idle and end checks
    // ------------------------------------------------------------------------

    function bit quiet();
      return expected.size() == 0 && tokens_outstanding == 0 && entries_busy == 0 && writebacks_outstanding() == 0
             && fetches_outstanding() == 0;
    endfunction

    function int writebacks_outstanding();
      int count;
      count = 0;
      for (int i = 0; i < WRITEBACK_ENTRIES; i++) if (writeback[i].active) count++;
      return count;
    endfunction

    function int fetches_outstanding();
      int count;
      count = 0;
      for (int i = 0; i < FETCH_ENTRIES; i++) if (fetch_busy[i]) count++;
      return count;
    endfunction

    function int dirty_slots();
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++) if (slot_valid[s] && slot_dirty[s]) count++;
      return count;
    endfunction

    // Every tag is invalid after a flush.
    function void invalidate_all();
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s]  = 0;
        fill_active[s] = 0;
      end
      tile_slot.delete();
      line_fetched.delete();
    endfunction

  endclass

  zts_reference reference = new();

endpackage
