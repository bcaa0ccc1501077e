// Side-by-side testbench of the folded CORDIC pair of release 2.1 and the 2.0 pair
module cordic_fold_compare_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real HALF_PERIOD = 5.5555;
    localparam int  HALF_PERIOD_PS = 5555;
    localparam int  LATENCY = 23;
    localparam int  SPACING = 10;
    localparam int  LONGITUDE_CYCLES = 12;
    localparam int  EVENTS = 5000;
    localparam int  SETTLE_EVENTS = 20;
    localparam int  PRINT_LIMIT = 20;

    // An event waits one cycle when it arrives this many cycles, plus the
    // previous event's own wait, after the previous event. Its longitude pass
    // would then enter stage 0 in the cycle that the previous event's
    // latitude pass takes it.
    localparam int FOLD_TURN = 11;

    // A figure of zero at the end fails the run.
    localparam string FIGURES [22] = '{
        "events", "delayed_events", "delayed_after_delayed", "gaps_of_10", "gaps_of_11", "gaps_of_12",
        "idle_gaps", "results_compared", "resets", "resets_in_longitude_pass", "resets_in_latitude_pass",
        "first_cycle_events", "scans", "scans_in_longitude_pass", "scans_in_latitude_pass",
        "scans_leaving_lat_apart", "corner_events", "corner_turn_events", "corner_pole_events",
        "corner_zero_events", "corner_full_scale_events", "corner_py_sign_events"};

    localparam logic [23:0] FULL_SCALE [3] = '{24'h7fffff, 24'h800001, 24'h800000};

    logic        clk;
    logic        clock_on;
    logic        reset_pin_n;
    logic        scan_mode;
    logic        scan_en;
    logic        rst_n;
    logic        in_valid;
    logic [23:0] px;
    logic [23:0] py;
    logic [23:0] zl;
    logic [31:0] tag;
    logic [11:0] amp;
    logic [3:0]  status;

    typedef struct packed {
        logic        valid;
        logic [23:0] lat;
        logic [23:0] lon;
        logic [31:0] tag;
        logic [11:0] amp;
        logic [3:0]  status;
    } result_t;

    result_t folded;
    result_t grade;

    // Clock
    // A stopped clock always stops low.
    initial begin
        clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            if (clock_on || clk) begin
                clk = ~clk;
            end
        end
    end

    // Reset as the top applies it, with the scan bypass
    // verilator lint_off PINCONNECTEMPTY
    kgeo_reset_sync u_reset (
        .clk       (clk),
        .rst_pin_n (reset_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n),
        .rst_sync_n()
    );
    // verilator lint_on PINCONNECTEMPTY

    kgeo_cordic_pair folded_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .px        (px),
        .py        (py),
        .zl        (zl),
        .tag       (tag),
        .amp       (amp),
        .status    (status),
        .out_valid (folded.valid),
        .lat       (folded.lat),
        .lon       (folded.lon),
        .out_tag   (folded.tag),
        .out_amp   (folded.amp),
        .out_status(folded.status)
    );

    // The 2.0 text of the pair under a name of its own
    kgeo_cordic_pair_grade grade_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .px        (px),
        .py        (py),
        .zl        (zl),
        .tag       (tag),
        .amp       (amp),
        .status    (status),
        .out_valid (grade.valid),
        .lat       (grade.lat),
        .lon       (grade.lon),
        .out_tag   (grade.tag),
        .out_amp   (grade.amp),
        .out_status(grade.status)
    );

    // Events in flight, oldest first
    typedef struct {
        int      id;
        int      accepted;
        int      delay;
        bit      grade_due;
        bit      grade_seen;
        result_t grade_result;
    } flight_t;

    flight_t flight [$];
    int      figure [string];
    int      errors;
    int      cycle;
    bit      armed;
    bit      have_previous;
    int      previous_accepted;
    int      previous_delay;
    int      previous_gap;
    int      least_spacing;
    string   disturbance;
    bit      phases_hit [2][LATENCY + 1];

    task automatic fail(input string text);
        errors++;
        if (errors <= PRINT_LIMIT) begin
            $display("BENCH FAIL %t: %s", $realtime, text);
            $error("%s", text);
        end
    endtask

    function automatic void count(input string name);
        if (!figure.exists(name)) begin
            figure[name] = 0;
        end
        figure[name]++;
    endfunction

    function automatic int figure_of(input string name);
        return figure.exists(name) ? figure[name] : 0;
    endfunction

    task automatic compare_field(input string name, input int id, input logic [31:0] folded_value,
                                 input logic [31:0] grade_value);
        if ($isunknown(folded_value) || $isunknown(grade_value)) begin
            fail($sformatf("%s unknown while out_valid is high: folded %h, 2.0 %h, event %0d", name, folded_value,
                           grade_value, id));
        end else if (folded_value !== grade_value) begin
            fail($sformatf("%s differs while out_valid is high: folded %h, 2.0 %h, event %0d", name, folded_value,
                           grade_value, id));
        end
    endtask

    // 2.0 pair, exactly LATENCY edges after each event
    task automatic check_grade();
        flight_t entry;
        int      index;
        bit      due;

        index = -1;
        for (int i = 0; i < flight.size(); i++) begin
            if (!flight[i].grade_due) begin
                index = i;
                break;
            end
        end
        due = index >= 0 && flight[index].accepted + LATENCY == cycle;
        if (grade.valid !== due) begin
            fail($sformatf("out_valid of the 2.0 pair differs: %b at edge %0d where %b is expected", grade.valid,
                           cycle, due));
        end
        if (due) begin
            entry              = flight[index];
            entry.grade_due    = 1'b1;
            entry.grade_seen   = grade.valid === 1'b1;
            entry.grade_result = grade;
            flight[index]      = entry;
        end
    endtask

    // Folded pair, one cycle later for a delayed event, in input order
    task automatic check_folded();
        flight_t oldest;
        bit      due;

        due = 1'b0;
        if (flight.size() > 0) begin
            oldest = flight[0];
            due    = oldest.accepted + LATENCY + oldest.delay == cycle;
        end
        if (folded.valid !== due) begin
            if (due) begin
                fail($sformatf("out_valid differs: folded %b at edge %0d, where event %0d (in at edge %0d, delay %0d) is due",
                               folded.valid, cycle, oldest.id, oldest.accepted, oldest.delay));
            end else if (flight.size() > 0) begin
                fail($sformatf("out_valid differs: folded %b at edge %0d, where event %0d is due at edge %0d",
                               folded.valid, cycle, oldest.id, oldest.accepted + LATENCY + oldest.delay));
            end else begin
                fail($sformatf("out_valid differs: folded %b at edge %0d with no event in flight", folded.valid, cycle));
            end
        end
        if (due) begin
            if (folded.valid === 1'b1 && oldest.grade_seen) begin
                count("results_compared");
                compare_field("lat", oldest.id, 32'(folded.lat), 32'(oldest.grade_result.lat));
                compare_field("lon", oldest.id, 32'(folded.lon), 32'(oldest.grade_result.lon));
                compare_field("out_tag", oldest.id, folded.tag, oldest.grade_result.tag);
                compare_field("out_amp", oldest.id, 32'(folded.amp), 32'(oldest.grade_result.amp));
                compare_field("out_status", oldest.id, 32'(folded.status), 32'(oldest.grade_result.status));
            end
            void'(flight.pop_front());
        end
    endtask

    task automatic accept_event();
        flight_t entry;
        int      gap;

        entry.id         = figure_of("events");
        entry.accepted   = cycle;
        entry.delay      = 0;
        entry.grade_due  = 1'b0;
        entry.grade_seen = 1'b0;
        entry.grade_result = '0;
        gap = 0;
        if (have_previous) begin
            gap = cycle - previous_accepted;
            if (gap == FOLD_TURN + previous_delay) begin
                entry.delay = 1;
            end
            if (gap >= least_spacing && gap <= FOLD_TURN + 1) begin
                count($sformatf("gaps_of_%0d", gap));
            end
            if (gap < SPACING && gap == previous_gap) begin
                count($sformatf("runs_of_%0d", gap));
            end
        end
        count("events");
        if (entry.delay == 1) begin
            count("delayed_events");
            if (previous_delay == 1) begin
                count("delayed_after_delayed");
            end
        end
        flight.push_back(entry);
        have_previous     = 1'b1;
        previous_accepted = cycle;
        previous_delay    = entry.delay;
        previous_gap      = gap;
    endtask

    // Results
    // Sampled on the rising edge, so every value is the one held in the cycle
    // before it. Nothing is compared up to the first edge that finds the reset
    // low, because a pair that starts with the reset already low clears its
    // random contents only at that edge, and nothing while scan_en is high.
    initial begin
        cycle = 0;
        armed = 1'b0;
        forever begin
            @(posedge clk);
            if (armed && scan_en === 1'b0) begin
                check_grade();
                check_folded();
                if (figure_of("events") == 0 && !$isunknown({folded.lat, grade.lat}) && folded.lat != grade.lat) begin
                    count("power_up_lat_apart");
                end
                if (rst_n === 1'b1 && in_valid === 1'b1) begin
                    accept_event();
                end
            end
            if (rst_n === 1'b0) begin
                armed = 1'b1;
            end
            cycle++;
        end
    end

    // Events in flight are lost when the reset falls. Each one is in its
    // longitude pass up to edge 11 after it was taken, or 12 when it waited,
    // and in its latitude pass from there to its result.
    initial begin
        forever begin
            bit longitude;
            bit latitude;

            @(negedge rst_n);
            longitude = 1'b0;
            latitude  = 1'b0;
            foreach (flight[i]) begin
                int phase;

                phase = cycle - 1 - flight[i].accepted;
                if (phase < LONGITUDE_CYCLES + flight[i].delay) begin
                    longitude = 1'b1;
                end else begin
                    latitude = 1'b1;
                end
                if (disturbance == "reset" || disturbance == "scan") begin
                    phases_hit[int'(disturbance == "scan")][phase] = 1'b1;
                end
            end
            if (disturbance == "reset" || disturbance == "scan") begin
                count({disturbance, "s"});
                if (longitude) begin
                    count({disturbance, "s_in_longitude_pass"});
                end
                if (latitude) begin
                    count({disturbance, "s_in_latitude_pass"});
                end
            end
            flight.delete();
            have_previous = 1'b0;
        end
    end

    // Stimulus
    int     last_valid_edge;
    int     full_scale_index;
    bit     full_scale_seen [27];
    bit     py_negative;

    // Random words, or one of the corners
    task automatic drive_inputs(input logic valid);
        int pick;

        in_valid = valid;
        px       = 24'($urandom);
        py       = 24'($urandom);
        zl       = 24'($urandom);
        tag      = $urandom;
        amp      = 12'($urandom);
        status   = 4'($urandom);
        if ($urandom_range(3) == 0) begin
            px = 24'($signed(px) >>> $urandom_range(23));
            py = 24'($signed(py) >>> $urandom_range(23));
        end
        if (valid) begin
            last_valid_edge = cycle;
        end
        if (!valid || scan_en) begin
            return;
        end

        pick = $urandom_range(99);
        if (pick >= 40) begin
            return;
        end
        count("corner_events");
        case (pick / 8)
            // 180 degree turn
            0: begin
                count("corner_turn_events");
                case ($urandom_range(3))
                    0:       px = 24'h800000;
                    1:       px = 24'hffffff;
                    2:       px = 24'h800001;
                    default: px = px | 24'h800000;
                endcase
                if ($urandom_range(1) == 0) begin
                    py = 24'($signed(3'($urandom)));
                end
            end

            // Poles
            1: begin
                count("corner_pole_events");
                if ($urandom_range(2) == 0) begin
                    px = '0;
                    py = '0;
                end else begin
                    px = 24'($signed(3'($urandom)));
                    py = 24'($signed(3'($urandom)));
                end
                zl = FULL_SCALE[$urandom_range(2)];
            end

            // Zero
            2: begin
                count("corner_zero_events");
                px = '0;
                py = '0;
                zl = '0;
            end

            // Full scale, every combination in turn
            3: begin
                count("corner_full_scale_events");
                px = FULL_SCALE[full_scale_index % 3];
                py = FULL_SCALE[(full_scale_index / 3) % 3];
                zl = FULL_SCALE[full_scale_index / 9];
                full_scale_seen[full_scale_index] = 1'b1;
                full_scale_index = (full_scale_index + 1) % 27;
            end

            // py changes sign from the last such event
            default: begin
                count("corner_py_sign_events");
                py_negative = !py_negative;
                py = py_negative ? -24'($urandom_range(3, 1)) : 24'($urandom_range(3, 1));
                if ($urandom_range(1) == 0) begin
                    px = px | 24'h800000;
                end
            end
        endcase
    endtask

    // Below SPACING, runs of the least spacing and the one after it, with
    // spacings of 11 and 12 that make an input wait
    int run_gap;
    int run_left;

    function automatic int next_short_gap();
        int pick;

        if (run_left > 0) begin
            run_left--;
            return run_gap;
        end
        pick = $urandom_range(99);
        if (pick < 25) begin
            run_gap  = least_spacing + int'(pick >= 15);
            run_left = $urandom_range(4);
            return run_gap;
        end else if (pick < 35) begin
            return SPACING;
        end else if (pick < 55) begin
            return FOLD_TURN;
        end else if (pick < 65) begin
            return FOLD_TURN + 1;
        end else if (pick < 92) begin
            return $urandom_range(FOLD_TURN + 2, 40);
        end
        count("idle_gaps");
        return $urandom_range(41, 150);
    endfunction

    // Mostly the shortest spacings, which decide the wait at stage 0
    function automatic int next_gap();
        int pick;

        if (least_spacing < SPACING) begin
            return next_short_gap();
        end
        pick = $urandom_range(99);
        if (pick < 30) begin
            return SPACING;
        end else if (pick < 50) begin
            return SPACING + 1;
        end else if (pick < 70) begin
            return SPACING + 2;
        end else if (pick < 92) begin
            return $urandom_range(SPACING + 3, 40);
        end
        count("idle_gaps");
        return $urandom_range(41, 150);
    endfunction

    // Delays within a cycle, never zero
    // verilator lint_off ZERODLY
    task automatic wait_ps(input int picoseconds);
        #(1ps * picoseconds);
    endtask
    // verilator lint_on ZERODLY

    // A reset that falls at a random point of the current half cycle, held
    // for up to five more cycles
    task automatic pulse_reset();
        int fall;
        int hold;

        disturbance = "reset";
        fall = $urandom_range(HALF_PERIOD_PS - 2, 1);
        wait_ps(fall);
        reset_pin_n = 1'b0;
        hold = $urandom_range(5);
        if (hold == 0) begin
            wait_ps($urandom_range(HALF_PERIOD_PS - 1 - fall, 1));
        end else begin
            repeat (hold) begin
                @(negedge clk);
                drive_inputs(1'b0);
            end
            wait_ps($urandom_range(HALF_PERIOD_PS - 1, 1));
        end
        reset_pin_n = 1'b1;
    endtask

    task automatic stop_clock();
        clock_on = 1'b0;
        #(20ns);
    endtask

    // Scan entry and exit in the order of the specification. In shift every
    // clock gate is open and in_valid is random, so each pair is left with
    // arbitrary contents. The pairs' spacing assertions are off through the
    // shift, since in scan mode the pulses come from the chain.
    task automatic enter_and_leave_scan();
        disturbance = "scan";
        wait_ps($urandom_range(HALF_PERIOD_PS - 1, 1));
        reset_pin_n = 1'b0;
        repeat ($urandom_range(5, 3)) begin
            @(negedge clk);
            drive_inputs(1'b0);
        end
        stop_clock();
        scan_mode = 1'b1;
        #(5ns);
        scan_en = 1'b1;
        #(5ns);
        reset_pin_n = 1'b1;
        #(5ns);
        $assertoff(0, folded_pair);
        $assertoff(0, grade_pair);

        // Shift
        clock_on = 1'b1;
        repeat ($urandom_range(60, 20)) begin
            @(negedge clk);
            drive_inputs(1'($urandom));
        end
        @(negedge clk);
        drive_inputs(1'b0);
        stop_clock();

        // Exit
        disturbance = "scan exit";
        scan_en = 1'b0;
        #(5ns);
        reset_pin_n = 1'b0;
        #(5ns);
        clock_on = 1'b1;
        repeat ($urandom_range(3, 1)) begin
            @(negedge clk);
        end
        stop_clock();
        scan_mode = 1'b0;
        #(5ns);
        clock_on = 1'b1;
        repeat ($urandom_range(20, 15)) begin
            @(negedge clk);
            drive_inputs(1'b0);
        end
        if (folded.lat != grade.lat) begin
            count("scans_leaving_lat_apart");
        end
        wait_ps($urandom_range(HALF_PERIOD_PS - 1, 1));
        reset_pin_n = 1'b1;
        $asserton(0, folded_pair);
        $asserton(0, grade_pair);
    endtask

    initial begin
        int     seed;
        int     gap;
        bit     spacing_fault;
        bit     after_reset;
        string  planned;
        int     planned_edge;

        errors           = 0;
        clock_on         = 1'b1;
        scan_mode        = 1'b0;
        scan_en          = 1'b0;
        reset_pin_n      = 1'b0;
        disturbance      = "power_up";
        last_valid_edge  = 0;
        full_scale_index = 0;
        py_negative      = 1'b0;
        have_previous    = 1'b0;
        previous_accepted = 0;
        previous_delay   = 0;
        previous_gap     = 0;
        run_gap          = 0;
        run_left         = 0;
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        spacing_fault = $test$plusargs("spacing_fault");
        $display("seed %0d", seed);

        // The wait at stage 0 is predicted from the previous input alone,
        // which holds while any two spacings add up to more than 12.
        if (!$value$plusargs("least_spacing=%d", least_spacing)) begin
            least_spacing = SPACING;
        end
        if (least_spacing < 7 || least_spacing > SPACING) begin
            fail($sformatf("least spacing %0d is outside 7 to %0d", least_spacing, SPACING));
            $display("BENCH FAIL");
            $finish;
        end
        if (least_spacing < SPACING) begin
            $display("least spacing %0d", least_spacing);
        end
        drive_inputs(1'b0);

        // Power-up reset
        // The first event comes least_spacing edges after the first edge at
        // the earliest. Before that the folded pair's spacing assertion would
        // look back past the first edge, and in four states it finds x there.
        repeat ($urandom_range(6, 2)) begin
            @(negedge clk);
            drive_inputs(1'b0);
        end
        wait_ps($urandom_range(HALF_PERIOD_PS - 1, 1));
        reset_pin_n = 1'b1;

        gap          = next_gap();
        after_reset  = 1'b1;
        planned      = "";
        planned_edge = 0;
        while (figure_of("events") < EVENTS) begin
            @(negedge clk);
            if (rst_n !== 1'b1) begin
                after_reset = 1'b1;
                gap         = least_spacing;
                drive_inputs(1'b0);
            end else if (cycle - last_valid_edge >= gap) begin
                if (after_reset) begin
                    count("first_cycle_events");
                end
                after_reset = 1'b0;
                drive_inputs(1'b1);
                gap = next_gap();

                // Two inputs nine cycles apart, which the folded pair must refuse
                if (spacing_fault && figure_of("events") == SETTLE_EVENTS / 2) begin
                    count("spacing_faults");
                    gap = least_spacing - 1;
                end

                // A reset or a scan entry a chosen number of cycles into this event
                if (planned == "" && figure_of("events") > SETTLE_EVENTS) begin
                    int pick;

                    pick = $urandom_range(99);
                    if (pick < 4) begin
                        planned = (pick < 3) ? "reset" : "scan";
                        planned_edge = cycle + (($urandom_range(1) == 0) ? $urandom_range(LONGITUDE_CYCLES - 1, 0)
                                                                          : $urandom_range(LATENCY - 1, LONGITUDE_CYCLES));
                    end
                end
            end else begin
                after_reset = 1'b0;
                drive_inputs(1'b0);
            end

            if (planned != "" && cycle - 1 >= planned_edge) begin
                if (planned == "reset") begin
                    pulse_reset();
                end else begin
                    enter_and_leave_scan();
                end
                planned = "";
            end
        end

        // Drain
        repeat (LATENCY + 4) begin
            @(negedge clk);
            drive_inputs(1'b0);
        end
        if (flight.size() != 0) begin
            fail($sformatf("%0d results never left", flight.size()));
        end

        // Figures and verdict
        foreach (FIGURES[i]) begin
            $display("FIGURE %s %0d", FIGURES[i], figure_of(FIGURES[i]));
            if (figure_of(FIGURES[i]) == 0) begin
                fail($sformatf("no case counted for %s", FIGURES[i]));
            end
        end
        for (int spacing = least_spacing; spacing < SPACING; spacing++) begin
            string gaps;
            string runs;

            gaps = $sformatf("gaps_of_%0d", spacing);
            runs = $sformatf("runs_of_%0d", spacing);
            $display("FIGURE %s %0d", gaps, figure_of(gaps));
            $display("FIGURE %s %0d", runs, figure_of(runs));
            if (figure_of(gaps) == 0 || figure_of(runs) == 0) begin
                fail($sformatf("no case counted for %s or %s", gaps, runs));
            end
        end
        begin
            int combinations;

            combinations = 0;
            foreach (full_scale_seen[i]) begin
                combinations += int'(full_scale_seen[i]);
            end
            $display("FIGURE full_scale_combinations %0d", combinations);
            if (combinations != 27) begin
                fail($sformatf("only %0d of the 27 full-scale combinations were driven", combinations));
            end
        end
        for (int kind = 0; kind < 2; kind++) begin
            int hit;

            hit = 0;
            for (int phase = 0; phase <= LATENCY; phase++) begin
                hit += int'(phases_hit[kind][phase]);
            end
            $display("FIGURE %s_phases_hit %0d of %0d", (kind == 1) ? "scan" : "reset", hit, LATENCY + 1);
        end
        $display("FIGURE power_up_lat_apart %0d", figure_of("power_up_lat_apart"));
        if (spacing_fault) begin
            $display("FIGURE spacing_faults %0d", figure_of("spacing_faults"));
        end
        $display("FIGURE mismatches %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
