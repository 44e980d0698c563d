// ----------------------------------------------------------------------------
// zts_unknown_output.v - zts ports with rast_ready from an unreset flop
// ----------------------------------------------------------------------------

// A bad input for the four-state reset simulation: rast_ready comes from a
// flop that no reset clears, so it stays unknown and the check must fail.
module zts (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        rast_valid,
    output wire        rast_ready,
    input  wire [63:0] rast_record,
    output wire        dt_token_valid,
    input  wire        dt_token_ready,
    output wire [31:0] dt_token,
    input  wire        dt_retire_valid,
    input  wire [5:0]  dt_retire_token,
    input  wire [3:0]  dt_retire_dirty,
    output wire        l2_req_valid,
    output wire [63:0] l2_req,
    input  wire        l2_req_credit,
    input  wire        l2_cpl_valid,
    input  wire [31:0] l2_cpl,
    output wire        l2_wb_valid,
    output wire [63:0] l2_wb,
    input  wire        l2_wb_ready,
    input  wire        l2_wb_ack_valid,
    input  wire [5:0]  l2_wb_ack,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    reg ready;

    always @(posedge clk) begin
        if (rast_valid) begin
            ready <= 1'b1;
        end
    end

    assign rast_ready     = ready;
    assign dt_token_valid = 1'b0;
    assign dt_token       = 32'd0;
    assign l2_req_valid   = 1'b0;
    assign l2_req         = 64'd0;
    assign l2_wb_valid    = 1'b0;
    assign l2_wb          = 64'd0;
    assign ahb_hrdata     = 32'd0;
    assign ahb_hreadyout  = 1'b1;
    assign ahb_hresp      = 1'b0;
    assign scan_out       = 9'd0;

endmodule
