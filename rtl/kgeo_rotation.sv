// Rotation of the camera ray into Earth-fixed coordinates.
// Two two-stage multipliers work in pairs: six cycles form the matrix from q
// while the line of sight is still being computed, and three more apply it to
// (x, y, ONE). Each cycle's pair gives a sum and a difference, which is what
// the off-diagonal terms need, and the diagonal terms use the difference path
// with both products negated.
module kgeo_rotation (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        q_valid,
    input  logic [23:0] q0,
    input  logic [23:0] q1,
    input  logic [23:0] q2,
    input  logic [23:0] q3,
    input  logic [1:0]  q_status,
    input  logic [31:0] q_tag,
    input  logic [11:0] q_amp,

    input  logic        los_valid,
    input  logic [23:0] x,
    input  logic [23:0] y,
    input  logic [15:0] h,

    output logic        rot_valid,
    output logic [23:0] dx,
    output logic [23:0] dy,
    output logic [23:0] dz,
    output logic [15:0] rot_h,
    output logic [31:0] tag,
    output logic [11:0] amp,
    output logic [1:0]  status
);

    // (ONE + 1) * 2**21 - 1, so that ONE - asr(s, 21) = asr(DIAGONAL_BASE - s, 21)
    localparam logic signed [48:0] DIAGONAL_BASE = (49'sd4194305 <<< 21) - 49'sd1;

    function automatic logic signed [23:0] sat24(input logic signed [48:0] value);
        if (value > 49'sd8388607) begin
            return 24'sh7FFFFF;
        end
        if (value < -49'sd8388608) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    // Event position, step[k] high k cycles after q_valid
    logic [14:1] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[13:1], q_valid};
        end
    end

    assign rot_valid = step[14];

    // The multipliers are shared across ten cycles, and x and y are due two
    // cycles after q
    attitude_spacing: assert property (@(posedge clk) q_valid |-> !(|step[9:1]));
    los_alignment: assert property (@(posedge clk) los_valid |-> step[2]);

    // Attitude and event fields
    logic               q_clk;
    logic signed [23:0] q0_q;
    logic signed [23:0] q1_q;
    logic signed [23:0] q2_q;
    logic signed [23:0] q3_q;
    logic [1:0]         status_q;
    logic [31:0]        tag_q;
    logic [11:0]        amp_q;

    kgeo_clock_gate u_gate_q (
        .clk        (clk),
        .enable     (q_valid),
        .test_enable(scan_en),
        .gated_clk  (q_clk)
    );

    always_ff @(posedge q_clk) begin
        q0_q <= q0;
        q1_q <= q1;
        q2_q <= q2;
        q3_q <= q3;
        status_q <= q_status;
        tag_q <= q_tag;
        amp_q <= q_amp;
    end

    // Line of sight
    logic               los_clk;
    logic signed [23:0] x_q;
    logic signed [23:0] y_q;
    logic [15:0]        h_q;

    kgeo_clock_gate u_gate_los (
        .clk        (clk),
        .enable     (los_valid),
        .test_enable(scan_en),
        .gated_clk  (los_clk)
    );

    always_ff @(posedge los_clk) begin
        x_q <= x;
        y_q <= y;
        h_q <= h;
    end

    // Operand schedule
    //   step 1  q2*q2, q3*q3  R00      step 4  q1*q2, q0*q3  R01, R10
    //   step 2  q1*q1, q3*q3  R11      step 5  q1*q3, q0*q2  R20, R02
    //   step 3  q2*q2, q1*q1  R22      step 6  q2*q3, q0*q1  R12, R21
    //   step 8  R00*x, R01*y  dx       step 9  R10*x, R11*y  dy
    //   step 10 R20*x, R21*y  dz
    logic               mul_enable;
    logic               mul_clk;
    logic signed [23:0] a0;
    logic signed [23:0] b0;
    logic signed [23:0] a1;
    logic signed [23:0] b1;
    logic signed [23:0] r00_q;
    logic signed [23:0] r01_q;
    logic signed [23:0] r02_q;
    logic signed [23:0] r10_q;
    logic signed [23:0] r11_q;
    logic signed [23:0] r12_q;
    logic signed [23:0] r20_q;
    logic signed [23:0] r21_q;
    logic signed [23:0] r22_q;

    assign mul_enable = (|step[6:1]) | (|step[10:8]);

    always_comb begin
        unique case (1'b1)
            step[1]: begin
                a0 = q2_q;
                b0 = q2_q;
                a1 = q3_q;
                b1 = q3_q;
            end
            step[2]: begin
                a0 = q1_q;
                b0 = q1_q;
                a1 = q3_q;
                b1 = q3_q;
            end
            step[3]: begin
                a0 = q2_q;
                b0 = q2_q;
                a1 = q1_q;
                b1 = q1_q;
            end
            step[4]: begin
                a0 = q1_q;
                b0 = q2_q;
                a1 = q0_q;
                b1 = q3_q;
            end
            step[5]: begin
                a0 = q1_q;
                b0 = q3_q;
                a1 = q0_q;
                b1 = q2_q;
            end
            step[6]: begin
                a0 = q2_q;
                b0 = q3_q;
                a1 = q0_q;
                b1 = q1_q;
            end
            step[8]: begin
                a0 = r00_q;
                b0 = x_q;
                a1 = r01_q;
                b1 = y_q;
            end
            step[9]: begin
                a0 = r10_q;
                b0 = x_q;
                a1 = r11_q;
                b1 = y_q;
            end
            default: begin
                a0 = r20_q;
                b0 = x_q;
                a1 = r21_q;
                b1 = y_q;
            end
        endcase
    end

    // Multipliers, stage 1
    logic signed [35:0] prod0_lo_q;
    logic signed [35:0] prod0_hi_q;
    logic signed [35:0] prod1_lo_q;
    logic signed [35:0] prod1_hi_q;

    kgeo_clock_gate u_gate_mul (
        .clk        (clk),
        .enable     (mul_enable),
        .test_enable(scan_en),
        .gated_clk  (mul_clk)
    );

    always_ff @(posedge mul_clk) begin
        prod0_lo_q <= a0 * $signed({1'b0, b0[11:0]});
        prod0_hi_q <= a0 * $signed(b0[23:12]);
        prod1_lo_q <= a1 * $signed({1'b0, b1[11:0]});
        prod1_hi_q <= a1 * $signed(b1[23:12]);
    end

    // Multipliers, stage 2
    // The difference path adds the complement of each negated term and a
    // constant for the missing ones, so each path stays one adder tree.
    logic               diagonal;
    logic signed [48:0] p0_hi;
    logic signed [48:0] p0_lo;
    logic signed [48:0] p1_hi;
    logic signed [48:0] p1_lo;
    logic signed [48:0] offset;
    logic signed [48:0] sum_full;
    logic signed [48:0] difference_base;
    logic signed [48:0] difference_full;
    logic signed [23:0] sum_sat;
    logic signed [23:0] difference_sat;

    assign diagonal = step[2] | step[3] | step[4];

    always_comb begin
        p0_hi = 49'(prod0_hi_q) <<< 12;
        p0_lo = 49'(prod0_lo_q);
        p1_hi = 49'(prod1_hi_q) <<< 12;
        p1_lo = 49'(prod1_lo_q);

        unique case (1'b1)
            step[9]: offset = 49'(r02_q) <<< 22;
            step[10]: offset = 49'(r12_q) <<< 22;
            step[11]: offset = 49'(r22_q) <<< 22;
            default: offset = '0;
        endcase
        sum_full = p0_hi + p0_lo + p1_hi + p1_lo + offset;

        if (diagonal) begin
            difference_base = DIAGONAL_BASE + 49'sd4;
            difference_full = difference_base + ~p0_hi + ~p0_lo + ~p1_hi + ~p1_lo;
        end else begin
            difference_base = 49'sd2;
            difference_full = difference_base + p0_hi + p0_lo + ~p1_hi + ~p1_lo;
        end

        sum_sat = sat24((step[9] | step[10] | step[11]) ? sum_full >>> 22 : sum_full >>> 21);
        difference_sat = sat24(difference_full >>> 21);
    end

    // Matrix and result registers
    logic       r00_clk;
    logic       r11_clk;
    logic       r22_clk;
    logic       r01_clk;
    logic       r02_clk;
    logic       r12_clk;
    logic       dx_clk;
    logic       dy_clk;
    logic       dz_clk;
    logic       meta_clk;

    kgeo_clock_gate u_gate_r00 (
        .clk        (clk),
        .enable     (step[2]),
        .test_enable(scan_en),
        .gated_clk  (r00_clk)
    );

    kgeo_clock_gate u_gate_r11 (
        .clk        (clk),
        .enable     (step[3]),
        .test_enable(scan_en),
        .gated_clk  (r11_clk)
    );

    kgeo_clock_gate u_gate_r22 (
        .clk        (clk),
        .enable     (step[4]),
        .test_enable(scan_en),
        .gated_clk  (r22_clk)
    );

    kgeo_clock_gate u_gate_r01 (
        .clk        (clk),
        .enable     (step[5]),
        .test_enable(scan_en),
        .gated_clk  (r01_clk)
    );

    kgeo_clock_gate u_gate_r02 (
        .clk        (clk),
        .enable     (step[6]),
        .test_enable(scan_en),
        .gated_clk  (r02_clk)
    );

    kgeo_clock_gate u_gate_r12 (
        .clk        (clk),
        .enable     (step[7]),
        .test_enable(scan_en),
        .gated_clk  (r12_clk)
    );

    always_ff @(posedge r00_clk) begin
        r00_q <= difference_sat;
    end

    always_ff @(posedge r11_clk) begin
        r11_q <= difference_sat;
    end

    always_ff @(posedge r22_clk) begin
        r22_q <= difference_sat;
    end

    always_ff @(posedge r01_clk) begin
        r01_q <= difference_sat;
        r10_q <= sum_sat;
    end

    always_ff @(posedge r02_clk) begin
        r02_q <= sum_sat;
        r20_q <= difference_sat;
    end

    always_ff @(posedge r12_clk) begin
        r12_q <= difference_sat;
        r21_q <= sum_sat;
    end

    kgeo_clock_gate u_gate_dx (
        .clk        (clk),
        .enable     (step[9]),
        .test_enable(scan_en),
        .gated_clk  (dx_clk)
    );

    kgeo_clock_gate u_gate_dy (
        .clk        (clk),
        .enable     (step[10]),
        .test_enable(scan_en),
        .gated_clk  (dy_clk)
    );

    kgeo_clock_gate u_gate_dz (
        .clk        (clk),
        .enable     (step[11]),
        .test_enable(scan_en),
        .gated_clk  (dz_clk)
    );

    always_ff @(posedge dx_clk) begin
        dx <= sum_sat;
    end

    always_ff @(posedge dy_clk) begin
        dy <= sum_sat;
    end

    always_ff @(posedge dz_clk) begin
        dz <= sum_sat;
    end

    // Event fields to the output
    // Moved eight cycles after q_valid, because the next event's q_valid can
    // come ten cycles after this one's and its h two cycles later.
    kgeo_clock_gate u_gate_meta (
        .clk        (clk),
        .enable     (step[8]),
        .test_enable(scan_en),
        .gated_clk  (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
        rot_h <= h_q;
        tag <= tag_q;
        amp <= amp_q;
        status <= status_q;
    end

endmodule
