// Grade lane multiply-accumulate, for the lane proof
module lane_mac_grade (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               issue,
    input  logic signed [23:0] operand_a,
    input  logic signed [23:0] operand_b,
    input  logic signed [47:0] term,
    input  logic               add_valid,
    input  logic [3:0]         base,
    input  logic               add_sub,
    input  logic [1:0]         shift,
    output logic signed [47:0] accumulator,
    output logic signed [23:0] written
);

    // The included parts are cut from the grade's solver lane when the proof
    // runs: its types and its multiply-accumulate block, whose kgeo_lane_mac
    // is then a copy with the stage 1 registers turned into wires.

    // Lane types
    `include "grade_types.svh"

    step_t  step;
    base_t  add_base;
    shift_t add_shift;

    always_comb begin
        step = IDLE;
        step.mac = issue;
    end

    assign add_base = base_t'(base);
    assign add_shift = shift_t'(shift);

    // Addend select and kgeo_lane_mac
    `include "grade_mac.svh"

    assign accumulator = acc;
    assign written = writeback;

endmodule
