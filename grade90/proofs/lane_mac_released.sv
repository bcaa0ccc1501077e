// Release 1.2 lane multiply-accumulate, for the lane proof
module lane_mac_released (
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

    // The included parts are cut from the 1.2 solver lane when the proof
    // runs, with the product and term registers turned into wires, so this
    // file holds no copy of the lane's logic. issue is left unused, as the
    // product register's clock gate goes with the register.

    // Lane types and saturation
    `include "released_types.svh"
    `include "released_saturate.svh"

    base_t  add_base;
    shift_t add_shift;

    assign add_base = base_t'(base);
    assign add_shift = shift_t'(shift);

    // Multiply, accumulate, write back
    `include "released_multiply.svh"
    `include "released_accumulate.svh"

    assign accumulator = acc_q;
    assign written = writeback;

endmodule
