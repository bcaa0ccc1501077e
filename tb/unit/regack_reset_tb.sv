// Testbench of reg_ack across a reset of one domain, on the whole kgeo top
`timescale 1ns / 1ps

module regack_reset_tb;

    import kgeo_tb_pkg::*;

    localparam real         REG_PERIOD = 40.0;
    localparam real         RESET_NS = 160.0;
    localparam real         INPUT_DELAY = 4.0;
    localparam real         SAMPLE_DELAY = 2.0;
    localparam real         EDGE_CLEARANCE = 0.5;
    localparam real         REPORT_OFFSET = 13.0;
    localparam real         SWEEP_FIRST = 1.0;
    localparam real         SWEEP_STEP = 2.0;
    localparam int          RANDOM_OFFSETS = 6;
    localparam real         ACCESS_FIRST = 0.5;
    localparam real         ACCESS_STEP = 2.0;
    localparam int          FALL_EDGE = 2;
    localparam int          PORT_RELEASE_EDGES = 3;
    localparam int          ACK_CYCLES_MAX = 12;
    localparam logic [11:0] ADDR_ATT_SLOT = 12'h020;

    // Clocks and resets
    real  core_period = 12.5;
    real  core_phase;
    real  reg_phase;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;

    kgeo_tb_random rng;

    initial begin
        longint unsigned seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($value$plusargs("core_period_ns=%f", core_period));
        rng = new(seed ^ 64'h2545F4914F6CDD1D);
        core_phase = rng.uniform(0.5, core_period - 0.5);
        reg_phase = rng.uniform(0.5, REG_PERIOD - 0.5);
        $display("seed %0d, clk_core period %0.3f ns, phases %0.3f and %0.3f ns", seed, core_period, core_phase,
                 reg_phase);
        fork
            begin
                #(core_phase);
                forever begin
                    clk_core = 1'b1;
                    #(core_period / 2.0);
                    clk_core = 1'b0;
                    #(core_period / 2.0);
                end
            end
            begin
                #(reg_phase);
                forever begin
                    clk_reg = 1'b1;
                    #(REG_PERIOD / 2.0);
                    clk_reg = 1'b0;
                    #(REG_PERIOD / 2.0);
                end
            end
        join_none
    end

    // Block
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         ev_ready;
    wire         att_ready;
    wire         res_valid;
    wire  [95:0] res_data;
    wire  [7:0]  scan_out;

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
        .res_ready (1'b1),
        .res_data  (res_data),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Misses
    int   errors = 0;
    logic checking = 1'b0;

    function automatic void fail(input string text);
        errors++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    endfunction

    // Edge and reset times
    // Both blocks run in the active region of their time step, so they are
    // up to date before any flop output of that step changes.
    real last_reg_edge = -1.0;
    real last_port_reset_fall = -1.0;
    int  reg_edges = 0;

    always @(posedge clk_reg) begin
        last_reg_edge = $realtime;
        reg_edges++;
    end

    always @(negedge rst_reg_n) begin
        last_port_reset_fall = $realtime;
    end

    // reg_ack watch
    // Every change must fall on a clk_reg rising edge, or in the time step
    // in which rst_reg_n falls.
    int  ack_changes = 0;
    int  ack_rises = 0;
    int  ack_rise_edge = 0;
    int  ack_fall_edge = 0;
    real ack_fall_time = -1.0;

    always @(reg_ack) begin
        if (checking) begin
            ack_changes++;
            if ($isunknown(reg_ack)) begin
                fail("reg_ack unknown");
            end else begin
                if (reg_ack) begin
                    ack_rises++;
                    ack_rise_edge = reg_edges;
                end else begin
                    ack_fall_edge = reg_edges;
                    ack_fall_time = $realtime;
                end
                if ($realtime != last_reg_edge && $realtime != last_port_reset_fall) begin
                    fail($sformatf("reg_ack %s off a clk_reg rising edge, %0.3f ns after the last edge",
                                   reg_ack ? "rose" : "fell", $realtime - last_reg_edge));
                end
            end
        end
    end

    // Master
    // Inputs change INPUT_DELAY after a clk_reg edge and outputs are sampled
    // SAMPLE_DELAY after it, so no order within a time step can matter.
    int          accesses = 0;
    int          longest_access = 0;
    logic [31:0] slot_value = 32'd0;

    task automatic raise_request(input logic we, input logic [11:0] address, input logic [31:0] data);
        @(posedge clk_reg);
        #(INPUT_DELAY);
        reg_req = 1'b1;
        reg_we = we;
        reg_addr = address;
        reg_wdata = data;
    endtask

    // Counts clk_reg edges from the present cycle until reg_ack is seen high
    task automatic wait_ack(input string what, output logic [31:0] rdata, output bit done);
        int cycles;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            #(SAMPLE_DELAY);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < ACK_CYCLES_MAX);
        done = reg_ack === 1'b1;
        rdata = reg_rdata;
        if (!done) begin
            fail($sformatf("no reg_ack for %s within %0d clk_reg cycles", what, ACK_CYCLES_MAX));
        end else begin
            accesses++;
            if (cycles > longest_access) begin
                longest_access = cycles;
            end
        end
    endtask

    task automatic drop_request();
        int cycles;
        #(INPUT_DELAY - SAMPLE_DELAY);
        reg_req = 1'b0;
        reg_we = rng.next();
        reg_addr = rng.next();
        reg_wdata = rng.next();
        cycles = 0;
        do begin
            @(posedge clk_reg);
            #(SAMPLE_DELAY);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < ACK_CYCLES_MAX);
        if (reg_ack !== 1'b0) begin
            fail("reg_ack stayed high after reg_req fell");
        end
    endtask

    task automatic expect_slot(input string what);
        logic [31:0] rdata;
        bit          done;
        raise_request(1'b0, ADDR_ATT_SLOT, rng.next());
        wait_ack(what, rdata, done);
        if (done && rdata !== slot_value) begin
            fail($sformatf("%s gave %08h, expected %08h", what, rdata, slot_value));
        end
        drop_request();
    endtask

    task automatic write_slot();
        logic [31:0] rdata;
        logic [31:0] data;
        bit          done;
        data = rng.next();
        data[7:0] = 8'(rng.range(1, 255));
        raise_request(1'b1, ADDR_ATT_SLOT, data);
        wait_ack("write of ATT_SLOT", rdata, done);
        if (done) begin
            slot_value = {24'd0, data[7:0]};
            if (rdata !== 32'd0) begin
                fail($sformatf("reg_rdata %08h after a write of ATT_SLOT, expected 0", rdata));
            end
        end
        drop_request();
    endtask

    // Release a reset pin at least RESET_NS after it fell and away from clk_reg edges
    task automatic hold_reset(input real fall_time);
        real since_edge;
        #(fall_time + RESET_NS + rng.uniform(0.0, REG_PERIOD) - $realtime);
        since_edge = $realtime - last_reg_edge;
        if (since_edge < 1.0) begin
            #(1.0 - since_edge + EDGE_CLEARANCE);
        end else if (since_edge > REG_PERIOD - 1.0) begin
            #(REG_PERIOD - since_edge + 1.0 + EDGE_CLEARANCE);
        end
    endtask

    // End of a core reset alone with the request still held
    // reg_ack must not rise from rises_before on until the port leaves
    // reset; the request is then served again and reads the reset value.
    // A fresh write gives ATT_SLOT a value again.
    task automatic end_core_reset(input real fall_time, input int rises_before, input string what,
                                  input string where);
        logic [31:0] rdata;
        bit          done;
        hold_reset(fall_time);
        rst_core_n = 1'b1;
        repeat (PORT_RELEASE_EDGES) begin
            @(posedge clk_reg);
        end
        #(SAMPLE_DELAY);
        if (ack_rises != rises_before) begin
            fail($sformatf("reg_ack rose during the core reset or before the port left it, %s", where));
        end

        slot_value = 32'd0;
        wait_ack(what, rdata, done);
        if (done && rdata !== slot_value) begin
            fail($sformatf("%s gave %08h, expected %08h, %s", what, rdata, slot_value, where));
        end
        drop_request();
        write_slot();
    endtask

    // Core reset alone with an access held at reg_ack high
    // rst_core_n falls offset ns after the clk_reg edge that follows the one
    // on which reg_ack rose. reg_ack must hold through the next edge, fall on
    // the second and stay low until the port leaves reset. The request is
    // still held then, so it is served again and reads the reset value.
    int core_cases = 0;
    int core_cases_held = 0;

    task automatic core_reset_case(input real offset);
        logic [31:0] rdata;
        bit          done;
        real         fall_time;
        int          edges_at_fall;
        int          rises_at_fall;
        int          fall_edges;
        string       where;

        core_cases++;
        where = $sformatf("rst_core_n %0.3f ns after an edge", offset);
        raise_request(1'b0, ADDR_ATT_SLOT, rng.next());
        wait_ack("read of ATT_SLOT before the core reset", rdata, done);
        if (done && rdata !== slot_value) begin
            fail($sformatf("read of ATT_SLOT before the core reset gave %08h, expected %08h", rdata, slot_value));
        end
        if (!done) begin
            drop_request();
            return;
        end

        @(posedge clk_reg);
        #(offset);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("reg_ack low before the core reset with reg_req held, %s", where));
        end else begin
            core_cases_held++;
        end
        fall_time = $realtime;
        edges_at_fall = reg_edges;
        rises_at_fall = ack_rises;
        rst_core_n = 1'b0;

        repeat (FALL_EDGE + 1) begin
            @(posedge clk_reg);
        end
        #(SAMPLE_DELAY);
        fall_edges = ack_fall_edge - edges_at_fall;
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack still high %0d clk_reg edges after rst_core_n fell, %s", FALL_EDGE + 1, where));
        end else if (ack_fall_time < fall_time || fall_edges != FALL_EDGE) begin
            fail($sformatf("reg_ack fell %0d clk_reg edges after rst_core_n fell, expected %0d, %s", fall_edges,
                           FALL_EDGE, where));
        end

        end_core_reset(fall_time, rises_at_fall, "held read of ATT_SLOT after the core reset", where);
    endtask

    // Core reset alone at a time within an access
    // rst_core_n falls delay ns after the request rose. The length of an
    // access varies by a cycle with the phase of the two clocks, so reg_ack
    // can already be high at the fall in the last cycle of the sweep. When it
    // is low, it may rise at the first clk_reg edge after the fall, for an
    // access that the core has answered, and then carries the read data of
    // ATT_SLOT. When it is high, it must not rise again. Either way it must
    // be low from the third edge on and not rise again until the port leaves
    // reset. The request is still held then, so it is served again and reads
    // the reset value.
    int access_cases = 0;
    int access_cases_completed = 0;
    int access_cases_high = 0;
    real access_window = 0.0;

    task automatic access_reset_case(input real delay);
        real         fall_time;
        int          edges_at_fall;
        int          rises_at_fall;
        int          rises_after;
        bit          high_at_fall;
        string       where;

        access_cases++;
        where = $sformatf("rst_core_n %0.3f ns after reg_req rose", delay);
        raise_request(1'b0, ADDR_ATT_SLOT, rng.next());
        #(delay);
        high_at_fall = reg_ack === 1'b1;
        if (high_at_fall) begin
            access_cases_high++;
        end else if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack unknown before the core reset within an access, %s", where));
        end
        fall_time = $realtime;
        edges_at_fall = reg_edges;
        rises_at_fall = ack_rises;
        rst_core_n = 1'b0;

        @(posedge clk_reg);
        #(SAMPLE_DELAY);
        if (reg_ack === 1'b1 && !high_at_fall) begin
            access_cases_completed++;
            if (reg_rdata !== slot_value) begin
                fail($sformatf("reg_ack rose at the first edge of the core reset with %08h, expected %08h, %s",
                               reg_rdata, slot_value, where));
            end
        end
        repeat (FALL_EDGE) begin
            @(posedge clk_reg);
        end
        #(SAMPLE_DELAY);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack still high %0d clk_reg edges after rst_core_n fell, %s", FALL_EDGE + 1, where));
        end
        rises_after = ack_rises - rises_at_fall;
        if (rises_after > 1 || (rises_after == 1 && (high_at_fall || ack_rise_edge != edges_at_fall + 1))) begin
            fail($sformatf("reg_ack rose %0d times in the core reset, the last at edge %0d after the fall, %s",
                           rises_after, ack_rise_edge - edges_at_fall, where));
        end
        rises_at_fall = ack_rises;

        end_core_reset(fall_time, rises_at_fall, "held read of ATT_SLOT after a core reset within an access", where);
    endtask

    // Time from the request to the edge on which reg_ack rises, with no reset
    task automatic measure_access();
        logic [31:0] rdata;
        bit          done;
        real         start;
        raise_request(1'b0, ADDR_ATT_SLOT, rng.next());
        start = $realtime;
        wait_ack("read of ATT_SLOT to time an access", rdata, done);
        if (done) begin
            access_window = last_reg_edge - start;
            if (rdata !== slot_value) begin
                fail($sformatf("read of ATT_SLOT to time an access gave %08h, expected %08h", rdata, slot_value));
            end
        end
        drop_request();
    endtask

    // Register port reset alone with an access held at reg_ack high
    // The master is reset with the port and drops its request. reg_ack must
    // fall in the time step of the reset, and ATT_SLOT keeps its value.
    int port_cases = 0;

    task automatic port_reset_case(input real offset);
        logic [31:0] rdata;
        bit          done;
        real         fall_time;
        int          rises_at_fall;
        string       where;

        port_cases++;
        where = $sformatf("rst_reg_n %0.3f ns after an edge", offset);
        raise_request(1'b0, ADDR_ATT_SLOT, rng.next());
        wait_ack("read of ATT_SLOT before the port reset", rdata, done);
        if (done && rdata !== slot_value) begin
            fail($sformatf("read of ATT_SLOT before the port reset gave %08h, expected %08h", rdata, slot_value));
        end
        if (!done) begin
            drop_request();
            return;
        end

        @(posedge clk_reg);
        #(offset);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("reg_ack low before the port reset with reg_req held, %s", where));
        end
        fall_time = $realtime;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        #0.001;
        if (reg_ack !== 1'b0 || ack_fall_time != fall_time) begin
            fail($sformatf("reg_ack did not fall with rst_reg_n, %s", where));
        end
        rises_at_fall = ack_rises;

        hold_reset(fall_time);
        rst_reg_n = 1'b1;
        repeat (PORT_RELEASE_EDGES) begin
            @(posedge clk_reg);
        end
        #(SAMPLE_DELAY);
        if (ack_rises != rises_at_fall) begin
            fail($sformatf("reg_ack rose during the port reset or before the port left it, %s", where));
        end

        expect_slot("read of ATT_SLOT after the port reset");
    endtask

    // Watchdog
    initial begin
        #500us;
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        real offset;

        // Power-up reset, released away from clk_reg edges
        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        checking = 1'b1;
        hold_reset(1.0);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (PORT_RELEASE_EDGES) begin
            @(posedge clk_reg);
        end

        expect_slot("read of ATT_SLOT after power-up");
        write_slot();
        expect_slot("read of ATT_SLOT after a write");

        // Case of the fault report, then the sweep over the clk_reg period
        core_reset_case(REPORT_OFFSET);
        for (offset = SWEEP_FIRST; offset < REG_PERIOD; offset += SWEEP_STEP) begin
            core_reset_case(offset);
        end
        for (int index = 0; index < RANDOM_OFFSETS; index++) begin
            core_reset_case(rng.uniform(EDGE_CLEARANCE, REG_PERIOD - EDGE_CLEARANCE));
        end

        // Core resets across an access, up to the edge on which reg_ack rises
        measure_access();
        for (real delay = ACCESS_FIRST; delay < access_window - EDGE_CLEARANCE; delay += ACCESS_STEP) begin
            access_reset_case(delay);
        end
        for (int index = 0; index < RANDOM_OFFSETS; index++) begin
            access_reset_case(rng.uniform(EDGE_CLEARANCE, access_window - EDGE_CLEARANCE));
        end

        port_reset_case(REPORT_OFFSET);
        expect_slot("last read of ATT_SLOT");

        // Every case must have held an access at reg_ack high
        if (core_cases_held != core_cases || core_cases == 0 || port_cases == 0) begin
            fail($sformatf("only %0d of %0d core resets held an access at reg_ack high", core_cases_held,
                           core_cases));
        end

        $display("FIGURE core_reset_cases %0d", core_cases);
        $display("FIGURE access_reset_cases %0d", access_cases);
        $display("FIGURE access_resets_completed %0d", access_cases_completed);
        $display("FIGURE access_resets_at_reg_ack_high %0d", access_cases_high);
        $display("FIGURE port_reset_cases %0d", port_cases);
        $display("FIGURE accesses %0d", accesses);
        $display("FIGURE longest_access_cycles %0d", longest_access);
        $display("FIGURE reg_ack_changes %0d", ack_changes);
        $display("FIGURE simulated_ns %0.0f", $realtime);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
