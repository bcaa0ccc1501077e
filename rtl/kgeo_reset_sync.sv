// Reset synchronizer for one clock domain.
// rst_n is asserted as soon as the pin falls and released on the second clock
// edge after it rises. rst_sync_n follows it one flop later, so it changes only
// on clock edges, for the logic that feeds memories and the register crossing.
// In scan mode both outputs come straight from the pin.
module kgeo_reset_sync (
    input  wire  clk,
    input  wire  rst_pin_n,
    input  wire  scan_mode,
    output logic rst_n,
    output logic rst_sync_n
);

    logic [1:0] stage;
    logic       edge_aligned;

    always_ff @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        edge_aligned <= stage[1];
    end

    // Test bypass
    assign rst_n = scan_mode ? rst_pin_n : stage[1];
    assign rst_sync_n = scan_mode ? rst_pin_n : edge_aligned;

endmodule
