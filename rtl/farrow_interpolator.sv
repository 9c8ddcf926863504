// Cubic Lagrange fractional delay between h1 and h2 of the four newest
// samples, I and Q alike. One multiply-add per rail runs the three Horner
// steps and the divide by six, each as a carry-save tree in one cycle and its
// carry chain in the next. The tree takes a product every cycle and so serves
// two samples at once, the first two steps of the newest and the last two of
// the one before, and w[n] leaves nine cycles after its history is complete.

module farrow_interpolator (
    input  logic        clk,
    input  logic        clear_n,
    input  logic        reset_clear_n,
    input  logic        test_enable,
    input  logic        locked,
    input  logic [1:0]  phase,
    input  logic        shift,
    input  logic [31:0] sample,
    input  logic [15:0] mu,
    output logic [17:0] out_i,
    output logic [17:0] out_q
);

    // 10923 / 65536 is one sixth
    localparam logic [15:0] SIXTH = 16'd10923;

    // Tree rows: 16 partial products, two addends and the sign offset
    localparam int ROWS = 19;

    // Each level of full adders turns three rows into two
    function automatic int rows_after(int levels);
        int rows;

        rows = ROWS;
        for (int l = 0; l < levels; l++)
            rows = 2 * (rows / 3) + rows % 3;
        return rows;
    endfunction

    function automatic int tree_levels();
        int levels;

        levels = 0;
        while (rows_after(levels) > 2)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = tree_levels();

    // Carry of a full adder on every bit of a 20-bit row
    function automatic logic [19:0] majority(logic [19:0] a, logic [19:0] b, logic [19:0] c);
        return (a & b) | (c & (a ^ b));
    endfunction

    // Clock gates. They are also open while the channel's reset clear is
    // low, so that the filter clear reaches every register on a clock edge.
    // Simulation from a random start applies an asynchronous clear only when
    // it falls, and the filter clear can be low from power-up with no edge.
    // Outside reset the filter clear holds these registers by level alone.
    logic history_clock;
    logic sample_clock;
    logic output_clock;
    logic partial_clock;
    logic step_clock;

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (shift || !reset_clear_n),
        .test_enable (test_enable),
        .gated_clock (history_clock)
    );

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (phase == 2'd2 || !reset_clear_n),
        .test_enable (test_enable),
        .gated_clock (sample_clock)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (phase == 2'd3 || !reset_clear_n),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (phase != 2'd3),
        .test_enable (test_enable),
        .gated_clock (partial_clock)
    );

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (locked || !reset_clear_n),
        .test_enable (test_enable),
        .gated_clock (step_clock)
    );

    // The shadow mu moves on in phase 2, when the period's history is
    // complete. Two samples share the unit, so both of their mus are kept.
    logic [15:0] sample_mu;
    logic [15:0] older_mu;

    always_ff @(posedge sample_clock or negedge clear_n) begin
        if (!clear_n) begin
            sample_mu <= '0;
            older_mu <= '0;
        end else begin
            sample_mu <= mu;
            older_mu <= sample_mu;
        end
    end

    // Tree schedule by phase: step 1 of the newer sample in 3, its step 2 in
    // 1, step 3 of the older sample in 0 and its scaling in 2. The factor is
    // loaded a cycle ahead.
    logic [15:0] factor;

    always_ff @(posedge step_clock or negedge clear_n) begin
        if (!clear_n) begin
            factor <= '0;
        end else begin
            case (phase)
                2'd2: factor <= mu;
                2'd3: factor <= older_mu;
                2'd0: factor <= sample_mu;
                default: factor <= SIXTH;
            endcase
        end
    end

    // Rails: I in bits 31:16, Q in 15:0
    logic [17:0] rail_out [2];

    for (genvar r = 0; r < 2; r++) begin : g_rail
        localparam int LOW = 16 - 16 * r;

        logic signed [15:0] newest;
        logic signed [15:0] h0;
        logic signed [15:0] h1;
        logic signed [16:0] slope0;
        logic signed [18:0] d3;
        logic signed [17:0] bend;
        logic [19:0]        d1_row [6];
        logic [19:0]        d1_middle [4];
        logic [19:0]        d1_last [2];
        logic [19:0]        d1_sum;
        logic [19:0]        d1_carry;
        logic signed [15:0] centre;
        logic signed [15:0] late_centre;
        logic signed [19:0] partial;
        logic signed [19:0] term;
        logic [19:0]        addend;
        logic [19:0]        extra;
        logic [35:0]        tree_row [LEVELS+1][ROWS];
        logic [35:0]        sum_reg;
        logic [35:0]        carry_reg;
        logic [35:0]        total;

        // History, newest first, kept as h0, h1, the slope s0 = h0 - h1 and
        // the bend s0 - s1, which is a third of d2. The shift also loads
        // d3 = 2 s1 - s0 - s2, in the slopes of the new history. The bend and
        // d3 sit behind the read data, so each is a single adder.
        assign newest = $signed(sample[LOW +: 16]);

        always_ff @(posedge history_clock or negedge clear_n) begin
            if (!clear_n) begin
                h0 <= '0;
                h1 <= '0;
                slope0 <= '0;
                d3 <= '0;
                bend <= '0;
            end else begin
                h0 <= newest;
                h1 <= h0;
                slope0 <= newest - h0;
                bend <= newest - h0 - slope0;
                d3 <= slope0 + bend - newest + h0;
            end
        end

        // d1 = s2 - 2 s0 - 5 s1 = 3 bend - 6 s0 - d3 is formed from the
        // registers in phase 3 and kept as a carry-save pair, since a carry
        // chain would not fit the cycle. It enters the tree in phase 1 as two
        // rows. Each negated term needs its +1, so three go in as a constant.
        assign d1_row[0] = ~20'(d3);
        assign d1_row[1] = ~20'(2 * slope0);
        assign d1_row[2] = ~20'(4 * slope0);
        assign d1_row[3] = 20'(bend);
        assign d1_row[4] = 20'(2 * bend);
        assign d1_row[5] = 20'd3;

        assign d1_middle[0] = d1_row[0] ^ d1_row[1] ^ d1_row[2];
        assign d1_middle[1] = majority(d1_row[0], d1_row[1], d1_row[2]) << 1;
        assign d1_middle[2] = d1_row[3] ^ d1_row[4] ^ d1_row[5];
        assign d1_middle[3] = majority(d1_row[3], d1_row[4], d1_row[5]) << 1;
        assign d1_last[0] = d1_middle[0] ^ d1_middle[1] ^ d1_middle[2];
        assign d1_last[1] = majority(d1_middle[0], d1_middle[1], d1_middle[2]) << 1;

        // The scaling uses h1 two periods after its shift, when the history
        // has moved on, so it waits in two registers
        always_ff @(posedge output_clock or negedge clear_n) begin
            if (!clear_n) begin
                d1_sum <= '0;
                d1_carry <= '0;
                centre <= '0;
                late_centre <= '0;
            end else begin
                d1_sum <= d1_last[0] ^ d1_last[1] ^ d1_middle[3];
                d1_carry <= majority(d1_last[0], d1_last[1], d1_middle[3]) << 1;
                centre <= h1;
                late_centre <= centre;
            end
        end

        // Multiply-add operands. The addends d2 = 3 * bend and d1 come as
        // two rows each.
        assign term = phase == 2'd3 ? d3 : partial;

        always_comb begin
            case (phase)
                2'd3: begin
                    addend = 20'(bend);
                    extra = 20'(2 * bend);
                end
                2'd1: begin
                    addend = d1_sum;
                    extra = d1_carry;
                end
                2'd2: begin
                    addend = 20'(late_centre);
                    extra = '0;
                end
                default: begin
                    addend = '0;
                    extra = '0;
                end
            endcase
        end

        // The tree works modulo 2^36. Partial products enter as unsigned rows
        // with their sign bits flipped, and the constant row 2^35 + 2^19
        // restores the sign weights. The addend rows are 20 bits at 2^16, so
        // they need no sign extension. The scaling adds its rounding bit at
        // 2^15.
        for (genvar j = 0; j < 16; j++) begin : g_product
            assign tree_row[0][j] = 36'({~(factor[j] & term[19]), {19{factor[j]}} & term[18:0]}) << j;
        end

        assign tree_row[0][16] = {addend, phase == 2'd2, 15'd0};
        assign tree_row[0][17] = {extra, 16'd0};
        assign tree_row[0][18] = (36'd1 << 35) | (36'd1 << 19);

        // Carry-save tree
        for (genvar l = 0; l < LEVELS; l++) begin : g_level
            localparam int COUNT = rows_after(l);
            localparam int ADDERS = COUNT / 3;

            for (genvar j = 0; j < ADDERS; j++) begin : g_adder
                logic [35:0] a;
                logic [35:0] b;
                logic [35:0] c;

                assign a = tree_row[l][3*j];
                assign b = tree_row[l][3*j+1];
                assign c = tree_row[l][3*j+2];
                assign tree_row[l+1][2*j] = a ^ b ^ c;
                assign tree_row[l+1][2*j+1] = ((a & b) | (c & (a ^ b))) << 1;
            end

            for (genvar j = 3 * ADDERS; j < COUNT; j++) begin : g_pass
                assign tree_row[l+1][j-ADDERS] = tree_row[l][j];
            end

            for (genvar j = rows_after(l + 1); j < ROWS; j++) begin : g_unused
                assign tree_row[l+1][j] = '0;
            end
        end

        always_ff @(posedge step_clock or negedge clear_n) begin
            if (!clear_n) begin
                sum_reg <= '0;
                carry_reg <= '0;
            end else begin
                sum_reg <= tree_row[LEVELS][0];
                carry_reg <= tree_row[LEVELS][1];
            end
        end

        // Carry chain. Every Horner value fits 20 bits, since t1, the
        // largest, stays within 442,362 of zero. t1 waits in partial through
        // phase 3, while the tree takes d3 of the next sample.
        assign total = sum_reg + carry_reg;

        always_ff @(posedge partial_clock or negedge clear_n) begin
            if (!clear_n)
                partial <= '0;
            else
                partial <= total[35:16];
        end

        // The scaled sum stays within 1.25 of full scale for any history and
        // mu, so its 18 bits never need saturating
        always_ff @(posedge output_clock or negedge clear_n) begin
            if (!clear_n)
                rail_out[r] <= '0;
            else
                rail_out[r] <= total[33:16];
        end
    end

    assign out_i = rail_out[0];
    assign out_q = rail_out[1];

endmodule
