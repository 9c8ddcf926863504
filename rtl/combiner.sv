// Sum of the four channels with saturation and the clip counter

module combiner (
    input  logic             clk,
    input  logic             hold_n,
    input  logic             clear_n,
    input  logic [3:0]       enable,
    input  logic [3:0]       mute,
    input  logic [1:0]       out_shift,
    input  logic [3:0][17:0] channel_i,
    input  logic [3:0][17:0] channel_q,
    input  logic             clip_clear,
    output logic             out_valid,
    output logic [31:0]      out_data,
    output logic [31:0]      clip_count
);

    // Input register at the channel boundary, the channel mask and the
    // back-off. The shift follows the mask through the pair stage, so one
    // CONTROL write changes both from the same composite sample.
    logic [3:0][17:0] input_i;
    logic [3:0][17:0] input_q;
    logic [3:0]       channel_on;
    logic [1:0]       input_shift;
    logic [1:0]       pair_shift;

    always_ff @(posedge clk) begin
        input_i <= channel_i;
        input_q <= channel_q;
        channel_on <= enable & ~mute;
        input_shift <= out_shift;
        pair_shift <= input_shift;
    end

    // Pair sums, with muted and disabled channels as zero. The egress stage
    // adds the two pairs, so no stage carries the whole four-input add. The
    // first pair also takes the rounding bias of the back-off, half an output
    // step, so that the egress stage keeps a two-input add; it is formed from
    // the shift that moves to the pair stage with this sum.
    logic signed [19:0] round_bias;
    logic signed [19:0] pair_i_next [2];
    logic signed [19:0] pair_q_next [2];
    logic signed [19:0] pair_i [2];
    logic signed [19:0] pair_q [2];

    assign round_bias = (input_shift == 2'd0) ? 20'sd0 : 20'sd1 <<< (input_shift - 2'd1);

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            pair_i_next[p] = (p == 0) ? round_bias : 20'sd0;
            pair_q_next[p] = (p == 0) ? round_bias : 20'sd0;
            for (int k = 2 * p; k < 2 * p + 2; k++) begin
                if (channel_on[k]) begin
                    pair_i_next[p] = pair_i_next[p] + 20'(signed'(input_i[k]));
                    pair_q_next[p] = pair_q_next[p] + 20'(signed'(input_q[k]));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (!clear_n) begin
                pair_i[p] <= 20'sd0;
                pair_q[p] <= 20'sd0;
            end else begin
                pair_i[p] <= pair_i_next[p];
                pair_q[p] <= pair_q_next[p];
            end
        end
    end

    // Total, arithmetic shift and saturation to 16 bits. With the bias added
    // ahead of the shift, a tie rounds towards plus infinity.
    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;
    logic signed [20:0] scaled_i;
    logic signed [20:0] scaled_q;
    logic               clip_i;
    logic               clip_q;
    logic [15:0]        saturated_i;
    logic [15:0]        saturated_q;

    assign sum_i = 21'(pair_i[0]) + 21'(pair_i[1]);
    assign sum_q = 21'(pair_q[0]) + 21'(pair_q[1]);
    assign scaled_i = sum_i >>> pair_shift;
    assign scaled_q = sum_q >>> pair_shift;
    assign clip_i = (scaled_i[20:15] != 6'b000000) & (scaled_i[20:15] != 6'b111111);
    assign clip_q = (scaled_q[20:15] != 6'b000000) & (scaled_q[20:15] != 6'b111111);
    assign saturated_i = clip_i ? {scaled_i[20], {15{!scaled_i[20]}}} : scaled_i[15:0];
    assign saturated_q = clip_q ? {scaled_q[20], {15{!scaled_q[20]}}} : scaled_q[15:0];

    // Egress register
    logic clipped;

    always_ff @(posedge clk) begin
        out_valid <= hold_n;

        if (!clear_n) begin
            out_data <= 32'd0;
            clipped <= 1'b0;
        end else begin
            out_data <= {saturated_i, saturated_q};
            clipped <= clip_i | clip_q;
        end
    end

    // Clipped cycles, held at the maximum. The count follows the egress
    // register by one cycle to keep the increment off the adder path.
    always_ff @(posedge clk) begin
        if (clip_clear) begin
            clip_count <= 32'd0;
        end else if (clipped & (clip_count != 32'hFFFF_FFFF)) begin
            clip_count <= clip_count + 32'd1;
        end
    end

endmodule
