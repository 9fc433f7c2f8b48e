module map_skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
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

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;

    // both handshake outputs come straight from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b1;
        end else begin
            if (!out_valid || pop) begin
                out_valid <= spare_valid || push;
                spare_valid <= spare_valid && push;
                in_ready <= !(spare_valid && push);
            end else if (push) begin
                spare_valid <= 1'b1;
                in_ready <= 1'b0;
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

endmodule
