`timescale 1ns/1ps

// Tables of a kgeo netlist through a scan test, seen at the block's pins
module scan_tables_tb;

    localparam int CHAINS = 8;
    localparam int MEMORIES = 8;
    localparam int SAMPLES = 256;
    localparam int FIRST_PERIOD = 5;
    localparam int CHECKED_BEFORE = 16;

    localparam real CORE_PERIOD = 12.5;
    localparam real REG_PERIOD = 40.0;
    localparam real CORE_INPUT_DELAY = 2.5;
    localparam real REG_INPUT_DELAY = 4.0;
    localparam real RESET_NS = 200.0;

    localparam int SHIFT_MARGIN = 200;
    localparam int CAPTURES = 3;
    localparam int SHIFTS_AFTER_CAPTURE = 40;
    localparam int ACK_WAIT = 64;
    localparam int WORD_LINES = 20;
    localparam real WATCHDOG_NS = 1.0e7;

    localparam logic [11:0] ADDR_ATT_SLOT = 12'h020;
    localparam logic [11:0] ADDR_ATT_WORD0 = 12'h021;
    localparam logic [11:0] ADDR_KNOT = 12'h400;
    localparam logic [11:0] ADDR_HEIGHT = 12'h800;

    localparam string MEMORY_NAME [MEMORIES] = '{"u_knot_ee", "u_knot_eo", "u_knot_oe", "u_knot_oo",
                                                 "u_height_lo", "u_height_hi", "u_att_even", "u_att_odd"};

    // Pins
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;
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
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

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

    // Verdict
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        $display("SCAN TABLES FAIL %s", text);
    endfunction

    function automatic void step(string text);
        $display("step %11.3f ns  %s", $realtime, text);
    endfunction

    // Random numbers
    // A generator of our own, so that a seed gives the same tables in any
    // simulator.
    longint unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return int'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    // Clocks
    // Each functional clock runs while its flag is set and parks low after
    // finishing its cycle. In scan mode the loops are parked and the shift
    // tasks drive both clocks.
    bit core_running = 1'b0;
    bit reg_running = 1'b0;
    bit core_parked = 1'b1;
    bit reg_parked = 1'b1;
    realtime core_rise = -1.0e9;
    realtime reg_rise = -1.0e9;

    initial begin
        forever begin
            core_parked = 1'b1;
            wait (core_running);
            core_parked = 1'b0;
            while (core_running) begin
                clk_core = 1'b1;
                #(CORE_PERIOD / 2.0);
                clk_core = 1'b0;
                #(CORE_PERIOD / 2.0);
            end
        end
    end

    initial begin
        forever begin
            reg_parked = 1'b1;
            wait (reg_running);
            reg_parked = 1'b0;
            while (reg_running) begin
                clk_reg = 1'b1;
                #(REG_PERIOD / 2.0);
                clk_reg = 1'b0;
                #(REG_PERIOD / 2.0);
            end
        end
    end

    always @(posedge clk_core) begin
        core_rise = $realtime;
    end

    always @(posedge clk_reg) begin
        reg_rise = $realtime;
    end

    // Both clocks start, the register clock at a phase drawn from the seed
    task automatic start_clocks();
        core_running = 1'b1;
        #(1.0 + real'(random_below(3800)) / 100.0);
        reg_running = 1'b1;
    endtask

    task automatic stop_clocks();
        core_running = 1'b0;
        reg_running = 1'b0;
        wait (core_parked && reg_parked);
    endtask

    // Reset pins change at least 3 ns from any rising edge of a running clock
    task automatic quiet_moment();
        for (int attempt = 0; attempt < 200; attempt++) begin
            if ((!core_running || ($realtime - core_rise > 3.0 && core_rise + CORE_PERIOD - $realtime > 3.0)) &&
                (!reg_running || ($realtime - reg_rise > 3.0 && reg_rise + REG_PERIOD - $realtime > 3.0))) begin
                return;
            end
            #0.5;
        end
    endtask

    // Outputs sampled in the middle of the cycle
    logic s_ev_ready;
    logic s_att_ready;
    logic s_res_valid;
    logic s_reg_ack;
    logic [31:0] s_reg_rdata;

    always @(negedge clk_core) begin
        s_ev_ready = ev_ready;
        s_att_ready = att_ready;
        s_res_valid = res_valid;
    end

    always @(negedge clk_reg) begin
        s_reg_ack = reg_ack;
        s_reg_rdata = reg_rdata;
    end

    int results = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && !scan_mode && s_res_valid === 1'b1 && res_ready) begin
            results++;
        end
    end

    // Register port master, one four-phase access at a time
    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
        int waited;
        rdata = 'x;
        @(posedge clk_reg);
        #(REG_INPUT_DELAY);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;

        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (s_reg_ack !== 1'b1 && waited < ACK_WAIT);
        if (s_reg_ack !== 1'b1) begin
            fail($sformatf("register %s of 0x%03h not acknowledged within %0d clk_reg cycles",
                           write ? "write" : "read", address, ACK_WAIT));
        end
        rdata = s_reg_rdata;
        #(REG_INPUT_DELAY);
        reg_req = 1'b0;

        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (s_reg_ack !== 1'b0 && waited < ACK_WAIT);
        if (s_reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stayed %b after the access to 0x%03h", s_reg_ack, address));
        end
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    // Table words
    // Every word of the eight memories is loaded, so that a stray write to
    // any address shows unless it writes the same value. Knot (i, j) is in
    // bank {i[0], j[0]}, height cell r in the high memory when r[5] (row bit
    // 9) is set, and attitude slot s in the odd memory when s is odd. A run
    // of 256 samples fills every slot. Attitude words are read through the
    // window, and their reference is the value read before the scan test.
    typedef struct {
        logic [11:0] address;
        int slot;
        int memory;
        logic [31:0] value;
        string label;
    } word_t;

    word_t words[$];
    bit value_used[int unsigned];

    function automatic void plan_tables();
        bit [31:0] value;
        for (int i = 0; i < 32; i++) begin
            for (int j = 0; j < 32; j++) begin
                word_t word;
                do begin
                    value = random32();
                end while (value_used.exists(value));
                value_used[value] = 1'b1;
                word.address = ADDR_KNOT + 12'(32 * i + j);
                word.slot = -1;
                word.memory = 2 * (i % 2) + j % 2;
                word.value = value;
                word.label = $sformatf("knot (%0d, %0d)", i, j);
                words.push_back(word);
            end
        end
        for (int r = 0; r < 64; r++) begin
            for (int c = 0; c < 32; c++) begin
                word_t word;
                word.address = ADDR_HEIGHT + 12'(32 * r + c);
                word.slot = -1;
                word.memory = 4 + r / 32;
                word.value = random_below(256);
                word.label = $sformatf("height (%0d, %0d)", r, c);
                words.push_back(word);
            end
        end
    endfunction

    function automatic void plan_window();
        for (int sample = 0; sample < SAMPLES; sample++) begin
            for (int component = 0; component < 4; component++) begin
                word_t word;
                word.address = ADDR_ATT_WORD0 + 12'(component);
                word.slot = (FIRST_PERIOD + sample) % 256;
                word.memory = 6 + word.slot % 2;
                word.value = 'x;
                word.label = $sformatf("attitude slot %0d word %0d", word.slot, component);
                words.push_back(word);
            end
        end
    endfunction

    // Reads every planned word, or the first few of each memory, through the
    // register port. Returns the number of words that differ.
    int changed [MEMORIES];
    int planned [MEMORIES];

    task automatic read_words(bit all_words, bit take_reference, output int differing);
        int seen [MEMORIES];
        int slot = -1;
        logic [31:0] value;
        differing = 0;
        foreach (seen[m]) begin
            seen[m] = 0;
        end
        foreach (words[n]) begin
            if (!all_words && words[n].slot < 0 && seen[words[n].memory] >= CHECKED_BEFORE) begin
                continue;
            end
            seen[words[n].memory]++;
            if (words[n].slot >= 0 && words[n].slot != slot) begin
                slot = words[n].slot;
                reg_write(ADDR_ATT_SLOT, slot);
            end
            reg_access(1'b0, words[n].address, 32'd0, value);
            if (take_reference && words[n].slot >= 0) begin
                words[n].value = value;
                if ($isunknown(value)) begin
                    fail($sformatf("%s read 0x%08h before the scan test", words[n].label, value));
                end
            end else if (value !== words[n].value) begin
                differing++;
                changed[words[n].memory]++;
                if (differing <= WORD_LINES) begin
                    $display("SCAN TABLES WORD FAIL 0x%03h %s in %s: read 0x%08h, expected 0x%08h",
                             words[n].address, words[n].label, MEMORY_NAME[words[n].memory], value,
                             words[n].value);
                end
            end
        end
    endtask

    // Attitude link
    task automatic send_sample(int period);
        logic [31:0] sample [5];
        int waited;
        sample[0] = 32'(period) << 10;
        for (int k = 1; k < 5; k++) begin
            sample[k] = random32();
        end
        @(posedge clk_core);
        #(CORE_INPUT_DELAY);
        for (int k = 0; k < 5; k++) begin
            att_valid = 1'b1;
            att_data = sample[k];
            att_last = (k == 4);
            waited = 0;
            do begin
                @(posedge clk_core);
                waited++;
            end while (s_att_ready !== 1'b1 && waited < 1024);
            if (s_att_ready !== 1'b1) begin
                fail($sformatf("attitude word %0d of period %0d not taken", k, period));
            end
            #(CORE_INPUT_DELAY);
        end
        att_valid = 1'b0;
        att_last = 1'b0;
    endtask

    // Event link
    // Events are offered back to back while the flag is set, in the last
    // attitude periods, so that every event reads the tables and the
    // attitude pair. Results are taken but not judged.
    bit offering = 1'b0;
    int accepted = 0;

    task automatic event_source();
        @(posedge clk_core);
        #(CORE_INPUT_DELAY);
        while (offering) begin
            logic [31:0] tag = {22'(FIRST_PERIOD + SAMPLES - 2 - random_below(8)), 10'(random_below(1024))};
            ev_data = {tag, 10'(random_below(1024)), 10'(random_below(1024)), 12'(random32())};
            ev_valid = 1'b1;
            do begin
                @(posedge clk_core);
            end while (offering && s_ev_ready !== 1'b1);
            if (s_ev_ready === 1'b1) begin
                accepted++;
            end
            #(CORE_INPUT_DELAY);
        end
        ev_valid = 1'b0;
    endtask

    // Scan chains from the layout's report: a line 'chain N CLOCK LENGTH',
    // then one indented line for each flop
    int chain_length [CHAINS];
    int longest = 0;

    function automatic bit read_chains(string path);
        int file;
        string line;
        int number = 0;
        int current = -1;
        int listed [CHAINS];
        bit seen [CHAINS];
        bit good = 1'b1;
        foreach (seen[c]) begin
            seen[c] = 1'b0;
            listed[c] = 0;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open chain report %s", path));
            return 1'b0;
        end
        while ($fgets(line, file)) begin
            int chain;
            int length;
            string clock;
            number++;
            while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
                line = line.substr(0, line.len() - 2);
            end
            if (line.len() == 0) begin
                continue;
            end
            if ($sscanf(line, "chain %d %s %d", chain, clock, length) == 3 && chain >= 0 && chain < CHAINS &&
                !seen[chain] && length > 0) begin
                seen[chain] = 1'b1;
                chain_length[chain] = length;
                current = chain;
            end else if (current >= 0 && line.len() > 2 && line.substr(0, 1) == "  " && line.getc(2) != " ") begin
                listed[current]++;
            end else begin
                fail($sformatf("%s:%0d: unparsed line: %s", path, number, line));
                good = 1'b0;
            end
        end
        $fclose(file);
        for (int c = 0; c < CHAINS; c++) begin
            if (!seen[c]) begin
                fail($sformatf("%s lists no chain %0d", path, c));
                good = 1'b0;
            end else if (listed[c] != chain_length[c]) begin
                fail($sformatf("%s: chain %0d gives length %0d but lists %0d flops", path, c, chain_length[c],
                               listed[c]));
                good = 1'b0;
            end else if (chain_length[c] > longest) begin
                longest = chain_length[c];
            end
        end
        return good;
    endfunction

    // Shift patterns
    // Each chain gets runs of random bits, of zeros, of ones, and of bits
    // mostly one or mostly zero, 16 to 255 bits long, so that every pair of
    // strobes in the request registers sees each combination for many
    // cycles, active ones included.
    int run_kind [CHAINS];
    int run_left [CHAINS];

    function automatic bit next_bit(int chain);
        if (run_left[chain] == 0) begin
            run_kind[chain] = random_below(5);
            run_left[chain] = 16 + random_below(240);
        end
        run_left[chain]--;
        case (run_kind[chain])
            0: return random32() >= 32'h8000_0000;
            1: return 1'b0;
            2: return 1'b1;
            3: return random_below(8) != 0;
            default: return random_below(8) == 0;
        endcase
    endfunction

    // Shift and capture
    // A cycle starts at a rising edge of both clocks, scan_in changes 10 ns
    // later and scan_out is read 40 ns after the edge. After edge m, a chain
    // of length L shows the bit shifted in before edge m - L + 1.
    bit pattern [CHAINS][];
    int compared [CHAINS];
    int shift_errors [CHAINS];

    task automatic clock_cycle(int index, bit check);
        clk_core = 1'b1;
        clk_reg = 1'b1;
        #10.0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = check ? pattern[chain][(index + 1) % pattern[chain].size()] : next_bit(chain);
        end
        #15.0;
        clk_core = 1'b0;
        clk_reg = 1'b0;
        #15.0;
        if (check) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source = index - chain_length[chain] + 1;
                if (source >= 0) begin
                    compared[chain]++;
                    if (scan_out[chain] !== pattern[chain][source]) begin
                        shift_errors[chain]++;
                    end
                end
            end
        end
        #10.0;
    endtask

    // The shift is two full loads long. In simulation the chains start with
    // unknown bits, and a request register sees only unknown strobes and
    // addresses until the first load has passed it.
    task automatic scan_test();
        int cycles = 2 * longest + SHIFT_MARGIN;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            for (int n = 0; n < cycles; n++) begin
                pattern[chain][n] = next_bit(chain);
            end
            scan_in[chain] = pattern[chain][0];
        end
        #25.0;
        step($sformatf("shift of %0d cycles at 20 MHz starts", cycles));
        for (int n = 0; n < cycles; n++) begin
            clock_cycle(n, 1'b1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (shift_errors[chain] > 0 || compared[chain] < SHIFT_MARGIN) begin
                fail($sformatf("chain %0d of %0d flops: %0d of %0d bits shifted out wrong", chain,
                               chain_length[chain], shift_errors[chain], compared[chain]));
            end
        end

        for (int capture = 0; capture < CAPTURES; capture++) begin
            scan_en = 1'b0;
            #25.0;
            step("capture edge, scan_en low");
            clock_cycle(0, 1'b0);
            scan_en = 1'b1;
            #15.0;
            for (int n = 0; n < SHIFTS_AFTER_CAPTURE; n++) begin
                clock_cycle(n, 1'b0);
            end
        end
        step($sformatf("last of %0d shifts after the captures", SHIFTS_AFTER_CAPTURE));
    endtask

    // Sampled chip selects
    // Read from inside the kit's memory models, which keep the chip select
    // of each macro's last clock edge. A macro whose clock is stopped must
    // hold it inactive.
    task automatic check_deselected(string when);
        logic [7:0] sampled;
        sampled = {dut.\u_attitude.u_att_even.u_macro .csb0_reg,
                   dut.\u_attitude.u_att_odd.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_knot_ee.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_knot_eo.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_knot_oe.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_knot_oo.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_height_lo.u_macro .csb0_reg,
                   dut.\u_line_of_sight.u_height_hi.u_macro .csb0_reg};
        if (sampled !== 8'hff) begin
            fail($sformatf("%s: sampled chip selects %b (att_even to height_hi), a memory is left selected",
                           when, sampled));
        end else begin
            step($sformatf("%s: every memory deselected", when));
        end
    endtask

    // Entering scan mode
    // The core reset lands in the middle of a cycle with events in flight
    // and is held for three rising edges of clk_core, which then stops low.
    // The register side is cleared by the same pin, and rst_reg_n stays
    // high. Both reset pins are high for the shift.
    task automatic enter_scan();
        @(posedge clk_core);
        #(3.0 + real'(random_below(600)) / 100.0);
        quiet_moment();
        rst_core_n = 1'b0;
        offering = 1'b0;
        step($sformatf("rst_core_n low, %0d events accepted, %0d results delivered", accepted, results));
        repeat (3) begin
            @(posedge clk_core);
            step("rising edge of clk_core");
        end
        stop_clocks();
        step("clk_core and clk_reg stopped low");
        #10.0;
        scan_mode = 1'b1;
        step("scan_mode high");
        check_deselected("scan entry");
        #10.0;
        rst_core_n = 1'b1;
        step("rst_core_n high");
        #10.0;
        scan_en = 1'b1;
        step("scan_en high");
    endtask

    // Leaving scan mode
    task automatic leave_scan();
        realtime mode_low;
        realtime running_since;
        #10.0;
        scan_en = 1'b0;
        step("scan_en low");
        #10.0;
        rst_core_n = 1'b0;
        step("rst_core_n low");
        #10.0;
        clk_core = 1'b1;
        clk_reg = 1'b1;
        step("rising edge of clk_core and clk_reg");
        #25.0;
        clk_core = 1'b0;
        clk_reg = 1'b0;
        #25.0;
        scan_mode = 1'b0;
        mode_low = $realtime;
        step("scan_mode low, both clocks stopped low");
        #10.0;
        step("clk_core running");
        start_clocks();
        running_since = $realtime;
        step("clk_reg running");
        #(RESET_NS);
        quiet_moment();
        if ($realtime - mode_low < 160.0 || $realtime - running_since < 160.0) begin
            fail("exit order: reset released too early");
        end
        rst_core_n = 1'b1;
        step($sformatf("rst_core_n high, %0.1f ns after scan_mode fell", $realtime - mode_low));
        repeat (8) @(posedge clk_reg);
        check_deselected("after the scan exit");
    endtask

    // Run
    initial begin
        longint unsigned seed;
        string chains;
        int differing;
        int total;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
        if (!$value$plusargs("chains=%s", chains)) begin
            $display("SCAN TABLES FAIL no +chains=REPORT given");
            $finish;
        end
        if (!read_chains(chains)) begin
            $display("SCAN TABLES FAIL chain report %s not read", chains);
            $finish;
        end
        $display("seed %0d, chains %s, longest %0d flops", seed, chains, longest);

        fork
            begin
                #(WATCHDOG_NS);
                $display("SCAN TABLES FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
                $finish;
            end
        join_none

        // Reset of both domains
        // The pins fall before the first clock edge, so every asynchronous
        // clear acts, and rise one after the other with both clocks running.
        #1.0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #4.0;
        start_clocks();
        #(RESET_NS);
        quiet_moment();
        rst_reg_n = 1'b1;
        #(real'(random_below(3000)) / 100.0);
        quiet_moment();
        rst_core_n = 1'b1;
        step("both resets released");
        repeat (8) @(posedge clk_reg);

        // Tables and attitude samples
        plan_tables();
        plan_window();
        for (int n = words.size() - 1; n > 0; n--) begin
            automatic int other = random_below(n + 1);
            automatic word_t kept = words[n];
            words[n] = words[other];
            words[other] = kept;
        end
        foreach (words[n]) begin
            planned[words[n].memory]++;
            if (words[n].slot < 0) begin
                reg_write(words[n].address, words[n].value);
            end
        end
        for (int sample = 0; sample < SAMPLES; sample++) begin
            send_sample(FIRST_PERIOD + sample);
        end
        repeat (600) @(posedge clk_core);
        step($sformatf("%0d table words written, %0d attitude samples sent", words.size() - 4 * SAMPLES,
                       SAMPLES));

        // Readback before the scan test
        // Words are grouped by slot, so that each slot is selected once.
        words.sort() with (item.slot);
        read_words(1'b0, 1'b1, differing);
        if (differing > 0) begin
            fail($sformatf("before the scan test: %0d words read back wrong", differing));
        end
        foreach (changed[m]) begin
            changed[m] = 0;
        end
        step("readback before the scan test done");

        // Events in flight
        offering = 1'b1;
        fork
            event_source();
        join_none
        wait (results >= 1 + random_below(4));
        repeat (random_below(20)) @(posedge clk_core);

        enter_scan();
        scan_test();
        leave_scan();
        step("start-up wait over");

        // Readback after the scan test
        read_words(1'b1, 1'b0, differing);
        repeat (8) @(posedge clk_core);
        check_deselected("after the readback");
        total = words.size();
        for (int m = 0; m < MEMORIES; m++) begin
            if (changed[m] > 0) begin
                $display("SCAN TABLES FAIL %s: %0d of %0d words changed", MEMORY_NAME[m], changed[m], planned[m]);
            end else begin
                $display("%s: %0d words unchanged", MEMORY_NAME[m], planned[m]);
            end
        end
        if (differing > 0) begin
            $display("SCAN TABLES FAIL after the scan test: %0d of %0d words changed, %0d other errors",
                     differing, total, errors);
        end else if (errors > 0) begin
            $display("SCAN TABLES FAIL after the scan test: %0d errors", errors);
        end else begin
            $display("%0d words of %0d memories read back unchanged", total, MEMORIES);
            $display("SCAN TABLES PASS");
        end
        $finish;
    end

endmodule
