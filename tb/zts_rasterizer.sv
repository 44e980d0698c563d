// ----------------------------------------------------------------------------
// zts_rasterizer.sv - coverage-record source for the zts testbench
// ----------------------------------------------------------------------------

module zts_rasterizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rast_ready,
    output logic        rast_valid,
    output logic [63:0] rast_record
);

  import zts_tb_pkg::*;

  logic [63:0]  pending[$];
  int           valid_percent;
  bit           garbage_in_reset;
  bit           offered;
  int           sequence_number;
  longint       accepted;
  random_source random;

  initial begin
    rast_valid       = 0;
    rast_record      = 0;
    valid_percent    = 100;
    garbage_in_reset = 0;
    offered          = 0;
    sequence_number  = 0;
    accepted         = 0;
    random           = new(11);
  end

  // Queue one record with the next sequence number.
  function automatic void send(logic [31:0] origin, logic [3:0] mask);
    pending.push_back(make_record(origin, mask, sequence_number));
    sequence_number = (sequence_number + 1) % 1024;
  endfunction

  function automatic int backlog();
    return pending.size() + int'(offered);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Records offered in reset must never be taken.
      offered     <= 0;
      rast_valid  <= garbage_in_reset && random.chance(50);
      rast_record <= {random.next(), random.next()};
    end else begin
      bit held;
      held = offered;
      if (rast_valid && rast_ready && offered) begin
        reference.on_record(rast_record);
        void'(pending.pop_front());
        accepted++;
        held = 0;
      end
      if (held) begin
        rast_valid <= 1;
      end else if (pending.size() > 0 && random.chance(valid_percent)) begin
        rast_valid  <= 1;
        rast_record <= pending[0];
        offered     <= 1;
      end else begin
        rast_valid  <= 0;
        rast_record <= {random.next(), random.next()};
        offered     <= 0;
      end
    end
  end

endmodule
