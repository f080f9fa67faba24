// ============================================================================
// acq_cfar.sv
// Threshold, local maximum and candidate records
// ============================================================================

module acq_cfar #(
    parameter int HYPOTHESES = 6
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,

    input  logic                     apply_load,
    input  logic [15:0]              fabric_factor,

    // The working factor is queued at every frame start and leaves with the
    // lag_done of the same sample, so that an apply made while the lag is in
    // the slices cannot change its threshold.
    input  logic                     frame_start,

    // Lag bundle, needed in the lag_done cycle only
    input  logic                     lag_done,
    input  logic [31:0]              lag_count,
    input  logic [26*HYPOTHESES-1:0] lag_power,
    input  logic [HYPOTHESES-1:0]    lag_valid,
    input  logic [HYPOTHESES-1:0]    lag_armed,
    input  logic [26*HYPOTHESES-1:0] lag_noise,

    // Rises on the edge after the one that takes lag_done for lag n + 1
    output logic                     det_flag,

    output logic                     candidate_valid,
    input  logic                     candidate_ready,
    output logic [127:0]             candidate_record,
    // Registered, one cycle after a record is loaded
    output logic                     candidate_found
);

    localparam int          LAST = HYPOTHESES - 1;

    logic                   factor_clk;
    logic                   queue_clk;
    logic                   window_clk;
    logic                   threshold_clk;
    logic                   detect_clk;
    logic                   record_clk;

    logic [15:0]            factor_working;
    logic [15:0]            factor_slot [2];
    logic [1:0]             factor_count;

    logic [25:0]            arrival_power [HYPOTHESES];
    logic [25:0]            arrival_noise [HYPOTHESES];
    logic [HYPOTHESES-1:0]  arrival_armed;
    logic [HYPOTHESES-1:0]  arrival_above;
    logic [15:0]            arrival_factor;

    logic [25:0]            centre_power [HYPOTHESES];
    logic [HYPOTHESES-1:0]  centre_armed;
    logic [HYPOTHESES-1:0]  centre_above;
    logic [HYPOTHESES-1:0]  centre_over_earlier;
    logic [HYPOTHESES-1:0]  centre_over_lower;
    logic [HYPOTHESES-1:0]  centre_over_upper;
    logic [31:0]            centre_count;

    logic [25:0]            earlier_power [HYPOTHESES];

    logic [HYPOTHESES-1:0]  lag_order;
    logic [HYPOTHESES-1:0]  over_lower_next;
    logic [HYPOTHESES-1:0]  over_upper_next;

    logic                   threshold_busy;
    logic [HYPOTHESES-1:0]  step_select;
    logic                   step_high;
    logic [25:0]            noise_operand;
    logic [7:0]             factor_operand;
    logic                   product_valid;
    logic                   product_high;
    logic [HYPOTHESES-1:0]  product_select;
    logic [33:0]            product;
    logic [25:0]            low_product;
    logic                   threshold_check;
    logic [HYPOTHESES-1:0]  threshold_select;
    logic [33:0]            threshold_value;
    logic [25:0]            check_power;

    logic                   evaluate;
    logic [HYPOTHESES-1:0]  candidate_mask;
    logic [HYPOTHESES-1:0]  pending;
    logic [HYPOTHESES-1:0]  selected;
    logic                   load_record;

    logic [25:0]            lower_power [HYPOTHESES];
    logic [25:0]            upper_power [HYPOTHESES];
    logic [25:0]            pick_centre;
    logic [25:0]            pick_earlier;
    logic [25:0]            pick_later;
    logic [25:0]            pick_lower;
    logic [25:0]            pick_upper;
    logic [2:0]             pick_hypothesis;
    logic [3:0]             pick_shift;
    logic [3:0]             centre_shift [HYPOTHESES];

    logic [31:0]            record_count;
    logic [2:0]             record_hypothesis;
    logic [3:0]             record_shift;
    logic [15:0]            record_centre;
    logic [15:0]            record_earlier;
    logic [15:0]            record_later;
    logic [15:0]            record_lower;
    logic [15:0]            record_upper;

    // ========================================================================
    // Factor working copy and queue
    // ========================================================================

    acq_clock_gate u_factor_gate (
        .clk         (clk),
        .enable      (rst | apply_load),
        .test_enable (scan_en),
        .gated_clk   (factor_clk)
    );

    always_ff @(posedge factor_clk) begin
        if (rst) begin
            factor_working <= 16'h0800;
        end else begin
            factor_working <= fabric_factor;
        end
    end

    // Two slots suffice because lag_done comes in frame cycle 39, so at most
    // two frames have started whose lags are not yet done.
    acq_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (rst | frame_start | lag_done),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (rst) begin
            factor_count <= 2'd0;
        end else begin
            factor_count <= factor_count + 2'(frame_start) - 2'(lag_done);
        end
    end

    always_ff @(posedge queue_clk) begin
        if (lag_done) begin
            if (frame_start & (factor_count == 2'd1)) begin
                factor_slot[0] <= factor_working;
            end else begin
                factor_slot[0] <= factor_slot[1];
            end
            factor_slot[1] <= factor_working;
        end else if (factor_count == 2'd0) begin
            factor_slot[0] <= factor_working;
        end else begin
            factor_slot[1] <= factor_working;
        end
    end

    // ========================================================================
    // Lag window
    // ========================================================================

    // One comparator per hypothesis between the centre and the arriving lag.
    // In the evaluate cycle it gives the later-lag test of the centre, and at
    // the next shift its complement becomes the earlier-lag test of the new
    // centre. Values are stored as P', so invalid lags compare as 0.
    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            lag_order[h] = centre_power[h] >= arrival_power[h];
        end
    end

    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_neighbour
        if (h == 0) begin : g_first
            assign over_lower_next[h] = arrival_power[h] != 26'd0;
            assign lower_power[h]     = 26'd0;
        end else begin : g_inner_lower
            assign over_lower_next[h] = ~(arrival_power[h - 1] >= arrival_power[h]);
            assign lower_power[h]     = centre_power[h - 1];
        end

        if (h == LAST) begin : g_last
            assign over_upper_next[h] = 1'b1;
            assign upper_power[h]     = 26'd0;
        end else begin : g_inner_upper
            assign over_upper_next[h] = arrival_power[h] >= arrival_power[h + 1];
            assign upper_power[h]     = centre_power[h + 1];
        end
    end

    acq_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (rst | lag_done),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (rst) begin
            arrival_armed <= '0;
            centre_armed  <= '0;
        end else begin
            arrival_armed <= lag_armed;
            centre_armed  <= arrival_armed;
        end
    end

    always_ff @(posedge window_clk) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            arrival_power[h] <= lag_valid[h] ? lag_power[26*h +: 26] : 26'd0;
            arrival_noise[h] <= lag_noise[26*h +: 26];
            centre_power[h]  <= arrival_power[h];
            earlier_power[h] <= centre_power[h];
        end
        arrival_factor      <= factor_slot[0];
        centre_above        <= arrival_above;
        centre_over_earlier <= ~lag_order;
        centre_over_lower   <= over_lower_next;
        centre_over_upper   <= over_upper_next;
        centre_count        <= lag_count - 32'd1;
    end

    // ========================================================================
    // Threshold
    // ========================================================================

    // One 26 x 8 multiplier takes two steps per hypothesis, low factor byte
    // first: T = N x F[15:8] + ((N x F[7:0]) >> 8), which equals (N x F) >> 8.
    // The product is registered before the add, and the compare follows a
    // cycle later, so the last hypothesis is done 2H + 3 cycles after lag_done.
    assign factor_operand = step_high ? arrival_factor[15:8] : arrival_factor[7:0];

    always_comb begin
        noise_operand = 26'd0;
        check_power   = 26'd0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (step_select[h]) begin
                noise_operand = noise_operand | arrival_noise[h];
            end
            if (threshold_select[h]) begin
                check_power = check_power | arrival_power[h];
            end
        end
    end

    acq_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (rst | lag_done | threshold_busy | product_valid | threshold_check | evaluate),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
        if (rst) begin
            threshold_busy  <= 1'b0;
            product_valid   <= 1'b0;
            threshold_check <= 1'b0;
            evaluate        <= 1'b0;
        end else begin
            product_valid   <= threshold_busy;
            threshold_check <= product_valid & product_high;
            evaluate        <= lag_done;
            if (lag_done) begin
                threshold_busy <= 1'b1;
            end else if (step_select[LAST] & step_high) begin
                threshold_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge threshold_clk) begin
        if (lag_done) begin
            step_select <= HYPOTHESES'(1);
            step_high   <= 1'b0;
        end else if (threshold_busy) begin
            step_high   <= ~step_high;
            if (step_high) begin
                step_select <= step_select << 1;
            end
        end

        if (threshold_busy) begin
            product        <= {8'd0, noise_operand} * {26'd0, factor_operand};
            product_high   <= step_high;
            product_select <= step_select;
        end

        if (product_valid & ~product_high) begin
            low_product <= product[33:8];
        end
        if (product_valid & product_high) begin
            threshold_value  <= product + 34'(low_product);
            threshold_select <= product_select;
        end

        for (int h = 0; h < HYPOTHESES; h++) begin
            if (threshold_check & threshold_select[h]) begin
                arrival_above[h] <= 34'(check_power) > threshold_value;
            end
        end
    end

    // ========================================================================
    // Local maximum and flag
    // ========================================================================

    // The strict tests face the earlier lag and the lower hypothesis
    assign candidate_mask = centre_armed & centre_above & centre_over_earlier
                          & centre_over_lower & centre_over_upper & lag_order;

    assign selected    = pending & (~pending + 1'b1);
    assign load_record = (pending != '0) & (~candidate_valid | candidate_ready);

    acq_clock_gate u_detect_gate (
        .clk         (clk),
        .enable      (rst | evaluate | det_flag | (pending != '0) | candidate_valid | candidate_found),
        .test_enable (scan_en),
        .gated_clk   (detect_clk)
    );

    always_ff @(posedge detect_clk) begin
        if (rst) begin
            det_flag        <= 1'b0;
            pending         <= '0;
            candidate_valid <= 1'b0;
            candidate_found <= 1'b0;
        end else begin
            det_flag        <= evaluate & (candidate_mask != '0);
            candidate_valid <= load_record | (candidate_valid & ~candidate_ready);
            candidate_found <= load_record;
            if (evaluate) begin
                pending <= candidate_mask;
            end else if (load_record) begin
                pending <= pending & ~selected;
            end
        end
    end

    // ========================================================================
    // Candidate record
    // ========================================================================

    // The window holds still for at least 32 cycles after the flag, which
    // covers two cycles per candidate at the queue.
    // Shift to the bit length of the centre less 16. It is found for every
    // hypothesis beside the selection, to keep it off the mux path.
    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            centre_shift[h] = 4'd0;
            for (int b = 16; b < 26; b++) begin
                if (centre_power[h][b]) begin
                    centre_shift[h] = 4'(b - 15);
                end
            end
        end
    end

    always_comb begin
        pick_centre     = 26'd0;
        pick_earlier    = 26'd0;
        pick_later      = 26'd0;
        pick_lower      = 26'd0;
        pick_upper      = 26'd0;
        pick_hypothesis = 3'd0;
        pick_shift      = 4'd0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (selected[h]) begin
                pick_centre     = pick_centre | centre_power[h];
                pick_earlier    = pick_earlier | earlier_power[h];
                pick_later      = pick_later | arrival_power[h];
                pick_lower      = pick_lower | lower_power[h];
                pick_upper      = pick_upper | upper_power[h];
                pick_hypothesis = pick_hypothesis | 3'(h);
                pick_shift      = pick_shift | centre_shift[h];
            end
        end
    end

    acq_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (rst | load_record),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_count      <= centre_count;
        record_hypothesis <= pick_hypothesis;
        record_shift      <= pick_shift;
        record_centre     <= 16'(pick_centre >> pick_shift);
        record_earlier    <= 16'(pick_earlier >> pick_shift);
        record_later      <= 16'(pick_later >> pick_shift);
        record_lower      <= 16'(pick_lower >> pick_shift);
        record_upper      <= 16'(pick_upper >> pick_shift);
    end

    assign candidate_record = {record_upper, record_lower, record_later, record_earlier,
                               record_centre, 9'd0, record_shift, record_hypothesis, record_count};

endmodule
