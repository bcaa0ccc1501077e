// Port-0 wrapper of sky130_sram_1kbyte_1rw1r_8x1024_8
module kgeo_sram_8x1024 (
    input  wire          clk,
    input  wire          rst_sync_n,
    input  wire          cs,
    input  wire          we,
    input  wire  [9:0]   addr,
    input  wire  [7:0]   wdata,
    output logic [7:0]   rdata
);

    logic         csb_q;
    logic         web_q;
    logic [9:0]   addr_q;
    logic [7:0]   wdata_q;
    logic [7:0]   dout;

    // Request register
    // Plain flops with a synchronous clear, so chip select falls on a clock
    // edge and a reset never cuts a write in half. The strobes are kept
    // active low, so that a flop drives every macro input.
    always_ff @(posedge clk) begin
        csb_q <= ~(cs & rst_sync_n);
        web_q <= ~(we & rst_sync_n);
        addr_q <= addr;
        wdata_q <= wdata;
    end

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0  (clk),
        .csb0  (csb_q),
        .web0  (web_q),
        .wmask0(1'b1),
        .addr0 (addr_q),
        .din0  (wdata_q),
        .dout0 (dout),
        .clk1  (1'b0),
        .csb1  (1'b1),
        .addr1 (10'd0),
        .dout1 ()
    );

    // Read data register
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
