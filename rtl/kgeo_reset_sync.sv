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
    // Kit multiplexers, so that synthesis cannot fold the pin into the
    // functional path and let the raw reset reach the synchronous resets.
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0(stage[1]),
        .A1(rst_pin_n),
        .S (scan_mode),
        .X (rst_n)
    );

    sky130_fd_sc_hd__mux2_1 u_bypass_sync (
        .A0(edge_aligned),
        .A1(rst_pin_n),
        .S (scan_mode),
        .X (rst_sync_n)
    );

endmodule
