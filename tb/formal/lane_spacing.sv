// Lane start spacing of the dispatcher and its two solver lanes
module lane_spacing #(
    parameter int SPACING = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        head_valid,
    input  logic        pop_request,
    input  logic [23:0] rot_dx,
    input  logic [23:0] rot_dy,
    input  logic [23:0] rot_dz,
    input  logic [15:0] rot_h,
    input  logic [31:0] rot_tag,
    input  logic [11:0] rot_amp,
    input  logic [1:0]  rot_status,
    input  logic [23:0] sat_x,
    input  logic [23:0] sat_y,
    input  logic [23:0] sat_z
);

    // Front end
    // The attitude store raises q_valid 12 cycles after issue and the
    // rotation raises rot_valid 14 cycles after q_valid. Neither can stall.
    localparam int FRONT_LATENCY = 26;

    logic                   issue;
    logic [FRONT_LATENCY:1] front;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= '0;
        end else begin
            front <= {front[FRONT_LATENCY-1:1], issue};
        end
    end

    // Result link
    // A pop is allowed in any cycle with an event in flight, which takes in
    // every timing of the result buffer and res_ready.
    logic busy;
    logic result_pop;

    assign result_pop = pop_request && busy;

    kgeo_dispatch #(
        .LANES(2)
    ) u_dispatch (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .head_valid(head_valid),
        .issue     (issue),
        .rot_valid (front[FRONT_LATENCY]),
        .rot_dx    (rot_dx),
        .rot_dy    (rot_dy),
        .rot_dz    (rot_dz),
        .rot_h     (rot_h),
        .rot_tag   (rot_tag),
        .rot_amp   (rot_amp),
        .rot_status(rot_status),
        .sat_x     (sat_x),
        .sat_y     (sat_y),
        .sat_z     (sat_z),
        .cor_valid (),
        .cor_px    (),
        .cor_py    (),
        .cor_zl    (),
        .cor_tag   (),
        .cor_amp   (),
        .cor_status(),
        .result_pop(result_pop),
        .busy      (busy)
    );

    // Start history
    logic             start;
    logic [SPACING:1] started;

    assign start = u_dispatch.lane_start_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= '0;
        end else begin
            started <= {started[SPACING-1:1], start};
        end
    end

`ifdef FORMAL
    // Reset in the first cycle only
    logic clocked = 1'b0;

    always_ff @(posedge clk) begin
        clocked <= 1'b1;
    end

    always_comb begin
        assume (rst_n == clocked);
    end

    // Spacing
    always_comb begin
        spacing: assert (!(start && |started[SPACING-1:1]));
        spacing_occurs: cover (start && started[SPACING]);
    end

    // Lemmas
    // Each holds in every state that reset reaches and is proved along with
    // the spacing. Together they keep induction from starting in a state
    // that reset never reaches.
    localparam int ISSUE_GAP = 10;

    logic [FRONT_LATENCY+1:1] issued;
    logic [1:0]               running [2];
    logic [5:0]               cycle [2][2];
    logic [1:0]               next_slot;
    int                       overlap_start;
    int                       last_cycle;

    assign issued = {u_dispatch.arrived, front};
    assign overlap_start = u_dispatch.g_lane[0].u_lane.OVERLAP_START;
    assign last_cycle = u_dispatch.g_lane[0].u_lane.LANE_LATENCY - 1;

    for (genvar l = 0; l < 2; l++) begin : g_lane
        assign running[l] = u_dispatch.g_lane[l].u_lane.running;
        assign cycle[l][0] = u_dispatch.g_lane[l].u_lane.cycle[0];
        assign cycle[l][1] = u_dispatch.g_lane[l].u_lane.cycle[1];
        assign next_slot[l] = u_dispatch.g_lane[l].u_lane.next_slot;
    end

    always_comb begin
        if (clocked) begin
            // Events between issue and a lane
            front_count: assert (u_dispatch.front_count <= 2'd2
                && int'(u_dispatch.front_count) == $countones(issued) + int'(u_dispatch.wait_count));

            for (int j = 1; j <= FRONT_LATENCY; j++) begin
                for (int k = j + 1; k <= FRONT_LATENCY + 1 && k < j + ISSUE_GAP; k++) begin
                    assert (!(issued[j] && issued[k]));
                end
            end

            if (u_dispatch.holdoff == '0) begin
                holdoff_idle: assert (front[ISSUE_GAP-1:1] == '0);
            end else begin
                holdoff_busy: assert (u_dispatch.holdoff < 4'(ISSUE_GAP) && front[ISSUE_GAP - u_dispatch.holdoff]);
            end

            // Slots of each lane
            for (int l = 0; l < 2; l++) begin
                for (int s = 0; s < 2; s++) begin
                    if (running[l][s]) begin
                        assert (cycle[l][s] >= 6'd1 && int'(cycle[l][s]) <= last_cycle);
                    end
                end

                if (&running[l]) begin
                    assert (int'(cycle[l][next_slot[l]]) >= int'(cycle[l][!next_slot[l]]) + overlap_start);
                end else if (|running[l]) begin
                    assert (next_slot[l] == running[l][0]);
                end
            end

            // Recent starts and the slots they started
            for (int k = 1; k <= SPACING; k++) begin
                assert (started[k] == (running[0][0] && cycle[0][0] == 6'(k) || running[0][1] && cycle[0][1] == 6'(k)
                    || running[1][0] && cycle[1][0] == 6'(k) || running[1][1] && cycle[1][1] == 6'(k)));
            end

            for (int s = 0; s < 2; s++) begin
                for (int r = 0; r < 2; r++) begin
                    if (running[0][s] && running[1][r]) begin
                        assert (int'(cycle[0][s]) >= int'(cycle[1][r]) + SPACING
                            || int'(cycle[1][r]) >= int'(cycle[0][s]) + SPACING);
                    end
                end
            end
        end
    end
`endif

endmodule
