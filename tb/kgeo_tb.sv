`timescale 1ns/1ps

// Self-checking top-level testbench of kgeo, one run per +test=NAME
module kgeo_tb;

    import kgeo_model_pkg::*;
    import kgeo_tb_pkg::*;

    // Clocks and resets
    real core_period = 12.5;
    real reg_period = 40.0;
    real core_phase;
    real reg_phase;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;

    // Links
    logic ev_valid = 1'b0;
    wire ev_ready;
    logic [63:0] ev_data = '0;
    logic att_valid = 1'b0;
    wire att_ready;
    logic att_last = 1'b0;
    logic [31:0] att_data = '0;
    wire res_valid;
    logic res_ready = 1'b0;
    wire [95:0] res_data;

    // Register port
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;

    // Test pins held in functional mode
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

    // Outputs are sampled in the middle of the cycle and inputs change a
    // little after the rising edge, so that no delta-cycle order between the
    // testbench, the clock gates and the flops can matter
    real core_input_delay;
    real reg_input_delay;
    logic s_ev_ready = 1'b0;
    logic s_att_ready = 1'b0;
    logic s_res_valid = 1'b0;
    logic [95:0] s_res_data = '0;
    logic s_reg_ack = 1'b0;
    logic [31:0] s_reg_rdata = '0;
    logic s_core_reset_n = 1'b0;
    logic s_reg_side_reset_n = 1'b0;

    always @(negedge clk_core) begin
        s_ev_ready = ev_ready;
        s_att_ready = att_ready;
        s_res_valid = res_valid;
        s_res_data = res_data;
        s_core_reset_n = rst_core_n;
    end

    always @(negedge clk_reg) begin
        s_reg_ack = reg_ack;
        s_reg_rdata = reg_rdata;
        s_reg_side_reset_n = rst_core_n && rst_reg_n;
    end

    // Limits from the specification
    localparam int LATENCY_LIMIT = 110;
    localparam int QUEUED_BASE = 105;
    localparam int CYCLES_PER_EVENT_LIMIT = 20;
    localparam int SAMPLE_SETTLE = 512;
    localparam int REG_ACCESS_LIMIT = 12;
    localparam int EVENT_BUFFER_DEPTH = 8;
    localparam int BLOCK_CAPACITY = 16;
    localparam real RESET_MIN_NS = 160.0;

    // Run state
    string test_name;
    kgeo_model model;
    int errors = 0;
    longint cycle = 0;
    kgeo_tb_random rng;
    kgeo_tb_random link_rng;

    function automatic int unsigned rand32();
        return rng.next();
    endfunction

    function automatic int rand_range(int low, int high);
        return rng.range(low, high);
    endfunction

    function automatic real rand_real(real low, real high);
        return rng.uniform(low, high);
    endfunction

    function automatic void fail(string message);
        errors++;
        $error("%0.2f ns, core cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function automatic string result_text(bit [95:0] result);
        return $sformatf("tag %08h lat %0d lon %0d amp %03h status %04b", result[95:64],
                         $signed(result[63:40]), $signed(result[39:16]), result[15:4], result[3:0]);
    endfunction

    function automatic string event_text(bit [63:0] ev);
        return $sformatf("event %016h (period %0d, weight %0d, row %0d, column %0d)", ev,
                         ev[63:42], ev[41:32], ev[31:22], ev[21:12]);
    endfunction

    // -------------------------------------------------------------------
    // Scoreboard

    class sb_entry;
        bit [63:0] data;
        longint offered;
        longint accepted;
        int ahead;
        int phase;
        int id;
        bit presented;
        longint presented_cycle;
        bit [95:0] presented_data;
        bit [95:0] expected[$];

        function void add(bit [95:0] value);
            foreach (expected[i]) begin
                if (expected[i] == value) begin
                    return;
                end
            end
            expected.push_back(value);
        endfunction

        function bit accepts(bit [95:0] value);
            foreach (expected[i]) begin
                if (expected[i] == value) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction
    endclass

    class att_record;
        longint last_word;
        kgeo_att_state prior;
        kgeo_att_state middle;
        kgeo_att_state later;
    endclass

    sb_entry scoreboard[$];
    att_record history[$];
    int accepted_count = 0;
    int delivered_count = 0;
    int alternative_matches = 0;

    // Per-phase measurements
    int phase_results[$];
    longint phase_result_cycles[$];
    int max_latency = 0;
    int max_queued_excess = -1000;
    int queued_checks = 0;
    bit check_queued_bound = 1'b0;
    bit check_latency_bound = 1'b0;

    // Event source
    typedef struct {
        bit [63:0] data;
        longint not_before;
        int phase;
    } offer_t;
    offer_t ev_offers[$];

    // Attitude source
    typedef struct {
        bit [31:0] data;
        bit last;
        longint not_before;
    } word_t;
    word_t att_words[$];
    int unsigned att_seen[$];
    longint last_sample_cycle = -100000;
    int att_gap_percent = 0;
    longint sample_done_cycle[int];
    int settling_periods[$];
    longint settling_cycles[$];
    int settled_newest = -1;

    // Result sink
    int res_ready_percent = 100;
    bit res_hold_low = 1'b0;
    bit res_was_waiting = 1'b0;

    // Reset tracking
    int core_edges_since_release = 0;

    // Bookkeeping of the links and of register reads
    int current_offer_phase = 0;
    int window_max_outstanding = 0;
    int unsigned pending_dropped_before = 0;
    int unsigned last_dropped_value = 0;
    longint access_start_cycle;
    longint access_start_oldest_age;
    int access_start_oldest_id;
    longint access_start_last_delivery;
    longint last_result_cycle = -100000;
    longint current_offer_cycle = 0;
    int unsigned access_start_event_count;
    int access_start_resets;
    int core_reset_count = 0;
    bit reset_applied = 1'b0;
    real port_release_time = -1.0e9;
    string read_reason;
    bit geometry_on = 1'b0;

    // Set by a reset task when the master shares the reset and drops its request
    bit reg_aborted = 1'b0;

    // Expected results of one event under every attitude state that a lookup
    // may legally see: the current one, and those around any sample whose
    // effect may still be in progress
    function automatic void fill_expected(sb_entry entry);
        entry.add(model.event_result(entry.data));
        foreach (history[i]) begin
            if (history[i].last_word + SAMPLE_SETTLE >= cycle) begin
                entry.add(model.event_result_with(history[i].prior, entry.data));
                entry.add(model.event_result_with(history[i].middle, entry.data));
            end
        end
    endfunction

    // A stored sample adds its states to every event not yet looked up
    function automatic void note_sample_stored();
        att_record record;
        record = new();
        record.last_word = cycle;
        record.prior = model.before_state;
        record.middle = model.middle_state;
        record.later = model.att.copy();
        history.push_back(record);
        if (history.size() > 8) begin
            void'(history.pop_front());
        end
        foreach (scoreboard[i]) begin
            if (!scoreboard[i].presented) begin
                scoreboard[i].add(model.event_result_with(record.middle, scoreboard[i].data));
                scoreboard[i].add(model.event_result_with(record.later, scoreboard[i].data));
            end
        end
    endfunction

    function automatic void check_result(sb_entry entry, bit [95:0] got);
        if (!entry.accepts(got)) begin
            void'(model.event_result(entry.data));
            fail($sformatf("result mismatch for %s accepted at cycle %0d\n      model %s\n      RTL   %s\n      model steps (current state): %s",
                           event_text(entry.data), entry.accepted, result_text(entry.expected[0]),
                           result_text(got), model.last_trace));
        end else if (got != entry.expected[0]) begin
            alternative_matches++;
        end
    endfunction

    // -------------------------------------------------------------------
    // Clocks

    initial begin
        longint unsigned seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        void'($value$plusargs("period_ns=%f", core_period));
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 64'd0;
        end
        seed = seed ^ 64'h9E3779B97F4A7C15;
        foreach (test_name[i]) begin
            seed = (seed ^ longint'(test_name[i])) * 64'h100000001B3;
        end
        rng = new(seed);
        link_rng = new(seed ^ 64'h5DEECE66D);
        core_phase = rand_real(0.5, core_period - 0.5);
        reg_phase = rand_real(0.5, reg_period - 0.5);
        model = new();
        core_input_delay = core_period * 0.2;
        reg_input_delay = reg_period * 0.1;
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
                    #(reg_period / 2.0);
                    clk_reg = 1'b0;
                    #(reg_period / 2.0);
                end
            end
        join_none
    end

    // Keep asynchronous pin changes away from both clocks' rising edges and
    // from the delayed input changes that follow them
    task automatic avoid_edges();
        real t;
        real core_offset;
        real reg_offset;
        for (int attempt = 0; attempt < 64; attempt++) begin
            t = $realtime;
            core_offset = t - core_phase - core_period * $floor((t - core_phase) / core_period);
            reg_offset = t - reg_phase - reg_period * $floor((t - reg_phase) / reg_period);
            if (core_offset > core_input_delay + 1.0 && core_offset < core_period - 1.0 &&
                reg_offset > reg_input_delay + 1.0 && reg_offset < reg_period - 1.0) begin
                return;
            end
            #0.7;
        end
    endtask

    // -------------------------------------------------------------------
    // Core-side links, checked on every clk_core edge

    always @(negedge rst_core_n) begin
        int slot;
        // Everything in flight is lost; tables and attitude memories stay
        core_reset_count++;
        reset_applied = 1'b1;
        scoreboard.delete();
        history.delete();
        sample_done_cycle.delete();
        settling_periods.delete();
        settling_cycles.delete();
        settled_newest = -1;
        att_seen.delete();
        if (model.att.held && cycle - last_sample_cycle <= SAMPLE_SETTLE) begin
            slot = int'(model.att.newest[7:0]);
            for (int i = 0; i < 4; i++) begin
                model.att.known[slot * 4 + i] = 1'b0;
            end
        end
        model.reset_core();
        last_sample_cycle = -100000;
        res_was_waiting = 1'b0;
    end

    always @(posedge clk_core) begin
        bit ev_fire;
        bit att_fire;
        bit res_fire;
        sb_entry entry;

        cycle = cycle + 1;
        if (!reset_applied) begin
            core_edges_since_release = 0;
        end else if (!rst_core_n) begin
            core_edges_since_release = 0;
        end else if (core_edges_since_release < 1000000) begin
            core_edges_since_release++;
        end

        // Control outputs, judged from the first reset on. A reset that
        // arrived after the mid-cycle sample is judged at the next edge.
        if (reset_applied && $isunknown({s_ev_ready, s_att_ready, s_res_valid}) &&
            core_edges_since_release > 0) begin
            fail("unknown value on ev_ready, att_ready or res_valid");
        end
        if (!reset_applied) begin
            // nothing to judge
        end else if (core_edges_since_release <= 2 && (s_core_reset_n !== 1'b1 || core_edges_since_release > 0)) begin
            if (s_ev_ready === 1'b1 || s_att_ready === 1'b1 || s_res_valid === 1'b1) begin
                fail($sformatf("link active during core reset or its synchronizer (edge %0d after release): ev_ready %b att_ready %b res_valid %b",
                               core_edges_since_release, s_ev_ready, s_att_ready, s_res_valid));
            end
        end else if (core_edges_since_release == 3) begin
            if (s_ev_ready !== 1'b1 || s_att_ready !== 1'b1) begin
                fail($sformatf("ev_ready %b and att_ready %b at the third edge after the core reset, both must be 1",
                               s_ev_ready, s_att_ready));
            end
        end

        ev_fire = rst_core_n && ev_valid && (s_ev_ready === 1'b1);
        att_fire = rst_core_n && att_valid && (s_att_ready === 1'b1);
        res_fire = rst_core_n && (s_res_valid === 1'b1) && res_ready;

        // Result link
        if (rst_core_n && core_edges_since_release > 2) begin
            if (s_res_valid === 1'b1) begin
                if ($isunknown(s_res_data)) begin
                    fail("unknown bits on res_data while res_valid");
                end
                if (scoreboard.size() == 0) begin
                    fail($sformatf("res_valid with no event outstanding: %s", result_text(s_res_data)));
                end else begin
                    entry = scoreboard[0];
                    if (!entry.presented) begin
                        entry.presented = 1'b1;
                        entry.presented_cycle = cycle;
                        entry.presented_data = s_res_data;
                        check_result(entry, s_res_data);
                        note_latency(entry);
                        if (geometry_on) begin
                            compare_geometry(entry, s_res_data);
                        end
                    end else if (s_res_data != entry.presented_data) begin
                        fail($sformatf("res_data changed before the transfer: %s then %s",
                                       result_text(entry.presented_data), result_text(s_res_data)));
                    end
                    if (res_fire) begin
                        void'(scoreboard.pop_front());
                        delivered_count++;
                        model.event_count++;
                    end
                end
            end else if (res_was_waiting) begin
                fail("res_valid fell before the result was taken");
            end
            res_was_waiting = (s_res_valid === 1'b1) && !res_ready;
        end

        // Event link
        if (rst_core_n && core_edges_since_release >= 3) begin
            if (s_ev_ready !== 1'b1 && scoreboard.size() < EVENT_BUFFER_DEPTH) begin
                fail($sformatf("ev_ready low with only %0d events in the block", scoreboard.size()));
            end
        end
        if (ev_fire) begin
            if (scoreboard.size() >= BLOCK_CAPACITY) begin
                fail($sformatf("event accepted with %0d events already in the block", scoreboard.size()));
            end
            if (!model.event_known(ev_data)) begin
                fail($sformatf("testbench offered an event on unloaded table words: %s", event_text(ev_data)));
            end
            entry = new();
            entry.data = ev_data;
            entry.accepted = cycle;
            entry.offered = current_offer_cycle;
            entry.ahead = scoreboard.size();
            entry.phase = current_offer_phase;
            entry.id = accepted_count;
            entry.presented = 1'b0;
            fill_expected(entry);
            scoreboard.push_back(entry);
            accepted_count++;
        end
        if (!ev_valid || ev_fire) begin
            if (ev_offers.size() > 0 && ev_offers[0].not_before <= cycle) begin
                offer_t next;
                next = ev_offers.pop_front();
                ev_valid <= #(core_input_delay) 1'b1;
                ev_data <= #(core_input_delay) next.data;
                current_offer_phase = next.phase;
                current_offer_cycle = cycle;
            end else begin
                ev_valid <= #(core_input_delay) 1'b0;
            end
        end

        // Attitude link
        if (rst_core_n && core_edges_since_release >= 3 && att_seen.size() == 0 &&
            cycle - last_sample_cycle > SAMPLE_SETTLE && s_att_ready !== 1'b1) begin
            fail("att_ready low with no sample pending for more than 512 cycles");
        end
        if (rst_core_n && core_edges_since_release >= 3 && att_valid && att_seen.size() >= 5 &&
            s_att_ready !== 1'b1) begin
            fail($sformatf("att_ready low at word %0d of a sample longer than five words", att_seen.size() + 1));
        end
        if (att_fire) begin
            att_seen.push_back(att_data);
            if (att_last) begin
                process_sample();
            end
        end
        if (!att_valid || att_fire) begin
            if (att_words.size() > 0 && att_words[0].not_before <= cycle &&
                link_rng.range(0, 99) >= att_gap_percent) begin
                word_t next;
                next = att_words.pop_front();
                att_valid <= #(core_input_delay) 1'b1;
                att_data <= #(core_input_delay) next.data;
                att_last <= #(core_input_delay) next.last;
            end else begin
                att_valid <= #(core_input_delay) 1'b0;
                att_last <= #(core_input_delay) 1'b0;
            end
        end

        // Result back-pressure for the next edge
        if (res_hold_low) begin
            res_ready <= #(core_input_delay) 1'b0;
        end else begin
            res_ready <= #(core_input_delay) (link_rng.range(0, 99) < res_ready_percent);
        end

        // Newest period whose sample has settled
        while (settling_cycles.size() > 0 && cycle > settling_cycles[0] + SAMPLE_SETTLE) begin
            if (settling_periods[0] > settled_newest) begin
                settled_newest = settling_periods[0];
            end
            void'(settling_periods.pop_front());
            void'(settling_cycles.pop_front());
        end

        // Largest number of events in the block during a register access
        if (scoreboard.size() > window_max_outstanding) begin
            window_max_outstanding = scoreboard.size();
        end
    end


    function automatic void process_sample();
        int unsigned tag;
        bit stored;
        tag = att_seen[0];
        stored = model.sample(att_seen);
        if (att_seen.size() == 5 && tag[9:0] == 0) begin
            sample_done_cycle[int'(tag[31:10])] = cycle;
            settling_periods.push_back(int'(tag[31:10]));
            settling_cycles.push_back(cycle);
        end
        if (stored) begin
            note_sample_stored();
        end
        pending_dropped_before = last_dropped_value;
        last_dropped_value = model.dropped;
        last_sample_cycle = cycle;
        att_seen.delete();
    endfunction


    function automatic void note_latency(sb_entry entry);
        int latency;
        latency = int'(entry.presented_cycle - entry.accepted);
        phase_results.push_back(entry.phase);
        phase_result_cycles.push_back(entry.presented_cycle);
        if (check_latency_bound && entry.phase == 2) begin
            if (latency > max_latency) begin
                max_latency = latency;
            end
            if (latency > LATENCY_LIMIT) begin
                fail($sformatf("latency %0d cycles over the %0d-cycle bound for %s", latency,
                               LATENCY_LIMIT, event_text(entry.data)));
            end
        end
        if (check_queued_bound && entry.phase == 3) begin
            queued_checks++;
            if (latency - (QUEUED_BASE + 20 * entry.ahead) > max_queued_excess) begin
                max_queued_excess = latency - (QUEUED_BASE + 20 * entry.ahead);
            end
            if (latency > QUEUED_BASE + 20 * entry.ahead) begin
                fail($sformatf("queued latency %0d cycles with %0d events ahead, bound %0d, for %s",
                               latency, entry.ahead, QUEUED_BASE + 20 * entry.ahead,
                               event_text(entry.data)));
            end
        end
    endfunction

    // -------------------------------------------------------------------
    // Register port, checked on every clk_reg edge

    bit prev_reg_ack = 1'b0;
    bit [31:0] prev_reg_rdata = '0;

    always @(posedge clk_reg) begin
        if (!reset_applied) begin
            // nothing to judge
        end else if (!rst_reg_n || !rst_core_n) begin
            if (s_reg_ack === 1'b1 && s_reg_side_reset_n !== 1'b1) begin
                fail("reg_ack high while a reset is asserted");
            end
        end else begin
            if ($isunknown(s_reg_ack)) begin
                fail("unknown value on reg_ack");
            end
            if (s_reg_ack === 1'b1 && !prev_reg_ack && !reg_req) begin
                fail("reg_ack rose with no request");
            end
            if (s_reg_ack !== 1'b1 && prev_reg_ack && reg_req) begin
                fail("reg_ack fell while reg_req was still high");
            end
            if (s_reg_ack === 1'b1 && prev_reg_ack && s_reg_rdata != prev_reg_rdata) begin
                fail("reg_rdata changed while reg_ack was high");
            end
        end
        prev_reg_ack = (s_reg_ack === 1'b1) && rst_reg_n && rst_core_n;
        prev_reg_rdata = s_reg_rdata;
    end


    // Four-phase master. Accesses are served one at a time by this process,
    // so that every caller shares one copy of the handshake.
    typedef struct {
        bit write;
        int unsigned addr;
        int unsigned wdata;
        bit check;
    } reg_request_t;

    reg_request_t reg_requests[$];
    int reg_completed = 0;
    int reg_issued = 0;
    int reg_accesses = 0;
    int reg_longest = 0;
    int unsigned reg_result_data;
    bit reg_result_done;
    event reg_kick;
    event reg_finished;

    // Returns 0 in done when a reset made the master drop the access
    task automatic reg_access(input bit write, input int unsigned addr, input int unsigned wdata,
                              output int unsigned rdata, output bit done);
        reg_access_checked(write, addr, wdata, 1'b0, rdata, done);
    endtask

    task automatic reg_access_checked(input bit write, input int unsigned addr,
                                      input int unsigned wdata, input bit check,
                                      output int unsigned rdata, output bit done);
        int ticket;
        ticket = reg_issued;
        reg_issued++;
        reg_requests.push_back('{write, addr, wdata, check});
        -> reg_kick;
        while (reg_completed <= ticket) begin
            @(reg_finished);
        end
        rdata = reg_result_data;
        done = reg_result_done;
    endtask

    initial begin
        reg_request_t request;
        int unsigned rdata;
        int unsigned start_value;
        bit start_known;
        bit done;
        forever begin
            while (reg_requests.size() == 0) begin
                @(reg_kick);
            end
            request = reg_requests.pop_front();
            start_known = model.reg_known(request.addr);
            start_value = model.reg_read(request.addr);
            serve_access(request.write, request.addr, request.wdata, rdata, done);
            if (request.check && done) begin
                check_read(request.addr, rdata, start_value, start_known);
            end
            reg_result_data = rdata;
            reg_result_done = done;
            reg_completed++;
            -> reg_finished;
        end
    end

    task automatic serve_access(input bit write, input int unsigned addr, input int unsigned wdata,
                                output int unsigned rdata, output bit done);
        int waited;
        int elapsed;
        real access_start_time;
        done = 1'b0;
        rdata = 0;
        reg_aborted = 1'b0;
        @(posedge clk_reg);
        access_start_time = $realtime;
        reg_req <= #(reg_input_delay) 1'b1;
        reg_we <= #(reg_input_delay) write;
        reg_addr <= #(reg_input_delay) addr[11:0];
        reg_wdata <= #(reg_input_delay) wdata;
        window_max_outstanding = scoreboard.size();
        access_start_cycle = cycle;
        access_start_event_count = model.event_count;
        access_start_resets = core_reset_count;
        access_start_oldest_age = (scoreboard.size() > 0) ? cycle - scoreboard[0].accepted : -1;
        access_start_oldest_id = (scoreboard.size() > 0) ? scoreboard[0].id : -1;
        access_start_last_delivery = last_delivery_cycle();
        waited = 0;
        forever begin
            @(posedge clk_reg);
            if (reg_aborted) begin
                return;
            end
            if (!rst_reg_n || !rst_core_n) begin
                waited = 0;
            end else begin
                waited++;
                if (s_reg_ack === 1'b1) begin
                    break;
                end
                if (waited > 200) begin
                    fail($sformatf("no reg_ack for %s of address %03h", write ? "write" : "read", addr));
                    reg_req <= #(reg_input_delay) 1'b0;
                    return;
                end
            end
        end
        // The acknowledge rose at the edge before the one that saw it. After
        // a reset the port counts from the third edge after release.
        elapsed = int'($floor(($realtime - reg_period - access_start_time) / reg_period + 0.5));
        if (port_release_time + 2.5 * reg_period > access_start_time) begin
            elapsed = int'($floor(($realtime - reg_period - third_edge_after(port_release_time)) /
                                  reg_period + 0.5));
        end
        if (elapsed > REG_ACCESS_LIMIT) begin
            fail($sformatf("register %s of %03h took %0d clk_reg cycles, limit %0d",
                           write ? "write" : "read", addr, elapsed, REG_ACCESS_LIMIT));
        end
        rdata = s_reg_rdata;
        done = 1'b1;
        reg_accesses++;
        if (elapsed > reg_longest) begin
            reg_longest = elapsed;
        end
        if (write && rdata != 0) begin
            fail($sformatf("reg_rdata %08h after a write, must be 0", rdata));
        end
        if (write) begin
            model.reg_write(addr, wdata);
        end
        reg_req <= #(reg_input_delay) 1'b0;
        waited = 0;
        while (s_reg_ack === 1'b1) begin
            @(posedge clk_reg);
            if (reg_aborted) begin
                return;
            end
            waited++;
            if (waited > 200) begin
                fail("reg_ack stayed high after reg_req fell");
                return;
            end
        end
    endtask


    function automatic real third_edge_after(real t);
        return reg_phase + reg_period * ($ceil((t - reg_phase) / reg_period) + 2.0);
    endfunction

    function automatic longint last_delivery_cycle();
        return last_result_cycle;
    endfunction

    always @(posedge clk_core) begin
        if (s_res_valid === 1'b1 && res_ready && rst_core_n) begin
            last_result_cycle = cycle;
        end
    end

    task automatic reg_write(int unsigned addr, int unsigned data);
        int unsigned ignored;
        bit done;
        reg_access(1'b1, addr, data, ignored, done);
    endtask

    // Values that a read may legally return at this moment
    function automatic bit read_acceptable(int unsigned addr, int unsigned value,
                                           int unsigned start_value, bit start_known);
        int unsigned now_value;
        addr &= 32'hFFF;
        if (addr == ADDR_STATUS) begin
            if (value[31:2] != 0) begin
                read_reason = "unused STATUS bits set";
                return 1'b0;
            end
            if (!(value[0] == model.att.held || sample_pending())) begin
                read_reason = "STATUS bit 0 differs from the attitude store's held flag";
                return 1'b0;
            end
            if (access_start_oldest_id >= 0 && access_start_oldest_age >= 60 &&
                delivered_count <= access_start_oldest_id && value[1] != 1'b1) begin
                read_reason = $sformatf("STATUS bit 1 low while event %0d, accepted %0d cycles before the request, was in flight",
                                        access_start_oldest_id, access_start_oldest_age);
                return 1'b0;
            end
            if (window_max_outstanding == 0 && cycle - access_start_last_delivery > 3 &&
                access_start_cycle - access_start_last_delivery > 3 && value[1] != 1'b0) begin
                read_reason = "STATUS bit 1 high with no event in the block";
                return 1'b0;
            end
            return 1'b1;
        end
        if (addr == ADDR_EVENT_COUNT) begin
            if (core_reset_count != access_start_resets) begin
                return value <= model.event_count;
            end
            return value >= access_start_event_count && value <= model.event_count;
        end
        if (!model.reg_known(addr)) begin
            return 1'b1;
        end
        now_value = model.reg_read(addr);
        if (value == now_value) begin
            return 1'b1;
        end
        if (start_known && value == start_value) begin
            return 1'b1;
        end
        if (sample_pending() && history.size() > 0) begin
            if (addr == ADDR_ATT_NEWEST) begin
                return value == (history[$].prior.held ? {history[$].prior.newest, 10'd0} : 0);
            end
            if (addr >= ADDR_ATT_WORD0 && addr <= ADDR_ATT_WORD0 + 3) begin
                return history[$].prior.known[model.att_slot * 4 + addr - ADDR_ATT_WORD0] &&
                       value == history[$].prior.words[model.att_slot * 4 + addr - ADDR_ATT_WORD0];
            end
        end
        if (sample_pending() && addr == ADDR_ATT_DROPPED) begin
            return value == pending_dropped_before;
        end
        return 1'b0;
    endfunction

    function automatic bit sample_pending();
        return att_seen.size() > 0 || cycle - last_sample_cycle <= SAMPLE_SETTLE + 40;
    endfunction

    // A read compared against the model by the master process
    task automatic reg_check(int unsigned addr);
        int unsigned value;
        bit done;
        reg_access_checked(1'b0, addr, 0, 1'b1, value, done);
    endtask

    function automatic void check_read(int unsigned addr, int unsigned value,
                                       int unsigned start_value, bit start_known);
        read_reason = "";
        if (!read_acceptable(addr, value, start_value, start_known)) begin
            fail($sformatf("register read of %03h returned %08h, model %08h %s", addr, value,
                           model.reg_read(addr), read_reason));
        end
    endfunction

    // -------------------------------------------------------------------
    // Resets

    // Both resets fall before the first clock edge and are given a second
    // pulse once the synchronizers have released. Flops behind a clock gate
    // that is off during reset take their reset value only on a falling edge
    // of the synchronized reset, which a two-state simulator never produces
    // from a reset held since time 0.
    task automatic start_block();
        for (int pulse = 0; pulse < 2; pulse++) begin
            if (pulse > 0) begin
                avoid_edges();
            end
            rst_core_n = 1'b0;
            rst_reg_n = 1'b0;
            #(RESET_MIN_NS + rand_real(0.0, 100.0));
            avoid_edges();
            rst_reg_n = 1'b1;
            #(rand_real(0.0, 30.0));
            avoid_edges();
            rst_core_n = 1'b1;
            port_release_time = $realtime;
            repeat (4) @(posedge clk_core);
        end
    endtask

    task automatic pulse_resets(bit core, bit port, real length, bit master_drops);
        avoid_edges();
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (port) begin
            rst_reg_n = 1'b0;
        end
        if (master_drops) begin
            reg_req = 1'b0;
            reg_aborted = 1'b1;
        end
        #(length);
        avoid_edges();
        if (core) begin
            rst_core_n = 1'b1;
        end
        if (port) begin
            rst_reg_n = 1'b1;
        end
        port_release_time = $realtime;
    endtask

    // -------------------------------------------------------------------
    // Scene: constants, attitude and tables

    int sat_words[3];
    real sat_metres[3];
    real align_real[4];
    real pointing[4];
    real jitter_angle = 0.0005;
    int sign_mode = 0;
    real sample_c[int][4];
    int latest_period = -1;

    // Satellite on the equator at a longitude in degrees, a little north
    task automatic set_satellite(real longitude, int z_words);
        real radians;
        radians = longitude * PI / 180.0;
        sat_words[0] = int'($floor(GEO_RADIUS * $cos(radians) / METRES_PER_LSB + 0.5));
        sat_words[1] = int'($floor(GEO_RADIUS * $sin(radians) / METRES_PER_LSB + 0.5));
        sat_words[2] = z_words;
        for (int i = 0; i < 3; i++) begin
            sat_metres[i] = real'(sat_words[i]) * METRES_PER_LSB;
        end
        for (int i = 0; i < 3; i++) begin
            reg_write(ADDR_SAT_X + i, sat_words[i] & 32'hFFFFFF);
        end
        quat_nadir(radians, pointing);
    endtask

    // Boresight turned by an angle about a camera-frame axis
    function automatic void tilt_pointing(real ax, real ay, real az, real angle);
        real tilt[4];
        real base[4];
        base = pointing;
        quat_axis_angle(ax, ay, az, angle, tilt);
        quat_mult(base, tilt, pointing);
    endfunction

    task automatic write_alignment(real ax, real ay, real az, real angle);
        real a[4];
        int unsigned words[4];
        quat_axis_angle(ax, ay, az, angle, a);
        for (int i = 0; i < 4; i++) begin
            words[i] = to_q30(a[i]);
            align_real[i] = real'($signed(words[i])) / (2.0 ** 30);
            reg_write(ADDR_ALIGN_Q0 + i, words[i]);
        end
    endtask

    // Constants are written only with the event and attitude links idle
    task automatic configure(real longitude);
        int unsigned values[5];
        reg_check(ADDR_STATUS);
        values = '{32'd32787, 32'd32742, 32'd3779571, 32'hF00000 | rand_range(0, 32'hFFFF), 32'd10};
        for (int i = 0; i < 5; i++) begin
            reg_write(ADDR_CENTER_COL + i, values[i]);
        end
        write_alignment(1.0, -0.5, 0.3, 0.004);
        set_satellite(longitude, rand_range(-2000, 2000));
    endtask

    // Sample words for a period; the composed attitude is kept for the
    // double-precision reference
    function automatic void make_sample(int period, output int unsigned words[5]);
        real composed[4];
        body_sample(pointing, align_real, jitter_angle, sign_mode, period, words, composed);
        sample_c[period] = composed;
    endfunction

    function automatic void queue_words(int unsigned words[$], longint not_before);
        foreach (words[i]) begin
            word_t word;
            word.data = words[i];
            word.last = (i == words.size() - 1);
            word.not_before = (i == 0) ? not_before : 0;
            att_words.push_back(word);
        end
    endfunction

    function automatic void queue_sample(int period);
        int unsigned words[5];
        int unsigned list[$];
        make_sample(period, words);
        foreach (words[i]) begin
            list.push_back(words[i]);
        end
        queue_words(list, 0);
        if (period > latest_period) begin
            latest_period = period;
        end
    endfunction

    task automatic queue_next_samples(int count);
        int first;
        first = latest_period + 1;
        for (int p = first; p < first + count; p++) begin
            queue_sample(p);
        end
        wait_settled(first + count - 1);
    endtask

    task automatic wait_attitude_idle();
        while (att_words.size() > 0 || att_valid || att_seen.size() > 0) begin
            @(posedge clk_core);
        end
    endtask

    // Waits until the sample of a period has settled, as the event link's
    // assumption asks before events of the period before it
    task automatic wait_settled(int period);
        int guard;
        guard = 0;
        while (!(sample_done_cycle.exists(period) &&
                 cycle > sample_done_cycle[period] + SAMPLE_SETTLE)) begin
            @(posedge clk_core);
            guard++;
            if (guard > 20000) begin
                fail($sformatf("sample of period %0d never settled", period));
                return;
            end
        end
    endtask

    // Knots of a residual cell and the two height cells under it
    task automatic load_cell(int i, int j, int knot_span);
        for (int k = 0; k < 4; k++) begin
            load_knot((i < 31) ? i + k / 2 : 31, (j < 31) ? j + k % 2 : 31, knot_span);
        end
        for (int k = 0; k < 2; k++) begin
            load_height(2 * i + k, j);
        end
    endtask

    task automatic load_knot(int i, int j, int span);
        int unsigned address;
        int dx;
        int dy;
        address = ADDR_KNOT + 32 * i + j;
        if (model.knot_known[address - ADDR_KNOT]) begin
            return;
        end
        dx = rand_range(-span, span);
        dy = rand_range(-span, span);
        reg_write(address, {dy[15:0], dx[15:0]});
    endtask

    task automatic load_height(int r, int c);
        int unsigned address;
        address = ADDR_HEIGHT + 32 * r + c;
        if (model.height_known[address - ADDR_HEIGHT]) begin
            return;
        end
        reg_write(address, rand_range(0, 255));
    endtask

    // -------------------------------------------------------------------
    // Events

    function automatic bit [63:0] make_event(int period, int weight, int row, int col);
        bit [31:0] tag;
        bit [31:0] amplitude;
        tag = {period[21:0], weight[9:0]};
        amplitude = rand32();
        return {tag, row[9:0], col[9:0], amplitude[11:0]};
    endfunction

    function automatic void offer(bit [63:0] ev, longint not_before, int phase);
        offer_t item;
        item.data = ev;
        item.not_before = not_before;
        item.phase = phase;
        ev_offers.push_back(item);
    endfunction

    // Random pixel of a loaded cell
    int cells_i[$];
    int cells_j[$];

    function automatic void random_pixel(output int row, output int col);
        int index;
        index = rand_range(0, cells_i.size() - 1);
        row = 32 * cells_i[index] + rand_range(0, 31);
        col = 32 * cells_j[index] + rand_range(0, 31);
    endfunction

    // Newest period whose sample settled, so that events of the periods
    // before it meet the event link's assumption
    function automatic int settled_period();
        return settled_newest;
    endfunction

    function automatic bit [63:0] usable_event(int depth);
        int period;
        int row;
        int col;
        period = settled_period() - 1 - rand_range(0, depth);
        random_pixel(row, col);
        return make_event(period, rand_range(0, 1023), row, col);
    endfunction

    task automatic wait_idle();
        int guard;
        guard = 0;
        while (ev_offers.size() > 0 || ev_valid || scoreboard.size() > 0) begin
            @(posedge clk_core);
            guard++;
            if (guard > 30000) begin
                fail($sformatf("block did not drain: %0d events outstanding", scoreboard.size()));
                return;
            end
        end
        repeat (4) @(posedge clk_core);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Background sample stream, one period per interval
    bit stream_on = 1'b0;

    task automatic sample_stream(int interval);
        while (stream_on) begin
            core_cycles(interval + rand_range(0, 100));
            if (stream_on && att_words.size() == 0) begin
                queue_sample(latest_period + 1);
            end
        end
    endtask

    // Background events at a random pace in the loaded cells
    bit traffic_on = 1'b0;

    task automatic event_traffic(int low, int high);
        longint next_time;
        next_time = cycle;
        while (traffic_on) begin
            @(posedge clk_core);
            if (traffic_on && ev_offers.size() == 0 && cycle >= next_time && settled_period() > 0) begin
                offer(usable_event(2), 0, 1);
                next_time = cycle + rand_range(low, high);
            end
        end
    endtask

    // -------------------------------------------------------------------
    // Common checks

    task automatic check_reset_values();
        for (int unsigned a = ADDR_ID; a <= ADDR_ATT_SLOT; a++) begin
            if (a <= ADDR_EVENT_COUNT || (a >= ADDR_ALIGN_Q0 && a <= ADDR_HEIGHT_SCALE) ||
                a == ADDR_ATT_SLOT) begin
                reg_check(a);
            end
        end
    endtask

    task automatic check_tables();
        for (int i = 0; i < 1024; i++) begin
            if (model.knot_known[i]) begin
                reg_check(ADDR_KNOT + i);
            end
        end
        for (int i = 0; i < 2048; i++) begin
            if (model.height_known[i]) begin
                reg_check(ADDR_HEIGHT + i);
            end
        end
    endtask

    task automatic check_window(int slot);
        reg_write(ADDR_ATT_SLOT, slot);
        for (int i = 0; i < 4; i++) begin
            reg_check(ADDR_ATT_WORD0 + i);
        end
    endtask

    // Scene used by most runs: constants, four samples and the given cells
    task automatic prepare(real longitude, int first_period);
        configure(longitude);
        for (int p = first_period; p < first_period + 4; p++) begin
            queue_sample(p);
        end
        foreach (cells_i[k]) begin
            load_cell(cells_i[k], cells_j[k], 600);
        end
        wait_settled(first_period + 3);
    endtask

    function automatic void use_cells(int list[$]);
        cells_i.delete();
        cells_j.delete();
        for (int k = 0; k + 1 < list.size(); k += 2) begin
            cells_i.push_back(list[k]);
            cells_j.push_back(list[k + 1]);
        end
    endfunction

    // Geometry against double precision
    real worst_error = 0.0;
    int error_events = 0;
    int off_earth_seen = 0;
    int limb_seen = 0;
    int corner_hits = 0;
    int away_seen = 0;
    int geometry_stage = 0;
    int top_pair_rays = 0;

    function automatic void compare_geometry(sb_entry entry, bit [95:0] got);
        int period;
        int row;
        int col;
        int i0, j0, i1, j1;
        real weight;
        real ck[4];
        real cn[4];
        real c[4];
        real dot;
        real x;
        real y;
        real v[3];
        real dir[3];
        real h;
        real latitude;
        real longitude;
        real nadir_angle;
        real norm;
        real distance;
        bit hit;

        period = int'(entry.data[63:42]);
        row = int'(entry.data[31:22]);
        col = int'(entry.data[21:12]);
        if (got[STATUS_OFF_EARTH]) begin
            off_earth_seen++;
            if (geometry_stage == 5) begin
                away_seen++;
            end
        end
        if (got[STATUS_LIMB]) begin
            limb_seen++;
        end
        if (!got[STATUS_OFF_EARTH] && row == 1023 && col == 1023) begin
            corner_hits++;
        end
        if (got[3:0] != 4'b0000 || !sample_c.exists(period) || !sample_c.exists(period + 1)) begin
            return;
        end

        // Interpolated attitude, on the same side as the first sample
        weight = real'(entry.data[41:32]) / 1024.0;
        ck = sample_c[period];
        cn = sample_c[period + 1];
        dot = ck[0] * cn[0] + ck[1] * cn[1] + ck[2] * cn[2] + ck[3] * cn[3];
        for (int i = 0; i < 4; i++) begin
            if (dot < 0.0) begin
                cn[i] = -cn[i];
            end
            c[i] = ck[i] + (cn[i] - ck[i]) * weight;
        end
        quat_normalize(c);

        i0 = row >> 5;
        j0 = col >> 5;
        i1 = (i0 < 31) ? i0 + 1 : 31;
        j1 = (j0 < 31) ? j0 + 1 : 31;
        exact_los(row, col, model.center_col, model.center_row, model.pixel_scale,
                  int'(sext24(longint'(model.distortion))), model.knot[32 * i0 + j0],
                  model.knot[32 * i0 + j1], model.knot[32 * i1 + j0], model.knot[32 * i1 + j1], x, y);
        v[0] = x;
        v[1] = y;
        v[2] = 1.0;
        quat_rotate(c, v, dir);
        h = real'(model.height[(row >> 4) * 32 + (col >> 5)] * model.height_scale) * METRES_PER_LSB;
        hit = exact_intersect(sat_metres, dir, h, latitude, longitude);

        // Events well inside the disc only
        norm = $sqrt(dir[0] ** 2 + dir[1] ** 2 + dir[2] ** 2) *
               $sqrt(sat_metres[0] ** 2 + sat_metres[1] ** 2 + sat_metres[2] ** 2);
        nadir_angle = $acos(-(dir[0] * sat_metres[0] + dir[1] * sat_metres[1] + dir[2] * sat_metres[2]) / norm);
        if (!hit || nadir_angle > 6.0 * PI / 180.0) begin
            return;
        end
        distance = ground_distance(angle_of(got[63:40]), angle_of(got[39:16]), latitude, longitude, h);
        error_events++;
        if (distance > worst_error) begin
            worst_error = distance;
        end
    endfunction

    // -------------------------------------------------------------------
    // Runs

    // Sustained stream, then events at the block's rate
    task automatic run_workload();
        longint next_time;
        longint first;
        longint last;
        longint sustained[$];
        int intervals;
        real per_event;
        use_cells('{6, 8, 6, 20, 10, 14, 12, 4, 12, 26, 16, 10, 16, 16, 16, 22, 20, 6, 22, 18, 26, 12, 26, 24});
        prepare(0.0, 1000);
        stream_on = 1'b1;
        fork
            sample_stream(700);
        join_none

        // Saturated: the source always offers an event
        for (int k = 0; k < 120; k++) begin
            offer(usable_event(2), 0, 1);
        end
        wait_idle();

        // Steady state after twenty results, over a whole number of lane
        // rounds for one, two or three lanes, since the lanes finish in groups
        sustained.delete();
        foreach (phase_results[k]) begin
            if (phase_results[k] == 1) begin
                sustained.push_back(phase_result_cycles[k]);
            end
        end
        intervals = 6 * ((sustained.size() - 21) / 6);
        first = sustained[sustained.size() - 1 - intervals];
        last = sustained[sustained.size() - 1];
        per_event = real'(last - first) / real'(intervals);
        $display("FIGURE cycles_per_event %0.2f", per_event);
        if (per_event > real'(CYCLES_PER_EVENT_LIMIT)) begin
            fail($sformatf("%0.2f cycles per event in a sustained stream, limit %0d", per_event,
                           CYCLES_PER_EVENT_LIMIT));
        end

        // At the block's rate with res_ready high, with register traffic
        check_latency_bound = 1'b1;
        next_time = cycle + 5;
        for (int k = 0; k < 100; k++) begin
            next_time += rand_range(20, 28);
            offer(usable_event(2), next_time, 2);
        end
        while (ev_offers.size() > 0) begin
            reg_check(ADDR_EVENT_COUNT);
            reg_check(ADDR_STATUS);
            reg_check(ADDR_KNOT + 32 * 16 + 16);
        end
        wait_idle();
        check_latency_bound = 1'b0;
        $display("FIGURE latency_cycles %0d", max_latency);
        stream_on = 1'b0;
    endtask

    // Bursts that fill the event buffer, with and without back-pressure
    task automatic run_burst();
        int start_count;
        int count;
        use_cells('{10, 10, 10, 20, 20, 10, 20, 20, 15, 15, 12, 17});
        prepare(180.0, 2000);
        stream_on = 1'b1;
        fork
            sample_stream(700);
        join_none

        // Queued latency with res_ready high
        check_queued_bound = 1'b1;
        for (int b = 0; b < 4; b++) begin
            count = rand_range(8, 14);
            for (int k = 0; k < count; k++) begin
                offer(usable_event(2), 0, 3);
            end
            wait_idle();
            core_cycles(rand_range(0, 40));
        end
        check_queued_bound = 1'b0;
        $display("queued latency: %0d events, worst margin %0d cycles", queued_checks, -max_queued_excess);

        // Random back-pressure
        for (int b = 0; b < 4; b++) begin
            res_ready_percent = (b % 2 == 0) ? 40 : 10;
            count = rand_range(12, 24);
            for (int k = 0; k < count; k++) begin
                offer(usable_event(2), cycle + 3 * k * (b % 2), 4);
            end
            wait_idle();
        end
        res_ready_percent = 100;

        // res_ready held low: exactly sixteen events fit in the block
        res_hold_low = 1'b1;
        start_count = accepted_count;
        for (int k = 0; k < 20; k++) begin
            offer(usable_event(2), cycle + 40 * k + 5, 5);
        end
        core_cycles(20 * 40 + 300);
        if (accepted_count - start_count != BLOCK_CAPACITY) begin
            fail($sformatf("%0d events accepted with res_ready held low, expected %0d",
                           accepted_count - start_count, BLOCK_CAPACITY));
        end
        foreach (scoreboard[k]) begin
            if (scoreboard[k].phase == 5 && scoreboard[k].accepted != scoreboard[k].offered + 1) begin
                fail($sformatf("event %0d waited %0d cycles for ev_ready with %0d events ahead",
                               scoreboard[k].id, scoreboard[k].accepted - scoreboard[k].offered - 1,
                               scoreboard[k].ahead));
            end
        end
        if (ev_ready === 1'b1) begin
            fail("ev_ready high with sixteen events held in the block");
        end
        res_hold_low = 1'b0;
        wait_idle();
        stream_on = 1'b0;
    endtask

    // Table loads and readback during traffic, constants, attitude window
    task automatic run_tables();
        int region_b[$];
        int period;

        // Power-up values
        check_reset_values();
        for (int unsigned a = 12'h005; a < 12'h008; a++) begin
            reg_check(a);
        end
        reg_check(12'h014);
        reg_check(12'h01F);
        reg_check(12'h025);
        reg_check(12'h3FF);

        use_cells('{4, 12, 5, 13});
        prepare(-90.0, 3000);

        // Every writable register, with bits beyond its width
        for (int unsigned a = ADDR_ALIGN_Q0; a <= ADDR_HEIGHT_SCALE; a++) begin
            reg_write(a, rand32());
            reg_check(a);
        end
        reg_write(ADDR_ATT_SLOT, rand32());
        reg_check(ADDR_ATT_SLOT);
        reg_write(ADDR_ID, rand32());
        reg_check(ADDR_ID);
        reg_write(ADDR_ATT_WORD0, rand32());
        reg_write(12'h100, rand32());
        reg_check(12'h100);
        reg_write(ADDR_EVENT_COUNT, rand32());
        reg_check(ADDR_EVENT_COUNT);
        configure(-90.0);

        // Traffic in region A while region B is loaded
        traffic_on = 1'b1;
        stream_on = 1'b1;
        fork
            event_traffic(18, 40);
            sample_stream(800);
        join_none
        region_b = '{20, 22, 21, 23, 24, 8};
        for (int k = 0; k + 1 < region_b.size(); k += 2) begin
            load_cell(region_b[k], region_b[k + 1], 32767);
        end
        check_tables();
        reg_check(ADDR_EVENT_COUNT);
        reg_check(ADDR_STATUS);

        // Attitude window on settled slots and on the newest one
        period = settled_period();
        check_window((period - 1) % 256);
        check_window(period % 256);
        check_window(latest_period % 256);

        // Events move to region B, and region A is rewritten under them
        traffic_on = 1'b0;
        wait_idle();
        cells_i.delete();
        cells_j.delete();
        for (int k = 0; k + 1 < region_b.size(); k += 2) begin
            cells_i.push_back(region_b[k]);
            cells_j.push_back(region_b[k + 1]);
        end
        traffic_on = 1'b1;
        fork
            event_traffic(18, 40);
        join_none
        for (int i = 4; i <= 6; i++) begin
            for (int j = 12; j <= 14; j++) begin
                model.knot_known[32 * i + j] = 1'b0;
                load_knot(i, j, 32767);
                reg_check(ADDR_KNOT + 32 * i + j);
            end
        end
        for (int r = 8; r <= 11; r++) begin
            for (int c = 12; c <= 13; c++) begin
                model.height_known[32 * r + c] = 1'b0;
                load_height(r, c);
                reg_check(ADDR_HEIGHT + 32 * r + c);
            end
        end
        reg_check(ADDR_EVENT_COUNT);

        // Both regions in use
        traffic_on = 1'b0;
        wait_idle();
        use_cells('{4, 12, 5, 13, 20, 22, 21, 23, 24, 8});
        for (int k = 0; k < 60; k++) begin
            offer(usable_event(2), cycle + 25 * k, 1);
        end
        check_window(settled_period() % 256);
        wait_idle();
        check_tables();
        stream_on = 1'b0;
    endtask

    // Core reset alone in mid-traffic
    task automatic run_reset_core();
        int unsigned knot_address;
        real length;
        use_cells('{8, 8, 8, 20, 20, 14});
        prepare(0.0, 4000);
        for (int round = 0; round < 2; round++) begin
            traffic_on = 1'b1;
            stream_on = 1'b1;
            fork
                event_traffic(12, 30);
                sample_stream(450);
            join_none
            core_cycles(rand_range(300, 700));
            length = (round == 0) ? RESET_MIN_NS : rand_real(RESET_MIN_NS, 300.0);
            knot_address = ADDR_KNOT + 32 * 30 + round;
            if (round == 0) begin
                // Write held across the reset, served after it
                fork
                    reg_write(knot_address, rand32());
                    begin
                        core_cycles(rand_range(0, 16));
                        core_reset_with_offers(length, 1'b0);
                    end
                join
            end else begin
                // Master idle, access in the first clk_reg cycle after release
                core_reset_with_offers(length, 1'b1);
            end
            traffic_on = 1'b0;
            stream_on = 1'b0;
            wait_idle();
            wait_attitude_idle();

            // Empty block, reset constants, tables and memories kept
            check_reset_values();
            check_tables();
            check_window(int'(model.att.newest[7:0]) ^ 1);

            // Back to work
            configure(0.0);
            queue_next_samples(3);
        end
        traffic_on = 1'b1;
        fork
            event_traffic(12, 30);
        join_none
        core_cycles(800);
        traffic_on = 1'b0;
    endtask

    // Core reset with an event, a sample word and, when asked, a register
    // access waiting for the first cycle after it
    task automatic core_reset_with_offers(real length, bit access_after);
        avoid_edges();
        rst_core_n = 1'b0;
        traffic_on = 1'b0;
        stream_on = 1'b0;
        #(length / 2.0);
        if (ev_offers.size() == 0) begin
            offer(usable_event(2), 0, 1);
        end
        if (att_words.size() == 0 && !att_valid) begin
            queue_sample(latest_period + 1);
        end
        #(length / 2.0);
        avoid_edges();
        rst_core_n = 1'b1;
        port_release_time = $realtime;
        if (access_after) begin
            reg_check(ADDR_PIXEL_SCALE);
        end
    endtask

    // Register-port reset alone, in each part of a transfer
    task automatic run_reset_reg();
        int unsigned address;
        int unsigned old_value;
        int unsigned new_value;
        int unsigned value;
        bit done;
        use_cells('{10, 12, 18, 20, 14, 16});
        prepare(90.0, 5000);
        traffic_on = 1'b1;
        stream_on = 1'b1;
        fork
            event_traffic(15, 35);
            sample_stream(600);
        join_none
        for (int round = 0; round < 9; round++) begin
            core_cycles(rand_range(20, 120));
            address = (round % 2 == 0) ? ADDR_KNOT + 32 * 2 + round : ADDR_HEIGHT + 32 * 60 + round;
            old_value = model.reg_read(address);
            new_value = (round % 2 == 0) ? rand32() : rand32() & 32'hFF;
            case (round % 3)
                0: begin
                    // Master holds its request across the reset
                    fork
                        reg_write(address, new_value);
                        begin
                            #(rand_real(0.0, 320.0));
                            pulse_resets(1'b0, 1'b1, (round == 0) ? RESET_MIN_NS : rand_real(RESET_MIN_NS, 260.0), 1'b0);
                        end
                    join
                    reg_check(address);
                end
                1: begin
                    // Master shares the reset and drops its request
                    fork
                        reg_access(1'b1, address, new_value, value, done);
                        begin
                            #(rand_real(0.0, 320.0));
                            pulse_resets(1'b0, 1'b1, (round == 1) ? RESET_MIN_NS : rand_real(RESET_MIN_NS, 260.0), 1'b1);
                        end
                    join
                    check_whole_write(address, old_value, new_value);
                end
                default: begin
                    pulse_resets(1'b0, 1'b1, rand_real(RESET_MIN_NS, 260.0), 1'b0);
                    reg_check(ADDR_SAT_X);
                end
            endcase
        end
        reg_check(ADDR_EVENT_COUNT);
        traffic_on = 1'b0;
        stream_on = 1'b0;
    endtask

    // A write cut by a reset leaves the old word or the new one
    task automatic check_whole_write(int unsigned address, int unsigned old_value, int unsigned new_value);
        int unsigned value;
        bit done;
        reg_access(1'b0, address, 0, value, done);
        if (!done) begin
            fail($sformatf("readback of %03h after a reset was not served", address));
        end else if (!model.reg_known(address) && value == new_value) begin
            model.reg_write(address, value);
        end else if (value == new_value) begin
            model.reg_write(address, value);
        end else if (!model.reg_known(address) || value != old_value) begin
            if (model.reg_known(address)) begin
                fail($sformatf("word %03h holds %08h after a reset during its write, old %08h, new %08h",
                               address, value, old_value, new_value));
            end
        end
    endtask

    // Both resets together at the minimum length
    task automatic run_reset_both();
        int unsigned address;
        int unsigned old_value;
        int unsigned new_value;
        int unsigned value;
        bit done;
        use_cells('{9, 9, 9, 21, 21, 15});
        prepare(0.0, 6000);

        // From random states in traffic
        for (int round = 0; round < 2; round++) begin
            traffic_on = 1'b1;
            stream_on = 1'b1;
            fork
                event_traffic(10, 30);
                sample_stream(450);
            join_none
            core_cycles(rand_range(200, 600));
            address = ADDR_KNOT + 32 * 28 + round;
            old_value = model.reg_read(address);
            new_value = rand32();
            fork
                reg_access(1'b1, address, new_value, value, done);
                begin
                    #(rand_real(0.0, 300.0));
                    traffic_on = 1'b0;
                    stream_on = 1'b0;
                    pulse_resets(1'b1, 1'b1, RESET_MIN_NS, 1'b1);
                end
            join
            check_whole_write(address, old_value, new_value);
            wait_idle();
            wait_attitude_idle();
            reg_check(ADDR_SAT_X);
            reg_check(ADDR_EVENT_COUNT);
            configure(0.0);
            queue_next_samples(3);
        end

        // Once in every clk_core cycle of a transfer
        for (int step = 0; step < 48; step++) begin
            bit write;
            write = (step % 4 != 3);
            address = (step % 2 == 0) ? ADDR_KNOT + 32 * 29 + step : ADDR_HEIGHT + 32 * 62 + step;
            old_value = model.reg_read(address);
            new_value = (step % 2 == 0) ? rand32() : rand32() & 32'hFF;
            if (step % 5 == 0) begin
                offer(usable_event(2), 0, 1);
            end
            fork
                reg_access(write, address, new_value, value, done);
                begin
                    @(posedge clk_reg);
                    #(core_period * step + rand_real(0.0, core_period));
                    pulse_resets(1'b1, 1'b1, RESET_MIN_NS, 1'b1);
                end
            join
            if (write) begin
                check_whole_write(address, old_value, new_value);
            end else begin
                reg_check(address);
            end
        end
        wait_idle();

        // Work again, and every table word intact
        configure(0.0);
        queue_next_samples(3);
        for (int k = 0; k < 30; k++) begin
            offer(usable_event(2), cycle + 22 * k, 1);
        end
        check_tables();
        wait_idle();
    endtask

    // Ends of the word ranges with directions of normal length: saturation
    // in the line of sight, wrap of Cn and D, a zero direction
    task automatic run_saturation();
        int unsigned optics[3][4];
        int unsigned satellites[3][3];
        int unsigned quaternions[3][4];
        int rows[4];
        int cols[4];

        // Optical centre, pixel scale and distortion. The centre row stays in
        // the middle, so that one component of the line of sight saturates
        // while the direction stays short of 48-bit accumulator overflow.
        optics = '{'{32'h0000, 32'h8000, 32'hFFFFFF, 32'h7FFFFF},
                   '{32'hFFFF, 32'h8000, 32'hFFFFFF, 32'h800000},
                   '{32'h8000, 32'h8000, 32'd3779571, 32'h000000}};

        // Beyond the wrap of Cn, at the geostationary radius, at the centre
        satellites = '{'{32'h7FFFFF, 32'h800000, 32'h7FFFFF},
                       '{32'd5270521, 32'h000000, 32'h000000},
                       '{32'h000000, 32'h000000, 32'h000000}};

        // Boresight to the Earth's centre from 0 deg, the same turned away,
        // and a half-length quaternion that turns the boresight into a zero
        // direction (a2 = 0, so r0 wraps)
        quaternions = '{'{32'h20000000, 32'hE0000000, 32'hE0000000, 32'h20000000},
                        '{32'h20000000, 32'h20000000, 32'h20000000, 32'h20000000},
                        '{32'h00000000, 32'h20000000, 32'h20000000, 32'h00000000}};

        rows = '{512, 512, 512, 527};
        cols = '{0, 1023, 512, 520};
        use_cells('{16, 0, 16, 31, 15, 16, 16, 16});
        foreach (cells_i[k]) begin
            load_cell(cells_i[k], cells_j[k], 32767);
        end
        for (int k = 0; k < 4; k++) begin
            reg_write(ADDR_KNOT + 32 * 16 + 16 + 32 * (k / 2) + k % 2, 0);
        end
        reg_write(ADDR_HEIGHT_SCALE, 255);
        reg_write(ADDR_HEIGHT + 32 * 32 + 16, 255);
        queue_raw_samples(9000, quaternions);

        for (int o = 0; o < 3; o++) begin
            for (int i = 0; i < 4; i++) begin
                reg_write(ADDR_CENTER_COL + i, optics[o][i]);
            end
            for (int sat = 0; sat < 3; sat++) begin
                for (int i = 0; i < 3; i++) begin
                    reg_write(ADDR_SAT_X + i, satellites[sat][i]);
                end
                for (int k = 0; k < 3; k++) begin
                    for (int n = 0; n < 4; n++) begin
                        offer(make_event(9000 + k, (k == 2) ? 0 : rand_range(0, 1023), rows[n], cols[n]), 0, 1);
                    end
                end
                wait_idle();
            end
        end
    endtask

    // Directions longer than about 2.8, where a2, B and t exceed a 48-bit
    // accumulator: quaternions of length 2 and both line-of-sight
    // components saturated, compared with the exact sums of the arithmetic
    task automatic run_overflow();
        int unsigned quaternions[3][4];
        quaternions = '{'{32'h80000000, 32'h80000000, 32'h7FFFFFFF, 32'h80000000},
                        '{32'h7FFFFFFF, 32'h80000000, 32'h7FFFFFFF, 32'h7FFFFFFF},
                        '{32'h40000000, 32'h00000000, 32'h00000000, 32'h00000000}};
        use_cells('{0, 0, 31, 31, 16, 16});
        foreach (cells_i[k]) begin
            load_cell(cells_i[k], cells_j[k], 32767);
        end
        for (int i = 0; i < 4; i++) begin
            reg_write(ADDR_CENTER_COL + i, (i < 2) ? 32'h0000 : (i == 2) ? 32'hFFFFFF : 32'h7FFFFF);
        end

        // Alignment that saturates the composition, then the identity
        for (int phase = 0; phase < 2; phase++) begin
            for (int i = 0; i < 4; i++) begin
                reg_write(ADDR_ALIGN_Q0 + i, (phase == 1) ? ((i == 0) ? 32'h40000000 : 0) :
                                             ((i < 2) ? 32'h80000000 : 32'h7FFFFFFF));
            end
            queue_raw_samples(9100 + 10 * phase, quaternions);
            for (int k = 0; k < 2; k++) begin
                foreach (cells_i[c]) begin
                    offer(make_event(9100 + 10 * phase + k, rand_range(0, 1023), 32 * cells_i[c] + 31,
                                     32 * cells_j[c] + 31), 0, 1);
                end
            end
            wait_idle();
        end
    endtask

    // Samples of consecutive periods with the given quaternion words, settled
    task automatic queue_raw_samples(int first, int unsigned quaternions[3][4]);
        int unsigned list[$];
        for (int k = 0; k < 3; k++) begin
            list = '{(first + k) << 10, quaternions[k][0], quaternions[k][1], quaternions[k][2],
                     quaternions[k][3]};
            queue_raw(list);
        end
        wait_attitude_idle();
        core_cycles(SAMPLE_SETTLE + 4);
    endtask

    // Events of one period, with the weight at both ends first
    task automatic events_of(int period, int count, int spacing);
        int row;
        int col;
        int weight;
        for (int k = 0; k < count; k++) begin
            random_pixel(row, col);
            weight = (k == 0) ? 0 : (k == 1) ? 1023 : rand_range(0, 1023);
            offer(make_event(period, weight, row, col), cycle + spacing * k, 1);
        end
    endtask

    task automatic queue_raw(int unsigned words[$]);
        queue_words(words, 0);
    endtask

    task automatic run_attitude();
        int unsigned words[5];
        int unsigned list[$];
        int newest;
        use_cells('{12, 12, 12, 18, 18, 16});
        configure(90.0);
        foreach (cells_i[k]) begin
            load_cell(cells_i[k], cells_j[k], 600);
        end
        jitter_angle = 0.003;

        // No sample held
        events_of(299, 4, 12);
        wait_idle();
        reg_check(ADDR_STATUS);
        reg_check(ADDR_ATT_NEWEST);

        // Neighbouring samples of opposite sign. The first is written while
        // events stream in, so that lookups meet the store between its first
        // and its last word, with no sample held yet.
        sign_mode = 1;
        att_gap_percent = 30;
        for (int k = 0; k < 40; k++) begin
            offer(make_event(299, rand_range(0, 1023), 32 * 12 + rand_range(0, 31),
                             32 * 12 + rand_range(0, 31)), 0, 1);
        end
        core_cycles(rand_range(40, 60));
        for (int p = 300; p <= 305; p++) begin
            queue_sample(p);
        end
        wait_settled(305);
        for (int p = 300; p <= 306; p++) begin
            events_of(p, 3, 15);
        end
        wait_idle();
        reg_check(ADDR_ATT_NEWEST);
        sign_mode = 0;

        // A gap of three samples
        queue_sample(309);
        wait_settled(309);
        for (int p = 304; p <= 309; p++) begin
            events_of(p, 2, 15);
        end
        wait_idle();

        // Rejected samples: off the grid, repeated, older, four and six words
        make_sample(310, words);
        list = '{words[0] + 5, words[1], words[2], words[3], words[4]};
        queue_raw(list);
        make_sample(309, words);
        list = '{words[0], words[1], words[2], words[3], words[4]};
        queue_raw(list);
        make_sample(300, words);
        list = '{words[0], words[1], words[2], words[3], words[4]};
        queue_raw(list);
        make_sample(310, words);
        list = '{words[0], words[1], words[2], words[3]};
        queue_raw(list);
        list = '{words[0], words[1], words[2], words[3], words[4], words[4]};
        queue_raw(list);
        queue_sample(310);
        wait_settled(310);
        reg_check(ADDR_ATT_DROPPED);
        reg_check(ADDR_ATT_NEWEST);
        events_of(309, 3, 15);
        wait_idle();

        // A time tag with bit 30 set, then three good samples restart the store
        queue_sample(311);
        make_sample(312, words);
        list = '{words[0] | 32'h40000000, words[1], words[2], words[3], words[4]};
        queue_raw(list);
        wait_attitude_idle();
        core_cycles(SAMPLE_SETTLE + 4);
        reg_check(ADDR_ATT_NEWEST);
        events_of(310, 3, 15);
        wait_idle();
        for (int p = 312; p <= 316; p++) begin
            queue_sample(p);
        end
        wait_settled(316);
        reg_check(ADDR_ATT_DROPPED);
        reg_check(ADDR_ATT_NEWEST);
        for (int p = 313; p <= 315; p++) begin
            events_of(p, 3, 15);
        end
        wait_idle();

        // A long outage
        for (int p = 616; p <= 618; p++) begin
            queue_sample(p);
        end
        wait_settled(618);
        events_of(616, 3, 15);
        events_of(617, 3, 15);
        events_of(316, 2, 15);
        wait_idle();

        // Stopped stream, then a late one
        events_of(618, 2, 15);
        events_of(620, 2, 15);
        events_of(700, 2, 15);
        events_of(619, 2, 15);
        wait_idle();
        queue_sample(619);
        queue_sample(620);
        for (int k = 0; k < 50; k++) begin
            offer(make_event(619, rand_range(0, 1023), 32 * 12 + rand_range(0, 31), 32 * 12 + rand_range(0, 31)),
                  cycle + 12 * k, 1);
        end
        wait_idle();
        wait_settled(620);
        events_of(619, 4, 15);
        wait_idle();

        // Samples after gaps written while lookups run: a jump of 255
        // periods, then jumps of 256 that reuse the newest sample's slot
        att_gap_percent = 0;
        for (int jump = 0; jump < 5; jump++) begin
            int period;
            int newest;
            newest = latest_period;
            period = newest + ((jump == 0) ? 255 : 256);
            for (int k = 0; k < 40; k++) begin
                offer(make_event(newest - 1, rand_range(0, 1023), 32 * 12 + rand_range(0, 31),
                                 32 * 18 + rand_range(0, 31)), 0, 1);
            end
            core_cycles(rand_range(20, 200));
            queue_sample(period);
            wait_idle();
            wait_settled(period);
        end

        // Window and counters
        check_window(300 % 256);
        check_window(latest_period % 256);
        reg_check(ADDR_ATT_DROPPED);
        reg_check(ADDR_ATT_NEWEST);
        reg_check(ADDR_STATUS);

        // Restart far behind, then periods that wrap past 2**22 - 1
        for (int p = 4194300; p <= 4194303; p++) begin
            queue_sample(p);
        end
        queue_sample(0);
        queue_sample(1);
        wait_settled(1);
        reg_check(ADDR_ATT_NEWEST);
        reg_check(ADDR_ATT_DROPPED);
        events_of(4194302, 3, 15);
        events_of(4194303, 4, 15);
        events_of(0, 3, 15);
        wait_idle();
        check_window(255);
        check_window(0);

        // Three recent samples in a row are dropped and never restart the store
        for (int p = -4; p <= -2; p++) begin
            make_sample(p & 32'h3FFFFF, words);
            list = '{words[0], words[1], words[2], words[3], words[4]};
            queue_raw(list);
        end
        wait_attitude_idle();
        core_cycles(SAMPLE_SETTLE + 4);
        reg_check(ADDR_ATT_DROPPED);
        reg_check(ADDR_ATT_NEWEST);
        events_of(4194302, 3, 15);
        events_of(4194301, 2, 15);
        wait_idle();

        // A restart run whose third sample is exactly 256 periods behind
        newest = int'(model.att.newest);
        for (int p = newest - 258; p <= newest - 256; p++) begin
            make_sample(p & 32'h3FFFFF, words);
            list = '{words[0], words[1], words[2], words[3], words[4]};
            queue_raw(list);
        end
        wait_attitude_idle();
        core_cycles(SAMPLE_SETTLE + 4);
        reg_check(ADDR_ATT_DROPPED);
        reg_check(ADDR_ATT_NEWEST);
        events_of((newest - 257) & 32'h3FFFFF, 2, 15);
        wait_idle();

        // Nine samples after the restart, then one event in every group of
        // eight slots that holds no valid pair: each must fall back
        newest = int'(model.att.newest);
        for (int p = newest + 1; p <= newest + 9; p++) begin
            queue_sample(p);
        end
        wait_settled(newest + 9);
        for (int group = 0; group < 32; group++) begin
            int slot;
            int period;
            int row;
            int col;
            slot = 8 * group + 3;
            period = newest + 9 - ((newest + 9 - slot) & 255);
            if (newest + 9 - period < 11) begin
                continue;
            end
            random_pixel(row, col);
            offer(make_event(period, rand_range(0, 1023), row, col), 0, 1);
        end
        wait_idle();

        // A gap of 1027 periods clears every valid bit, so the old samples
        // 1024 periods back never pair up again
        newest = int'(model.att.newest);
        queue_sample((newest + 1027) & 32'h3FFFFF);
        wait_settled((newest + 1027) & 32'h3FFFFF);
        reg_check(ADDR_ATT_NEWEST);
        for (int k = 1; k <= 4; k++) begin
            events_of((newest + 1024 - k) & 32'h3FFFFF, 2, 15);
        end
        wait_idle();
    endtask

    // Discriminant D and B of the solver lane for an event, from the
    // arithmetic of the specification and the present state
    function automatic void lane_terms(bit [63:0] ev, output longint d, output longint b);
        int q[4];
        bit [1:0] status;
        int row;
        int col;
        int i0, j0, i1, j1;
        int x;
        int y;
        int dx, dy, dz;
        longint h;
        longint sx, sy, sz;
        longint kz, dzs, szs, radius, a2, e, cn, cn24;

        model.lookup(model.att, ev[63:32], q, status);
        row = int'(ev[31:22]);
        col = int'(ev[21:12]);
        i0 = row >> 5;
        j0 = col >> 5;
        i1 = (i0 < 31) ? i0 + 1 : 31;
        j1 = (j0 < 31) ? j0 + 1 : 31;
        model_los(row, col, int'(model.center_col), int'(model.center_row), int'(model.pixel_scale),
                  int'(sext24(longint'(model.distortion))), int'(model.knot[32 * i0 + j0]),
                  int'(model.knot[32 * i0 + j1]), int'(model.knot[32 * i1 + j0]),
                  int'(model.knot[32 * i1 + j1]), x, y);
        model_rotate(q, x, y, dx, dy, dz);
        h = longint'(model.height[(row >> 4) * 32 + (col >> 5)] * model.height_scale) & 64'hFFFF;
        sx = sext24(longint'(model.sat_x));
        sy = sext24(longint'(model.sat_y));
        sz = sext24(longint'(model.sat_z));

        kz = sat24(KZ0 - asr(h * KZ1, 24));
        dzs = sat24(asr(longint'(dz) * kz, 22));
        szs = sat24(asr(sz * kz, 22));
        radius = A0 + h;
        a2 = sat24(asr(sext48(longint'(dx) * dx + longint'(dy) * dy + dzs * dzs), 22));
        e = sext24(a2 - ONE);
        b = sat24(asr(sext48(sx * dx + sy * dy + szs * dzs), 22));
        cn = sext48(radius * radius - sx * sx - sy * sy - szs * szs);
        cn24 = sat24(asr(cn, 22));
        d = sext48(b * b + cn + e * cn24);
    endfunction

    // Pixel of a corner cell whose ray has D in [2**31, 2**31 + 2**30): the
    // leading pair of D is {D[31], D[30]} = 2'b10
    function automatic bit find_top_pair(int corner, int period, output int row, output int col);
        longint d;
        longint b;
        for (int r = 0; r < 32; r++) begin
            for (int c = 0; c < 32; c++) begin
                row = (corner / 2 == 0) ? 992 + r : r;
                col = (corner % 2 == 0) ? 992 + c : c;
                lane_terms(make_event(period, 0, row, col), d, b);
                if (b < 0 && d >= (64'sd1 <<< 31) && d < (64'sd3 <<< 30)) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    // Pixel on the corner diagonal of a corner cell whose result has the
    // given status bit
    function automatic bit find_pixel(int corner, int status_bit, bit want, int period,
                                      output int row, output int col);
        bit [95:0] result;
        for (int step = 0; step < 32; step++) begin
            row = (corner / 2 == 0) ? 992 + step : 31 - step;
            col = (corner % 2 == 0) ? 992 + step : 31 - step;
            result = model.event_result(make_event(period, 0, row, col));
            if (result[status_bit] == want) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic run_geometry();
        real longitudes[4];
        int period;
        int row;
        int col;
        int found;
        longitudes = '{0.0, 90.0, 180.0, -90.0};
        use_cells('{8, 8, 8, 23, 23, 8, 23, 23, 15, 15, 12, 18, 18, 12,
                    0, 15, 31, 15, 15, 0, 15, 31, 0, 0, 0, 31, 31, 0, 31, 31});
        configure(0.0);
        foreach (cells_i[k]) begin
            load_cell(cells_i[k], cells_j[k], 600);
        end
        geometry_on = 1'b1;
        found = 0;
        for (int stage = 0; stage < 6; stage++) begin
            wait_idle();
            geometry_stage = stage;
            period = 7000 + 10 * stage;
            set_satellite(longitudes[stage % 4], (stage == 1) ? 2500 : -800);
            if (stage == 4) begin
                // Boresight tilted so that the far corner sees the Earth
                tilt_pointing(1.0, -1.0, 0.0, 0.09);
            end
            if (stage == 5) begin
                // Boresight turned away from the Earth, as a wrong attitude
                // sign gives: the line meets the Earth behind the satellite
                tilt_pointing(1.0, 0.0, 0.0, PI);
            end
            for (int p = period; p <= period + 2; p++) begin
                queue_sample(p);
            end
            wait_settled(period + 2);

            // Inside the disc
            for (int k = 0; k < 7; k++) begin
                for (int n = 0; n < 3; n++) begin
                    row = 32 * cells_i[k] + rand_range(0, 31);
                    col = 32 * cells_j[k] + rand_range(0, 31);
                    offer(make_event(period + rand_range(0, 1), rand_range(0, 1023), row, col), cycle + 20 * n, 1);
                end
            end

            // Grid edges and corners
            offer(make_event(period, rand_range(0, 1023), 0, 480 + rand_range(0, 31)), 0, 1);
            offer(make_event(period, rand_range(0, 1023), 1023, 480 + rand_range(0, 31)), 0, 1);
            offer(make_event(period, rand_range(0, 1023), 480 + rand_range(0, 31), 0), 0, 1);
            offer(make_event(period, rand_range(0, 1023), 480 + rand_range(0, 31), 1023), 0, 1);
            offer(make_event(period + 1, rand_range(0, 1023), 0, 0), 0, 1);
            offer(make_event(period + 1, rand_range(0, 1023), 0, 1023), 0, 1);
            offer(make_event(period + 1, rand_range(0, 1023), 1023, 0), 0, 1);
            offer(make_event(period + 1, rand_range(0, 1023), 1023, 1023), 0, 1);

            // Limb and the first miss beyond it
            for (int corner = 0; corner < 4; corner++) begin
                if (find_pixel(corner, STATUS_LIMB, 1'b1, period, row, col)) begin
                    offer(make_event(period, 0, row, col), 0, 1);
                    found++;
                end
                if (find_pixel(corner, STATUS_OFF_EARTH, 1'b1, period, row, col)) begin
                    offer(make_event(period, 0, row, col), 0, 1);
                end
            end

            // Limb rays and rays with D just above 2**31, each offered twice
            // in a row. A saturated block hands events to the two lanes in
            // turn, so one copy reaches each lane.
            for (int corner = 0; corner < 4; corner++) begin
                if (find_pixel(corner, STATUS_LIMB, 1'b1, period, row, col)) begin
                    repeat (2) offer(make_event(period, 0, row, col), 0, 1);
                end
                if (find_top_pair(corner, period, row, col)) begin
                    repeat (2) offer(make_event(period, 0, row, col), 0, 1);
                    top_pair_rays++;
                end
            end
        end
        wait_idle();
        geometry_on = 1'b0;
        $display("geometry: %0d events inside the disc, %0d off the Earth (%0d looking away), %0d at the limb, %0d at the last corner on the Earth",
                 error_events, off_earth_seen, away_seen, limb_seen, corner_hits);
        $display("FIGURE position_error_m %0.1f", worst_error);
        $display("geometry: %0d rays with D in [2**31, 2**31 + 2**30)", top_pair_rays);
        if (error_events < 50 || off_earth_seen == 0 || limb_seen == 0 || corner_hits == 0 ||
            away_seen < 20 || top_pair_rays == 0) begin
            fail("geometry run missed part of its scene");
        end

        // Bound of the error budget for events inside the disc
        if (worst_error > 150.0) begin
            fail($sformatf("position error %0.1f m against double precision", worst_error));
        end
    endtask

    // Watchdog
    initial begin
        #(1_000_000);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #0.2;
        $display("run %s, core clock %0.3f ns", test_name, core_period);
        start_block();
        case (test_name)
            "workload": run_workload();
            "burst": run_burst();
            "tables": run_tables();
            "reset_core": run_reset_core();
            "reset_reg": run_reset_reg();
            "reset_both": run_reset_both();
            "attitude": run_attitude();
            "geometry": run_geometry();
            "saturation": run_saturation();
            "overflow": run_overflow();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        traffic_on = 1'b0;
        stream_on = 1'b0;
        wait_idle();

        // Nothing more may appear
        res_ready_percent = 100;
        res_hold_low = 1'b0;
        core_cycles(200);
        reg_check(ADDR_EVENT_COUNT);
        if (alternative_matches > 0) begin
            $display("%0d results matched an attitude state next to a concurrent sample write",
                     alternative_matches);
        end
        $display("%0d events accepted, %0d results checked, %0d register accesses of at most %0d clk_reg cycles",
                 accepted_count, delivered_count, reg_accesses, reg_longest);
        @(posedge clk_core);
        #(core_period / 4.0);
        if (errors == 0 && delivered_count > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
