// Channel partition of Turracher-MCC: one carrier from its port samples to its
// mixed output at the full rate

module mcc_channel #(
    parameter int HB1_TAPS = 19
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        enable,
    input  logic        relock,
    input  logic        in_strobe,
    input  logic        in_frame,
    input  logic [31:0] in_sample,
    input  logic [25:0] delay_setting,
    input  logic [31:0] nco_freq,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [31:0] table_write_data,
    input  logic [3:0]  table_byte_enable,
    output logic        table_done,
    output logic        table_error,
    output logic [31:0] table_read_data,
    output logic [17:0] out_i,
    output logic [17:0] out_q,
    output logic        out_frame,
    output logic [15:0] out_mu,
    output logic        locked,
    output logic        sample_missing,
    output logic        sample_double
);

    // Cycles are counted from the lock sample on in_strobe. w[0] leaves the
    // Farrow in cycle 16 and HB1 takes it in that cycle, in phase 0, which
    // gives a channel latency of 25. Each half-band adds three cycles, the
    // mixer two and the output register one, so v[j] meets the mixer in cycle
    // 22 + j. The NCO shows the lookup of j * freq two cycles after run plus j.
    localparam int CHANNEL_LATENCY = 25;
    localparam int NCO_LATENCY = 2;
    localparam int RUN_START = CHANNEL_LATENCY - 3 - NCO_LATENCY;

    // The marker of period n leaves the delay line in cycle 4n + 5 and is due
    // on out_frame in cycle 4n + HB1_TAPS + 4 + CHANNEL_LATENCY
    localparam int MARKER_DELAY = CHANNEL_LATENCY + HB1_TAPS - 2;

    // Chains are stitched by the flow after placement
    assign scan_out = 4'd0;

    // The clock gates take scan_en as their test enable, so shift clocks every
    // register while capture still goes through the functional enables and
    // tests them
    logic test_enable;

    assign test_enable = scan_en;

    // Control
    logic        hold_n;
    logic        clear_n;
    logic        filter_clear_n;
    logic        accept;
    logic        staying_locked;
    logic [1:0]  phase;
    logic        nco_run;
    logic        output_on;
    logic        period_marker;
    logic [15:0] mu;

    channel_control #(
        .RUN_START    (RUN_START),
        .OUTPUT_START (CHANNEL_LATENCY - 1),
        .MARKER_DELAY (MARKER_DELAY)
    ) u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .enable         (enable),
        .relock         (relock),
        .in_strobe      (in_strobe),
        .period_marker  (period_marker),
        .period_mu      (mu),
        .hold_n         (hold_n),
        .clear_n        (clear_n),
        .filter_clear_n (filter_clear_n),
        .accept         (accept),
        .locked         (locked),
        .staying_locked (staying_locked),
        .phase          (phase),
        .nco_run        (nco_run),
        .output_on      (output_on),
        .out_frame      (out_frame),
        .out_mu         (out_mu)
    );

    // Delay line
    logic        shift;
    logic [31:0] read_sample;

    delay_line u_delay_line (
        .clk            (clk),
        .clear_n        (clear_n),
        .hold_n         (hold_n),
        .test_enable    (test_enable),
        .locked         (locked),
        .staying_locked (staying_locked),
        .phase          (phase),
        .accept         (accept),
        .in_frame       (in_frame),
        .in_sample      (in_sample),
        .delay_setting  (delay_setting),
        .shift          (shift),
        .read_sample    (read_sample),
        .mu             (mu),
        .period_marker  (period_marker),
        .sample_missing (sample_missing),
        .sample_double  (sample_double)
    );

    // Farrow
    logic [17:0] farrow_i;
    logic [17:0] farrow_q;

    farrow_interpolator u_farrow (
        .clk           (clk),
        .clear_n       (filter_clear_n),
        .reset_clear_n (clear_n),
        .test_enable   (test_enable),
        .locked        (locked),
        .phase         (phase),
        .shift         (shift),
        .sample        (read_sample),
        .mu            (mu),
        .out_i         (farrow_i),
        .out_q         (farrow_q)
    );

    // Half-bands
    logic        hb1_valid;
    logic [17:0] hb1_i;
    logic [17:0] hb1_q;
    logic [17:0] hb2_i;
    logic [17:0] hb2_q;

    halfband_interpolator #(
        .TAPS         (HB1_TAPS),
        .INPUT_PERIOD (4)
    ) u_hb1 (
        .clk           (clk),
        .clear_n       (filter_clear_n),
        .reset_clear_n (clear_n),
        .test_enable   (test_enable),
        .in_valid      (locked && phase == 2'd0),
        .in_i          (farrow_i),
        .in_q          (farrow_q),
        .out_valid     (hb1_valid),
        .out_i         (hb1_i),
        .out_q         (hb1_q)
    );

    halfband_interpolator #(
        .TAPS         (11),
        .INPUT_PERIOD (2)
    ) u_hb2 (
        .clk           (clk),
        .clear_n       (filter_clear_n),
        .reset_clear_n (clear_n),
        .test_enable   (test_enable),
        .in_valid      (hb1_valid),
        .in_i          (hb1_i),
        .in_q          (hb1_q),
        .out_valid     (),
        .out_i         (hb2_i),
        .out_q         (hb2_q)
    );

    // NCO and mixer. nco_freq is registered first, because the accumulator
    // adds it within its own one-cycle loop and the port budget leaves no time
    // for that. The copy is clocked only when the port differs from it, and
    // in every cycle while the channel is disabled, so that a copy that is
    // unknown in a four-state simulation is reloaded before the channel runs.
    logic [31:0] freq;
    logic        freq_clock;
    logic [15:0] sine;
    logic [15:0] cosine;
    logic [17:0] mixer_i;
    logic [17:0] mixer_q;

    nco u_nco (
        .clk               (clk),
        .clear_n           (clear_n),
        .test_enable       (test_enable),
        .hold_n            (hold_n),
        .enable            (enable),
        .run               (nco_run),
        .freq              (freq),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_byte_enable (table_byte_enable),
        .table_done        (table_done),
        .table_error       (table_error),
        .table_read_data   (table_read_data),
        .sine              (sine),
        .cosine            (cosine)
    );

    clock_gate u_freq_gate (
        .clk         (clk),
        .enable      (freq != nco_freq || !enable || !clear_n),
        .test_enable (test_enable),
        .gated_clock (freq_clock)
    );

    always_ff @(posedge freq_clock or negedge clear_n) begin
        if (!clear_n)
            freq <= '0;
        else
            freq <= nco_freq;
    end

    complex_mixer u_mixer (
        .clk         (clk),
        .clear_n     (clear_n),
        .test_enable (test_enable),
        .run         (locked),
        .in_i        (hb2_i),
        .in_q        (hb2_q),
        .sine        (sine),
        .cosine      (cosine),
        .out_i       (mixer_i),
        .out_q       (mixer_q)
    );

    // Channel output
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (output_on) begin
            out_i <= mixer_i;
            out_q <= mixer_q;
        end else begin
            out_i <= '0;
            out_q <= '0;
        end
    end

endmodule
