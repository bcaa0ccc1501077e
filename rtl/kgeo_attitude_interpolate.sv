// Interpolation of an attitude pair, one component per cycle.
// For each component we form both candidates, with the later sample as read
// and with it negated, as qk * (1024 - w) +- qn * w, because the sign of the
// reduced dot product is only known once the fourth pair of words is in. The
// dot product runs alongside on a 17 x 17 multiplier, which the composition
// of samples borrows in the cycles between events.
module kgeo_attitude_interpolate (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        load_word,
    input  logic [23:0] first_word,
    input  logic [23:0] second_word,
    input  logic        load_operand,
    input  logic [16:0] operand_a,
    input  logic [16:0] operand_b,
    input  logic        load_product,
    input  logic        load_shared,
    input  logic [3:0]  load_result,
    input  logic [9:0]  weight,

    output logic [33:0] shared_product,
    output logic [23:0] q0,
    output logic [23:0] q1,
    output logic [23:0] q2,
    output logic [23:0] q3
);

    function automatic logic [23:0] sat24(input logic signed [25:0] value);
        if (value > 26'sd8388607) begin
            return 24'h7F_FFFF;
        end
        if (value < -26'sd8388608) begin
            return 24'h80_0000;
        end
        return value[23:0];
    endfunction

    // Operands
    // The words of slots k and k + 1, or the halves of a composition pass.
    logic        operand_clk;
    logic [23:0] first_q;
    logic [23:0] second_q;
    logic        first_sign;
    logic        second_sign;

    kgeo_clock_gate u_gate_operand (
        .clk        (clk),
        .enable     (load_word || load_operand),
        .test_enable(scan_en),
        .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (load_word) begin
            first_q <= first_word;
            second_q <= second_word;
            first_sign <= first_word[23];
            second_sign <= second_word[23];
        end else begin
            first_q <= {operand_a[15:0], 8'h00};
            second_q <= {operand_b[15:0], 8'h00};
            first_sign <= operand_a[16];
            second_sign <= operand_b[16];
        end
    end

    // Shared multiplier
    logic shared_clk;

    kgeo_clock_gate u_gate_shared (
        .clk        (clk),
        .enable     (load_product || load_shared),
        .test_enable(scan_en),
        .gated_clk  (shared_clk)
    );

    always_ff @(posedge shared_clk) begin
        shared_product <= $signed({first_sign, first_q[23:8]}) * $signed({second_sign, second_q[23:8]});
    end

    // Interpolation products
    logic               product_clk;
    logic signed [23:0] first_component;
    logic signed [23:0] second_component;
    logic signed [11:0] first_weight;
    logic signed [11:0] second_weight;
    logic signed [35:0] first_product;
    logic signed [35:0] second_product;
    logic               second_minimum;

    assign first_component = first_q;
    assign second_component = second_q;
    assign first_weight = 12'sd1024 - $signed({2'b00, weight});
    assign second_weight = $signed({2'b00, weight});

    kgeo_clock_gate u_gate_product (
        .clk        (clk),
        .enable     (load_product),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
        first_product <= first_component * first_weight;
        second_product <= second_component * second_weight;
        second_minimum <= second_q == 24'h80_0000;
    end

    // Candidates
    // sat24(-qn) is -qn - 1 for qn = -2**23, hence the extra weight.
    logic signed [35:0] keep_sum;
    logic signed [35:0] flip_sum;
    logic signed [35:0] flip_correction;
    logic signed [25:0] keep_scaled;
    logic signed [25:0] flip_scaled;
    logic [23:0]        keep_value;
    logic [23:0]        flip_value;

    assign flip_correction = second_minimum ? 36'(second_weight) : 36'sd0;
    assign keep_sum = first_product + second_product;
    assign flip_sum = first_product - second_product - flip_correction;
    assign keep_scaled = 26'(keep_sum >>> 10);
    assign flip_scaled = 26'(flip_sum >>> 10);
    assign keep_value = sat24(keep_scaled);
    assign flip_value = sat24(flip_scaled);

    logic [3:0]  result_clk;
    logic [23:0] keep [4];
    logic [23:0] flip [4];

    for (genvar i = 0; i < 4; i++) begin : g_result
        logic [23:0] keep_held;
        logic [23:0] flip_held;

        kgeo_clock_gate u_gate_result (
            .clk        (clk),
            .enable     (load_result[i]),
            .test_enable(scan_en),
            .gated_clk  (result_clk[i])
        );

        always_ff @(posedge result_clk[i]) begin
            keep_held <= keep_value;
            flip_held <= flip_value;
        end

        assign keep[i] = keep_held;
        assign flip[i] = flip_held;
    end

    // Reduced dot product
    logic               dot_clk;
    logic signed [33:0] dot;

    kgeo_clock_gate u_gate_dot (
        .clk        (clk),
        .enable     (|load_result),
        .test_enable(scan_en),
        .gated_clk  (dot_clk)
    );

    always_ff @(posedge dot_clk) begin
        if (load_result[0]) begin
            dot <= shared_product;
        end else begin
            dot <= dot + shared_product;
        end
    end

    assign q0 = dot[33] ? flip[0] : keep[0];
    assign q1 = dot[33] ? flip[1] : keep[1];
    assign q2 = dot[33] ? flip[2] : keep[2];
    assign q3 = dot[33] ? flip[3] : keep[3];

endmodule
