// Side-by-side testbench of the grade's CORDIC pair and the release 1.2 pair, compared field by field
module cordic_pair_compare_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real HALF_PERIOD = 5.5555;
    localparam int  PERIOD_PS = 11111;
    localparam int  LATENCY = 23;
    localparam int  SPACING = 6;
    localparam int  CYCLES = 20000;
    localparam int  RESET_EVERY = 2500;
    localparam int  PRINT_LIMIT = 20;

    // A figure of zero at the end fails the run.
    localparam string FIGURES [6] = '{
        "events", "spaced_events", "drained_idles", "resets", "resets_in_flight", "results_compared"};

    logic        clk = 1'b0;
    logic        reset_pin_n;
    logic        rst_n;
    logic        in_valid = 1'b0;
    logic [23:0] px = '0;
    logic [23:0] py = '0;
    logic [23:0] zl = '0;
    logic [31:0] tag = '0;
    logic [11:0] amp = '0;
    logic [3:0]  status = '0;

    typedef struct packed {
        logic        valid;
        logic [23:0] lat;
        logic [23:0] lon;
        logic [31:0] tag;
        logic [11:0] amp;
        logic [3:0]  status;
    } result_t;

    result_t grade;
    result_t released;

    always #(HALF_PERIOD) clk = ~clk;

    // Reset as the top applies it
    kgeo_reset_sync u_reset (
        .clk       (clk),
        .rst_pin_n (reset_pin_n),
        .scan_mode (1'b0),
        .rst_n     (rst_n),
        .rst_sync_n()
    );

    kgeo_cordic_pair grade_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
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

    // The 1.2 text of the pair under a name of its own
    kgeo_cordic_pair_released released_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .px        (px),
        .py        (py),
        .zl        (zl),
        .tag       (tag),
        .amp       (amp),
        .status    (status),
        .out_valid (released.valid),
        .lat       (released.lat),
        .lon       (released.lon),
        .out_tag   (released.tag),
        .out_amp   (released.amp),
        .out_status(released.status)
    );

    int     errors = 0;
    int     figure [string];
    bit     armed = 1'b0;
    longint cycle = 0;
    longint due [$];
    longint first_result = -1;
    longint first_quiet_lat = -1;
    longint last_quiet_lat = -1;
    int     quiet_lat_cycles = 0;
    int     quiet_other_cycles = 0;
    logic [23:0] first_quiet_bits;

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

    task automatic compare_field(input string name, input logic [31:0] grade_value, input logic [31:0] released_value);
        if ($isunknown(grade_value) || $isunknown(released_value)) begin
            fail($sformatf("%s unknown while out_valid is high: grade %h, 1.2 %h", name, grade_value, released_value));
        end else if (grade_value !== released_value) begin
            fail($sformatf("%s differs while out_valid is high: grade %h, 1.2 %h", name, grade_value, released_value));
        end
    endtask

    // Results
    // Sampled on the rising edge, so every value is the one the result
    // buffer would take at that edge. Nothing is compared before the first
    // edge that finds the reset low, since out_valid is random until then.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (armed) begin
            if (grade.valid !== released.valid) begin
                fail($sformatf("out_valid differs: grade %b, 1.2 %b", grade.valid, released.valid));
            end

            if (grade.valid === 1'b1 && released.valid === 1'b1) begin
                count("results_compared");
                if (first_result < 0) begin
                    first_result = cycle;
                end
                compare_field("lat", 32'(grade.lat), 32'(released.lat));
                compare_field("lon", 32'(grade.lon), 32'(released.lon));
                compare_field("out_tag", grade.tag, released.tag);
                compare_field("out_amp", 32'(grade.amp), 32'(released.amp));
                compare_field("out_status", 32'(grade.status), 32'(released.status));
            end

            // The result of every accepted event leaves exactly LATENCY edges later.
            if (grade.valid === 1'b1 || released.valid === 1'b1) begin
                if (due.size() == 0) begin
                    fail("out_valid with no event in flight");
                end else if (due[0] != cycle) begin
                    fail($sformatf("out_valid at edge %0d, due at %0d", cycle, due[0]));
                    void'(due.pop_front());
                end else begin
                    void'(due.pop_front());
                end
            end else if (due.size() > 0 && due[0] == cycle) begin
                fail($sformatf("no out_valid at edge %0d", cycle));
                void'(due.pop_front());
            end

            // Differences on cycles without out_valid are counted, not failed.
            // Only known values count, so that a start from x counts none.
            if (grade.valid !== 1'b1 && released.valid !== 1'b1) begin
                if (!$isunknown({grade.lat, released.lat}) && grade.lat != released.lat) begin
                    quiet_lat_cycles++;
                    last_quiet_lat = cycle;
                    if (first_quiet_lat < 0) begin
                        first_quiet_lat  = cycle;
                        first_quiet_bits = grade.lat ^ released.lat;
                    end
                end
                if (grade.lon !== released.lon || grade.tag !== released.tag || grade.amp !== released.amp
                    || grade.status !== released.status) begin
                    quiet_other_cycles++;
                end
            end

            if (!rst_n) begin
                due.delete();
            end else if (in_valid) begin
                due.push_back(cycle + LATENCY);
            end
        end
    end

    // Events already accepted are lost when the reset falls between edges.
    always @(negedge rst_n) begin
        if (due.size() > 0) begin
            count("resets_in_flight");
        end
        due.delete();
    end

    // Stimulus
    // Every input takes a new random word on each falling edge, with or
    // without in_valid. Events keep the pair's spacing of six cycles, often
    // exactly, and sometimes leave the pipeline empty.
    task automatic drive_inputs(input logic valid);
        in_valid = valid;
        px       = 24'($urandom);
        py       = 24'($urandom);
        zl       = 24'($urandom);
        tag      = $urandom;
        amp      = 12'($urandom);
        status   = 4'($urandom);
        if ($urandom_range(7) == 0) begin
            px = ($urandom_range(1) == 1) ? 24'h800000 : 24'h7fffff;
        end
        if ($urandom_range(7) == 0) begin
            py = ($urandom_range(1) == 1) ? 24'h800000 : 24'h000000;
        end
    endtask

    function automatic int next_gap();
        int pick;
        pick = $urandom_range(9);
        if (pick < 5) begin
            return SPACING;
        end else if (pick < 9) begin
            return $urandom_range(16, SPACING + 1);
        end
        count("drained_idles");
        return $urandom_range(80, LATENCY + 2);
    endfunction

    // Reset pin
    // Low from power-up, then low again every few thousand cycles at a random
    // point of the cycle, while events are in flight or not.
    task automatic drive_reset_pin();
        reset_pin_n = 1'b0;
        #(HALF_PERIOD * 2 * $urandom_range(6, 1) + 1ps * $urandom_range(PERIOD_PS - 1));
        reset_pin_n = 1'b1;
        forever begin
            repeat ($urandom_range(RESET_EVERY * 2, RESET_EVERY / 2)) @(posedge clk);
            #(1ps * $urandom_range(PERIOD_PS - 1));
            reset_pin_n = 1'b0;
            count("resets");
            repeat ($urandom_range(6, 1)) @(posedge clk);
            #(1ps * $urandom_range(PERIOD_PS - 1));
            reset_pin_n = 1'b1;
        end
    endtask

    initial begin
        int seed;
        int gap;
        int idle;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("seed %0d", seed);
        fork
            drive_reset_pin();
        join_none

        gap  = next_gap();
        idle = 0;
        repeat (CYCLES) begin
            @(negedge clk);
            idle++;
            if (rst_n === 1'b1 && idle >= gap && reset_pin_n) begin
                drive_inputs(1'b1);
                count("events");
                if (gap == SPACING) begin
                    count("spaced_events");
                end
                gap  = next_gap();
                idle = 0;
            end else begin
                drive_inputs(1'b0);
            end
        end

        // Drain
        repeat (LATENCY + 2) begin
            @(negedge clk);
            drive_inputs(1'b0);
        end
        if (due.size() != 0) begin
            fail($sformatf("%0d results never left", due.size()));
        end

        // Figures and verdict
        foreach (FIGURES[i]) begin
            int value;
            value = figure.exists(FIGURES[i]) ? figure[FIGURES[i]] : 0;
            $display("FIGURE %s %0d", FIGURES[i], value);
            if (value == 0) begin
                fail($sformatf("no case counted for %s", FIGURES[i]));
            end
        end
        $display("FIGURE quiet_lat_cycles %0d", quiet_lat_cycles);
        $display("FIGURE quiet_other_cycles %0d", quiet_other_cycles);
        $display("FIGURE first_result_edge %0d", first_result);
        if (first_quiet_lat >= 0) begin
            $display("FIGURE quiet_lat_edges %0d to %0d, first bits apart %h", first_quiet_lat, last_quiet_lat,
                     first_quiet_bits);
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
