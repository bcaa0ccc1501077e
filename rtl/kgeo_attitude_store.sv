// Attitude store. Samples from the attitude link are composed with the camera
// alignment and kept in two 512 x 32 memories, even slots in u_att_even and
// odd slots in u_att_odd, with a valid bit per slot and the newest period. An
// issued event checks its pair, reads it on both memories in four consecutive
// cycles and interpolates it, and its quaternion is presented 12 cycles after
// issue. Event reads always get the memory port; register window reads and
// the sample sequencer take the cycles between them.
module kgeo_attitude_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        att_valid,
    output logic        att_ready,
    input  logic        att_last,
    input  logic [31:0] att_data,

    input  logic        issue,
    input  logic [31:0] tag,
    input  logic [11:0] amp,
    output logic        q_valid,
    output logic [23:0] q0,
    output logic [23:0] q1,
    output logic [23:0] q2,
    output logic [23:0] q3,
    output logic [1:0]  q_status,
    output logic [31:0] q_tag,
    output logic [11:0] q_amp,

    input  logic [31:0] align0,
    input  logic [31:0] align1,
    input  logic [31:0] align2,
    input  logic [31:0] align3,

    input  logic        win_req,
    input  logic [7:0]  win_slot,
    input  logic [1:0]  win_word,
    output logic        win_ack,
    output logic [31:0] win_rdata,

    output logic        held,
    output logic [31:0] newest_tag,
    output logic [15:0] dropped
);

    typedef enum logic [2:0] {
        RECEIVE,
        COMPARE,
        DECIDE,
        COPY,
        CLEAR,
        WRITE
    } sample_state_t;

    typedef enum logic [1:0] {
        WINDOW_IDLE,
        WINDOW_WAIT,
        WINDOW_READ
    } window_state_t;

    sample_state_t sample_state;
    window_state_t window_state;
    logic [255:0]  valid;
    logic [21:0]   newest_period;
    logic [31:0]   rdata_even;
    logic [31:0]   rdata_odd;

    // Event position, lookup_stage[n] high n cycles after issue
    logic [10:1] lookup_stage;
    logic [5:1]  lookup_early;
    logic [12:6] lookup_late;
    logic        lookup_read;
    logic [1:0]  read_word;
    logic        sequencer_free;

    // Stages 1 to 5 decide the memory requests, so like the write path they
    // are cleared on a clock edge and never change between edges.
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            lookup_early <= '0;
        end else begin
            lookup_early <= {lookup_early[4:1], issue};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_late <= '0;
        end else begin
            lookup_late <= {lookup_late[11:6], lookup_early[5]};
        end
    end

    assign lookup_stage = {lookup_late[10:6], lookup_early};

    assign lookup_read = |lookup_stage[5:2];
    assign read_word = {lookup_stage[4] | lookup_stage[5], lookup_stage[3] | lookup_stage[5]};

    // No sample write or valid-bit change between a check and its last read
    assign sequencer_free = ~|lookup_stage[5:1];

    always_ff @(posedge clk) begin
        if (rst_sync_n) begin
            assert (!(issue && |lookup_stage[9:1]));
        end
    end

    // Event fields
    logic        event_clk;
    logic [31:0] event_tag;
    logic [11:0] event_amp;

    kgeo_clock_gate u_gate_event (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    always_ff @(posedge event_clk) begin
        event_tag <= tag;
        event_amp <= amp;
    end

    // Pair check
    logic        use_copy;
    logic [21:0] event_period;
    logic [7:0]  event_slot;
    logic [7:0]  event_next_slot;
    logic [21:0] distance;
    logic        in_window;
    logic        usable;
    logic        read_first;
    logic [7:0]  lookup_slot;

    assign event_period = event_tag[31:10];
    assign event_slot = event_tag[17:10];
    assign event_next_slot = event_slot + 8'd1;
    assign distance = newest_period - event_period;
    assign in_window = !distance[21] && distance[20:8] == '0 && distance[7:0] != 8'h00 && distance[7:0] != 8'hFF;
    assign usable = held && in_window && valid[event_slot] && valid[event_next_slot];
    assign read_first = held && !(use_copy && !usable);
    assign lookup_slot = usable ? event_slot : newest_period[7:0];

    logic       check_clk;
    logic       check_usable;
    logic       check_none;
    logic       check_copy;
    logic       check_first_odd;
    logic       check_read_even;
    logic       check_read_odd;
    logic [6:0] check_row_even;
    logic [6:0] check_row_odd;

    kgeo_clock_gate u_gate_check (
        .clk        (clk),
        .enable     (lookup_stage[1]),
        .test_enable(scan_en),
        .gated_clk  (check_clk)
    );

    always_ff @(posedge check_clk) begin
        check_usable <= usable;
        check_none <= !held;
        check_copy <= held && !usable && use_copy;
        check_first_odd <= lookup_slot[0];
        check_read_even <= lookup_slot[0] ? usable : read_first;
        check_read_odd <= lookup_slot[0] ? read_first : usable;
        check_row_even <= lookup_slot[7:1] + 7'(lookup_slot[0]);
        check_row_odd <= lookup_slot[7:1];
    end

    // Pair words into the interpolator
    logic [1:0]  word_index;
    logic [23:0] first_raw;
    logic [23:0] second_raw;
    logic [23:0] first_word;
    logic [23:0] second_word;
    logic [9:0]  weight;
    logic [23:0] newest_copy [4];

    assign word_index = {lookup_stage[7] | lookup_stage[8], lookup_stage[6] | lookup_stage[8]};
    assign first_raw = check_first_odd ? rdata_odd[31:8] : rdata_even[31:8];
    assign second_raw = check_first_odd ? rdata_even[31:8] : rdata_odd[31:8];

    always_comb begin
        if (check_none) begin
            first_word = word_index == 2'd0 ? 24'h40_0000 : 24'h0;
        end else if (check_copy) begin
            first_word = newest_copy[word_index];
        end else begin
            first_word = first_raw;
        end
    end

    assign second_word = check_usable ? second_raw : 24'h0;
    assign weight = check_usable ? event_tag[9:0] : 10'd0;

    // The composition borrows the multiplier outside stages 5 to 8
    logic        compose_pass;
    logic        compose_multiply;
    logic [16:0] compose_q;
    logic [16:0] compose_align;
    logic [33:0] shared_product;

    kgeo_attitude_interpolate u_interpolate (
        .clk           (clk),
        .scan_en       (scan_en),
        .load_word     (|lookup_stage[8:5]),
        .first_word    (first_word),
        .second_word   (second_word),
        .load_operand  (compose_pass),
        .operand_a     (compose_q),
        .operand_b     (compose_align),
        .load_product  (|lookup_stage[9:6]),
        .load_shared   (compose_multiply),
        .load_result   (lookup_stage[10:7]),
        .weight        (weight),
        .shared_product(shared_product),
        .q0            (q0),
        .q1            (q1),
        .q2            (q2),
        .q3            (q3)
    );

    // Result fields
    logic result_clk;

    kgeo_clock_gate u_gate_result (
        .clk        (clk),
        .enable     (lookup_stage[10]),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        q_tag <= event_tag;
        q_amp <= event_amp;
        q_status <= {check_none, !check_usable};
    end

    assign q_valid = lookup_late[12];

    // Sample words
    logic        att_take;
    logic        sample_clk;
    logic [2:0]  word_count;
    logic        length_ok;
    logic [31:0] sample_word [1:4];
    logic [21:0] sample_period;
    logic        off_grid;

    assign att_ready = rst_n && sample_state == RECEIVE;
    assign att_take = att_valid && att_ready;

    // Five or more words so far is counted as five
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
        end else if (att_take) begin
            if (att_last) begin
                word_count <= '0;
            end else if (word_count != 3'd5) begin
                word_count <= word_count + 3'd1;
            end
        end
    end

    kgeo_clock_gate u_gate_sample (
        .clk        (clk),
        .enable     (att_take),
        .test_enable(scan_en),
        .gated_clk  (sample_clk)
    );

    // The tag keeps only its period and whether it is off the grid
    always_ff @(posedge sample_clk) begin
        sample_period <= sample_word[1][31:10];
        off_grid <= sample_word[1][9:0] != '0;
        sample_word[1] <= sample_word[2];
        sample_word[2] <= sample_word[3];
        sample_word[3] <= sample_word[4];
        sample_word[4] <= att_data;
        length_ok <= word_count == 3'd4;
    end

    // Acceptance rules
    // The period comparisons are registered first, since the decision
    // fans out to the sequencer, the counters and the valid bits.
    logic [21:0] delta;
    logic [1:0]  run_count;
    logic [21:0] run_period;
    logic        compare_clk;
    logic        newer;
    logic        far;
    logic        distant;
    logic        follows;
    logic        same_slot;
    logic        restart;
    logic        accept;
    logic        rejected;

    assign delta = sample_period - newest_period;

    kgeo_clock_gate u_gate_compare (
        .clk        (clk),
        .enable     (sample_state == COMPARE),
        .test_enable(scan_en),
        .gated_clk  (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        newer <= !delta[21] && delta != '0;
        far <= !delta[21] && delta[20:8] != '0;
        distant <= delta[21] && (delta[20:8] != '1 || delta[7:0] == '0);
        follows <= run_count != 2'd0 && sample_period == run_period + 22'd1;
        same_slot <= sample_period[7:0] == newest_period[7:0];
    end

    // Only samples at least 256 periods behind the newest count towards a
    // restart, so a replay of recent samples never clears the history.
    assign restart = held && !newer && distant && follows && run_count == 2'd2;
    assign accept = length_ok && !off_grid && (!held || newer || restart);
    assign rejected = length_ok && !off_grid && !accept;

    // A sample of the wrong length leaves a run of rejected samples as it is
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= '0;
        end else if (sample_state == DECIDE) begin
            if (rejected && distant) begin
                run_count <= follows ? run_count + 2'd1 : 2'd1;
            end else if (length_ok) begin
                run_count <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sample_state == DECIDE && rejected && distant) begin
            run_period <= sample_period;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (sample_state == DECIDE && !accept && dropped != 16'hFFFF) begin
            dropped <= dropped + 16'd1;
        end
    end

    // Sample sequencer
    // It drives the memory write requests, so its control is cleared on a
    // clock edge by rst_sync_n and a write is presented whole or not at all.
    logic       window_go;
    logic       sequencer_go;
    logic       compose_ready;
    logic [31:0] compose_word;
    logic       copy_read;
    logic       sample_write;
    logic       last_write;
    logic [1:0] sequencer_word;
    logic       clear_all;
    logic       copy_pending;
    logic [7:0] clear_slot;
    logic [7:0] clear_left;
    logic [8:0] clear_span;
    logic       clear_done;

    assign sequencer_go = sequencer_free && !window_go;
    assign copy_read = sample_state == COPY && sequencer_go;
    assign sample_write = sample_state == WRITE && sequencer_go && compose_ready;
    assign last_write = sample_write && sequencer_word == 2'd3;
    assign clear_span = 9'(clear_slot[2:0]) + 9'(clear_left);
    assign clear_done = clear_all || clear_span <= 9'd8;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            sample_state <= RECEIVE;
            sequencer_word <= '0;
        end else begin
            unique case (sample_state)
                RECEIVE: begin
                    if (att_take && att_last) begin
                        sample_state <= COMPARE;
                    end
                end
                COMPARE: begin
                    sample_state <= DECIDE;
                end
                DECIDE: begin
                    sequencer_word <= '0;
                    if (!accept) begin
                        sample_state <= RECEIVE;
                    end else if (held && (far || restart) && same_slot) begin
                        sample_state <= COPY;
                    end else if (held) begin
                        sample_state <= CLEAR;
                    end else begin
                        sample_state <= WRITE;
                    end
                end
                COPY: begin
                    if (copy_read) begin
                        sequencer_word <= sequencer_word + 2'd1;
                        if (sequencer_word == 2'd3) begin
                            sample_state <= CLEAR;
                        end
                    end
                end
                CLEAR: begin
                    if (sequencer_free && clear_done) begin
                        sample_state <= WRITE;
                    end
                end
                WRITE: begin
                    if (sample_write) begin
                        sequencer_word <= sequencer_word + 2'd1;
                        if (last_write) begin
                            sample_state <= RECEIVE;
                        end
                    end
                end
                default: begin
                    sample_state <= RECEIVE;
                end
            endcase
        end
    end

    // Slots to clear, from N + 1 up to the sample's own
    always_ff @(posedge clk) begin
        if (sample_state == COMPARE) begin
            clear_slot <= newest_period[7:0] + 8'd1;
            clear_left <= delta[7:0];
        end else if (sample_state == DECIDE) begin
            clear_all <= far || restart;
            copy_pending <= held && (far || restart) && same_slot;
        end else if (sample_state == CLEAR && sequencer_free) begin
            clear_slot <= {clear_slot[7:3] + 5'd1, 3'b000};
            clear_left <= 8'(clear_span - 9'd8);
        end
    end

    kgeo_attitude_compose u_compose (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .scan_en      (scan_en),
        .start        (sample_state == DECIDE && accept),
        .take         (sample_write),
        .allow        (~|lookup_stage[8:5]),
        .q0           (sample_word[1]),
        .q1           (sample_word[2]),
        .q2           (sample_word[3]),
        .q3           (sample_word[4]),
        .align0       (align0),
        .align1       (align1),
        .align2       (align2),
        .align3       (align3),
        .pass         (compose_pass),
        .multiply     (compose_multiply),
        .operand_q    (compose_q),
        .operand_align(compose_align),
        .product      (shared_product),
        .ready        (compose_ready),
        .word         (compose_word)
    );

    // Valid bits, eight slots per step
    logic       valid_update;
    logic       valid_clear_all;
    logic [4:0] valid_group;
    logic [7:0] valid_mask;
    logic       valid_value;
    logic [7:0] range_mask;

    assign range_mask = (8'hFF << clear_slot[2:0]) & (clear_span >= 9'd8 ? 8'hFF : (8'd1 << clear_span[2:0]) - 8'd1);

    assign valid_update = (sample_state == CLEAR && sequencer_free) || last_write;
    assign valid_clear_all = sample_state == CLEAR && clear_all;
    assign valid_group = sample_state == CLEAR ? clear_slot[7:3] : sample_period[7:3];
    assign valid_mask = sample_state == CLEAR ? range_mask : 8'(1) << sample_period[2:0];
    assign valid_value = sample_state != CLEAR;

    logic [7:0] valid_clear;
    logic [7:0] valid_set;

    assign valid_clear = valid_clear_all ? 8'hFF : valid_mask & {8{!valid_value}};
    assign valid_set = valid_clear_all ? 8'h00 : valid_mask & {8{valid_value}};

    for (genvar group = 0; group < 32; group++) begin : g_valid
        logic       group_clk;
        logic [7:0] group_valid;

        kgeo_clock_gate u_gate_valid (
            .clk        (clk),
            .enable     (valid_update && (valid_clear_all || valid_group == 5'(group))),
            .test_enable(scan_en),
            .gated_clk  (group_clk)
        );

        always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
                group_valid <= '0;
            end else begin
                group_valid <= (group_valid & ~valid_clear) | valid_set;
            end
        end

        assign valid[8 * group +: 8] = group_valid;
    end

    // Newest sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_period <= '0;
            held <= 1'b0;
            use_copy <= 1'b0;
        end else if (sample_write) begin
            if (last_write) begin
                newest_period <= sample_period;
                held <= 1'b1;
                use_copy <= 1'b0;
            end else if (sequencer_word == 2'd0) begin
                use_copy <= copy_pending;
            end
        end
    end

    assign newest_tag = {newest_period, 10'd0};

    // Copy of the newest sample
    // A sample that lands on the newest sample's own slot overwrites it word by
    // word while N still names it, so fallback lookups in that time take the
    // newest sample from this copy, read before the first write. The slot is
    // the sample's own, so the reads are addressed like the writes.
    logic [3:1]  copy_return;
    logic [1:0]  copy_return_word [3:1];
    logic [23:0] copy_rdata;
    logic [3:0]  copy_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_return <= '0;
        end else begin
            copy_return <= {copy_return[2:1], copy_read};
        end
    end

    always_ff @(posedge clk) begin
        copy_return_word[1] <= sequencer_word;
        copy_return_word[2] <= copy_return_word[1];
        copy_return_word[3] <= copy_return_word[2];
    end

    assign copy_rdata = sample_period[0] ? rdata_odd[31:8] : rdata_even[31:8];

    for (genvar i = 0; i < 4; i++) begin : g_copy
        kgeo_clock_gate u_gate_copy (
            .clk        (clk),
            .enable     (copy_return[3] && copy_return_word[3] == 2'(i)),
            .test_enable(scan_en),
            .gated_clk  (copy_clk[i])
        );

        logic [23:0] copy;

        always_ff @(posedge copy_clk[i]) begin
            copy <= copy_rdata;
        end

        assign newest_copy[i] = copy;
    end

    // Register window
    logic       window_clk;
    logic [7:0] window_slot;
    logic [1:0] window_word;
    logic [1:0] window_count;

    assign window_go = window_state == WINDOW_WAIT && !lookup_read;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            window_state <= WINDOW_IDLE;
            window_count <= '0;
        end else begin
            unique case (window_state)
                WINDOW_IDLE: begin
                    if (win_req) begin
                        window_state <= WINDOW_WAIT;
                    end
                end
                WINDOW_WAIT: begin
                    window_count <= '0;
                    if (window_go) begin
                        window_state <= WINDOW_READ;
                    end
                end
                WINDOW_READ: begin
                    window_count <= window_count + 2'd1;
                    if (window_count == 2'd2) begin
                        window_state <= WINDOW_IDLE;
                    end
                end
                default: begin
                    window_state <= WINDOW_IDLE;
                end
            endcase
        end
    end

    // The word is acknowledged in the cycle that it leaves the memory
    assign win_ack = window_state == WINDOW_READ && window_count == 2'd2;
    assign win_rdata = window_slot[0] ? rdata_odd : rdata_even;

    kgeo_clock_gate u_gate_window (
        .clk        (clk),
        .enable     (window_state == WINDOW_IDLE && win_req),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_slot <= win_slot;
        window_word <= win_word;
    end

    // Memory requests
    // Event reads first, then the window, then the sequencer's copy reads and
    // sample writes. Every input of the memories comes from a register without
    // an asynchronous reset.
    logic       sequencer_access;
    logic       cs_even;
    logic       cs_odd;
    logic [8:0] addr_even;
    logic [8:0] addr_odd;
    logic [8:0] window_addr;
    logic [8:0] sequencer_addr;

    assign sequencer_access = copy_read || sample_write;
    assign window_addr = {window_slot[7:1], window_word};
    assign sequencer_addr = {sample_period[7:1], sequencer_word};

    assign cs_even = (lookup_read && check_read_even) || (window_go && !window_slot[0]) || (sequencer_access && !sample_period[0]);
    assign cs_odd = (lookup_read && check_read_odd) || (window_go && window_slot[0]) || (sequencer_access && sample_period[0]);

    always_comb begin
        if (lookup_read) begin
            addr_even = {check_row_even, read_word};
            addr_odd = {check_row_odd, read_word};
        end else if (window_go) begin
            addr_even = window_addr;
            addr_odd = window_addr;
        end else begin
            addr_even = sequencer_addr;
            addr_odd = sequencer_addr;
        end
    end

    kgeo_sram_32x512 u_att_even (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (cs_even),
        .we        (sample_write && !sample_period[0]),
        .addr      (addr_even),
        .wdata     (compose_word),
        .rdata     (rdata_even)
    );

    kgeo_sram_32x512 u_att_odd (
        .clk       (clk),
        .rst_sync_n(rst_sync_n),
        .cs        (cs_odd),
        .we        (sample_write && sample_period[0]),
        .addr      (addr_odd),
        .wdata     (compose_word),
        .rdata     (rdata_odd)
    );

endmodule
