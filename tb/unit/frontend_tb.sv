// Unit testbench of the line of sight and the rotation against the reference model
module frontend_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import kgeo_model_pkg::*;

    localparam int LOS_LATENCY = 14;
    localparam int ATT_LATENCY = 12;
    localparam int ROT_LATENCY = 26;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_sync_n = 1'b0;
    logic scan_en = 1'b0;

    always #6.25 clk = ~clk;

    // Synchronous copy of the core reset, as the top level makes it
    always @(posedge clk) begin
        rst_sync_n <= rst_n;
    end

    // Stimulus
    logic        issue = 1'b0;
    logic [9:0]  row = '0;
    logic [9:0]  column = '0;
    logic [15:0] center_col = 16'h8000;
    logic [15:0] center_row = 16'h8000;
    logic [23:0] pixel_scale = 24'd3779571;
    logic [23:0] distortion = '0;
    logic [7:0]  height_scale = 8'd10;
    logic        tbl_req = 1'b0;
    logic        tbl_we = 1'b0;
    logic [11:0] tbl_addr = '0;
    logic [31:0] tbl_wdata = '0;
    logic        q_valid = 1'b0;
    logic [23:0] q_word [4];
    logic [1:0]  q_status = '0;
    logic [31:0] q_tag = '0;
    logic [11:0] q_amp = '0;

    // Results
    logic        los_valid;
    logic [23:0] x;
    logic [23:0] y;
    logic [15:0] h;
    logic        tbl_ack;
    logic [31:0] tbl_rdata;
    logic        rot_valid;
    logic [23:0] dx;
    logic [23:0] dy;
    logic [23:0] dz;
    logic [15:0] rot_h;
    logic [31:0] tag;
    logic [11:0] amp;
    logic [1:0]  status;

    kgeo_line_of_sight u_los (
        .clk         (clk),
        .rst_n       (rst_n),
        .rst_sync_n  (rst_sync_n),
        .scan_en     (scan_en),
        .issue       (issue),
        .row         (row),
        .column      (column),
        .los_valid   (los_valid),
        .x           (x),
        .y           (y),
        .h           (h),
        .center_col  (center_col),
        .center_row  (center_row),
        .pixel_scale (pixel_scale),
        .distortion  (distortion),
        .height_scale(height_scale),
        .tbl_req     (tbl_req),
        .tbl_we      (tbl_we),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_ack     (tbl_ack),
        .tbl_rdata   (tbl_rdata)
    );

    kgeo_rotation u_rot (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .q_valid  (q_valid),
        .q0       (q_word[0]),
        .q1       (q_word[1]),
        .q2       (q_word[2]),
        .q3       (q_word[3]),
        .q_status (q_status),
        .q_tag    (q_tag),
        .q_amp    (q_amp),
        .los_valid(los_valid),
        .x        (x),
        .y        (y),
        .h        (h),
        .rot_valid(rot_valid),
        .dx       (dx),
        .dy       (dy),
        .dz       (dz),
        .rot_h    (rot_h),
        .tag      (tag),
        .amp      (amp),
        .status   (status)
    );

    // Shadow of the tables
    int knot [32][32];
    int height_cell [64][32];

    // Expected results, by the cycle in which they are due
    typedef struct {
        longint     due;
        int         x;
        int         y;
        int         h;
    } los_expect_t;

    typedef struct {
        longint     due;
        int         dx;
        int         dy;
        int         dz;
        int         h;
        int         tag;
        int         amp;
        int         status;
    } rot_expect_t;

    typedef struct {
        longint     due;
        int         q [4];
        int         status;
        int         tag;
        int         amp;
        int         x;
        int         y;
        int         h;
    } att_drive_t;

    los_expect_t los_queue [$];
    rot_expect_t rot_queue [$];
    att_drive_t  att_queue [$];

    longint cycle = 0;
    int     errors = 0;
    int     los_checked = 0;
    int     rot_checked = 0;
    int     table_checked = 0;
    longint last_issue = -100;
    int     writes_kept = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int sext(int value, int width);
        return (value <<< (32 - width)) >>> (32 - width);
    endfunction

    // Checks, in the middle of each cycle
    always @(negedge clk) begin
        if (rst_sync_n && $isunknown({los_valid, rot_valid, tbl_ack})) begin
            $error("cycle %0d: a control output is unknown", cycle);
            errors++;
        end
        if ((los_valid && $isunknown({x, y, h})) ||
            (rot_valid && $isunknown({dx, dy, dz, rot_h, tag, amp, status})) ||
            (tbl_ack && $isunknown(tbl_rdata))) begin
            $error("cycle %0d: data presented with a valid is unknown", cycle);
            errors++;
        end
        if (los_valid) begin
            if (los_queue.size() == 0 || los_queue[0].due != cycle) begin
                $error("cycle %0d: unexpected los_valid", cycle);
                errors++;
            end else begin
                los_expect_t expect_los;
                expect_los = los_queue.pop_front();
                if (sext(int'(x), 24) != expect_los.x || sext(int'(y), 24) != expect_los.y ||
                    int'(h) != expect_los.h) begin
                    $error("cycle %0d: line of sight (%0d, %0d, %0d), expected (%0d, %0d, %0d)",
                           cycle, sext(int'(x), 24), sext(int'(y), 24), h,
                           expect_los.x, expect_los.y, expect_los.h);
                    errors++;
                end
                los_checked++;
            end
        end
        if (los_queue.size() != 0 && los_queue[0].due < cycle) begin
            $error("cycle %0d: line of sight due at %0d is missing", cycle, los_queue[0].due);
            errors++;
            void'(los_queue.pop_front());
        end

        if (rot_valid) begin
            if (rot_queue.size() == 0 || rot_queue[0].due != cycle) begin
                $error("cycle %0d: unexpected rot_valid", cycle);
                errors++;
            end else begin
                rot_expect_t expect_rot;
                expect_rot = rot_queue.pop_front();
                if (sext(int'(dx), 24) != expect_rot.dx || sext(int'(dy), 24) != expect_rot.dy ||
                    sext(int'(dz), 24) != expect_rot.dz || int'(rot_h) != expect_rot.h ||
                    int'(tag) != expect_rot.tag || int'(amp) != expect_rot.amp ||
                    int'(status) != expect_rot.status) begin
                    $error("cycle %0d: rotation (%0d, %0d, %0d) h %0d tag %h, expected (%0d, %0d, %0d) h %0d tag %h",
                           cycle, sext(int'(dx), 24), sext(int'(dy), 24), sext(int'(dz), 24), rot_h, tag,
                           expect_rot.dx, expect_rot.dy, expect_rot.dz, expect_rot.h, expect_rot.tag);
                    errors++;
                end
                rot_checked++;
            end
        end
        if (rot_queue.size() != 0 && rot_queue[0].due < cycle) begin
            $error("cycle %0d: rotation due at %0d is missing", cycle, rot_queue[0].due);
            errors++;
            void'(rot_queue.pop_front());
        end
    end

    // Attitude words, twelve cycles after issue
    always @(posedge clk) begin
        #1;
        q_valid = 1'b0;
        for (int index = 0; index < 4; index++) begin
            q_word[index] = 24'($urandom);
        end
        q_status = 2'($urandom);
        q_tag = $urandom;
        q_amp = 12'($urandom);
        if (att_queue.size() != 0 && att_queue[0].due == cycle) begin
            att_drive_t drive;
            rot_expect_t expect_rot;
            drive = att_queue.pop_front();
            q_valid = 1'b1;
            for (int index = 0; index < 4; index++) begin
                q_word[index] = 24'(drive.q[index]);
            end
            q_status = 2'(drive.status);
            q_tag = drive.tag;
            q_amp = 12'(drive.amp);
            model_rotate(drive.q, drive.x, drive.y, expect_rot.dx, expect_rot.dy, expect_rot.dz);
            expect_rot.due = cycle + ROT_LATENCY - ATT_LATENCY;
            expect_rot.h = drive.h;
            expect_rot.tag = drive.tag;
            expect_rot.amp = drive.amp;
            expect_rot.status = drive.status;
            rot_queue.push_back(expect_rot);
        end
    end

    // Quaternion of unit length in Q1.22, axis-aligned, or any words at all
    // Multiples of 2**11 give products on the 2**21 grid of the matrix terms.
    function automatic void pick_attitude(output int q [4]);
        case ($urandom_range(5))
            0: begin
                for (int index = 0; index < 4; index++) begin
                    q[index] = sext($urandom, 24);
                end
                if ($urandom_range(1) == 0) begin
                    q[$urandom_range(3)] = -8388608;
                end
            end
            1: begin
                for (int index = 0; index < 4; index++) begin
                    q[index] = (int'($urandom_range(4096)) - 2048) * 2048;
                end
            end
            2: begin
                for (int index = 0; index < 4; index++) begin
                    q[index] = 0;
                end
                q[$urandom_range(3)] = $urandom_range(1) == 0 ? 4194304 : -4194304;
                if ($urandom_range(1) == 0) begin
                    for (int index = 0; index < 4; index++) begin
                        q[index] = (int'($urandom_range(4)) - 2) * 2097152;
                    end
                end
            end
            default: begin
                real part [4];
                real norm;
                norm = 0.0;
                for (int index = 0; index < 4; index++) begin
                    part[index] = real'(int'($urandom_range(2000000)) - 1000000);
                    norm += part[index] * part[index];
                end
                norm = $sqrt(norm);
                for (int index = 0; index < 4; index++) begin
                    q[index] = int'(part[index] / norm * 4194304.0);
                end
            end
        endcase
    endfunction

    // Pixel, with the grid edges often
    function automatic int pick_pixel();
        case ($urandom_range(7))
            0: return 1023 - $urandom_range(40);
            1: return $urandom_range(40);
            2: return 32 * $urandom_range(31) + ($urandom_range(1) == 0 ? 0 : 31);
            default: return $urandom_range(1023);
        endcase
    endfunction

    // One event at the current cycle
    task automatic issue_event(input int event_row, input int event_col);
        int          knot_row;
        int          knot_col;
        int          next_row;
        int          next_col;
        los_expect_t expect_los;
        att_drive_t  drive;

        knot_row = event_row >> 5;
        knot_col = event_col >> 5;
        next_row = knot_row == 31 ? 31 : knot_row + 1;
        next_col = knot_col == 31 ? 31 : knot_col + 1;
        model_los(event_row, event_col, int'(center_col), int'(center_row), int'(pixel_scale),
                  int'(distortion), knot[knot_row][knot_col], knot[knot_row][next_col],
                  knot[next_row][knot_col], knot[next_row][next_col], expect_los.x, expect_los.y);
        expect_los.h = height_cell[event_row >> 4][event_col >> 5] * int'(height_scale);
        expect_los.due = cycle + LOS_LATENCY;
        los_queue.push_back(expect_los);

        pick_attitude(drive.q);
        drive.due = cycle + ATT_LATENCY;
        drive.status = int'($urandom_range(3));
        drive.tag = int'($urandom);
        drive.amp = int'($urandom_range(4095));
        drive.x = expect_los.x;
        drive.y = expect_los.y;
        drive.h = expect_los.h;
        att_queue.push_back(drive);

        issue = 1'b1;
        row = 10'(event_row);
        column = 10'(event_col);
        last_issue = cycle;
    endtask

    // Next cycle, with the event inputs idle
    task automatic next_cycle();
        @(posedge clk);
        #1;
        issue = 1'b0;
        row = 10'($urandom);
        column = 10'($urandom);
    endtask

    // Table access through the port, with a bound on its wait
    task automatic table_access(input bit write, input int address, input int data,
                                output int read_data);
        int waited;
        tbl_req = 1'b1;
        tbl_we = write;
        tbl_addr = 12'(address);
        tbl_wdata = data;
        waited = 0;
        while (!tbl_ack) begin
            @(negedge clk);
            if (tbl_ack) begin
                break;
            end
            waited++;
            if (waited > 8) begin
                $error("cycle %0d: table access to %h not acknowledged", cycle, address);
                errors++;
                break;
            end
        end
        read_data = int'(tbl_rdata);
        @(posedge clk);
        #1;
        tbl_req = 1'b0;
        tbl_we = 1'($urandom);
        tbl_addr = 12'($urandom);
        tbl_wdata = $urandom;
    endtask

    task automatic write_knot(input int knot_row, input int knot_col, input int value);
        int unused;
        table_access(1'b1, 'h400 + 32 * knot_row + knot_col, value, unused);
        knot[knot_row][knot_col] = value;
    endtask

    task automatic write_cell(input int cell_row, input int cell_col, input int value);
        int unused;
        table_access(1'b1, 'h800 + 32 * cell_row + cell_col, value, unused);
        height_cell[cell_row][cell_col] = value & 255;
    endtask

    task automatic check_table(input int address);
        int read_data;
        int expected;
        table_access(1'b0, address, int'($urandom), read_data);
        if (address >= 'h800) begin
            expected = height_cell[(address - 'h800) >> 5][address & 31];
        end else begin
            expected = knot[(address - 'h400) >> 5][address & 31];
        end
        if (read_data != expected) begin
            $error("cycle %0d: table read of %h gave %h, expected %h", cycle, address, read_data,
                   expected);
            errors++;
        end
        table_checked++;
    endtask

    // Knot word, with full-scale values now and then
    function automatic int pick_knot();
        case ($urandom_range(5))
            0: return 32'h7FFF8000;
            1: return 32'h80007FFF;
            2: return {16'($urandom_range(400) - 200), 16'($urandom_range(400) - 200)};
            default: return int'($urandom);
        endcase
    endfunction

    // Stream of events at a given spacing, with table reads and rewrites alongside
    task automatic run_events(input int count, input int min_gap, input int max_gap,
                              input bit table_traffic);
        fork
            begin
                for (int index = 0; index < count; index++) begin
                    int gap;
                    gap = int'($urandom_range(max_gap - min_gap)) + min_gap;
                    issue_event(pick_pixel(), pick_pixel());
                    repeat (gap) begin
                        next_cycle();
                    end
                end
            end
            begin
                if (table_traffic) begin
                    for (int index = 0; index < count; index++) begin
                        int address;
                        int unused;
                        address = 'h400 + int'($urandom_range('hBFF));
                        if ($urandom_range(1) == 0) begin
                            check_table(address);
                        end else if (address >= 'h800) begin
                            table_access(1'b1, address, height_cell[(address - 'h800) >> 5][address & 31] |
                                         (int'($urandom) & 32'hFFFFFF00), unused);
                        end else begin
                            table_access(1'b1, address, knot[(address - 'h400) >> 5][address & 31],
                                         unused);
                        end
                        repeat ($urandom_range(3)) begin
                            @(posedge clk);
                        end
                        #1;
                    end
                end
            end
        join
        repeat (ROT_LATENCY + 2) begin
            next_cycle();
        end
    endtask

    // Reset in mid-traffic, at some point within a cycle
    // Events in flight are dropped, so their expectations go with the reset.
    task automatic assert_reset();
        rst_n = 1'b0;
        los_queue.delete();
        rot_queue.delete();
        att_queue.delete();
    endtask

    task automatic reset_in_traffic();
        fork
            begin
                repeat ($urandom_range(40) + 5) begin
                    @(posedge clk);
                end
                #($urandom_range(12000) * 1ps);
                assert_reset();
                repeat ($urandom_range(3) + 2) begin
                    @(posedge clk);
                end
                #($urandom_range(12000) * 1ps);
                rst_n = 1'b1;
            end
            begin
                for (int index = 0; index < 80; index++) begin
                    if (rst_n && rst_sync_n && cycle - last_issue >= 10) begin
                        issue_event(pick_pixel(), pick_pixel());
                    end
                    next_cycle();
                end
            end
        join
        repeat (ROT_LATENCY + 2) begin
            next_cycle();
        end
    endtask

    // Reset next to a table write: the word is old or new, never a mix
    task automatic reset_at_write(input int offset);
        int address;
        int old_value;
        int new_value;
        int read_data;
        address = 'h400 + int'($urandom_range('h3FF));
        old_value = knot[(address - 'h400) >> 5][address & 31];
        new_value = ~old_value;
        fork
            begin
                tbl_req = 1'b1;
                tbl_we = 1'b1;
                tbl_addr = 12'(address);
                tbl_wdata = new_value;
                repeat (8) begin
                    @(posedge clk);
                end
            end
            begin
                #(offset * 1ps);
                assert_reset();
                @(posedge clk);
                #1;
                tbl_req = 1'b0;
            end
        join
        #1;
        tbl_req = 1'b0;
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1;

        // First cycle after the synchronous reset ends
        table_access(1'b0, address, 0, read_data);
        if (read_data != old_value && read_data != new_value) begin
            $error("table word %h is %h after a reset, neither %h nor %h", address, read_data,
                   old_value, new_value);
            errors++;
        end
        if (read_data == new_value) begin
            writes_kept++;
        end
        knot[(address - 'h400) >> 5][address & 31] = read_data;
        table_checked++;
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (4) begin
            @(posedge clk);
        end
        #1;
        rst_n = 1'b1;
        repeat (3) begin
            @(posedge clk);
        end
        #1;

        // Tables
        for (int knot_row = 0; knot_row < 32; knot_row++) begin
            for (int knot_col = 0; knot_col < 32; knot_col++) begin
                write_knot(knot_row, knot_col, pick_knot());
            end
        end
        for (int cell_row = 0; cell_row < 64; cell_row++) begin
            for (int cell_col = 0; cell_col < 32; cell_col++) begin
                write_cell(cell_row, cell_col, int'($urandom));
            end
        end
        for (int index = 0; index < 64; index++) begin
            check_table('h400 + int'($urandom_range('hBFF)));
        end

        // Reset constants, events at the full rate
        run_events(200, 10, 10, 1'b0);

        // Constants over their range, events with and without table traffic
        for (int setting = 0; setting < 12; setting++) begin
            center_col = 16'($urandom);
            center_row = 16'($urandom);
            pixel_scale = setting < 4 ? 24'($urandom_range(4000000, 3500000)) : 24'($urandom);
            distortion = setting % 3 == 0 ? 24'($urandom) : 24'(int'($urandom_range(200000)) - 100000);
            height_scale = 8'($urandom);
            run_events(100, 10, 13, setting % 2 == 1);
        end

        // Resets
        for (int index = 0; index < 6; index++) begin
            reset_in_traffic();
            run_events(20, 10, 10, 1'b1);
        end
        for (int offset = 0; offset < 75000; offset += 1100) begin
            reset_at_write(offset);
        end
        if (writes_kept == 0) begin
            $error("no table write completed next to a reset");
            errors++;
        end
        run_events(40, 10, 10, 1'b1);

        // Full-scale constants
        center_col = 16'hFFFF;
        center_row = 16'h0000;
        pixel_scale = 24'hFFFFFF;
        distortion = 24'h7FFFFF;
        height_scale = 8'hFF;
        run_events(50, 10, 10, 1'b0);
        distortion = 24'h800000;
        run_events(50, 10, 10, 1'b0);

        $display("frontend_tb: %0d line-of-sight results, %0d rotations, %0d table reads checked, %0d errors",
                 los_checked, rot_checked, table_checked, errors);
        if (errors != 0 || los_checked == 0 || rot_checked == 0) begin
            $fatal(1, "frontend_tb FAILED");
        end
        $display("frontend_tb PASSED");
        $finish;
    end

endmodule
