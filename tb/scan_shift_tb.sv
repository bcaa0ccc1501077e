`timescale 1ns/1ps

// Scan shift through every chain of a stitched kgeo netlist
module scan_shift_tb;

    localparam int CHAINS = 8;

    // Shift mode
    // Both clocks run in phase at 20 MHz. The reset pins stay high, because
    // in scan mode they drive every internal reset directly.
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;
    logic scan_en = 1'b1;
    logic scan_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire ev_ready;
    wire att_ready;
    wire res_valid;
    wire [95:0] res_data;
    wire reg_ack;
    wire [31:0] reg_rdata;

    kgeo dut (
        .clk_core  (clk_core),
        .clk_reg   (clk_reg),
        .rst_core_n(rst_core_n),
        .rst_reg_n (rst_reg_n),
        .ev_valid  (1'b0),
        .ev_ready  (ev_ready),
        .ev_data   (64'd0),
        .att_valid (1'b0),
        .att_ready (att_ready),
        .att_last  (1'b0),
        .att_data  (32'd0),
        .res_valid (res_valid),
        .res_ready (1'b0),
        .res_data  (res_data),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (12'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Chain lengths from the layout's chain report
    int length [CHAINS];
    int window;
    int cycles;

    // Patterns
    // Each chain gets its own 31-bit sequence, so a chain that is short,
    // long or crossed with another cannot match.
    bit pattern [CHAINS][];

    function automatic void make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit [30:0] state = 31'h1234_567 + 31'(chain) * 31'h0135_7913;
            pattern[chain] = new[cycles];
            for (int n = 0; n < cycles; n++) begin
                pattern[chain][n] = state[30];
                state = {state[29:0], state[30] ^ state[27]};
            end
        end
    endfunction

    // Shift and compare
    // scan_in changes 10 ns after a rising edge and scan_out is read 40 ns
    // after it. After edge m a chain of length L shows the bit shifted in
    // before edge m - L + 1, and it shows only unknowns before edge L - 1,
    // since every flop starts unknown.
    int first_known [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic first_value [CHAINS];

    initial begin
        bit missing = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
                $error("SCAN FAIL no +chain_length%0d given", chain);
                missing = 1;
            end
        end
        if (!$value$plusargs("window=%d", window)) begin
            window = 64;
        end
        if (missing) begin
            $finish;
        end

        cycles = window;
        foreach (length[chain]) begin
            if (length[chain] + window > cycles) begin
                cycles = length[chain] + window;
            end
            first_known[chain] = -1;
            first_mismatch[chain] = -1;
        end
        make_patterns();

        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        #25.0;
        for (int edge_index = 0; edge_index < cycles; edge_index++) begin
            clk_core = 1'b1;
            clk_reg = 1'b1;
            #10.0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][(edge_index + 1) % cycles];
            end
            #15.0;
            clk_core = 1'b0;
            clk_reg = 1'b0;
            #15.0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                compare(chain, edge_index);
            end
            #10.0;
        end

        report();
        $finish;
    end

    task automatic compare(int chain, int edge_index);
        int source = edge_index - length[chain] + 1;
        logic value = scan_out[chain];
        if (!$isunknown(value) && first_known[chain] < 0) begin
            first_known[chain] = edge_index;
        end
        if (source < 0) begin
            return;
        end
        compared[chain]++;
        if (value !== logic'(pattern[chain][source])) begin
            if (mismatches[chain] == 0) begin
                first_mismatch[chain] = edge_index;
                first_value[chain] = value;
            end
            mismatches[chain]++;
        end
    endtask

    task automatic report();
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && first_known[chain] == length[chain] - 1 && compared[chain] >= window) begin
                $display("SCAN chain %0d length %0d ok, %0d bits compared", chain, length[chain], compared[chain]);
            end else begin
                failed++;
                $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong, first after edge %0d (read %b), first known bit after edge %0d where %0d is expected",
                         chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain],
                         first_value[chain], first_known[chain], length[chain] - 1);
            end
        end
        if (failed > 0) begin
            $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
        end
    endtask

endmodule
