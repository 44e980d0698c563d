// ----------------------------------------------------------------------------
// fakeram_256x64.v - simulation model of the 256x64 single-port macro
// ----------------------------------------------------------------------------

// A write cycle returns the old word on rd_out. The read data holds while
// ce_in is low. Contents are not initialised.
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] words [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= words[addr_in];
            if (we_in) begin
                words[addr_in] <= wd_in;
            end
        end
    end

endmodule
