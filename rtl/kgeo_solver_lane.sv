// Ray and raised-ellipsoid solver, one event every 40 cycles.
// A fixed program drives one two-stage 24 x 24 multiply-accumulate: stage 1
// multiplies two operands, stage 2 adds the product to zero, the running sum or
// a preloaded term and writes sat24(asr(sum, s)) back. Normalising the
// discriminant, its seed, the final root shift and the two a2 differences are
// done beside it. The program is 44 cycles long and every register and MAC
// slot it uses after cycle 40 is free in its first cycles, so the next event
// can start exactly 40 cycles after the previous one while that one finishes.
module kgeo_solver_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [23:0] dx,
    input  logic [23:0] dy,
    input  logic [23:0] dz,
    input  logic [15:0] h,
    input  logic [23:0] sat_x,
    input  logic [23:0] sat_y,
    input  logic [23:0] sat_z,
    output logic        ready,

    output logic        done,
    output logic [23:0] px,
    output logic [23:0] py,
    output logic [23:0] zl,
    output logic        off_earth,
    output logic        limb
);

    localparam int LANE_LATENCY = 44;
    localparam int OVERLAP_START = 40;

    localparam logic signed [23:0] ONE = 24'sd4194304;
    localparam logic [19:0]        A0 = 20'd797267;
    localparam logic signed [23:0] KZ1 = 24'sd297922;
    localparam logic signed [23:0] KC = 24'sd6907013;

    // (KZ0 + 1) * 2**24 - 1, so that KZ0 - asr(h * KZ1, 24) = asr(KZ_TERM - h * KZ1, 24)
    localparam logic signed [47:0] KZ_TERM = (48'sd4208415 <<< 24) - 48'sd1;
    localparam logic signed [47:0] HALF_TERM = 48'sd1 <<< 43;
    localparam logic signed [47:0] TWO_TERM = 48'sd1 <<< 45;

    // Program fields
    typedef enum logic [3:0] {
        A_H,
        A_DX,
        A_DY,
        A_DZ,
        A_SX,
        A_SY,
        A_SZ,
        A_RADIUS,
        A_V0,
        A_V1,
        A_V2,
        A_V3,
        A_V4,
        A_E,
        A_SEED,
        A_ROOT
    } operand_a_t;

    typedef enum logic [3:0] {
        B_SAME,
        B_KZ1,
        B_KC,
        B_DX,
        B_DY,
        B_V0,
        B_V1,
        B_V2,
        B_V3,
        B_V4,
        B_R0,
        B_M
    } operand_b_t;

    typedef enum logic [3:0] {
        BASE_ZERO,
        BASE_ACC,
        BASE_KZ,
        BASE_HALF,
        BASE_TWO,
        BASE_A,
        BASE_SX,
        BASE_SY,
        BASE_SZ
    } base_t;

    typedef enum logic [1:0] {
        S21,
        S22,
        S24
    } shift_t;

    typedef enum logic [3:0] {
        TO_NONE,
        TO_V0,
        TO_V1,
        TO_V2,
        TO_V3,
        TO_V4,
        TO_PX,
        TO_PY,
        TO_ZL
    } dest_t;

    typedef enum logic [1:0] {
        UNIT_NONE,
        UNIT_DERIVE,
        UNIT_NORMALIZE,
        UNIT_ROOT
    } unit_t;

    typedef struct packed {
        logic       mac;
        operand_a_t a;
        operand_b_t b;
        base_t      base;
        logic       sub;
        shift_t     shift;
        dest_t      dest;
        unit_t      unit;
    } step_t;

    localparam step_t IDLE = '0;

    // Lane program, by cycle after start
    // An all-zero row does nothing, so the rows of two overlapping events can
    // be ORed. No row from 40 on meets a used row 40 cycles earlier.
    function automatic step_t program_step(input logic [5:0] cycle);
        case (cycle)
            //                 mac   a         b       base       sub   shift dest    unit
            6'd1:  return '{1'b1, A_H,      B_KZ1,  BASE_KZ,   1'b1, S24, TO_V0, UNIT_NONE};       // kz
            6'd3:  return '{1'b1, A_DZ,     B_V0,   BASE_ZERO, 1'b0, S22, TO_V1, UNIT_NONE};       // dzs
            6'd4:  return '{1'b1, A_SZ,     B_V0,   BASE_ZERO, 1'b0, S22, TO_V2, UNIT_NONE};       // Szs
            6'd5:  return '{1'b1, A_SX,     B_DX,   BASE_ZERO, 1'b0, S22, TO_NONE, UNIT_NONE};     // B
            6'd6:  return '{1'b1, A_V2,     B_V1,   BASE_ACC,  1'b0, S22, TO_NONE, UNIT_NONE};
            6'd7:  return '{1'b1, A_SY,     B_DY,   BASE_ACC,  1'b0, S22, TO_V3, UNIT_NONE};
            6'd8:  return '{1'b1, A_DX,     B_SAME, BASE_ZERO, 1'b0, S22, TO_NONE, UNIT_NONE};     // a2
            6'd9:  return '{1'b1, A_V1,     B_SAME, BASE_ACC,  1'b0, S22, TO_NONE, UNIT_NONE};
            6'd10: return '{1'b1, A_DY,     B_SAME, BASE_ACC,  1'b0, S22, TO_V1, UNIT_NONE};
            6'd11: return '{1'b1, A_RADIUS, B_SAME, BASE_ZERO, 1'b0, S22, TO_NONE, UNIT_NONE};     // Cn
            6'd12: return '{1'b1, A_SX,     B_SAME, BASE_ACC,  1'b1, S22, TO_NONE, UNIT_DERIVE};   // e, r0
            6'd13: return '{1'b1, A_SY,     B_SAME, BASE_ACC,  1'b1, S22, TO_NONE, UNIT_NONE};
            6'd14: return '{1'b1, A_V2,     B_SAME, BASE_ACC,  1'b1, S22, TO_V2, UNIT_NONE};       // Cn24
            6'd15: return '{1'b1, A_V3,     B_SAME, BASE_ACC,  1'b0, S22, TO_NONE, UNIT_NONE};     // D
            6'd16: return '{1'b1, A_E,      B_V2,   BASE_ACC,  1'b0, S22, TO_NONE, UNIT_NONE};
            6'd17: return '{1'b1, A_V1,     B_R0,   BASE_TWO,  1'b1, S22, TO_V2, UNIT_NONE};       // w0
            6'd18: return '{1'b0, A_H,      B_SAME, BASE_ZERO, 1'b0, S21, TO_NONE, UNIT_NORMALIZE};  // D to M, y0, k
            6'd19: return '{1'b1, A_SEED,   B_M,    BASE_ZERO, 1'b0, S21, TO_V2, UNIT_NONE};       // x0
            6'd20: return '{1'b1, A_V2,     B_R0,   BASE_ZERO, 1'b0, S22, TO_V4, UNIT_NONE};       // r1
            6'd21: return '{1'b1, A_SEED,   B_V2,   BASE_HALF, 1'b1, S22, TO_V1, UNIT_NONE};       // r, first
            6'd22: return '{1'b1, A_V1,     B_V4,   BASE_TWO,  1'b1, S22, TO_V2, UNIT_NONE};       // w1
            6'd23: return '{1'b1, A_V2,     B_V1,   BASE_A,    1'b0, S22, TO_V1, UNIT_NONE};       // x1
            6'd24: return '{1'b1, A_SEED,   B_V1,   BASE_A,    1'b0, S22, TO_V2, UNIT_NONE};       // g1
            6'd25: return '{1'b1, A_V4,     B_V2,   BASE_ZERO, 1'b0, S22, TO_V4, UNIT_NONE};       // 1 / a2
            6'd26: return '{1'b1, A_V1,     B_V2,   BASE_HALF, 1'b1, S22, TO_V0, UNIT_NONE};       // r, second
            6'd27: return '{1'b1, A_V0,     B_SAME, BASE_ZERO, 1'b0, S22, TO_V1, UNIT_NONE};       // kz2
            6'd28: return '{1'b1, A_V1,     B_V0,   BASE_A,    1'b0, S22, TO_V0, UNIT_NONE};       // x2
            6'd29: return '{1'b1, A_V2,     B_V0,   BASE_A,    1'b0, S22, TO_V1, UNIT_NONE};       // g2
            6'd30: return '{1'b1, A_V1,     B_KC,   BASE_ZERO, 1'b0, S22, TO_V1, UNIT_NONE};       // kz2 * KC
            6'd31: return '{1'b1, A_V0,     B_V1,   BASE_HALF, 1'b1, S22, TO_V2, UNIT_NONE};       // r, third
            6'd33: return '{1'b1, A_V0,     B_V2,   BASE_A,    1'b0, S22, TO_V0, UNIT_NONE};       // x3
            6'd35: return '{1'b1, A_V3,     B_V4,   BASE_ZERO, 1'b1, S22, TO_NONE, UNIT_ROOT};     // t, sqrtD
            6'd36: return '{1'b1, A_ROOT,   B_V4,   BASE_ACC,  1'b1, S22, TO_V0, UNIT_NONE};
            6'd38: return '{1'b1, A_DZ,     B_V0,   BASE_SZ,   1'b0, S22, TO_V2, UNIT_NONE};       // Pz
            6'd39: return '{1'b1, A_DX,     B_V0,   BASE_SX,   1'b0, S22, TO_PX, UNIT_NONE};       // Px
            6'd40: return '{1'b1, A_DY,     B_V0,   BASE_SY,   1'b0, S22, TO_PY, UNIT_NONE};       // Py
            6'd42: return '{1'b1, A_V2,     B_V1,   BASE_ZERO, 1'b0, S22, TO_ZL, UNIT_NONE};       // Zl
            default: return IDLE;
        endcase
    endfunction

    function automatic logic signed [23:0] sat24(input logic signed [47:0] value);
        if (value > 48'sd8388607) begin
            return 24'sh7FFFFF;
        end
        if (value < -48'sd8388608) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    function automatic logic signed [23:0] seed_of(input logic [3:0] index);
        case (index)
            4'd4:    return 24'sd3954428;
            4'd5:    return 24'sd3576914;
            4'd6:    return 24'sd3290283;
            4'd7:    return 24'sd3063087;
            4'd8:    return 24'sd2877269;
            4'd9:    return 24'sd2721624;
            4'd10:   return 24'sd2588781;
            4'd11:   return 24'sd2473666;
            4'd12:   return 24'sd2372657;
            4'd13:   return 24'sd2283090;
            4'd14:   return 24'sd2202956;
            4'd15:   return 24'sd2130709;
            default: return 24'sd0;
        endcase
    endfunction

    // Event slots
    // Two events can be in flight, the second started exactly 40 cycles after
    // the first. Each slot counts its own program cycle.
    logic [1:0] running;
    logic [5:0] cycle [2];
    logic       next_slot;
    logic [1:0] slot_free;
    logic       control_enable;
    logic       control_clk;
    logic [1:0] running_next;
    logic [5:0] cycle_next [2];
    step_t      step_next;
    step_t      step;

    for (genvar i = 0; i < 2; i++) begin : g_slot_free
        assign slot_free[i] = !running[i] || cycle[i] == 6'(OVERLAP_START) || cycle[i] == 6'(LANE_LATENCY - 1);
    end

    assign ready = &slot_free;

    always_comb begin
        step_next = IDLE;
        for (int i = 0; i < 2; i++) begin
            running_next[i] = running[i] && cycle[i] != 6'(LANE_LATENCY - 1);
            cycle_next[i] = cycle[i] + 6'd1;
            if (start && next_slot == i[0]) begin
                running_next[i] = 1'b1;
                cycle_next[i] = 6'd1;
            end
            if (running_next[i]) begin
                step_next = step_next | program_step(cycle_next[i]);
            end
        end
    end

    kgeo_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_enable),
        .test_enable(scan_en),
        .gated_clk  (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= '0;
            cycle[0] <= '0;
            cycle[1] <= '0;
            next_slot <= 1'b0;
            step <= IDLE;
            done <= 1'b0;
        end else begin
            running <= running_next;
            cycle[0] <= cycle_next[0];
            cycle[1] <= cycle_next[1];
            if (start) begin
                next_slot <= !next_slot;
            end
            step <= step_next;
            done <= (running[0] && cycle[0] == 6'(LANE_LATENCY - 1)) || (running[1] && cycle[1] == 6'(LANE_LATENCY - 1));
        end
    end

    // Event inputs
    logic               input_clk;
    logic signed [23:0] dx_q;
    logic signed [23:0] dy_q;
    logic signed [23:0] dz_q;
    logic signed [23:0] sat_x_q;
    logic signed [23:0] sat_y_q;
    logic signed [23:0] sat_z_q;
    logic [15:0]        h_q;
    logic [19:0]        radius_q;

    kgeo_clock_gate u_input_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(scan_en),
        .gated_clk  (input_clk)
    );

    always_ff @(posedge input_clk) begin
        dx_q <= dx;
        dy_q <= dy;
        dz_q <= dz;
        sat_x_q <= sat_x;
        sat_y_q <= sat_y;
        sat_z_q <= sat_z;
        h_q <= h;
        radius_q <= A0 + 20'(h);
    end

    // Work registers and side results
    logic signed [23:0] work [5];
    logic signed [23:0] e_q;
    logic signed [23:0] r0_q;
    logic [21:0]        mantissa_q;
    logic signed [23:0] seed_q;
    logic [4:0]         pair_q;
    logic               no_root_q;
    logic signed [23:0] root_q;

    // Stage 1, operands and multiply
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_b;
    logic signed [47:0] term;

    always_comb begin
        case (step.a)
            A_H:      operand_a = {8'd0, h_q};
            A_DX:     operand_a = dx_q;
            A_DY:     operand_a = dy_q;
            A_DZ:     operand_a = dz_q;
            A_SX:     operand_a = sat_x_q;
            A_SY:     operand_a = sat_y_q;
            A_SZ:     operand_a = sat_z_q;
            A_RADIUS: operand_a = {4'd0, radius_q};
            A_V0:     operand_a = work[0];
            A_V1:     operand_a = work[1];
            A_V2:     operand_a = work[2];
            A_V3:     operand_a = work[3];
            A_V4:     operand_a = work[4];
            A_E:      operand_a = e_q;
            A_SEED:   operand_a = seed_q;
            A_ROOT:   operand_a = root_q;
        endcase

        case (step.b)
            B_SAME:  operand_b = operand_a;
            B_KZ1:   operand_b = KZ1;
            B_KC:    operand_b = KC;
            B_DX:    operand_b = dx_q;
            B_DY:    operand_b = dy_q;
            B_V0:    operand_b = work[0];
            B_V1:    operand_b = work[1];
            B_V2:    operand_b = work[2];
            B_V3:    operand_b = work[3];
            B_V4:    operand_b = work[4];
            B_R0:    operand_b = r0_q;
            B_M:     operand_b = {2'd0, mantissa_q};
            default: operand_b = '0;
        endcase

        case (step.base)
            BASE_KZ:   term = KZ_TERM;
            BASE_HALF: term = HALF_TERM;
            BASE_TWO:  term = TWO_TERM;
            BASE_A:    term = 48'(operand_a) <<< 22;
            BASE_SX:   term = 48'(sat_x_q) <<< 22;
            BASE_SY:   term = 48'(sat_y_q) <<< 22;
            BASE_SZ:   term = 48'(sat_z_q) <<< 22;
            default:   term = '0;
        endcase
    end

    logic               multiply_clk;
    logic signed [47:0] product_q;
    logic signed [47:0] term_q;

    kgeo_clock_gate u_multiply_gate (
        .clk        (clk),
        .enable     (step.mac),
        .test_enable(scan_en),
        .gated_clk  (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        product_q <= operand_a * operand_b;
        term_q <= term;
    end

    logic   add_valid;
    base_t  add_base;
    logic   add_sub;
    shift_t add_shift;
    dest_t  add_dest;

    // The control registers idle once the last sum is written
    assign control_enable = start | (|running) | done | add_valid;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_base <= BASE_ZERO;
            add_sub <= 1'b0;
            add_shift <= S22;
            add_dest <= TO_NONE;
        end else begin
            add_valid <= step.mac;
            add_base <= step.base;
            add_sub <= step.sub;
            add_shift <= step.shift;
            if (step.mac) begin
                add_dest <= step.dest;
            end else begin
                add_dest <= TO_NONE;
            end
        end
    end

    // Stage 2, accumulate, scale and write back
    logic signed [47:0] acc_q;
    logic signed [47:0] addend;
    logic signed [47:0] sum;
    logic signed [47:0] scaled;
    logic signed [23:0] writeback;

    always_comb begin
        case (add_base)
            BASE_ZERO: addend = '0;
            BASE_ACC:  addend = acc_q;
            default:   addend = term_q;
        endcase

        sum = addend + (product_q ^ {48{add_sub}}) + 48'(add_sub);

        case (add_shift)
            S21:     scaled = sum >>> 21;
            S24:     scaled = sum >>> 24;
            default: scaled = sum >>> 22;
        endcase

        writeback = sat24(scaled);
    end

    logic acc_clk;

    kgeo_clock_gate u_acc_gate (
        .clk        (clk),
        .enable     (add_valid),
        .test_enable(scan_en),
        .gated_clk  (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        acc_q <= sum;
    end

    logic [4:0] work_write;

    assign work_write = {add_dest == TO_V4, add_dest == TO_V3, add_dest == TO_V2, add_dest == TO_V1, add_dest == TO_V0};

    for (genvar i = 0; i < 5; i++) begin : g_work
        logic               work_clk;
        logic signed [23:0] value_q;

        kgeo_clock_gate u_work_gate (
            .clk        (clk),
            .enable     (work_write[i]),
            .test_enable(scan_en),
            .gated_clk  (work_clk)
        );

        always_ff @(posedge work_clk) begin
            value_q <= writeback;
        end

        assign work[i] = value_q;
    end

    // Surface point
    logic px_clk;
    logic py_clk;
    logic zl_clk;

    kgeo_clock_gate u_px_gate (
        .clk        (clk),
        .enable     (add_dest == TO_PX),
        .test_enable(scan_en),
        .gated_clk  (px_clk)
    );

    kgeo_clock_gate u_py_gate (
        .clk        (clk),
        .enable     (add_dest == TO_PY),
        .test_enable(scan_en),
        .gated_clk  (py_clk)
    );

    kgeo_clock_gate u_zl_gate (
        .clk        (clk),
        .enable     (add_dest == TO_ZL),
        .test_enable(scan_en),
        .gated_clk  (zl_clk)
    );

    always_ff @(posedge px_clk) begin
        px <= writeback;
    end

    always_ff @(posedge py_clk) begin
        py <= writeback;
    end

    always_ff @(posedge zl_clk) begin
        zl <= writeback;
    end

    // e and r0 from a2
    // a2 sits in V1 at cycle 12. r0 wraps to -2**23 for a2 = 0, which only a
    // zero direction can give.
    logic derive_clk;

    kgeo_clock_gate u_derive_gate (
        .clk        (clk),
        .enable     (step.unit == UNIT_DERIVE),
        .test_enable(scan_en),
        .gated_clk  (derive_clk)
    );

    always_ff @(posedge derive_clk) begin
        e_q <= work[1] - ONE;
        r0_q <= (ONE <<< 1) - work[1];
    end

    // Discriminant normalisation and seed
    // D is in the accumulator at cycle 18. Its leading pair of bits j gives
    // n = 20 - 2j and M = D[2j+1 -: 22], with zeros below bit 0.
    logic               normalize_clk;
    logic signed [47:0] discriminant;
    logic [4:0]         pair;
    logic [67:0]        extended;
    logic [21:0]        mantissa;

    assign discriminant = acc_q;
    assign extended = {discriminant, 20'd0};

    always_comb begin
        pair = '0;
        for (int j = 0; j < 24; j++) begin
            if (discriminant[2 * j + 1] || discriminant[2 * j]) begin
                pair = 5'(j);
            end
        end
        mantissa = 22'(extended >> {pair, 1'b0});
    end

    kgeo_clock_gate u_normalize_gate (
        .clk        (clk),
        .enable     (step.unit == UNIT_NORMALIZE),
        .test_enable(scan_en),
        .gated_clk  (normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
        mantissa_q <= mantissa;
        seed_q <= seed_of(mantissa[21:18]);
        pair_q <= pair;
        no_root_q <= discriminant[47] || discriminant == '0;
        // B sits in V3 here. A ray with B >= 0 points away from the Earth,
        // and its only root lies behind the satellite.
        off_earth <= discriminant[47] || !work[3][23];
        limb <= !discriminant[47] && work[3][23] && discriminant[47:36] == '0;
    end

    // Root of D from x3
    // x3 sits in V0 at cycle 35. The shift is k = 21 - j, a left shift of one
    // or two places for the two largest pairs.
    logic               root_clk;
    logic signed [23:0] root;

    always_comb begin
        if (no_root_q) begin
            root = '0;
        end else if (pair_q <= 5'd21) begin
            root = work[0] >>> (5'd21 - pair_q);
        end else if (pair_q == 5'd22) begin
            root = sat24(48'(work[0]) <<< 1);
        end else begin
            root = sat24(48'(work[0]) <<< 2);
        end
    end

    kgeo_clock_gate u_root_gate (
        .clk        (clk),
        .enable     (step.unit == UNIT_ROOT),
        .test_enable(scan_en),
        .gated_clk  (root_clk)
    );

    always_ff @(posedge root_clk) begin
        root_q <= root;
    end

endmodule
