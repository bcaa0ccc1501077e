// Lane results at the CORDIC pair's input on the whole block, against the reference model
`timescale 1ns / 1ps

module lane_spacing_tb;

    import kgeo_model_pkg::*;
    import kgeo_tb_pkg::*;

    localparam real REG_PERIOD = 40.0;
    localparam real RESET_NS = 160.0;
    localparam int  SAMPLE_SETTLE = 512;
    localparam int  FIRST_PERIOD = 1000;
    localparam int  SAMPLES = 4;
    localparam int  LEAST_SPACING = 8;
    localparam int  BACKLOG_EVENTS = 40;
    localparam int  RANDOM_EVENTS = 600;
    localparam int  DRAIN_LIMIT = 1000;
    localparam int  PRINT_LIMIT = 20;
    localparam real JITTER = 0.0005;

    // Acceptance edges of the case and of the same case one edge later for
    // the second event, from the first acceptance
    localparam int CASE_EDGES [4] = '{0, 11, 41, 51};
    localparam int LATER_EDGES [4] = '{0, 12, 41, 51};

    // Residual cells that events fall in, near the sub-satellite point
    localparam int CELLS = 6;
    localparam int CELL_ROW [CELLS] = '{10, 12, 16, 16, 20, 22};
    localparam int CELL_COLUMN [CELLS] = '{14, 26, 10, 16, 6, 18};

    // Clocks and resets
    real  core_period = 12.5;
    real  core_input_delay;
    real  reg_input_delay = REG_PERIOD * 0.1;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;

    // Links
    logic        ev_valid = 1'b0;
    wire         ev_ready;
    logic [63:0] ev_data = '0;
    logic        att_valid = 1'b0;
    wire         att_ready;
    logic        att_last = 1'b0;
    logic [31:0] att_data = '0;
    wire         res_valid;
    logic        res_ready = 1'b1;
    wire  [95:0] res_data;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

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

    // Quiet the kit's memory models, which print every access
    defparam dut.u_attitude.u_att_even.u_macro.VERBOSE = 0;
    defparam dut.u_attitude.u_att_odd.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_knot_ee.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_knot_eo.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_knot_oe.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_knot_oo.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_height_lo.u_macro.VERBOSE = 0;
    defparam dut.u_line_of_sight.u_height_hi.u_macro.VERBOSE = 0;

    // Mid-cycle samples
    // Ports and probes are read at the falling edge and used at the next
    // rising edge, and inputs change a little after the rising edge, so no
    // delta-cycle order between the testbench and the block can matter.
    logic        s_ev_ready = 1'b0;
    logic        s_att_ready = 1'b0;
    logic        s_res_valid = 1'b0;
    logic [95:0] s_res_data = '0;
    logic        s_reg_ack = 1'b0;
    logic        s_issue = 1'b0;
    logic [1:0]  s_lane_start = '0;
    logic        s_pair_in = 1'b0;

    always @(negedge clk_core) begin
        s_ev_ready = ev_ready;
        s_att_ready = att_ready;
        s_res_valid = res_valid;
        s_res_data = res_data;
        s_issue = dut.u_dispatch.issue;
        s_lane_start = dut.u_dispatch.lane_start;
        s_pair_in = dut.u_cordic.in_valid;
    end

    always @(negedge clk_reg) begin
        s_reg_ack = reg_ack;
    end

    // Failures
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= PRINT_LIMIT) begin
            $display("BENCH FAIL %t: %s", $realtime, text);
            $error("%s", text);
        end
    endfunction

    // Run state
    kgeo_model     model;
    kgeo_tb_random rng;
    longint        cycle = 0;
    bit            armed = 1'b0;

    // Events in flight, in acceptance order, which is also the order of
    // issue, lane start, pair input and result
    typedef struct {
        bit [63:0] data;
        bit [95:0] expected;
        longint    accepted;
        int        number;
    } flight_t;

    typedef struct {
        bit [63:0] data;
        longint    planned;
        int        gap;
    } offer_t;

    flight_t flight [$];
    offer_t  offers [$];
    int      accepted_count = 0;
    int      results_checked = 0;
    longint  last_accepted = 0;
    longint  last_progress = 0;

    // Edges of every event's stages, by event number
    longint accept_edge [int];
    longint issue_edge [int];
    longint start_edge [int];
    int     start_lane [int];
    longint pair_edge [int];
    longint result_edge [int];
    int     issued = 0;
    int     started = 0;
    int     pair_inputs = 0;

    // Spacing of the pair's inputs
    longint previous_pair_edge = 0;
    int     least_spacing = 1000000;
    int     spacing_count [int];

    function automatic string result_text(bit [95:0] result);
        return $sformatf("tag %08h lat %0d lon %0d amp %03h status %04b", result[95:64],
                         $signed(result[63:40]), $signed(result[39:16]), result[15:4], result[3:0]);
    endfunction

    function automatic void compare_field(string name, int number, bit [31:0] got, bit [31:0] expected);
        if (got != expected) begin
            fail($sformatf("%s differs for event %0d: RTL %0h, model %0h", name, number, got, expected));
        end
    endfunction

    function automatic void check_result(flight_t entry, logic [95:0] got);
        if ($isunknown(got)) begin
            fail($sformatf("unknown bits on res_data for event %0d: %h", entry.number, got));
            return;
        end
        compare_field("tag", entry.number, got[95:64], entry.expected[95:64]);
        compare_field("lat", entry.number, 32'(got[63:40]), 32'(entry.expected[63:40]));
        compare_field("lon", entry.number, 32'(got[39:16]), 32'(entry.expected[39:16]));
        compare_field("amp", entry.number, 32'(got[15:4]), 32'(entry.expected[15:4]));
        compare_field("status", entry.number, 32'(got[3:0]), 32'(entry.expected[3:0]));
        if (got != entry.expected) begin
            void'(model.event_result(entry.data));
            $display("      event %016h\n      model %s\n      RTL   %s\n      %s", entry.data,
                     result_text(entry.expected), result_text(got), model.last_trace);
        end
        results_checked++;
    endfunction

    // Every rising edge
    // An offer with a planned edge is driven so that ev_valid is first high
    // at that edge, and one with a gap at that many edges after the previous
    // acceptance.
    always @(posedge clk_core) begin
        flight_t entry;
        longint  due;

        cycle++;
        if (armed) begin
            if ($isunknown({s_ev_ready, s_att_ready, s_res_valid, s_issue, s_lane_start, s_pair_in})) begin
                fail("unknown value on a link ready or valid, on issue, on a lane start or on the pair's in_valid");
            end

            // Stages
            if (s_issue === 1'b1) begin
                issue_edge[issued] = cycle;
                issued++;
            end
            if (s_lane_start != 2'b00) begin
                start_edge[started] = cycle;
                start_lane[started] = (s_lane_start == 2'b10) ? 1 : 0;
                started++;
            end
            if (s_pair_in === 1'b1) begin
                if (pair_inputs > 0) begin
                    int spacing;
                    spacing = int'(cycle - previous_pair_edge);
                    if (spacing < least_spacing) begin
                        least_spacing = spacing;
                    end
                    spacing_count[spacing] = spacing_count.exists(spacing) ? spacing_count[spacing] + 1 : 1;
                end
                pair_edge[pair_inputs] = cycle;
                previous_pair_edge = cycle;
                pair_inputs++;
            end

            // Result link, with res_ready always high
            if (s_res_valid === 1'b1) begin
                if (flight.size() == 0) begin
                    fail($sformatf("res_valid with no event in flight: %s", result_text(s_res_data)));
                end else begin
                    entry = flight.pop_front();
                    result_edge[entry.number] = cycle;
                    last_progress = cycle;
                    check_result(entry, s_res_data);
                end
            end

            // Event link
            if (ev_valid && s_ev_ready === 1'b1) begin
                entry.data = ev_data;
                entry.expected = model.event_result(ev_data);
                entry.accepted = cycle;
                entry.number = accepted_count;
                if (entry.expected[1:0] != 2'b00) begin
                    fail($sformatf("event %0d does not interpolate in the model (status %02b), so the scene is wrong",
                                   entry.number, entry.expected[1:0]));
                end
                flight.push_back(entry);
                accept_edge[accepted_count] = cycle;
                accepted_count++;
                last_accepted = cycle;
                last_progress = cycle;
                if (offers.size() > 0 && offers[0].planned >= 0 && offers[0].planned != cycle) begin
                    fail($sformatf("event %0d accepted at edge %0d, planned for edge %0d", entry.number, cycle,
                                   offers[0].planned));
                end
                void'(offers.pop_front());
            end
            if (!ev_valid || s_ev_ready === 1'b1) begin
                if (offers.size() > 0) begin
                    due = (offers[0].planned >= 0) ? offers[0].planned : last_accepted + offers[0].gap;
                end
                if (offers.size() > 0 && due <= cycle + 1) begin
                    if (offers[0].planned >= 0 && due != cycle + 1) begin
                        fail($sformatf("offer for edge %0d came too late, at edge %0d", due, cycle + 1));
                    end
                    ev_valid <= #(core_input_delay) 1'b1;
                    ev_data <= #(core_input_delay) offers[0].data;
                end else begin
                    ev_valid <= #(core_input_delay) 1'b0;
                end
            end
        end
    end

    // Register port master, one write at a time
    task automatic reg_write(int unsigned address, int unsigned data);
        int waited;
        @(posedge clk_reg);
        reg_req <= #(reg_input_delay) 1'b1;
        reg_we <= #(reg_input_delay) 1'b1;
        reg_addr <= #(reg_input_delay) 12'(address);
        reg_wdata <= #(reg_input_delay) data;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (s_reg_ack !== 1'b1 && waited < 200);
        if (s_reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for the write of %03h", address));
        end
        model.reg_write(address, data);
        reg_req <= #(reg_input_delay) 1'b0;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (s_reg_ack !== 1'b0 && waited < 200);
        if (s_reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stayed high after the write of %03h", address));
        end
    endtask

    // Scene
    real pointing [4];
    real align_real [4];

    task automatic configure();
        int unsigned constants [5];
        int          sat_words [3];
        real         alignment [4];
        int unsigned word;

        constants = '{32'd32787, 32'd32742, 32'd3779571, 32'hF00000 | rng.range(0, 32'hFFFF), 32'd10};
        for (int i = 0; i < 5; i++) begin
            reg_write(ADDR_CENTER_COL + i, constants[i]);
        end

        quat_axis_angle(1.0, -0.5, 0.3, 0.004, alignment);
        for (int i = 0; i < 4; i++) begin
            word = to_q30(alignment[i]);
            align_real[i] = real'($signed(word)) / (2.0 ** 30);
            reg_write(ADDR_ALIGN_Q0 + i, word);
        end

        // Satellite over longitude 0, a little off the equator
        sat_words[0] = int'($floor(GEO_RADIUS / METRES_PER_LSB + 0.5));
        sat_words[1] = 0;
        sat_words[2] = rng.range(-2000, 2000);
        for (int i = 0; i < 3; i++) begin
            reg_write(ADDR_SAT_X + i, sat_words[i] & 32'hFFFFFF);
        end
        quat_nadir(0.0, pointing);
    endtask

    task automatic load_knot(int i, int j);
        int dx;
        int dy;
        if (model.knot_known[32 * i + j]) begin
            return;
        end
        dx = rng.range(-600, 600);
        dy = rng.range(-600, 600);
        reg_write(ADDR_KNOT + 32 * i + j, {dy[15:0], dx[15:0]});
    endtask

    // Knots around a residual cell and the two height cells under it
    task automatic load_cell(int i, int j);
        for (int k = 0; k < 4; k++) begin
            load_knot(i + k / 2, j + k % 2);
        end
        for (int k = 0; k < 2; k++) begin
            if (!model.height_known[32 * (2 * i + k) + j]) begin
                reg_write(ADDR_HEIGHT + 32 * (2 * i + k) + j, rng.range(0, 255));
            end
        end
    endtask

    task automatic send_sample(int period);
        int unsigned words [5];
        int unsigned sent [$];
        real         composed [4];

        body_sample(pointing, align_real, JITTER, 0, period, words, composed);
        @(posedge clk_core);
        for (int i = 0; i < 5; i++) begin
            att_valid <= #(core_input_delay) 1'b1;
            att_data <= #(core_input_delay) words[i];
            att_last <= #(core_input_delay) (i == 4);
            do begin
                @(posedge clk_core);
            end while (s_att_ready !== 1'b1);
            sent.push_back(words[i]);
        end
        att_valid <= #(core_input_delay) 1'b0;
        att_last <= #(core_input_delay) 1'b0;
        if (!model.sample(sent)) begin
            fail($sformatf("the model did not store the sample of period %0d", period));
        end
    endtask

    // Events
    function automatic bit [63:0] random_event();
        int        pick;
        int        row;
        int        column;
        int        period;
        int        weight;
        bit [31:0] amplitude;

        pick = rng.range(0, CELLS - 1);
        row = 32 * CELL_ROW[pick] + rng.range(0, 31);
        column = 32 * CELL_COLUMN[pick] + rng.range(0, 31);
        period = FIRST_PERIOD + rng.range(0, SAMPLES - 2);
        weight = rng.range(0, 1023);
        amplitude = rng.next();
        return {period[21:0], weight[9:0], row[9:0], column[9:0], amplitude[11:0]};
    endfunction

    function automatic void offer_at(longint planned);
        offers.push_back('{random_event(), planned, 0});
    endfunction

    function automatic void offer_after(int gap);
        offers.push_back('{random_event(), -1, gap});
    endfunction

    // Fails when no event is accepted and no result comes for DRAIN_LIMIT cycles
    task automatic wait_idle();
        last_progress = cycle;
        while (offers.size() > 0 || ev_valid || flight.size() > 0) begin
            @(posedge clk_core);
            if (cycle - last_progress > DRAIN_LIMIT) begin
                fail($sformatf("block did not drain: %0d events in flight, %0d offers left", flight.size(),
                               offers.size()));
                flight.delete();
                offers.delete();
                return;
            end
        end
        repeat (8) @(posedge clk_core);
    endtask

    // Four events accepted at the given edges after an idle block. Returns
    // the number of the first.
    task automatic run_pattern(int edges [4], output int first);
        longint start;
        wait_idle();
        first = accepted_count;
        start = cycle + 4;
        foreach (edges[k]) begin
            offer_at(start + edges[k]);
        end
        wait_idle();
    endtask

    function automatic int pattern_least(int first);
        int least;
        least = 1000000;
        for (int n = first + 1; n < first + 4; n++) begin
            if (pair_edge.exists(n) && pair_edge.exists(n - 1) && pair_edge[n] - pair_edge[n - 1] < least) begin
                least = int'(pair_edge[n] - pair_edge[n - 1]);
            end
        end
        return least;
    endfunction

    // Pair inputs of events first to last - 1 that come a given spacing
    // after the one before
    function automatic int spacings_of(int first, int last, int spacing);
        int found;
        found = 0;
        for (int n = first + 1; n < last; n++) begin
            found += int'(pair_edge[n] - pair_edge[n - 1] == spacing);
        end
        return found;
    endfunction

    function automatic string stage_list(longint stage [int], int first, int count, longint origin);
        string text;
        text = "";
        for (int n = first; n < first + count; n++) begin
            text = {text, stage.exists(n) ? $sformatf(" %0d", stage[n] - origin) : " -"};
        end
        return text;
    endfunction

    function automatic void describe_pattern(string name, int first);
        longint origin;
        string  lanes;
        origin = accept_edge[first];
        lanes = "";
        for (int n = first; n < first + 4; n++) begin
            lanes = {lanes, start_lane.exists(n) ? $sformatf(" %0d", start_lane[n]) : " -"};
        end
        $display("%s: accepted%s, issued%s, lane starts%s (lanes%s), pair inputs%s, res_valid%s", name,
                 stage_list(accept_edge, first, 4, origin), stage_list(issue_edge, first, 4, origin),
                 stage_list(start_edge, first, 4, origin), lanes, stage_list(pair_edge, first, 4, origin),
                 stage_list(result_edge, first, 4, origin));
    endfunction

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 12.5;
        end
        core_input_delay = core_period * 0.2;
        fork
            begin
                #1.0;
                forever begin
                    clk_core = 1'b1;
                    #(core_period / 2.0);
                    clk_core = 1'b0;
                    #(core_period / 2.0);
                end
            end
            begin
                #3.3;
                forever begin
                    clk_reg = 1'b1;
                    #(REG_PERIOD / 2.0);
                    clk_reg = 1'b0;
                    #(REG_PERIOD / 2.0);
                end
            end
        join_none
    end

    // Runs
    initial begin
        longint unsigned seed;
        int              first;
        int              least;
        int              patterns_at [int];
        int              gap;
        longint          origin;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        rng = new(seed ^ 64'h9E3779B97F4A7C15);
        model = new();
        $display("seed %0d, clk_core period %0.3f ns", seed, core_period);

        // Both resets, twice
        // The second pulse gives every flop behind a gated clock a falling
        // edge of its synchronized reset after the first release.
        for (int pulse = 0; pulse < 2; pulse++) begin
            rst_core_n = 1'b0;
            rst_reg_n = 1'b0;
            #(RESET_NS);
            @(negedge clk_core);
            #1.0;
            rst_reg_n = 1'b1;
            rst_core_n = 1'b1;
            repeat (4) @(posedge clk_core);
            @(negedge clk_core);
        end
        armed = 1'b1;

        // Constants, tables and four samples, which then settle
        configure();
        foreach (CELL_ROW[k]) begin
            load_cell(CELL_ROW[k], CELL_COLUMN[k]);
        end
        for (int p = FIRST_PERIOD; p < FIRST_PERIOD + SAMPLES; p++) begin
            send_sample(p);
        end
        repeat (SAMPLE_SETTLE + 16) @(posedge clk_core);

        // The case
        run_pattern(CASE_EDGES, first);
        describe_pattern("case", first);
        for (int k = 0; k < 4; k++) begin
            if (result_edge.exists(first + k)) begin
                $display("FIGURE case_latency_%0d %0d", k + 1, result_edge[first + k] - accept_edge[first + k]);
            end else begin
                fail($sformatf("no result for event %0d of the case", k + 1));
            end
        end
        least = pattern_least(first);
        $display("FIGURE case_least_spacing %0d", least);
        if (least != LEAST_SPACING) begin
            fail($sformatf("the case gives pair inputs %0d cycles apart at the least, not %0d", least, LEAST_SPACING));
        end

        // The second event one edge later
        run_pattern(LATER_EDGES, first);
        describe_pattern("second event one edge later", first);
        least = pattern_least(first);
        $display("FIGURE later_least_spacing %0d", least);

        // Second, third and fourth acceptances around the case
        for (int a = 10; a <= 13; a++) begin
            for (int b = 38; b <= 44; b++) begin
                for (int c = b + 10; c <= b + 12; c++) begin
                    run_pattern('{0, a, b, c}, first);
                    least = pattern_least(first);
                    patterns_at[least] = patterns_at.exists(least) ? patterns_at[least] + 1 : 1;
                    if (least < 10) begin
                        describe_pattern($sformatf("pattern 0 %0d %0d %0d", a, b, c), first);
                    end
                end
            end
        end
        foreach (patterns_at[spacing]) begin
            $display("FIGURE patterns_least_%0d %0d", spacing, patterns_at[spacing]);
        end

        // The case with a backlog behind it. Each lane then starts again at
        // cycle 40 of its previous event, so the two stay 8 apart.
        wait_idle();
        first = accepted_count;
        origin = cycle + 4;
        foreach (CASE_EDGES[k]) begin
            offer_at(origin + CASE_EDGES[k]);
        end
        for (int n = 0; n < BACKLOG_EVENTS; n++) begin
            offer_after(10);
        end
        wait_idle();
        $display("case with a backlog: %0d events, pair inputs%s", accepted_count - first,
                 stage_list(pair_edge, first, accepted_count - first, accept_edge[first]));
        $display("FIGURE backlog_spacing_8 %0d", spacings_of(first, accepted_count, 8));

        // Random spacings of 10 or more between acceptances. The case takes
        // spacings of 11, 30 and 10 from a quiet block, so those come most
        // often.
        wait_idle();
        first = accepted_count;
        for (int n = 0; n < RANDOM_EVENTS; n++) begin
            case (rng.range(0, 19))
                0, 1, 2, 3, 4: gap = 10;
                5, 6, 7, 8: gap = 11;
                9, 10: gap = 12;
                11, 12, 13, 14, 15: gap = rng.range(29, 31);
                16, 17: gap = rng.range(13, 28);
                18: gap = rng.range(32, 60);
                default: gap = rng.range(61, 150);
            endcase
            offer_after(gap);
        end
        wait_idle();
        $display("FIGURE random_events %0d", accepted_count - first);
        $display("FIGURE random_spacing_8 %0d", spacings_of(first, accepted_count, 8));
        $display("FIGURE random_spacing_9 %0d", spacings_of(first, accepted_count, 9));

        // Figures and verdict
        if (flight.size() != 0) begin
            fail($sformatf("%0d results never came", flight.size()));
        end
        $display("FIGURE events %0d", accepted_count);
        $display("FIGURE results_checked %0d", results_checked);
        $display("FIGURE pair_inputs %0d", pair_inputs);
        foreach (spacing_count[spacing]) begin
            if (spacing < 20) begin
                $display("pair inputs %0d cycles apart: %0d times", spacing, spacing_count[spacing]);
            end
        end
        $display("FIGURE pair_least_spacing %0d", least_spacing);
        $display("FIGURE pair_spacing_8 %0d", spacing_count.exists(8) ? spacing_count[8] : 0);
        $display("FIGURE pair_spacing_9 %0d", spacing_count.exists(9) ? spacing_count[9] : 0);
        if (results_checked != accepted_count) begin
            fail($sformatf("%0d events accepted, %0d results checked", accepted_count, results_checked));
        end
        if (least_spacing != LEAST_SPACING) begin
            fail($sformatf("pair inputs came %0d cycles apart at the least, not %0d", least_spacing, LEAST_SPACING));
        end
        if (!spacing_count.exists(9)) begin
            fail("pair inputs never came 9 cycles apart");
        end
        $display("FIGURE mismatches %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #5ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
