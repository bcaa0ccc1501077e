// Register port: the clk_reg handshake at the pins and its crossing into clk_core.
// The clk_reg side holds the request fields and raises a request level. The
// core side synchronizes it, copies the fields for the configuration unit and
// answers with an acknowledge level, keeping the read data still until clk_reg
// has taken it. Either reset pin clears both sides, and every state change
// after a reset happens on a clock edge.
module kgeo_register_port (
    input  wire         clk_reg,
    input  wire         handshake_reg_rst_n,
    input  wire         handshake_reg_rst_sync_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire  [11:0] reg_addr,
    input  wire  [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         handshake_core_rst_sync_n,
    input  wire         scan_en,
    output logic        cfg_req,
    output logic        cfg_we,
    output logic [11:0] cfg_addr,
    output logic [31:0] cfg_wdata,
    input  wire         cfg_ack,
    input  wire  [31:0] cfg_rdata
);

    logic        running;
    logic        request;
    logic        acknowledged;
    logic        acknowledge_seen;
    logic        reg_start;
    logic        reg_finish;
    logic        reg_hold_next;
    logic        held_clk;
    logic        reply_clk;
    logic        held_we;
    logic [11:0] held_addr;
    logic [31:0] held_wdata;

    logic        acknowledge;
    logic        request_seen;
    logic        busy;
    logic        abandoned;
    logic        core_start;
    logic        core_reply;
    logic        copy_clk;
    logic        rdata_clk;
    logic [31:0] core_rdata;

    // clk_reg side
    kgeo_sync u_acknowledge_sync (
        .clk  (clk_reg),
        .rst_n(handshake_reg_rst_sync_n),
        .d    (acknowledge),
        .q    (acknowledge_seen)
    );

    // The held fields load only while the port runs, so they stay still from
    // the reset edge until the core has seen the reset. A new request also
    // waits until the core has dropped the previous acknowledge.
    assign reg_start = running & reg_req & !request & !acknowledged & !acknowledge_seen;
    assign reg_finish = request & acknowledge_seen;
    assign reg_hold_next = reg_finish | (acknowledged & reg_req);

    always_ff @(posedge clk_reg or negedge handshake_reg_rst_sync_n) begin
        if (!handshake_reg_rst_sync_n) begin
            running <= 1'b0;
            request <= 1'b0;
            acknowledged <= 1'b0;
        end else begin
            running <= 1'b1;
            request <= reg_start | (request & !acknowledge_seen);
            acknowledged <= reg_hold_next;
        end
    end

    // Pin copy of the acknowledge state
    // It is cleared as soon as a reset pin falls, so the master sees reg_ack
    // low for the whole reset, while the state behind it changes only after
    // clock edges.
    always_ff @(posedge clk_reg or negedge handshake_reg_rst_n) begin
        if (!handshake_reg_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= reg_hold_next;
        end
    end

    // Held request fields
    kgeo_clock_gate u_held_gate (
        .clk        (clk_reg),
        .enable     (reg_start),
        .test_enable(scan_en),
        .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_we <= reg_we;
        held_addr <= reg_addr;
        held_wdata <= reg_wdata;
    end

    // Read data at the pins
    kgeo_clock_gate u_reply_gate (
        .clk        (clk_reg),
        .enable     (reg_finish),
        .test_enable(scan_en),
        .gated_clk  (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        reg_rdata <= core_rdata;
    end

    // clk_core side
    kgeo_sync u_request_sync (
        .clk  (clk),
        .rst_n(handshake_core_rst_sync_n),
        .d    (request),
        .q    (request_seen)
    );

    // The request stays high until it is acknowledged, so request_seen falling
    // during an access means a reset on the clk_reg side. The access is then
    // marked abandoned but stays with the configuration unit until it
    // acknowledges, so a table write is never cut short, and the reply is dropped.
    assign core_start = request_seen & !busy & !acknowledge;
    assign core_reply = busy & cfg_ack & !abandoned & request_seen;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            busy <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            busy <= core_start | (busy & !cfg_ack);
            abandoned <= busy & !cfg_ack & (abandoned | !request_seen);
        end
    end

    always_ff @(posedge clk or negedge handshake_core_rst_sync_n) begin
        if (!handshake_core_rst_sync_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= core_reply | (acknowledge & request_seen);
        end
    end

    // Core copy of the request
    kgeo_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (core_start),
        .test_enable(scan_en),
        .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        cfg_we <= held_we;
        cfg_addr <= held_addr;
        cfg_wdata <= held_wdata;
    end

    assign cfg_req = busy;

    // Reply data held for clk_reg
    kgeo_clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (core_reply),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        core_rdata <= cfg_rdata;
    end

endmodule
