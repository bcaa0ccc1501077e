// Unit testbench of the memory deselect of release 1.2
`timescale 1ns / 1ps

module deselect_tb;

    localparam real CORE_HALF = 6.25;
    localparam real SHIFT_HALF = 25.0;
    localparam real RESET_NS = 160.0;
    localparam int  MEMORIES = 3;
    localparam int  READ_LATENCY = 3;
    localparam int  POWER_UP_CYCLES = 3;
    localparam int  PRINTS_PER_CHECK = 2;
    localparam int  ERRORS_MAX = 100000;

    localparam int    DEPTH [MEMORIES] = '{512, 256, 1024};
    localparam int    WIDTH [MEMORIES] = '{32, 32, 8};
    localparam string NAME [MEMORIES] = '{"kgeo_sram_32x512", "kgeo_sram_32x256", "kgeo_sram_8x1024"};
    localparam string SHORT_NAME [MEMORIES] = '{"32x512", "32x256", "8x1024"};
    localparam string SCENARIOS [14] = '{
        "first cycle after reset", "isolated reads and writes", "idle cycles", "back-to-back reads",
        "back-to-back runs", "write then read next cycle", "write, idle, read", "table loads during reads",
        "reset in traffic", "first cycle after reset in traffic", "scan entry after an access",
        "readback after scan shift and capture", "readback after scan exit", "traffic after scan"};

    // Clock and reset
    // A stop takes effect at the falling edge of the cycle under way, so the
    // clock always stops low.
    logic clk_core = 1'b0;
    real  core_half_ns = CORE_HALF;
    bit   clock_running = 1'b1;
    logic rst_core_n = 1'b1;
    logic scan_mode = 1'b0;

    initial begin
        forever begin
            wait (clock_running);
            #(core_half_ns) clk_core = 1'b1;
            #(core_half_ns) clk_core = 1'b0;
        end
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

    // Views into the kit's memory models
    function automatic logic macro_select(input int m);
        case (m)
            0: return u_sram_32x512.u_macro.csb0_reg;
            1: return u_sram_32x256.u_macro.csb0_reg;
            default: return u_sram_8x1024.u_macro.csb0_reg;
        endcase
    endfunction

    function automatic logic [31:0] macro_word(input int m, input int address);
        case (m)
            0: return u_sram_32x512.u_macro.mem[address];
            1: return u_sram_32x256.u_macro.mem[address];
            default: return {24'd0, u_sram_8x1024.u_macro.mem[address]};
        endcase
    endfunction

    function automatic logic [1:0] port1_clock_select(input int m);
        case (m)
            0: return {u_sram_32x512.u_macro.clk1, u_sram_32x512.u_macro.csb1};
            1: return {u_sram_32x256.u_macro.clk1, u_sram_32x256.u_macro.csb1};
            default: return {u_sram_8x1024.u_macro.clk1, u_sram_8x1024.u_macro.csb1};
        endcase
    endfunction

    function automatic logic gate_enable(input int m);
        case (m)
            0: return u_sram_32x512.u_macro_clock_gate.enable;
            1: return u_sram_32x256.u_macro_clock_gate.enable;
            default: return u_sram_8x1024.u_macro_clock_gate.enable;
        endcase
    endfunction

    // Power-up state
    // Registers come up as silicon flops could, in the state that leaves every
    // macro unclocked: request and csb_last inactive, synchronizer released.
    // Left unknown, the kit's gate model would turn the unknown enable into a
    // clock edge that samples the inactive select and hide a missing reset
    // term. The macros' sampled select starts active, so that a macro that is
    // never clocked stays selected in the checks. A released variable keeps
    // its forced value until its flop is next clocked.
    initial begin
        force u_sram_32x512.csb_q = 1'b1;
        force u_sram_32x512.web_q = 1'b1;
        force u_sram_32x512.csb_last = 1'b1;
        force u_sram_32x256.csb_q = 1'b1;
        force u_sram_32x256.web_q = 1'b1;
        force u_sram_32x256.csb_last = 1'b1;
        force u_sram_8x1024.csb_q = 1'b1;
        force u_sram_8x1024.web_q = 1'b1;
        force u_sram_8x1024.csb_last = 1'b1;
        force u_reset.stage = 2'b11;
        force u_reset.edge_aligned = 1'b1;
        u_sram_32x512.u_macro.csb0_reg = 1'b0;
        u_sram_32x256.u_macro.csb0_reg = 1'b0;
        u_sram_8x1024.u_macro.csb0_reg = 1'b0;
        #1;
        release u_sram_32x512.csb_q;
        release u_sram_32x512.web_q;
        release u_sram_32x512.csb_last;
        release u_sram_32x256.csb_q;
        release u_sram_32x256.web_q;
        release u_sram_32x256.csb_last;
        release u_sram_8x1024.csb_q;
        release u_sram_8x1024.web_q;
        release u_sram_8x1024.csb_last;
        release u_reset.stage;
        release u_reset.edge_aligned;

        // Each gate's latch is transparent until the first edge, so a low
        // enable here leaves it closed.
        for (int m = 0; m < MEMORIES; m++) begin
            if (gate_enable(m) !== 1'b0) begin
                fail($sformatf("enable %0d", m), $sformatf("power-up: %s gate enable is %b before the first edge",
                                                  NAME[m], gate_enable(m)));
            end
        end
    end

    // Failures
    // Every failure counts, and the first few of each check in each scenario
    // are printed.
    int    errors = 0;
    string scenario = "power-up";
    int    printed [string];

    task automatic fail(input string check, input string text);
        string key;
        key = {scenario, "/", check};
        errors++;
        if (!printed.exists(key)) begin
            printed[key] = 0;
        end
        if (printed[key] < PRINTS_PER_CHECK) begin
            printed[key]++;
            $display("BENCH FAIL %t: %s", $realtime, text);
            $error("%s", text);
        end
        if (errors >= ERRORS_MAX) begin
            $display("BENCH FAIL too many errors, stopped in %s", scenario);
            $fatal(1, "too many errors");
        end
    endtask

    function automatic logic [31:0] data_mask(input int m);
        return (WIDTH[m] == 32) ? 32'hFFFF_FFFF : ((32'd1 << WIDTH[m]) - 32'd1);
    endfunction

    function automatic logic [31:0] unknown_word(input int m);
        return 32'bx & data_mask(m);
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

    logic [31:0] model_word [MEMORIES][1024];
    bit          model_written [MEMORIES][1024];
    request_t    held [MEMORIES];
    bit          csb_last_active [MEMORIES];
    expected_t   pending [MEMORIES][$];
    bit          edge_expected [MEMORIES];
    string       edge_kind [MEMORIES];
    bit          access_before [MEMORIES];
    int          access_cycle [MEMORIES];
    int          read_cycle [MEMORIES];
    int          cycle = 0;
    int          release_edges = 3;
    int          power_up_reset_edges = 0;
    bit          deselect_armed = 1'b0;

    int reads_checked [string];
    int reads_unknown [string];
    int writes_done [string];
    int requests_dropped [string];
    int accesses [MEMORIES];
    int runs [MEMORIES];
    int added_edges [MEMORIES];
    int reset_edges [MEMORIES];
    int other_edges [MEMORIES];
    int accesses_in_reset = 0;
    int unknown_checked = 0;
    int deselect_checked = 0;
    int words_compared = 0;

    // The model starts in the forced power-up state
    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            held[m].active = 1'b0;
            held[m].we = 1'b0;
            held[m].addr = '0;
            held[m].wdata = '0;
            held[m].cycle = 0;
            held[m].scenario = "";
            csb_last_active[m] = 1'b0;
            edge_expected[m] = 1'b0;
            edge_kind[m] = "none";
            access_before[m] = 1'b0;
            access_cycle[m] = -10;
            read_cycle[m] = -10;
            accesses[m] = 0;
            runs[m] = 0;
            added_edges[m] = 0;
            reset_edges[m] = 0;
            other_edges[m] = 0;
            for (int a = 0; a < 1024; a++) begin
                model_written[m][a] = 1'b0;
            end
        end
    end

    // Cycle k starts at edge k. At each edge we compare the read data of
    // cycle k - 1, decide from the model's request register, csb_last and
    // edge-aligned reset whether the gate passes edge k, let the macro act on
    // it, and then clock the model's registers.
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
        if (rst_sync_n !== accepting) begin
            fail("rst_sync_n", $sformatf("%s: rst_sync_n is %b, expected %b (%0d edges since release, scan_mode %b)",
                                         scenario, rst_sync_n, accepting, release_edges, scan_mode));
        end
        if (rst_n !== rst_n_expected) begin
            fail("rst_n", $sformatf("%s: rst_n is %b, expected %b", scenario, rst_n, rst_n_expected));
        end
        release_edges = rst_core_n ? ((release_edges < 3) ? release_edges + 1 : 3) : 0;

        // The requirement holds from the third edge of the power-up reset
        if (!deselect_armed && !rst_core_n) begin
            power_up_reset_edges++;
            deselect_armed = power_up_reset_edges >= 3;
        end

        for (int m = 0; m < MEMORIES; m++) begin
            bit read_due;
            bit access;
            bit added;
            bit in_reset;

            // Read data
            read_due = 1'b0;
            while (pending[m].size() > 0 && pending[m][0].due <= cycle - 1) begin
                expected_t entry;
                entry = pending[m].pop_front();
                read_due = 1'b1;
                if (entry.due != cycle - 1) begin
                    fail($sformatf("missed %0d", m), $sformatf("%s: %s read of %h missed its check",
                                                               entry.scenario, NAME[m], entry.addr));
                end else if (!entry.known) begin
                    reads_unknown[entry.scenario]++;
                end else begin
                    reads_checked[entry.scenario]++;
                    if (rdata[m] !== entry.value) begin
                        fail($sformatf("read %0d", m), $sformatf("%s: %s read of %h gave %h, expected %h",
                                                                 entry.scenario, NAME[m], entry.addr, rdata[m],
                                                                 entry.value));
                    end
                end
            end

            // Read data in the cycle after the unit takes it
            // Changed from release 1.1, where the stopped macro held the word
            // of its last read. The added edge makes the kit's model drive its
            // output unknown, so the word is valid only in the cycle where the
            // unit takes it and must be unknown in the next.
            if (!read_due && read_cycle[m] == cycle - 2) begin
                unknown_checked++;
                if ((rdata[m] & data_mask(m)) !== unknown_word(m)) begin
                    fail($sformatf("held %0d", m),
                         $sformatf("%s: %s read data %h in the cycle after its read, expected unknown",
                                   scenario, NAME[m], rdata[m]));
                end
            end
            if (read_due) begin
                read_cycle[m] = cycle - 1;
            end

            // Macro edge
            // Changed from release 1.1, which expected an edge only for an
            // access. The gate also passes the edge after the last access of
            // a run and every edge while the edge-aligned reset is low.
            // An edge that two terms pass counts once, as an access, else as
            // the added edge after an access edge, else as a reset edge.
            edge_expected[m] = (held[m].active || csb_last_active[m] || !accepting) && !scan_mode;
            access = edge_expected[m] && held[m].active;
            added = edge_expected[m] && !access && access_before[m];
            in_reset = edge_expected[m] && !access && !added && !accepting;
            if (!edge_expected[m]) begin
                edge_kind[m] = "none";
            end else if (access) begin
                edge_kind[m] = "access";
            end else if (added) begin
                edge_kind[m] = "added edge";
            end else if (in_reset) begin
                edge_kind[m] = "reset";
            end else begin
                edge_kind[m] = "csb_last";
                other_edges[m]++;
            end

            if (access) begin
                accesses[m]++;
                if (!accepting) begin
                    accesses_in_reset++;
                end
                access_cycle[m] = cycle;
                if (!access_before[m]) begin
                    runs[m]++;
                end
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
            if (added) begin
                added_edges[m]++;
            end
            if (in_reset) begin
                reset_edges[m]++;
            end
            access_before[m] = access;

            // csb_last and the request register
            csb_last_active[m] = held[m].active;
            held[m].active = cs[m] && accepting;
            held[m].we = we[m];
            held[m].addr = addr[m];
            held[m].wdata = wdata[m];
            held[m].cycle = cycle - 1;
            held[m].scenario = scenario;
            if (cs[m] && !accepting && !scan_mode) begin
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
    bit clock_started = 1'b0;

    initial begin
        for (int m = 0; m < MEMORIES; m++) begin
            macro_edges[m] = 0;
            macro_edges_total[m] = 0;
            scan_edges[m] = 0;
        end
        @(posedge clk_core);
        clock_started = 1'b1;
    end

    for (genvar g = 0; g < MEMORIES; g++) begin : clock_watch
        always @(posedge macro_clk[g]) begin
            macro_edges[g]++;
            macro_edges_total[g]++;
            if (scan_mode) begin
                scan_edges[g]++;
            end
        end

        always @(macro_clk[g] or posedge clk_core) begin
            if ((clock_started || clk_core) && $isunknown(macro_clk[g])) begin
                fail($sformatf("clk0 unknown %0d", g),
                     $sformatf("%s: %s clk0 is %b", scenario, NAME[g], macro_clk[g]));
            end
        end
    end

    // Checks in the low phase
    // A cycle in which a memory's clock stays stopped must find that macro
    // deselected, from the third edge of the power-up reset on.
    always @(negedge clk_core) begin
        for (int m = 0; m < MEMORIES; m++) begin
            if (scan_mode && macro_edges[m] != 0) begin
                fail($sformatf("edges %0d", m), $sformatf("%s: %s clk0 gave %0d edges in scan mode, in cycle %0d",
                                                          scenario, NAME[m], macro_edges[m], cycle));
            end else if (macro_edges[m] != int'(edge_expected[m])) begin
                fail($sformatf("edges %0d", m),
                     $sformatf("%s: %s clk0 gave %0d edges, expected %0d (%s), in cycle %0d",
                               scenario, NAME[m], macro_edges[m], edge_expected[m], edge_kind[m], cycle));
            end
            if (macro_clk[m] !== 1'b0) begin
                fail($sformatf("clk0 high %0d", m),
                     $sformatf("%s: %s clk0 is %b while clk_core is low", scenario, NAME[m], macro_clk[m]));
            end
            if (port1_clock_select(m) !== 2'b01) begin
                fail($sformatf("port 1 %0d", m), $sformatf("%s: %s port 1 has clk1 and csb1 at %b, expected 01",
                                                           scenario, NAME[m], port1_clock_select(m)));
            end
            if (deselect_armed && macro_edges[m] == 0) begin
                deselect_checked++;
                if (macro_select(m) !== 1'b1) begin
                    fail($sformatf("selected %0d", m),
                         $sformatf("%s: %s clock stopped with the macro selected (csb0_reg %b), in cycle %0d",
                                   scenario, NAME[m], macro_select(m), cycle));
                end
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

    task automatic traffic(input int cycles, input int write_percent, input int read_percent);
        repeat (cycles) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, write_percent, read_percent);
            end
            tick();
        end
    endtask

    // Every word of every macro against the model, unwritten words unknown
    task automatic compare_contents();
        for (int m = 0; m < MEMORIES; m++) begin
            for (int address = 0; address < DEPTH[m]; address++) begin
                logic [31:0] expected;
                expected = model_written[m][address] ? model_word[m][address] : unknown_word(m);
                words_compared++;
                if (macro_word(m, address) !== expected) begin
                    fail($sformatf("contents %0d", m), $sformatf("%s: %s word %h holds %h, expected %h",
                                                                 scenario, NAME[m], address[9:0],
                                                                 macro_word(m, address), expected));
                end
            end
        end
    endtask

    // Wait until every read issued has been compared, then check the tables
    task automatic drain();
        idle(READ_LATENCY + 3);
        for (int m = 0; m < MEMORIES; m++) begin
            if (pending[m].size() != 0) begin
                fail($sformatf("never compared %0d", m),
                     $sformatf("%s: %s has %0d reads never compared", scenario, NAME[m], pending[m].size()));
            end
        end
        compare_contents();
    endtask

    // Random delay after a rising edge, to the picosecond, 1.1 ns clear of
    // the edges before and after it
    function automatic real phase_ns(input real half_ns);
        return $urandom_range(int'(2000.0 * half_ns) - 100, 1100) / 1000.0;
    endfunction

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
    // A shift is imitated by forcing the request registers, csb_last and the
    // reset synchronizer's stages to new values at every shift edge.
    logic        shift_csb [MEMORIES];
    logic        shift_web [MEMORIES];
    logic        shift_csb_last [MEMORIES];
    logic [9:0]  shift_addr [MEMORIES];
    logic [31:0] shift_wdata [MEMORIES];
    logic [1:0]  shift_stage;
    logic        shift_edge_aligned;

    task automatic load_shift_values(input logic active);
        for (int m = 0; m < MEMORIES; m++) begin
            shift_csb[m] = active ? 1'b0 : $urandom_range(1, 0);
            shift_web[m] = active ? 1'b0 : $urandom_range(1, 0);
            shift_csb_last[m] = active ? 1'b0 : $urandom_range(1, 0);
            shift_addr[m] = $urandom_range(DEPTH[m] - 1, 0);
            shift_wdata[m] = ~model_word[m][shift_addr[m]] & data_mask(m);
            if (!active && $urandom_range(1, 0)) begin
                shift_wdata[m] = $urandom() & data_mask(m);
            end
        end
        shift_stage = active ? 2'b11 : 2'($urandom());
        shift_edge_aligned = active ? 1'b1 : 1'($urandom());
    endtask

    task automatic scan_shift(input int pulses, input logic end_active);
        load_shift_values(1'b0);
        force u_sram_32x512.csb_q = shift_csb[0];
        force u_sram_32x512.web_q = shift_web[0];
        force u_sram_32x512.csb_last = shift_csb_last[0];
        force u_sram_32x512.addr_q = shift_addr[0][8:0];
        force u_sram_32x512.wdata_q = shift_wdata[0];
        force u_sram_32x256.csb_q = shift_csb[1];
        force u_sram_32x256.web_q = shift_web[1];
        force u_sram_32x256.csb_last = shift_csb_last[1];
        force u_sram_32x256.addr_q = shift_addr[1][7:0];
        force u_sram_32x256.wdata_q = shift_wdata[1];
        force u_sram_8x1024.csb_q = shift_csb[2];
        force u_sram_8x1024.web_q = shift_web[2];
        force u_sram_8x1024.csb_last = shift_csb_last[2];
        force u_sram_8x1024.addr_q = shift_addr[2];
        force u_sram_8x1024.wdata_q = shift_wdata[2][7:0];
        force u_reset.stage = shift_stage;
        force u_reset.edge_aligned = shift_edge_aligned;

        for (int pulse = 0; pulse < pulses; pulse++) begin
            traffic(1, 50, 50);
            #1;
            load_shift_values(end_active && pulse >= pulses - 2);
        end

        release u_sram_32x512.csb_q;
        release u_sram_32x512.web_q;
        release u_sram_32x512.csb_last;
        release u_sram_32x512.addr_q;
        release u_sram_32x512.wdata_q;
        release u_sram_32x256.csb_q;
        release u_sram_32x256.web_q;
        release u_sram_32x256.csb_last;
        release u_sram_32x256.addr_q;
        release u_sram_32x256.wdata_q;
        release u_sram_8x1024.csb_q;
        release u_sram_8x1024.web_q;
        release u_sram_8x1024.csb_last;
        release u_sram_8x1024.addr_q;
        release u_sram_8x1024.wdata_q;
        release u_reset.stage;
        release u_reset.edge_aligned;

        // The model's registers take what the chains left
        for (int m = 0; m < MEMORIES; m++) begin
            held[m].active = !shift_csb[m];
            held[m].we = !shift_web[m];
            held[m].addr = shift_addr[m];
            held[m].wdata = shift_wdata[m];
            held[m].cycle = cycle;
            held[m].scenario = scenario;
            csb_last_active[m] = !shift_csb_last[m];
        end
    endtask

    // Stop the clock after the edge just passed, so that it rests low
    task automatic stop_clock();
        #1;
        clock_running = 1'b0;
        wait (!clk_core);
    endtask

    // Entry in the specified order, with every memory accessed on the last
    // edge before the core reset falls and requests offered throughout.
    task automatic enter_scan();
        scenario = "scan entry after an access";
        traffic(6, 50, 50);
        #1;
        for (int m = 0; m < MEMORIES; m++) begin
            if (access_cycle[m] != cycle) begin
                fail($sformatf("entry access %0d", m),
                     $sformatf("%s: %s had no access on the last edge before the reset", scenario, NAME[m]));
            end
        end
        #(phase_ns(CORE_HALF) - 1.0);
        rst_core_n = 1'b0;
        traffic(3 + $urandom_range(2, 0), 50, 50);
        stop_clock();
        #($urandom_range(20, 2));
        scan_mode = 1'b1;
        for (int m = 0; m < MEMORIES; m++) begin
            if (macro_select(m) !== 1'b1) begin
                fail($sformatf("entry selected %0d", m),
                     $sformatf("%s: %s selected (csb0_reg %b) as scan mode rises", scenario, NAME[m],
                               macro_select(m)));
            end
            scan_edges[m] = 0;
        end

        // Shift as usual, with both resets high
        #($urandom_range(20, 2));
        rst_core_n = 1'b1;
        #($urandom_range(20, 2));
        core_half_ns = SHIFT_HALF;
        clock_running = 1'b1;
    endtask

    // Exit in the specified order. The wrappers have no scan_en, so the
    // first step has nothing to drive here.
    task automatic leave_scan();
        realtime scan_fall;
        #(phase_ns(SHIFT_HALF) - 1.0);
        rst_core_n = 1'b0;
        traffic(1 + $urandom_range(2, 0), 50, 50);
        stop_clock();
        #($urandom_range(20, 2));
        scan_mode = 1'b0;
        scan_fall = $realtime;
        #($urandom_range(30, 2));
        core_half_ns = CORE_HALF;
        clock_running = 1'b1;
        #(scan_fall + RESET_NS + $urandom_range(100, 0) - $realtime);
        release_reset();
        idle(2);
        for (int m = 0; m < MEMORIES; m++) begin
            if (scan_edges[m] != 0) begin
                fail($sformatf("scan edges %0d", m),
                     $sformatf("%s: %s clk0 gave %0d edges in scan mode", scenario, NAME[m], scan_edges[m]));
            end
        end
    endtask

    // Watchdog
    initial begin
        #1ms;
        fail("watchdog", "watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        int seed;
        int address [MEMORIES];
        int stride [MEMORIES];

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("seed %0d", seed);
        for (int m = 0; m < MEMORIES; m++) begin
            staged[m] = idle_request(m);
            for (int slot = 0; slot < 8; slot++) begin
                recent[m][slot] = $urandom_range(DEPTH[m] - 1, 0);
            end
        end

        // Power-up, then the power-up reset at a random phase
        idle(POWER_UP_CYCLES);
        #(phase_ns(CORE_HALF));
        scenario = "power-up reset";
        rst_core_n = 1'b0;
        #(RESET_NS + $urandom_range(80, 0));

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

        // Single accesses with 1 to 6 idle cycles between them
        scenario = "isolated reads and writes";
        repeat (40) begin
            for (int m = 0; m < MEMORIES; m++) begin
                stage_random(m, 40, 60);
            end
            tick();
            idle($urandom_range(6, 1));
        end
        drain();

        // A read, then a long idle stretch with every macro deselected
        scenario = "idle cycles";
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, $urandom_range(DEPTH[m] - 1, 0));
        end
        tick();
        idle(40);
        for (int m = 0; m < MEMORIES; m++) begin
            address[m] = $urandom_range(DEPTH[m] - 1, 0);
            stage_write(m, address[m], $urandom());
        end
        tick();
        idle(20);
        for (int m = 0; m < MEMORIES; m++) begin
            stage_read(m, address[m]);
        end
        tick();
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

        // Runs of 2 to 8 mixed accesses, 1 to 3 idle cycles apart
        scenario = "back-to-back runs";
        repeat (40) begin
            repeat ($urandom_range(8, 2)) begin
                for (int m = 0; m < MEMORIES; m++) begin
                    stage_random(m, 40, 60);
                end
                tick();
            end
            idle($urandom_range(3, 1));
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
        for (int step = 0; step < 600; step++) begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (step % 2 == 0) begin
                    stage_write(m, $urandom_range(DEPTH[m] - 1, 0), $urandom());
                end else begin
                    stage_read(m, recent[m][$urandom_range(7, 0)]);
                end
            end
            tick();
        end
        traffic(1500, 25, 45);
        drain();

        // Reset in traffic, at minimum length and once longer
        // The pin falls at a random phase. Every cycle of the reset carries a
        // request, and none may land after the one registered as the reset
        // reaches the wrappers.
        for (int round = 0; round < 3; round++) begin
            scenario = "reset in traffic";
            traffic(60, 30, 40);
            #(phase_ns(CORE_HALF));
            rst_core_n = 1'b0;
            fork
                begin
                    #(RESET_NS + ((round == 1) ? $urandom_range(120, 1) : 0));
                    rst_core_n = 1'b1;
                end
            join_none
            while (!rst_core_n) begin
                traffic(1, 60, 40);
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
            traffic(80, 30, 40);
            drain();
        end

        // Scan shift and capture, random values left by the last shift
        enter_scan();
        scenario = "scan shift and capture";
        scan_shift(24, 1'b0);
        traffic(8, 50, 50);
        scan_shift(24, 1'b0);
        leave_scan();
        read_everything("readback after scan shift and capture");

        // Scan exit with an active write, csb_last and released reset left
        enter_scan();
        scenario = "scan exit with active values";
        scan_shift(12, 1'b1);
        if (u_sram_32x512.csb_q !== 1'b0 || u_sram_32x512.web_q !== 1'b0 || u_sram_32x512.csb_last !== 1'b0 ||
            u_sram_32x256.csb_q !== 1'b0 || u_sram_32x256.web_q !== 1'b0 || u_sram_32x256.csb_last !== 1'b0 ||
            u_sram_8x1024.csb_q !== 1'b0 || u_sram_8x1024.web_q !== 1'b0 || u_sram_8x1024.csb_last !== 1'b0 ||
            u_reset.stage !== 2'b11 || u_reset.edge_aligned !== 1'b1) begin
            fail("active shift", "scan exit with active values: the last shift did not leave active values");
        end
        leave_scan();
        read_everything("readback after scan exit");

        // Traffic after scan
        scenario = "traffic after scan";
        traffic(400, 30, 40);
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
        $display("read data unknown in the cycle after its read: %0d cycles compared", unknown_checked);
        $display("stopped clock with the macro deselected: %0d memory cycles compared", deselect_checked);
        $display("table words compared with the model: %0d", words_compared);
        $display("accesses completed while the edge-aligned reset was low: %0d", accesses_in_reset);

        // Edge counts
        // Each run of accesses adds one edge, so the edges are the accesses,
        // the runs and the edges of the reset that no access or added edge
        // took already.
        $display("FIGURE cycles %0d", cycle);
        for (int m = 0; m < MEMORIES; m++) begin
            int balance;
            balance = macro_edges_total[m] - accesses[m] - runs[m] - reset_edges[m];
            $display("FIGURE edges_%s %0d", SHORT_NAME[m], macro_edges_total[m]);
            $display("FIGURE accesses_%s %0d", SHORT_NAME[m], accesses[m]);
            $display("FIGURE runs_%s %0d", SHORT_NAME[m], runs[m]);
            $display("FIGURE added_edges_%s %0d", SHORT_NAME[m], added_edges[m]);
            $display("FIGURE reset_edges_%s %0d", SHORT_NAME[m], reset_edges[m]);
            $display("FIGURE edge_balance_%s %0d", SHORT_NAME[m], balance);
            if (balance != 0) begin
                fail($sformatf("balance %0d", m),
                     $sformatf("%s: %0d clk0 edges, expected %0d accesses + %0d runs + %0d reset edges",
                               NAME[m], macro_edges_total[m], accesses[m], runs[m], reset_edges[m]));
            end
            if (other_edges[m] != 0) begin
                fail($sformatf("other %0d", m), $sformatf("%s: %0d edges passed by a csb_last left over from scan mode",
                                                          NAME[m], other_edges[m]));
            end
            if (added_edges[m] != runs[m]) begin
                fail($sformatf("added %0d", m), $sformatf("%s: %0d added edges for %0d runs",
                                                          NAME[m], added_edges[m], runs[m]));
            end
            if (reset_edges[m] == 0 || added_edges[m] == 0) begin
                fail($sformatf("kinds %0d", m), $sformatf("%s: no reset edge or no added edge expected", NAME[m]));
            end
        end

        // Every scenario must have compared something
        foreach (SCENARIOS[index]) begin
            if (!reads_checked.exists(SCENARIOS[index])) begin
                fail("coverage", $sformatf("%s: no read compared", SCENARIOS[index]));
            end
        end
        if (!requests_dropped.exists("reset in traffic")) begin
            fail("coverage", "reset in traffic: no request was presented during the reset");
        end
        if (unknown_checked == 0 || deselect_checked == 0 || words_compared == 0) begin
            fail("coverage", "no unknown read data, stopped clock or table word compared");
        end
        if (accesses_in_reset == 0) begin
            fail("coverage", "no access completed at the edge after the reset reached the wrappers");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
