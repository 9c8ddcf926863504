// Proportional-integral loop shared by the four carriers.
// The filter takes the waiting errors in index order. A shift-and-add
// multiplier forms (KI * e) >>> 16 over 16 cycles for the integral I[k], then
// (KP * e) >>> 16 for the correction C[k]. Independently, one carrier per cycle
// in turn, the delay setting sent to the channel is DELAY[k] - C[k] clamped to
// 26 bits.

module loop_filter (
    input  logic             clk,
    input  logic             clear_n,
    input  logic             test_enable,
    input  logic             ref_locked,
    input  logic [3:0]       loop_enable,
    input  logic [15:0]      loop_kp,
    input  logic [15:0]      loop_ki,
    input  logic [3:0][25:0] delay,
    input  logic [3:0]       error_waiting,
    input  logic [3:0][31:0] loop_error,
    output logic [3:0]       error_taken,
    output logic [3:0][25:0] delay_setting
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] INTEGRAL_PRODUCT = 3'd1;
    localparam logic [2:0] INTEGRAL_UPDATE = 3'd2;
    localparam logic [2:0] CORRECTION_PRODUCT = 3'd3;
    localparam logic [2:0] CORRECTION_UPDATE = 3'd4;

    function automatic logic signed [31:0] saturated(input logic signed [32:0] sum);
        if (sum[32] != sum[31]) begin
            return {sum[32], {31{!sum[32]}}};
        end
        return sum[31:0];
    endfunction

    // Lowest waiting carrier
    logic [2:0] step;
    logic [1:0] next_carrier;

    always_comb begin
        next_carrier = 2'd3;
        for (int k = 2; k >= 0; k--) begin
            if (error_waiting[k]) begin
                next_carrier = 2'(k);
            end
        end
    end

    always_comb begin
        error_taken = 4'd0;
        if (step == IDLE) begin
            error_taken[next_carrier] = |error_waiting;
        end
    end

    // Multiplier clock gate
    // The multiplier and update registers are only read from the cycle after
    // the step machine leaves IDLE to the one after it returns, so they are
    // clocked on the edge that leaves IDLE and in every other step.
    logic multiplier_clock;

    clock_gate u_multiplier_gate (
        .clk         (clk),
        .enable      (step != IDLE || |error_waiting || !clear_n),
        .test_enable (test_enable),
        .gated_clock (multiplier_clock)
    );

    // Update sequence with the shared multiplier
    logic [1:0]         carrier;
    logic               apply;
    logic signed [31:0] operand;
    logic [15:0]        multiplier;
    logic [3:0]         bit_count;
    logic signed [31:0] accumulator;
    logic signed [32:0] partial_sum;

    // Adding the operand for each multiplier bit, LSB first, and halving keeps
    // exactly floor(e * K / 2^16) in the accumulator after 16 steps.
    assign partial_sum = 33'(accumulator) + (multiplier[0] ? 33'(operand) : 33'sd0);

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            step <= IDLE;
        end else if (step == IDLE) begin
            if (|error_waiting) begin
                step <= INTEGRAL_PRODUCT;
            end
        end else if (step == INTEGRAL_PRODUCT | step == CORRECTION_PRODUCT) begin
            if (bit_count == 4'd15) begin
                step <= step + 3'd1;
            end
        end else if (step == INTEGRAL_UPDATE) begin
            step <= CORRECTION_PRODUCT;
        end else begin
            step <= IDLE;
        end
    end

    always_ff @(posedge multiplier_clock) begin
        if (step == IDLE) begin
            carrier <= next_carrier;
            operand <= loop_error[next_carrier];
            apply <= ref_locked & loop_enable[next_carrier];
            multiplier <= loop_ki;
            accumulator <= 32'sd0;
            bit_count <= 4'd0;
        end else if (step == INTEGRAL_UPDATE) begin
            multiplier <= loop_kp;
            accumulator <= 32'sd0;
            bit_count <= 4'd0;
        end else begin
            multiplier <= multiplier >> 1;
            accumulator <= partial_sum[32:1];
            bit_count <= bit_count + 4'd1;
        end
    end

    // Integral and correction per carrier
    logic [3:0][31:0]   integral;
    logic [3:0][31:0]   correction;
    logic signed [31:0] base;
    logic signed [32:0] update_sum;
    logic               write_integral;
    logic               write_correction;

    // While clocked, base tracks I[carrier] as it will be after each edge,
    // clears included, so in an update step base + product is exactly the sum
    // the update needs. The saturated sum is written a cycle later.
    always_ff @(posedge multiplier_clock) begin
        if (!clear_n | !loop_enable[carrier]) begin
            base <= 32'sd0;
        end else begin
            base <= integral[carrier];
        end

        update_sum <= 33'(base) + 33'(accumulator);
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            write_integral <= 1'b0;
            write_correction <= 1'b0;
        end else begin
            write_integral <= apply & loop_enable[carrier] & (step == INTEGRAL_UPDATE);
            write_correction <= apply & loop_enable[carrier] & (step == CORRECTION_UPDATE);
        end
    end

    // The second update adds the proportional term to the new integral
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!clear_n | !loop_enable[k]) begin
                integral[k] <= 32'd0;
                correction[k] <= 32'd0;
            end else if (carrier == 2'(k)) begin
                if (write_integral) begin
                    integral[k] <= saturated(update_sum);
                end
                if (write_correction) begin
                    correction[k] <= saturated(update_sum);
                end
            end
        end
    end

    // Delay settings, one carrier per cycle
    // DELAY[k] and C[k] are picked in one cycle, subtracted in the next and
    // clamped in the third, so every setting lags its inputs by two cycles.
    logic [1:0]         turn;
    logic               picked_valid;
    logic [1:0]         picked_carrier;
    logic [25:0]        picked_delay;
    logic signed [31:0] picked_correction;
    logic               distance_valid;
    logic [1:0]         distance_carrier;
    logic signed [33:0] distance;

    always_ff @(posedge clk) begin
        picked_carrier <= turn;
        picked_delay <= delay[turn];
        picked_correction <= correction[turn];

        distance_carrier <= picked_carrier;
        distance <= $signed({8'd0, picked_delay}) - 34'(picked_correction);
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            turn <= 2'd0;
            picked_valid <= 1'b0;
            distance_valid <= 1'b0;
            delay_setting <= '0;
        end else begin
            turn <= turn + 2'd1;
            picked_valid <= 1'b1;
            distance_valid <= picked_valid;

            if (distance_valid) begin
                if (distance[33]) begin
                    delay_setting[distance_carrier] <= 26'd0;
                end else if (distance[32:26] != 7'd0) begin
                    delay_setting[distance_carrier] <= 26'h3FF_FFFF;
                end else begin
                    delay_setting[distance_carrier] <= distance[25:0];
                end
            end
        end
    end

endmodule
