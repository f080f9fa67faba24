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

    // The bundle is read for up to 24 cycles after lag_done, while the slices
    // hold it, and lag_count until the next lag_done. The power of a lag that
    // is not valid arrives as 0, which is its value as a neighbour.
    input  logic                     lag_done,
    input  logic [31:0]              lag_count,
    input  logic [26*HYPOTHESES-1:0] lag_power,
    input  logic [HYPOTHESES-1:0]    lag_armed,
    input  logic [26*HYPOTHESES-1:0] lag_noise,

    // Rises on the edge after the one that takes lag_done for lag n + 1
    output logic                     det_flag,

    output logic                     candidate_valid,
    input  logic                     candidate_ready,
    // Bits 127:64 are complete from the second cycle of a record, in which
    // the queue writes them
    output logic [127:0]             candidate_record,
    // Registered, one cycle after a record is loaded
    output logic                     candidate_found
);

    localparam int          LAST = HYPOTHESES - 1;
    localparam int          SPLIT = 13;

    logic                   factor_clk;
    logic                   queue_clk;
    logic                   order_clk;
    logic                   window_clk;
    logic                   side_clk;
    logic                   threshold_clk;
    logic                   detect_clk;
    logic                   record_clk;
    logic                   second_clk;

    logic [15:0]            factor_working;
    logic [15:0]            factor_slot [2];
    logic [1:0]             factor_count;
    logic [15:0]            lag_factor;

    logic [25:0]            newest_power [HYPOTHESES];
    logic [25:0]            newest_noise [HYPOTHESES];
    logic [25:0]            centre_power [HYPOTHESES];
    logic [25:0]            earlier_power [HYPOTHESES];
    logic [HYPOTHESES-1:0]  centre_peak;
    logic [HYPOTHESES-1:0]  above;

    logic [HYPOTHESES-1:0]  later_high_greater;
    logic [HYPOTHESES-1:0]  later_high_equal;
    logic [HYPOTHESES-1:0]  later_low_order;
    logic [HYPOTHESES-1:0]  later_order;
    logic [HYPOTHESES-1:0]  side_step;
    logic [LAST-1:0]        side_order;
    logic [HYPOTHESES-1:0]  over_lower;
    logic [HYPOTHESES-1:0]  over_upper;

    logic                   threshold_busy;
    logic [HYPOTHESES-1:0]  step_select;
    logic                   step_high;
    logic [25:0]            step_noise;
    logic                   step_armed;
    logic                   operand_valid;
    logic                   operand_armed;
    logic                   operand_high;
    logic [25:0]            noise_operand;
    logic [7:0]             factor_operand;
    logic                   product_valid;
    logic                   product_armed;
    logic                   product_high;
    logic [33:0]            product;
    logic [33:0]            carried_product;
    logic                   threshold_check;
    logic [HYPOTHESES-1:0]  check_select;
    logic [25:0]            check_power;
    logic [25:0]            power_operand;

    logic                   evaluate;
    logic                   shift_due;
    logic                   window_shift;
    logic [HYPOTHESES-1:0]  candidate_mask;
    logic [HYPOTHESES-1:0]  pending;
    logic [HYPOTHESES-1:0]  selected;
    logic                   load_record;

    logic [HYPOTHESES-1:0]  record_select;
    logic [HYPOTHESES-1:0]  centre_select;
    logic [HYPOTHESES-1:0]  neighbour_select;
    logic [25:0]            pick_centre;
    logic [25:0]            pick_neighbour;
    logic [25:0]            pick_lag;
    logic [2:0]             pick_hypothesis;
    logic [3:0]             pick_shift;
    logic [3:0]             length_shift;
    logic [3:0]             centre_shift [HYPOTHESES];
    logic [3:0]             field_shift;

    logic [31:0]            record_count;
    logic [2:0]             record_hypothesis;
    logic [3:0]             record_shift;
    logic [15:0]            record_centre;
    logic [15:0]            record_earlier;
    logic [15:0]            record_later;
    logic [15:0]            record_lower;
    logic [15:0]            record_upper;

    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            newest_power[h] = lag_power[26*h +: 26];
            newest_noise[h] = lag_noise[26*h +: 26];
        end
    end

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
    // Lag order tests
    // ========================================================================

    // Each 26-bit compare is taken in two halves on lag_done and joined in
    // the next cycle, because the newest lag arrives over long wires from
    // the slices. The later-lag test of the centre is also, complemented,
    // the earlier-lag test of the newest lag.
    acq_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (rst | lag_done),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            later_high_greater[h] <= centre_power[h][25:SPLIT] > newest_power[h][25:SPLIT];
            later_high_equal[h]   <= centre_power[h][25:SPLIT] == newest_power[h][25:SPLIT];
            later_low_order[h]    <= centre_power[h][SPLIT-1:0] >= newest_power[h][SPLIT-1:0];
        end
    end

    assign later_order = later_high_greater | (later_high_equal & later_low_order);

    // ========================================================================
    // Lag window
    // ========================================================================

    // The newest lag is taken into the centre only once the records of the
    // current centre are loaded, and it must still be on the slice outputs
    // then. The queue takes a record every two cycles and a lag has at most
    // four candidates, so the shift comes within 9 cycles of lag_done.
    assign window_shift = shift_due & (pending == '0);

    acq_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (rst | window_shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (rst) begin
            centre_peak <= '0;
        end else begin
            centre_peak <= lag_armed & ~later_order;
        end
    end

    always_ff @(posedge window_clk) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            centre_power[h]  <= newest_power[h];
            earlier_power[h] <= centre_power[h];
        end
    end

    // The neighbour tests and record shifts of the new centre are found
    // after the window shift, one hypothesis a cycle, through the record's
    // selectors. These stay idle until the next lag is evaluated.
    acq_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (rst | window_shift | (side_step != '0)),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
        if (rst) begin
            side_step <= '0;
        end else if (window_shift) begin
            side_step <= HYPOTHESES'(1);
        end else begin
            side_step <= side_step << 1;
        end
    end

    always_ff @(posedge side_clk) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (side_step[h]) begin
                centre_shift[h] <= length_shift;
            end
        end
        for (int h = 0; h < LAST; h++) begin
            if (side_step[h]) begin
                side_order[h] <= pick_centre >= pick_neighbour;
            end
        end
    end

    // The lowest hypothesis skips its lower test, because P > T already
    // rules out a zero power.
    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_neighbour
        if (h == 0) begin : g_first
            assign over_lower[h] = 1'b1;
        end else begin : g_inner_lower
            assign over_lower[h] = ~side_order[h - 1];
        end

        if (h == LAST) begin : g_last
            assign over_upper[h] = 1'b1;
        end else begin : g_inner_upper
            assign over_upper[h] = side_order[h];
        end
    end

    // ========================================================================
    // Threshold
    // ========================================================================

    // One 26 x 8 multiplier takes two steps per hypothesis, low factor byte
    // first: T = N x F[15:8] + ((N x F[7:0]) >> 8), which equals (N x F) >> 8.
    // The high step adds the low product into its own sum, so the product
    // register holds T for the compare that follows, and the last hypothesis
    // is done 2H + 2 cycles after lag_done.
    assign factor_operand  = operand_high ? lag_factor[15:8] : lag_factor[7:0];
    assign carried_product = operand_high ? 34'(product[33:8]) : 34'd0;
    assign threshold_check = product_valid & product_high;

    // The steps of a hypothesis whose newest lag is not armed leave the
    // operands as they are. Its compare result is then stale, which is never
    // seen: that lag enters the centre without a peak.
    assign step_armed = (step_select & lag_armed) != '0;

    always_comb begin
        step_noise  = 26'd0;
        check_power = 26'd0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (step_select[h]) begin
                step_noise = step_noise | newest_noise[h];
            end
            if (check_select[h]) begin
                check_power = check_power | newest_power[h];
            end
        end
    end

    acq_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (rst | lag_done | threshold_busy | operand_valid | product_valid),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
        if (rst) begin
            threshold_busy <= 1'b0;
            operand_valid  <= 1'b0;
            operand_armed  <= 1'b0;
            product_valid  <= 1'b0;
            product_armed  <= 1'b0;
        end else begin
            operand_valid <= threshold_busy;
            operand_armed <= threshold_busy & step_armed;
            product_valid <= operand_valid;
            product_armed <= operand_armed;
            if (lag_done) begin
                threshold_busy <= 1'b1;
            end else if (step_select[LAST] & step_high) begin
                threshold_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge threshold_clk) begin
        if (lag_done) begin
            lag_factor  <= factor_slot[0];
            step_select <= HYPOTHESES'(1);
            step_high   <= 1'b0;
        end else if (threshold_busy) begin
            step_high <= ~step_high;
            if (step_high) begin
                step_select <= step_select << 1;
            end
        end

        if (threshold_busy) begin
            operand_high <= step_high;
        end
        if (threshold_busy & step_armed) begin
            noise_operand <= step_noise;
        end

        if (operand_valid) begin
            product_high <= operand_high;
        end
        if (operand_armed) begin
            product <= {8'd0, noise_operand} * {26'd0, factor_operand} + carried_product;
        end
        if (operand_armed & operand_high) begin
            power_operand <= check_power;
        end

        if (lag_done) begin
            check_select <= HYPOTHESES'(1);
        end else if (threshold_check) begin
            check_select <= check_select << 1;
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (threshold_check & product_armed & check_select[h]) begin
                above[h] <= 34'(power_operand) > product;
            end
        end
    end

    // ========================================================================
    // Local maximum and flag
    // ========================================================================

    // above still holds the centre's results here, because the newest lag
    // overwrites them from the fourth cycle after lag_done on.
    assign candidate_mask = centre_peak & over_lower & over_upper & above & later_order;

    assign selected    = pending & (~pending + 1'b1);
    assign load_record = (pending != '0) & (~candidate_valid | candidate_ready);

    acq_clock_gate u_detect_gate (
        .clk         (clk),
        .enable      (rst | lag_done | evaluate | shift_due | det_flag | (pending != '0)
                      | candidate_valid | candidate_found),
        .test_enable (scan_en),
        .gated_clk   (detect_clk)
    );

    always_ff @(posedge detect_clk) begin
        if (rst) begin
            evaluate        <= 1'b0;
            shift_due       <= 1'b0;
            det_flag        <= 1'b0;
            pending         <= '0;
            candidate_valid <= 1'b0;
            candidate_found <= 1'b0;
        end else begin
            evaluate        <= lag_done;
            shift_due       <= evaluate | (shift_due & ~window_shift);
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

    // Shift to the bit length of the centre less 16
    always_comb begin
        length_shift = 4'd0;
        for (int b = 16; b < 26; b++) begin
            if (pick_centre[b]) begin
                length_shift = 4'(b - 15);
            end
        end
    end

    // The queue writes the first word of a record in the cycle after the load
    // and the second word one cycle later, so the later and upper levels are
    // shifted in that second cycle, by the hypothesis and shift that the
    // record already holds. Three shifters then serve five levels. A load can
    // fall in that second cycle only when the queue is full, and the record
    // before it is then dropped unwritten.
    always_comb begin
        record_select = '0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (record_hypothesis == 3'(h)) begin
                record_select[h] = 1'b1;
            end
        end
    end

    assign centre_select    = selected | side_step;
    assign neighbour_select = load_record     ? (selected >> 1)
                            : candidate_found ? (record_select << 1)
                            :                   (side_step << 1);
    assign field_shift      = load_record ? pick_shift : record_shift;

    always_comb begin
        pick_centre     = 26'd0;
        pick_neighbour  = 26'd0;
        pick_lag        = 26'd0;
        pick_hypothesis = 3'd0;
        pick_shift      = 4'd0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (centre_select[h]) begin
                pick_centre     = pick_centre | centre_power[h];
                pick_hypothesis = pick_hypothesis | 3'(h);
                pick_shift      = pick_shift | centre_shift[h];
            end
            if (neighbour_select[h]) begin
                pick_neighbour = pick_neighbour | centre_power[h];
            end
            if (load_record ? selected[h] : record_select[h]) begin
                pick_lag = pick_lag | (load_record ? earlier_power[h] : newest_power[h]);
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
        record_count      <= lag_count - 32'd1;
        record_hypothesis <= pick_hypothesis;
        record_shift      <= pick_shift;
        record_centre     <= 16'(pick_centre >> pick_shift);
        record_earlier    <= 16'(pick_lag >> field_shift);
        record_lower      <= 16'(pick_neighbour >> field_shift);
    end

    acq_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (rst | candidate_found),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        record_later <= 16'(pick_lag >> field_shift);
        record_upper <= 16'(pick_neighbour >> field_shift);
    end

    assign candidate_record = {record_upper, record_lower, record_later, record_earlier,
                               record_centre, 9'd0, record_shift, record_hypothesis, record_count};

endmodule
