// ----------------------------------------------------------------------------
// zts_sram_sp_256x64.v - 256x64 single-port memory wrapper
// ----------------------------------------------------------------------------

module zts_sram_sp_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 memory (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
