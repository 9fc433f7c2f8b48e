`timescale 1ns / 1ps

module ring_gate_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    // rst_n falls only at a falling edge of clk. A flip-flop cleared near a rising edge passes its new output
    // to the data pins of others, and the kit's models, whose checks ignore the reset pin, report that as a
    // setup or hold violation while those are held in reset too. Setting clk_align stretches the next low
    // phase of clk once, so that a falling edge comes at that time.
    realtime clk_align = 0;

    initial begin
        forever begin
            #4 clk = 1'b1;
            #4 clk = 1'b0;
            if (clk_align > $realtime) begin
                #(clk_align - $realtime - 8.0 * $floor((clk_align - $realtime) / 8.0));
                clk_align = 0;
            end
        end
    end

    localparam realtime ring_first_edge = 3.3;
    localparam realtime ring_period = 50.0;

    initial begin
        #(ring_first_edge);
        forever begin
            ring_clk = 1'b1;
            #(ring_period / 2) ring_clk = 1'b0;
            #(ring_period / 2);
        end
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

    // settings_pending, read at the outputs of its flip-flops
    logic [175:0] pending;
    `include "ring_gate_taps.svh"

    // slow corner delays
    string sdf_file;
    int    sdf_handle;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "ring gate: no +sdf= given");
        sdf_handle = $fopen(sdf_file, "r");
        if (sdf_handle == 0) $fatal(1, "ring gate: cannot read %s", sdf_file);
        $fclose(sdf_handle);
        $sdf_annotate(sdf_file, dut);
    end

    // ring_dout follows the rising edge of ring_clk by the clock wire, the flip-flop and the output path, so a
    // change near the edge means that the SDF did not take. The 0.001 counts a change at the edge itself as 0.
    realtime dout_delay_least = ring_period;
    int      dout_changes = 0;

    always @(ring_dout) begin
        realtime delay;
        delay = $realtime - ring_first_edge - ring_period * $floor(($realtime - ring_first_edge) / ring_period + 0.001);
        if (delay < dout_delay_least) dout_delay_least = delay;
        dout_changes++;
    end

    // ring controls change at the falling edge of ring_clk, half a cycle from the edges that take them
    task automatic shift_set(input logic [175:0] value);
        for (int i = 0; i < 176; i++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_din = value[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_din = 1'b0;
    endtask

    task automatic update();
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    // the core's synchronized reset falls at any time and rises shortly after a clk edge, the second one
    // after 4 cycles low
    localparam realtime reset_release = 1.0;
    realtime reset_rise_time;

    task automatic core_reset();
        rst_n = 1'b0;
        #32;
        repeat (2) @(posedge clk);
        #(reset_release);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
    endtask

    // waits up to `cycles` ring_clk cycles for settings_pending to hold `value`, sampled mid-cycle of clk
    task automatic wait_pending(input logic [175:0] value, input int cycles, output bit found);
        realtime limit;
        limit = $realtime + ring_period * cycles;
        found = 1'b0;
        while (!found && $realtime < limit) begin
            @(negedge clk);
            found = pending === value;
        end
    endtask

    // bit ranges, such as "0-3 7 9-174"
    function automatic string ranges(input logic [175:0] bits);
        string text;
        int    first;
        first = -1;
        for (int i = 0; i <= 176; i++) begin
            if (i < 176 && bits[i] === 1'b1) begin
                if (first < 0) first = i;
            end else if (first >= 0) begin
                if (text.len()) text = {text, " "};
                text = {text, first == i - 1 ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, i - 1)};
                first = -1;
            end
        end
        return text.len() ? text : "none";
    endfunction

    function automatic string describe_mix(input logic [175:0] value, input logic [175:0] set_a,
                                           input logic [175:0] set_b);
        logic [175:0] from_b;
        logic [175:0] unknown;
        for (int i = 0; i < 176; i++) begin
            unknown[i] = value[i] !== set_a[i] && value[i] !== set_b[i];
            from_b[i] = value[i] === set_b[i] && set_a[i] !== set_b[i];
        end
        if (unknown != '0) return $sformatf("mix, bits of B %s, unknown bits %s", ranges(from_b), ranges(unknown));
        return $sformatf("mix, bits of B %s, the rest of A", ranges(from_b));
    endfunction

    // rst_n falls from 2 ns after to 8 ns before the edge, in steps of 50 ps
    function automatic real fall_offset(input int phase);
        return 2.0 - 0.05 * phase;
    endfunction

    function automatic string offset_text(input int phase);
        real offset;
        offset = fall_offset(phase);
        if (offset < 0) return $sformatf("%0.2f ns before the edge", -offset);
        return $sformatf("%0.2f ns after the edge", offset);
    endfunction

    // one trial: the core takes A, the host shifts in B, and a first core reset has the ring send A again.
    // B's update is deferred by that transfer, and a second core reset falls near edge_time, where the ring
    // waits only for the core's acknowledge to fall before it loads B.
    task automatic run_phase(input int phase, output string outcome);
        logic [175:0] set_a;
        logic [175:0] set_b;
        logic [175:0] value;
        logic [175:0] mixed;
        realtime      offset;
        realtime      start_time;
        realtime      ready_time;
        realtime      edge_time;
        realtime      fall_time;
        realtime      b_time;
        int           seed;
        bit           found;
        bit           seen_mix;
        bit           a_again;

        offset = fall_offset(phase);
        seed = phase;
        for (int i = 0; i < 175; i += 25) set_a[i +: 25] = $random(seed);
        set_a[175] = 1'b1;
        set_b = {1'b1, ~set_a[174:0]};

        // both resets, from the same phase of both clocks in every trial. clk then rises 5 ns after this
        // ring_clk edge, so that ring_rst_n changes 225 and 425 ns after it, half a cycle from the rising
        // edges of both clocks.
        @(posedge ring_clk);
        start_time = $realtime;
        clk_align = start_time + 105.0;
        #(start_time + 225.0 - $realtime);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        @(posedge clk);
        #(reset_release);
        rst_n = 1'b1;
        #(start_time + 425.0 - $realtime);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);

        // the core takes A
        shift_set(set_a);
        update();
        wait_pending(set_a, 16, found);
        if (!found) begin
            outcome = "timeout, the core never took A";
            return;
        end
        repeat (10) @(negedge ring_clk);

        // B waits in the shift register
        shift_set(set_b);

        // the first core reset, after which the ring sends A again
        @(negedge clk);
        core_reset();
        fork
            @(posedge settings_ready);
            #1000;
        join_any
        disable fork;
        if (settings_ready !== 1'b1) begin
            outcome = "timeout, the core did not take A after the first reset";
            return;
        end
        ready_time = $realtime;

        // settings_ready rises when the core copies the set, 2 to 3 clk cycles after the ring edge that raises
        // request, and so before the next ring edge. Counting from that next edge, the acknowledge is seen by
        // the ring after the second, request falls at the third, and the acknowledge, which the core drops 2
        // to 3 clk cycles later, is seen low only after the fifth. The fourth is therefore in the tail: request
        // is low and the pending update waits only for the acknowledge. All of this is counted from the core's
        // copy, and the current RTL differs from release 1.5 only in core_live_ring, which stays high outside
        // a core reset, so the same edge is in the tail on both netlists.
        @(posedge ring_clk);
        edge_time = $realtime + 3 * ring_period;
        fall_time = edge_time + offset;
        clk_align = fall_time;
        @(negedge ring_clk);
        update();

        // the second core reset, swept around that edge
        #(fall_time - $realtime);
        fork
            core_reset();
        join_none
        $display("phase %0d: settings_ready rose at %0.3f ns, edge at %0.3f ns, rst_n falls at %0.3f ns, %s",
                 phase, ready_time, edge_time, fall_time, offset_text(phase));

        // samples start once the reset has cleared settings_pending, and go on past the 400 ns limit
        #3;
        seen_mix = 1'b0;
        a_again = 1'b0;
        b_time = 0;
        while (rst_n !== 1'b1 || $realtime < reset_rise_time + 600.0) begin
            @(negedge clk);
            value = pending;
            if (value !== '0 && value !== set_a && value !== set_b && !seen_mix) begin
                seen_mix = 1'b1;
                mixed = value;
            end
            if (value === set_a) a_again = 1'b1;
            if (value === set_b && b_time == 0) b_time = $realtime;
        end

        if (seen_mix) outcome = describe_mix(mixed, set_a, set_b);
        else if (a_again) outcome = "A back";
        else if (b_time == 0 || b_time > reset_rise_time + 400.0) outcome = "timeout, B not taken within 400 ns";
        else outcome = "";
    endtask

    initial begin
        string outcome;
        int    failed;
        int    run;

        failed = 0;
        run = 0;
        for (int phase = 0; phase <= 200; phase++) begin
            run_phase(phase, outcome);
            run++;
            if (outcome != "") begin
                failed++;
                $display("ring gate: phase %0d failed, rst_n falls %s: %s", phase, offset_text(phase), outcome);
            end
        end

        $display("ring gate: ring_dout follows ring_clk by %0.3f ns at least, %0d changes", dout_delay_least,
                 dout_changes);
        if (dout_changes == 0 || dout_delay_least < 0.5) $fatal(1, "ring gate: the netlist runs without its delays");
        $display("ring gate: %0d of %0d phases failed", failed, run);
        if (failed != 0) $error("ring gate: %0d phases failed", failed);
        $finish;
    end

endmodule
