// Probe of the position error towards the rim of the 6 deg region, on the
// specified arithmetic (the model package) against double precision.
//
// Part 1 solves one given event both ways. Part 2 draws scenes and rays the
// way a processor may set them: the satellite anywhere on the geostationary
// orbit, the alignment within 0.02 rad of unit, the attitude interpolated
// between two samples, residuals up to +-200, distortion up to +-400000 and
// heights up to 255 with a height scale of 10. It prints the largest error
// in each half-degree band of nadir angle. This is a probe for the record,
// not a check: it has no pass or fail of its own.
`timescale 1ns / 1ps

module geometry_rim_tb;

    import kgeo_model_pkg::*;
    import kgeo_tb_pkg::*;

    localparam int BANDS = 12;
    localparam real BAND_DEG = 0.5;

    kgeo_model model;

    // Composed attitude of each sample in double precision
    real sample_c[int][4];

    function automatic real word_real(int unsigned word);
        return real'($signed(word)) / (2.0 ** 30);
    endfunction

    function automatic void set_register(int unsigned addr, int unsigned data);
        model.reg_write(addr, data);
    endfunction

    // Sample words go to the model; the double-precision attitude is
    // composed from the same words and the alignment words
    function automatic void give_sample(int unsigned words[5]);
        real body[4];
        real align[4];
        real composed[4];
        int unsigned queue[$];
        for (int i = 0; i < 4; i++) begin
            body[i] = word_real(words[i + 1]);
            align[i] = word_real(model.align[i]);
        end
        quat_mult(body, align, composed);
        quat_normalize(composed);
        sample_c[int'(words[0] >> 10)] = composed;
        queue = '{words[0], words[1], words[2], words[3], words[4]};
        void'(model.sample(queue));
    endfunction

    // Both solutions of one event; false when either has no ground point
    real min_deg = 0.0;

    function automatic bit solve_event(bit [63:0] ev, output real error_m, output real nadir_deg,
                                 output bit [95:0] got, output real latitude, output real longitude);
        int period;
        int row;
        int col;
        int i0, j0, i1, j1;
        real weight;
        real ck[4];
        real cn[4];
        real c[4];
        real dot;
        real x;
        real y;
        real v[3];
        real dir[3];
        real sat[3];
        real h;
        real norm;

        got = '0;
        period = int'(ev[63:42]);
        row = int'(ev[31:22]);
        col = int'(ev[21:12]);
        error_m = 0.0;
        nadir_deg = 0.0;
        if (!sample_c.exists(period) || !sample_c.exists(period + 1)) begin
            return 1'b0;
        end
        weight = real'(ev[41:32]) / 1024.0;
        ck = sample_c[period];
        cn = sample_c[period + 1];
        dot = ck[0] * cn[0] + ck[1] * cn[1] + ck[2] * cn[2] + ck[3] * cn[3];
        for (int i = 0; i < 4; i++) begin
            if (dot < 0.0) begin
                cn[i] = -cn[i];
            end
            c[i] = ck[i] + (cn[i] - ck[i]) * weight;
        end
        quat_normalize(c);
        i0 = row >> 5;
        j0 = col >> 5;
        i1 = (i0 < 31) ? i0 + 1 : 31;
        j1 = (j0 < 31) ? j0 + 1 : 31;
        exact_los(row, col, model.center_col, model.center_row, model.pixel_scale,
                  int'(sext24(longint'(model.distortion))), model.knot[32 * i0 + j0],
                  model.knot[32 * i0 + j1], model.knot[32 * i1 + j0], model.knot[32 * i1 + j1], x, y);
        v[0] = x;
        v[1] = y;
        v[2] = 1.0;
        quat_rotate(c, v, dir);
        sat[0] = real'(sext24(longint'(model.sat_x))) * METRES_PER_LSB;
        sat[1] = real'(sext24(longint'(model.sat_y))) * METRES_PER_LSB;
        sat[2] = real'(sext24(longint'(model.sat_z))) * METRES_PER_LSB;
        h = real'(model.height[(row >> 4) * 32 + (col >> 5)] * model.height_scale) * METRES_PER_LSB;
        if (!exact_intersect(sat, dir, h, latitude, longitude)) begin
            return 1'b0;
        end
        norm = $sqrt(dir[0] ** 2 + dir[1] ** 2 + dir[2] ** 2) * $sqrt(sat[0] ** 2 + sat[1] ** 2 + sat[2] ** 2);
        nadir_deg = $acos(-(dir[0] * sat[0] + dir[1] * sat[1] + dir[2] * sat[2]) / norm) * 180.0 / PI;
        if (nadir_deg < min_deg) begin
            return 1'b0;
        end
        got = model.event_result(ev);
        if (got[3:0] != 4'b0000) begin
            return 1'b0;
        end
        error_m = ground_distance(angle_of(got[63:40]), angle_of(got[39:16]), latitude, longitude, h);
        return 1'b1;
    endfunction

    // Part 1: one event given in full
    task automatic given_case();
        int unsigned words[5];
        bit [63:0] ev;
        bit [95:0] got;
        real error_m;
        real nadir_deg;
        real latitude;
        real longitude;
        int unsigned align_words[4] = '{32'hc0001e48, 32'h00142043, 32'h002dde5d, 32'h0024f9c8};
        model = new();
        for (int i = 0; i < 4; i++) begin
            set_register(ADDR_ALIGN_Q0 + i, align_words[i]);
        end
        set_register(ADDR_CENTER_COL, 32'h7ee3);
        set_register(ADDR_CENTER_ROW, 32'h80a7);
        set_register(ADDR_PIXEL_SCALE, 32'h3a3802);
        set_register(ADDR_DISTORTION, 32'h0263a2);
        set_register(ADDR_SAT_X, 32'h018b3c);
        set_register(ADDR_SAT_Y, 32'h5067fd);
        set_register(ADDR_SAT_Z, 32'h0003c9);
        set_register(ADDR_HEIGHT_SCALE, 5);
        set_register(12'h59e, 32'h006a00a7);
        set_register(12'h59f, 32'hff8bff57);
        set_register(12'h5be, 32'hff590040);
        set_register(12'h5bf, 32'h00aeff9a);
        set_register(12'hb3e, 123);
        words = '{32'h1cf76c00, 32'hd29af1d9, 32'hd2fa593e, 32'hfe3bfc79, 32'h0248716b};
        give_sample(words);
        words = '{32'h1cf77000, 32'hd29afa22, 32'hd2fa4ec7, 32'hfe3bf8c8, 32'h024844e4};
        give_sample(words);
        ev = {32'h1cf76ed1, 10'd413, 10'd962, 12'd0};
        if (!solve_event(ev, error_m, nadir_deg, got, latitude, longitude)) begin
            $display("given case: no ground point, status %04b", got[3:0]);
            return;
        end
        $display("given case: lat %06h lon %06h (%0.6f %0.6f deg) status %04b", got[63:40], got[39:16],
                 angle_of(got[63:40]) * 180.0 / PI, angle_of(got[39:16]) * 180.0 / PI, got[3:0]);
        $display("given case: double precision %0.6f %0.6f deg", latitude * 180.0 / PI, longitude * 180.0 / PI);
        $display("given case: %0.1f m from double precision, %0.2f deg from nadir", error_m, nadir_deg);
    endtask

    // Part 2: random scenes, each with its own registers, tables and two
    // samples, and rays across the field
    task automatic sweep(longint unsigned seed, int scenes, int rays, real lon_low, real lon_high, real tilt_max,
                         bit any_yaw);
        kgeo_tb_random rng;
        real worst[BANDS];
        int count[BANDS];
        string worst_case[BANDS];
        int status_count[16];
        int missed = 0;
        rng = new(seed);
        foreach (worst[b]) begin
            worst[b] = 0.0;
            count[b] = 0;
            worst_case[b] = "";
        end
        for (int s = 0; s < scenes; s++) begin
            real longitude;
            real radians;
            real pointing[4];
            real align[4];
            real align_inverse[4];
            real tilt[4];
            int unsigned words[5];
            int sat_words[3];
            int period;
            string scene;
            model = new();
            longitude = rng.uniform(lon_low, lon_high);
            if (longitude >= 180.0) begin
                longitude -= 360.0;
            end
            radians = longitude * PI / 180.0;
            sat_words[0] = int'($floor(GEO_RADIUS * $cos(radians) / METRES_PER_LSB + 0.5));
            sat_words[1] = int'($floor(GEO_RADIUS * $sin(radians) / METRES_PER_LSB + 0.5));
            sat_words[2] = rng.range(-1000, 1000);
            for (int i = 0; i < 3; i++) begin
                set_register(ADDR_SAT_X + i, sat_words[i] & 32'hFFFFFF);
            end
            quat_axis_angle(rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0),
                            rng.uniform(0.0, 0.02), align);
            for (int i = 0; i < 4; i++) begin
                set_register(ADDR_ALIGN_Q0 + i, to_q30(align[i]));
            end
            set_register(ADDR_CENTER_COL, rng.range(32768 - 512, 32768 + 512));
            set_register(ADDR_CENTER_ROW, rng.range(32768 - 512, 32768 + 512));
            set_register(ADDR_PIXEL_SCALE, rng.range(3700000, 3860000));
            set_register(ADDR_DISTORTION, rng.range(-400000, 400000) & 32'hFFFFFF);
            set_register(ADDR_HEIGHT_SCALE, 10);
            for (int k = 0; k < 1024; k++) begin
                set_register(ADDR_KNOT + k, ((rng.range(-200, 200) & 32'hFFFF) << 16) | (rng.range(-200, 200) & 32'hFFFF));
            end
            for (int k = 0; k < 1024; k++) begin
                set_register(ADDR_HEIGHT + k, rng.range(0, 255));
            end

            // Nadir pointing, turned about the boresight when any_yaw is set,
            // with a tilt of the boresight
            quat_nadir(radians, pointing);
            if (any_yaw) begin
                quat_axis_angle(0.0, 0.0, 1.0, rng.uniform(-PI, PI), tilt);
                quat_mult(pointing, tilt, pointing);
            end
            quat_axis_angle(rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0), 0.0, rng.uniform(0.0, tilt_max), tilt);
            quat_mult(pointing, tilt, pointing);
            quat_normalize(pointing);
            period = rng.range(1000, 4000000);
            for (int p = 0; p < 2; p++) begin
                real composed[4];
                body_sample(pointing, align, 0.0005, 0, period + p, words, composed);
                give_sample(words);
            end
            scene = $sformatf("longitude %0.3f SAT %06h %06h %06h ALIGN %08h %08h %08h %08h CENTER %04h %04h SCALE %06h DIST %06h",
                              longitude, model.sat_x, model.sat_y, model.sat_z, model.align[0], model.align[1],
                              model.align[2], model.align[3], model.center_col, model.center_row,
                              model.pixel_scale, model.distortion);
            for (int r = 0; r < rays; r++) begin
                bit [63:0] ev;
                bit [95:0] got;
                real error_m;
                real nadir_deg;
                real latitude;
                real longitude;
                int band;
                bit [9:0] weight;
                bit [9:0] row;
                bit [9:0] col;
                weight = 10'(rng.range(0, 1023));
                row = 10'(rng.range(0, 1023));
                col = 10'(rng.range(0, 1023));
                ev = {period[21:0], weight, row, col, 12'd0};
                if (!solve_event(ev, error_m, nadir_deg, got, latitude, longitude)) begin
                    status_count[got[3:0]]++;
                    missed++;
                    continue;
                end
                band = int'($floor(nadir_deg / BAND_DEG));
                if (band >= BANDS) begin
                    continue;
                end
                count[band]++;
                if (error_m > worst[band]) begin
                    worst[band] = error_m;
                    worst_case[band] = $sformatf("%0.1f m at %0.3f deg, event %016h, %s", error_m, nadir_deg, ev, scene);
                end
            end
        end
        $display("FIGURE scenes %0d rays %0d without a ground point or nearer nadir than the sweep starts %0d", scenes, scenes * rays, missed);
        foreach (status_count[k]) begin
            if (status_count[k] != 0) begin
                $display("  status %04b: %0d", 4'(k), status_count[k]);
            end
        end
        for (int b = 0; b < BANDS; b++) begin
            $display("FIGURE band %0.1f %0.1f rays %0d largest_m %0.1f", b * BAND_DEG, (b + 1) * BAND_DEG, count[b],
                     worst[b]);
            if (worst_case[b] != "") begin
                $display("  worst %s", worst_case[b]);
            end
        end
    endtask

    initial begin
        longint unsigned seed = 1;
        int scenes = 20;
        int rays = 200;
        real lon_low = -180.0;
        real lon_high = 180.0;
        real tilt_max = 0.004;
        int any_yaw = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("scenes=%d", scenes));
        void'($value$plusargs("rays=%d", rays));
        void'($value$plusargs("lon_low=%f", lon_low));
        void'($value$plusargs("lon_high=%f", lon_high));
        void'($value$plusargs("tilt_max=%f", tilt_max));
        void'($value$plusargs("any_yaw=%d", any_yaw));
        void'($value$plusargs("min_deg=%f", min_deg));
        $display("sweep: seed %0d, %0d scenes of %0d rays, longitude %0.1f to %0.1f deg, tilt up to %0.4f rad, any yaw %0d, rays from %0.2f deg",
                 seed, scenes, rays, lon_low, lon_high, tilt_max, any_yaw, min_deg);
        given_case();
        sweep(seed, scenes, rays, lon_low, lon_high, tilt_max, any_yaw != 0);
        $finish;
    end

endmodule
