`timescale 1ns/1ps

// Four-state check that no control output of kgeo is unknown after reset
module xstate_tb;

    // Clocks
    // The register clock is offset so that its rising edges never meet the
    // core clock's.
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;

    always #6.25 clk_core = ~clk_core;

    initial begin
        #10.0;
        forever #20.0 clk_reg = ~clk_reg;
    end

    // Pins
    logic rst_core_n;
    logic rst_reg_n;
    logic ev_valid = 1'b0;
    wire ev_ready;
    logic [63:0] ev_data = '0;
    logic att_valid = 1'b0;
    wire att_ready;
    logic att_last = 1'b0;
    logic [31:0] att_data = '0;
    wire res_valid;
    logic res_ready = 1'b1;
    wire [95:0] res_data;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    kgeo dut (
        .clk_core  (clk_core),
        .clk_reg   (clk_reg),
        .rst_core_n(rst_core_n),
        .rst_reg_n (rst_reg_n),
        .ev_valid  (ev_valid),
        .ev_ready  (ev_ready),
        .ev_data   (ev_data),
        .att_valid (att_valid),
        .att_ready (att_ready),
        .att_last  (att_last),
        .att_data  (att_data),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Monitor
    // Outputs are sampled on both edges of both clocks once the reset has
    // been held for its minimum length.
    localparam int MAX_REPORTS = 20;
    localparam real MIN_RESET_NS = 160.0;

    logic watching = 1'b0;
    int samples = 0;
    int unknowns = 0;
    int unknown_count [5] = '{default: 0};
    realtime first_unknown [5];
    string output_name [5] = '{"ev_ready", "att_ready", "res_valid", "reg_ack", "scan_out"};

    task automatic sample(string edge_name);
        logic [4:0] unknown;
        unknown = {$isunknown(ev_ready), $isunknown(att_ready), $isunknown(res_valid),
                   $isunknown(reg_ack), $isunknown(scan_out)};
        samples++;
        for (int i = 0; i < 5; i++) begin
            if (unknown[4 - i]) begin
                if (unknown_count[i] == 0) begin
                    first_unknown[i] = $realtime;
                end
                unknown_count[i]++;
            end
        end
        if (unknown != 0) begin
            unknowns++;
            if (unknowns <= MAX_REPORTS) begin
                $display("XSTATE unknown at %0.3f ns (%s): ev_ready=%b att_ready=%b res_valid=%b reg_ack=%b scan_out=%b",
                         $realtime, edge_name, ev_ready, att_ready, res_valid, reg_ack, scan_out);
            end
        end
    endtask

    always @(clk_core) begin
        if (watching) begin
            #1.0 sample("clk_core");
        end
    end

    always @(clk_reg) begin
        if (watching) begin
            #1.0 sample("clk_reg");
        end
    end

    int results = 0;

    always @(posedge clk_core) begin
        if (res_valid === 1'b1 && res_ready) begin
            results++;
        end
    end

    // Register access on clk_reg
    task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge clk_reg);
        #2.0;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        fork
            begin
                wait (reg_ack === 1'b1);
            end
            begin
                repeat (40) @(posedge clk_reg);
                $error("XSTATE register access to 0x%03h not acknowledged", address);
            end
        join_any
        disable fork;
        @(posedge clk_reg);
        #2.0;
        reg_req = 1'b0;
        wait (reg_ack !== 1'b1);
    endtask

    // One transfer on the attitude or event link
    // Ready is read in the middle of the cycle, where it holds its value at
    // the next rising edge.
    task automatic link_transfer(input bit event_link, input int limit);
        logic ready;
        int waited = 0;
        if (event_link) begin
            ev_valid = 1'b1;
        end else begin
            att_valid = 1'b1;
        end
        do begin
            @(negedge clk_core);
            ready = event_link ? ev_ready : att_ready;
            @(posedge clk_core);
            waited++;
        end while (ready !== 1'b1 && waited < limit);
        #2.0;
        ev_valid = 1'b0;
        att_valid = 1'b0;
        if (ready !== 1'b1) begin
            $error("XSTATE %s transfer not taken within %0d cycles", event_link ? "event" : "attitude", limit);
        end
    endtask

    // Stimulus
    // After the idle check, one register write and read, one attitude sample
    // and one event run through the block, so that the valid and ready
    // paths are also seen while they change.
    localparam int IDLE_CORE_CYCLES = 64;
    localparam int TRAFFIC_CORE_CYCLES = 240;

    // The reset pins start unknown like every flop and fall before the first
    // clock edge, so the asynchronous clears see an edge.
    initial begin
        #1.0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #(MIN_RESET_NS - 1.0);
        watching = 1'b1;
        #1.0;
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;

        repeat (IDLE_CORE_CYCLES) @(posedge clk_core);

        register_access(1'b1, 12'h020, 32'h0000_0001);
        register_access(1'b0, 12'h000, 32'h0);

        @(posedge clk_core);
        #2.0;
        att_data = 32'h0000_0000;
        link_transfer(1'b0, 64);
        att_data = 32'h4000_0000;
        link_transfer(1'b0, 64);
        att_data = 32'h0;
        link_transfer(1'b0, 64);
        link_transfer(1'b0, 64);
        att_last = 1'b1;
        link_transfer(1'b0, 64);
        att_last = 1'b0;

        ev_data = {32'h0000_0100, 10'd512, 10'd512, 12'd100};
        link_transfer(1'b1, 64);

        repeat (TRAFFIC_CORE_CYCLES) @(posedge clk_core);

        for (int i = 0; i < 5; i++) begin
            if (unknown_count[i] > 0) begin
                $display("XSTATE output %s unknown in %0d samples, first at %0.3f ns",
                         output_name[i], unknown_count[i], first_unknown[i]);
            end
        end
        if (unknowns > 0 || results != 1 || samples == 0) begin
            $error("XSTATE FAIL %0d of %0d samples had an unknown control output, and the event gave %0d results",
                   unknowns, samples, results);
        end else begin
            $display("XSTATE PASS %0d samples, no unknown control output, one result", samples);
        end
        $finish;
    end

endmodule
