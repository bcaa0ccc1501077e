// Unit testbench of the CORDIC pair against the reference model and double precision
module cordic_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import kgeo_model_pkg::*;

    localparam int    LATENCY     = 23;
    localparam real   PI          = 3.14159265358979323846;
    localparam real   ANGLE_LSB   = PI / 8388608.0;
    localparam real   CORDIC_GAIN = 1.646760258;
    localparam real   ERROR_LIMIT = 16.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        in_valid = 1'b0;
    logic [23:0] px;
    logic [23:0] py;
    logic [23:0] zl;
    logic [31:0] tag;
    logic [11:0] amp;
    logic [3:0]  status;
    logic        out_valid;
    logic [23:0] lat;
    logic [23:0] lon;
    logic [31:0] out_tag;
    logic [11:0] out_amp;
    logic [3:0]  out_status;

    always #6.25 clk = ~clk;

    kgeo_cordic_pair dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .px        (px),
        .py        (py),
        .zl        (zl),
        .tag       (tag),
        .amp       (amp),
        .status    (status),
        .out_valid (out_valid),
        .lat       (lat),
        .lon       (lon),
        .out_tag   (out_tag),
        .out_amp   (out_amp),
        .out_status(out_status)
    );

    // Expected results in order
    typedef struct {
        logic [23:0] lat;
        logic [23:0] lon;
        logic [31:0] tag;
        logic [11:0] amp;
        logic [3:0]  status;
        longint      due;
    } expected_t;

    expected_t expected [$];
    longint    cycle = 0;
    int        errors = 0;
    int        checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Output check
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (expected.size() == 0) begin
                $error("out_valid with no event in flight at cycle %0d", cycle);
                errors++;
            end else begin
                expected_t head;
                head = expected.pop_front();
                checked++;
                if (cycle != head.due) begin
                    $error("tag %0d: out_valid at cycle %0d, due %0d", head.tag, cycle, head.due);
                    errors++;
                end
                if (lat !== head.lat || lon !== head.lon || out_tag !== head.tag || out_amp !== head.amp
                    || out_status !== head.status) begin
                    $error("tag %0d: got lat %h lon %h tag %0d amp %h status %h, expected lat %h lon %h amp %h status %h",
                           head.tag, lat, lon, out_tag, out_amp, out_status, head.lat, head.lon, head.amp,
                           head.status);
                    errors++;
                end
            end
        end
    end

    // One event, then gap - 1 idle cycles. Called on a falling edge, where
    // every input changes.
    task automatic send(input int x, input int y, input int z, input int gap);
        expected_t item;
        int model_lat;
        int model_lon;

        model_cordic(x, y, z, model_lat, model_lon);
        item.lat    = model_lat[23:0];
        item.lon    = model_lon[23:0];
        item.tag    = $urandom;
        item.amp    = 12'($urandom);
        item.status = 4'($urandom);

        item.due = cycle + LATENCY;
        expected.push_back(item);
        in_valid = 1'b1;
        px       = x[23:0];
        py       = y[23:0];
        zl       = z[23:0];
        tag      = item.tag;
        amp      = item.amp;
        status   = item.status;

        @(negedge clk);
        in_valid = 1'b0;
        px       = 24'hx;
        py       = 24'hx;
        zl       = 24'hx;
        tag      = 32'hx;
        amp      = 12'hx;
        status   = 4'hx;
        repeat (gap - 1) @(negedge clk);
    endtask

    function automatic int sext24(logic [23:0] value);
        return int'(signed'(value));
    endfunction

    function automatic longint nearest(real value);
        return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    endfunction

    // Surface point of the ellipsoid raised by h (8 m units), with the
    // lane's Zl scaling, in 8 m units
    task automatic surface(input real latitude_deg, input real longitude_deg, input int h,
                           output int x, output int y, output int z);
        real a;
        real b;
        real e2;
        real phi;
        real lambda;
        real radius;
        longint pz;
        longint kz;
        longint kz2;
        longint g2;

        a      = 6378137.0 + 8.0 * h;
        b      = 6378137.0 * (1.0 - 1.0 / 298.257223563) + 8.0 * h;
        e2     = 1.0 - (b * b) / (a * a);
        phi    = latitude_deg * PI / 180.0;
        lambda = longitude_deg * PI / 180.0;
        radius = a / $sqrt(1.0 - e2 * $sin(phi) * $sin(phi));
        x      = int'(nearest(radius * $cos(phi) * $cos(lambda) / 8.0));
        y      = int'(nearest(radius * $cos(phi) * $sin(lambda) / 8.0));
        pz     = nearest(radius * (1.0 - e2) * $sin(phi) / 8.0);
        kz     = 4208414 - ((longint'(h) * 297922) >>> 24);
        kz2    = (kz * kz) >>> 22;
        g2     = (kz2 * 6907013) >>> 22;
        z      = int'((pz * g2) >>> 22);
    endtask

    // Angle error against double precision, in LSB
    real worst_lat_error = 0.0;
    real worst_lon_error = 0.0;

    task automatic angle_error(input int x, input int y, input int z);
        int  model_lat;
        int  model_lon;
        real rho;
        real lon_error;
        real lat_error;

        model_cordic(x, y, z, model_lat, model_lon);
        rho       = $sqrt(real'(x) * real'(x) + real'(y) * real'(y));
        lon_error = real'(model_lon) - $atan2(real'(y), real'(x)) / ANGLE_LSB;
        if (lon_error > 8388608.0) begin
            lon_error = lon_error - 16777216.0;
        end
        if (lon_error < -8388608.0) begin
            lon_error = lon_error + 16777216.0;
        end
        lat_error = real'(model_lat) - $atan2(real'(z), CORDIC_GAIN * rho) / ANGLE_LSB;
        // Longitude error counts on the ground, scaled by the parallel's radius
        lon_error = lon_error * rho / 797267.0;
        if (lon_error < 0.0) lon_error = -lon_error;
        if (lat_error < 0.0) lat_error = -lat_error;
        if (lon_error > worst_lon_error) worst_lon_error = lon_error;
        if (lat_error > worst_lat_error) worst_lat_error = lat_error;
    endtask

    int x;
    int y;
    int z;
    int corner [6] = '{-8388608, -8388607, -1, 0, 1, 8388607};

    initial begin
        px     = '0;
        py     = '0;
        zl     = '0;
        tag    = '0;
        amp    = '0;
        status = '0;
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Corners of the input range, back to back at the closest spacing
        foreach (corner[i]) begin
            foreach (corner[j]) begin
                foreach (corner[k]) begin
                    send(corner[i], corner[j], corner[k], 6);
                end
            end
        end

        // Earth grid, including the poles, both axes and Py = 0
        for (int latitude = -90; latitude <= 90; latitude += 5) begin
            for (int longitude = -180; longitude <= 180; longitude += 15) begin
                surface(real'(latitude), real'(longitude), 0, x, y, z);
                send(x, y, z, 10);
                if (latitude > -90 && latitude < 90) begin
                    angle_error(x, y, z);
                end
            end
        end

        // Random surface points, half of them beyond 78 degrees
        for (int n = 0; n < 3000; n++) begin
            real latitude;
            real longitude;
            latitude  = real'($urandom_range(170000)) / 1000.0 - 85.0;
            if (n % 2 == 1) begin
                latitude = ($urandom_range(1) == 1 ? 1.0 : -1.0) * (78.0 + real'($urandom_range(4000)) / 1000.0);
            end
            longitude = real'($urandom_range(360000)) / 1000.0 - 180.0;
            if (n % 50 == 0) begin
                longitude = (n % 100 == 0) ? 0.0 : 180.0;
            end
            surface(latitude, longitude, int'($urandom_range(1999)), x, y, z);
            send(x, y, z, (n % 3 == 0) ? 6 : 10);
            angle_error(x, y, z);
        end

        // Random words over the full input range
        for (int n = 0; n < 3000; n++) begin
            send(sext24(24'($urandom)), sext24(24'($urandom)), sext24(24'($urandom)), 6 + n % 5);
        end

        // Reset with events in flight drops them, and an event in the first
        // cycle after it goes through
        send(1000, 2000, 3000, 7);
        send(-1000, 2000, 3000, 7);
        rst_n = 1'b0;
        expected.delete();
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        send(797267, 0, 0, 6);
        send(-797267, 0, 1320000, 6);
        repeat (LATENCY + 5) @(negedge clk);

        if (expected.size() != 0) begin
            $error("%0d results missing", expected.size());
            errors++;
        end
        if (worst_lat_error > ERROR_LIMIT || worst_lon_error > ERROR_LIMIT) begin
            $error("angle error beyond %0.1f LSB", ERROR_LIMIT);
            errors++;
        end
        $display("cordic_tb: %0d results checked, latency %0d cycles", checked, LATENCY);
        $display("cordic_tb: worst error against double precision: latitude %0.2f LSB, longitude %0.2f LSB on the ground",
                 worst_lat_error, worst_lon_error);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
