// AXI4-Lite slave and register map on clk_cfg.
// One transaction is handled at a time, and a write presented with a read is
// taken first. Settings live here and the core reads them directly. STATUS and
// CLIP_COUNT writes and every table access go to the core as a command through
// config_transfer, and the response waits for the core to finish it.

module axil_regfile (
    input  logic             clk,
    input  logic             hold_n,
    input  logic             clear_n,
    input  logic             test_enable,

    // AXI4-Lite slave
    input  logic [15:0]      s_axil_awaddr,
    input  logic             s_axil_awvalid,
    output logic             s_axil_awready,
    input  logic [31:0]      s_axil_wdata,
    input  logic [3:0]       s_axil_wstrb,
    input  logic             s_axil_wvalid,
    output logic             s_axil_wready,
    output logic [1:0]       s_axil_bresp,
    output logic             s_axil_bvalid,
    input  logic             s_axil_bready,
    input  logic [15:0]      s_axil_araddr,
    input  logic             s_axil_arvalid,
    output logic             s_axil_arready,
    output logic [31:0]      s_axil_rdata,
    output logic [1:0]       s_axil_rresp,
    output logic             s_axil_rvalid,
    input  logic             s_axil_rready,

    // Settings
    output logic [3:0]       enable,
    output logic [3:0]       mute,
    output logic [3:0]       loop_enable,
    output logic [1:0]       out_shift,
    output logic [23:0]      frame_length,
    output logic [7:0]       ref_window,
    output logic [7:0]       ref_lost_limit,
    output logic [23:0]      lock_window,
    output logic [15:0]      loop_kp,
    output logic [15:0]      loop_ki,
    output logic [3:0][25:0] delay,
    output logic [3:0][31:0] nco_freq,
    output logic [3:0][23:0] target,

    // Core values, read directly
    input  logic [23:0]      status_flags,
    input  logic [3:0]       locked,
    input  logic [1:0]       ref_state,
    input  logic [31:0]      clip_count,
    input  logic [3:0][25:0] applied_delay,
    input  logic [3:0][31:0] loop_error,

    // Core commands
    input  logic             command_ready,
    input  logic             command_done,
    input  logic             command_error,
    input  logic [31:0]      command_read_data,
    output logic             command_start,
    output logic             command_table,
    output logic             command_status,
    output logic             command_clip,
    output logic [1:0]       command_channel,
    output logic [8:0]       command_address,
    output logic             command_write,
    output logic [31:0]      command_write_data,
    output logic [3:0]       command_byte_enable
);

    localparam logic [31:0] ID_VALUE = 32'h4D43_4301;
    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] WRITE_RESPONSE = 2'd2;
    localparam logic [1:0] READ_RESPONSE = 2'd3;

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
        for (int b = 0; b < 4; b++) begin
            merge_bytes[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
        end
    endfunction

    // Handshake
    logic [1:0] state;
    logic       write_accept;
    logic       read_accept;

    assign write_accept = hold_n & (state == IDLE) & s_axil_awvalid & s_axil_wvalid;
    assign read_accept = hold_n & (state == IDLE) & s_axil_arvalid & !(s_axil_awvalid & s_axil_wvalid);
    assign s_axil_awready = write_accept;
    assign s_axil_wready = write_accept;
    assign s_axil_arready = read_accept;
    assign s_axil_bvalid = hold_n & (state == WRITE_RESPONSE);
    assign s_axil_rvalid = hold_n & (state == READ_RESPONSE);

    // Address decode
    // Reads and writes are decoded apart, so AWVALID and WVALID only pick
    // between two finished decodes instead of steering the address into one.
    typedef struct packed {
        logic       table_space;
        logic [1:0] channel;
        logic [8:0] table_address;
        logic       select_id;
        logic       select_control;
        logic       select_status;
        logic       select_clip;
        logic       select_frame_length;
        logic       select_ref_config;
        logic       select_lock_window;
        logic       select_kp;
        logic       select_ki;
        logic       select_delay;
        logic       select_nco;
        logic       select_target;
        logic       select_applied;
        logic       select_loop_error;
    } decode_t;

    function automatic decode_t decode(input logic [15:0] address);
        logic global_space;
        logic channel_space;

        decode = '0;
        global_space = address[15:8] == 8'h00;
        channel_space = address[15:7] == 9'h002;
        decode.table_space = (address[15:14] == 2'b00) & (address[13] ^ address[12]);
        decode.channel = decode.table_space ? {address[13], address[11]} : address[6:5];
        decode.table_address = address[10:2];

        if (global_space) begin
            case (address[7:2])
                6'd0: decode.select_id = 1'b1;
                6'd1: decode.select_control = 1'b1;
                6'd2: decode.select_status = 1'b1;
                6'd3: decode.select_clip = 1'b1;
                6'd4: decode.select_frame_length = 1'b1;
                6'd5: decode.select_ref_config = 1'b1;
                6'd6: decode.select_lock_window = 1'b1;
                6'd7: decode.select_kp = 1'b1;
                6'd8: decode.select_ki = 1'b1;
                default: ;
            endcase
        end

        if (channel_space) begin
            case (address[4:2])
                3'd0: decode.select_delay = 1'b1;
                3'd1: decode.select_nco = 1'b1;
                3'd2: decode.select_target = 1'b1;
                3'd3: decode.select_applied = 1'b1;
                3'd4: decode.select_loop_error = 1'b1;
                default: ;
            endcase
        end
    endfunction

    decode_t write_decode;
    decode_t read_decode;

    assign write_decode = decode(s_axil_awaddr);
    assign read_decode = decode(s_axil_araddr);

    // Settings registers
    logic [31:0] control_image;
    logic [31:0] control_merged;
    logic [31:0] frame_length_merged;
    logic [31:0] ref_config_merged;
    logic [31:0] lock_window_merged;
    logic [31:0] kp_merged;
    logic [31:0] ki_merged;
    logic [31:0] delay_merged;
    logic [31:0] nco_merged;
    logic [31:0] target_merged;

    assign control_image = {6'd0, out_shift, 4'd0, loop_enable, 4'd0, mute, 4'd0, enable};
    assign control_merged = merge_bytes(control_image, s_axil_wdata, s_axil_wstrb);
    assign frame_length_merged = merge_bytes({8'd0, frame_length}, s_axil_wdata, s_axil_wstrb);
    assign ref_config_merged = merge_bytes({16'd0, ref_lost_limit, ref_window}, s_axil_wdata, s_axil_wstrb);
    assign lock_window_merged = merge_bytes({8'd0, lock_window}, s_axil_wdata, s_axil_wstrb);
    assign kp_merged = merge_bytes({16'd0, loop_kp}, s_axil_wdata, s_axil_wstrb);
    assign ki_merged = merge_bytes({16'd0, loop_ki}, s_axil_wdata, s_axil_wstrb);
    assign delay_merged = merge_bytes({6'd0, delay[write_decode.channel]}, s_axil_wdata, s_axil_wstrb);
    assign nco_merged = merge_bytes(nco_freq[write_decode.channel], s_axil_wdata, s_axil_wstrb);
    assign target_merged = merge_bytes({8'd0, target[write_decode.channel]}, s_axil_wdata, s_axil_wstrb);

    // Settings clock gates
    // A gate opens on the write of its own register, and stays open while
    // clear_n is low so that the clear reaches the register from any state.
    logic control_clock;
    logic frame_length_clock;
    logic ref_config_clock;
    logic lock_window_clock;
    logic kp_clock;
    logic ki_clock;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_control) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (control_clock)
    );

    clock_gate u_frame_length_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_frame_length) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (frame_length_clock)
    );

    clock_gate u_ref_config_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_ref_config) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (ref_config_clock)
    );

    clock_gate u_lock_window_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_lock_window) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (lock_window_clock)
    );

    clock_gate u_kp_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_kp) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (kp_clock)
    );

    clock_gate u_ki_gate (
        .clk         (clk),
        .enable      ((write_accept & write_decode.select_ki) || !clear_n),
        .test_enable (test_enable),
        .gated_clock (ki_clock)
    );

    // Global settings
    always_ff @(posedge control_clock) begin
        if (!clear_n) begin
            enable <= 4'h0;
            mute <= 4'hF;
            loop_enable <= 4'h0;
            out_shift <= 2'd0;
        end else begin
            enable <= control_merged[3:0];
            mute <= control_merged[11:8];
            loop_enable <= control_merged[19:16];
            out_shift <= control_merged[25:24];
        end
    end

    always_ff @(posedge frame_length_clock) begin
        if (!clear_n) begin
            frame_length <= 24'h12_C000;
        end else begin
            frame_length <= frame_length_merged[23:0];
        end
    end

    always_ff @(posedge ref_config_clock) begin
        if (!clear_n) begin
            ref_window <= 8'h08;
            ref_lost_limit <= 8'h04;
        end else begin
            ref_window <= ref_config_merged[7:0];
            ref_lost_limit <= ref_config_merged[15:8];
        end
    end

    always_ff @(posedge lock_window_clock) begin
        if (!clear_n) begin
            lock_window <= 24'h00_0100;
        end else begin
            lock_window <= lock_window_merged[23:0];
        end
    end

    always_ff @(posedge kp_clock) begin
        if (!clear_n) begin
            loop_kp <= 16'h0000;
        end else begin
            loop_kp <= kp_merged[15:0];
        end
    end

    always_ff @(posedge ki_clock) begin
        if (!clear_n) begin
            loop_ki <= 16'h0000;
        end else begin
            loop_ki <= ki_merged[15:0];
        end
    end

    // Channel settings
    // Each carrier's registers are declared in its generate block and drive
    // the packed outputs, since one array cannot be driven from four clocks.
    for (genvar k = 0; k < 4; k++) begin : g_channel
        logic        write_channel;
        logic        delay_clock;
        logic        nco_clock;
        logic        target_clock;
        logic [25:0] delay_value;
        logic [31:0] nco_value;
        logic [23:0] target_value;

        assign write_channel = write_accept & (write_decode.channel == 2'(k));

        clock_gate u_delay_gate (
            .clk         (clk),
            .enable      ((write_channel & write_decode.select_delay) || !clear_n),
            .test_enable (test_enable),
            .gated_clock (delay_clock)
        );

        clock_gate u_nco_gate (
            .clk         (clk),
            .enable      ((write_channel & write_decode.select_nco) || !clear_n),
            .test_enable (test_enable),
            .gated_clock (nco_clock)
        );

        clock_gate u_target_gate (
            .clk         (clk),
            .enable      ((write_channel & write_decode.select_target) || !clear_n),
            .test_enable (test_enable),
            .gated_clock (target_clock)
        );

        always_ff @(posedge delay_clock) begin
            if (!clear_n) begin
                delay_value <= '0;
            end else begin
                delay_value <= delay_merged[25:0];
            end
        end

        always_ff @(posedge nco_clock) begin
            if (!clear_n) begin
                nco_value <= '0;
            end else begin
                nco_value <= nco_merged;
            end
        end

        always_ff @(posedge target_clock) begin
            if (!clear_n) begin
                target_value <= '0;
            end else begin
                target_value <= target_merged[23:0];
            end
        end

        assign delay[k] = delay_value;
        assign nco_freq[k] = nco_value;
        assign target[k] = target_value;
    end

    // Read value
    // The selects are exclusive, so an OR of gated values stands in for the
    // priority chain that a row of ifs would give.
    logic [31:0] read_value;

    assign read_value = ({32{read_decode.select_id}} & ID_VALUE)
        | ({32{read_decode.select_control}} & control_image)
        | ({32{read_decode.select_status}} & {2'd0, ref_state, locked, status_flags})
        | ({32{read_decode.select_clip}} & clip_count)
        | ({32{read_decode.select_frame_length}} & {8'd0, frame_length})
        | ({32{read_decode.select_ref_config}} & {16'd0, ref_lost_limit, ref_window})
        | ({32{read_decode.select_lock_window}} & {8'd0, lock_window})
        | ({32{read_decode.select_kp}} & {16'd0, loop_kp})
        | ({32{read_decode.select_ki}} & {16'd0, loop_ki})
        | ({32{read_decode.select_delay}} & {6'd0, delay[read_decode.channel]})
        | ({32{read_decode.select_nco}} & nco_freq[read_decode.channel])
        | ({32{read_decode.select_target}} & {8'd0, target[read_decode.channel]})
        | ({32{read_decode.select_applied}} & {6'd0, applied_delay[read_decode.channel]})
        | ({32{read_decode.select_loop_error}} & loop_error[read_decode.channel]);

    // Access outcome
    logic write_settings;
    logic write_core;
    logic write_table;
    logic write_error;
    logic read_settings;
    logic read_core;
    logic read_table;
    logic read_error;

    assign write_settings = write_decode.select_control | write_decode.select_frame_length | write_decode.select_ref_config
        | write_decode.select_lock_window | write_decode.select_kp | write_decode.select_ki | write_decode.select_delay
        | write_decode.select_nco | write_decode.select_target;
    assign write_core = (write_decode.select_status | write_decode.select_clip) & command_ready;
    assign write_table = write_decode.table_space & command_ready & !enable[write_decode.channel];
    assign write_error = !(write_settings | write_core | write_table);

    assign read_settings = read_decode.select_control | read_decode.select_frame_length | read_decode.select_ref_config
        | read_decode.select_lock_window | read_decode.select_kp | read_decode.select_ki | read_decode.select_delay
        | read_decode.select_nco | read_decode.select_target;
    assign read_core = (read_decode.select_status | read_decode.select_clip | read_decode.select_applied
        | read_decode.select_loop_error) & command_ready;
    assign read_table = read_decode.table_space & command_ready & !enable[read_decode.channel];
    assign read_error = !(read_decode.select_id | read_settings | read_core | read_table);

    // Core commands
    decode_t command_decode;

    assign command_decode = write_accept ? write_decode : read_decode;
    assign command_start = (write_accept & (write_core | write_table)) | (read_accept & read_table);
    assign command_table = command_decode.table_space;
    assign command_status = command_decode.select_status;
    assign command_clip = command_decode.select_clip;
    assign command_channel = command_decode.channel;
    assign command_address = command_decode.table_address;
    assign command_write = write_accept;
    assign command_write_data = s_axil_wdata;
    assign command_byte_enable = s_axil_wstrb;

    // Transaction state and response
    logic waiting_write;
    logic waiting_table;

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            state <= IDLE;
            waiting_write <= 1'b0;
            waiting_table <= 1'b0;
            s_axil_bresp <= OKAY;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= 32'd0;
        end else if (state == IDLE) begin
            if (command_start) begin
                state <= WAIT;
                waiting_write <= write_accept;
                waiting_table <= command_decode.table_space;
            end else if (write_accept) begin
                state <= WRITE_RESPONSE;
                s_axil_bresp <= write_error ? SLVERR : OKAY;
            end else if (read_accept) begin
                state <= READ_RESPONSE;
                s_axil_rresp <= read_error ? SLVERR : OKAY;
                s_axil_rdata <= read_error ? 32'd0 : read_value;
            end
        end else if (state == WAIT) begin
            if (!command_ready | command_done) begin
                state <= waiting_write ? WRITE_RESPONSE : READ_RESPONSE;
                // A core held or reset while we wait ends the access with SLVERR
                if (!command_ready | (waiting_table & command_error)) begin
                    s_axil_bresp <= SLVERR;
                    s_axil_rresp <= SLVERR;
                    s_axil_rdata <= 32'd0;
                end else begin
                    s_axil_bresp <= OKAY;
                    s_axil_rresp <= OKAY;
                    s_axil_rdata <= command_read_data;
                end
            end
        end else if (state == WRITE_RESPONSE) begin
            if (s_axil_bready) begin
                state <= IDLE;
            end
        end else if (s_axil_rready) begin
            state <= IDLE;
        end
    end

endmodule
