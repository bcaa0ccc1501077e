// Unit bench of the solver lane and the dispatcher against the reference model
`timescale 1ns / 1ps

module lane_tb #(
    parameter int DISPATCH_LANES = 2
);

    import kgeo_model_pkg::*;

    localparam int LANE_LATENCY = 44;
    localparam real ONE_REAL = 4194304.0;
    localparam real PI = 3.14159265358979;
    localparam int GEO_RADIUS = 5270521;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [23:0] dx = '0;
    logic [23:0] dy = '0;
    logic [23:0] dz = '0;
    logic [15:0] h = '0;
    logic [23:0] sat_x = '0;
    logic [23:0] sat_y = '0;
    logic [23:0] sat_z = '0;
    logic        ready;
    logic        done;
    logic [23:0] px;
    logic [23:0] py;
    logic [23:0] zl;
    logic        off_earth;
    logic        limb;

    kgeo_solver_lane dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .start    (start),
        .dx       (dx),
        .dy       (dy),
        .dz       (dz),
        .h        (h),
        .sat_x    (sat_x),
        .sat_y    (sat_y),
        .sat_z    (sat_z),
        .ready    (ready),
        .done     (done),
        .px       (px),
        .py       (py),
        .zl       (zl),
        .off_earth(off_earth),
        .limb     (limb)
    );

    logic        head_valid = 1'b0;
    logic        issue;
    logic        rot_valid = 1'b0;
    logic [23:0] rot_dx = '0;
    logic [23:0] rot_dy = '0;
    logic [23:0] rot_dz = '0;
    logic [15:0] rot_h = '0;
    logic [31:0] rot_tag = '0;
    logic [11:0] rot_amp = '0;
    logic [1:0]  rot_status = '0;
    logic        cor_valid;
    logic [23:0] cor_px;
    logic [23:0] cor_py;
    logic [23:0] cor_zl;
    logic [31:0] cor_tag;
    logic [11:0] cor_amp;
    logic [3:0]  cor_status;
    logic        result_pop = 1'b0;
    logic        busy;

    kgeo_dispatch #(
        .LANES(DISPATCH_LANES)
    ) dispatch (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .head_valid(head_valid),
        .issue     (issue),
        .rot_valid (rot_valid),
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
        .cor_valid (cor_valid),
        .cor_px    (cor_px),
        .cor_py    (cor_py),
        .cor_zl    (cor_zl),
        .cor_tag   (cor_tag),
        .cor_amp   (cor_amp),
        .cor_status(cor_status),
        .result_pop(result_pop),
        .busy      (busy)
    );

    always #6.25 clk = ~clk;

    typedef struct {
        int px;
        int py;
        int zl;
        bit off_earth;
        bit limb;
        longint due;
    } expect_t;

    expect_t expected[$];
    longint  now = 0;
    longint  last_start = -1000;
    int      started = 0;
    int      checked = 0;
    int      failed = 0;
    int      off_count = 0;
    int      limb_count = 0;
    int      overlapped = 0;
    int      gaps[int];

    always @(posedge clk) begin
        now <= now + 1;
    end

    function automatic int to_q22(real value);
        return int'($floor(value * ONE_REAL + 0.5));
    endfunction

    // A ray from a satellite at longitude lon_deg, aimed off the nadir by
    // (across, along) in tangent units; rim picks rays near the limb.
    task automatic make_event(input real lon_deg, input bit rim, output int ev[7]);
        real across;
        real along;
        real angle;
        real phase;
        real fx;
        real fy;
        real fz;
        real norm;
        real lon;

        if (rim) begin
            angle = 0.148 + 0.012 * ($urandom % 1000) / 1000.0;
            phase = 2.0 * PI * ($urandom % 1000) / 1000.0;
            across = angle * $cos(phase);
            along = angle * $sin(phase);
        end else begin
            across = 0.30 * ($urandom % 100000) / 100000.0 - 0.15;
            along = 0.30 * ($urandom % 100000) / 100000.0 - 0.15;
        end

        norm = $sqrt(1.0 + across * across + along * along);
        norm = norm * (1.0 + 0.01 * (($urandom % 1000) / 1000.0 - 0.5));
        fx = -1.0 / norm;
        fy = across / norm;
        fz = along / norm;

        lon = lon_deg * PI / 180.0;
        ev[0] = to_q22(fx * $cos(lon) - fy * $sin(lon));
        ev[1] = to_q22(fx * $sin(lon) + fy * $cos(lon));
        ev[2] = to_q22(fz);
        ev[3] = int'($urandom % 3001);
        ev[4] = int'($floor(GEO_RADIUS * $cos(lon) + 0.5));
        ev[5] = int'($floor(GEO_RADIUS * $sin(lon) + 0.5));
        ev[6] = int'($urandom % 4001) - 2000;
    endtask

    task automatic launch(input int ev[7]);
        expect_t item;
        int      out_px;
        int      out_py;
        int      out_zl;
        bit      out_off;
        bit      out_limb;

        model_solve(ev[0], ev[1], ev[2], ev[3], ev[4], ev[5], ev[6], out_px, out_py, out_zl, out_off, out_limb);
        item.px = out_px;
        item.py = out_py;
        item.zl = out_zl;
        item.off_earth = out_off;
        item.limb = out_limb;
        item.due = now + LANE_LATENCY;
        expected.push_back(item);

        if (now - last_start == 40) begin
            overlapped++;
        end
        if (now - last_start < 100) begin
            gaps[int'(now - last_start)] = 1;
        end
        last_start = now;
        started++;

        dx = ev[0][23:0];
        dy = ev[1][23:0];
        dz = ev[2][23:0];
        h = ev[3][15:0];
        sat_x = ev[4][23:0];
        sat_y = ev[5][23:0];
        sat_z = ev[6][23:0];
        start = 1'b1;
    endtask

    // Results
    always @(posedge clk) begin
        if (done) begin
            expect_t item;
            if (expected.size() == 0) begin
                $error("done with no event in flight at cycle %0d", now);
                failed++;
            end else begin
                item = expected.pop_front();
                checked++;
                if (item.off_earth) begin
                    off_count++;
                end
                if (item.limb) begin
                    limb_count++;
                end
                if (now != item.due) begin
                    $error("done at cycle %0d, expected %0d", now, item.due);
                    failed++;
                end else if ($signed(px) != item.px || $signed(py) != item.py || $signed(zl) != item.zl
                             || off_earth != item.off_earth || limb != item.limb) begin
                    $error("event %0d: got %0d %0d %0d %b%b, model %0d %0d %0d %b%b", checked,
                           $signed(px), $signed(py), $signed(zl), off_earth, limb,
                           item.px, item.py, item.zl, item.off_earth, item.limb);
                    failed++;
                end
            end
        end
    end

    // Ready follows the program: low for 40 cycles after a lone start, high at
    // 40, low while the last two products issue, then high.
    always @(posedge clk) begin
        if (rst_n && !start) begin
            automatic longint age = now - last_start;
            automatic bit want = age >= 43 || age == 40;
            if (ready != want) begin
                $error("ready %b at %0d cycles after the last start", ready, age);
                failed++;
            end
        end
    end


    // Front end, CORDIC and result link around the dispatcher. The satellite
    // stays at one place, as the constant registers do between loads.
    typedef struct {
        int     ev[7];
        int     tag;
        int     amp;
        int     status;
        longint due;
    } ray_t;

    ray_t   pending[$];
    ray_t   in_front[$];
    ray_t   solving[$];
    longint pops[$];
    longint last_issue = -1000;
    longint first_result = 0;
    longint last_result = 0;
    int     results = 0;
    int     flight = 0;
    int     pop_delay = 25;
    int     pop_chance = 100;
    longint isolated_latency = -1;
    longint result_times[$];

    always @(posedge clk) begin
        if (rst_n && busy != (flight != 0)) begin
            $error("busy %b with %0d events in flight", busy, flight);
            failed++;
        end
        if (rst_n && issue) begin
            ray_t item;
            if (now - last_issue < 10) begin
                $error("issue %0d cycles after the previous one", now - last_issue);
                failed++;
            end
            if (flight >= 8) begin
                $error("issue with %0d events in flight", flight);
                failed++;
            end
            last_issue = now;
            item = pending.pop_front();
            item.due = now + 26;
            in_front.push_back(item);
            flight++;
        end
        if (rst_n && result_pop) begin
            void'(pops.pop_front());
            flight--;
        end
        if (rst_n && cor_valid) begin
            ray_t item;
            int   want_px;
            int   want_py;
            int   want_zl;
            bit   want_off;
            bit   want_limb;
            if (solving.size() == 0) begin
                $error("result with no event in flight");
                failed++;
            end else begin
                item = solving.pop_front();
                model_solve(item.ev[0], item.ev[1], item.ev[2], item.ev[3], item.ev[4], item.ev[5], item.ev[6],
                            want_px, want_py, want_zl, want_off, want_limb);
                if ($signed(cor_px) != want_px || $signed(cor_py) != want_py || $signed(cor_zl) != want_zl
                    || cor_tag != item.tag[31:0] || cor_amp != item.amp[11:0]
                    || cor_status != {want_off, want_limb, item.status[1:0]}) begin
                    $error("result %0d: got %0d %0d %0d tag %0d status %b, want %0d %0d %0d tag %0d status %b",
                           results, $signed(cor_px), $signed(cor_py), $signed(cor_zl), cor_tag, cor_status,
                           want_px, want_py, want_zl, item.tag, {want_off, want_limb, item.status[1:0]});
                    failed++;
                end
                if (isolated_latency < 0) begin
                    isolated_latency = now - (item.due - 26);
                end
            end
            if (results == 0) begin
                first_result = now;
            end
            last_result = now;
            result_times.push_back(now);
            results++;
            checked++;
            pops.push_back(now + pop_delay);
        end
    end

    always @(negedge clk) begin
        head_valid = pending.size() != 0;
        rot_valid = 1'b0;
        if (in_front.size() != 0 && in_front[0].due == now) begin
            ray_t item;
            item = in_front.pop_front();
            rot_valid = 1'b1;
            rot_dx = item.ev[0][23:0];
            rot_dy = item.ev[1][23:0];
            rot_dz = item.ev[2][23:0];
            rot_h = item.ev[3][15:0];
            rot_tag = item.tag[31:0];
            rot_amp = item.amp[11:0];
            rot_status = item.status[1:0];
            solving.push_back(item);
        end
        result_pop = pops.size() != 0 && pops[0] <= now && int'($urandom % 100) < pop_chance;
    end

    task automatic offer(input int count, input real lon_deg);
        ray_t item;
        for (int n = 0; n < count; n++) begin
            make_event(lon_deg, ($urandom % 6) == 0, item.ev);
            item.ev[4] = int'($signed(sat_x));
            item.ev[5] = int'($signed(sat_y));
            item.ev[6] = int'($signed(sat_z));
            item.tag = int'($urandom);
            item.amp = int'($urandom % 4096);
            item.status = int'($urandom % 4);
            pending.push_back(item);
        end
    endtask

    task automatic drain();
        while (pending.size() != 0 || flight != 0) @(negedge clk);
    endtask

    int ev[7];
    real longitudes[5] = '{0.0, 90.0, 180.0, -90.0, 37.5};

    initial begin
        int seed;
        int gap;
        int span;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Back to back, every event started as soon as ready rises
        for (int n = 0; n < 3000; n++) begin
            while (!ready) @(negedge clk);
            make_event(longitudes[n % 5], ($urandom % 8) == 0, ev);
            launch(ev);
            @(negedge clk);
            start = 1'b0;
        end

        // Other gaps, including starts in the first cycle after the tail
        for (int n = 0; n < 1000; n++) begin
            gap = 39 + int'($urandom % 12);
            repeat (gap) @(negedge clk);
            while (!ready) @(negedge clk);
            make_event(longitudes[n % 5], ($urandom % 4) == 0, ev);
            launch(ev);
            @(negedge clk);
            start = 1'b0;
        end

        repeat (LANE_LATENCY + 4) @(negedge clk);
        if (expected.size() != 0) begin
            $error("%0d events never finished", expected.size());
            failed++;
        end

        $display("lane: %0d events, %0d started 40 cycles after the previous, %0d off the Earth, %0d at the limb",
                 checked, overlapped, off_count, limb_count);

        // One event alone, then a long saturated run
        sat_x = 24'(GEO_RADIUS);
        sat_y = '0;
        sat_z = '0;
        offer(1, 0.0);
        drain();
        $display("dispatch, %0d lanes: issue to result %0d cycles alone", DISPATCH_LANES, isolated_latency);
        if (isolated_latency != 28 + LANE_LATENCY) begin
            $error("issue to result %0d cycles, expected %0d", isolated_latency, 28 + LANE_LATENCY);
            failed++;
        end
        results = 0;
        result_times.delete();
        offer(400, 0.0);
        drain();

        // Two lanes start 10 cycles apart, so results alternate 10 and 30
        // cycles apart, two in every 40
        if (DISPATCH_LANES == 2) begin
            for (int n = 2; n < results; n++) begin
                if (result_times[n] - result_times[n - 2] != 40) begin
                    $error("results %0d and %0d are %0d cycles apart", n - 2, n, result_times[n] - result_times[n - 2]);
                    failed++;
                end
            end
        end
        span = (results - 12) / 12 * 12;
        $display("dispatch, %0d lanes: %0d results, %0.2f cycles per event over %0d results", DISPATCH_LANES,
                 results, real'(result_times[11 + span] - result_times[11]) / real'(span), span);

        // Result link stopped: issue halts with eight events in flight
        pop_chance = 0;
        offer(12, 0.0);
        repeat (600) @(negedge clk);
        $display("dispatch, result link stopped: %0d in flight, %0d still in the event buffer", flight, pending.size());
        if (flight != 8 || pending.size() != 4) begin
            $error("with the result link stopped, %0d events are in flight", flight);
            failed++;
        end
        pop_chance = 100;
        drain();

        // Slow result link and events that trickle in
        pop_chance = 30;
        for (int n = 0; n < 300; n++) begin
            offer(1, 0.0);
            repeat (int'($urandom % 30)) @(negedge clk);
        end
        drain();
        pop_chance = 100;
        foreach (gaps[gap_seen]) begin
            $display("start to start %0d cycles seen", gap_seen);
        end
        $display("%0d passed, %0d failed", checked - failed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
