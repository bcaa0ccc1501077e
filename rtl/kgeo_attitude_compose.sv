// Composition of an attitude sample with the camera alignment, c = q * a.
// The 17 x 17 multiplier of the interpolator is borrowed in the cycles that
// no event needs it. Each component takes 16 passes over 16-bit halves: the
// low-by-low products first, then the cross products after shifting the sum
// right by 16 bits, then the high-by-high products, added four times over
// after a further shift of 14 bits. The 37-bit accumulator then holds
// floor(sum / 2**30) exactly, and a finished component waits there until
// the write sequencer takes it.
module kgeo_attitude_compose (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        take,
    input  logic        allow,
    input  logic [31:0] q0,
    input  logic [31:0] q1,
    input  logic [31:0] q2,
    input  logic [31:0] q3,
    input  logic [31:0] align0,
    input  logic [31:0] align1,
    input  logic [31:0] align2,
    input  logic [31:0] align3,

    output logic        pass,
    output logic        multiply,
    output logic [16:0] operand_q,
    output logic [16:0] operand_align,
    input  logic [33:0] product,

    output logic        ready,
    output logic [31:0] word
);

    // Pass sequence
    // The control here feeds the memory write data, so it is cleared on a
    // clock edge by rst_sync_n rather than asynchronously.
    logic       issuing;
    logic [1:0] component;
    logic [3:0] step;
    logic       accumulate;
    logic       last;

    assign pass = issuing && allow;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            issuing <= 1'b0;
            component <= '0;
            step <= '0;
            multiply <= 1'b0;
            accumulate <= 1'b0;
            ready <= 1'b0;
        end else begin
            multiply <= pass;
            accumulate <= multiply;

            if (start) begin
                issuing <= 1'b1;
                component <= '0;
                step <= '0;
            end else if (pass) begin
                step <= step + 4'd1;
                if (step == 4'd15) begin
                    issuing <= 1'b0;
                end
            end else if (ready && take && component != 2'd3) begin
                issuing <= 1'b1;
                component <= component + 2'd1;
            end

            if (accumulate && last) begin
                ready <= 1'b1;
            end else if (take) begin
                ready <= 1'b0;
            end
        end
    end

    // Operands
    // Step {group, term} takes half step[2] of q[term] and half step[3] of
    // a[component ^ term]; a high half carries the sign, a low one does not.
    logic [1:0]  term;
    logic [1:0]  align_index;
    logic [31:0] q_selected;
    logic [31:0] align_selected;
    logic        subtract;

    assign term = step[1:0];
    assign align_index = component ^ term;

    always_comb begin
        unique case (term)
            2'd0: q_selected = q0;
            2'd1: q_selected = q1;
            2'd2: q_selected = q2;
            default: q_selected = q3;
        endcase
    end

    always_comb begin
        unique case (align_index)
            2'd0: align_selected = align0;
            2'd1: align_selected = align1;
            2'd2: align_selected = align2;
            default: align_selected = align3;
        endcase
    end

    assign operand_q = step[2] ? {q_selected[31], q_selected[31:16]} : {1'b0, q_selected[15:0]};
    assign operand_align = step[3] ? {align_selected[31], align_selected[31:16]} : {1'b0, align_selected[15:0]};

    // Hamilton product signs
    always_comb begin
        unique case (component)
            2'd0: subtract = term != 2'd0;
            2'd1: subtract = term == 2'd3;
            2'd2: subtract = term == 2'd1;
            default: subtract = term == 2'd2;
        endcase
    end

    // Pass flags, following the operands down the multiplier
    logic       flag_clk;
    logic [5:0] flags_issued;
    logic [5:0] flags;

    kgeo_clock_gate u_gate_flags (
        .clk        (clk),
        .enable     (pass || multiply),
        .test_enable(scan_en),
        .gated_clk  (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
        flags_issued <= {step == 4'd0, step == 4'd4, step == 4'd12, step[3] && step[2], subtract, step == 4'd15};
        flags <= flags_issued;
    end

    assign last = flags[0];

    // Accumulator
    logic               accumulator_clk;
    logic signed [36:0] accumulator;
    logic signed [36:0] base;
    logic signed [36:0] addend;

    kgeo_clock_gate u_gate_accumulator (
        .clk        (clk),
        .enable     (accumulate),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
    );

    always_comb begin
        if (flags[5]) begin
            base = '0;
        end else if (flags[4]) begin
            base = accumulator >>> 16;
        end else if (flags[3]) begin
            base = accumulator >>> 14;
        end else begin
            base = accumulator;
        end
    end

    assign addend = flags[2] ? 37'($signed(product)) <<< 2 : 37'($signed(product));

    always_ff @(posedge accumulator_clk) begin
        if (flags[1]) begin
            accumulator <= base - addend;
        end else begin
            accumulator <= base + addend;
        end
    end

    always_comb begin
        if (accumulator > 37'sd2147483647) begin
            word = 32'h7FFF_FFFF;
        end else if (accumulator < -37'sd2147483648) begin
            word = 32'h8000_0000;
        end else begin
            word = accumulator[31:0];
        end
    end

endmodule
