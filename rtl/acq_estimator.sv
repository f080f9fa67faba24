// ============================================================================
// acq_estimator.sv
// Fine timing and frequency, descriptor output stage
// ============================================================================

module acq_estimator (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Queue record, taken at once while the estimator is idle
    input  logic         record_valid,
    output logic         record_ready,
    input  logic [127:0] record,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Registered, one cycle after the transfer edge
    output logic         descriptor_sent
);

    typedef enum logic [1:0] {
        IDLE,
        TIMING,
        FREQUENCY,
        DELIVER
    } state_t;

    state_t             state;
    logic               control_clk;
    logic               operand_clk;
    logic               timing_clk;
    logic               output_clk;

    logic [31:0]        record_count;
    logic [2:0]         record_hypothesis;
    logic [3:0]         record_shift;
    logic [15:0]        record_centre;
    logic [15:0]        record_earlier;
    logic [15:0]        record_later;
    logic [15:0]        record_lower;
    logic [15:0]        record_upper;
    logic               record_gap;
    logic [7:0]         unused_reserved;

    logic               accept;
    logic signed [16:0] timing_numerator;
    logic [17:0]        timing_denominator;
    logic signed [16:0] frequency_numerator;
    logic [17:0]        frequency_denominator;

    logic [31:0]        held_count;
    logic [2:0]         held_hypothesis;
    logic [3:0]         held_shift;
    // The level keeps the bit numbers of the seven-bit level before it, so
    // its registers keep their names in the layout.
    logic [6:1]         held_level;
    logic               held_gap;
    logic signed [16:0] held_numerator;
    logic [17:0]        held_denominator;
    logic signed [8:0]  fine_timing;

    logic               divider_start;
    logic signed [23:0] divider_dividend;
    logic [17:0]        divider_divisor;
    logic               divider_busy;
    logic               divider_done;
    logic signed [8:0]  divider_quotient;

    logic               push;
    logic [63:0]        descriptor;
    logic               skid_valid;
    logic [63:0]        skid_data;
    logic               output_free;
    logic               transfer;

    // ========================================================================
    // Record fields and differences
    // ========================================================================

    assign record_count      = record[31:0];
    assign record_hypothesis = record[34:32];
    assign record_shift      = record[38:35];
    assign record_centre     = record[63:48];
    assign record_earlier    = record[79:64];
    assign record_later      = record[95:80];
    assign record_lower      = record[111:96];
    assign record_upper      = record[127:112];
    assign unused_reserved   = record[47:40];
    assign record_gap        = record[39];

    // The centre is never below a neighbour, so both denominators are at
    // least 0 and every quotient lies within -128 to 128.
    assign timing_numerator      = signed'({1'b0, record_later}) - signed'({1'b0, record_earlier});
    assign timing_denominator    = {1'b0, record_centre, 1'b0} - 18'(record_earlier) - 18'(record_later);
    assign frequency_numerator   = signed'({1'b0, record_upper}) - signed'({1'b0, record_lower});
    assign frequency_denominator = {1'b0, record_centre, 1'b0} - 18'(record_lower) - 18'(record_upper);

    assign record_ready = (state == IDLE) & ~divider_busy;
    assign accept       = record_valid & record_ready;

    // ========================================================================
    // Sequence
    // ========================================================================

    acq_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | record_valid | (state != IDLE)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (record_valid) begin
                        state <= TIMING;
                    end
                end
                TIMING: begin
                    if (divider_done) begin
                        state <= FREQUENCY;
                    end
                end
                FREQUENCY: begin
                    if (divider_done) begin
                        state <= push ? IDLE : DELIVER;
                    end
                end
                default: begin
                    if (push) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Frequency operands and descriptor fields are held so that the queue
    // can fetch the next record during both divisions.
    acq_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (rst | accept),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        held_count       <= record_count;
        held_hypothesis  <= record_hypothesis;
        held_shift       <= record_shift;
        held_level       <= record_centre[15:10];
        held_gap         <= record_gap;
        held_numerator   <= frequency_numerator;
        held_denominator <= frequency_denominator;
    end

    // ========================================================================
    // Shared divider
    // ========================================================================

    assign divider_start    = accept | ((state == TIMING) & divider_done);
    assign divider_dividend = (state == IDLE) ? {timing_numerator, 7'd0} : {held_numerator, 7'd0};
    assign divider_divisor  = (state == IDLE) ? timing_denominator : held_denominator;

    acq_divider u_divider (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .start    (divider_start),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .busy     (divider_busy),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    acq_clock_gate u_timing_gate (
        .clk         (clk),
        .enable      (rst | ((state == TIMING) & divider_done)),
        .test_enable (scan_en),
        .gated_clk   (timing_clk)
    );

    always_ff @(posedge timing_clk) begin
        fine_timing <= divider_quotient;
    end

    // ========================================================================
    // Descriptor and skid buffer
    // ========================================================================

    // The quotient of the frequency division stays in the divider while the
    // descriptor waits in DELIVER.
    assign descriptor = {held_level, held_gap, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
    assign push       = ~skid_valid & (((state == FREQUENCY) & divider_done) | (state == DELIVER));

    // m_axis_tready reaches only this stage, because the sequence sees the
    // registered skid_valid as its ready.
    assign transfer    = m_axis_tvalid & m_axis_tready;
    assign output_free = ~m_axis_tvalid | m_axis_tready;

    acq_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rst | push | transfer | descriptor_sent),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            m_axis_tvalid   <= 1'b0;
            skid_valid      <= 1'b0;
            descriptor_sent <= 1'b0;
        end else begin
            descriptor_sent <= transfer;
            if (output_free) begin
                m_axis_tvalid <= skid_valid | push;
                skid_valid    <= 1'b0;
            end else if (push) begin
                skid_valid    <= 1'b1;
            end
        end
    end

    always_ff @(posedge output_clk) begin
        if (output_free & skid_valid) begin
            m_axis_tdata <= skid_data;
        end else if (output_free & push) begin
            m_axis_tdata <= descriptor;
        end
        if (~output_free & push) begin
            skid_data <= descriptor;
        end
    end

endmodule
