// Kosciusko-GEO event geolocation block
module kgeo #(
    parameter int LANES = 2
) (
    input  wire         clk_core,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_reg_n,

    input  wire         ev_valid,
    output logic        ev_ready,
    input  wire  [63:0] ev_data,

    input  wire         att_valid,
    output logic        att_ready,
    input  wire         att_last,
    input  wire  [31:0] att_data,

    output logic        res_valid,
    input  wire         res_ready,
    output logic [95:0] res_data,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire  [11:0] reg_addr,
    input  wire  [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire  [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets
    logic rst_n;
    logic rst_sync_n;
    logic handshake_rst_pin_n;
    logic handshake_reg_rst_n;
    logic handshake_reg_rst_sync_n;
    logic handshake_core_rst_sync_n;

    kgeo_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n)
    );

    // The register handshake spans both clocks, so either pin clears both sides.
    assign handshake_rst_pin_n = rst_core_n & rst_reg_n;

    kgeo_reset_sync u_reset_handshake_reg (
        .clk       (clk_reg),
        .rst_pin_n (handshake_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (handshake_reg_rst_n),
        .rst_sync_n(handshake_reg_rst_sync_n)
    );

    // Only the edge-aligned output is used here, so the core side of the
    // handshake changes state on clock edges alone.
    kgeo_reset_sync u_reset_handshake_core (
        .clk       (clk_core),
        .rst_pin_n (handshake_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (),
        .rst_sync_n(handshake_core_rst_sync_n)
    );

    // Register port and configuration
    logic        cfg_req;
    logic        cfg_we;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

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
    logic        tbl_ack;
    logic [31:0] tbl_rdata;

    logic        win_req;
    logic [7:0]  win_slot;
    logic [1:0]  win_word;
    logic        win_ack;
    logic [31:0] win_rdata;

    logic        attitude_held;
    logic [31:0] attitude_newest;
    logic [15:0] attitude_dropped;
    logic        events_in_flight;
    logic        result_pop;

    kgeo_register_port u_register_port (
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
        .scan_en                  (scan_en),
        .cfg_req                  (cfg_req),
        .cfg_we                   (cfg_we),
        .cfg_addr                 (cfg_addr),
        .cfg_wdata                (cfg_wdata),
        .cfg_ack                  (cfg_ack),
        .cfg_rdata                (cfg_rdata)
    );

    kgeo_config u_config (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (scan_en),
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

    // Event buffer and issue
    logic        head_valid;
    logic [63:0] head_data;
    logic        issue;

    kgeo_event_buffer u_event_buffer (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ev_valid  (ev_valid),
        .ev_ready  (ev_ready),
        .ev_data   (ev_data),
        .head_valid(head_valid),
        .head_data (head_data),
        .pop       (issue)
    );

    // Attitude at the event's time
    logic        q_valid;
    logic [23:0] q0;
    logic [23:0] q1;
    logic [23:0] q2;
    logic [23:0] q3;
    logic [1:0]  q_status;
    logic [31:0] q_tag;
    logic [11:0] q_amp;

    kgeo_attitude_store u_attitude (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .rst_sync_n(rst_sync_n),
        .scan_en   (scan_en),
        .att_valid (att_valid),
        .att_ready (att_ready),
        .att_last  (att_last),
        .att_data  (att_data),
        .issue     (issue),
        .tag       (head_data[63:32]),
        .amp       (head_data[11:0]),
        .q_valid   (q_valid),
        .q0        (q0),
        .q1        (q1),
        .q2        (q2),
        .q3        (q3),
        .q_status  (q_status),
        .q_tag     (q_tag),
        .q_amp     (q_amp),
        .align0    (align0),
        .align1    (align1),
        .align2    (align2),
        .align3    (align3),
        .win_req   (win_req),
        .win_slot  (win_slot),
        .win_word  (win_word),
        .win_ack   (win_ack),
        .win_rdata (win_rdata),
        .held      (attitude_held),
        .newest_tag(attitude_newest),
        .dropped   (attitude_dropped)
    );

    // Line of sight and height
    logic        los_valid;
    logic [23:0] los_x;
    logic [23:0] los_y;
    logic [15:0] los_h;

    kgeo_line_of_sight u_line_of_sight (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .rst_sync_n  (rst_sync_n),
        .scan_en     (scan_en),
        .issue       (issue),
        .row         (head_data[31:22]),
        .column      (head_data[21:12]),
        .los_valid   (los_valid),
        .x           (los_x),
        .y           (los_y),
        .h           (los_h),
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

    // Rotation into Earth-fixed axes
    logic        rot_valid;
    logic [23:0] rot_dx;
    logic [23:0] rot_dy;
    logic [23:0] rot_dz;
    logic [15:0] rot_h;
    logic [31:0] rot_tag;
    logic [11:0] rot_amp;
    logic [1:0]  rot_status;

    kgeo_rotation u_rotation (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .q_valid  (q_valid),
        .q0       (q0),
        .q1       (q1),
        .q2       (q2),
        .q3       (q3),
        .q_status (q_status),
        .q_tag    (q_tag),
        .q_amp    (q_amp),
        .los_valid(los_valid),
        .x        (los_x),
        .y        (los_y),
        .h        (los_h),
        .rot_valid(rot_valid),
        .dx       (rot_dx),
        .dy       (rot_dy),
        .dz       (rot_dz),
        .rot_h    (rot_h),
        .tag      (rot_tag),
        .amp      (rot_amp),
        .status   (rot_status)
    );

    // Solver lanes
    logic        cor_valid;
    logic [23:0] cor_px;
    logic [23:0] cor_py;
    logic [23:0] cor_zl;
    logic [31:0] cor_tag;
    logic [11:0] cor_amp;
    logic [3:0]  cor_status;

    kgeo_dispatch #(
        .LANES(LANES)
    ) u_dispatch (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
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
        .busy      (events_in_flight)
    );

    // Latitude and longitude
    logic        geo_valid;
    logic [23:0] geo_lat;
    logic [23:0] geo_lon;
    logic [31:0] geo_tag;
    logic [11:0] geo_amp;
    logic [3:0]  geo_status;

    kgeo_cordic_pair u_cordic (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (cor_valid),
        .px        (cor_px),
        .py        (cor_py),
        .zl        (cor_zl),
        .tag       (cor_tag),
        .amp       (cor_amp),
        .status    (cor_status),
        .out_valid (geo_valid),
        .lat       (geo_lat),
        .lon       (geo_lon),
        .out_tag   (geo_tag),
        .out_amp   (geo_amp),
        .out_status(geo_status)
    );

    // Result link
    kgeo_result_buffer u_result (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (geo_valid),
        .tag      (geo_tag),
        .lat      (geo_lat),
        .lon      (geo_lon),
        .amp      (geo_amp),
        .status   (geo_status),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data (res_data),
        .pop      (result_pop)
    );

    // Scan chains are stitched in layout.
    assign scan_out = 8'd0;

endmodule
