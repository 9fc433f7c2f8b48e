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
    logic [175:0] sent [$];

    task automatic fail(input string what);
        $display("ERROR at %0t ns: %s", $time, what);
        errors++;
    endtask

    // the core must only ever hold a set that the host sent whole
    always @(posedge clk) begin
        if (rst_n && settings_ready) begin
            bit found;
            found = 1'b0;
            foreach (sent[i]) if (sent[i] == dut.settings_pending) found = 1'b1;
            if (!found) fail($sformatf("core holds a set never sent: %h", dut.settings_pending));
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
        sent.push_back(value);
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

    initial begin
        logic [175:0] value;
        logic [175:0] other;
        logic [63:0]  status_read;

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

        if (errors == 0) $display("PASS config_ring");
        else $display("FAIL config_ring %0d errors", errors);
        $finish;
    end

endmodule
