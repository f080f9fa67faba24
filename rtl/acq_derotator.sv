// ============================================================================
// acq_derotator.sv
// Time-shared NCO and complex multiplier over hypotheses
// ============================================================================

module acq_derotator #(
    parameter int HYPOTHESES = 6
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,

    // Fabric configuration, stable while an apply is pending
    input  logic [24*HYPOTHESES-1:0]   fabric_step,
    input  logic [HYPOTHESES-1:0]      fabric_enable,
    input  logic                       apply_load,

    input  logic                       frame_start,
    input  logic [7:0]                 sample_data,

    output logic [HYPOTHESES-1:0]      enable,
    output logic [HYPOTHESES-1:0]      restart,

    output logic                       rotated_valid,
    output logic [2:0]                 rotated_hypothesis,
    output logic [7:0]                 rotated_sample
);

    // ========================================================================
    // Working copy and restarts
    // ========================================================================

    logic                    config_clk;
    logic                    restart_clk;
    logic [23:0]             step [HYPOTHESES];
    logic                    step_loaded;
    logic [HYPOTHESES-1:0]   step_differs;
    logic [HYPOTHESES-1:0]   changed;

    // The steps read as zero from reset until the first apply, which the
    // flag step_loaded stands for. Only an enabled hypothesis reads its step,
    // and that needs an apply.
    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (step_loaded) begin
                step_differs[h] = (fabric_step[24*h +: 24] != step[h]);
            end else begin
                step_differs[h] = (fabric_step[24*h +: 24] != 24'd0);
            end
            changed[h] = step_differs[h] | (fabric_enable[h] != enable[h]);
        end
    end

    acq_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (rst | apply_load),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            step[h] <= fabric_step[24*h +: 24];
        end
        step_loaded <= ~rst;
        enable      <= rst ? '0 : fabric_enable;
    end

    acq_clock_gate u_restart_gate (
        .clk         (clk),
        .enable      (rst | apply_load | (|restart)),
        .test_enable (scan_en),
        .gated_clk   (restart_clk)
    );

    always_ff @(posedge restart_clk) begin
        restart <= (rst | ~apply_load) ? '0 : changed;
    end

    // ========================================================================
    // Hypothesis sequencing
    // ========================================================================

    logic                    control_clk;
    logic [HYPOTHESES-1:1]   pending;
    logic [HYPOTHESES-1:0]   candidates;
    logic [HYPOTHESES-1:0]   pick;
    logic [2:0]              pick_index;
    logic                    picked;
    logic                    table_valid;
    logic                    product_valid;

    // The lowest hypothesis is always picked first, so it never waits
    assign candidates = frame_start ? enable : {pending, 1'b0};
    assign picked     = |candidates;

    // Lowest enabled hypothesis first
    always_comb begin
        pick       = '0;
        pick_index = '0;
        for (int h = HYPOTHESES - 1; h >= 0; h--) begin
            if (candidates[h]) begin
                pick       = '0;
                pick[h]    = 1'b1;
                pick_index = 3'(h);
            end
        end
    end

    acq_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | picked | table_valid | product_valid | rotated_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            pending       <= '0;
            table_valid   <= 1'b0;
            product_valid <= 1'b0;
            rotated_valid <= 1'b0;
        end else begin
            pending       <= candidates[HYPOTHESES-1:1] & ~pick[HYPOTHESES-1:1];
            table_valid   <= picked;
            product_valid <= table_valid;
            rotated_valid <= product_valid;
        end
    end

    // ========================================================================
    // Phase accumulators
    // ========================================================================

    logic [23:0]           phase [HYPOTHESES];
    logic [HYPOTHESES-1:0] phase_select;
    logic [23:0]           phase_picked;
    logic [23:0]           step_picked;
    logic [23:0]           phase_next;
    logic [5:0]            phase_index;

    // One adder serves every hypothesis, since at most one is picked a cycle
    always_comb begin
        phase_picked = '0;
        step_picked  = '0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            phase_picked = phase_picked | ({24{phase_select[h]}} & phase[h]);
            step_picked  = step_picked | ({24{pick[h]}} & step[h]);
        end
    end

    assign phase_next  = phase_picked + step_picked;
    assign phase_index = phase_picked[23:18];

    for (genvar h = 0; h < HYPOTHESES; h++) begin : accumulator
        logic        phase_clk;
        logic        clear;
        logic        cleared;
        logic [23:0] value;

        // An apply never meets a pick, because every hypothesis of a frame
        // is stepped by frame cycle 6 and an apply needs a new frame edge.
        assign clear = rst | (apply_load & changed[h]);

        acq_clock_gate u_phase_gate (
            .clk         (clk),
            .enable      (clear | pick[h]),
            .test_enable (scan_en),
            .gated_clk   (phase_clk)
        );

        // A clear sets the flag cleared and leaves the value as it was. The
        // value reads as zero while the flag is set, so the 24 flip-flops
        // need no clear gating.
        always_ff @(posedge phase_clk) begin
            value   <= phase_next;
            cleared <= clear;
        end

        assign phase[h]        = value;
        assign phase_select[h] = pick[h] & ~cleared;
    end

    // ========================================================================
    // Cosine and sine table
    // ========================================================================

    // C(k) = round(127 cos(2 pi k / 64)), S(k) = round(127 sin(2 pi k / 64)).
    // The table holds the first quadrant, and the quadrant turns it by a
    // multiple of 90 degrees with a swap and a negation, which is exact.
    logic [1:0]  quadrant;
    logic [3:0]  offset;
    logic [6:0]  quarter_cosine;
    logic [6:0]  quarter_sine;
    logic [6:0]  cosine_magnitude;
    logic [6:0]  sine_magnitude;
    logic        cosine_negative;
    logic        sine_negative;
    logic [15:0] table_entry;

    assign quadrant = phase_index[5:4];
    assign offset   = phase_index[3:0];

    always_comb begin
        case (offset)
            4'd0  : {quarter_cosine, quarter_sine} = {7'd127,   7'd0};
            4'd1  : {quarter_cosine, quarter_sine} = {7'd126,  7'd12};
            4'd2  : {quarter_cosine, quarter_sine} = {7'd125,  7'd25};
            4'd3  : {quarter_cosine, quarter_sine} = {7'd122,  7'd37};
            4'd4  : {quarter_cosine, quarter_sine} = {7'd117,  7'd49};
            4'd5  : {quarter_cosine, quarter_sine} = {7'd112,  7'd60};
            4'd6  : {quarter_cosine, quarter_sine} = {7'd106,  7'd71};
            4'd7  : {quarter_cosine, quarter_sine} = { 7'd98,  7'd81};
            4'd8  : {quarter_cosine, quarter_sine} = { 7'd90,  7'd90};
            4'd9  : {quarter_cosine, quarter_sine} = { 7'd81,  7'd98};
            4'd10 : {quarter_cosine, quarter_sine} = { 7'd71, 7'd106};
            4'd11 : {quarter_cosine, quarter_sine} = { 7'd60, 7'd112};
            4'd12 : {quarter_cosine, quarter_sine} = { 7'd49, 7'd117};
            4'd13 : {quarter_cosine, quarter_sine} = { 7'd37, 7'd122};
            4'd14 : {quarter_cosine, quarter_sine} = { 7'd25, 7'd125};
            4'd15 : {quarter_cosine, quarter_sine} = { 7'd12, 7'd126};
        endcase
    end

    // Quadrants 1 to 3 give (-S, C), (-C, -S) and (S, -C)
    assign cosine_magnitude = quadrant[0] ? quarter_sine : quarter_cosine;
    assign sine_magnitude   = quadrant[0] ? quarter_cosine : quarter_sine;
    assign cosine_negative  = quadrant[1] ^ quadrant[0];
    assign sine_negative    = quadrant[1];

    assign table_entry[15:8] = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    assign table_entry[7:0]  = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};

    logic               table_clk;
    logic signed [7:0]  cosine;
    logic signed [7:0]  sine;
    logic [2:0]         table_hypothesis;

    acq_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (rst | picked),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        cosine           <= table_entry[15:8];
        sine             <= table_entry[7:0];
        table_hypothesis <= rst ? 3'd0 : pick_index;
    end

    // ========================================================================
    // Complex multiply by exp(-j 2 pi k / 64)
    // ========================================================================

    logic signed [3:0]  sample_i;
    logic signed [3:0]  sample_q;
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;

    assign sample_i = sample_data[3:0];
    assign sample_q = sample_data[7:4];
    assign sum_i    = sample_i * cosine + sample_q * sine;
    assign sum_q    = sample_q * cosine - sample_i * sine;

    // ========================================================================
    // Rounding and saturation
    // ========================================================================

    // Adding 63 to a negative value and 64 to a positive one, then shifting
    // arithmetically, rounds half away from zero in one adder.
    function automatic logic [3:0] round_saturate(input logic signed [11:0] value);
        logic signed [12:0] biased;
        logic signed [5:0]  rounded;

        biased  = 13'(value) + (value[11] ? 13'sd63 : 13'sd64);
        rounded = 6'(biased >>> 7);
        if (rounded[5:3] == 3'b000 || rounded[5:3] == 3'b111) begin
            return rounded[3:0];
        end
        return rounded[5] ? 4'b1000 : 4'b0111;
    endfunction

    logic        product_clk;
    logic [7:0]  product_sample;
    logic [2:0]  product_hypothesis;

    // The sample is rounded in the product cycle and the last stage only
    // holds it, so the output keeps its cycle with 8 flip-flops, not 24.
    acq_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (rst | table_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_sample     <= {round_saturate(sum_q), round_saturate(sum_i)};
        product_hypothesis <= rst ? 3'd0 : table_hypothesis;
    end

    // ========================================================================
    // Output
    // ========================================================================

    logic output_clk;

    acq_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rst | product_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rotated_sample     <= product_sample;
        rotated_hypothesis <= rst ? 3'd0 : product_hypothesis;
    end

endmodule
