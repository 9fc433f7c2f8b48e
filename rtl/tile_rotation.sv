module tile_rotation (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic        [15:0] angle,
    output logic               done,
    output logic signed [17:0] cos_out,
    output logic signed [17:0] sin_out
);

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] z;
    logic        [4:0]  step;
    logic               running;
    logic signed [17:0] step_angle;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    always_comb begin
        case (step[3:0])
            4'd0:    step_angle = 18'sd8192;
            4'd1:    step_angle = 18'sd4836;
            4'd2:    step_angle = 18'sd2555;
            4'd3:    step_angle = 18'sd1297;
            4'd4:    step_angle = 18'sd651;
            4'd5:    step_angle = 18'sd326;
            4'd6:    step_angle = 18'sd163;
            4'd7:    step_angle = 18'sd81;
            4'd8:    step_angle = 18'sd41;
            4'd9:    step_angle = 18'sd20;
            4'd10:   step_angle = 18'sd10;
            4'd11:   step_angle = 18'sd5;
            4'd12:   step_angle = 18'sd3;
            4'd13:   step_angle = 18'sd1;
            4'd14:   step_angle = 18'sd1;
            default: step_angle = 18'sd0;
        endcase
    end

    assign x_shifted = x >>> step[3:0];
    assign y_shifted = y >>> step[3:0];

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                step <= '0;
            end else if (running) begin
                step <= step + 5'd1;
                if (step == 5'd15) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // quadrant fold, then sixteen micro-rotations
    always_ff @(posedge clk) begin
        if (start) begin
            y <= '0;
            if (angle[15:14] == 2'b01 || angle[15:14] == 2'b10) begin
                x <= -18'sd9949;
                z <= 18'(signed'(angle - 16'd32768));
            end else begin
                x <= 18'sd9949;
                z <= 18'(signed'(angle));
            end
        end else if (running) begin
            if (!z[17]) begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - step_angle;
            end else begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + step_angle;
            end
        end
    end

    assign cos_out = x;
    assign sin_out = y;

endmodule
