// Numerically controlled oscillator with its octant table in a 512x32 SRAM.
// The address fold(phase + freq) goes straight to the macro at the edge at
// which the phase register takes phase + freq, and the octant unfolds the
// registered table word into sine and cosine one cycle later.
//
// Latency: sine and cosine in cycle t are the lookup of the phase register
// value of cycle t - 2. The phase register is zero in the cycle after run is
// low and advances by freq in each cycle after run is high, so if run rises
// in cycle r the output in cycle r + 2 + j is the lookup of j * freq.
module nco (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               test_enable,
  input  logic               hold_n,
  input  logic               enable,
  input  logic               run,
  input  logic [31:0]        freq,
  input  logic               table_request,
  input  logic               table_write,
  input  logic [8:0]         table_address,
  input  logic [31:0]        table_write_data,
  input  logic [3:0]         table_byte_enable,
  output logic               table_done,
  output logic               table_error,
  output logic [31:0]        table_read_data,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  // Phase accumulator and fold
  logic [31:0] phase;
  logic [31:0] next_phase;
  logic [8:0]  phase_address;

  assign next_phase = run ? phase + freq : '0;
  assign phase_address = next_phase[28:20] ^ {9{next_phase[29]}};

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      phase <= '0;
    else
      phase <= next_phase;
  end

  // Table port requests. The fields are clocked only in the request cycle,
  // because only that copy is used. A request is refused while enable is high
  // and answered four cycles later.
  logic        access_pending;
  logic        access_refused;
  logic        access_write;
  logic [8:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_byte_enable;
  logic [3:2]  done_delay;
  logic [3:2]  error_delay;
  logic [3:2]  read_delay;

  logic        request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (table_request || !clear_n),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      access_pending <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      access_pending <= table_request && hold_n && !enable;
      access_refused <= table_request && hold_n && enable;
    end
  end

  always_ff @(posedge request_clock or negedge clear_n) begin
    if (!clear_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_byte_enable <= '0;
    end else begin
      access_write <= table_write;
      access_address <= table_address;
      access_data <= table_write_data;
      access_byte_enable <= table_byte_enable;
    end
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      done_delay <= '0;
      error_delay <= '0;
      read_delay <= '0;
    end else begin
      done_delay[2] <= hold_n && (access_pending || access_refused);
      error_delay[2] <= access_refused;
      read_delay[2] <= hold_n && access_pending && !access_write;
      done_delay[3] <= done_delay[2];
      error_delay[3] <= error_delay[2];
      read_delay[3] <= read_delay[2];
    end
  end

  // Table SRAM. A pending request takes the port even if enable has just
  // risen, because it was accepted against the old enable.
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_bit_mask;
  logic [31:0] sram_read_data;

  assign sram_enable = hold_n && (enable || access_pending);
  assign sram_write = access_pending && access_write;
  assign sram_address = access_pending ? access_address : phase_address;
  assign sram_bit_mask = {{8{access_byte_enable[3]}}, {8{access_byte_enable[2]}},
                          {8{access_byte_enable[1]}}, {8{access_byte_enable[0]}}};

  sram_512x32 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (!sram_write),
    .address    (sram_address),
    .write_data (access_data),
    .bit_mask   (sram_bit_mask),
    .read_data  (sram_read_data)
  );

  // Table word and its octant. The macro output goes straight into
  // table_word, because its access time leaves only about a nanosecond of the
  // cycle at the slow corner. The phase register meanwhile holds the phase
  // whose word is being read.
  logic [31:0] table_word;
  logic [2:0]  octant;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      table_word <= '0;
      octant <= '0;
    end else begin
      table_word <= sram_read_data;
      octant <= phase[31:29];
    end
  end

  // Octant unfold
  logic               swap;
  logic               negate_sine;
  logic               negate_cosine;
  logic signed [15:0] folded_sine;
  logic signed [15:0] folded_cosine;

  assign swap = octant[0] ^ octant[1];
  assign negate_sine = octant[2];
  assign negate_cosine = octant[1] ^ octant[2];
  assign folded_sine = swap ? table_word[15:0] : table_word[31:16];
  assign folded_cosine = swap ? table_word[31:16] : table_word[15:0];

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= negate_sine ? -folded_sine : folded_sine;
      cosine <= negate_cosine ? -folded_cosine : folded_cosine;
    end
  end

  // Table port answer
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      table_done <= 1'b0;
      table_error <= 1'b0;
      table_read_data <= '0;
    end else begin
      table_done <= done_delay[3];
      table_error <= done_delay[3] && error_delay[3];
      if (read_delay[3])
        table_read_data <= table_word;
    end
  end

endmodule
