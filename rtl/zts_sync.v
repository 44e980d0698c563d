// ----------------------------------------------------------------------------
// zts_sync.v - two-flop synchronizer
// ----------------------------------------------------------------------------

module zts_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        if (reset) begin
            first_stage  <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage  <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
