// Latitude and longitude of a CORDIC pair, for the angle proof on either release
module cordic_angles (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [23:0] px,
    input  logic [23:0] py,
    input  logic [23:0] zl,
    output logic        out_valid,
    output logic [23:0] lat,
    output logic [23:0] lon
);

    kgeo_cordic_pair u_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .px        (px),
        .py        (py),
        .zl        (zl),
        .tag       ('0),
        .amp       ('0),
        .status    ('0),
        .out_valid (out_valid),
        .lat       (lat),
        .lon       (lon),
        .out_tag   (),
        .out_amp   (),
        .out_status()
    );

endmodule
