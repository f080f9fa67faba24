// ============================================================================
// acq_divider.sv
// Shared sequential signed divider, truncating toward zero
// ============================================================================

module acq_divider (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    // start is taken while busy is low. The quotient magnitude must stay below
    // 256, which holds for the estimator because |dividend| <= 128 x divisor.
    input  logic               start,
    input  logic signed [23:0] dividend,
    input  logic        [17:0] divisor,
    output logic               busy,

    // done pulses for one cycle, nine cycles after start. The quotient holds
    // until the next start and is 0 for a zero divisor.
    output logic               done,
    output logic signed [8:0]  quotient
);

    logic        divider_clk;
    logic        accept;
    logic [23:0] magnitude;
    logic        negative;
    logic        divisor_zero;
    logic [17:0] divisor_held;
    logic [17:0] remainder;
    logic [7:0]  shifted;
    logic [2:0]  step;
    logic [18:0] trial;
    logic        quotient_bit;
    logic [17:0] remainder_next;
    logic [8:0]  quotient_magnitude;

    assign accept = start & ~busy;

    acq_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (rst | start | busy | done),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    // ========================================================================
    // Restoring step
    // ========================================================================

    // The remainder stays below the divisor, so one trial subtraction per
    // quotient bit suffices. The low dividend bits leave the shift register
    // at the top while the quotient bits enter at the bottom.
    assign magnitude      = dividend[23] ? 24'(-dividend) : 24'(dividend);
    assign trial          = {remainder, shifted[7]};
    assign quotient_bit   = trial >= {1'b0, divisor_held};
    assign remainder_next = quotient_bit ? 18'(trial - {1'b0, divisor_held}) : trial[17:0];

    // ========================================================================
    // Sequence
    // ========================================================================

    always_ff @(posedge divider_clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & (step == 3'd0);
            if (accept) begin
                busy <= 1'b1;
            end else if (step == 3'd0) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge divider_clk) begin
        if (accept) begin
            negative     <= dividend[23];
            divisor_zero <= divisor == 18'd0;
            divisor_held <= divisor;
            remainder    <= {2'b00, magnitude[23:8]};
            shifted      <= magnitude[7:0];
            step         <= 3'd7;
        end else if (busy) begin
            remainder    <= remainder_next;
            shifted      <= {shifted[6:0], quotient_bit};
            step         <= step - 3'd1;
        end
    end

    // ========================================================================
    // Signed result
    // ========================================================================

    assign quotient_magnitude = {1'b0, shifted};

    always_comb begin
        if (divisor_zero) begin
            quotient = 9'sd0;
        end else if (negative) begin
            quotient = -signed'(quotient_magnitude);
        end else begin
            quotient = signed'(quotient_magnitude);
        end
    end

endmodule
