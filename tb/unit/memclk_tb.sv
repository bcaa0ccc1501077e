// Unit testbench of the gated memory clocks of release 1.1
`timescale 1ns / 1ps

module memclk_tb;

    localparam real CORE_HALF = 6.25;
    localparam real SHIFT_HALF = 25.0;
    localparam real RESET_NS = 160.0;
    localparam int  MEMORIES = 3;
    localparam int  READ_LATENCY = 3;
    localparam int  ERRORS_MAX = 40;

    localparam int    DEPTH [MEMORIES] = '{512, 256, 1024};
    localparam int    WIDTH [MEMORIES] = '{32, 32, 8};
    localparam string SCENARIOS [10] = '{
        "first cycle after reset", "back-to-back reads", "write then read next cycle", "write, idle, read",
        "table loads during reads", "reset in traffic", "first cycle after reset in traffic",
        "readback after scan shift and capture", "readback after scan exit", "traffic after scan"};
    localparam string NAME [MEMORIES] = '{"kgeo_sram_32x512", "kgeo_sram_32x256", "kgeo_sram_8x1024"};

    // Clock and reset
    logic clk_core = 1'b0;
    real  core_half_ns = CORE_HALF;
    logic rst_core_n = 1'b1;
    logic scan_mode = 1'b0;

    initial begin
        forever #(core_half_ns) clk_core = !clk_core;
    end

    logic rst_n;
    logic rst_sync_n;

    kgeo_reset_sync u_reset (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n)
    );

    // Memory wrappers
    logic        cs [MEMORIES];
    logic        we [MEMORIES];
    logic [9:0]  addr [MEMORIES];
    logic [31:0] wdata [MEMORIES];
    logic [31:0] rdata [MEMORIES];
    logic [31:0] rdata_32x512;
    logic [31:0] rdata_32x256;
    logic [7:0]  rdata_8x1024;
    logic [2:0]  macro_clk;

    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            cs[m] = 1'b0;
            we[m] = 1'b0;
            addr[m] = '0;
            wdata[m] = '0;
        end
    end

    kgeo_sram_32x512 u_sram_32x512 (
        .clk       (clk_core),
        .rst_sync_n(rst_sync_n),
        .scan_mode (scan_mode),
        .cs        (cs[0]),
        .we        (we[0]),
        .addr      (addr[0][8:0]),
        .wdata     (wdata[0]),
        .rdata     (rdata_32x512)
    );

    kgeo_sram_32x256 u_sram_32x256 (
        .clk       (clk_core),
        .rst_sync_n(rst_sync_n),
        .scan_mode (scan_mode),
        .cs        (cs[1]),
        .we        (we[1]),
        .addr      (addr[1][7:0]),
        .wdata     (wdata[1]),
        .rdata     (rdata_32x256)
    );

    kgeo_sram_8x1024 u_sram_8x1024 (
        .clk       (clk_core),
        .rst_sync_n(rst_sync_n),
        .scan_mode (scan_mode),
        .cs        (cs[2]),
        .we        (we[2]),
        .addr      (addr[2]),
        .wdata     (wdata[2][7:0]),
        .rdata     (rdata_8x1024)
    );

    assign rdata[0] = rdata_32x512;
    assign rdata[1] = rdata_32x256;
    assign rdata[2] = {24'd0, rdata_8x1024};

    assign macro_clk[0] = u_sram_32x512.u_macro.clk0;
    assign macro_clk[1] = u_sram_32x256.u_macro.clk0;
    assign macro_clk[2] = u_sram_8x1024.u_macro.clk0;

    // Quiet the kit's models, which print every access
    defparam u_sram_32x512.u_macro.VERBOSE = 0;
    defparam u_sram_32x256.u_macro.VERBOSE = 0;
    defparam u_sram_8x1024.u_macro.VERBOSE = 0;

    // Failures
    int    errors = 0;
    logic  checking = 1'b0;
    string scenario = "power-up";

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %t: %s", $realtime, text);
        $error("%s", text);
        if (errors >= ERRORS_MAX) begin
            $display("BENCH FAIL too many errors, stopped in %s", scenario);
            $fatal(1, "too many errors");
        end
    endtask

    function automatic logic [31:0] data_mask(input int m);
        return (WIDTH[m] == 32) ? 32'hFFFF_FFFF : ((32'd1 << WIDTH[m]) - 32'd1);
    endfunction

    // Reference model
    typedef struct {
        logic        active;
        logic        we;
        logic [9:0]  addr;
        logic [31:0] wdata;
        int          cycle;
        string       scenario;
    } request_t;

    typedef struct {
        int          due;
        logic [9:0]  addr;
        logic        known;
        logic [31:0] value;
        string       scenario;
    } expected_t;

    typedef struct {
        int          cycle;
        bit          read;
        bit          known;
        logic [31:0] value;
    } access_t;

    logic [31:0] model_word [MEMORIES][1024];
    bit          model_written [MEMORIES][1024];
    request_t    held [MEMORIES];
    expected_t   pending [MEMORIES][$];
    bit          pulse_expected [MEMORIES];
    access_t     last_access [MEMORIES];
    access_t     previous_access [MEMORIES];
    int          cycle = 0;
    int          release_edges = 0;

    int reads_checked [string];
    int reads_unknown [string];
    int writes_done [string];
    int requests_dropped [string];
    int accesses [MEMORIES];
    int held_checked = 0;

    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            held[m].active = 1'b0;
            held[m].we = 1'b0;
            held[m].addr = '0;
            held[m].wdata = '0;
            held[m].cycle = 0;
            held[m].scenario = "";
            pulse_expected[m] = 1'b0;
            accesses[m] = 0;
            last_access[m] = '{cycle: -10, read: 1'b0, known: 1'b0, value: '0};
            previous_access[m] = last_access[m];
            for (int a = 0; a < 1024; a++) begin
                model_written[m][a] = 1'b0;
            end
        end
    end

    // Cycle k starts at edge k. At each edge we take the request of cycle
    // k - 1 into the model's request register, let the macro act on the one
    // held since the last edge, and compare the read data of cycle k - 1.
    always @(posedge clk_core) begin
        logic accepting;
        logic rst_n_expected;
        cycle++;

        // Reset synchronizer
        if (scan_mode) begin
            accepting = rst_core_n;
            rst_n_expected = rst_core_n;
        end else begin
            accepting = release_edges >= 3;
            rst_n_expected = release_edges >= 2 && rst_core_n;
        end
        if (checking && rst_sync_n !== accepting) begin
            fail($sformatf("%s: rst_sync_n is %b, expected %b (%0d edges since release, scan_mode %b)",
                           scenario, rst_sync_n, accepting, release_edges, scan_mode));
        end
        if (checking && rst_n !== rst_n_expected) begin
            fail($sformatf("%s: rst_n is %b, expected %b", scenario, rst_n, rst_n_expected));
        end
        release_edges = rst_core_n ? ((release_edges < 3) ? release_edges + 1 : 3) : 0;

        for (int m = 0; m < MEMORIES; m++) begin
            // Read data
            while (pending[m].size() > 0 && pending[m][0].due <= cycle - 1) begin
                expected_t entry;
                entry = pending[m].pop_front();
                if (entry.due != cycle - 1) begin
                    fail($sformatf("%s: %s read of %h missed its check", entry.scenario, NAME[m], entry.addr));
                end else if (!entry.known) begin
                    reads_unknown[entry.scenario]++;
                end else begin
                    reads_checked[entry.scenario]++;
                    if (rdata[m] !== entry.value) begin
                        fail($sformatf("%s: %s read of %h gave %h, expected %h",
                                       entry.scenario, NAME[m], entry.addr, rdata[m], entry.value));
                    end
                end
            end

            // Held read data
            // With the clock stopped, the macro and the read data register
            // keep the word of the last read. A write leaves dout unknown in
            // the kit's model, so only a read is followed.
            begin
                access_t source;
                source = (last_access[m].cycle <= cycle - 2) ? last_access[m] : previous_access[m];
                if (source.cycle < cycle - 2 && source.read && source.known && !scan_mode) begin
                    held_checked++;
                    if (rdata[m] !== source.value) begin
                        fail($sformatf("%s: %s read data %h while its clock was stopped, expected the last word read, %h",
                                       scenario, NAME[m], rdata[m], source.value));
                    end
                end
            end

            // Macro edge
            pulse_expected[m] = held[m].active && !scan_mode;
            if (pulse_expected[m]) begin
                accesses[m]++;
                previous_access[m] = last_access[m];
                last_access[m].cycle = cycle;
                last_access[m].read = !held[m].we;
                last_access[m].known = model_written[m][held[m].addr];
                last_access[m].value = model_word[m][held[m].addr];
                if (held[m].we) begin
                    model_word[m][held[m].addr] = held[m].wdata;
                    model_written[m][held[m].addr] = 1'b1;
                    writes_done[held[m].scenario]++;
                end else begin
                    expected_t entry;
                    entry.due = held[m].cycle + READ_LATENCY;
                    entry.addr = held[m].addr;
                    entry.known = model_written[m][held[m].addr];
                    entry.value = model_word[m][held[m].addr];
                    entry.scenario = held[m].scenario;
                    pending[m].push_back(entry);
                end
            end

            // Request register
            held[m].active = cs[m] && accepting;
            held[m].we = we[m];
            held[m].addr = addr[m];
            held[m].wdata = wdata[m];
            held[m].cycle = cycle - 1;
            held[m].scenario = scenario;
            if (checking && cs[m] && !accepting && !scan_mode) begin
                requests_dropped[scenario]++;
            end
        end
    end

    // Gated clocks
    // Every clk0 edge is counted, an edge into X included, and compared with
    // the model in the low phase that follows it.
    int macro_edges [MEMORIES];
    int macro_edges_total [MEMORIES];
    int scan_edges [MEMORIES];

    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            macro_edges[m] = 0;
            macro_edges_total[m] = 0;
            scan_edges[m] = 0;
        end
    end

    for (genvar g = 0; g < MEMORIES; g++) begin : clock_watch
        always @(posedge macro_clk[g]) begin
            macro_edges[g]++;
            if (checking) begin
                macro_edges_total[g]++;
            end
            if (scan_mode) begin
                scan_edges[g]++;
            end
        end

        always @(macro_clk[g]) begin
            if (checking && $isunknown(macro_clk[g])) begin
                fail($sformatf("%s: %s clk0 is %b", scenario, NAME[g], macro_clk[g]));
            end
        end
    end

    always @(negedge clk_core) begin
        for (int m = 0; m < MEMORIES; m++) begin
            if (checking && macro_edges[m] != int'(pulse_expected[m])) begin
                fail($sformatf("%s: %s clk0 gave %0d edges in cycle %0d, expected %0d",
                               scenario, NAME[m], macro_edges[m], cycle, pulse_expected[m]));
            end
            if (checking && macro_clk[m] !== 1'b0) begin
                fail($sformatf("%s: %s clk0 is %b while clk_core is low", scenario, NAME[m], macro_clk[m]));
            end
            macro_edges[m] = 0;
        end
    end

    // Stimulus
    // Requests are staged for the next cycle and driven on its starting edge.
    // Idle cycles carry random we, addr and wdata.
    request_t staged [MEMORIES];
    logic [9:0] recent [MEMORIES][8];

    function automatic request_t idle_request(input int m);
        request_t request;
        request.active = 1'b0;
        request.we = $urandom();
        request.addr = $urandom_range(DEPTH[m] - 1, 0);
        request.wdata = $urandom() & data_mask(m);
        request.cycle = 0;
        request.scenario = "";
        return request;
    endfunction

    task automatic tick();
        @(posedge clk_core);
        for (int m = 0; m < MEMORIES; m++) begin
            cs[m] <= staged[m].active;
            we[m] <= staged[m].we;
            addr[m] <= staged[m].addr;
            wdata[m] <= staged[m].wdata;
            staged[m] = idle_request(m);
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            tick();
        end
    endtask

    task automatic stage_read(input int m, input int address);
        staged[m].active = 1'b1;
        staged[m].we = 1'b0;
        staged[m].addr = address % DEPTH[m];
    endtask

    task automatic stage_write(input int m, input int address, input logic [31:0] data);
        staged[m].active = 1'b1;
        staged[m].we = 1'b1;
        staged[m].addr = address % DEPTH[m];
        staged[m].wdata = data & data_mask(m);
        recent[m][$urandom_range(7, 0)] = address % DEPTH[m];
    endtask

    task automatic stage_random(input int m, input int write_percent, input int read_percent);
        int roll;
        int address;
        roll = $urandom_range(99, 0);
        address = ($urandom_range(99, 0) < 40) ? recent[m][$urandom_range(7, 0)] : $urandom_range(DEPTH[m] - 1, 0);
        if (roll < write_percent) begin
            stage_write(m, address, $urandom());
        end else if (roll < write_percent + read_percent) begin
            stage_read(m, address);
        end
    endtask

    // Wait until every read issued has been compared
    task automatic drain();
        idle(READ_LATENCY + 3);
        for (int m = 0; m < MEMORIES; m++) begin
            if (pending[m].size() != 0) begin
                fail($sformatf("%s: %s has %0d reads never compared", scenario, NAME[m], pending[m].size()));
            end
        end
    endtask

    // Reset release
    // The pin rises in the middle of a cycle, and tick() then returns on the
    // first, second and third edges after it. The request staged before the
    // third tick is presented in the first cycle that the wrappers take.
    task automatic release_reset();
        @(negedge clk_core);
        #2;
        rst_core_n = 1'b1;
    endtask

    task automatic read_everything(input string name);
        scenario = name;
        for (int address = 0; address < 1024; address++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (address < DEPTH[m]) begin
                    stage_read(m, address);
                end
            end
            tick();
        end
        drain();
    endtask

    // Scan emulation
    // A shift is imitated by forcing the request registers and the reset
    // synchronizer's stages to new values at every shift edge. A released
    // variable keeps its forced value, as a flop keeps what the chain left.
    logic        shift_csb [MEMORIES];
    logic        shift_web [MEMORIES];
    logic [9:0]  shift_addr [MEMORIES];
    logic [31:0] shift_wdata [MEMORIES];
    logic [1:0]  shift_stage;
    logic        shift_edge_aligned;

    task automatic load_shift_values(input logic active_write);
        for (int m = 0; m < MEMORIES; m++) begin
            shift_csb[m] = active_write ? 1'b0 : $urandom_range(1, 0);
            shift_web[m] = active_write ? 1'b0 : $urandom_range(1, 0);
            shift_addr[m] = $urandom_range(DEPTH[m] - 1, 0);
            shift_wdata[m] = ~model_word[m][shift_addr[m]] & data_mask(m);
            if (!active_write && $urandom_range(1, 0)) begin
                shift_wdata[m] = $urandom() & data_mask(m);
            end
        end
        shift_stage = active_write ? 2'b11 : 2'($urandom());
        shift_edge_aligned = active_write ? 1'b1 : 1'($urandom());
    endtask

    task automatic scan_shift(input int pulses, input logic end_active);
        load_shift_values(1'b0);
        force u_sram_32x512.csb_q = shift_csb[0];
        force u_sram_32x512.web_q = shift_web[0];
        force u_sram_32x512.addr_q = shift_addr[0][8:0];
        force u_sram_32x512.wdata_q = shift_wdata[0];
        force u_sram_32x256.csb_q = shift_csb[1];
        force u_sram_32x256.web_q = shift_web[1];
        force u_sram_32x256.addr_q = shift_addr[1][7:0];
        force u_sram_32x256.wdata_q = shift_wdata[1];
        force u_sram_8x1024.csb_q = shift_csb[2];
        force u_sram_8x1024.web_q = shift_web[2];
        force u_sram_8x1024.addr_q = shift_addr[2];
        force u_sram_8x1024.wdata_q = shift_wdata[2][7:0];
        force u_reset.stage = shift_stage;
        force u_reset.edge_aligned = shift_edge_aligned;

        for (int pulse = 0; pulse < pulses; pulse++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 50, 50);
            end
            tick();
            #1;
            load_shift_values(end_active && pulse >= pulses - 2);
        end

        release u_sram_32x512.csb_q;
        release u_sram_32x512.web_q;
        release u_sram_32x512.addr_q;
        release u_sram_32x512.wdata_q;
        release u_sram_32x256.csb_q;
        release u_sram_32x256.web_q;
        release u_sram_32x256.addr_q;
        release u_sram_32x256.wdata_q;
        release u_sram_8x1024.csb_q;
        release u_sram_8x1024.web_q;
        release u_sram_8x1024.addr_q;
        release u_sram_8x1024.wdata_q;
        release u_reset.stage;
        release u_reset.edge_aligned;
    endtask

    task automatic scan_capture(input int pulses);
        for (int pulse = 0; pulse < pulses; pulse++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 50, 50);
            end
            tick();
        end
    endtask

    task automatic enter_scan();
        drain();
        core_half_ns = SHIFT_HALF;
        @(posedge clk_core);
        #3;
        scan_mode = 1'b1;
        for (int m = 0; m < MEMORIES; m++) begin
            scan_edges[m] = 0;
        end
    endtask

    // Exit in the specified order. The wrappers have no scan_en, so the
    // first step has nothing to drive here.
    task automatic leave_scan();
        @(negedge clk_core);
        #2;
        rst_core_n = 1'b0;
        @(posedge clk_core);
        #3;
        scan_mode = 1'b0;
        core_half_ns = CORE_HALF;
        #(RESET_NS);
        release_reset();
        idle(2);
        for (int m = 0; m < MEMORIES; m++) begin
            if (scan_edges[m] != 0) begin
                fail($sformatf("%s: %s clk0 gave %0d edges in scan mode", scenario, NAME[m], scan_edges[m]));
            end
        end
    endtask

    // Watchdog
    initial begin
        #2ms;
        fail("watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        int address [MEMORIES];
        int stride [MEMORIES];

        $timeformat(-9, 2, " ns", 0);
        for (int m = 0; m < MEMORIES; m++) begin
            staged[m] = idle_request(m);
            for (int slot = 0; slot < 8; slot++) begin
                recent[m][slot] = $urandom_range(DEPTH[m] - 1, 0);
            end
        end

        // Power-up reset
        #1;
        rst_core_n = 1'b0;
        idle(4);
        checking = 1'b1;
        #(RESET_NS);

        // First cycle after reset
        scenario = "first cycle after reset";
        release_reset();
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_write(m, 5 + m, $urandom());
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_write(m, 17 + m, $urandom());
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, 17 + m);
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, 5 + m);
        end
        tick();
        drain();

        // Table load of every word
        scenario = "table fill";
        for (int word = 0; word < 1024; word++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (word < DEPTH[m]) begin
                    stage_write(m, word, $urandom());
                end
            end
            tick();
        end
        drain();

        // Back-to-back reads
        scenario = "back-to-back reads";
        for (int m = 0; m < MEMORIES; m++) begin
            address[m] = $urandom_range(DEPTH[m] - 1, 0);
            stride[m] = 2 * $urandom_range(40, 1) + 1;
        end
        repeat (64) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_read(m, address[m]);
                address[m] = (address[m] + stride[m]) % DEPTH[m];
            end
            tick();
        end
        drain();

        // Write, then read in the next cycle
        scenario = "write then read next cycle";
        repeat (48) begin
            for (int m = 0; m < MEMORIES; m++) begin
                address[m] = $urandom_range(DEPTH[m] - 1, 0);
                stage_write(m, address[m], $urandom());
            end
            tick();
            for (int m = 0; m < MEMORIES; m++) begin
                stage_read(m, address[m]);
            end
            tick();
        end
        drain();

        // Write, idle cycles, read
        scenario = "write, idle, read";
        repeat (24) begin
            for (int m = 0; m < MEMORIES; m++) begin
                address[m] = $urandom_range(DEPTH[m] - 1, 0);
                stage_write(m, address[m], $urandom());
            end
            tick();
            idle($urandom_range(8, 1));
            for (int m = 0; m < MEMORIES; m++) begin
                stage_read(m, address[m]);
            end
            tick();
        end
        drain();

        // Table loads while events flow, first on alternate cycles, then at random
        scenario = "table loads during reads";
        for (int step = 0; step < 800; step++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (step % 2 == 0) begin
                    stage_write(m, $urandom_range(DEPTH[m] - 1, 0), $urandom());
                end else begin
                    stage_read(m, recent[m][$urandom_range(7, 0)]);
                end
            end
            tick();
        end
        for (int step = 0; step < 3000; step++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 25, 45);
            end
            tick();
        end
        drain();

        // Reset in traffic, at minimum length
        // Every cycle of the reset carries a request, and none may land.
        scenario = "reset in traffic";
        repeat (100) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 30, 40);
            end
            tick();
        end
        #($urandom_range(11, 1));
        rst_core_n = 1'b0;
        fork
            begin
                #(RESET_NS);
                rst_core_n = 1'b1;
            end
        join_none
        while (!rst_core_n) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 60, 40);
            end
            tick();
        end
        scenario = "first cycle after reset in traffic";
        for (int m = 0; m < MEMORIES; m++) begin
            address[m] = $urandom_range(DEPTH[m] - 1, 0);
            stage_write(m, address[m], ~model_word[m][address[m]]);
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, address[m] + 1);
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_write(m, address[m] + 2, $urandom());
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, address[m]);
        end
        tick();
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, address[m] + 2);
        end
        tick();
        repeat (200) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 30, 40);
            end
            tick();
        end
        drain();

        // Scan shift and capture
        scenario = "scan shift and capture";
        enter_scan();
        scan_shift(24, 1'b0);
        scan_capture(8);
        scan_shift(24, 1'b0);
        leave_scan();
        read_everything("readback after scan shift and capture");

        // Scan exit with an active write left by the shift
        scenario = "scan exit with active write";
        enter_scan();
        scan_shift(12, 1'b1);
        if (u_sram_32x512.csb_q !== 1'b0 || u_sram_32x512.web_q !== 1'b0 ||
            u_sram_32x256.csb_q !== 1'b0 || u_sram_32x256.web_q !== 1'b0 ||
            u_sram_8x1024.csb_q !== 1'b0 || u_sram_8x1024.web_q !== 1'b0 ||
            u_reset.edge_aligned !== 1'b1) begin
            fail("scan exit with active write: the last shift did not leave an active write");
        end
        leave_scan();
        read_everything("readback after scan exit");

        // Traffic after scan
        scenario = "traffic after scan";
        repeat (400) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 30, 40);
            end
            tick();
        end
        drain();

        // Summary
        foreach (reads_checked[name]) begin
            $display("%s: %0d reads checked, %0d writes", name, reads_checked[name],
                     writes_done.exists(name) ? writes_done[name] : 0);
        end
        foreach (reads_unknown[name]) begin
            $display("%s: %0d reads of unwritten words not compared", name, reads_unknown[name]);
        end
        foreach (requests_dropped[name]) begin
            $display("%s: %0d requests dropped in reset", name, requests_dropped[name]);
        end
        for (int m = 0; m < MEMORIES; m++) begin
            $display("%s: %0d clk0 edges for %0d accesses", NAME[m], macro_edges_total[m], accesses[m]);
        end
        $display("held read data: %0d idle cycles compared", held_checked);

        // Every scenario must have compared something
        foreach (SCENARIOS[index]) begin
            if (!reads_checked.exists(SCENARIOS[index])) begin
                fail($sformatf("%s: no read compared", SCENARIOS[index]));
            end
        end
        if (!requests_dropped.exists("reset in traffic")) begin
            fail("reset in traffic: no request was presented during the reset");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
