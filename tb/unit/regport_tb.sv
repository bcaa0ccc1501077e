// Unit testbench of the register port and the configuration unit
`timescale 1ns / 1ps

module regport_tb;

    localparam real CORE_HALF = 6.25;
    localparam real REG_HALF = 20.0;
    localparam int  TABLE_LATENCY_MAX = 16;
    localparam int  SLOW_TABLE_LATENCY_MAX = 48;
    localparam int  WINDOW_LATENCY_MAX = 12;
    localparam int  ACK_CYCLES_MAX = 12;
    localparam real RESET_NS = 160.0;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    real  core_half_ns = CORE_HALF;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;
    real  reg_phase_ns = 3.0;

    // A slower core clock (+core_half_ns) lets the acknowledge level lag the
    // next request, which the nominal clocks never show.
    initial begin
        void'($value$plusargs("core_half_ns=%f", core_half_ns));
        forever #(core_half_ns) clk_core = !clk_core;
    end

    initial begin
        void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
        #(reg_phase_ns);
        forever #(REG_HALF) clk_reg = !clk_reg;
    end

    logic rst_n;
    logic rst_sync_n;
    logic handshake_rst_pin_n;
    logic handshake_reg_rst_n;
    logic handshake_reg_rst_sync_n;
    logic handshake_core_rst_sync_n;

    assign handshake_rst_pin_n = rst_core_n & rst_reg_n;

    kgeo_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .scan_mode (1'b0),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n)
    );

    kgeo_reset_sync u_reset_handshake_reg (
        .clk       (clk_reg),
        .rst_pin_n (handshake_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n     (handshake_reg_rst_n),
        .rst_sync_n(handshake_reg_rst_sync_n)
    );

    kgeo_reset_sync u_reset_handshake_core (
        .clk       (clk_core),
        .rst_pin_n (handshake_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n     (),
        .rst_sync_n(handshake_core_rst_sync_n)
    );

    // Register port pins
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        cfg_req;
    logic        cfg_we;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

    kgeo_register_port u_port (
        .clk_reg                  (clk_reg),
        .handshake_reg_rst_n      (handshake_reg_rst_n),
        .handshake_reg_rst_sync_n (handshake_reg_rst_sync_n),
        .reg_req                  (reg_req),
        .reg_we                   (reg_we),
        .reg_addr                 (reg_addr),
        .reg_wdata                (reg_wdata),
        .reg_ack                  (reg_ack),
        .reg_rdata                (reg_rdata),
        .clk                      (clk_core),
        .rst_sync_n               (rst_sync_n),
        .handshake_core_rst_sync_n(handshake_core_rst_sync_n),
        .scan_en                  (1'b0),
        .cfg_req                  (cfg_req),
        .cfg_we                   (cfg_we),
        .cfg_addr                 (cfg_addr),
        .cfg_wdata                (cfg_wdata),
        .cfg_ack                  (cfg_ack),
        .cfg_rdata                (cfg_rdata)
    );

    // Configuration unit
    logic [31:0] align0;
    logic [31:0] align1;
    logic [31:0] align2;
    logic [31:0] align3;
    logic [15:0] center_col;
    logic [15:0] center_row;
    logic [23:0] pixel_scale;
    logic [23:0] distortion;
    logic [23:0] sat_x;
    logic [23:0] sat_y;
    logic [23:0] sat_z;
    logic [7:0]  height_scale;
    logic        tbl_req;
    logic        tbl_we;
    logic [11:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic        tbl_ack = 1'b0;
    logic [31:0] tbl_rdata = '0;
    logic        win_req;
    logic [7:0]  win_slot;
    logic [1:0]  win_word;
    logic        win_ack = 1'b0;
    logic [31:0] win_rdata = '0;
    logic        attitude_held = 1'b0;
    logic [31:0] attitude_newest = 32'd0;
    logic [15:0] attitude_dropped = 16'h0042;
    logic        events_in_flight = 1'b0;
    logic        result_pop = 1'b0;

    kgeo_config u_config (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (1'b0),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .align0          (align0),
        .align1          (align1),
        .align2          (align2),
        .align3          (align3),
        .center_col      (center_col),
        .center_row      (center_row),
        .pixel_scale     (pixel_scale),
        .distortion      (distortion),
        .sat_x           (sat_x),
        .sat_y           (sat_y),
        .sat_z           (sat_z),
        .height_scale    (height_scale),
        .tbl_req         (tbl_req),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .win_req         (win_req),
        .win_slot        (win_slot),
        .win_word        (win_word),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .attitude_held   (attitude_held),
        .attitude_newest (attitude_newest),
        .attitude_dropped(attitude_dropped),
        .events_in_flight(events_in_flight),
        .result_pop      (result_pop)
    );

    int errors = 0;
    logic checking = 1'b0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %0t ns: %s", $time, text);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // Table unit model
    // Height cells read back zero-extended, as the line-of-sight unit returns them.
    // A write lands in the cycle of its acknowledge, so it is whole or absent.
    // Every landed write must be one that the master issued.
    logic [31:0] table_words [4096];
    int          table_wait = 0;
    logic        table_pending = 1'b0;
    logic        table_we_seen;
    logic [11:0] table_addr_seen;
    logic [31:0] table_wdata_seen;
    logic [11:0] issued_addr [2];
    logic [31:0] issued_wdata [2];
    int          table_writes = 0;
    int          table_latency_max = TABLE_LATENCY_MAX;

    function automatic logic [31:0] table_pattern(input logic [11:0] address);
        return {address, 4'hC, ~address[7:0], address[7:0]};
    endfunction

    initial begin
        for (int address = 0; address < 4096; address++) begin
            table_words[address] = table_pattern(address[11:0]);
        end
    end

    always @(posedge clk_core) begin
        tbl_ack <= 1'b0;
        if (!rst_sync_n) begin
            table_pending <= 1'b0;
        end else if (tbl_req && !tbl_ack) begin
            if (!table_pending) begin
                table_pending <= 1'b1;
                table_wait <= $urandom_range(table_latency_max - 1, 0);
                table_we_seen <= tbl_we;
                table_addr_seen <= tbl_addr;
                table_wdata_seen <= tbl_wdata;
            end else begin
                if (tbl_we !== table_we_seen || tbl_addr !== table_addr_seen || tbl_wdata !== table_wdata_seen) begin
                    fail("table request fields moved while tbl_req was high");
                end
                if (table_wait == 0) begin
                    table_pending <= 1'b0;
                    tbl_ack <= 1'b1;
                    if (tbl_addr < 12'h400) begin
                        fail($sformatf("table request below 0x400: %h", tbl_addr));
                    end
                    if (tbl_we) begin
                        if (!((tbl_addr == issued_addr[0] && tbl_wdata == issued_wdata[0]) ||
                              (tbl_addr == issued_addr[1] && tbl_wdata == issued_wdata[1]))) begin
                            fail($sformatf("table write %h <= %h was never issued", tbl_addr, tbl_wdata));
                        end
                        table_words[tbl_addr] <= tbl_wdata;
                        table_writes++;
                        tbl_rdata <= $urandom();
                    end else begin
                        tbl_rdata <= tbl_addr[11] ? {24'd0, table_words[tbl_addr][7:0]} : table_words[tbl_addr];
                    end
                end else begin
                    table_wait <= table_wait - 1;
                end
            end
        end
    end

    // Attitude window model
    int          window_wait = 0;
    logic        window_pending = 1'b0;

    function automatic logic [31:0] window_pattern(input logic [7:0] slot, input logic [1:0] word);
        return {slot, 6'd0, word, ~slot, 8'h5A};
    endfunction

    always @(posedge clk_core) begin
        win_ack <= 1'b0;
        if (!rst_sync_n) begin
            window_pending <= 1'b0;
        end else if (win_req && !win_ack) begin
            if (!window_pending) begin
                window_pending <= 1'b1;
                window_wait <= $urandom_range(WINDOW_LATENCY_MAX - 1, 0);
            end else if (window_wait == 0) begin
                window_pending <= 1'b0;
                win_ack <= 1'b1;
                win_rdata <= window_pattern(win_slot, win_word);
            end else begin
                window_wait <= window_wait - 1;
            end
        end
    end

    // Core-side stability
    logic        cfg_req_last = 1'b0;
    logic [44:0] cfg_fields_last;
    logic        win_req_last = 1'b0;
    logic [9:0]  win_fields_last;

    always @(posedge clk_core) begin
        if (checking && cfg_req && cfg_req_last && {cfg_we, cfg_addr, cfg_wdata} !== cfg_fields_last) begin
            fail("cfg fields moved while cfg_req was high");
        end
        if (checking && win_req && win_req_last && {win_slot, win_word} !== win_fields_last) begin
            fail("window fields moved while win_req was high");
        end
        cfg_req_last <= cfg_req;
        cfg_fields_last <= {cfg_we, cfg_addr, cfg_wdata};
        win_req_last <= win_req;
        win_fields_last <= {win_slot, win_word};
    end

    // Pin rules
    logic reg_req_seen = 1'b0;
    logic reg_ack_seen = 1'b0;

    always @(posedge clk_reg) begin
        if (checking && reg_ack && !reg_ack_seen && !reg_req_seen) begin
            fail("reg_ack rose without a request");
        end
        if (checking && !reg_ack && reg_ack_seen && reg_req_seen && handshake_rst_pin_n) begin
            fail("reg_ack fell while reg_req was high");
        end
        reg_req_seen <= reg_req;
        reg_ack_seen <= reg_ack;
    end

    always @(negedge handshake_rst_pin_n) begin
        #0.5;
        if (checking && reg_ack !== 1'b0) begin
            fail("reg_ack not low in reset");
        end
    end

    always @(posedge clk_reg) begin
        if (checking && !handshake_rst_pin_n && reg_ack !== 1'b0) begin
            fail("reg_ack high in reset");
        end
    end

    // The held fields stay still while the clk_reg side is in reset.
    always @(posedge clk_reg) begin
        logic        in_reset;
        logic [44:0] fields;
        in_reset = !handshake_reg_rst_sync_n;
        fields = {u_port.held_we, u_port.held_addr, u_port.held_wdata};
        #1;
        if (checking && in_reset && fields !== {u_port.held_we, u_port.held_addr, u_port.held_wdata}) begin
            fail("held request fields moved in reset");
        end
    end

    // Master
    int  longest_access = 0;
    real finished_at = -1.0;

    task automatic raise(input logic we, input logic [11:0] address, input logic [31:0] data);
        #5;
        reg_req = 1'b1;
        reg_we = we;
        reg_addr = address;
        reg_wdata = data;
    endtask

    task automatic finish_access(output logic [31:0] rdata, input logic timed);
        int cycles;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b1);
        rdata = reg_rdata;
        if (timed && cycles > longest_access) begin
            longest_access = cycles;
        end
        if (timed && table_latency_max <= TABLE_LATENCY_MAX && core_half_ns == CORE_HALF && cycles > ACK_CYCLES_MAX) begin
            fail($sformatf("access to %h took %0d clk_reg cycles", reg_addr, cycles));
        end
        #5;
        reg_req = 1'b0;
        reg_we = $urandom();
        reg_addr = $urandom();
        reg_wdata = $urandom();
        do begin
            @(posedge clk_reg);
        end while (reg_ack !== 1'b0);
        finished_at = $realtime;
    endtask

    task automatic note_issue(input logic we, input logic [11:0] address, input logic [31:0] data);
        if (we && address >= 12'h400) begin
            issued_addr[1] = issued_addr[0];
            issued_wdata[1] = issued_wdata[0];
            issued_addr[0] = address;
            issued_wdata[0] = data;
        end
    endtask

    // The next request goes out in the cycle after reg_ack is seen low.
    task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
        if ($realtime != finished_at) begin
            @(posedge clk_reg);
        end
        note_issue(we, address, data);
        raise(we, address, data);
        finish_access(rdata, 1'b1);
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        access(1'b1, address, data, rdata);
        if (rdata !== 32'd0) begin
            fail($sformatf("reg_rdata %h after a write to %h", rdata, address));
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] rdata;
        access(1'b0, address, 32'hDEAD_BEEF, rdata);
        if (rdata !== expected) begin
            fail($sformatf("read %h gave %h, expected %h", address, rdata, expected));
        end
    endtask

    // Register map
    typedef struct {
        logic [11:0] address;
        logic [31:0] reset_value;
        logic [31:0] mask;
    } writable_t;

    writable_t writable [13] = '{
        '{12'h008, 32'h4000_0000, 32'hFFFF_FFFF},
        '{12'h009, 32'h0,         32'hFFFF_FFFF},
        '{12'h00A, 32'h0,         32'hFFFF_FFFF},
        '{12'h00B, 32'h0,         32'hFFFF_FFFF},
        '{12'h00C, 32'h8000,      32'h0000_FFFF},
        '{12'h00D, 32'h8000,      32'h0000_FFFF},
        '{12'h00E, 32'd3779571,   32'h00FF_FFFF},
        '{12'h00F, 32'h0,         32'h00FF_FFFF},
        '{12'h010, 32'd5270521,   32'h00FF_FFFF},
        '{12'h011, 32'h0,         32'h00FF_FFFF},
        '{12'h012, 32'h0,         32'h00FF_FFFF},
        '{12'h013, 32'd10,        32'h0000_00FF},
        '{12'h020, 32'h0,         32'h0000_00FF}
    };

    logic [31:0] shadow [13];

    task automatic shadow_reset();
        for (int index = 0; index < 13; index++) begin
            shadow[index] = writable[index].reset_value;
        end
    endtask

    function automatic logic [31:0] constant_outputs(input int index);
        case (index)
            0:  return align0;
            1:  return align1;
            2:  return align2;
            3:  return align3;
            4:  return {16'd0, center_col};
            5:  return {16'd0, center_row};
            6:  return {8'd0, pixel_scale};
            7:  return {8'd0, distortion};
            8:  return {8'd0, sat_x};
            9:  return {8'd0, sat_y};
            10: return {8'd0, sat_z};
            11: return {24'd0, height_scale};
            default: return {24'd0, win_slot};
        endcase
    endfunction

    task automatic check_registers();
        for (int index = 0; index < 13; index++) begin
            expect_read(writable[index].address, shadow[index]);
            if (index < 12 && constant_outputs(index) !== shadow[index]) begin
                fail($sformatf("constant %0d is %h, expected %h", index, constant_outputs(index), shadow[index]));
            end
        end
    endtask

    task automatic register_map_run();
        logic [31:0] data;

        shadow_reset();
        check_registers();
        expect_read(12'h000, 32'h4B47_0100);
        expect_read(12'h001, 32'd0);
        expect_read(12'h002, 32'd0);
        expect_read(12'h003, 32'h42);
        expect_read(12'h004, 32'd0);

        // Writable registers and their widths
        for (int round = 0; round < 3; round++) begin
            for (int index = 0; index < 13; index++) begin
                data = $urandom();
                write(writable[index].address, data);
                shadow[index] = data & writable[index].mask;
            end
            check_registers();
        end

        // Status inputs
        attitude_held = 1'b1;
        attitude_newest = 32'h1234_5C00;
        events_in_flight = 1'b1;
        expect_read(12'h001, 32'd3);
        expect_read(12'h002, 32'h1234_5C00);
        attitude_held = 1'b0;
        expect_read(12'h001, 32'd2);
        events_in_flight = 1'b0;
        expect_read(12'h001, 32'd0);
        attitude_newest = 32'd0;

        // Delivered results
        for (int count = 0; count < 37; count++) begin
            @(posedge clk_core);
            result_pop <= 1'b1;
            @(posedge clk_core);
            result_pop <= 1'b0;
        end
        expect_read(12'h004, 32'd37);

        // Read-only and unmapped addresses
        write(12'h000, 32'hFFFF_FFFF);
        write(12'h001, 32'hFFFF_FFFF);
        write(12'h004, 32'hFFFF_FFFF);
        write(12'h021, 32'hFFFF_FFFF);
        write(12'h005, 32'hFFFF_FFFF);
        write(12'h3FF, 32'hFFFF_FFFF);
        expect_read(12'h000, 32'h4B47_0100);
        expect_read(12'h004, 32'd37);
        expect_read(12'h005, 32'd0);
        expect_read(12'h007, 32'd0);
        expect_read(12'h014, 32'd0);
        expect_read(12'h025, 32'd0);
        expect_read(12'h3FF, 32'd0);
        check_registers();

        // Attitude window
        for (int slot = 0; slot < 256; slot += 37) begin
            write(12'h020, slot);
            for (int word = 0; word < 4; word++) begin
                expect_read(12'h021 + 12'(word), window_pattern(slot[7:0], word[1:0]));
            end
        end
        shadow[12] = 32'd222;

        // Knots and height cells
        for (int count = 0; count < 40; count++) begin
            logic [11:0] address;
            address = 12'h400 + 12'($urandom_range(3071, 0));
            data = $urandom();
            write(address, data);
            expect_read(address, address[11] ? {24'd0, data[7:0]} : data);
            expect_read(address ^ 12'h001, address[11] ? {24'd0, table_words[address ^ 12'h001][7:0]} : table_words[address ^ 12'h001]);
        end
    endtask

    // Resets across a transfer
    // The master either holds its request across the reset, when it must be
    // served once both resets end, or drops it as the reset begins.
    task automatic pulse_reset(input int kind, input real delay_ns);
        #(delay_ns);
        if (kind != 1) begin
            rst_core_n = 1'b0;
        end
        if (kind != 0) begin
            rst_reg_n = 1'b0;
        end
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
    endtask

    // A master that gives up its request may drive anything while in reset.
    task automatic scramble(input logic hold);
        if (!hold) begin
            wait (!handshake_rst_pin_n);
            #3;
            reg_we = $urandom();
            reg_addr = $urandom();
            reg_wdata = $urandom();
        end
    endtask

    task automatic reset_run(input int kind, input real step_ns, input real span_ns);
        logic [31:0] rdata;
        logic [31:0] previous;
        logic [31:0] data;
        logic [11:0] address;
        int          target;
        logic        hold;
        logic        core_cleared;

        core_cleared = kind != 1;
        for (real delay = 0.0; delay < span_ns; delay += step_ns) begin
            target = $urandom_range(2, 0);
            hold = $urandom();
            data = $urandom();
            case (target)
                0: address = 12'h400 + 12'($urandom_range(1023, 0));
                1: address = 12'h800 + 12'($urandom_range(2047, 0));
                default: address = 12'h011;
            endcase
            previous = target == 2 ? shadow[9] : table_words[address];

            @(posedge clk_reg);
            note_issue(1'b1, address, data);
            fork
                pulse_reset(kind, delay);
                raise(1'b1, address, data);
                scramble(hold);
            join

            if (hold) begin
                finish_access(rdata, 1'b0);
            end else begin
                reg_req = 1'b0;
            end
            if (reg_ack !== 1'b0) begin
                fail("reg_ack high after a dropped request");
            end

            // The first access after the reset ends
            if (core_cleared) begin
                shadow_reset();
            end
            if (!hold) begin
                expect_read(12'h010, shadow[8]);
            end
            if (target == 2) begin
                if (hold) begin
                    shadow[9] = data & 32'h00FF_FFFF;
                end else if (!core_cleared) begin
                    if (sat_y === (data & 32'h00FF_FFFF)) begin
                        shadow[9] = data & 32'h00FF_FFFF;
                    end else if (sat_y !== (previous & 32'h00FF_FFFF)) begin
                        fail($sformatf("SAT_Y is %h after an interrupted write of %h over %h", sat_y, data, previous));
                    end
                end
                expect_read(12'h011, shadow[9]);
            end else begin
                if (hold && table_words[address] !== data) begin
                    fail($sformatf("held write of %h to %h not served after reset", data, address));
                end
                if (table_words[address] !== data && table_words[address] !== previous) begin
                    fail($sformatf("table word %h is %h after a write of %h over %h", address, table_words[address], data, previous));
                end
                expect_read(address, address[11] ? {24'd0, table_words[address][7:0]} : table_words[address]);
            end
            expect_read(12'h000, 32'h4B47_0100);
        end
    endtask

    task automatic first_cycle_run();
        logic [31:0] rdata;
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 4; offset++) begin
                @(posedge clk_reg);
                if (kind != 1) begin
                    rst_core_n = 1'b0;
                end
                if (kind != 0) begin
                    rst_reg_n = 1'b0;
                end
                #(RESET_NS + 7.3 * offset);
                rst_core_n = 1'b1;
                rst_reg_n = 1'b1;
                if (kind != 1) begin
                    shadow_reset();
                end
                @(posedge clk_reg);
                note_issue(1'b1, 12'h401, 32'h0BAD_F00D + offset);
                raise(1'b1, 12'h401, 32'h0BAD_F00D + offset);
                finish_access(rdata, 1'b0);
                expect_read(12'h401, 32'h0BAD_F00D + offset);
                expect_read(12'h010, shadow[8]);
            end
        end
    endtask

    // Abandoned accesses seen
    int abandoned_count = 0;

    always @(posedge clk_core) begin
        if (u_port.busy && !u_port.abandoned && u_port.core_start === 1'b0 && !u_port.request_seen) begin
            abandoned_count++;
        end
    end

    // Watchdog
    initial begin
        #20ms;
        $fatal(1, "BENCH FAIL watchdog");
    end

    initial begin
        real step_ns;
        step_ns = 2.9;
        void'($value$plusargs("step_ns=%f", step_ns));
        if ($test$plusargs("slow_tables")) begin
            table_latency_max = SLOW_TABLE_LATENCY_MAX;
        end
        issued_addr[0] = '0;
        issued_addr[1] = '0;
        issued_wdata[0] = '0;
        issued_wdata[1] = '0;

        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #(RESET_NS + 30.0);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        checking = 1'b1;

        register_map_run();
        $display("register map done, longest access %0d clk_reg cycles", longest_access);

        for (int kind = 0; kind < 3; kind++) begin
            reset_run(kind, step_ns, 560.0);
            $display("reset kind %0d done, %0d table writes so far", kind, table_writes);
        end
        first_cycle_run();

        $display("longest access %0d clk_reg cycles, %0d abandoned accesses", longest_access, abandoned_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
