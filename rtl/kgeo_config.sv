// Configuration unit: the register map behind the register port.
// Registers answer in the cycle the request arrives. Table addresses go to the
// line-of-sight unit and the attitude window to the attitude store, and those
// accesses end when the unit acknowledges. Every unit request is cleared by
// rst_sync_n on a clock edge, and its address and data come from the port's
// held copy, so a reset removes the request before any field can change.
module kgeo_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire  [11:0] cfg_addr,
    input  wire  [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic [31:0] align0,
    output logic [31:0] align1,
    output logic [31:0] align2,
    output logic [31:0] align3,
    output logic [15:0] center_col,
    output logic [15:0] center_row,
    output logic [23:0] pixel_scale,
    output logic [23:0] distortion,
    output logic [23:0] sat_x,
    output logic [23:0] sat_y,
    output logic [23:0] sat_z,
    output logic [7:0]  height_scale,

    output logic        tbl_req,
    output logic        tbl_we,
    output logic [11:0] tbl_addr,
    output logic [31:0] tbl_wdata,
    input  wire         tbl_ack,
    input  wire  [31:0] tbl_rdata,

    output logic        win_req,
    output logic [7:0]  win_slot,
    output logic [1:0]  win_word,
    input  wire         win_ack,
    input  wire  [31:0] win_rdata,

    input  wire         attitude_held,
    input  wire  [31:0] attitude_newest,
    input  wire  [15:0] attitude_dropped,
    input  wire         events_in_flight,
    input  wire         result_pop
);

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_STATUS       = 12'h001;
    localparam logic [11:0] ADDR_ATT_NEWEST   = 12'h002;
    localparam logic [11:0] ADDR_ATT_DROPPED  = 12'h003;
    localparam logic [11:0] ADDR_EVENT_COUNT  = 12'h004;
    localparam logic [11:0] ADDR_ALIGN_Q0     = 12'h008;
    localparam logic [11:0] ADDR_ALIGN_Q1     = 12'h009;
    localparam logic [11:0] ADDR_ALIGN_Q2     = 12'h00A;
    localparam logic [11:0] ADDR_ALIGN_Q3     = 12'h00B;
    localparam logic [11:0] ADDR_CENTER_COL   = 12'h00C;
    localparam logic [11:0] ADDR_CENTER_ROW   = 12'h00D;
    localparam logic [11:0] ADDR_PIXEL_SCALE  = 12'h00E;
    localparam logic [11:0] ADDR_DISTORTION   = 12'h00F;
    localparam logic [11:0] ADDR_SAT_X        = 12'h010;
    localparam logic [11:0] ADDR_SAT_Y        = 12'h011;
    localparam logic [11:0] ADDR_SAT_Z        = 12'h012;
    localparam logic [11:0] ADDR_HEIGHT_SCALE = 12'h013;
    localparam logic [11:0] ADDR_ATT_SLOT     = 12'h020;
    localparam logic [11:0] ADDR_ATT_WORD0    = 12'h021;
    localparam logic [11:0] ADDR_ATT_WORD3    = 12'h024;

    localparam logic [31:0] BLOCK_ID = 32'h4B47_0100;

    // Register write enables, one clock gate each
    localparam int WRITABLE = 13;

    logic                table_access;
    logic                window_access;
    logic                register_write;
    logic [WRITABLE-1:0] write_enable;
    logic [WRITABLE-1:0] register_clk;
    logic [7:0]          att_slot;
    logic [31:0]         event_count;
    logic                count_clk;
    logic                slot_clk;
    logic [31:0]         register_rdata;

    // Access decode
    assign table_access = cfg_addr[11:10] != 2'b00;
    assign window_access = !cfg_we && cfg_addr >= ADDR_ATT_WORD0 && cfg_addr <= ADDR_ATT_WORD3;
    assign register_write = cfg_req & cfg_we & !table_access;

    assign write_enable[0]  = register_write && cfg_addr == ADDR_ALIGN_Q0;
    assign write_enable[1]  = register_write && cfg_addr == ADDR_ALIGN_Q1;
    assign write_enable[2]  = register_write && cfg_addr == ADDR_ALIGN_Q2;
    assign write_enable[3]  = register_write && cfg_addr == ADDR_ALIGN_Q3;
    assign write_enable[4]  = register_write && cfg_addr == ADDR_CENTER_COL;
    assign write_enable[5]  = register_write && cfg_addr == ADDR_CENTER_ROW;
    assign write_enable[6]  = register_write && cfg_addr == ADDR_PIXEL_SCALE;
    assign write_enable[7]  = register_write && cfg_addr == ADDR_DISTORTION;
    assign write_enable[8]  = register_write && cfg_addr == ADDR_SAT_X;
    assign write_enable[9]  = register_write && cfg_addr == ADDR_SAT_Y;
    assign write_enable[10] = register_write && cfg_addr == ADDR_SAT_Z;
    assign write_enable[11] = register_write && cfg_addr == ADDR_HEIGHT_SCALE;
    assign write_enable[12] = register_write && cfg_addr == ADDR_ATT_SLOT;

    for (genvar index = 0; index < WRITABLE; index++) begin : g_register_gate
        kgeo_clock_gate u_gate (
            .clk        (clk),
            .enable     (write_enable[index]),
            .test_enable(scan_en),
            .gated_clk  (register_clk[index])
        );
    end

    // Writable registers
    always_ff @(posedge register_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            align0 <= 32'h4000_0000;
        end else begin
            align0 <= cfg_wdata;
        end
    end

    always_ff @(posedge register_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            align1 <= '0;
        end else begin
            align1 <= cfg_wdata;
        end
    end

    always_ff @(posedge register_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            align2 <= '0;
        end else begin
            align2 <= cfg_wdata;
        end
    end

    always_ff @(posedge register_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            align3 <= '0;
        end else begin
            align3 <= cfg_wdata;
        end
    end

    always_ff @(posedge register_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            center_col <= 16'h8000;
        end else begin
            center_col <= cfg_wdata[15:0];
        end
    end

    always_ff @(posedge register_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            center_row <= 16'h8000;
        end else begin
            center_row <= cfg_wdata[15:0];
        end
    end

    always_ff @(posedge register_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            pixel_scale <= 24'd3779571;
        end else begin
            pixel_scale <= cfg_wdata[23:0];
        end
    end

    always_ff @(posedge register_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            distortion <= '0;
        end else begin
            distortion <= cfg_wdata[23:0];
        end
    end

    always_ff @(posedge register_clk[8] or negedge rst_n) begin
        if (!rst_n) begin
            sat_x <= 24'd5270521;
        end else begin
            sat_x <= cfg_wdata[23:0];
        end
    end

    always_ff @(posedge register_clk[9] or negedge rst_n) begin
        if (!rst_n) begin
            sat_y <= '0;
        end else begin
            sat_y <= cfg_wdata[23:0];
        end
    end

    always_ff @(posedge register_clk[10] or negedge rst_n) begin
        if (!rst_n) begin
            sat_z <= '0;
        end else begin
            sat_z <= cfg_wdata[23:0];
        end
    end

    always_ff @(posedge register_clk[11] or negedge rst_n) begin
        if (!rst_n) begin
            height_scale <= 8'd10;
        end else begin
            height_scale <= cfg_wdata[7:0];
        end
    end

    always_ff @(posedge register_clk[12] or negedge rst_n) begin
        if (!rst_n) begin
            att_slot <= '0;
        end else begin
            att_slot <= cfg_wdata[7:0];
        end
    end

    // Delivered results
    kgeo_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (result_pop),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count <= '0;
        end else begin
            event_count <= event_count + 32'd1;
        end
    end

    // Unit requests
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            tbl_req <= 1'b0;
            win_req <= 1'b0;
        end else begin
            tbl_req <= (tbl_req & !tbl_ack) | (cfg_req & table_access & !tbl_req);
            win_req <= (win_req & !win_ack) | (cfg_req & window_access & !win_req);
        end
    end

    assign tbl_we = cfg_we;
    assign tbl_addr = cfg_addr;
    assign tbl_wdata = cfg_wdata;

    // The window slot is copied when the read starts, so that a reset of
    // ATT_SLOT never moves the address under a pending request.
    kgeo_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (cfg_req & window_access & !win_req),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        win_slot <= att_slot;
    end

    assign win_word = cfg_addr[1:0] - 2'd1;

    // Acknowledge
    always_comb begin
        cfg_ack = 1'b0;
        if (tbl_req) begin
            cfg_ack = tbl_ack;
        end else if (win_req) begin
            cfg_ack = win_ack;
        end else if (cfg_req && !table_access && !window_access) begin
            cfg_ack = 1'b1;
        end
    end

    // Register read
    always_comb begin
        case (cfg_addr)
            ADDR_ID:           register_rdata = BLOCK_ID;
            ADDR_STATUS:       register_rdata = {30'd0, events_in_flight, attitude_held};
            ADDR_ATT_NEWEST:   register_rdata = attitude_newest;
            ADDR_ATT_DROPPED:  register_rdata = {16'd0, attitude_dropped};
            ADDR_EVENT_COUNT:  register_rdata = event_count;
            ADDR_ALIGN_Q0:     register_rdata = align0;
            ADDR_ALIGN_Q1:     register_rdata = align1;
            ADDR_ALIGN_Q2:     register_rdata = align2;
            ADDR_ALIGN_Q3:     register_rdata = align3;
            ADDR_CENTER_COL:   register_rdata = {16'd0, center_col};
            ADDR_CENTER_ROW:   register_rdata = {16'd0, center_row};
            ADDR_PIXEL_SCALE:  register_rdata = {8'd0, pixel_scale};
            ADDR_DISTORTION:   register_rdata = {8'd0, distortion};
            ADDR_SAT_X:        register_rdata = {8'd0, sat_x};
            ADDR_SAT_Y:        register_rdata = {8'd0, sat_y};
            ADDR_SAT_Z:        register_rdata = {8'd0, sat_z};
            ADDR_HEIGHT_SCALE: register_rdata = {24'd0, height_scale};
            ADDR_ATT_SLOT:     register_rdata = {24'd0, att_slot};
            default:           register_rdata = 32'd0;
        endcase
    end

    // Read data, zero after a write
    always_comb begin
        if (cfg_we) begin
            cfg_rdata = 32'd0;
        end else if (tbl_req) begin
            cfg_rdata = tbl_rdata;
        end else if (win_req) begin
            cfg_rdata = win_rdata;
        end else begin
            cfg_rdata = register_rdata;
        end
    end

endmodule
