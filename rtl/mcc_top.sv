// Turracher-MCC top level: four channel partitions and the shared logic around them

module mcc_top (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        scan_clk,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,
    input  logic        in_valid,
    input  logic [1:0]  in_tag,
    input  logic        in_frame,
    input  logic [31:0] in_data,
    input  logic        tref_pulse,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Clocks
    logic core_clk;
    logic cfg_clk;

    clock_mux u_core_clock_mux (
        .clk_functional (clk_core),
        .clk_scan       (scan_clk),
        .scan_mode      (scan_mode),
        .clk_out        (core_clk)
    );

    clock_mux u_cfg_clock_mux (
        .clk_functional (clk_cfg),
        .clk_scan       (scan_clk),
        .scan_mode      (scan_mode),
        .clk_out        (cfg_clk)
    );

    // Resets
    logic core_reset_n;
    logic core_hold_n;
    logic core_clear_n;
    logic cfg_reset_n;
    logic cfg_hold_n;
    logic cfg_clear_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_pin_n (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_n     (core_reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk         (cfg_clk),
        .reset_pin_n (rst_cfg_n),
        .scan_mode   (scan_mode),
        .reset_n     (cfg_reset_n)
    );

    reset_retime u_core_reset_retime (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .scan_mode (scan_mode),
        .hold_n    (core_hold_n),
        .clear_n   (core_clear_n)
    );

    reset_retime u_cfg_reset_retime (
        .clk       (cfg_clk),
        .reset_n   (cfg_reset_n),
        .scan_mode (scan_mode),
        .hold_n    (cfg_hold_n),
        .clear_n   (cfg_clear_n)
    );

    // Settings from the register file
    logic [3:0]       enable;
    logic [3:0]       mute;
    logic [3:0]       loop_enable;
    logic [1:0]       out_shift;
    logic [23:0]      frame_length;
    logic [7:0]       ref_window;
    logic [7:0]       ref_lost_limit;
    logic [23:0]      lock_window;
    logic [15:0]      loop_kp;
    logic [15:0]      loop_ki;
    logic [3:0][25:0] delay;
    logic [3:0][31:0] nco_freq;
    logic [3:0][23:0] target;

    // Channel connections
    logic [3:0]       channel_strobe;
    logic [3:0]       channel_frame;
    logic [3:0][31:0] channel_sample;
    logic [3:0]       channel_relock;
    logic [3:0][25:0] delay_setting;
    logic [3:0]       table_request;
    logic             table_write;
    logic [8:0]       table_address;
    logic [31:0]      table_write_data;
    logic [3:0]       table_byte_enable;
    logic [3:0]       table_done;
    logic [3:0]       table_error;
    logic [3:0][31:0] table_read_data;
    logic [3:0][17:0] channel_i;
    logic [3:0][17:0] channel_q;
    logic [3:0]       marker_frame;
    logic [3:0][15:0] marker_mu;
    logic [3:0]       locked;
    logic [3:0]       sample_missing;
    logic [3:0]       sample_double;

    // Ingress
    logic rotation_error;

    ingress_demux u_ingress (
        .clk            (core_clk),
        .hold_n         (core_hold_n),
        .clear_n        (core_clear_n),
        .in_valid       (in_valid),
        .in_tag         (in_tag),
        .in_frame       (in_frame),
        .in_data        (in_data),
        .channel_strobe (channel_strobe),
        .channel_frame  (channel_frame),
        .channel_sample (channel_sample),
        .channel_relock (channel_relock),
        .rotation_error (rotation_error)
    );

    // Channels
    mcc_channel u_channel0 (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .enable            (enable[0]),
        .relock            (channel_relock[0]),
        .in_strobe         (channel_strobe[0]),
        .in_frame          (channel_frame[0]),
        .in_sample         (channel_sample[0]),
        .delay_setting     (delay_setting[0]),
        .nco_freq          (nco_freq[0]),
        .table_request     (table_request[0]),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_byte_enable (table_byte_enable),
        .table_done        (table_done[0]),
        .table_error       (table_error[0]),
        .table_read_data   (table_read_data[0]),
        .out_i             (channel_i[0]),
        .out_q             (channel_q[0]),
        .out_frame         (marker_frame[0]),
        .out_mu            (marker_mu[0]),
        .locked            (locked[0]),
        .sample_missing    (sample_missing[0]),
        .sample_double     (sample_double[0])
    );

    mcc_channel u_channel1 (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .enable            (enable[1]),
        .relock            (channel_relock[1]),
        .in_strobe         (channel_strobe[1]),
        .in_frame          (channel_frame[1]),
        .in_sample         (channel_sample[1]),
        .delay_setting     (delay_setting[1]),
        .nco_freq          (nco_freq[1]),
        .table_request     (table_request[1]),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_byte_enable (table_byte_enable),
        .table_done        (table_done[1]),
        .table_error       (table_error[1]),
        .table_read_data   (table_read_data[1]),
        .out_i             (channel_i[1]),
        .out_q             (channel_q[1]),
        .out_frame         (marker_frame[1]),
        .out_mu            (marker_mu[1]),
        .locked            (locked[1]),
        .sample_missing    (sample_missing[1]),
        .sample_double     (sample_double[1])
    );

    mcc_channel u_channel2 (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),
        .enable            (enable[2]),
        .relock            (channel_relock[2]),
        .in_strobe         (channel_strobe[2]),
        .in_frame          (channel_frame[2]),
        .in_sample         (channel_sample[2]),
        .delay_setting     (delay_setting[2]),
        .nco_freq          (nco_freq[2]),
        .table_request     (table_request[2]),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_byte_enable (table_byte_enable),
        .table_done        (table_done[2]),
        .table_error       (table_error[2]),
        .table_read_data   (table_read_data[2]),
        .out_i             (channel_i[2]),
        .out_q             (channel_q[2]),
        .out_frame         (marker_frame[2]),
        .out_mu            (marker_mu[2]),
        .locked            (locked[2]),
        .sample_missing    (sample_missing[2]),
        .sample_double     (sample_double[2])
    );

    mcc_channel u_channel3 (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),
        .enable            (enable[3]),
        .relock            (channel_relock[3]),
        .in_strobe         (channel_strobe[3]),
        .in_frame          (channel_frame[3]),
        .in_sample         (channel_sample[3]),
        .delay_setting     (delay_setting[3]),
        .nco_freq          (nco_freq[3]),
        .table_request     (table_request[3]),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_byte_enable (table_byte_enable),
        .table_done        (table_done[3]),
        .table_error       (table_error[3]),
        .table_read_data   (table_read_data[3]),
        .out_i             (channel_i[3]),
        .out_q             (channel_q[3]),
        .out_frame         (marker_frame[3]),
        .out_mu            (marker_mu[3]),
        .locked            (locked[3]),
        .sample_missing    (sample_missing[3]),
        .sample_double     (sample_double[3])
    );

    // Top chains are stitched by the flow after placement
    assign scan_out[19:16] = 4'd0;

    // Combiner
    logic        clip_clear;
    logic [31:0] clip_count;

    combiner u_combiner (
        .clk        (core_clk),
        .hold_n     (core_hold_n),
        .clear_n    (core_clear_n),
        .enable     (enable),
        .mute       (mute),
        .out_shift  (out_shift),
        .channel_i  (channel_i),
        .channel_q  (channel_q),
        .clip_clear (clip_clear),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .clip_count (clip_count)
    );

    // Timing estimator and loop
    logic [1:0]       ref_state;
    logic             ref_locked;
    logic             ref_spurious;
    logic             ref_missed;
    logic             ref_lost;
    logic [3:0]       marker_missing;
    logic [3:0]       marker_repeated;
    logic [3:0]       marker_outside;
    logic [3:0]       error_waiting;
    logic [3:0]       error_taken;
    logic [3:0][31:0] loop_error;

    timing_estimator u_estimator (
        .clk             (core_clk),
        .clear_n         (core_clear_n),
        .test_enable     (scan_en),
        .tref_pulse      (tref_pulse),
        .frame_length    (frame_length),
        .ref_window      (ref_window),
        .ref_lost_limit  (ref_lost_limit),
        .lock_window     (lock_window),
        .target          (target),
        .channel_frame   (marker_frame),
        .channel_mu      (marker_mu),
        .error_taken     (error_taken),
        .ref_state       (ref_state),
        .ref_locked      (ref_locked),
        .ref_spurious    (ref_spurious),
        .ref_missed      (ref_missed),
        .ref_lost        (ref_lost),
        .marker_missing  (marker_missing),
        .marker_repeated (marker_repeated),
        .marker_outside  (marker_outside),
        .error_waiting   (error_waiting),
        .loop_error      (loop_error)
    );

    loop_filter u_loop (
        .clk           (core_clk),
        .clear_n       (core_clear_n),
        .test_enable   (scan_en),
        .ref_locked    (ref_locked),
        .loop_enable   (loop_enable),
        .loop_kp       (loop_kp),
        .loop_ki       (loop_ki),
        .delay         (delay),
        .error_waiting (error_waiting),
        .loop_error    (loop_error),
        .error_taken   (error_taken),
        .delay_setting (delay_setting)
    );

    // Register file and transfer
    logic        command_ready;
    logic        command_done;
    logic        command_error;
    logic [31:0] command_read_data;
    logic        command_start;
    logic        command_table;
    logic        command_status;
    logic        command_clip;
    logic [1:0]  command_channel;
    logic [8:0]  command_address;
    logic        command_write;
    logic [31:0] command_write_data;
    logic [3:0]  command_byte_enable;
    logic [23:0] status_events;
    logic [23:0] status_flags;

    assign status_events = {ref_lost, ref_missed, ref_spurious, rotation_error, marker_outside, marker_repeated, marker_missing, sample_double, sample_missing};

    axil_regfile u_regfile (
        .clk                 (cfg_clk),
        .hold_n              (cfg_hold_n),
        .clear_n             (cfg_clear_n),
        .test_enable         (scan_en),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .enable              (enable),
        .mute                (mute),
        .loop_enable         (loop_enable),
        .out_shift           (out_shift),
        .frame_length        (frame_length),
        .ref_window          (ref_window),
        .ref_lost_limit      (ref_lost_limit),
        .lock_window         (lock_window),
        .loop_kp             (loop_kp),
        .loop_ki             (loop_ki),
        .delay               (delay),
        .nco_freq            (nco_freq),
        .target              (target),
        .status_flags        (status_flags),
        .locked              (locked),
        .ref_state           (ref_state),
        .clip_count          (clip_count),
        .applied_delay       (delay_setting),
        .loop_error          (loop_error),
        .command_ready       (command_ready),
        .command_done        (command_done),
        .command_error       (command_error),
        .command_read_data   (command_read_data),
        .command_start       (command_start),
        .command_table       (command_table),
        .command_status      (command_status),
        .command_clip        (command_clip),
        .command_channel     (command_channel),
        .command_address     (command_address),
        .command_write       (command_write),
        .command_write_data  (command_write_data),
        .command_byte_enable (command_byte_enable)
    );

    config_transfer u_transfer (
        .core_clk            (core_clk),
        .core_hold_n         (core_hold_n),
        .core_clear_n        (core_clear_n),
        .cfg_clk             (cfg_clk),
        .cfg_hold_n          (cfg_hold_n),
        .cfg_clear_n         (cfg_clear_n),
        .test_enable         (scan_en),
        .command_start       (command_start),
        .command_table       (command_table),
        .command_status      (command_status),
        .command_clip        (command_clip),
        .command_channel     (command_channel),
        .command_address     (command_address),
        .command_write       (command_write),
        .command_write_data  (command_write_data),
        .command_byte_enable (command_byte_enable),
        .command_ready       (command_ready),
        .command_done        (command_done),
        .command_error       (command_error),
        .command_read_data   (command_read_data),
        .status_events       (status_events),
        .status_flags        (status_flags),
        .clip_clear          (clip_clear),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_address       (table_address),
        .table_write_data    (table_write_data),
        .table_byte_enable   (table_byte_enable),
        .table_done          (table_done),
        .table_error         (table_error),
        .table_read_data     (table_read_data)
    );

endmodule
