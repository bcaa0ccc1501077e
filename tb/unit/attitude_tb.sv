// Unit testbench of the attitude store against the reference model
module attitude_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import kgeo_model_pkg::*;

    localparam int LATENCY = 12;
    localparam int SAMPLE_LIMIT = 512;
    localparam int RESET_CYCLES = 13;

    logic        clk = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [1:0]  reset_sync;
    logic        rst_n;
    logic        att_valid = 1'b0;
    logic        att_ready;
    logic        att_last = 1'b0;
    logic [31:0] att_data = '0;
    logic        issue = 1'b0;
    logic [31:0] tag = '0;
    logic [11:0] amp = '0;
    logic        q_valid;
    logic [23:0] q0;
    logic [23:0] q1;
    logic [23:0] q2;
    logic [23:0] q3;
    logic [1:0]  q_status;
    logic [31:0] q_tag;
    logic [11:0] q_amp;
    logic [31:0] align [4];
    logic        win_req = 1'b0;
    logic [7:0]  win_slot = '0;
    logic [1:0]  win_word = '0;
    logic        win_ack;
    logic [31:0] win_rdata;
    logic        held;
    logic [31:0] newest_tag;
    logic [15:0] dropped;

    always #6.25 clk = ~clk;

    // Core reset synchronizer, as at the top level
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reset_sync <= '0;
        end else begin
            reset_sync <= {reset_sync[0], 1'b1};
        end
    end

    assign rst_n = reset_sync[1];

    kgeo_attitude_store dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst_sync_n(rst_n),
        .scan_en   (1'b0),
        .att_valid (att_valid),
        .att_ready (att_ready),
        .att_last  (att_last),
        .att_data  (att_data),
        .issue     (issue),
        .tag       (tag),
        .amp       (amp),
        .q_valid   (q_valid),
        .q0        (q0),
        .q1        (q1),
        .q2        (q2),
        .q3        (q3),
        .q_status  (q_status),
        .q_tag     (q_tag),
        .q_amp     (q_amp),
        .align0    (align[0]),
        .align1    (align[1]),
        .align2    (align[2]),
        .align3    (align[3]),
        .win_req   (win_req),
        .win_slot  (win_slot),
        .win_word  (win_word),
        .win_ack   (win_ack),
        .win_rdata (win_rdata),
        .held      (held),
        .newest_tag(newest_tag),
        .dropped   (dropped)
    );

    kgeo_model model;
    longint    cycle = 0;
    int        errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Store states that a lookup may see
    // While a sample is in progress an event may see the store before it,
    // with the sample's slots cleared, or after it, and nothing else.
    kgeo_att_state seen [$];
    bit            pending = 1'b0;
    longint        pending_since;
    int            worst_completion = 0;
    int            samples_stored = 0;
    int            samples_dropped = 0;

    typedef kgeo_att_state state_list_t [$];

    function automatic state_list_t current_states();
        state_list_t states;
        if (pending) begin
            foreach (seen[i]) begin
                states.push_back(seen[i]);
            end
        end else begin
            states.push_back(model.att.copy());
        end
        return states;
    endfunction

    // Completion of the sample in progress
    always @(negedge clk) begin
        if (pending && rst_n && att_ready && cycle > pending_since) begin
            if (cycle - pending_since > longint'(worst_completion)) begin
                worst_completion = int'(cycle - pending_since);
            end
            if (cycle - pending_since > SAMPLE_LIMIT) begin
                $error("cycle %0d: sample took %0d cycles", cycle, cycle - pending_since);
                errors++;
            end
            pending = 1'b0;
        end
    end

    // Ready is low in reset
    always @(negedge clk) begin
        if (!rst_n && att_ready !== 1'b0) begin
            $error("cycle %0d: att_ready high in reset", cycle);
            errors++;
        end
    end

    // No control output is unknown once the reset has ended
    always @(negedge clk) begin
        if (rst_n && $isunknown({att_ready, q_valid, win_ack, held, newest_tag, dropped})) begin
            $error("cycle %0d: unknown control output", cycle);
            errors++;
        end
        if (rst_n && q_valid && $isunknown({q0, q1, q2, q3, q_status, q_tag, q_amp})) begin
            $error("cycle %0d: unknown quaternion", cycle);
            errors++;
        end
    end

    // Status outputs between samples
    always @(negedge clk) begin
        if (rst_n && !pending && att_ready) begin
            if (held !== model.att.held || dropped !== 16'(model.dropped) ||
                newest_tag !== (model.att.held ? {model.att.newest, 10'd0} : 32'd0)) begin
                $error("cycle %0d: held %b newest %h dropped %0d, expected %b %h %0d", cycle, held,
                       newest_tag, dropped, model.att.held, {model.att.newest, 10'd0}, model.dropped);
                errors++;
            end
        end
    end

    // Attitude link
    task automatic send_sample(int unsigned words [$], int gap_percent = 0);
        foreach (words[i]) begin
            while ($urandom_range(99) < gap_percent) begin
                @(negedge clk);
            end
            att_valid = 1'b1;
            att_data = words[i];
            att_last = i == words.size() - 1;
            while (!att_ready) begin
                @(negedge clk);
            end

            // The word is taken at the coming edge
            if (att_last) begin
                kgeo_att_state previous;
                previous = model.att.copy();
                seen = {};
                if (model.sample(words)) begin
                    seen.push_back(model.before_state);
                    seen.push_back(model.middle_state);
                    samples_stored++;
                end else begin
                    seen.push_back(previous);
                    samples_dropped++;
                end
                seen.push_back(model.att.copy());
                pending = 1'b1;
                pending_since = cycle;
            end
            @(negedge clk);
            att_valid = 1'b0;
            att_last = 1'b0;
        end
    endtask

    task automatic wait_idle();
        while (pending || !att_ready) begin
            @(negedge clk);
        end
    endtask

    function automatic int unsigned random_word();
        return $urandom();
    endfunction

    task automatic send_period(int unsigned period, int gap_percent = 0);
        int unsigned words [$];
        words.push_back(period << 10);
        repeat (4) begin
            words.push_back(random_word());
        end
        send_sample(words, gap_percent);
    endtask

    task automatic send_quaternion(int unsigned period, int unsigned c0, int unsigned c1,
                                   int unsigned c2, int unsigned c3);
        send_sample('{period << 10, c0, c1, c2, c3});
    endtask

    // Events
    typedef struct {
        longint        due;
        logic [31:0]   tag;
        logic [11:0]   amp;
        kgeo_att_state states [$];
    } lookup_t;

    lookup_t lookups [$];
    longint  last_issue = -100;
    int      lookups_checked = 0;
    int      lookups_fallback = 0;
    int      lookups_none = 0;
    int      lookups_interpolated = 0;
    int      lookups_flipped = 0;

    task automatic issue_event(logic [31:0] event_tag, int spacing = 10);
        lookup_t entry;
        while (cycle < last_issue + spacing || !rst_n) begin
            @(negedge clk);
        end
        issue = 1'b1;
        tag = event_tag;
        amp = 12'($urandom());
        entry.due = cycle + LATENCY;
        entry.tag = event_tag;
        entry.amp = amp;
        entry.states = current_states();
        lookups.push_back(entry);
        last_issue = cycle;
        @(negedge clk);
        issue = 1'b0;
    endtask

    // Dot product sign of the pair, to count the flipped cases
    function automatic bit pair_flipped(kgeo_att_state state, logic [31:0] event_tag);
        int  slot;
        longint dot;
        slot = int'(event_tag[17:10]);
        dot = 0;
        for (int i = 0; i < 4; i++) begin
            dot += asr(longint'(int'(state.words[slot * 4 + i])), 16) *
                   asr(longint'(int'(state.words[((slot + 1) % 256) * 4 + i])), 16);
        end
        return dot < 0;
    endfunction

    always @(negedge clk) begin
        if (rst_core_n && rst_n && q_valid) begin
            if (lookups.size() == 0) begin
                $error("cycle %0d: q_valid with no event in flight", cycle);
                errors++;
            end else begin
                lookup_t head;
                bit      matched;
                int      expected [4];
                bit [1:0] expected_status;
                head = lookups.pop_front();
                if (head.due != cycle) begin
                    $error("tag %h: q_valid at cycle %0d, due %0d", head.tag, cycle, head.due);
                    errors++;
                end
                matched = 1'b0;
                foreach (head.states[i]) begin
                    model.lookup(head.states[i], head.tag, expected, expected_status);
                    if (int'($signed(q0)) == expected[0] && int'($signed(q1)) == expected[1] &&
                        int'($signed(q2)) == expected[2] && int'($signed(q3)) == expected[3] &&
                        q_status == expected_status && !matched) begin
                        matched = 1'b1;
                        if (expected_status == 2'b11) begin
                            lookups_none++;
                        end else if (expected_status == 2'b01) begin
                            lookups_fallback++;
                        end else begin
                            lookups_interpolated++;
                            if (pair_flipped(head.states[i], head.tag)) begin
                                lookups_flipped++;
                            end
                        end
                    end
                end
                if (!matched || q_tag != head.tag || q_amp != head.amp) begin
                    model.lookup(head.states[head.states.size() - 1], head.tag, expected, expected_status);
                    $error("cycle %0d tag %h: q (%0d %0d %0d %0d) status %b tag %h amp %h, expected (%0d %0d %0d %0d) status %b of %0d states",
                           cycle, head.tag, $signed(q0), $signed(q1), $signed(q2), $signed(q3), q_status,
                           q_tag, q_amp, expected[0], expected[1], expected[2], expected[3],
                           expected_status, head.states.size());
                    errors++;
                end
                lookups_checked++;
            end
        end
    end

    always @(negedge clk) begin
        if (lookups.size() != 0 && lookups[0].due < cycle) begin
            $error("tag %h: no q_valid by cycle %0d", lookups[0].tag, lookups[0].due);
            errors++;
            void'(lookups.pop_front());
        end
    end

    // Cases reached inside the store
    int copy_lookups = 0;
    int window_during_write = 0;
    int restarts = 0;

    always @(negedge clk) begin
        if (rst_n && dut.lookup_stage[1] && dut.use_copy) begin
            copy_lookups++;
        end
        if (rst_n && dut.window_go && dut.sample_state == dut.WRITE) begin
            window_during_write++;
        end
        if (rst_n && dut.sample_state == dut.DECIDE && dut.restart && dut.accept) begin
            restarts++;
        end
    end

    // Register window
    int window_reads = 0;

    task automatic read_window(logic [7:0] slot, logic [1:0] word, output logic [31:0] data);
        kgeo_att_state states [$];
        int index;
        bit matched;
        bit known;
        while (!rst_n) begin
            @(negedge clk);
        end
        win_req = 1'b1;
        win_slot = slot;
        win_word = word;
        states = current_states();
        forever begin
            @(negedge clk);
            if (win_ack) begin
                break;
            end
        end
        data = win_rdata;
        win_req = 1'b0;

        // A sample finishing meanwhile may have written the word
        if (pending) begin
            foreach (seen[i]) begin
                states.push_back(seen[i]);
            end
        end
        index = int'(slot) * 4 + int'(word);
        matched = 1'b0;
        known = 1'b1;
        foreach (states[i]) begin
            known &= states[i].known[index];
            if (data == states[i].words[index]) begin
                matched = 1'b1;
            end
        end
        if (known && !matched) begin
            $error("cycle %0d: window slot %0d word %0d read %h, expected %h", cycle, slot, word, data,
                   states[0].words[index]);
            errors++;
        end
        window_reads++;
    endtask

    task automatic check_window_slot(int slot);
        logic [31:0] data;
        for (int word = 0; word < 4; word++) begin
            read_window(8'(slot), 2'(word), data);
        end
    endtask

    // Helpers
    task automatic set_align(int unsigned a0, int unsigned a1, int unsigned a2, int unsigned a3);
        wait_idle();
        align[0] = a0;
        align[1] = a1;
        align[2] = a2;
        align[3] = a3;
        for (int i = 0; i < 4; i++) begin
            model.reg_write(ADDR_ALIGN_Q0 + i, align[i]);
        end
    endtask

    task automatic reset_core(int cycles = RESET_CYCLES);
        @(negedge clk);
        rst_core_n = 1'b0;
        lookups = {};
        repeat (cycles) begin
            @(negedge clk);
        end
        model.reset_core();
        lookups = {};
        pending = 1'b0;
        for (int i = 0; i < 4; i++) begin
            align[i] = model.align[i];
        end
        rst_core_n = 1'b1;
    endtask

    function automatic logic [31:0] period_tag(int unsigned period, int unsigned weight);
        return 32'((period << 10) | (weight & 32'd1023));
    endfunction

    // An event tag near the newest period, spread over the window and beyond
    function automatic logic [31:0] nearby_tag();
        int unsigned newest;
        int offset;
        int pick;
        newest = int'(model.att.newest);
        pick = int'($urandom_range(99));
        if (pick < 50) begin
            offset = int'($urandom_range(20, 1));
        end else if (pick < 65) begin
            offset = int'($urandom_range(256, 250));
        end else if (pick < 85) begin
            offset = int'($urandom_range(255));
        end else begin
            offset = int'($urandom_range(300)) - 20;
        end
        return period_tag(newest - offset, $urandom_range(1023));
    endfunction

    task automatic events_near(int count);
        repeat (count) begin
            issue_event(nearby_tag(), 10 + int'($urandom_range(6)));
        end
    endtask

    task automatic phase(string name);
        $display("cycle %0d: %s", cycle, name);
    endtask

    task automatic drain();
        repeat (LATENCY + 2) begin
            @(negedge clk);
        end
    endtask

    // Background traffic
    bit background_events = 1'b0;
    bit background_window = 1'b0;
    int background_spacing = 10;

    initial begin
        forever begin
            @(negedge clk);
            if (background_events) begin
                issue_event(nearby_tag(), background_spacing);
            end
        end
    end

    initial begin
        logic [31:0] data;
        forever begin
            @(negedge clk);
            if (background_window) begin
                read_window(8'($urandom()), 2'($urandom()), data);
            end
        end
    end

    // Scenarios
    task automatic test_after_reset();
        // The first cycle after the synchronizer releases takes a transfer
        @(negedge clk);
        while (!rst_n) begin
            @(negedge clk);
        end
        if (!att_ready) begin
            $error("cycle %0d: att_ready low in the first cycle after reset", cycle);
            errors++;
        end

        // An event, a sample word and a window read all in that cycle
        fork
            issue_event(period_tag(5, 3));
            send_period(int'(model.att.newest) + 1);
            check_window_slot(int'(model.att.newest[7:0]));
        join
        wait_idle();
        issue_event(period_tag(int'(model.att.newest) - 1, 100));
        drain();
    endtask

    task automatic test_stream(int unsigned first, int count);
        int edges [8] = '{-1, 0, 1, 2, 253, 254, 255, 256};
        for (int i = 0; i < count; i++) begin
            send_period(first + i, 20);
            wait_idle();
        end
        events_near(60);
        for (int i = 0; i < 8; i++) begin
            check_window_slot(int'(model.att.newest[7:0]) - i);
        end

        // Both ends of the window
        foreach (edges[i]) begin
            issue_event(period_tag(int'(model.att.newest) - edges[i], $urandom_range(1023)));
            issue_event(period_tag(int'(model.att.newest) - edges[i], 0));
        end
        drain();
    endtask

    // Pairs of opposite sign, a later word of -2.0 in a negated pair, and the
    // largest dot product, where every high half is -2**15
    task automatic test_sign(int unsigned first);
        int weights [6] = '{0, 1, 511, 512, 1000, 1023};
        set_align(32'h4000_0000, 0, 0, 0);
        send_quaternion(first, 32'h2000_0000, 32'h2000_0000, 32'h2000_0000, 32'h2000_0000);
        wait_idle();
        send_quaternion(first + 1, 32'hE000_0100, 32'hE000_0000, 32'hDFFF_F000, 32'hE000_0000);
        wait_idle();
        send_quaternion(first + 2, 32'h4000_0000, 32'h1000_0000, 32'h0, 32'h0);
        wait_idle();
        send_quaternion(first + 3, 32'hC000_0000, 32'h8000_0000, 32'h0, 32'h0);
        wait_idle();
        send_quaternion(first + 4, 32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000);
        wait_idle();
        send_quaternion(first + 5, 32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF);
        wait_idle();
        send_quaternion(first + 6, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
        wait_idle();
        send_quaternion(first + 7, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
        wait_idle();
        send_period(first + 8);
        wait_idle();
        for (int i = 0; i < 8; i++) begin
            foreach (weights[w]) begin
                issue_event(period_tag(first + i, weights[w]));
            end
        end
        drain();
        set_align(random_word(), random_word(), random_word(), random_word());
    endtask

    // Gaps of 5, 255 from the middle of a group, 256 onto the newest slot and 1000
    task automatic test_gaps();
        int unsigned newest;
        newest = int'(model.att.newest);
        send_period(newest + 5);
        wait_idle();
        for (int i = -3; i <= 6; i++) begin
            issue_event(period_tag(newest + i, $urandom_range(1023)));
        end
        newest += 5;
        while ((newest + 1) % 8 != 7) begin
            newest++;
            send_period(newest);
            wait_idle();
        end
        send_period(newest + 255);
        wait_idle();
        newest += 255;
        events_near(20);
        for (int i = 0; i < 4; i++) begin
            send_period(newest + i + 1);
            wait_idle();
        end
        newest += 4;
        send_period(newest + 256);
        wait_idle();
        newest += 256;
        events_near(10);
        check_window_slot(int'(newest % 256));
        send_period(newest + 1000);
        wait_idle();
        events_near(10);
        drain();
    endtask

    // One tag with bit 30 set, then the true stream restarts on its third sample
    task automatic test_restart();
        int unsigned newest;
        int          dropped_before;
        newest = int'(model.att.newest);
        send_period(newest + 1 + (1 << 20));
        wait_idle();
        events_near(5);
        dropped_before = int'(model.dropped);
        for (int i = 2; i <= 4; i++) begin
            send_period(newest + i);
            wait_idle();
            events_near(3);
        end
        if (model.dropped != dropped_before + 2 || model.att.newest != 22'(newest + 4)) begin
            $error("restart: model dropped %0d newest %0d", model.dropped, model.att.newest);
            errors++;
        end
        newest += 4;

        // A run broken by a repeated tag and by an off-grid tag, and carried
        // over a short sample
        send_period(newest + 1 + (1 << 20));
        wait_idle();
        dropped_before = int'(model.dropped);
        send_period(newest + 1);
        wait_idle();
        send_period(newest + 1);
        wait_idle();
        send_period(newest + 2);
        wait_idle();
        send_sample('{((newest + 3) << 10) | 1, 1, 2, 3, 4});
        wait_idle();
        send_period(newest + 3);
        wait_idle();
        send_period(newest + 4);
        wait_idle();
        send_sample('{(newest + 5) << 10, 1, 2, 3});
        wait_idle();
        send_period(newest + 5);
        wait_idle();
        if (model.dropped != dropped_before + 7 || model.att.newest != 22'(newest + 5)) begin
            $error("broken run: model dropped %0d newest %0d", model.dropped, model.att.newest);
            errors++;
        end
        events_near(10);
        drain();
    endtask

    // A 36-minute outage looks older than the newest by modular time
    task automatic test_outage();
        int unsigned resumed;
        resumed = int'(model.att.newest) + 36 * 60 * 1000;
        for (int i = 0; i < 3; i++) begin
            send_period(resumed + i, 30);
            wait_idle();
            events_near(3);
        end
        if (model.att.newest != 22'(resumed + 2)) begin
            $error("outage: model newest %0d", model.att.newest);
            errors++;
        end
        for (int i = 3; i < 8; i++) begin
            send_period(resumed + i);
            wait_idle();
        end
        events_near(20);
        drain();
    endtask

    task automatic test_malformed();
        int unsigned newest;
        newest = int'(model.att.newest);
        send_sample('{(newest + 1) << 10, 1, 2, 3});
        wait_idle();
        send_sample('{(newest + 1) << 10, 1, 2, 3, 4, 5});
        wait_idle();
        send_sample('{((newest + 1) << 10) | 512, 1, 2, 3, 4});
        wait_idle();
        send_sample('{newest << 10, 1, 2, 3, 4});
        wait_idle();
        send_sample('{(newest + 1) << 10});
        wait_idle();
        events_near(5);
        drain();
    endtask

    // Events, window reads and samples all at once
    task automatic test_traffic(int samples, int spacing);
        int unsigned newest;
        background_spacing = spacing;
        background_events = 1'b1;
        background_window = 1'b1;
        newest = int'(model.att.newest);
        repeat (samples) begin
            int pick;
            pick = int'($urandom_range(99));
            if (pick < 90) begin
                newest += 1;
            end else if (pick < 95) begin
                newest += 1 + $urandom_range(12);
            end else if (pick < 97) begin
                newest += 255;
            end else if (pick < 99) begin
                newest += 256;
            end else begin
                newest += 300 + $urandom_range(2000);
            end
            send_period(newest, 10);
            wait_idle();
        end
        background_events = 1'b0;
        background_window = 1'b0;
        repeat (60) begin
            @(negedge clk);
        end
    endtask

    // Worst case: events every 10 cycles and a 255-slot clear from the middle of a group
    task automatic test_worst_case();
        int unsigned newest;
        background_spacing = 10;
        background_events = 1'b1;
        background_window = 1'b1;
        newest = int'(model.att.newest);
        repeat (4) begin
            while ((newest + 1) % 8 != 7) begin
                newest++;
                send_period(newest);
                wait_idle();
            end
            newest += 255;
            send_period(newest);
            wait_idle();
            newest += 256;
            send_period(newest);
            wait_idle();
            repeat ($urandom_range(9)) begin
                @(negedge clk);
            end
        end
        background_events = 1'b0;
        background_window = 1'b0;
        repeat (60) begin
            @(negedge clk);
        end
    endtask

    // Samples onto the newest slot, each at another phase of the events
    task automatic test_same_slot(int count);
        int unsigned newest;
        background_spacing = 10;
        background_events = 1'b1;
        newest = int'(model.att.newest);
        repeat (count) begin
            repeat ($urandom_range(9)) begin
                @(negedge clk);
            end
            newest += 256;
            send_period(newest);
            wait_idle();
            newest += 1;
            send_period(newest);
            wait_idle();
        end
        background_events = 1'b0;
        repeat (60) begin
            @(negedge clk);
        end
    endtask

    // Core reset in each cycle of a sample's processing
    task automatic test_reset_during_write();
        for (int delay = 0; delay < 170; delay += 2) begin
            int unsigned newest;
            int          slot;
            int unsigned old_words [4];
            int unsigned new_words [4];
            logic [31:0] data;
            wait_idle();
            if (!model.att.held) begin
                send_period(100);
                wait_idle();
            end
            newest = int'(model.att.newest);
            slot = int'((newest + 1) % 256);
            for (int i = 0; i < 4; i++) begin
                old_words[i] = model.att.words[slot * 4 + i];
            end
            background_spacing = 10;
            background_events = 1'b1;
            send_period(newest + 1);
            for (int i = 0; i < 4; i++) begin
                new_words[i] = model.att.words[slot * 4 + i];
            end
            repeat (delay) begin
                @(negedge clk);
            end
            background_events = 1'b0;
            reset_core();
            for (int i = 0; i < 4; i++) begin
                model.att.known[slot * 4 + i] = 1'b0;
            end
            for (int i = 0; i < 4; i++) begin
                read_window(8'(slot), 2'(i), data);
                if (data != old_words[i] && data != new_words[i]) begin
                    $error("reset after %0d cycles: slot %0d word %0d is %h, neither %h nor %h",
                           delay, slot, i, data, old_words[i], new_words[i]);
                    errors++;
                end
                model.att.words[slot * 4 + i] = data;
                model.att.known[slot * 4 + i] = 1'b1;
            end
            issue_event(period_tag(newest, 100));
            drain();
        end
    endtask

    task automatic test_dropped_count();
        repeat (65540) begin
            send_sample('{32'h3});
        end
        wait_idle();
        if (dropped != 16'hFFFF) begin
            $error("dropped count %0d, expected 65535", dropped);
            errors++;
        end
    endtask

    initial begin
        model = new();
        for (int i = 0; i < 4; i++) begin
            align[i] = model.align[i];
        end
        if ($test$plusargs("seed")) begin
            int seed;
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));
        end
        repeat (3) begin
            @(negedge clk);
        end
        rst_core_n = 1'b1;

        phase("after reset");
        test_after_reset();
        set_align(random_word(), random_word(), random_word(), random_word());
        phase("stream");
        test_stream(32'h0012_3400, 300);
        phase("sign");
        test_sign(int'(model.att.newest) + 1);
        phase("gaps");
        test_gaps();
        phase("restart");
        test_restart();
        phase("outage");
        test_outage();
        phase("malformed");
        test_malformed();
        phase("traffic");
        test_traffic(300, 13);
        phase("worst case");
        test_worst_case();
        phase("same slot");
        test_same_slot(40);
        phase("reset during write");
        test_reset_during_write();
        reset_core();
        phase("after reset");
        test_after_reset();
        phase("stream");
        test_stream(32'h003F_FF80, 200);
        phase("traffic");
        test_traffic(200, 10);
        phase("dropped count");
        test_dropped_count();
        drain();

        $display("lookups %0d: interpolated %0d (negated pair %0d), fallback %0d, none %0d; window reads %0d",
                 lookups_checked, lookups_interpolated, lookups_flipped, lookups_fallback, lookups_none,
                 window_reads);
        $display("samples stored %0d, dropped %0d, restarts %0d", samples_stored, samples_dropped, restarts);
        $display("lookups from the newest copy %0d, window reads during sample writes %0d",
                 copy_lookups, window_during_write);
        $display("longest sample completion %0d cycles", worst_completion);
        if (lookups.size() != 0) begin
            $error("%0d lookups missing", lookups.size());
            errors++;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
