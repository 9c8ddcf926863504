// Complex mixer: (I + jQ)(cos + j sin), rounded and saturated to 18 bits. The
// four products are reduced to carry-save pairs and registered, and the second
// cycle adds the pairs, rounds and saturates. Keeping the carry chain out of
// the multiply stage holds both stages well inside the clock period. Both
// stages are clocked only while the channel is locked, since its output is
// zero until they have been refilled after a lock.
module complex_mixer (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               test_enable,
  input  logic               run,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] cosine,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  // Flipping the sign bits of a and b gives unsigned A and B, and then
  // a * b = A * B + (~A << 15) + (~B << 17) + PRODUCT_OFFSET (mod 2^35), so
  // no partial product needs sign extension.
  localparam logic [34:0] PRODUCT_OFFSET = (35'd1 << 34) + (35'd1 << 32) + (35'd1 << 17) + (35'd1 << 15);

  // Sixteen partial products, two corrections and the offset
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

  // Clock gate, open during the reset clear as in the filters
  logic run_clock;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run || !clear_n),
    .test_enable (test_enable),
    .gated_clock (run_clock)
  );

  // Products i_cos, q_sin, i_sin, q_cos
  logic signed [17:0] multiplicand [4];
  logic signed [15:0] multiplier [4];
  logic [34:0]        product_sum [4];
  logic [34:0]        product_carry [4];

  assign multiplicand[0] = in_i;
  assign multiplicand[1] = in_q;
  assign multiplicand[2] = in_i;
  assign multiplicand[3] = in_q;
  assign multiplier[0] = cosine;
  assign multiplier[1] = sine;
  assign multiplier[2] = sine;
  assign multiplier[3] = cosine;

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic [17:0] a;
    logic [15:0] b;
    logic [34:0] tree_row [LEVELS+1][ROWS];

    assign a = {!multiplicand[p][17], multiplicand[p][16:0]};
    assign b = {!multiplier[p][15], multiplier[p][14:0]};

    for (genvar j = 0; j < 16; j++) begin : g_partial
      assign tree_row[0][j] = {17'd0, a & {18{b[j]}}} << j;
    end

    assign tree_row[0][16] = {17'd0, ~a} << 15;
    assign tree_row[0][17] = {19'd0, ~b} << 17;
    assign tree_row[0][18] = PRODUCT_OFFSET;

    // Carry-save tree
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(l);
      localparam int ADDERS = COUNT / 3;

      for (genvar j = 0; j < ADDERS; j++) begin : g_adder
        logic [34:0] x;
        logic [34:0] y;
        logic [34:0] z;

        assign x = tree_row[l][3*j];
        assign y = tree_row[l][3*j+1];
        assign z = tree_row[l][3*j+2];
        assign tree_row[l+1][2*j] = x ^ y ^ z;
        assign tree_row[l+1][2*j+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar j = 3 * ADDERS; j < COUNT; j++) begin : g_pass
        assign tree_row[l+1][j-ADDERS] = tree_row[l][j];
      end

      for (genvar j = rows_after(l + 1); j < ROWS; j++) begin : g_unused
        assign tree_row[l+1][j] = '0;
      end
    end

    always_ff @(posedge run_clock or negedge clear_n) begin
      if (!clear_n) begin
        product_sum[p] <= '0;
        product_carry[p] <= '0;
      end else begin
        product_sum[p] <= tree_row[LEVELS][0];
        product_carry[p] <= tree_row[LEVELS][1];
      end
    end
  end

  // Sum, round and saturate. The sums are exact in 35 bits, because the
  // largest magnitude is 2^33 plus the rounding constant.
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic signed [17:0] next_i;
  logic signed [17:0] next_q;

  assign rounded_i = 20'((product_sum[0] + product_carry[0] - product_sum[1] - product_carry[1] + 35'd16384) >> 15);
  assign rounded_q = 20'((product_sum[2] + product_carry[2] + product_sum[3] + product_carry[3] + 35'd16384) >> 15);

  always_comb begin
    if (rounded_i[19:17] == 3'b000 || rounded_i[19:17] == 3'b111)
      next_i = rounded_i[17:0];
    else
      next_i = {rounded_i[19], {17{!rounded_i[19]}}};

    if (rounded_q[19:17] == 3'b000 || rounded_q[19:17] == 3'b111)
      next_q = rounded_q[17:0];
    else
      next_q = {rounded_q[19], {17{!rounded_q[19]}}};
  end

  always_ff @(posedge run_clock or negedge clear_n) begin
    if (!clear_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= next_i;
      out_q <= next_q;
    end
  end

endmodule
