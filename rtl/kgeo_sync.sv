// Two-flop synchronizer
module kgeo_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  wire  clk,
    input  wire  rst_n,
    input  wire  d,
    output logic q
);

    logic first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= RESET_VALUE;
            q <= RESET_VALUE;
        end else begin
            first <= d;
            q <= first;
        end
    end

endmodule
