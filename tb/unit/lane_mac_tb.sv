// Unit testbench of the solver lane's multiply-accumulate against the reference model's arithmetic
module lane_mac_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import kgeo_model_pkg::*;

    localparam real    HALF_PERIOD = 5.5555;
    localparam int     PRINT_LIMIT = 20;
    localparam int     RANDOM_PRODUCTS = 100000;
    localparam int     WRAP_PRODUCTS = 2000;
    localparam int     CHAINS = 300;
    localparam int     DEPENDENT_ROUNDS = 200;
    localparam int     DEPENDENT_LENGTH = 10;
    localparam int     IDLE_ROUNDS = 1000;
    localparam int     BASE_ZERO = 0;
    localparam int     BASE_ACC = 1;
    localparam int     BASE_TERM = 2;
    localparam longint WORD_MAX = 64'sd8388607;
    localparam longint WORD_MIN = -64'sd8388608;
    localparam longint ACC_MAX = 64'sd140737488355327;
    localparam longint ACC_MIN = -64'sd140737488355328;

    localparam int    SHIFT [4] = '{21, 22, 24, 22};
    localparam string SHIFT_NAME [4] = '{"21", "22", "24", "code3"};
    localparam string BASE_NAME [4] = '{"zero", "acc", "term", "term"};
    localparam longint CORNER [5] = '{WORD_MAX, WORD_MIN, 0, 1, -1};
    localparam longint CORNER_TERM [8] = '{0, 1, -1, ACC_MAX, ACC_MIN, 64'sd70368744177664,
                                           -64'sd70368744177664, 64'sd35184372088831};

    // A figure of zero at the end fails the run, except for the saturation
    // of the 24-bit shift, which no 48-bit sum reaches.
    localparam string FIGURES [29] = '{
        "random_products", "corner_products", "largest_square", "subtractions", "term_addends",
        "term_code3_addends", "term_wraps", "wrap_products", "accumulate_chains", "chain_adds", "acc_wraps",
        "dependent_products", "back_to_back_issues", "idle_cycles", "held_checks", "acc_holds",
        "shift_21", "shift_22", "shift_24", "shift_code3", "saturate_high_21", "saturate_low_21",
        "saturate_high_22", "saturate_low_22", "saturate_high_code3", "saturate_low_code3",
        "full_scale_24", "writeback_checks", "acc_checks"};

    logic               clk = 1'b0;
    logic               issue = 1'b0;
    logic signed [23:0] operand_a = '0;
    logic signed [23:0] operand_b = '0;
    logic signed [47:0] term = '0;
    logic               add_valid = 1'b0;
    logic [1:0]         add_base = '0;
    logic               add_sub = 1'b0;
    logic [1:0]         add_shift = '0;
    logic signed [47:0] acc;
    logic signed [23:0] writeback;

    always #(HALF_PERIOD) clk = ~clk;

    kgeo_lane_mac dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .issue     (issue),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .term      (term),
        .add_valid (add_valid),
        .add_base  (add_base),
        .add_sub   (add_sub),
        .add_shift (add_shift),
        .acc       (acc),
        .writeback (writeback)
    );

    typedef struct {
        bit valid;
        int base;
        bit sub;
        int shift_code;
    } add_t;

    // Reference state
    bit     product_known = 1'b0;
    longint product_a;
    longint product_b;
    longint product_term;
    bit     acc_known = 1'b0;
    longint acc_model;
    bit     writeback_known = 1'b0;
    longint last_writeback;
    bit     issued_last = 1'b0;
    bit     added_last = 1'b0;
    add_t   pending;

    string  scenario = "start";
    int     errors = 0;
    int     figure [string];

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

    // Random words
    function automatic longint random24();
        return sext24(longint'($urandom));
    endfunction

    function automatic longint random48();
        return sext48((longint'($urandom) <<< 32) | longint'($urandom));
    endfunction

    function automatic longint random_large();
        longint magnitude;
        magnitude = WORD_MAX - longint'($urandom_range(4095));
        return ($urandom_range(1) == 1) ? -magnitude : magnitude;
    endfunction

    function automatic add_t random_add();
        add_t add;
        add.valid      = ($urandom_range(3) != 0);
        add.base       = $urandom_range(3);
        add.sub        = $urandom_range(1);
        add.shift_code = $urandom_range(3);
        return add;
    endfunction

    function automatic add_t no_add();
        add_t add;
        add       = random_add();
        add.valid = 1'b0;
        return add;
    endfunction

    function automatic add_t make_add(input int base, input bit sub, input int shift_code);
        add_t add;
        add.valid      = 1'b1;
        add.base       = base;
        add.sub        = sub;
        add.shift_code = shift_code;
        return add;
    endfunction

    function automatic string addend_text(input int base, input longint addend);
        if (base == BASE_ZERO) begin
            return "0";
        end
        return $sformatf("%s %0d", BASE_NAME[base], addend);
    endfunction

    // One cycle
    // Every input changes at the falling edge. The writeback is compared
    // just before the rising edge that ends the cycle, and acc just after
    // it. The product and term in the registers are those of the last cycle
    // with issue high.
    task automatic run_cycle(input bit issue_now, input longint a, input longint b, input longint term_now,
                             input add_t add);
        bit     checked;
        longint addend;
        longint product;
        longint total;
        longint sum;
        longint shifted;
        longint expected;
        string  sum_text;

        @(negedge clk);
        issue     = issue_now;
        operand_a = a[23:0];
        operand_b = b[23:0];
        term      = term_now[47:0];
        add_valid = add.valid;
        add_base  = add.base[1:0];
        add_sub   = add.sub;
        add_shift = add.shift_code[1:0];

        if (issue_now && issued_last) begin
            count("back_to_back_issues");
        end
        if (!issue_now) begin
            count("idle_cycles");
        end

        // Expected sum and writeback
        checked = product_known && (add.base != BASE_ACC || acc_known);
        if (checked) begin
            case (add.base)
                BASE_ZERO: addend = 0;
                BASE_ACC:  addend = acc_model;
                default:   addend = product_term;
            endcase
            product  = product_a * product_b;
            total    = add.sub ? addend - product : addend + product;
            sum      = sext48(total);
            shifted  = asr(sum, SHIFT[add.shift_code]);
            expected = sat24(shifted);
            sum_text = $sformatf("%s %s %0d * %0d, shift %0d", addend_text(add.base, addend),
                                 add.sub ? "-" : "+", product_a, product_b, SHIFT[add.shift_code]);

            count("writeback_checks");
            count({"shift_", SHIFT_NAME[add.shift_code]});
            if (add.sub) begin
                count("subtractions");
            end
            if (add.base >= BASE_TERM) begin
                count("term_addends");
            end
            if (add.base == 3) begin
                count("term_code3_addends");
            end
            if (total != sum && add.base >= BASE_TERM) begin
                count("term_wraps");
            end
            if (total != sum && add.base == BASE_ACC && add.valid) begin
                count("acc_wraps");
            end
            if (add.base == BASE_ACC && add.valid && added_last) begin
                count("chain_adds");
            end
            if (!issued_last) begin
                count("held_checks");
            end
            if (shifted > WORD_MAX) begin
                count({"saturate_high_", SHIFT_NAME[add.shift_code]});
            end
            if (shifted < WORD_MIN) begin
                count({"saturate_low_", SHIFT_NAME[add.shift_code]});
            end
            if (add.shift_code == 2 && (shifted == WORD_MAX || shifted == WORD_MIN)) begin
                count("full_scale_24");
            end

            #(HALF_PERIOD - 0.5);
            if (writeback !== expected[23:0]) begin
                fail($sformatf("%s: writeback %0d, expected %0d from %s", scenario, writeback, expected,
                               sum_text));
            end
            last_writeback = expected;
        end
        writeback_known = checked;

        @(posedge clk);
        if (add.valid) begin
            acc_known = checked;
            acc_model = sum;
        end
        if (issue_now) begin
            product_known = 1'b1;
            product_a     = sext24(a);
            product_b     = sext24(b);
            product_term  = sext48(term_now);
        end
        issued_last = issue_now;
        added_last  = add.valid;

        // Accumulator after the edge
        #2;
        if (acc_known) begin
            count("acc_checks");
            if (!add.valid) begin
                count("acc_holds");
            end
            if (acc !== acc_model[47:0]) begin
                if (add.valid) begin
                    fail($sformatf("%s: acc %0d, expected %0d from %s", scenario, acc, acc_model, sum_text));
                end else begin
                    fail($sformatf("%s: acc %0d, expected %0d held with add_valid low", scenario, acc,
                                   acc_model));
                end
            end
        end
    endtask

    // A product issues in this cycle, and the previous one is added
    task automatic issue_product(input longint a, input longint b, input longint term_now, input add_t add);
        run_cycle(1'b1, a, b, term_now, pending);
        pending = add;
    endtask

    // Issue held low with random operands and term, which the registers
    // must ignore. The held product is added with random controls.
    task automatic idle_cycle();
        run_cycle(1'b0, random24(), random24(), random48(), pending);
        pending = random_add();
    endtask

    // Watchdog
    initial begin
        #5ms;
        $display("BENCH FAIL %t: watchdog, stopped in %s", $realtime, scenario);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        int seed;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("seed %0d", seed);
        pending = no_add();
        repeat (2) @(negedge clk);

        // Random operands over the full range, issued every cycle
        scenario = "random";
        issue_product(random24(), random24(), random48(), make_add(BASE_ZERO, 1'b0, 1));
        repeat (RANDOM_PRODUCTS) begin
            issue_product(random24(), random24(), random48(), random_add());
            count("random_products");
        end

        // Largest and most negative operands in every combination
        scenario = "corners";
        foreach (CORNER[i]) begin
            foreach (CORNER[j]) begin
                for (int sub = 0; sub < 2; sub++) begin
                    for (int shift_code = 0; shift_code < 4; shift_code++) begin
                        for (int base = 0; base < 3; base++) begin
                            issue_product(CORNER[i], CORNER[j], CORNER_TERM[$urandom_range(7)],
                                          make_add(base, sub, shift_code));
                            count("corner_products");
                            if (i == 1 && j == 1) begin
                                count("largest_square");
                            end
                        end
                    end
                end
            end
        end

        // Terms within a product of the 48-bit wrap
        scenario = "terms near the wrap";
        repeat (WRAP_PRODUCTS) begin
            longint distance;
            longint near_term;
            distance  = ($urandom_range(1) == 1) ? longint'($urandom_range(65535))
                                                 : (random48() & 64'h3FFF_FFFF_FFFF);
            near_term = ($urandom_range(1) == 1) ? ACC_MAX - distance : ACC_MIN + distance;
            issue_product(random_large(), random_large(), near_term,
                          make_add(BASE_TERM + $urandom_range(1), $urandom_range(1), $urandom_range(3)));
            count("wrap_products");
        end

        // Accumulate chains in consecutive cycles, some of them wrapping
        scenario = "accumulate chains";
        repeat (CHAINS) begin
            int length;
            bit full_scale;
            length = $urandom_range(12, 2);
            full_scale = $urandom_range(1);
            for (int k = 0; k < length; k++) begin
                int base;
                base = (k > 0) ? BASE_ACC : ($urandom_range(1) == 1) ? BASE_TERM : BASE_ZERO;
                if (full_scale) begin
                    issue_product(WORD_MAX - longint'($urandom_range(255)), random_large(), random48(),
                                  make_add(base, 1'b0, $urandom_range(3)));
                end else begin
                    issue_product(random24(), random24(), random48(),
                                  make_add(base, $urandom_range(1), $urandom_range(3)));
                end
            end
            count("accumulate_chains");
        end

        // Each writeback an operand of the product issued two cycles after
        // it, in two interleaved chains as the lane's Newton steps run
        scenario = "dependent products";
        repeat (DEPENDENT_ROUNDS) begin
            repeat (2) begin
                issue_product(random24() >>> 2, random24() >>> 2, random48() >>> 4,
                              make_add($urandom_range(2) == 0 ? BASE_TERM : BASE_ZERO, 1'b0, 1));
            end
            repeat (DEPENDENT_LENGTH) begin
                if (!writeback_known) begin
                    fail($sformatf("%s: no writeback to feed back", scenario));
                end
                if ($urandom_range(1) == 1) begin
                    issue_product(last_writeback, random24() >>> 1, last_writeback <<< 22,
                                  make_add(BASE_TERM, $urandom_range(1), 1));
                end else begin
                    issue_product(random24() >>> 1, last_writeback, random48() >>> 3,
                                  make_add($urandom_range(2), $urandom_range(1), $urandom_range(3)));
                end
                count("dependent_products");
            end
        end

        // Idle cycles between products hold the product and the term
        scenario = "idle cycles";
        repeat (IDLE_ROUNDS) begin
            issue_product(random24(), random24(), random48(), random_add());
            repeat ($urandom_range(4, 1)) begin
                idle_cycle();
            end
        end

        // Every shift at and beyond the limits of the 24-bit writeback
        scenario = "shift and saturation";
        for (int shift_code = 0; shift_code < 4; shift_code++) begin
            longint boundary [4];
            longint low_bits [2];
            boundary = '{WORD_MAX, WORD_MAX + 1, WORD_MIN, WORD_MIN - 1};
            low_bits = '{0, (64'sd1 <<< SHIFT[shift_code]) - 1};
            foreach (boundary[i]) begin
                foreach (low_bits[j]) begin
                    longint edge_term;
                    edge_term = sext48((boundary[i] <<< SHIFT[shift_code]) + low_bits[j]);
                    for (int sub = 0; sub < 2; sub++) begin
                        issue_product(0, random24(), edge_term, make_add(BASE_TERM, sub, shift_code));
                        issue_product(1, 1, edge_term, make_add(BASE_TERM, sub, shift_code));
                        issue_product(1, -1, edge_term, make_add(BASE_TERM, sub, shift_code));
                    end
                end
            end
            for (int sub = 0; sub < 2; sub++) begin
                issue_product(WORD_MIN, WORD_MIN, 0, make_add(BASE_ZERO, sub, shift_code));
                issue_product(WORD_MAX, WORD_MIN, 0, make_add(BASE_ZERO, sub, shift_code));
                issue_product(WORD_MAX, WORD_MAX, 0, make_add(BASE_ZERO, sub, shift_code));
                issue_product(random24(), random24(), ACC_MAX, make_add(BASE_TERM, sub, shift_code));
                issue_product(random24(), random24(), ACC_MIN, make_add(BASE_TERM, sub, shift_code));
                issue_product(0, 0, ACC_MAX, make_add(BASE_TERM, sub, shift_code));
                issue_product(0, 0, ACC_MIN, make_add(BASE_TERM, sub, shift_code));
            end
        end

        // Last product added
        scenario = "drain";
        run_cycle(1'b0, 0, 0, 0, pending);
        run_cycle(1'b0, 0, 0, 0, no_add());

        // Figures and verdict
        foreach (FIGURES[i]) begin
            int value;
            value = figure.exists(FIGURES[i]) ? figure[FIGURES[i]] : 0;
            $display("FIGURE %s %0d", FIGURES[i], value);
            if (value == 0) begin
                fail($sformatf("no case counted for %s", FIGURES[i]));
            end
        end
        $display("FIGURE saturate_high_24 %0d", figure.exists("saturate_high_24") ? figure["saturate_high_24"] : 0);
        $display("FIGURE saturate_low_24 %0d", figure.exists("saturate_low_24") ? figure["saturate_low_24"] : 0);
        $display("FIGURE mismatches %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
