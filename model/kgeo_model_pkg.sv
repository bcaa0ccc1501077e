// Bit-exact reference model of the Kosciusko-GEO block
package kgeo_model_pkg;

    // Fixed constants
    localparam longint ONE = 64'sd4194304;
    localparam longint A0 = 64'sd797267;
    localparam longint KZ0 = 64'sd4208414;
    localparam longint KZ1 = 64'sd297922;
    localparam longint KC = 64'sd6907013;

    // Register map
    localparam int unsigned ADDR_ID = 12'h000;
    localparam int unsigned ADDR_STATUS = 12'h001;
    localparam int unsigned ADDR_ATT_NEWEST = 12'h002;
    localparam int unsigned ADDR_ATT_DROPPED = 12'h003;
    localparam int unsigned ADDR_EVENT_COUNT = 12'h004;
    localparam int unsigned ADDR_ALIGN_Q0 = 12'h008;
    localparam int unsigned ADDR_CENTER_COL = 12'h00C;
    localparam int unsigned ADDR_CENTER_ROW = 12'h00D;
    localparam int unsigned ADDR_PIXEL_SCALE = 12'h00E;
    localparam int unsigned ADDR_DISTORTION = 12'h00F;
    localparam int unsigned ADDR_SAT_X = 12'h010;
    localparam int unsigned ADDR_SAT_Y = 12'h011;
    localparam int unsigned ADDR_SAT_Z = 12'h012;
    localparam int unsigned ADDR_HEIGHT_SCALE = 12'h013;
    localparam int unsigned ADDR_ATT_SLOT = 12'h020;
    localparam int unsigned ADDR_ATT_WORD0 = 12'h021;
    localparam int unsigned ADDR_KNOT = 12'h400;
    localparam int unsigned ADDR_HEIGHT = 12'h800;

    localparam int unsigned ID_VALUE = 32'h4B470100;

    // Reset values
    localparam int unsigned RESET_ALIGN_Q0 = 32'h40000000;
    localparam int unsigned RESET_CENTER = 32'h8000;
    localparam int unsigned RESET_PIXEL_SCALE = 3779571;
    localparam int unsigned RESET_SAT_X = 5270521;
    localparam int unsigned RESET_HEIGHT_SCALE = 10;

    // Status bits of the result record
    localparam int STATUS_OFF_EARTH = 3;
    localparam int STATUS_LIMB = 2;
    localparam int STATUS_ATT_NONE = 1;
    localparam int STATUS_ATT_FALLBACK = 0;

    // Wide enough for the sum of four products of 32-bit words
    typedef logic signed [71:0] wide_t;

    // Arithmetic
    function automatic longint asr(longint value, int shift);
        return value >>> shift;
    endfunction

    function automatic longint sat24(longint value);
        if (value > 64'sd8388607) begin
            return 64'sd8388607;
        end
        if (value < -64'sd8388608) begin
            return -64'sd8388608;
        end
        return value;
    endfunction

    function automatic longint sat32(longint value);
        if (value > 64'sd2147483647) begin
            return 64'sd2147483647;
        end
        if (value < -64'sd2147483648) begin
            return -64'sd2147483648;
        end
        return value;
    endfunction

    function automatic longint sext24(longint value);
        logic [23:0] low;
        low = value[23:0];
        return longint'($signed(low));
    endfunction

    function automatic longint sext16(longint value);
        logic [15:0] low;
        low = value[15:0];
        return longint'($signed(low));
    endfunction

    function automatic longint sext22(longint value);
        logic [21:0] low;
        low = value[21:0];
        return longint'($signed(low));
    endfunction

    function automatic longint sext48(longint value);
        logic [47:0] low;
        low = value[47:0];
        return longint'($signed(low));
    endfunction

    function automatic longint sext28(longint value);
        logic [27:0] low;
        low = value[27:0];
        return longint'($signed(low));
    endfunction

    function automatic longint sext32(longint value);
        logic [31:0] low;
        low = value[31:0];
        return longint'($signed(low));
    endfunction

    // Square-root seed, Q2.21
    function automatic longint sqrt_seed(int index);
        case (index)
            4: return 3954428;
            5: return 3576914;
            6: return 3290283;
            7: return 3063087;
            8: return 2877269;
            9: return 2721624;
            10: return 2588781;
            11: return 2473666;
            12: return 2372657;
            13: return 2283090;
            14: return 2202956;
            15: return 2130709;
            default: return 0;
        endcase
    endfunction

    // CORDIC angles, pi / 2**23 per LSB
    function automatic longint cordic_angle(int index);
        case (index)
            0: return 2097152;
            1: return 1238021;
            2: return 654136;
            3: return 332050;
            4: return 166669;
            5: return 83416;
            6: return 41718;
            7: return 20860;
            8: return 10430;
            9: return 5215;
            10: return 2608;
            11: return 1304;
            12: return 652;
            13: return 326;
            14: return 163;
            15: return 81;
            16: return 41;
            17: return 20;
            18: return 10;
            19: return 5;
            20: return 3;
            21: return 1;
            default: return 0;
        endcase
    endfunction

    // Sample composition, c = q * a
    function automatic void model_compose(input int q[4], input int a[4], output int c[4]);
        wide_t qw[4];
        wide_t aw[4];
        wide_t sum[4];
        for (int i = 0; i < 4; i++) begin
            qw[i] = wide_t'(q[i]);
            aw[i] = wide_t'(a[i]);
        end

        sum[0] = qw[0] * aw[0] - qw[1] * aw[1] - qw[2] * aw[2] - qw[3] * aw[3];
        sum[1] = qw[0] * aw[1] + qw[1] * aw[0] + qw[2] * aw[3] - qw[3] * aw[2];
        sum[2] = qw[0] * aw[2] - qw[1] * aw[3] + qw[2] * aw[0] + qw[3] * aw[1];
        sum[3] = qw[0] * aw[3] + qw[1] * aw[2] - qw[2] * aw[1] + qw[3] * aw[0];

        // Clamp before narrowing to 64 bits
        for (int i = 0; i < 4; i++) begin
            wide_t shifted;
            shifted = sum[i] >>> 30;
            if (shifted > wide_t'(64'sd2147483647)) begin
                c[i] = 32'sh7FFFFFFF;
            end else if (shifted < wide_t'(-64'sd2147483648)) begin
                c[i] = 32'sh80000000;
            end else begin
                c[i] = int'(sat32(longint'(shifted)));
            end
        end
    endfunction

    // Attitude interpolation between stored words of slots k and k + 1
    function automatic void model_interpolate(input int ck[4], input int cn[4], input int w,
                                              output int q[4]);
        longint qk[4];
        longint qn[4];
        longint dot;
        longint weight;
        weight = longint'(w) & 64'd1023;

        dot = 0;
        for (int i = 0; i < 4; i++) begin
            qk[i] = asr(longint'(ck[i]), 8);
            qn[i] = asr(longint'(cn[i]), 8);
            dot += asr(longint'(ck[i]), 16) * asr(longint'(cn[i]), 16);
        end

        if (dot < 0) begin
            for (int i = 0; i < 4; i++) begin
                qn[i] = sat24(-qn[i]);
            end
        end

        for (int i = 0; i < 4; i++) begin
            q[i] = int'(sat24(qk[i] + asr((qn[i] - qk[i]) * weight, 10)));
        end
    endfunction

    // Bilinear residual of one knot component
    function automatic longint residual(longint k00, longint k01, longint k10, longint k11,
                                        longint fr, longint fc);
        longint a;
        longint b;
        a = k00 + asr((k01 - k00) * fc, 5);
        b = k10 + asr((k11 - k10) * fc, 5);
        return a + asr((b - a) * fr, 5);
    endfunction

    // Line of sight in the camera frame, (x, y, ONE)
    function automatic void model_los(input int row, col, center_col, center_row, pixel_scale,
                                      distortion, k00, k01, k10, k11, output int x, y);
        longint dc;
        longint dr;
        longint scale;
        longint coefficient;
        longint u;
        longint v;
        longint r2;
        longint f;
        longint ud;
        longint vd;
        longint fr;
        longint fc;
        longint res_x;
        longint res_y;

        scale = longint'(pixel_scale) & 64'hFFFFFF;
        coefficient = sext24(longint'(distortion));
        dc = (longint'(col) & 64'd1023) * 64 - (longint'(center_col) & 64'hFFFF);
        dr = (longint'(row) & 64'd1023) * 64 - (longint'(center_row) & 64'hFFFF);

        // Radial distortion
        u = sat24(asr(dc * scale, 18));
        v = sat24(asr(dr * scale, 18));
        r2 = sat24(asr(u * u + v * v, 22));
        f = sat24(ONE + asr(coefficient * r2, 22));
        ud = sat24(asr(u * f, 22));
        vd = sat24(asr(v * f, 22));

        // Knot residual
        fr = longint'(row) & 64'd31;
        fc = longint'(col) & 64'd31;
        res_x = residual(sext16(longint'(k00)), sext16(longint'(k01)),
                         sext16(longint'(k10)), sext16(longint'(k11)), fr, fc);
        res_y = residual(sext16(longint'(k00) >>> 16), sext16(longint'(k01) >>> 16),
                         sext16(longint'(k10) >>> 16), sext16(longint'(k11) >>> 16), fr, fc);

        x = int'(sat24(ud + res_x));
        y = int'(sat24(vd + res_y));
    endfunction

    // Camera frame to Earth-fixed direction
    function automatic void model_rotate(input int q[4], input int x, y, output int dx, dy, dz);
        longint qs[4];
        longint p01, p02, p03, p11, p12, p13, p22, p23, p33;
        longint r00, r01, r02, r10, r11, r12, r20, r21, r22;
        longint xs;
        longint ys;

        for (int i = 0; i < 4; i++) begin
            qs[i] = sext24(longint'(q[i]));
        end
        xs = sext24(longint'(x));
        ys = sext24(longint'(y));

        p01 = qs[0] * qs[1];
        p02 = qs[0] * qs[2];
        p03 = qs[0] * qs[3];
        p11 = qs[1] * qs[1];
        p12 = qs[1] * qs[2];
        p13 = qs[1] * qs[3];
        p22 = qs[2] * qs[2];
        p23 = qs[2] * qs[3];
        p33 = qs[3] * qs[3];

        r00 = sat24(ONE - asr(p22 + p33, 21));
        r01 = sat24(asr(p12 - p03, 21));
        r02 = sat24(asr(p13 + p02, 21));
        r10 = sat24(asr(p12 + p03, 21));
        r11 = sat24(ONE - asr(p11 + p33, 21));
        r12 = sat24(asr(p23 - p01, 21));
        r20 = sat24(asr(p13 - p02, 21));
        r21 = sat24(asr(p23 + p01, 21));
        r22 = sat24(ONE - asr(p11 + p22, 21));

        dx = int'(sat24(asr(r00 * xs + r01 * ys, 22) + r02));
        dy = int'(sat24(asr(r10 * xs + r11 * ys, 22) + r12));
        dz = int'(sat24(asr(r20 * xs + r21 * ys, 22) + r22));
    endfunction

    // Square root of the discriminant, D > 0
    function automatic longint discriminant_root(longint d);
        longint m;
        longint y0;
        longint x;
        longint g;
        longint r;
        int n;
        int k;

        // Even n that brings D * 2**n into [2**20, 2**22)
        n = -26;
        m = d >>> 26;
        for (int trial = -26; trial <= 20; trial += 2) begin
            longint scaled;
            scaled = (trial >= 0) ? (d <<< trial) : (d >>> (-trial));
            if (scaled >= 64'sd1048576 && scaled < 64'sd4194304) begin
                n = trial;
                m = scaled;
                break;
            end
        end

        y0 = sqrt_seed(int'((m >>> 18) & 64'd15));
        x = sat24(asr(m * y0, 21));
        g = y0;
        for (int step = 0; step < 3; step++) begin
            r = sat24(asr((64'sd1 <<< 43) - x * g, 22));
            x = sat24(x + asr(x * r, 22));
            g = sat24(g + asr(g * r, 22));
        end

        k = 11 + n / 2;
        if (k >= 0) begin
            return sat24(asr(x, k));
        end
        return sat24(x <<< (-k));
    endfunction

    // Ray and raised ellipsoid
    function automatic void model_solve(input int dx, dy, dz, h, sx, sy, sz,
                                        output int px, py, zl, output bit off_earth, limb);
        longint dxs, dys, dzv;
        longint sxs, sys, szv;
        longint hs;
        longint kz, dzs, szs, a_radius, a2, e, b, cn, cn24, d;
        longint sqrt_d;
        longint r0, w0, r1, w1, r;
        longint t;
        longint pz;
        longint kz2, g2;

        dxs = sext24(longint'(dx));
        dys = sext24(longint'(dy));
        dzv = sext24(longint'(dz));
        sxs = sext24(longint'(sx));
        sys = sext24(longint'(sy));
        szv = sext24(longint'(sz));
        hs = longint'(h) & 64'hFFFF;

        // Ray setup
        kz = sat24(KZ0 - asr(hs * KZ1, 24));
        dzs = sat24(asr(dzv * kz, 22));
        szs = sat24(asr(szv * kz, 22));
        a_radius = A0 + hs;
        a2 = sat24(asr(sext48(dxs * dxs + dys * dys + dzs * dzs), 22));
        e = sext24(a2 - ONE);
        b = sat24(asr(sext48(sxs * dxs + sys * dys + szs * dzs), 22));
        // Every lane sum is an accumulator word and wraps at 48 bits
        cn = sext48(a_radius * a_radius - sxs * sxs - sys * sys - szs * szs);
        cn24 = sat24(asr(cn, 22));
        d = sext48(b * b + cn + e * cn24);

        // A ray pointing away from the Earth meets it only behind the satellite
        off_earth = (d < 0) || (b >= 0);
        limb = !off_earth && (d < (64'sd1 <<< 36));
        sqrt_d = (d > 0) ? discriminant_root(d) : 0;

        // Reciprocal of a2; r0 is a 24-bit word
        r0 = sext24(2 * ONE - a2);
        w0 = sat24(asr((64'sd1 <<< 45) - a2 * r0, 22));
        r1 = sat24(asr(r0 * w0, 22));
        w1 = sat24(asr((64'sd1 <<< 45) - a2 * r1, 22));
        r = sat24(asr(r1 * w1, 22));

        // Range and surface point
        t = sat24(asr(sext48(-(b * r) - sqrt_d * r), 22));
        px = int'(sat24(sxs + asr(t * dxs, 22)));
        py = int'(sat24(sys + asr(t * dys, 22)));
        pz = sat24(szv + asr(t * dzv, 22));
        kz2 = sat24(asr(kz * kz, 22));
        g2 = sat24(asr(kz2 * KC, 22));
        zl = int'(sat24(asr(pz * g2, 22)));
    endfunction

    // One vectoring rotation on a 28-bit unsigned x and a 28-bit signed y
    function automatic void cordic_rotation(input int i, inout longint x, inout longint y,
                                            inout longint z);
        longint xs;
        xs = x;
        if (y >= 0) begin
            x = x + asr(y, i);
            y = y - asr(xs, i);
            z = z + cordic_angle(i);
        end else begin
            x = x - asr(y, i);
            y = y + asr(xs, i);
            z = z - cordic_angle(i);
        end
        x = x & 64'hFFFFFFF;
        y = sext28(y);
    endfunction

    // Longitude and geodetic latitude
    function automatic void model_cordic(input int px, py, zl, output int lat, lon);
        longint x;
        longint y;
        longint z;
        longint pxs;
        longint pys;

        pxs = sext24(longint'(px));
        pys = sext24(longint'(py));

        // Longitude, starting in the right half-plane
        if (pxs >= 0) begin
            x = 4 * pxs;
            y = 4 * pys;
            z = 0;
        end else begin
            x = -4 * pxs;
            y = -4 * pys;
            z = -(64'sd1 <<< 23);
        end
        for (int i = 0; i < 22; i++) begin
            cordic_rotation(i, x, y, z);
        end
        lon = int'(sext24(z));

        // Latitude from the horizontal radius
        y = 4 * sext24(longint'(zl));
        z = 0;
        for (int i = 0; i < 22; i++) begin
            cordic_rotation(i, x, y, z);
        end
        lat = int'(sext24(z));
    endfunction

    // Attitude store contents: valid bits, newest period, held flag, memories
    class kgeo_att_state;
        bit [255:0] valid;
        bit held;
        bit [21:0] newest;
        int unsigned words[1024];
        bit known[1024];

        function new();
            valid = '0;
            held = 1'b0;
            newest = '0;
            foreach (known[i]) begin
                known[i] = 1'b0;
                words[i] = 0;
            end
        endfunction

        function kgeo_att_state copy();
            kgeo_att_state other;
            other = new();
            other.valid = valid;
            other.held = held;
            other.newest = newest;
            other.words = words;
            other.known = known;
            return other;
        endfunction

        function bit same(kgeo_att_state other);
            if (other.valid != valid || other.held != held || other.newest != newest) begin
                return 1'b0;
            end
            for (int i = 0; i < 1024; i++) begin
                if (other.words[i] != words[i] || other.known[i] != known[i]) begin
                    return 1'b0;
                end
            end
            return 1'b1;
        endfunction
    endclass

    // Whole-block state
    class kgeo_model;
        int unsigned align[4];
        int unsigned center_col;
        int unsigned center_row;
        int unsigned pixel_scale;
        int unsigned distortion;
        int unsigned sat_x;
        int unsigned sat_y;
        int unsigned sat_z;
        int unsigned height_scale;
        int unsigned att_slot;

        int unsigned knot[1024];
        bit knot_known[1024];
        int unsigned height[2048];
        bit height_known[2048];

        kgeo_att_state att;
        int unsigned dropped;
        int run_length;
        int unsigned run_tag;
        int unsigned event_count;
        bit busy;

        // States around the last accepted sample: before it, with its valid
        // bits cleared but its words not yet written, and after it
        kgeo_att_state before_state;
        kgeo_att_state middle_state;

        // Intermediate values of the last event, for reports
        string last_trace;

        function new();
            att = new();
            foreach (knot_known[i]) begin
                knot_known[i] = 1'b0;
                knot[i] = 0;
            end
            foreach (height_known[i]) begin
                height_known[i] = 1'b0;
                height[i] = 0;
            end
            reset_core();
        endfunction

        // Core reset keeps the tables and the attitude memories
        function void reset_core();
            align[0] = RESET_ALIGN_Q0;
            align[1] = 0;
            align[2] = 0;
            align[3] = 0;
            center_col = RESET_CENTER;
            center_row = RESET_CENTER;
            pixel_scale = RESET_PIXEL_SCALE;
            distortion = 0;
            sat_x = RESET_SAT_X;
            sat_y = 0;
            sat_z = 0;
            height_scale = RESET_HEIGHT_SCALE;
            att_slot = 0;
            att.valid = '0;
            att.held = 1'b0;
            att.newest = '0;
            dropped = 0;
            run_length = 0;
            run_tag = 0;
            event_count = 0;
            busy = 1'b0;
            before_state = null;
            middle_state = null;
        endfunction

        function void reg_write(int unsigned addr, int unsigned data);
            addr &= 32'hFFF;
            if (addr >= ADDR_HEIGHT) begin
                height[addr - ADDR_HEIGHT] = data & 32'hFF;
                height_known[addr - ADDR_HEIGHT] = 1'b1;
            end else if (addr >= ADDR_KNOT) begin
                knot[addr - ADDR_KNOT] = data;
                knot_known[addr - ADDR_KNOT] = 1'b1;
            end else begin
                case (addr)
                    ADDR_ALIGN_Q0: align[0] = data;
                    ADDR_ALIGN_Q0 + 1: align[1] = data;
                    ADDR_ALIGN_Q0 + 2: align[2] = data;
                    ADDR_ALIGN_Q0 + 3: align[3] = data;
                    ADDR_CENTER_COL: center_col = data & 32'hFFFF;
                    ADDR_CENTER_ROW: center_row = data & 32'hFFFF;
                    ADDR_PIXEL_SCALE: pixel_scale = data & 32'hFFFFFF;
                    ADDR_DISTORTION: distortion = data & 32'hFFFFFF;
                    ADDR_SAT_X: sat_x = data & 32'hFFFFFF;
                    ADDR_SAT_Y: sat_y = data & 32'hFFFFFF;
                    ADDR_SAT_Z: sat_z = data & 32'hFFFFFF;
                    ADDR_HEIGHT_SCALE: height_scale = data & 32'hFF;
                    ADDR_ATT_SLOT: att_slot = data & 32'hFF;
                    default: ;
                endcase
            end
        endfunction

        function int unsigned reg_read(int unsigned addr);
            addr &= 32'hFFF;
            if (addr >= ADDR_HEIGHT) begin
                return height[addr - ADDR_HEIGHT];
            end
            if (addr >= ADDR_KNOT) begin
                return knot[addr - ADDR_KNOT];
            end
            case (addr)
                ADDR_ID: return ID_VALUE;
                ADDR_STATUS: return {30'd0, busy, att.held};
                ADDR_ATT_NEWEST: return att.held ? {att.newest, 10'd0} : 0;
                ADDR_ATT_DROPPED: return dropped;
                ADDR_EVENT_COUNT: return event_count;
                ADDR_ALIGN_Q0: return align[0];
                ADDR_ALIGN_Q0 + 1: return align[1];
                ADDR_ALIGN_Q0 + 2: return align[2];
                ADDR_ALIGN_Q0 + 3: return align[3];
                ADDR_CENTER_COL: return center_col;
                ADDR_CENTER_ROW: return center_row;
                ADDR_PIXEL_SCALE: return pixel_scale;
                ADDR_DISTORTION: return distortion;
                ADDR_SAT_X: return sat_x;
                ADDR_SAT_Y: return sat_y;
                ADDR_SAT_Z: return sat_z;
                ADDR_HEIGHT_SCALE: return height_scale;
                ADDR_ATT_SLOT: return att_slot;
                ADDR_ATT_WORD0: return att.words[att_slot * 4];
                ADDR_ATT_WORD0 + 1: return att.words[att_slot * 4 + 1];
                ADDR_ATT_WORD0 + 2: return att.words[att_slot * 4 + 2];
                ADDR_ATT_WORD0 + 3: return att.words[att_slot * 4 + 3];
                default: return 0;
            endcase
        endfunction

        // Tables and attitude memories have no reset value
        function bit reg_known(int unsigned addr);
            addr &= 32'hFFF;
            if (addr >= ADDR_HEIGHT) begin
                return height_known[addr - ADDR_HEIGHT];
            end
            if (addr >= ADDR_KNOT) begin
                return knot_known[addr - ADDR_KNOT];
            end
            if (addr >= ADDR_ATT_WORD0 && addr <= ADDR_ATT_WORD0 + 3) begin
                return att.known[att_slot * 4 + addr - ADDR_ATT_WORD0];
            end
            return 1'b1;
        endfunction

        function void count_drop();
            if (dropped < 65535) begin
                dropped++;
            end
        endfunction

        // One sample as seen on the link, up to and including att_last.
        // Returns 1 when the sample is stored. A sample of the wrong length
        // leaves a run of rejected samples as it is.
        function bit sample(int unsigned words[$]);
            int unsigned tag;
            bit [21:0] period;
            longint delta;
            bit restart;
            int q[4];
            int a[4];
            int c[4];
            int slot;

            if (words.size() != 5) begin
                count_drop();
                return 1'b0;
            end

            tag = words[0];
            if (tag[9:0] != 0) begin
                count_drop();
                run_length = 0;
                return 1'b0;
            end

            // Newer than the newest, or the third of a rejected run
            // Only samples at least 256 periods behind the newest count
            // towards a restart; a nearer one ends the run
            period = tag[31:10];
            restart = 1'b0;
            delta = 0;
            if (att.held) begin
                delta = sext22(longint'(period) - longint'(att.newest));
                if (delta < 1) begin
                    if (delta > -256) begin
                        run_length = 0;
                        count_drop();
                        return 1'b0;
                    end
                    if (run_length > 0 && tag == run_tag + 32'd1024) begin
                        run_length++;
                    end else begin
                        run_length = 1;
                    end
                    run_tag = tag;
                    if (run_length < 3) begin
                        count_drop();
                        return 1'b0;
                    end
                    restart = 1'b1;
                end
            end
            run_length = 0;

            // Clear the slots that the sample passes over
            before_state = att.copy();
            if (!att.held || restart || delta >= 256) begin
                att.valid = '0;
            end else begin
                for (longint p = longint'(att.newest) + 1; p <= longint'(att.newest) + delta; p++) begin
                    att.valid[p % 256] = 1'b0;
                end
            end
            middle_state = att.copy();

            // Compose and write
            for (int i = 0; i < 4; i++) begin
                q[i] = int'(words[i + 1]);
                a[i] = int'(align[i]);
            end
            model_compose(q, a, c);
            slot = int'(period[7:0]);
            for (int i = 0; i < 4; i++) begin
                att.words[slot * 4 + i] = c[i];
                att.known[slot * 4 + i] = 1'b1;
            end
            att.valid[slot] = 1'b1;
            att.newest = period;
            att.held = 1'b1;
            return 1'b1;
        endfunction

        // Interpolated quaternion and its two status bits
        function void lookup(kgeo_att_state state, int unsigned tag, output int q[4],
                             output bit [1:0] status);
            bit [21:0] period;
            longint d;
            int slot;
            int next_slot;
            int ck[4];
            int cn[4];

            period = tag[31:10];
            if (!state.held) begin
                q[0] = int'(ONE);
                q[1] = 0;
                q[2] = 0;
                q[3] = 0;
                status = 2'b11;
                return;
            end

            d = sext22(longint'(state.newest) - longint'(period));
            slot = int'(period[7:0]);
            next_slot = (slot + 1) % 256;
            if (d >= 1 && d <= 254 && state.valid[slot] && state.valid[next_slot]) begin
                for (int i = 0; i < 4; i++) begin
                    ck[i] = int'(state.words[slot * 4 + i]);
                    cn[i] = int'(state.words[next_slot * 4 + i]);
                end
                model_interpolate(ck, cn, int'(tag[9:0]), q);
                status = 2'b00;
                return;
            end

            // Newest sample without interpolation
            slot = int'(state.newest[7:0]);
            for (int i = 0; i < 4; i++) begin
                q[i] = int'(asr(longint'(int'(state.words[slot * 4 + i])), 8));
            end
            status = 2'b01;
        endfunction

        function bit [95:0] event_result_with(kgeo_att_state state, bit [63:0] ev);
            bit [31:0] tag;
            int row;
            int col;
            bit [11:0] amp;
            int q[4];
            bit [1:0] att_status;
            int i0, j0, i1, j1;
            int x, y;
            int h;
            int dx, dy, dz;
            int px, py, zl;
            bit off_earth;
            bit limb;
            int lat;
            int lon;

            tag = ev[63:32];
            row = int'(ev[31:22]);
            col = int'(ev[21:12]);
            amp = ev[11:0];

            lookup(state, tag, q, att_status);

            // Line of sight, residual knots clamped at the last row and column
            i0 = row >> 5;
            j0 = col >> 5;
            i1 = (i0 < 31) ? i0 + 1 : 31;
            j1 = (j0 < 31) ? j0 + 1 : 31;
            model_los(row, col, int'(center_col), int'(center_row), int'(pixel_scale),
                      int'(sext24(longint'(distortion))),
                      int'(knot[32 * i0 + j0]), int'(knot[32 * i0 + j1]),
                      int'(knot[32 * i1 + j0]), int'(knot[32 * i1 + j1]), x, y);
            h = int'(height[(row >> 4) * 32 + (col >> 5)] * height_scale);

            model_rotate(q, x, y, dx, dy, dz);
            model_solve(dx, dy, dz, h, int'(sext24(longint'(sat_x))), int'(sext24(longint'(sat_y))),
                        int'(sext24(longint'(sat_z))), px, py, zl, off_earth, limb);
            model_cordic(px, py, zl, lat, lon);
            last_trace = $sformatf("q %0d %0d %0d %0d, los %0d %0d, h %0d, d %0d %0d %0d, P %0d %0d, Zl %0d",
                                   q[0], q[1], q[2], q[3], x, y, h, dx, dy, dz, px, py, zl);
            if (off_earth) begin
                lat = 0;
                lon = 0;
            end

            return {tag, lat[23:0], lon[23:0], amp, off_earth, limb, att_status};
        endfunction

        function bit [95:0] event_result(bit [63:0] ev);
            return event_result_with(att, ev);
        endfunction

        // True when every table word that the event reads has been written
        function bit event_known(bit [63:0] ev);
            int row;
            int col;
            int i0, j0, i1, j1;
            row = int'(ev[31:22]);
            col = int'(ev[21:12]);
            i0 = row >> 5;
            j0 = col >> 5;
            i1 = (i0 < 31) ? i0 + 1 : 31;
            j1 = (j0 < 31) ? j0 + 1 : 31;
            return knot_known[32 * i0 + j0] && knot_known[32 * i0 + j1] &&
                   knot_known[32 * i1 + j0] && knot_known[32 * i1 + j1] &&
                   height_known[(row >> 4) * 32 + (col >> 5)];
        endfunction
    endclass

endpackage
