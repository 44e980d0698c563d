// ----------------------------------------------------------------------------
// zts_ahb_master.sv - AHB-Lite master and bus ready for the zts testbench
// ----------------------------------------------------------------------------

module zts_ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        ahb_hsel,
    output logic [11:0] ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    output logic        ahb_hready,
    input  logic [31:0] ahb_hrdata,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp
);

  import zts_tb_pkg::*;

  typedef struct {
    int          id;
    bit          to_zts;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          back_to_back;
  } command_t;

  // Commands are queued by the bench and run here, because a timed task
  // called from another module cannot drive this module's outputs.
  command_t     commands[$];
  command_t     address_command;
  command_t     data_command;
  bit           address_busy;
  bit           data_busy;
  int           data_waits;
  int           next_id;
  int           done_id;
  logic [31:0]  result_data[int];
  bit           result_error[int];
  int           result_waits[int];

  // Data phase owner: zts, or another slave that answers at once
  logic         data_phase_zts;
  logic         other_ready;
  logic         previous_resp;
  logic         previous_readyout;
  bit           checks_on;

  assign ahb_hready = data_phase_zts ? ahb_hreadyout : other_ready;

  initial begin
    ahb_hsel          = 0;
    ahb_haddr         = 0;
    ahb_htrans        = 0;
    ahb_hwrite        = 0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = 0;
    data_phase_zts    = 0;
    other_ready       = 1;
    previous_resp     = 0;
    previous_readyout = 1;
    checks_on         = 0;
    address_busy      = 0;
    data_busy         = 0;
    data_waits        = 0;
    next_id           = 0;
    done_id           = -1;
  end

  // --------------------------------------------------------------------------
  // Bench side
  // --------------------------------------------------------------------------

  function automatic int submit(bit to_zts, bit write, logic [11:0] address, logic [31:0] wdata,
                                logic [2:0] size, bit back_to_back);
    command_t command;
    command.id           = next_id;
    command.to_zts       = to_zts;
    command.write        = write;
    command.address      = address;
    command.wdata        = wdata;
    command.size         = size;
    command.back_to_back = back_to_back;
    commands.push_back(command);
    next_id++;
    return command.id;
  endfunction

  function automatic bit finished(int id);
    return done_id >= id;
  endfunction

  // --------------------------------------------------------------------------
  // Bus side
  // --------------------------------------------------------------------------

  function automatic void drive_address(command_t command);
    ahb_hsel   <= command.to_zts;
    ahb_haddr  <= command.to_zts ? command.address : 12'hFFC;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= command.write;
    ahb_hsize  <= command.size;
  endfunction

  // A new transfer starts on the falling edge, clear of the sampling edge.
  always @(negedge hclk) begin
    if (!address_busy && !data_busy && commands.size() > 0) begin
      address_command = commands.pop_front();
      address_busy    = 1;
      drive_address(address_command);
    end
  end

  always @(posedge hclk) begin
    // Data phase ends
    if (data_busy) data_waits++;
    if (data_busy && ahb_hready) begin
      result_data[data_command.id]  = ahb_hrdata;
      result_error[data_command.id] = data_command.to_zts && ahb_hresp;
      result_waits[data_command.id] = data_waits;
      done_id   = data_command.id;
      data_busy = 0;
    end

    // Address phase taken
    if (address_busy && ahb_hready) begin
      data_command = address_command;
      data_busy    = 1;
      data_waits   = 0;
      address_busy = 0;
      ahb_hwdata <= address_command.wdata;
      if (commands.size() > 0 && commands[0].back_to_back) begin
        address_command = commands.pop_front();
        address_busy    = 1;
        drive_address(address_command);
      end else begin
        ahb_hsel   <= 0;
        ahb_htrans <= 2'b00;
      end
    end

    // Bus state and the two-cycle error response
    if (ahb_hready) data_phase_zts <= ahb_hsel && ahb_htrans[1];
    if (checks_on && data_phase_zts) begin
      if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_readyout))
        reference.fail("AHB error response without its first cycle");
      if (previous_resp && !previous_readyout && !(ahb_hresp && ahb_hreadyout))
        reference.fail("AHB error response not ended in its second cycle");
    end
    if (checks_on && hresetn && !data_phase_zts && ahb_hresp)
      reference.fail("ahb_hresp high outside a data phase of zts");
    previous_resp     <= data_phase_zts && ahb_hresp;
    previous_readyout <= ahb_hreadyout;
  end

endmodule
