// ============================================================================
// acq_bank.sv
// Burst acquisition bank top level
// ============================================================================

module acq_bank #(
    parameter int HYPOTHESES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        ahb_hresetn,

    input  logic [7:0]  s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        det_flag,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ========================================================================
    // Nets
    // ========================================================================

    logic                       rst;

    logic [511:0]               fabric_code;
    logic [24*HYPOTHESES-1:0]   fabric_step;
    logic [HYPOTHESES-1:0]      fabric_enable;
    logic [15:0]                fabric_factor;

    logic                       apply_request;
    logic                       snapshot_request;
    logic                       apply_acknowledge;
    logic                       snapshot_acknowledge;
    logic                       compute_in_reset;
    logic [31:0]                applied_sample;
    logic [31:0]                count_samples;
    logic [31:0]                count_detections;
    logic [31:0]                count_drops;
    logic [31:0]                count_descriptors;

    logic                       apply_pending;
    logic                       apply_load;
    logic [31:0]                sample_count;

    logic                       sample_accepted;
    logic                       frame_start;
    logic [7:0]                 sample_data;

    logic [HYPOTHESES-1:0]      enable;
    logic [HYPOTHESES-1:0]      restart;
    logic                       rotated_valid;
    logic [2:0]                 rotated_hypothesis;
    logic [7:0]                 rotated_sample;

    logic                       frame_running;
    logic                       frame_last;
    logic                       frame_parity;
    logic [2:0]                 frame_lane;
    logic                       sram_select;
    logic                       sram_write;
    logic [5:0]                 sram_address;
    logic [7:0]                 code_offset;
    logic                       tap_valid;
    logic                       tap_first;
    logic                       tap_last;
    logic [7:0]                 tap_lane_select;
    logic [1:0]                 tap_word;
    logic [16*HYPOTHESES-1:0]   code_window;

    logic                       lag_done;
    logic [31:0]                lag_count;
    logic [26*HYPOTHESES-1:0]   lag_power;
    logic [HYPOTHESES-1:0]      lag_armed;
    logic [26*HYPOTHESES-1:0]   lag_noise;

    logic                       candidate_valid;
    logic                       candidate_ready;
    logic [127:0]               candidate_record;
    logic                       candidate_found;
    logic                       candidate_dropped;

    logic                       record_valid;
    logic                       record_ready;
    logic [127:0]               record;
    logic                       descriptor_sent;

    // Chains are stitched in the layout
    assign scan_out = '0;

    // ========================================================================
    // Fabric side
    // ========================================================================

    acq_ahb_regs #(
        .HYPOTHESES (HYPOTHESES)
    ) u_ahb_regs (
        .hclk                 (hclk),
        .hresetn              (ahb_hresetn),
        .scan_en              (scan_en),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hready           (ahb_hready),
        .ahb_hrdata           (ahb_hrdata),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp),
        .fabric_code          (fabric_code),
        .fabric_step          (fabric_step),
        .fabric_enable        (fabric_enable),
        .fabric_factor        (fabric_factor),
        .apply_request        (apply_request),
        .snapshot_request     (snapshot_request),
        .apply_acknowledge    (apply_acknowledge),
        .snapshot_acknowledge (snapshot_acknowledge),
        .compute_in_reset     (compute_in_reset),
        .applied_sample       (applied_sample),
        .count_samples        (count_samples),
        .count_detections     (count_detections),
        .count_drops          (count_drops),
        .count_descriptors    (count_descriptors)
    );

    acq_config_cdc u_config_cdc (
        .hclk                 (hclk),
        .hresetn              (ahb_hresetn),
        .apply_request        (apply_request),
        .snapshot_request     (snapshot_request),
        .apply_acknowledge    (apply_acknowledge),
        .snapshot_acknowledge (snapshot_acknowledge),
        .compute_in_reset     (compute_in_reset),
        .applied_sample       (applied_sample),
        .count_samples        (count_samples),
        .count_detections     (count_detections),
        .count_drops          (count_drops),
        .count_descriptors    (count_descriptors),
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .apply_pending        (apply_pending),
        .apply_load           (apply_load),
        .sample_count         (sample_count),
        .sample_accepted      (sample_accepted),
        .candidate_found      (candidate_found),
        .candidate_dropped    (candidate_dropped),
        .descriptor_sent      (descriptor_sent)
    );

    // ========================================================================
    // Sample input and frame sequencing
    // ========================================================================

    acq_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    acq_sample_in u_sample_in (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .sample_accepted (sample_accepted),
        .frame_start     (frame_start),
        .sample_data     (sample_data)
    );

    acq_frame_ctrl u_frame_ctrl (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .sample_accepted (sample_accepted),
        .apply_pending   (apply_pending),
        .apply_load      (apply_load),
        .sample_count    (sample_count),
        .frame_running   (frame_running),
        .frame_last      (frame_last),
        .frame_parity    (frame_parity),
        .frame_lane      (frame_lane),
        .sram_select     (sram_select),
        .sram_write      (sram_write),
        .sram_address    (sram_address),
        .code_offset     (code_offset),
        .tap_valid       (tap_valid),
        .tap_first       (tap_first),
        .tap_last        (tap_last),
        .tap_lane_select (tap_lane_select),
        .tap_word        (tap_word),
        .lag_done        (lag_done),
        .lag_count       (lag_count)
    );

    acq_derotator #(
        .HYPOTHESES (HYPOTHESES)
    ) u_derotator (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .fabric_step        (fabric_step),
        .fabric_enable      (fabric_enable),
        .apply_load         (apply_load),
        .frame_start        (frame_start),
        .sample_data        (sample_data),
        .enable             (enable),
        .restart            (restart),
        .rotated_valid      (rotated_valid),
        .rotated_hypothesis (rotated_hypothesis),
        .rotated_sample     (rotated_sample)
    );

    acq_code_store #(
        .HYPOTHESES (HYPOTHESES)
    ) u_code_store (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .apply_load    (apply_load),
        .fabric_code   (fabric_code),
        .enable        (enable),
        .frame_running (frame_running),
        .code_offset   (code_offset),
        .code_window   (code_window)
    );

    // ========================================================================
    // Filter slices
    // ========================================================================

    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_slice
        acq_filter_slice #(
            .INDEX (h)
        ) u_slice (
            .clk                (clk),
            .rst                (rst),
            .scan_en            (scan_en),
            .enable             (enable[h]),
            .restart            (restart[h]),
            .rotated_valid      (rotated_valid),
            .rotated_hypothesis (rotated_hypothesis),
            .rotated_sample     (rotated_sample),
            .frame_start        (frame_start),
            .frame_running      (frame_running),
            .frame_last         (frame_last),
            .frame_parity       (frame_parity),
            .frame_lane         (frame_lane),
            .sram_select        (sram_select),
            .sram_write         (sram_write),
            .sram_address       (sram_address),
            .tap_valid          (tap_valid),
            .tap_first          (tap_first),
            .tap_last           (tap_last),
            .tap_lane_select    (tap_lane_select),
            .tap_word           (tap_word),
            .code_window        (code_window[16*h +: 16]),
            .lag_power          (lag_power[26*h +: 26]),
            .lag_armed          (lag_armed[h]),
            .lag_noise          (lag_noise[26*h +: 26])
        );
    end

    // ========================================================================
    // Detection and reporting
    // ========================================================================

    acq_cfar #(
        .HYPOTHESES (HYPOTHESES)
    ) u_cfar (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .apply_load       (apply_load),
        .fabric_factor    (fabric_factor),
        .frame_start      (frame_start),
        .lag_done         (lag_done),
        .lag_count        (lag_count),
        .lag_power        (lag_power),
        .lag_armed        (lag_armed),
        .lag_noise        (lag_noise),
        .det_flag         (det_flag),
        .candidate_valid  (candidate_valid),
        .candidate_ready  (candidate_ready),
        .candidate_record (candidate_record),
        .candidate_found  (candidate_found)
    );

    acq_det_queue u_det_queue (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .candidate_valid   (candidate_valid),
        .candidate_ready   (candidate_ready),
        .candidate_record  (candidate_record),
        .candidate_dropped (candidate_dropped),
        .record_valid      (record_valid),
        .record_ready      (record_ready),
        .record            (record)
    );

    acq_estimator u_estimator (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record_ready    (record_ready),
        .record          (record),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .descriptor_sent (descriptor_sent)
    );

endmodule
