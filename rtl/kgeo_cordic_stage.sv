// Two vectoring CORDIC rotations with fixed shifts and their stage register
module kgeo_cordic_stage #(
    parameter int SHIFT       = 0,
    parameter int X_IN_WIDTH  = 27,
    parameter int X_WIDTH     = 27,
    parameter int Y_IN_WIDTH  = 28,
    parameter int Y_MID_WIDTH = 28,
    parameter int Y_WIDTH     = 27,
    parameter int X_LOW       = 0,
    parameter int Y_LOW       = 0
) (
    // verilator lint_off UNUSEDSIGNAL
    input  logic                         gated_clk,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [X_IN_WIDTH-1:0]        x_in,
    input  logic signed [Y_IN_WIDTH-1:0] y_in,
    output logic [1:0]                   turns,
    output logic [X_WIDTH-1:0]           x_out,
    output logic signed [Y_WIDTH-1:0]    y_out
);

    localparam int SECOND = SHIFT + 1;

    // x never goes negative in vectoring mode, so it is held unsigned and its
    // shifted copy needs no sign extension. Every sum is taken modulo its
    // stage width, which holds the exact value.
    logic [X_WIDTH-1:0]            x_start;
    logic                          first_up;
    logic [X_WIDTH-1:0]            x_step_first;
    logic [Y_MID_WIDTH-1:0]        y_step_first;
    logic [X_WIDTH-1:0]            x_mid;
    logic signed [Y_MID_WIDTH-1:0] y_mid;
    logic                          second_up;

    assign x_start = X_WIDTH'(x_in);

    // Rotation SHIFT
    assign first_up     = ~y_in[Y_IN_WIDTH-1];
    assign x_step_first = X_WIDTH'(y_in >>> SHIFT);
    assign y_step_first = Y_MID_WIDTH'(x_start >> SHIFT);
    assign x_mid        = first_up ? x_start + x_step_first : x_start - x_step_first;
    assign y_mid        = first_up ? Y_MID_WIDTH'(y_in) - y_step_first : Y_MID_WIDTH'(y_in) + y_step_first;

    // Rotation SHIFT + 1
    assign second_up = ~y_mid[Y_MID_WIDTH-1];
    assign turns     = {second_up, first_up};

    // Stage register. A later stage reads neither the bits of x below X_LOW
    // nor those of y below Y_LOW, so they are not kept and read as 0.
    // verilator lint_off UNUSEDSIGNAL
    logic [X_WIDTH-1:0] x_step_second;
    logic [Y_WIDTH-1:0] y_step_second;
    logic [X_WIDTH-1:0] x_next;
    logic [Y_WIDTH-1:0] y_next;
    // verilator lint_on UNUSEDSIGNAL

    assign x_step_second = X_WIDTH'(y_mid >>> SECOND);
    assign y_step_second = Y_WIDTH'(x_mid >> SECOND);
    assign x_next        = second_up ? x_mid + x_step_second : x_mid - x_step_second;
    assign y_next        = second_up ? Y_WIDTH'(y_mid) - y_step_second : Y_WIDTH'(y_mid) + y_step_second;

    if (X_LOW < X_WIDTH) begin : g_x
        logic [X_WIDTH-1:X_LOW] x_kept;

        always_ff @(posedge gated_clk) begin
            x_kept <= x_next[X_WIDTH-1:X_LOW];
        end

        assign x_out = X_WIDTH'(x_kept) << X_LOW;
    end else begin : g_x
        assign x_out = '0;
    end

    if (Y_LOW < Y_WIDTH) begin : g_y
        logic [Y_WIDTH-1:Y_LOW] y_kept;

        always_ff @(posedge gated_clk) begin
            y_kept <= y_next[Y_WIDTH-1:Y_LOW];
        end

        assign y_out = Y_WIDTH'(y_kept) << Y_LOW;
    end else begin : g_y
        assign y_out = '0;
    end

endmodule
