module config_ring (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_din,
    output logic         ring_dout,
    input  logic         ring_shift,
    input  logic         ring_update,
    input  logic         ring_capture,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frame_start,
    output logic [175:0] settings_active,
    output logic         settings_ready,
    input  logic [63:0]  status
);

    // ring side
    logic         ring_reset_n;
    logic [175:0] shift_register;
    logic [175:0] holding;
    logic         holding_loaded;
    logic         update_pending;
    logic         send_pending;
    logic         request;
    logic         acknowledge_ring;
    logic         want_ring;
    logic         idle;
    logic         load;
    logic         core_reset_watch;
    logic         core_live_ring;
    logic [63:0]  status_ring;
    logic         status_request_ring;
    logic         status_acknowledge;

    // core side
    logic         request_core;
    logic         ring_live;
    logic         acknowledge;
    logic         want;
    logic [175:0] settings_pending;
    logic [63:0]  status_hold;
    logic         status_request;
    logic         status_acknowledge_core;
    logic         status_reset_n;

    reset_sync ring_reset (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(ring_reset_n),
        .rst_n_port()
    );

    // crossings into ring_clk
    sync_cell acknowledge_sync (
        .clk  (ring_clk),
        .rst_n(ring_reset_n),
        .d    (acknowledge),
        .q    (acknowledge_ring)
    );

    sync_cell want_sync (
        .clk  (ring_clk),
        .rst_n(ring_reset_n),
        .d    (want),
        .q    (want_ring)
    );

    // the ring's watch of the core reset: the core's synchronized reset clears it at once, however short the
    // reset is against ring_clk, and it is released at the second ring_clk edge after the reset ends. It takes
    // the last stage without the scan bypass, since it feeds data pins and not reset pins
    reset_sync core_reset_sync (
        .clk       (ring_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (),
        .rst_n_port(core_reset_watch)
    );

    // the watch falls at any time against ring_clk, so it passes two more ring_clk stages before the transfer
    // logic uses it. The ring drops a settings transfer while core_live_ring is low, so that an update then
    // loads at once
    sync_cell core_live_stages (
        .clk  (ring_clk),
        .rst_n(ring_reset_n),
        .d    (core_reset_watch),
        .q    (core_live_ring)
    );

    sync_cell status_request_sync (
        .clk  (ring_clk),
        .rst_n(ring_reset_n),
        .d    (status_request),
        .q    (status_request_ring)
    );

    // crossings into clk
    sync_cell request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_core)
    );

    sync_cell ring_reset_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (ring_reset_n),
        .q    (ring_live)
    );

    // the core's side of the status handshake is reset with the ring's side, by ring_rst_n, so that a core
    // reset alone neither changes status_hold nor starts a new copy while the ring may still be taking one
    reset_sync status_reset (
        .clk      (clk),
        .rst_n    (ring_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(status_reset_n),
        .rst_n_port()
    );

    sync_cell status_acknowledge_sync (
        .clk  (clk),
        .rst_n(status_reset_n),
        .d    (status_acknowledge),
        .q    (status_acknowledge_core)
    );

    // shift register
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            shift_register <= '0;
        end else if (ring_capture) begin
            shift_register <= {112'd0, status_ring};
        end else if (ring_shift) begin
            shift_register <= {ring_din, shift_register[175:1]};
        end
    end

    assign ring_dout = shift_register[0];

    // holding register and settings request
    // while the core is seen in reset no transfer runs, so an update loads the holding register at once and
    // the set goes to the core once its reset has ended
    assign idle = !request && (!acknowledge_ring || !core_live_ring);
    assign load = (ring_update || update_pending) && idle;

    // the holding register has no reset because a ring reset must not change it
    // while the core is copying it
    always_ff @(posedge ring_clk) begin
        if (load) begin
            holding <= shift_register;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            holding_loaded <= 1'b0;
            update_pending <= 1'b0;
            send_pending <= 1'b0;
            request <= 1'b0;
        end else begin
            if (load) begin
                holding_loaded <= 1'b1;
                update_pending <= 1'b0;
                send_pending <= 1'b1;
            end else if (ring_update) begin
                update_pending <= 1'b1;
            end

            // request rises one cycle after a load to let the holding register settle. It falls while the
            // core is in reset, and the holding register loads only in a later cycle, after the core has
            // stopped reading it
            if (!core_live_ring) begin
                request <= 1'b0;
            end else if (request && acknowledge_ring) begin
                request <= 1'b0;
            end else if (idle && !load && (send_pending || (want_ring && holding_loaded))) begin
                request <= 1'b1;
                send_pending <= 1'b0;
            end
        end
    end

    // status into the ring
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            status_ring <= '0;
            status_acknowledge <= 1'b0;
        end else if (status_request_ring && !status_acknowledge) begin
            status_ring <= status_hold;
            status_acknowledge <= 1'b1;
        end else if (!status_request_ring && status_acknowledge) begin
            status_acknowledge <= 1'b0;
        end
    end

    // core side settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            want <= 1'b1;
            settings_pending <= '0;
        end else begin
            if (!ring_live) begin
                settings_pending[175] <= 1'b0;
            end else if (request_core && !acknowledge) begin
                settings_pending <= holding;
                acknowledge <= 1'b1;
                want <= 1'b0;
            end

            if (!request_core && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // settings take effect at a frame start
    logic settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_active <= '0;
        end else begin
            settings_active <= settings_pending;
        end
    end

    assign settings_ready = settings_pending[175];

    // core side status
    // status_hold loads only while neither side of the handshake is busy, and has no reset, so that it stays
    // still from before its request rises until the ring's acknowledge has fallen again
    always_ff @(posedge clk or negedge status_reset_n) begin
        if (!status_reset_n) begin
            status_request <= 1'b0;
        end else if (!status_request && !status_acknowledge_core) begin
            status_request <= 1'b1;
        end else if (status_request && status_acknowledge_core) begin
            status_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!status_request && !status_acknowledge_core) begin
            status_hold <= status;
        end
    end

endmodule
