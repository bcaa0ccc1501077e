// Line of sight and cloud-top height of one event.
// We read the knots and the height cell one cycle after issue, from the
// registered pixel, so that every memory input comes from a flop. One
// two-stage multiplier runs the seven steps of the distortion polynomial and
// one two-stage interpolator the six steps of the residual, all within ten
// cycles, so two events can be in flight. Table accesses take any cycle
// without an event read.
module kgeo_line_of_sight (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        issue,
    input  logic [9:0]  row,
    input  logic [9:0]  column,

    output logic        los_valid,
    output logic [23:0] x,
    output logic [23:0] y,
    output logic [15:0] h,

    input  logic [15:0] center_col,
    input  logic [15:0] center_row,
    input  logic [23:0] pixel_scale,
    input  logic [23:0] distortion,
    input  logic [7:0]  height_scale,

    input  logic        tbl_req,
    input  logic        tbl_we,
    input  logic [11:0] tbl_addr,
    input  logic [31:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata
);

    localparam logic signed [48:0] ONE_SHIFTED = 49'sd4194304 <<< 22;

    function automatic logic signed [23:0] sat24(input logic signed [48:0] value);
        if (value > 49'sd8388607) begin
            return 24'sh7FFFFF;
        end
        if (value < -49'sd8388608) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    // Event position in the pipeline, stage[k] high k cycles after issue
    logic [14:1] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[13:1], issue};
        end
    end

    assign los_valid = stage[14];

    // Units are shared across ten cycles
    issue_spacing: assert property (@(posedge clk) issue |-> !(|stage[9:1]));

    // Pixel registers
    logic               issue_clk;
    logic [9:0]         row_q;
    logic [9:0]         column_q;
    logic signed [16:0] dc_q;
    logic signed [16:0] dr_q;

    kgeo_clock_gate u_gate_issue (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        row_q <= row;
        column_q <= column;
        dc_q <= $signed({1'b0, column, 6'b0}) - $signed({1'b0, center_col});
        dr_q <= $signed({1'b0, row, 6'b0}) - $signed({1'b0, center_row});
    end

    // Memory read request
    // Reset synchronously like the table path, so that no input of a wrapper
    // changes between clock edges when rst_n falls.
    logic ev_read_q;

    always_ff @(posedge clk) begin
        ev_read_q <= issue & rst_sync_n;
    end

    // Knot and height addresses
    logic [4:0] knot_row;
    logic [4:0] knot_col;
    logic [3:0] even_row;
    logic [3:0] even_col;
    logic [3:0] odd_row;
    logic [3:0] odd_col;

    assign knot_row = row_q[9:5];
    assign knot_col = column_q[9:5];
    assign odd_row = knot_row[4:1];
    assign odd_col = knot_col[4:1];
    assign even_row = knot_row[4:1] + {3'b0, knot_row[0]};
    assign even_col = knot_col[4:1] + {3'b0, knot_col[0]};

    // Table request
    logic       tbl_pending;
    logic [2:0] tbl_flight;
    logic       tbl_grant;
    logic       tbl_knot;
    logic [3:0] tbl_bank;
    logic [1:0] tbl_height;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            tbl_pending <= 1'b0;
            tbl_flight <= '0;
        end else begin
            tbl_flight <= {tbl_flight[1:0], tbl_grant};
            if (tbl_grant) begin
                tbl_pending <= 1'b0;
            end else if (tbl_req && tbl_flight == 3'b000) begin
                tbl_pending <= 1'b1;
            end
        end
    end

    assign tbl_grant = tbl_pending & ~ev_read_q;
    assign tbl_knot = ~tbl_addr[11];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            tbl_bank[bank] = tbl_grant & tbl_knot & ({tbl_addr[5], tbl_addr[0]} == 2'(bank));
        end
        tbl_height[0] = tbl_grant & ~tbl_knot & ~tbl_addr[10];
        tbl_height[1] = tbl_grant & ~tbl_knot & tbl_addr[10];
    end

    // Knot banks, index {row parity, column parity}
    // At knot row or column 31 the even address wraps to 0, which is harmless
    // because the clamped neighbour then comes from the odd bank.
    logic [7:0]  knot_addr [4];
    logic [31:0] knot_rdata [4];

    assign knot_addr[0] = ev_read_q ? {even_row, even_col} : {tbl_addr[9:6], tbl_addr[4:1]};
    assign knot_addr[1] = ev_read_q ? {even_row, odd_col} : {tbl_addr[9:6], tbl_addr[4:1]};
    assign knot_addr[2] = ev_read_q ? {odd_row, even_col} : {tbl_addr[9:6], tbl_addr[4:1]};
    assign knot_addr[3] = ev_read_q ? {odd_row, odd_col} : {tbl_addr[9:6], tbl_addr[4:1]};

    kgeo_sram_32x256 u_knot_ee (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (ev_read_q | tbl_bank[0]),
        .we        (tbl_bank[0] & tbl_we),
        .addr      (knot_addr[0]),
        .wdata     (tbl_wdata),
        .rdata     (knot_rdata[0])
    );

    kgeo_sram_32x256 u_knot_eo (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (ev_read_q | tbl_bank[1]),
        .we        (tbl_bank[1] & tbl_we),
        .addr      (knot_addr[1]),
        .wdata     (tbl_wdata),
        .rdata     (knot_rdata[1])
    );

    kgeo_sram_32x256 u_knot_oe (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (ev_read_q | tbl_bank[2]),
        .we        (tbl_bank[2] & tbl_we),
        .addr      (knot_addr[2]),
        .wdata     (tbl_wdata),
        .rdata     (knot_rdata[2])
    );

    kgeo_sram_32x256 u_knot_oo (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (ev_read_q | tbl_bank[3]),
        .we        (tbl_bank[3] & tbl_we),
        .addr      (knot_addr[3]),
        .wdata     (tbl_wdata),
        .rdata     (knot_rdata[3])
    );

    // Height memories, row[9] selects
    logic [9:0] height_addr;
    logic [7:0] height_lo_rdata;
    logic [7:0] height_hi_rdata;

    assign height_addr = ev_read_q ? {row_q[8:4], column_q[9:5]} : tbl_addr[9:0];

    kgeo_sram_8x1024 u_height_lo (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        ((ev_read_q & ~row_q[9]) | tbl_height[0]),
        .we        (tbl_height[0] & tbl_we),
        .addr      (height_addr),
        .wdata     (tbl_wdata[7:0]),
        .rdata     (height_lo_rdata)
    );

    kgeo_sram_8x1024 u_height_hi (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        ((ev_read_q & row_q[9]) | tbl_height[1]),
        .we        (tbl_height[1] & tbl_we),
        .addr      (height_addr),
        .wdata     (tbl_wdata[7:0]),
        .rdata     (height_hi_rdata)
    );

    // Table read data
    assign tbl_ack = tbl_flight[2];

    always_comb begin
        if (tbl_we) begin
            tbl_rdata = '0;
        end else if (tbl_knot) begin
            tbl_rdata = knot_rdata[{tbl_addr[5], tbl_addr[0]}];
        end else if (tbl_addr[10]) begin
            tbl_rdata = {24'b0, height_hi_rdata};
        end else begin
            tbl_rdata = {24'b0, height_lo_rdata};
        end
    end

    // Knot capture, four cycles after issue
    // A clamped neighbour at the last row or column comes from the bank that
    // holds the knot itself.
    logic        knot_clk;
    logic        next_row_parity;
    logic        next_col_parity;
    logic [31:0] k00_q;
    logic [31:0] k01_q;
    logic [31:0] k10_q;
    logic [31:0] k11_q;
    logic [7:0]  height_cell;
    logic [15:0] h_q;

    assign height_cell = row_q[9] ? height_hi_rdata : height_lo_rdata;
    assign next_row_parity = (knot_row == 5'd31) | ~knot_row[0];
    assign next_col_parity = (knot_col == 5'd31) | ~knot_col[0];

    kgeo_clock_gate u_gate_knot (
        .clk        (clk),
        .enable     (stage[4]),
        .test_enable(scan_en),
        .gated_clk  (knot_clk)
    );

    always_ff @(posedge knot_clk) begin
        k00_q <= knot_rdata[{knot_row[0], knot_col[0]}];
        k01_q <= knot_rdata[{knot_row[0], next_col_parity}];
        k10_q <= knot_rdata[{next_row_parity, knot_col[0]}];
        k11_q <= knot_rdata[{next_row_parity, next_col_parity}];
        h_q <= 16'(height_cell) * 16'(height_scale);
    end

    assign h = h_q;

    // Distortion multiplier, stage 1
    // Seven operations: u (1), v (2), u*u (3), v*v (4), f (6), ud (8), vd (9).
    logic               mul_enable;
    logic               mul_clk;
    logic signed [23:0] u_q;
    logic signed [23:0] v_q;
    logic signed [23:0] r2f_q;
    logic signed [23:0] mul_a;
    logic signed [24:0] mul_b;
    logic signed [36:0] prod_lo_q;
    logic signed [36:0] prod_hi_q;

    assign mul_enable = stage[1] | stage[2] | stage[3] | stage[4] | stage[6] | stage[8] | stage[9];

    always_comb begin
        unique case (1'b1)
            stage[1]: begin
                mul_a = 24'(dc_q);
                mul_b = $signed({1'b0, pixel_scale});
            end
            stage[2]: begin
                mul_a = 24'(dr_q);
                mul_b = $signed({1'b0, pixel_scale});
            end
            stage[3]: begin
                mul_a = u_q;
                mul_b = 25'(u_q);
            end
            stage[4]: begin
                mul_a = v_q;
                mul_b = 25'(v_q);
            end
            stage[6]: begin
                mul_a = $signed(distortion);
                mul_b = 25'(r2f_q);
            end
            stage[8]: begin
                mul_a = u_q;
                mul_b = 25'(r2f_q);
            end
            default: begin
                mul_a = v_q;
                mul_b = 25'(r2f_q);
            end
        endcase
    end

    kgeo_clock_gate u_gate_mul (
        .clk        (clk),
        .enable     (mul_enable),
        .test_enable(scan_en),
        .gated_clk  (mul_clk)
    );

    always_ff @(posedge mul_clk) begin
        prod_lo_q <= mul_a * $signed({1'b0, mul_b[11:0]});
        prod_hi_q <= mul_a * $signed(mul_b[24:12]);
    end

    // Distortion multiplier, stage 2
    // u*u is kept whole in uu_q, so that r2 rounds the exact sum u*u + v*v.
    // |dc| < 2**16 and PIXEL_SCALE < 2**24 keep |u| below 2**22, so u*u fits
    // in 44 bits.
    logic signed [48:0] addend;
    logic signed [48:0] product_sum;
    logic signed [48:0] product_shifted;
    logic signed [23:0] product_sat;
    logic [43:0]        uu_q;
    logic               u_clk;
    logic               v_clk;
    logic               uu_clk;
    logic               r2f_clk;

    always_comb begin
        addend = '0;
        if (stage[5]) begin
            addend = $signed({5'b0, uu_q});
        end
        if (stage[7]) begin
            addend = ONE_SHIFTED;
        end
        product_sum = (49'(prod_hi_q) <<< 12) + 49'(prod_lo_q) + addend;
        product_shifted = (stage[2] | stage[3]) ? product_sum >>> 18 : product_sum >>> 22;
        product_sat = sat24(product_shifted);
    end

    kgeo_clock_gate u_gate_u (
        .clk        (clk),
        .enable     (stage[2] | stage[9]),
        .test_enable(scan_en),
        .gated_clk  (u_clk)
    );

    kgeo_clock_gate u_gate_v (
        .clk        (clk),
        .enable     (stage[3] | stage[10]),
        .test_enable(scan_en),
        .gated_clk  (v_clk)
    );

    kgeo_clock_gate u_gate_uu (
        .clk        (clk),
        .enable     (stage[4]),
        .test_enable(scan_en),
        .gated_clk  (uu_clk)
    );

    kgeo_clock_gate u_gate_r2f (
        .clk        (clk),
        .enable     (stage[5] | stage[7]),
        .test_enable(scan_en),
        .gated_clk  (r2f_clk)
    );

    always_ff @(posedge u_clk) begin
        u_q <= product_sat;
    end

    always_ff @(posedge v_clk) begin
        v_q <= product_sat;
    end

    always_ff @(posedge uu_clk) begin
        uu_q <= product_sum[43:0];
    end

    always_ff @(posedge r2f_clk) begin
        r2f_q <= product_sat;
    end

    // Residual interpolator, stage 1
    // Six steps: a and b of dx (5, 6), a and b of dy (7, 8), then dx (9) and
    // dy (10) between a and b.
    logic               lerp_enable;
    logic               lerp_clk;
    logic signed [15:0] lerp_from;
    logic signed [15:0] lerp_to;
    logic [4:0]         lerp_weight;
    logic signed [15:0] lerp_base_q;
    logic signed [16:0] lerp_diff_q;
    logic [4:0]         lerp_weight_q;
    logic signed [15:0] ax_q;
    logic signed [15:0] bx_q;
    logic signed [15:0] ay_q;
    logic signed [15:0] by_q;

    assign lerp_enable = stage[5] | stage[6] | stage[7] | stage[8] | stage[9] | stage[10];

    always_comb begin
        lerp_weight = column_q[4:0];
        unique case (1'b1)
            stage[5]: begin
                lerp_from = k00_q[15:0];
                lerp_to = k01_q[15:0];
            end
            stage[6]: begin
                lerp_from = k10_q[15:0];
                lerp_to = k11_q[15:0];
            end
            stage[7]: begin
                lerp_from = k00_q[31:16];
                lerp_to = k01_q[31:16];
            end
            stage[8]: begin
                lerp_from = k10_q[31:16];
                lerp_to = k11_q[31:16];
            end
            stage[9]: begin
                lerp_from = ax_q;
                lerp_to = bx_q;
                lerp_weight = row_q[4:0];
            end
            default: begin
                lerp_from = ay_q;
                lerp_to = by_q;
                lerp_weight = row_q[4:0];
            end
        endcase
    end

    kgeo_clock_gate u_gate_lerp (
        .clk        (clk),
        .enable     (lerp_enable),
        .test_enable(scan_en),
        .gated_clk  (lerp_clk)
    );

    always_ff @(posedge lerp_clk) begin
        lerp_base_q <= lerp_from;
        lerp_diff_q <= 17'(lerp_to) - 17'(lerp_from);
        lerp_weight_q <= lerp_weight;
    end

    // Residual interpolator, stage 2
    // The result lies between the two knots, so 16 bits always hold it.
    logic signed [22:0] lerp_scaled;
    logic signed [15:0] lerp_result;
    logic               ax_clk;
    logic               bx_clk;
    logic               ay_clk;
    logic               by_clk;

    assign lerp_scaled = (23'(lerp_base_q) <<< 5) + lerp_diff_q * $signed({1'b0, lerp_weight_q});
    assign lerp_result = 16'(lerp_scaled >>> 5);

    kgeo_clock_gate u_gate_ax (
        .clk        (clk),
        .enable     (stage[6] | stage[10]),
        .test_enable(scan_en),
        .gated_clk  (ax_clk)
    );

    kgeo_clock_gate u_gate_bx (
        .clk        (clk),
        .enable     (stage[7]),
        .test_enable(scan_en),
        .gated_clk  (bx_clk)
    );

    kgeo_clock_gate u_gate_ay (
        .clk        (clk),
        .enable     (stage[8] | stage[11]),
        .test_enable(scan_en),
        .gated_clk  (ay_clk)
    );

    kgeo_clock_gate u_gate_by (
        .clk        (clk),
        .enable     (stage[9]),
        .test_enable(scan_en),
        .gated_clk  (by_clk)
    );

    always_ff @(posedge ax_clk) begin
        ax_q <= lerp_result;
    end

    always_ff @(posedge bx_clk) begin
        bx_q <= lerp_result;
    end

    always_ff @(posedge ay_clk) begin
        ay_q <= lerp_result;
    end

    always_ff @(posedge by_clk) begin
        by_q <= lerp_result;
    end

    // Output, loaded twelve cycles after issue
    logic               out_clk;
    logic signed [23:0] x_q;
    logic signed [23:0] y_q;

    kgeo_clock_gate u_gate_out (
        .clk        (clk),
        .enable     (stage[12]),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
        x_q <= sat24(49'(u_q) + 49'(ax_q));
        y_q <= sat24(49'(v_q) + 49'(ay_q));
    end

    assign x = x_q;
    assign y = y_q;

endmodule
