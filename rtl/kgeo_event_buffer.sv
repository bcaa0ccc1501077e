// Eight-entry skid buffer on the event link
module kgeo_event_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic [63:0] ev_data,
    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        pop
);

    localparam int ENTRIES = 8;

    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;
    logic        full;
    logic        accept;
    logic [63:0] entry_data [ENTRIES];

    // ev_ready is a register ANDed with the synchronized reset, so the first
    // event is taken in the first cycle after release and nothing waits on
    // ev_valid.
    assign ev_ready   = rst_n && !full;
    assign accept     = ev_valid && ev_ready;
    assign head_valid = count != 4'd0;
    assign head_data  = entry_data[read_index];

    // Pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            full        <= 1'b0;
        end else begin
            if (accept) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            count <= count + 4'(accept) - 4'(pop);
            full  <= count + 4'(accept) - 4'(pop) == 4'(ENTRIES);
        end
    end

    // Entries, loaded straight from the port
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic        load;
        logic        entry_clk;
        logic [63:0] data;

        assign load = accept && write_index == 3'(e);

        kgeo_clock_gate u_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= ev_data;
        end

        assign entry_data[e] = data;
    end

    // The dispatcher pops only a valid head.
    assert property (@(posedge clk) !pop || head_valid);

endmodule
