// Event issue and solver lanes.
// Events leave the event buffer at most one per 10 cycles, with at most two
// between issue and a lane and at most eight between issue and the result
// link. Rays from the rotation wait in a two-entry queue and start on the
// lowest free lane. Lanes have one fixed latency, so results come back in
// start order and meet their tag, amplitude and status at the head of a FIFO.
module kgeo_dispatch #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        head_valid,
    output logic        issue,

    input  logic        rot_valid,
    input  logic [23:0] rot_dx,
    input  logic [23:0] rot_dy,
    input  logic [23:0] rot_dz,
    input  logic [15:0] rot_h,
    input  logic [31:0] rot_tag,
    input  logic [11:0] rot_amp,
    input  logic [1:0]  rot_status,
    input  logic [23:0] sat_x,
    input  logic [23:0] sat_y,
    input  logic [23:0] sat_z,

    output logic        cor_valid,
    output logic [23:0] cor_px,
    output logic [23:0] cor_py,
    output logic [23:0] cor_zl,
    output logic [31:0] cor_tag,
    output logic [11:0] cor_amp,
    output logic [3:0]  cor_status,
    input  logic        result_pop,
    output logic        busy
);

    localparam int ISSUE_GAP = 10;
    localparam int FRONT_LIMIT = 2;
    localparam int FLIGHT_LIMIT = 8;

    // An event holds a FIFO entry from its ray to its lane result: two can
    // wait for a lane and each lane holds two while its runs overlap.
    localparam int ENTRIES = 2 * LANES + 2;

    // Issue
    logic [3:0] holdoff;
    logic [1:0] front_count;
    logic [3:0] flight_count;
    logic       lane_start_any;

    assign issue = head_valid && holdoff == '0 && front_count < 2'(FRONT_LIMIT) && flight_count < 4'(FLIGHT_LIMIT);
    assign busy = flight_count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= '0;
            front_count <= '0;
            flight_count <= '0;
        end else begin
            if (issue) begin
                holdoff <= 4'(ISSUE_GAP - 1);
            end else if (holdoff != '0) begin
                holdoff <= holdoff - 4'd1;
            end
            front_count <= front_count + 2'(issue) - 2'(lane_start_any);
            flight_count <= flight_count + 4'(issue) - 4'(result_pop);
        end
    end

    // Ray queue
    // A ray is written as it arrives and may start a lane from the next cycle
    // on, which puts the earliest start at issue + 28.
    logic               arrived;
    logic               wait_write;
    logic               wait_read;
    logic [1:0]         wait_count;
    logic signed [23:0] wait_dx [2];
    logic signed [23:0] wait_dy [2];
    logic signed [23:0] wait_dz [2];
    logic [15:0]        wait_h [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= 1'b0;
            wait_write <= 1'b0;
            wait_read <= 1'b0;
            wait_count <= '0;
        end else begin
            arrived <= rot_valid;
            if (rot_valid) begin
                wait_write <= !wait_write;
            end
            if (lane_start_any) begin
                wait_read <= !wait_read;
            end
            wait_count <= wait_count + 2'(arrived) - 2'(lane_start_any);
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_wait
        logic               wait_clk;
        logic signed [23:0] dx_q;
        logic signed [23:0] dy_q;
        logic signed [23:0] dz_q;
        logic [15:0]        h_q;

        kgeo_clock_gate u_wait_gate (
            .clk        (clk),
            .enable     (rot_valid && wait_write == k[0]),
            .test_enable(scan_en),
            .gated_clk  (wait_clk)
        );

        always_ff @(posedge wait_clk) begin
            dx_q <= rot_dx;
            dy_q <= rot_dy;
            dz_q <= rot_dz;
            h_q <= rot_h;
        end

        assign wait_dx[k] = dx_q;
        assign wait_dy[k] = dy_q;
        assign wait_dz[k] = dz_q;
        assign wait_h[k] = h_q;
    end

    // Lanes
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] lane_start;
    logic [LANES-1:0] lane_done;
    logic [23:0]      lane_px [LANES];
    logic [23:0]      lane_py [LANES];
    logic [23:0]      lane_zl [LANES];
    logic [LANES-1:0] lane_off_earth;
    logic [LANES-1:0] lane_limb;

    always_comb begin
        lane_start = '0;
        for (int i = LANES - 1; i >= 0; i--) begin
            if (wait_count != '0 && lane_ready[i]) begin
                lane_start = '0;
                lane_start[i] = 1'b1;
            end
        end
    end

    assign lane_start_any = |lane_start;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        kgeo_solver_lane u_lane (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .start    (lane_start[i]),
            .dx       (wait_dx[wait_read]),
            .dy       (wait_dy[wait_read]),
            .dz       (wait_dz[wait_read]),
            .h        (wait_h[wait_read]),
            .sat_x    (sat_x),
            .sat_y    (sat_y),
            .sat_z    (sat_z),
            .ready    (lane_ready[i]),
            .done     (lane_done[i]),
            .px       (lane_px[i]),
            .py       (lane_py[i]),
            .zl       (lane_zl[i]),
            .off_earth(lane_off_earth[i]),
            .limb     (lane_limb[i])
        );
    end

    // Tag, amplitude and status in start order
    logic [$clog2(ENTRIES)-1:0] side_write;
    logic [$clog2(ENTRIES)-1:0] side_read;
    logic [31:0]                side_tag [ENTRIES];
    logic [11:0]                side_amp [ENTRIES];
    logic [1:0]                 side_status [ENTRIES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_write <= '0;
            side_read <= '0;
        end else begin
            if (rot_valid) begin
                side_write <= (side_write == $clog2(ENTRIES)'(ENTRIES - 1)) ? '0 : side_write + 1'b1;
            end
            if (cor_valid) begin
                side_read <= (side_read == $clog2(ENTRIES)'(ENTRIES - 1)) ? '0 : side_read + 1'b1;
            end
        end
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : g_side
        logic        side_clk;
        logic [31:0] tag_q;
        logic [11:0] amp_q;
        logic [1:0]  status_q;

        kgeo_clock_gate u_side_gate (
            .clk        (clk),
            .enable     (rot_valid && side_write == $clog2(ENTRIES)'(k)),
            .test_enable(scan_en),
            .gated_clk  (side_clk)
        );

        always_ff @(posedge side_clk) begin
            tag_q <= rot_tag;
            amp_q <= rot_amp;
            status_q <= rot_status;
        end

        assign side_tag[k] = tag_q;
        assign side_amp[k] = amp_q;
        assign side_status[k] = status_q;
    end

    // Results to the CORDIC pair
    // At most one lane finishes in a cycle, so its outputs are ORed through.
    logic off_earth;
    logic limb;

    always_comb begin
        cor_px = '0;
        cor_py = '0;
        cor_zl = '0;
        off_earth = 1'b0;
        limb = 1'b0;
        for (int i = 0; i < LANES; i++) begin
            if (lane_done[i]) begin
                cor_px = cor_px | lane_px[i];
                cor_py = cor_py | lane_py[i];
                cor_zl = cor_zl | lane_zl[i];
                off_earth = off_earth | lane_off_earth[i];
                limb = limb | lane_limb[i];
            end
        end
    end

    assign cor_valid = |lane_done;
    assign cor_tag = side_tag[side_read];
    assign cor_amp = side_amp[side_read];
    assign cor_status = {off_earth, limb, side_status[side_read]};

endmodule
