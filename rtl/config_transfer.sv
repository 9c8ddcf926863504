// Commands from the register file into the core domain, and their results back.
// The cfg half flips request_toggle once per command and holds the payload until
// the next one. The core half acts once when the toggle differs from its own
// copy, and flips done_toggle to match when the command has finished. The
// sticky STATUS flags live here, next to the clear command that acts on them.

module config_transfer (
    input  logic             core_clk,
    input  logic             core_hold_n,
    input  logic             core_clear_n,
    input  logic             cfg_clk,
    input  logic             cfg_hold_n,
    input  logic             cfg_clear_n,
    input  logic             test_enable,

    // Register file side, on cfg_clk
    input  logic             command_start,
    input  logic             command_table,
    input  logic             command_status,
    input  logic             command_clip,
    input  logic [1:0]       command_channel,
    input  logic [8:0]       command_address,
    input  logic             command_write,
    input  logic [31:0]      command_write_data,
    input  logic [3:0]       command_byte_enable,
    output logic             command_ready,
    output logic             command_done,
    output logic             command_error,
    output logic [31:0]      command_read_data,

    // Core side, on core_clk
    input  logic [23:0]      status_events,
    output logic [23:0]      status_flags,
    output logic             clip_clear,
    output logic [3:0]       table_request,
    output logic             table_write,
    output logic [8:0]       table_address,
    output logic [31:0]      table_write_data,
    output logic [3:0]       table_byte_enable,
    input  logic [3:0]       table_done,
    input  logic [3:0]       table_error,
    input  logic [3:0][31:0] table_read_data
);

    // Both halves are cleared while either domain is cleared, each by a
    // register in its own clock, so the toggle pairs always restart equal.
    logic cfg_half_clear_n;
    logic core_half_clear_n;

    always_ff @(posedge cfg_clk) begin
        cfg_half_clear_n <= core_clear_n & cfg_clear_n;
    end

    always_ff @(posedge core_clk) begin
        core_half_clear_n <= core_clear_n & cfg_clear_n;
    end

    // The core hold is a gate output with a large fanout, and a core-to-cfg
    // path gets only one core period. The cfg half sees a registered copy, one
    // core edge late, which still blocks it two core edges before the core half
    // clears.
    logic core_hold_seen_n;

    always_ff @(posedge core_clk) begin
        core_hold_seen_n <= core_hold_n;
    end

    // cfg half
    logic       request_toggle;
    logic       done_toggle;
    logic       payload_table;
    logic       payload_status;
    logic       payload_clip;
    logic [1:0] payload_channel;

    assign command_ready = cfg_half_clear_n & core_hold_seen_n & cfg_hold_n;
    assign command_done = done_toggle == request_toggle;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_half_clear_n) begin
            request_toggle <= 1'b0;
        end else if (command_start) begin
            request_toggle <= !request_toggle;
        end
    end

    // The payload has no clear, and its gate stays shut through a reset. A
    // channel may still be working on a table access when the cfg domain
    // resets, and its inputs must not move then.
    logic payload_clock;

    clock_gate u_payload_gate (
        .clk         (cfg_clk),
        .enable      (command_start),
        .test_enable (test_enable),
        .gated_clock (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
        payload_table <= command_table;
        payload_status <= command_status;
        payload_clip <= command_clip;
        payload_channel <= command_channel;
        table_address <= command_address;
        table_write <= command_write;
        table_write_data <= command_write_data;
        table_byte_enable <= command_byte_enable;
    end

    // Core half
    logic request_seen;
    logic table_busy;
    logic status_clear;
    logic clip_pulse;
    logic core_run;
    logic new_command;
    logic table_answer;

    assign core_run = core_half_clear_n & core_hold_n & cfg_hold_n;
    assign new_command = core_run & (request_toggle != request_seen);
    assign table_answer = core_run & table_busy & table_done[payload_channel];

    always_ff @(posedge core_clk) begin
        if (!core_half_clear_n) begin
            request_seen <= 1'b0;
            done_toggle <= 1'b0;
            table_busy <= 1'b0;
            table_request <= 4'd0;
            status_clear <= 1'b0;
            clip_pulse <= 1'b0;
        end else begin
            if (new_command) begin
                request_seen <= request_toggle;
            end

            if (new_command & payload_table) begin
                table_busy <= 1'b1;
            end else if (table_answer) begin
                table_busy <= 1'b0;
            end

            if (new_command & !payload_table) begin
                done_toggle <= request_toggle;
            end else if (table_answer) begin
                done_toggle <= request_seen;
            end

            for (int k = 0; k < 4; k++) begin
                table_request[k] <= new_command & payload_table & (payload_channel == 2'(k));
            end

            status_clear <= new_command & payload_status;
            clip_pulse <= new_command & payload_clip;
        end
    end

    // Table answer
    // No clear here either. The register file takes command_read_data after
    // a STATUS or CLIP_COUNT write too, so it must keep the last answer.
    logic answer_clock;

    clock_gate u_answer_gate (
        .clk         (core_clk),
        .enable      (table_answer),
        .test_enable (test_enable),
        .gated_clock (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        command_error <= table_error[payload_channel];
        command_read_data <= table_read_data[payload_channel];
    end

    assign clip_clear = clip_pulse | !core_half_clear_n;

    // Sticky flags, kept set when raised in the cycle of their clear
    logic [23:0] clear_mask;

    always_comb begin
        for (int b = 0; b < 24; b++) begin
            clear_mask[b] = status_clear & table_byte_enable[b / 8] & table_write_data[b];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_half_clear_n) begin
            status_flags <= 24'd0;
        end else begin
            status_flags <= (status_flags & ~clear_mask) | status_events;
        end
    end

endmodule
