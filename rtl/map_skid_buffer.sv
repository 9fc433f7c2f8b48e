module map_skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             ready_rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] spare;
    logic             spare_valid;
    logic             push;
    logic             pop;
    logic             ready_q;
    logic             port_ready_q;

    // nothing is taken while the logic behind the buffer is in reset
    // in_ready has its own copy of ready_q, because ready_q also drives the enable
    // tree of the data registers and the port path through that tree missed its budget.
    assign in_ready = port_ready_q && ready_rst_n;
    assign push = in_valid && ready_q && ready_rst_n;
    assign pop = out_valid && out_ready;

    // both handshake outputs come from registers, the ready gated by the reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready_q <= 1'b1;
            port_ready_q <= 1'b1;
        end else begin
            if (!out_valid || pop) begin
                out_valid <= spare_valid || push;
                spare_valid <= spare_valid && push;
                ready_q <= !(spare_valid && push);
                port_ready_q <= !(spare_valid && push);
            end else if (push) begin
                spare_valid <= 1'b1;
                ready_q <= 1'b0;
                port_ready_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!out_valid || pop) begin
            out_data <= spare_valid ? spare : in_data;
            if (spare_valid && push) begin
                spare <= in_data;
            end
        end else if (push) begin
            spare <= in_data;
        end
    end

    // ready copies agree
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (port_ready_q == ready_q)
                else $error("map_skid_buffer: ready copies differ (port %b, internal %b)", port_ready_q, ready_q);
        end
    end

endmodule
