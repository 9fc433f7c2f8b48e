`timescale 1ns / 1ps

module config_ring_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #4 clk = ~clk;

    initial begin
        #3.3;
        forever #25 ring_clk = ~ring_clk;
    end

    logic         ring_din = 1'b0;
    logic         ring_dout;
    logic         ring_shift = 1'b0;
    logic         ring_update = 1'b0;
    logic         ring_capture = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         frame_start = 1'b0;
    logic [175:0] settings_active;
    logic         settings_ready;
    logic [63:0]  status = '0;

    config_ring dut (.*);

    int errors = 0;
    // every set that the host has sent whole, by value
    bit sent [logic [175:0]];

    task automatic fail(input string what);
        $display("ERROR at %0t ns: %s", $time, what);
        errors++;
    endtask

    // the core must only ever hold a set that the host sent whole, reported once for each such set it holds
    logic [175:0] never_sent_reported = '0;

    always @(posedge clk) begin
        if (rst_n && settings_ready) begin
            bit found;
            found = sent.exists(dut.settings_pending);
            if (!found && dut.settings_pending != never_sent_reported) begin
                fail($sformatf("core holds a set never sent: %h", dut.settings_pending));
                never_sent_reported = dut.settings_pending;
            end
        end
    end

    // settings_pending only takes the reset value, a set that was shifted whole and updated, or the set
    // before it with the valid bit dropped by a ring reset
    logic [175:0] pending_before = '0;
    logic [175:0] taken [$];

    always @(dut.settings_pending) begin
        logic [175:0] value;
        bit found;
        value = dut.settings_pending;
        found = value == '0 || value == {1'b0, pending_before[174:0]};
        if (sent.exists(value)) found = 1'b1;
        if (!found) fail($sformatf("settings_pending took a set never sent whole: %h", value));
        taken.push_back(value);
        pending_before = value;
    end

    // status words carry their complement, so that a cleared or mixed word shows
    bit          status_counting = 1'b0;
    bit          whole_words = 1'b0;
    logic [31:0] status_count = '0;
    int          status_moves = 0;
    int          bad_words = 0;
    int          other_words = 0;
    logic [63:0] requested_word;

    function automatic bit whole(input logic [63:0] word);
        return word[63:32] == ~word[31:0];
    endfunction

    always @(posedge clk) begin
        if (status_counting) begin
            status_count <= status_count + 32'd1;
            status <= {status_count + 32'd1, ~(status_count + 32'd1)};
        end
    end

    // status_hold stays still while the ring's synchronized request is high, and the ring takes that word
    always @(dut.status_hold) begin
        if (dut.status_request_ring === 1'b1) begin
            fail($sformatf("status_hold changed to %h under the ring's request", dut.status_hold));
            status_moves++;
        end
    end

    always @(posedge dut.status_request_ring) requested_word = dut.status_hold;

    always @(posedge dut.status_acknowledge) begin
        if (whole_words && !whole(dut.status_ring)) begin
            fail($sformatf("ring took status %h, not a whole word", dut.status_ring));
            bad_words++;
        end else if (dut.status_ring !== requested_word) begin
            fail($sformatf("ring took status %h, requested %h", dut.status_ring, requested_word));
            other_words++;
        end
    end

    function automatic logic [175:0] random_set(input bit valid);
        logic [175:0] value;
        for (int i = 0; i < 6; i++) value[32*i +: 32] = $urandom;
        value[175] = valid;
        return value;
    endfunction

    task automatic shift_set(input logic [175:0] value);
        for (int i = 0; i < 176; i++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_din = value[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
    endtask

    task automatic update(input logic [175:0] value);
        sent[value] = 1'b1;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    task automatic send(input logic [175:0] value);
        shift_set(value);
        update(value);
    endtask

    task automatic pulse_core_reset();
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    task automatic expect_set(input logic [175:0] value, input string what);
        for (int t = 0; t < 400 && !(settings_ready && dut.settings_pending == value); t++) @(negedge clk);
        if (!(settings_ready && dut.settings_pending == value)) fail({what, ": set not received"});
    endtask

    task automatic expect_no_set(input int nanoseconds, input string what);
        for (int t = 0; t < nanoseconds / 8; t++) begin
            @(negedge clk);
            if (settings_ready) begin
                fail({what, ": frames admitted without a valid set"});
                break;
            end
        end
    endtask

    function automatic string set_name(input logic [175:0] value, input logic [175:0] set_a,
                                       input logic [175:0] set_b, input logic [175:0] set_c,
                                       input string name_a = "A");
        if (value == set_a) return name_a;
        if (value == set_b) return "B";
        if (value == set_c) return "C";
        if (value == '0) return "0";
        return $sformatf("%h", value);
    endfunction

    // set A is updated as the core reset falls, set B is updated while the reset holds A's transfer, and
    // the host pauses after the first bits of set C until the reset has ended
    task automatic deferred_update(input int bits, input real onset, output bit passed);
        logic [175:0] set_a;
        logic [175:0] set_b;
        logic [175:0] set_c;
        int           errors_before;
        string        seen;

        errors_before = errors;
        set_a = random_set(1'b1);
        set_b = random_set(1'b1);
        set_c = random_set(1'b1);
        taken.delete();

        for (int cycle = 0; cycle < 370 + bits; cycle++) begin
            @(negedge ring_clk);
            ring_shift = cycle < 176 || (cycle >= 185 && cycle < 361) || cycle >= 370;
            ring_update = cycle == 176 || cycle == 361;
            if (cycle < 176) ring_din = set_a[cycle];
            else if (cycle >= 185 && cycle < 361) ring_din = set_b[cycle - 185];
            else if (cycle >= 370) ring_din = set_c[cycle - 370];
            if (cycle == 176) sent[set_a] = 1'b1;
            if (cycle == 361) sent[set_b] = 1'b1;

            // the ring takes the update 425 ns after this falling edge
            if (cycle == 168) begin
                fork
                    begin
                        #(425.0 + onset);
                        rst_n = 1'b0;
                        #60000;
                        rst_n = 1'b1;
                    end
                join_none
            end
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b0;
        wait (rst_n);

        expect_set(set_b, "set B after the core reset");
        repeat (100) @(negedge clk);
        for (int i = bits; i < 176; i++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_din = set_c[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        if (dut.settings_pending != set_b) fail("set B not held until set C was updated");
        update(set_c);
        expect_set(set_c, "set C");
        repeat (10) @(negedge ring_clk);

        // A only if the core took it before its reset
        foreach (taken[i]) seen = {seen, i ? " " : "", set_name(taken[i], set_a, set_b, set_c)};
        if (seen != "A 0 B C" && seen != "0 B C") fail({"settings_pending took ", seen});

        passed = errors == errors_before;
        if (!passed) begin
            $display("deferred update, %0d bits of C, core reset %0.0f ns from the update: settings_pending took %s",
                     bits, onset, seen);
        end
    endtask

    // a run of core resets of the minimum length, one a ring_clk cycle, across the update of set B. The core
    // holds set S and is idle; each reset pin falls `phase` ns after a rising ring_clk edge, from `lead`
    // cycles before the edge that takes B's update, `count` times, and the bench drives the core's
    // synchronized reset as u_core_reset does: low at once, high again at the second clk edge after the pin
    // rises 32 ns later. The host keeps 8 idle cycles after the update, shifts the first bits of set C and
    // pauses until the resets have stopped. B must reach settings_pending within 8 ring_clk cycles after the
    // last reset ends, and the core must hold no set that the host did not send whole
    int      burst_resets_started;
    int      burst_resets_done;
    realtime burst_last_end;

    task automatic core_reset_burst(input real phase, input int bits, input int lead, input int count,
                                    output bit passed);
        logic [175:0] set_s;
        logic [175:0] set_b;
        logic [175:0] set_c;
        int           errors_before;
        int           update_cycle;
        string        seen;

        errors_before = errors;
        set_s = random_set(1'b1);
        set_b = random_set(1'b1);
        set_c = random_set(1'b1);
        send(set_s);
        expect_set(set_s, "core_reset_burst: set S");
        repeat (20) @(negedge ring_clk);
        taken.delete();

        // B's shift ends at cycle 175 and its update is taken at the rising edge after cycle 176
        update_cycle = 176;
        burst_resets_started = 0;
        burst_resets_done = 0;
        for (int cycle = 0; cycle < update_cycle + 9 + bits; cycle++) begin
            @(negedge ring_clk);
            ring_shift = cycle < 176 || cycle >= update_cycle + 9;
            ring_update = cycle == update_cycle;
            if (cycle < 176) ring_din = set_b[cycle];
            else if (cycle >= update_cycle + 9) ring_din = set_c[cycle - update_cycle - 9];
            if (cycle == update_cycle) sent[set_b] = 1'b1;

            if (cycle >= update_cycle - lead && cycle < update_cycle - lead + count) begin
                burst_resets_started++;
                fork
                    begin
                        @(posedge ring_clk);
                        #(phase);
                        rst_n = 1'b0;
                        #32;
                        @(posedge clk);
                        @(posedge clk);
                        #0.1;
                        rst_n = 1'b1;
                        burst_last_end = $realtime;
                        burst_resets_done++;
                    end
                join_none
            end
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b0;
        wait (burst_resets_done == burst_resets_started);

        // B within 8 ring_clk cycles after the last reset ends
        while ($realtime < burst_last_end + 400.0 && !(settings_ready && dut.settings_pending == set_b)) @(negedge clk);
        if (!(settings_ready && dut.settings_pending == set_b)) fail("core_reset_burst: set B not received within 8 ring_clk cycles after the last reset");
        repeat (100) @(negedge clk);
        for (int i = bits; i < 176; i++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_din = set_c[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        if (dut.settings_pending != set_b) fail("core_reset_burst: set B not held until set C was updated");
        update(set_c);
        expect_set(set_c, "core_reset_burst: set C");
        repeat (10) @(negedge ring_clk);

        foreach (taken[i]) seen = {seen, i ? " " : "", set_name(taken[i], set_s, set_b, set_c, "S")};
        if (seen != "0 B C") fail({"core_reset_burst: settings_pending took ", seen});

        passed = errors == errors_before;
        if (!passed) begin
            $display("core reset burst, %0d resets from %0d cycles before the update, pin falling %0.1f ns after the ring_clk edge, %0d bits of C: settings_pending took %s",
                     count, lead, phase, bits, seen);
        end
    endtask

    // a core reset of the minimum length, starting a given time before the ring edge that loads status_ring
    // from status_hold; that edge comes 100 ns after the first stage of the request synchronizer rises
    task automatic status_capture(input real lead, output bit moved, output bit bad_word, output bit other_word);
        int          moves_before;
        int          bad_before;
        int          other_before;
        logic [63:0] word;

        moves_before = status_moves;
        bad_before = bad_words;
        other_before = other_words;
        @(posedge dut.status_request_sync.stage1);
        #(100.0 - lead);
        rst_n = 1'b0;
        #32;
        rst_n = 1'b1;

        fork
            @(posedge dut.status_acknowledge);
            #1000 fail("no status capture");
        join_any
        disable fork;

        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
        for (int i = 0; i < 64; i++) begin
            word[i] = ring_dout;
            ring_shift = 1'b1;
            ring_din = 1'b0;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;
        if (!whole(word)) begin
            fail($sformatf("host read status %h", word));
            bad_words++;
        end

        moved = status_moves != moves_before;
        bad_word = bad_words != bad_before;
        other_word = other_words != other_before;
    endtask

    // registers that ring_rst_n resets, by the names of those that hold another value
    function automatic string ring_side_set();
        string names;
        if (dut.ring_reset.stage1 || dut.ring_reset.stage2) names = {names, " ring_reset"};
        if (dut.shift_register != '0) names = {names, " shift_register"};
        if (dut.holding_loaded || dut.update_pending || dut.send_pending || dut.request) names = {names, " settings_handshake"};
        if (dut.status_ring != '0) names = {names, " status_ring"};
        if (dut.status_acknowledge) names = {names, " status_acknowledge"};
        if (dut.acknowledge_sync.stage1 || dut.acknowledge_sync.stage2) names = {names, " acknowledge_sync"};
        if (dut.want_sync.stage1 || dut.want_sync.stage2) names = {names, " want_sync"};
        if (dut.status_request_sync.stage1 || dut.status_request_sync.stage2) names = {names, " status_request_sync"};
        if (dut.core_live_stages.stage1 || dut.core_live_stages.stage2) names = {names, " core_live_stages"};
        return names;
    endfunction

    function automatic string status_side_set();
        string names;
        if (dut.status_reset.stage1 || dut.status_reset.stage2) names = {names, " status_reset"};
        if (dut.status_request) names = {names, " status_request"};
        if (dut.status_acknowledge_sync.stage1 || dut.status_acknowledge_sync.stage2) names = {names, " status_acknowledge_sync"};
        return names;
    endfunction

    function automatic void expect_reset(input string what);
        string ring_names;
        string status_names;
        ring_names = ring_side_set();
        status_names = status_side_set();
        if (ring_names != "") fail({"scan_reset: ", what, ", ring side still set:", ring_names});
        if (status_names != "") fail({"scan_reset: ", what, ", core side of the status handshake still set:", status_names});
    endfunction

    function automatic string ranges(input real values [$]);
        string text;
        for (int i = 0; i < values.size(); i++) begin
            if (i == 0 || values[i] != values[i-1] + 0.5) text = {text, i ? ", " : "", $sformatf("%0.1f", values[i])};
            else if (i == values.size() - 1 || values[i+1] != values[i] + 0.5) text = {text, $sformatf(" to %0.1f", values[i])};
        end
        return values.size() ? text : "none";
    endfunction

    initial begin
        logic [175:0] value;
        logic [175:0] other;
        logic [63:0]  status_read;

        $timeformat(-9, 1, "", 0);

        // both resets at power-up: nothing is admitted before the host writes
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        expect_no_set(3000, "power-up");

        // first set, then a frame start copies it
        value = random_set(1'b1);
        send(value);
        expect_set(value, "first set");
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        if (settings_active != value) fail("settings_active not loaded");

        // a set with valid = 0 closes the frame input
        send(random_set(1'b0));
        for (int t = 0; t < 200 && settings_ready; t++) @(negedge clk);
        if (settings_ready) fail("valid = 0 set ignored");

        // status
        status = 64'h0001_1234_5678_9ABC;
        repeat (200) @(negedge clk);
        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
        for (int i = 0; i < 64; i++) begin
            status_read[i] = ring_dout;
            ring_shift = 1'b1;
            ring_din = 1'b0;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;
        if (status_read != status) fail($sformatf("status read %h", status_read));

        // core reset alone at every point of a transfer
        for (int offset = 0; offset < 64; offset++) begin
            value = random_set(1'b1);
            shift_set(value);
            update(value);
            #(offset * 9.0);
            pulse_core_reset();
            if (settings_active != '0) fail("core reset left settings_active");
            expect_set(value, $sformatf("core reset at %0d ns", offset * 9));
        end

        // ring reset alone at every point of a transfer: no resend of the old set
        for (int offset = 0; offset < 16; offset++) begin
            value = random_set(1'b1);
            shift_set(value);
            update(value);
            #(offset * 33.0);
            pulse_ring_reset();
            for (int t = 0; t < 8 && settings_ready; t++) @(negedge clk);
            if (settings_ready) fail("ring reset left the set valid");
            expect_no_set(2000, $sformatf("ring reset at %0d ns", offset * 33));
            other = random_set(1'b1);
            send(other);
            expect_set(other, "set after ring reset");
        end

        // both resets together in mid-transfer
        value = random_set(1'b1);
        shift_set(value);
        update(value);
        #120;
        fork
            pulse_core_reset();
            pulse_ring_reset();
        join
        expect_no_set(2000, "both resets");
        value = random_set(1'b1);
        send(value);
        expect_set(value, "set after both resets");

        // an update that arrives while a resend is running is deferred, and the
        // host keeps the shift register still for eight ring cycles
        pulse_core_reset();
        repeat (2) @(negedge ring_clk);
        other = random_set(1'b1);
        shift_set(other);
        pulse_core_reset();
        @(negedge ring_clk);
        update(other);
        repeat (7) @(negedge ring_clk);
        shift_set(random_set(1'b1));
        expect_set(other, "deferred update");
        repeat (200) @(negedge clk);
        if (dut.settings_pending != other) fail("deferred update overwritten");

        // core reset at every offset before a status capture
        begin
            real moved_at [$];
            real bad_at [$];
            real other_at [$];
            bit  moved;
            bit  bad_word;
            bit  other_word;
            int  errors_before;

            // the word that the ring is taking now may predate the counting
            errors_before = errors;
            status_counting = 1'b1;
            repeat (2) @(posedge dut.status_acknowledge);
            whole_words = 1'b1;
            for (int step = 1; step <= 164; step++) begin
                status_capture(0.5 * step, moved, bad_word, other_word);
                if (moved) moved_at.push_back(0.5 * step);
                if (bad_word) bad_at.push_back(0.5 * step);
                if (other_word) other_at.push_back(0.5 * step);
            end
            status_counting = 1'b0;
            whole_words = 1'b0;
            $display("test status_capture: %s, 164 resets 0.5 to 82.0 ns before the capture", errors == errors_before ? "pass" : "FAIL");
            $display("status_hold moved under the request with the reset at (ns): %s", ranges(moved_at));
            $display("a word that was not whole was taken with the reset at (ns): %s", ranges(bad_at));
            $display("a whole word other than the requested one was taken with the reset at (ns): %s", ranges(other_at));
        end

        // scan mode: ring_rst_n acts on both sides of the ring at once, without the synchronizers' two edges
        begin
            int errors_before;

            errors_before = errors;
            scan_mode = 1'b1;
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_din = 1'b1;
            repeat (8) @(negedge ring_clk);
            ring_shift = 1'b0;
            ring_din = 1'b0;

            // assert the pin 1 ns after a clk edge, where the core holds its request and sees the acknowledge,
            // and read the registers 0.1 ns later, before any clock edge
            @(posedge dut.status_acknowledge_core);
            #1;
            if (!(dut.status_request && dut.status_acknowledge_sync.stage1 && dut.status_acknowledge
                  && dut.shift_register != '0 && dut.status_ring != '0)) begin
                fail("scan_reset: the handshake was not under way before the reset");
            end
            ring_rst_n = 1'b0;
            #0.1;
            expect_reset("0.1 ns after ring_rst_n fell");
            repeat (3) @(negedge ring_clk);
            expect_reset("three ring cycles into the reset");

            // release between edges, and both sides must act at their first edge
            ring_shift = 1'b1;
            ring_din = 1'b1;
            @(negedge clk);
            ring_rst_n = 1'b1;
            fork
                begin
                    @(posedge clk);
                    #0.1;
                    if (dut.status_request !== 1'b1) fail("scan_reset: status_request did not rise at the first clk edge after the release");
                end
                begin
                    @(posedge ring_clk);
                    #0.1;
                    if (dut.shift_register[175] !== 1'b1) fail("scan_reset: the shift register did not shift at the first ring_clk edge after the release");
                end
            join
            @(negedge ring_clk);
            ring_shift = 1'b0;
            ring_din = 1'b0;

            // back to functional mode
            repeat (4) @(negedge ring_clk);
            scan_mode = 1'b0;
            pulse_ring_reset();
            value = random_set(1'b1);
            send(value);
            expect_set(value, "set after the scan reset");
            $display("test scan_reset: %s, ring_rst_n asserted and released with scan_mode at 1",
                     errors == errors_before ? "pass" : "FAIL");
        end

        // deferred update across a core reset, at every pause length of set C and reset onsets around the update
        begin
            int  runs;
            int  failed;
            bit  passed;
            bit  sweep_all;

            // the sweep takes most of the run time, so a failing bench skips it unless +sweep_all is given
            sweep_all = $test$plusargs("sweep_all");
            runs = 0;
            failed = 0;
            if (errors != 0 && !sweep_all) begin
                $display("test deferred_update: skipped after earlier errors");
            end else begin
                for (int bits = 20; bits < 120 && (sweep_all || failed == 0); bits++) begin
                    for (int onset = -100; onset <= 300 && (sweep_all || failed == 0); onset += 25) begin
                        deferred_update(bits, onset, passed);
                        runs++;
                        failed += !passed;
                    end
                end
                $display("test deferred_update: %s, %0d of %0d runs failed", failed ? "FAIL" : "pass", failed, runs);
            end
        end

        // minimum-length core resets, one a ring_clk cycle, across a deferred update, at each phase of the
        // reset pin against ring_clk: ten from 4 cycles before the update, and a run over the whole of B's shift
        begin
            int  runs;
            int  failed;
            bit  passed;
            bit  sweep_all;
            real failed_at [$];
            int  burst_bits [4] = '{20, 26, 73, 119};

            sweep_all = $test$plusargs("sweep_all");
            runs = 0;
            failed = 0;
            if (errors != 0 && !sweep_all) begin
                $display("test core_reset_burst: skipped after earlier errors");
            end else begin
                for (int step = 0; step < 50 && (sweep_all || failed == 0); step++) begin
                    bit phase_failed;
                    phase_failed = 1'b0;
                    foreach (burst_bits[b]) begin
                        if (!sweep_all && failed != 0) break;
                        core_reset_burst(0.5 + step, burst_bits[b], 4, 10, passed);
                        runs++;
                        failed += !passed;
                        if (!passed) phase_failed = 1'b1;
                    end
                    if (phase_failed) failed_at.push_back(0.5 + step);
                end
                for (int step = 0; step < 4 && (sweep_all || failed == 0); step++) begin
                    foreach (burst_bits[b]) begin
                        if (b % 2 == 0 || (!sweep_all && failed != 0)) continue;
                        core_reset_burst(0.5 + 12.5 * step, burst_bits[b], 176, 182, passed);
                        runs++;
                        failed += !passed;
                    end
                end
                $display("test core_reset_burst: %s, %0d of %0d runs failed", failed ? "FAIL" : "pass", failed, runs);
                begin
                    string text;
                    foreach (failed_at[i]) text = {text, i ? " " : "", $sformatf("%0.1f", failed_at[i])};
                    $display("ten resets from 4 cycles before the update failed with the pin falling at (ns after the ring_clk edge): %s",
                             failed_at.size() ? text : "none");
                end
            end
        end

        if (errors == 0) $display("PASS config_ring");
        else $display("FAIL config_ring %0d errors", errors);
        $finish;
    end

endmodule
