// Result record assembly and eight-result buffer on the result link.
// Results queue in seven entries behind an output register, which drives
// res_data directly, so the link sees no logic between flop and pin. A result
// written into an empty buffer reaches the output register on the next edge.
module kgeo_result_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] tag,
    input  logic [23:0] lat,
    input  logic [23:0] lon,
    input  logic [11:0] amp,
    input  logic [3:0]  status,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,
    output logic        pop
);

    localparam int ENTRIES = 7;

    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [2:0]  count;
    logic        load_output;
    logic        off_earth;
    logic [95:0] record;
    logic [95:0] entry_record [ENTRIES];

    assign off_earth   = status[3];
    assign record      = {tag, off_earth ? 24'd0 : lat, off_earth ? 24'd0 : lon, amp, status};
    assign load_output = count != 3'd0 && (!res_valid || res_ready);
    assign pop         = res_valid && res_ready;

    function automatic logic [2:0] next_index(input logic [2:0] index);
        return (index == 3'(ENTRIES - 1)) ? 3'd0 : index + 3'd1;
    endfunction

    // Pointers, fill level and valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            res_valid   <= 1'b0;
        end else begin
            if (in_valid) begin
                write_index <= next_index(write_index);
            end
            if (load_output) begin
                read_index <= next_index(read_index);
            end
            count     <= count + 3'(in_valid) - 3'(load_output);
            res_valid <= load_output || (res_valid && !res_ready);
        end
    end

    // Entries
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic        load;
        logic        entry_clk;
        logic [95:0] data;

        assign load = in_valid && write_index == 3'(e);

        kgeo_clock_gate u_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= record;
        end

        assign entry_record[e] = data;
    end

    // Output register
    logic output_clk;

    kgeo_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (load_output),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        res_data <= entry_record[read_index];
    end

    // The dispatcher never has more results in flight than the buffer holds.
    assert property (@(posedge clk) !in_valid || count != 3'(ENTRIES) || load_output);

endmodule
