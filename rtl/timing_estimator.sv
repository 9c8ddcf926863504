// Time-reference flywheel and marker timing for the four carriers.
// The reference count wraps every FRAME_LENGTH cycles and a taken tref pulse
// pulls it back to 0, while the tracker moves through HUNT, CONFIRM and LOCKED.
// Each carrier notes the count at its frame marker and checks the marker
// interval on its own. One shared pipeline then turns the noted count into the
// wrapped error, which waits in the carrier's register for the loop filter.

module timing_estimator (
    input  logic             clk,
    input  logic             clear_n,
    input  logic             test_enable,
    input  logic             tref_pulse,
    input  logic [23:0]      frame_length,
    input  logic [7:0]       ref_window,
    input  logic [7:0]       ref_lost_limit,
    input  logic [23:0]      lock_window,
    input  logic [3:0][23:0] target,
    input  logic [3:0]       channel_frame,
    input  logic [3:0][15:0] channel_mu,
    input  logic [3:0]       error_taken,
    output logic [1:0]       ref_state,
    output logic             ref_locked,
    output logic             ref_spurious,
    output logic             ref_missed,
    output logic             ref_lost,
    output logic [3:0]       marker_missing,
    output logic [3:0]       marker_repeated,
    output logic [3:0]       marker_outside,
    output logic [3:0]       error_waiting,
    output logic [3:0][31:0] loop_error
);

    localparam logic [1:0] HUNT = 2'd0;
    localparam logic [1:0] CONFIRM = 2'd1;
    localparam logic [1:0] LOCKED = 2'd2;

    // Port register
    logic tref_registered;

    always_ff @(posedge clk) begin
        tref_registered <= tref_pulse;
    end

    // Count limits
    // A pulse is judged by the count it replaces, which is the count after
    // the one seen with it, so the window compares sit one below the limits
    // of the rule. The flags are also worked out a cycle ahead, from count,
    // for the count of the next cycle, which takes one more off each
    // threshold. A new FRAME_LENGTH or REF_WINDOW therefore takes effect a
    // cycle later than the count itself.
    logic [23:0]        last_count;
    logic signed [24:0] wrap_threshold;
    logic signed [24:0] start_threshold;
    logic signed [24:0] low_threshold;
    logic signed [24:0] closing_count;
    logic               open_at_zero;
    logic               closed_at_zero;

    always_ff @(posedge clk) begin
        last_count <= frame_length - 24'd1;
        wrap_threshold <= $signed({1'b0, frame_length - 24'd1}) - 25'sd1;
        start_threshold <= $signed({1'b0, frame_length - 24'(ref_window)}) - 25'sd2;
        low_threshold <= $signed(25'(ref_window)) - 25'sd1;
        closing_count <= $signed(25'(ref_window)) - 25'sd1;
        open_at_zero <= (ref_window != 8'd0) | (frame_length <= 24'(ref_window) + 24'd1);
        closed_at_zero <= ref_window == 8'd0;
    end

    // Reference count and tracker
    logic [23:0] count;
    logic        wrap_due;
    logic        in_window;
    logic        window_closed;
    logic        window_hit;
    logic [7:0]  miss_count;
    logic        take_pulse;
    logic        restart;
    logic        timeout;
    logic        limit_reached;

    assign ref_locked = ref_state == LOCKED;
    assign take_pulse = tref_registered & (!ref_locked | in_window);
    assign restart = take_pulse | wrap_due;
    assign timeout = window_closed & !window_hit;
    assign limit_reached = (9'(miss_count) + 9'd1) >= 9'(ref_lost_limit);

    // Each flag is registered together with the count it describes, so the
    // 24-bit compares stay off the counter's own path. wrap_due stands for
    // count >= FRAME_LENGTH - 1, in_window for a pulse seen at count c whose
    // count c + 1 (0 at the wrap) is <= W or >= FRAME_LENGTH - W, and
    // window_closed for count == W, the first count whose pulse is late.
    always_ff @(posedge clk) begin
        if (!clear_n | restart) begin
            count <= 24'd0;
            wrap_due <= last_count == 24'd0;
            in_window <= open_at_zero;
            window_closed <= closed_at_zero;
        end else begin
            count <= count + 24'd1;
            wrap_due <= $signed({1'b0, count}) >= wrap_threshold;
            in_window <= ($signed({1'b0, count}) < low_threshold)
                       | ($signed({1'b0, count}) >= start_threshold);
            window_closed <= $signed({1'b0, count}) == closing_count;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            window_hit <= 1'b0;
        end else if (take_pulse) begin
            window_hit <= 1'b1;
        end else if (window_closed) begin
            window_hit <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            ref_state <= HUNT;
            miss_count <= 8'd0;
            ref_spurious <= 1'b0;
            ref_missed <= 1'b0;
            ref_lost <= 1'b0;
        end else begin
            ref_spurious <= ref_locked & tref_registered & !in_window;
            ref_missed <= ref_locked & timeout;
            ref_lost <= ref_locked & timeout & limit_reached;

            if (ref_state == HUNT) begin
                if (tref_registered) begin
                    ref_state <= CONFIRM;
                end
            end else if (ref_state == CONFIRM) begin
                if (tref_registered & in_window) begin
                    ref_state <= LOCKED;
                end else if (timeout & !tref_registered) begin
                    ref_state <= HUNT;
                end
            end else if (timeout & limit_reached) begin
                ref_state <= HUNT;
            end

            if (!ref_locked | take_pulse) begin
                miss_count <= 8'd0;
            end else if (timeout) begin
                miss_count <= miss_count + 8'd1;
            end
        end
    end

    // Frame length and half-frame bounds, local copies
    logic signed [24:0] wide_length;
    logic signed [24:0] half_length;
    logic signed [24:0] upper_bound;
    logic signed [24:0] lower_bound;
    logic signed [24:0] half_threshold;

    always_ff @(posedge clk) begin
        wide_length <= {1'b0, frame_length};
        half_length <= {2'b00, frame_length[23:1]};
        half_threshold <= {2'b00, frame_length[23:1]} - 25'sd1;
        upper_bound <= {2'b00, frame_length[23:1]} + 25'(frame_length[0]);
        lower_bound <= -{2'b00, frame_length[23:1]};
    end

    // Interval ends TARGET + floor(N/2), counted from the start of the frame
    // and so up to one and a half frames, one carrier per cycle. Each end is
    // also kept one frame back (TARGET - ceil(N/2)), where the previous
    // frame's end lies in this one, so the marker check compares the count
    // with registers only.
    logic [1:0]               boundary_turn;
    logic [1:0]               boundary_carrier;
    logic signed [24:0]       boundary_target;
    logic signed [24:0]       boundary_sum;
    logic signed [24:0]       boundary_back_sum;
    logic [3:0][24:0]         boundary;
    logic [3:0][24:0]         boundary_back;
    logic [3:0]               boundary_in_frame;

    assign boundary_sum = boundary_target + half_length;
    assign boundary_back_sum = boundary_target - upper_bound;

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            boundary_turn <= 2'd0;
        end else begin
            boundary_turn <= boundary_turn + 2'd1;
        end

        // Target pick, a cycle ahead of the wrap
        boundary_carrier <= boundary_turn;
        boundary_target <= $signed({1'b0, target[boundary_turn]});

        boundary[boundary_carrier] <= boundary_sum;
        boundary_back[boundary_carrier] <= boundary_back_sum;
        boundary_in_frame[boundary_carrier] <= boundary_back_sum[24];
    end

    // A restart in the second half of the frame starts the next frame. One in
    // the first half is a pulse that came late and only repeats counts. Like
    // the window, the half is judged on count + 1.
    logic new_frame;

    assign new_frame = restart & ($signed({1'b0, count}) >= half_threshold);

    // Per carrier: capture, interval check and the noted marker
    logic [3:0]       marker_pending;
    logic [3:0]       marker_taken;
    logic [3:0][23:0] marker_count;
    logic [3:0][15:0] marker_mu;

    for (genvar k = 0; k < 4; k++) begin : g_carrier

        // Capture registers, fed straight from the channel pins
        logic        capture_frame;
        logic [15:0] capture_mu;

        always_ff @(posedge clk) begin
            capture_frame <= channel_frame[k];
            capture_mu <= channel_mu[k];
        end

        // Each frame's interval ends once, when the count reaches its end, and
        // a marker on that count opens the next interval. pending tells whose
        // end is still to come: 1 the previous frame's, which then lies in
        // this one, 0 this frame's, and -1 none before the next frame. A new
        // frame also ends an interval that was due in the old one, when an
        // early pulse cut the old frame short.
        logic              seen;
        logic              whole_locked;
        logic              at_boundary;
        logic              repeated;
        logic              accepted;
        logic signed [1:0] pending;
        logic              reached;
        logic              due;

        assign reached = (pending == 2'sd0 && {1'b0, count} >= boundary[k])
                       | (pending == 2'sd1 && $signed({1'b0, count}) >= $signed(boundary_back[k]));
        assign due = new_frame & (pending == 2'sd1 | (pending == 2'sd0 && boundary_in_frame[k]));
        assign at_boundary = reached | due;

        always_ff @(posedge clk) begin
            if (!clear_n) begin
                pending <= 2'sd0;
            end else begin
                pending <= pending - 2'(at_boundary) + 2'(new_frame);
            end
        end

        assign repeated = capture_frame & seen & !at_boundary;
        assign accepted = capture_frame & ref_locked & !repeated;

        always_ff @(posedge clk) begin
            if (!clear_n) begin
                seen <= 1'b0;
                whole_locked <= 1'b0;
                marker_missing[k] <= 1'b0;
                marker_repeated[k] <= 1'b0;
                marker_pending[k] <= 1'b0;
            end else begin
                marker_missing[k] <= at_boundary & whole_locked & !seen;
                marker_repeated[k] <= repeated & ref_locked;

                if (at_boundary) begin
                    seen <= capture_frame;
                    whole_locked <= ref_locked;
                end else begin
                    seen <= seen | capture_frame;
                    whole_locked <= whole_locked & ref_locked;
                end

                if (accepted) begin
                    marker_pending[k] <= 1'b1;
                end else if (marker_taken[k]) begin
                    marker_pending[k] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (accepted) begin
                marker_count[k] <= count;
                marker_mu[k] <= capture_mu;
            end
        end

    end

    // Shared error pipeline, lowest waiting carrier first
    logic [1:0] next_carrier;

    always_comb begin
        next_carrier = 2'd3;
        for (int k = 2; k >= 0; k--) begin
            if (marker_pending[k]) begin
                next_carrier = 2'(k);
            end
        end
    end

    always_comb begin
        marker_taken = 4'd0;
        marker_taken[next_carrier] = |marker_pending;
    end

    // Marker pick
    // The count and target are registered before the subtraction, which
    // keeps the priority pick and the wide mux out of the adder's cycle.
    // Each stage's data is clocked only along with its valid bit, and is read
    // only while that bit is set, so the gates change no loop error or flag.
    logic        selected_valid;
    logic        selected_clock;
    logic [1:0]  selected_carrier;
    logic [15:0] selected_mu;
    logic [23:0] selected_count;
    logic [23:0] selected_target;

    clock_gate u_selected_gate (
        .clk         (clk),
        .enable      (|marker_pending || !clear_n),
        .test_enable (test_enable),
        .gated_clock (selected_clock)
    );

    always_ff @(posedge selected_clock) begin
        selected_carrier <= next_carrier;
        selected_mu <= marker_mu[next_carrier];
        selected_count <= marker_count[next_carrier];
        selected_target <= target[next_carrier];
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            selected_valid <= 1'b0;
        end else begin
            selected_valid <= |marker_pending;
        end
    end

    // Count difference
    logic               difference_valid;
    logic               difference_clock;
    logic [1:0]         difference_carrier;
    logic [15:0]        difference_mu;
    logic signed [24:0] difference;

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (selected_valid || !clear_n),
        .test_enable (test_enable),
        .gated_clock (difference_clock)
    );

    always_ff @(posedge difference_clock) begin
        difference_carrier <= selected_carrier;
        difference_mu <= selected_mu;
        difference <= $signed({1'b0, selected_count}) - $signed({1'b0, selected_target});
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= selected_valid;
        end
    end

    // Half-frame compares
    logic               wrap_valid;
    logic               wrap_clock;
    logic [1:0]         wrap_carrier;
    logic [15:0]        wrap_mu;
    logic signed [24:0] wrap_difference;
    logic               wrap_above;
    logic               wrap_below;

    clock_gate u_wrap_gate (
        .clk         (clk),
        .enable      (difference_valid || !clear_n),
        .test_enable (test_enable),
        .gated_clock (wrap_clock)
    );

    always_ff @(posedge wrap_clock) begin
        wrap_carrier <= difference_carrier;
        wrap_mu <= difference_mu;
        wrap_difference <= difference;
        wrap_above <= difference >= upper_bound;
        wrap_below <= difference < lower_bound;
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            wrap_valid <= 1'b0;
        end else begin
            wrap_valid <= difference_valid;
        end
    end

    // Wrapped to half a frame
    logic               offset_valid;
    logic               offset_clock;
    logic [1:0]         offset_carrier;
    logic [15:0]        offset_mu;
    logic signed [24:0] offset;

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (wrap_valid || !clear_n),
        .test_enable (test_enable),
        .gated_clock (offset_clock)
    );

    always_ff @(posedge offset_clock) begin
        offset_carrier <= wrap_carrier;
        offset_mu <= wrap_mu;

        if (wrap_above) begin
            offset <= wrap_difference - wide_length;
        end else if (wrap_below) begin
            offset <= wrap_difference + wide_length;
        end else begin
            offset <= wrap_difference;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= wrap_valid;
        end
    end

    // Error in 2^-16 samples, and the lock window
    logic signed [25:0] window_high;
    logic signed [25:0] window_low;
    logic               beyond;
    logic signed [39:0] scaled;
    logic signed [31:0] error;

    always_ff @(posedge clk) begin
        window_high <= {2'b00, lock_window};
        window_low <= -{2'b00, lock_window};
    end

    assign beyond = (26'(offset) > window_high) | (26'(offset) < window_low);
    assign scaled = {offset[24], offset, 14'd0} + {24'd0, offset_mu};

    always_comb begin
        if ((scaled[39:31] == 9'h000) | (scaled[39:31] == 9'h1FF)) begin
            error = scaled[31:0];
        end else begin
            error = {scaled[39], {31{!scaled[39]}}};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!clear_n) begin
                marker_outside[k] <= 1'b0;
                error_waiting[k] <= 1'b0;
                loop_error[k] <= 32'd0;
            end else begin
                marker_outside[k] <= offset_valid & (offset_carrier == 2'(k)) & beyond;

                if (offset_valid & (offset_carrier == 2'(k)) & !beyond) begin
                    loop_error[k] <= error;
                    error_waiting[k] <= 1'b1;
                end else if (error_taken[k]) begin
                    error_waiting[k] <= 1'b0;
                end
            end
        end
    end

endmodule
