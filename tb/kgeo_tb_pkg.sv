// Double-precision geometry and random numbers for the testbench. The
// functions are kept out of line, because inlining them at every call site
// made the testbench take minutes to compile.
package kgeo_tb_pkg;

    // Same sequence in every simulator for a given seed
    class kgeo_tb_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = (seed == 0) ? 64'd1 : seed;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[47:16];
        endfunction

        function int range(int low, int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        function real uniform(real low, real high);
            return low + (high - low) * real'(next()) / 4294967296.0;
        endfunction
    endclass

    localparam real PI = 3.14159265358979323846;
    localparam real WGS84_A = 6378137.0;
    localparam real WGS84_B = 6356752.314245;
    localparam real METRES_PER_LSB = 8.0;
    localparam real GEO_RADIUS = 42164000.0;

    // Hamilton product, c = p * q
    function automatic void quat_mult(input real p[4], input real q[4], output real c[4]);
        /* verilator no_inline_task */
        c[0] = p[0] * q[0] - p[1] * q[1] - p[2] * q[2] - p[3] * q[3];
        c[1] = p[0] * q[1] + p[1] * q[0] + p[2] * q[3] - p[3] * q[2];
        c[2] = p[0] * q[2] - p[1] * q[3] + p[2] * q[0] + p[3] * q[1];
        c[3] = p[0] * q[3] + p[1] * q[2] - p[2] * q[1] + p[3] * q[0];
    endfunction

    function automatic void quat_normalize(inout real q[4]);
        /* verilator no_inline_task */
        real norm;
        norm = $sqrt(q[0] * q[0] + q[1] * q[1] + q[2] * q[2] + q[3] * q[3]);
        for (int i = 0; i < 4; i++) begin
            q[i] = q[i] / norm;
        end
    endfunction

    function automatic void quat_conjugate(input real q[4], output real c[4]);
        /* verilator no_inline_task */
        c[0] = q[0];
        c[1] = -q[1];
        c[2] = -q[2];
        c[3] = -q[3];
    endfunction

    // Rotation by an angle about a unit axis
    function automatic void quat_axis_angle(input real ax, ay, az, angle, output real q[4]);
        /* verilator no_inline_task */
        real norm;
        norm = $sqrt(ax * ax + ay * ay + az * az);
        q[0] = $cos(angle / 2.0);
        q[1] = $sin(angle / 2.0) * ax / norm;
        q[2] = $sin(angle / 2.0) * ay / norm;
        q[3] = $sin(angle / 2.0) * az / norm;
    endfunction

    // Quaternion of a rotation matrix given by its columns
    function automatic void quat_from_matrix(input real m[3][3], output real q[4]);
        /* verilator no_inline_task */
        real trace;
        real s;
        trace = m[0][0] + m[1][1] + m[2][2];
        if (trace > 0.0) begin
            s = 2.0 * $sqrt(1.0 + trace);
            q[0] = 0.25 * s;
            q[1] = (m[2][1] - m[1][2]) / s;
            q[2] = (m[0][2] - m[2][0]) / s;
            q[3] = (m[1][0] - m[0][1]) / s;
        end else if (m[0][0] > m[1][1] && m[0][0] > m[2][2]) begin
            s = 2.0 * $sqrt(1.0 + m[0][0] - m[1][1] - m[2][2]);
            q[0] = (m[2][1] - m[1][2]) / s;
            q[1] = 0.25 * s;
            q[2] = (m[0][1] + m[1][0]) / s;
            q[3] = (m[0][2] + m[2][0]) / s;
        end else if (m[1][1] > m[2][2]) begin
            s = 2.0 * $sqrt(1.0 + m[1][1] - m[0][0] - m[2][2]);
            q[0] = (m[0][2] - m[2][0]) / s;
            q[1] = (m[0][1] + m[1][0]) / s;
            q[2] = 0.25 * s;
            q[3] = (m[1][2] + m[2][1]) / s;
        end else begin
            s = 2.0 * $sqrt(1.0 + m[2][2] - m[0][0] - m[1][1]);
            q[0] = (m[1][0] - m[0][1]) / s;
            q[1] = (m[0][2] + m[2][0]) / s;
            q[2] = (m[1][2] + m[2][1]) / s;
            q[3] = 0.25 * s;
        end
    endfunction

    // Camera to Earth-fixed for a satellite on the equator at a longitude:
    // camera z towards the Earth's centre, x east, y south
    function automatic void quat_nadir(input real longitude, output real q[4]);
        /* verilator no_inline_task */
        real m[3][3];
        m[0][0] = -$sin(longitude);
        m[1][0] = $cos(longitude);
        m[2][0] = 0.0;
        m[0][1] = 0.0;
        m[1][1] = 0.0;
        m[2][1] = -1.0;
        m[0][2] = -$cos(longitude);
        m[1][2] = -$sin(longitude);
        m[2][2] = 0.0;
        quat_from_matrix(m, q);
    endfunction

    function automatic void quat_rotate(input real q[4], input real v[3], output real r[3]);
        /* verilator no_inline_task */
        real m00, m01, m02, m10, m11, m12, m20, m21, m22;
        m00 = 1.0 - 2.0 * (q[2] * q[2] + q[3] * q[3]);
        m01 = 2.0 * (q[1] * q[2] - q[0] * q[3]);
        m02 = 2.0 * (q[1] * q[3] + q[0] * q[2]);
        m10 = 2.0 * (q[1] * q[2] + q[0] * q[3]);
        m11 = 1.0 - 2.0 * (q[1] * q[1] + q[3] * q[3]);
        m12 = 2.0 * (q[2] * q[3] - q[0] * q[1]);
        m20 = 2.0 * (q[1] * q[3] - q[0] * q[2]);
        m21 = 2.0 * (q[2] * q[3] + q[0] * q[1]);
        m22 = 1.0 - 2.0 * (q[1] * q[1] + q[2] * q[2]);
        r[0] = m00 * v[0] + m01 * v[1] + m02 * v[2];
        r[1] = m10 * v[0] + m11 * v[1] + m12 * v[2];
        r[2] = m20 * v[0] + m21 * v[1] + m22 * v[2];
    endfunction

    function automatic real sext16_real(int unsigned word, int shift);
        /* verilator no_inline_task */
        logic [15:0] low;
        low = word >> shift;
        return real'($signed(low));
    endfunction

    // Camera-frame line of sight in exact arithmetic, (x, y) with z = 1
    function automatic void exact_los(input int row, col, input int unsigned center_col,
                                      center_row, pixel_scale, input int distortion,
                                      input int unsigned k00, k01, k10, k11,
                                      output real x, y);
        /* verilator no_inline_task */
        real u;
        real v;
        real r2;
        real f;
        real fr;
        real fc;
        real ax;
        real bx;
        real ay;
        real by;
        u = (real'(col * 64) - real'(center_col)) * real'(pixel_scale) / (2.0 ** 40);
        v = (real'(row * 64) - real'(center_row)) * real'(pixel_scale) / (2.0 ** 40);
        r2 = u * u + v * v;
        f = 1.0 + real'(distortion) / (2.0 ** 22) * r2;
        fr = real'(row % 32) / 32.0;
        fc = real'(col % 32) / 32.0;
        ax = sext16_real(k00, 0) + (sext16_real(k01, 0) - sext16_real(k00, 0)) * fc;
        bx = sext16_real(k10, 0) + (sext16_real(k11, 0) - sext16_real(k10, 0)) * fc;
        ay = sext16_real(k00, 16) + (sext16_real(k01, 16) - sext16_real(k00, 16)) * fc;
        by = sext16_real(k10, 16) + (sext16_real(k11, 16) - sext16_real(k10, 16)) * fc;
        x = u * f + (ax + (bx - ax) * fr) / (2.0 ** 22);
        y = v * f + (ay + (by - ay) * fr) / (2.0 ** 22);
    endfunction

    // Ray from the satellite (metres) against the ellipsoid raised by h
    // metres; geodetic latitude and longitude in radians
    function automatic bit exact_intersect(input real sat[3], input real dir[3], input real h,
                                           output real latitude, longitude);
        /* verilator no_inline_task */
        real a;
        real b;
        real k;
        real qa;
        real qb;
        real qc;
        real disc;
        real t;
        real p[3];
        a = WGS84_A + h;
        b = WGS84_B + h;
        k = a / b;
        qa = dir[0] * dir[0] + dir[1] * dir[1] + k * k * dir[2] * dir[2];
        qb = sat[0] * dir[0] + sat[1] * dir[1] + k * k * sat[2] * dir[2];
        qc = sat[0] * sat[0] + sat[1] * sat[1] + k * k * sat[2] * sat[2] - a * a;
        disc = qb * qb - qa * qc;
        latitude = 0.0;
        longitude = 0.0;
        if (disc < 0.0) begin
            return 1'b0;
        end
        t = (-qb - $sqrt(disc)) / qa;
        for (int i = 0; i < 3; i++) begin
            p[i] = sat[i] + t * dir[i];
        end
        longitude = $atan2(p[1], p[0]);
        latitude = $atan2(k * k * p[2], $sqrt(p[0] * p[0] + p[1] * p[1]));
        return 1'b1;
    endfunction

    // Point on the raised ellipsoid at a geodetic position
    function automatic void surface_point(input real latitude, longitude, h, output real p[3]);
        /* verilator no_inline_task */
        real a;
        real b;
        real n;
        a = WGS84_A + h;
        b = WGS84_B + h;
        n = a * a / $sqrt(a * a * $cos(latitude) ** 2 + b * b * $sin(latitude) ** 2);
        p[0] = n * $cos(latitude) * $cos(longitude);
        p[1] = n * $cos(latitude) * $sin(longitude);
        p[2] = (b * b) / (a * a) * n * $sin(latitude);
    endfunction

    function automatic real ground_distance(real lat1, lon1, lat2, lon2, h);
        /* verilator no_inline_task */
        real p1[3];
        real p2[3];
        surface_point(lat1, lon1, h, p1);
        surface_point(lat2, lon2, h, p2);
        return $sqrt((p1[0] - p2[0]) ** 2 + (p1[1] - p2[1]) ** 2 + (p1[2] - p2[2]) ** 2);
    endfunction

    // Angle word of the result, pi / 2**23 per LSB
    function automatic real angle_of(logic [23:0] word);
        /* verilator no_inline_task */
        return real'($signed(word)) * PI / (2.0 ** 23);
    endfunction

    // Body quaternion words of a sample, from the wanted camera-to-Earth
    // attitude, a small jitter and the alignment; also the composed attitude
    // that the block should form from them
    function automatic void body_sample(input real pointing[4], input real align[4],
                                        input real jitter_angle, input int sign_mode,
                                        input int period, output int unsigned words[5],
                                        output real composed[4]);
        /* verilator no_inline_task */
        real jitter[4];
        real camera[4];
        real body[4];
        real align_inverse[4];
        real angle;
        bit negate;
        angle = jitter_angle * $sin(real'(period) * 0.9);
        quat_axis_angle($cos(real'(period)), $sin(real'(period)), 0.4, angle, jitter);
        quat_mult(pointing, jitter, camera);
        quat_conjugate(align, align_inverse);
        quat_normalize(align_inverse);
        quat_mult(camera, align_inverse, body);

        // Either the usual sign, or a flip on every other sample
        negate = (sign_mode == 0) ? (body[0] < 0.0) : (period % 2 == 1);
        if (negate) begin
            for (int i = 0; i < 4; i++) begin
                body[i] = -body[i];
            end
        end
        words[0] = period << 10;
        for (int i = 0; i < 4; i++) begin
            words[i + 1] = to_q30(body[i]);
        end
        quat_mult(body, align, composed);
        quat_normalize(composed);
    endfunction

    function automatic int unsigned to_q30(real value);
        /* verilator no_inline_task */
        longint scaled;
        scaled = longint'($floor(value * (2.0 ** 30) + 0.5));
        if (scaled > 64'sd2147483647) begin
            scaled = 64'sd2147483647;
        end
        return int'(scaled);
    endfunction

endpackage
