// Lock and slot phase of one channel, with its reset retiming and start-up
// timing. The first sample that reaches an enabled, unlocked channel locks it
// and marks phase 0. From then on a lock-age count times the NCO start and the
// first output, and a second count brings each frame marker to its output
// sample. Disable, hold and relock all drop the lock, which also clears the
// filter datapath through its own asynchronous clear.

module channel_control #(
    parameter int RUN_START = 20,
    parameter int OUTPUT_START = 24,
    parameter int MARKER_DELAY = 42
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        enable,
    input  logic        relock,
    input  logic        in_strobe,
    input  logic        period_marker,
    input  logic [15:0] period_mu,
    output logic        hold_n,
    output logic        clear_n,
    output logic        filter_clear_n,
    output logic        accept,
    output logic        locked,
    output logic        staying_locked,
    output logic [1:0]  phase,
    output logic        nco_run,
    output logic        output_on,
    output logic        out_frame,
    output logic [15:0] out_mu
);

    localparam int AGE_LIMIT = 31;

    reset_retime u_reset (
        .clk       (clk),
        .reset_n   (rst_n),
        .scan_mode (scan_mode),
        .hold_n    (hold_n),
        .clear_n   (clear_n)
    );

    // Lock and slot phase. A sample that comes with relock is dropped, and the
    // next one locks.
    logic [4:0] lock_age;

    assign staying_locked = enable && hold_n && !relock && (locked || in_strobe);
    assign accept = in_strobe && enable && hold_n && !relock;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            locked <= 1'b0;
            phase <= 2'd0;
            lock_age <= '0;
        end else if (!staying_locked) begin
            locked <= 1'b0;
            phase <= 2'd0;
            lock_age <= '0;
        end else begin
            locked <= 1'b1;
            phase <= phase + 2'd1;
            if (lock_age != 5'(AGE_LIMIT))
                lock_age <= lock_age + 5'd1;
        end
    end

    // The half-bands can only be emptied through their asynchronous clear, so
    // the Farrow and both half-bands are held clear while unlocked, and every
    // lock starts from zero history. Scan mode leaves only the retimed reset on
    // this clear, so shifted data in locked never reaches it.
    assign filter_clear_n = clear_n && (locked || scan_mode);

    // Start-up timing
    assign nco_run = locked && lock_age >= 5'(RUN_START);
    assign output_on = staying_locked && locked && lock_age >= 5'(OUTPUT_START);

    // Marker delay. While the delay steps down, markers 16 samples apart at
    // the port leave the delay line 8 periods apart, less than MARKER_DELAY,
    // so two slots carry a count and a mu each. A marker is dropped with its
    // sample: every count clears when the lock drops, and out_frame has the
    // same condition as the sample's output.
    logic [1:0][5:0]  marker_count;
    logic [1:0][15:0] marker_mu;
    logic [1:0]       marker_due;
    logic             marker_slot;

    assign marker_slot = marker_count[0] != '0;

    for (genvar s = 0; s < 2; s++) begin : g_marker
        assign marker_due[s] = marker_count[s] == 6'd1;

        always_ff @(posedge clk or negedge clear_n) begin
            if (!clear_n) begin
                marker_count[s] <= '0;
                marker_mu[s] <= '0;
            end else begin
                if (!locked || !staying_locked)
                    marker_count[s] <= '0;
                else if (period_marker && marker_slot == 1'(s))
                    marker_count[s] <= 6'(MARKER_DELAY);
                else if (marker_count[s] != '0)
                    marker_count[s] <= marker_count[s] - 6'd1;
                if (period_marker && marker_slot == 1'(s))
                    marker_mu[s] <= period_mu;
            end
        end
    end

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            out_frame <= 1'b0;
            out_mu <= '0;
        end else begin
            out_frame <= output_on && (marker_due != 2'b00);
            if (marker_due[1])
                out_mu <= marker_mu[1];
            else if (marker_due[0])
                out_mu <= marker_mu[0];
        end
    end

endmodule
