// Longitude and geodetic latitude of a surface point by two vectoring CORDICs.
// The first turns (Px, Py) onto the x axis, after a 180 degree turn when Px is
// negative, and its angle is the longitude. The second turns its final x with
// Zl and gives the latitude. Each runs 22 rotations, two per stage, and keeps
// the direction of every rotation, which is added up into an angle at the end.
module kgeo_cordic_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [23:0] px,
    input  logic [23:0] py,
    input  logic [23:0] zl,
    input  logic [31:0] tag,
    input  logic [11:0] amp,
    input  logic [3:0]  status,
    output logic        out_valid,
    output logic [23:0] lat,
    output logic [23:0] lon,
    output logic [31:0] out_tag,
    output logic [11:0] out_amp,
    output logic [3:0]  out_status
);

    // in_valid to out_valid, cycles
    localparam int CORDIC_LATENCY = 23;

    localparam int ROTATIONS    = 22;
    localparam int STAGES       = ROTATIONS / 2;
    localparam int FIRST_X      = 27;
    localparam int SECOND_X     = 28;
    localparam int SIDE_ENTRIES = 4;

    // Word widths. x is never negative and stays below 7.9e7 in the first
    // CORDIC and 1.41e8 in the second, so it is held unsigned in 27 and 28
    // bits. After rotation i, |y| is at most x * 2**-i + i, so y loses one bit
    // per rotation. Both bounds hold for every input word.
    function automatic int first_y_width(input int rotation);
        return 28 - rotation;
    endfunction

    function automatic int second_y_width(input int rotation);
        return (29 - rotation > 28) ? 28 : 29 - rotation;
    endfunction

    // The second CORDIC's x only feeds later y updates, and the last stage
    // reads it shifted by 20.
    function automatic int x_low(input int stage);
        if (stage == STAGES - 1) begin
            return SECOND_X;
        end
        if (stage == STAGES - 2) begin
            return ROTATIONS - 2;
        end
        return 0;
    endfunction

    // Rotation angles, pi / 2**23 per LSB
    function automatic logic [23:0] rotation_angle(input int index);
        case (index)
            0:       return 24'd2097152;
            1:       return 24'd1238021;
            2:       return 24'd654136;
            3:       return 24'd332050;
            4:       return 24'd166669;
            5:       return 24'd83416;
            6:       return 24'd41718;
            7:       return 24'd20860;
            8:       return 24'd10430;
            9:       return 24'd5215;
            10:      return 24'd2608;
            11:      return 24'd1304;
            12:      return 24'd652;
            13:      return 24'd326;
            14:      return 24'd163;
            15:      return 24'd81;
            16:      return 24'd41;
            17:      return 24'd20;
            18:      return 24'd10;
            19:      return 24'd5;
            20:      return 24'd3;
            default: return 24'd1;
        endcase
    endfunction

    // Every rotation adds or subtracts its angle, so the total is minus the
    // sum of the table plus twice the angles of the upward turns.
    function automatic logic [23:0] total_angle(input logic [ROTATIONS-1:0] turns);
        logic [23:0] angle;
        angle = '0;
        for (int i = 0; i < ROTATIONS; i++) begin
            angle = angle - rotation_angle(i);
        end
        for (int i = 0; i < ROTATIONS; i++) begin
            if (turns[i]) begin
                angle = angle + (rotation_angle(i) << 1);
            end
        end
        return angle;
    endfunction

    // Valid chain
    logic [CORDIC_LATENCY-1:0] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[CORDIC_LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid[CORDIC_LATENCY-1];

    // Input register, 180 degree turn
    logic        input_clk;
    logic [23:0] x_start;
    logic [24:0] y_start;
    logic        turned;

    kgeo_clock_gate u_input_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (input_clk)
    );

    always_ff @(posedge input_clk) begin
        turned  <= px[23];
        x_start <= px[23] ? -px : px;
        y_start <= px[23] ? -{py[23], py} : {py[23], py};
    end

    // First CORDIC, longitude. The history holds the turns so far above the
    // 180 degree flag.
    for (genvar s = 0; s < STAGES; s++) begin : g_first
        localparam int Y_IN  = (s == 0) ? 27 : first_y_width(2 * s - 1);
        localparam int Y_MID = first_y_width(2 * s);
        localparam int Y_OUT = first_y_width(2 * s + 1);

        logic                    stage_clk;
        logic [1:0]              turns;
        logic [2*s+2:0]          history;
        logic [FIRST_X-1:0]      x;
        // verilator lint_off UNUSEDSIGNAL
        logic signed [Y_OUT-1:0] y;
        // verilator lint_on UNUSEDSIGNAL

        kgeo_clock_gate u_gate (
            .clk        (clk),
            .enable     (valid[s]),
            .test_enable(scan_en),
            .gated_clk  (stage_clk)
        );

        if (s == 0) begin : g_rotate
            // Px and Py enter times 4, so the first two rotations run exactly
            // at half that scale and no stage bit is a constant 0. The low
            // bits of x and y then always agree, so only that of x is kept.
            logic [FIRST_X-2:0]      x_half;
            // verilator lint_off UNUSEDSIGNAL
            logic signed [Y_OUT-2:0] y_half;
            // verilator lint_on UNUSEDSIGNAL

            kgeo_cordic_stage #(
                .SHIFT      (0),
                .X_IN_WIDTH (25),
                .X_WIDTH    (FIRST_X - 1),
                .Y_IN_WIDTH (Y_IN - 1),
                .Y_MID_WIDTH(Y_MID - 1),
                .Y_WIDTH    (Y_OUT - 1),
                .Y_LOW      (1)
            ) u_stage (
                .gated_clk(stage_clk),
                .x_in     ({x_start, 1'b0}),
                .y_in     ({y_start, 1'b0}),
                .turns    (turns),
                .x_out    (x_half),
                .y_out    (y_half)
            );

            assign x = {x_half, 1'b0};
            assign y = {y_half[Y_OUT-2:1], x_half[0], 1'b0};
        end else begin : g_rotate
            kgeo_cordic_stage #(
                .SHIFT      (2 * s),
                .X_IN_WIDTH (FIRST_X),
                .X_WIDTH    (FIRST_X),
                .Y_IN_WIDTH (Y_IN),
                .Y_MID_WIDTH(Y_MID),
                .Y_WIDTH    (Y_OUT),
                .Y_LOW      ((s == STAGES - 1) ? Y_OUT : 0)
            ) u_stage (
                .gated_clk(stage_clk),
                .x_in     (g_first[s-1].x),
                .y_in     (g_first[s-1].y),
                .turns    (turns),
                .x_out    (x),
                .y_out    (y)
            );
        end

        if (s == 0) begin : g_turns
            always_ff @(posedge stage_clk) begin
                history <= {turns, turned};
            end
        end else begin : g_turns
            always_ff @(posedge stage_clk) begin
                history <= {turns, g_first[s-1].history};
            end
        end
    end

    // Adding 2**23 for the pre-rotation only flips the top bit.
    logic [ROTATIONS:0] first_turns;
    logic [23:0]        longitude;

    assign first_turns = g_first[STAGES-1].history;
    assign longitude   = total_angle(first_turns[ROTATIONS:1]) ^ {first_turns[0], 23'd0};

    // Side FIFO. The angle field holds Zl until the second CORDIC takes it and
    // then the longitude. Events arrive at least 6 cycles apart, so no more
    // than four are ever in flight.
    assert property (@(posedge clk) !in_valid || valid[4:0] == '0);

    logic [1:0]  write_index;
    logic [1:0]  middle_index;
    logic [1:0]  read_index;
    logic [31:0] side_tag    [SIDE_ENTRIES];
    logic [11:0] side_amp    [SIDE_ENTRIES];
    logic [3:0]  side_status [SIDE_ENTRIES];
    logic [23:0] side_angle  [SIDE_ENTRIES];
    logic        middle_valid;

    assign middle_valid = valid[STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index  <= '0;
            middle_index <= '0;
            read_index   <= '0;
        end else begin
            if (in_valid) begin
                write_index <= write_index + 2'd1;
            end
            if (middle_valid) begin
                middle_index <= middle_index + 2'd1;
            end
            if (out_valid) begin
                read_index <= read_index + 2'd1;
            end
        end
    end

    for (genvar e = 0; e < SIDE_ENTRIES; e++) begin : g_side
        logic        entry_load;
        logic        angle_load;
        logic        entry_clk;
        logic        angle_clk;
        logic [31:0] entry_tag;
        logic [11:0] entry_amp;
        logic [3:0]  entry_status;
        logic [23:0] entry_angle;

        assign entry_load = in_valid && write_index == 2'(e);
        assign angle_load = entry_load || (middle_valid && middle_index == 2'(e));

        kgeo_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (entry_load),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        kgeo_clock_gate u_angle_gate (
            .clk        (clk),
            .enable     (angle_load),
            .test_enable(scan_en),
            .gated_clk  (angle_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_tag    <= tag;
            entry_amp    <= amp;
            entry_status <= status;
        end

        always_ff @(posedge angle_clk) begin
            entry_angle <= entry_load ? zl : longitude;
        end

        assign side_tag[e]    = entry_tag;
        assign side_amp[e]    = entry_amp;
        assign side_status[e] = entry_status;
        assign side_angle[e]  = entry_angle;
    end

    // Second CORDIC, latitude
    for (genvar s = 0; s < STAGES; s++) begin : g_second
        localparam int Y_IN  = (s == 0) ? 26 : second_y_width(2 * s - 1);
        localparam int Y_MID = second_y_width(2 * s);
        localparam int Y_OUT = second_y_width(2 * s + 1);

        logic                    stage_clk;
        logic [1:0]              turns;
        logic [2*s+1:0]          history;
        // verilator lint_off UNUSEDSIGNAL
        logic [SECOND_X-1:0]     x;
        logic signed [Y_OUT-1:0] y;
        // verilator lint_on UNUSEDSIGNAL

        kgeo_clock_gate u_gate (
            .clk        (clk),
            .enable     (valid[STAGES+s]),
            .test_enable(scan_en),
            .gated_clk  (stage_clk)
        );

        if (s == 0) begin : g_rotate
            kgeo_cordic_stage #(
                .SHIFT      (0),
                .X_IN_WIDTH (FIRST_X),
                .X_WIDTH    (SECOND_X),
                .Y_IN_WIDTH (Y_IN),
                .Y_MID_WIDTH(Y_MID),
                .Y_WIDTH    (Y_OUT)
            ) u_stage (
                .gated_clk(stage_clk),
                .x_in     (g_first[STAGES-1].x),
                .y_in     ({side_angle[middle_index], 2'b00}),
                .turns    (turns),
                .x_out    (x),
                .y_out    (y)
            );
        end else begin : g_rotate
            kgeo_cordic_stage #(
                .SHIFT      (2 * s),
                .X_IN_WIDTH (SECOND_X),
                .X_WIDTH    (SECOND_X),
                .Y_IN_WIDTH (Y_IN),
                .Y_MID_WIDTH(Y_MID),
                .Y_WIDTH    (Y_OUT),
                .X_LOW      (x_low(s)),
                .Y_LOW      ((s == STAGES - 1) ? Y_OUT : 0)
            ) u_stage (
                .gated_clk(stage_clk),
                .x_in     (g_second[s-1].x),
                .y_in     (g_second[s-1].y),
                .turns    (turns),
                .x_out    (x),
                .y_out    (y)
            );
        end

        if (s == 0) begin : g_turns
            always_ff @(posedge stage_clk) begin
                history <= turns;
            end
        end else begin : g_turns
            always_ff @(posedge stage_clk) begin
                history <= {turns, g_second[s-1].history};
            end
        end
    end

    // Outputs
    assign lat        = total_angle(g_second[STAGES-1].history);
    assign lon        = side_angle[read_index];
    assign out_tag    = side_tag[read_index];
    assign out_amp    = side_amp[read_index];
    assign out_status = side_status[read_index];

endmodule
