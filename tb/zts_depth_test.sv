// ----------------------------------------------------------------------------
// zts_depth_test.sv - depth-test model: tokens in, retire notices out
// ----------------------------------------------------------------------------

module zts_depth_test (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dt_token_valid,
    input  logic [31:0] dt_token,
    output logic        dt_token_ready,
    output logic        dt_retire_valid,
    output logic [5:0]  dt_retire_token,
    output logic [3:0]  dt_retire_dirty
);

  import zts_tb_pkg::*;

  typedef struct {
    int         index;
    logic [3:0] dirty;
    longint     due;
  } retire_t;

  // Ready and retire behaviour
  int           ready_percent;
  bit           ready_hold;
  int           retire_min;
  int           retire_max;
  bit           retire_in_order;
  bit           retire_shuffled;
  bit           garbage_in_reset;
  int unsigned  hold_tile[int unsigned];

  // Observations
  retire_t      retires[$];
  logic [5:0]   stale_index[$];
  longint       taken;
  longint       bubbles;
  bit           count_bubbles;
  random_source random;

  initial begin
    dt_token_ready    = 0;
    dt_retire_valid   = 0;
    dt_retire_token   = 0;
    dt_retire_dirty   = 0;
    ready_percent     = 100;
    ready_hold        = 0;
    retire_min        = 2;
    retire_max        = 30;
    retire_in_order   = 0;
    retire_shuffled   = 0;
    garbage_in_reset  = 0;
    taken             = 0;
    bubbles           = 0;
    count_bubbles     = 0;
    random            = new(23);
  end

  // Tokens naming a held tile are not retired until the tile is released.
  function automatic void hold(logic [31:0] tile);
    hold_tile[tile] = 1;
  endfunction

  function automatic void release_tile(logic [31:0] tile);
    if (hold_tile.exists(tile)) hold_tile.delete(tile);
  endfunction

  function automatic bit held(int index);
    for (int i = 0; i < 4; i++)
      if (reference.token_table[index].mask[i] && hold_tile.exists(reference.token_table[index].tile[i])) return 1;
    return 0;
  endfunction

  function automatic void inject_stale(int index);
    stale_index.push_back(6'(index));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      retires.delete();
      dt_token_ready  <= random.chance(50);
      dt_retire_valid <= garbage_in_reset && random.chance(50);
      dt_retire_token <= 6'(random.next());
      dt_retire_dirty <= 4'(random.next());
    end else begin
      int pick;

      // Token
      if (count_bubbles && dt_token_ready && !dt_token_valid) bubbles++;
      if (dt_token_valid && dt_token_ready) begin
        int         index;
        logic [3:0] dirty;
        retire_t    item;
        dirty = reference.on_token(dt_token, index);
        item.index = index;
        item.dirty = dirty | (4'(random.next()) & ~reference.token_table[index].mask);
        item.due   = reference.cycle + random.range(retire_min, retire_max);
        retires.push_back(item);
        taken++;
      end
      dt_token_ready <= !ready_hold && random.chance(ready_percent);

      // Retire notice, one a cycle
      pick = -1;
      for (int i = 0; i < retires.size(); i++) begin
        if (retires[i].due <= reference.cycle && !held(retires[i].index)) begin
          pick = i;
          break;
        end
        if (retire_in_order) break;
      end
      if (retire_shuffled && pick >= 0) begin
        int due[$];
        due.delete();
        for (int i = pick; i < retires.size(); i++)
          if (retires[i].due <= reference.cycle && !held(retires[i].index)) due.push_back(i);
        pick = due[random.range(0, due.size() - 1)];
      end
      if (stale_index.size() > 0) begin
        logic [5:0] index;
        index = stale_index.pop_front();
        dt_retire_valid <= 1;
        dt_retire_token <= index;
        dt_retire_dirty <= 4'b1111;
        reference.stale_sent++;
      end else if (pick >= 0) begin
        // Late notices overtake each other, so the order is free.
        if (!retire_in_order && pick + 1 < retires.size() && retires[pick + 1].due <= reference.cycle
            && !held(retires[pick + 1].index) && random.chance(50))
          pick = pick + 1;
        reference.on_retire(retires[pick].index, retires[pick].dirty);
        dt_retire_valid <= 1;
        dt_retire_token <= 6'(retires[pick].index);
        dt_retire_dirty <= retires[pick].dirty;
        retires.delete(pick);
      end else begin
        // Idle payload at random
        dt_retire_valid <= 0;
        dt_retire_token <= 6'(random.next());
        dt_retire_dirty <= 4'(random.next());
      end
    end
  end

endmodule
