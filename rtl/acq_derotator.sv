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
    logic [HYPOTHESES-1:0]   changed;

    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            changed[h] = (fabric_step[24*h +: 24] != step[h]) | (fabric_enable[h] != enable[h]);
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
            step[h] <= rst ? 24'd0 : fabric_step[24*h +: 24];
        end
        enable <= rst ? '0 : fabric_enable;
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

    logic [23:0] phase [HYPOTHESES];
    logic [5:0]  phase_index;

    for (genvar h = 0; h < HYPOTHESES; h++) begin : accumulator
        logic phase_clk;
        logic clear;

        // An apply never meets a pick, because every hypothesis of a frame
        // is stepped by frame cycle 6 and an apply needs a new frame edge.
        assign clear = rst | (apply_load & changed[h]);

        acq_clock_gate u_phase_gate (
            .clk         (clk),
            .enable      (clear | pick[h]),
            .test_enable (scan_en),
            .gated_clk   (phase_clk)
        );

        logic [23:0] value;

        always_ff @(posedge phase_clk) begin
            value <= clear ? 24'd0 : value + step[h];
        end

        assign phase[h] = value;
    end

    always_comb begin
        phase_index = '0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            phase_index = phase_index | ({6{pick[h]}} & phase[h][23:18]);
        end
    end

    // ========================================================================
    // Cosine and sine table
    // ========================================================================

    // C(k) = round(127 cos(2 pi k / 64)), S(k) = round(127 sin(2 pi k / 64))
    logic [15:0] table_entry;

    always_comb begin
        case (phase_index)
            6'd0  : table_entry = { 8'sd127,    8'sd0};
            6'd1  : table_entry = { 8'sd126,   8'sd12};
            6'd2  : table_entry = { 8'sd125,   8'sd25};
            6'd3  : table_entry = { 8'sd122,   8'sd37};
            6'd4  : table_entry = { 8'sd117,   8'sd49};
            6'd5  : table_entry = { 8'sd112,   8'sd60};
            6'd6  : table_entry = { 8'sd106,   8'sd71};
            6'd7  : table_entry = {  8'sd98,   8'sd81};
            6'd8  : table_entry = {  8'sd90,   8'sd90};
            6'd9  : table_entry = {  8'sd81,   8'sd98};
            6'd10 : table_entry = {  8'sd71,  8'sd106};
            6'd11 : table_entry = {  8'sd60,  8'sd112};
            6'd12 : table_entry = {  8'sd49,  8'sd117};
            6'd13 : table_entry = {  8'sd37,  8'sd122};
            6'd14 : table_entry = {  8'sd25,  8'sd125};
            6'd15 : table_entry = {  8'sd12,  8'sd126};
            6'd16 : table_entry = {   8'sd0,  8'sd127};
            6'd17 : table_entry = { -8'sd12,  8'sd126};
            6'd18 : table_entry = { -8'sd25,  8'sd125};
            6'd19 : table_entry = { -8'sd37,  8'sd122};
            6'd20 : table_entry = { -8'sd49,  8'sd117};
            6'd21 : table_entry = { -8'sd60,  8'sd112};
            6'd22 : table_entry = { -8'sd71,  8'sd106};
            6'd23 : table_entry = { -8'sd81,   8'sd98};
            6'd24 : table_entry = { -8'sd90,   8'sd90};
            6'd25 : table_entry = { -8'sd98,   8'sd81};
            6'd26 : table_entry = {-8'sd106,   8'sd71};
            6'd27 : table_entry = {-8'sd112,   8'sd60};
            6'd28 : table_entry = {-8'sd117,   8'sd49};
            6'd29 : table_entry = {-8'sd122,   8'sd37};
            6'd30 : table_entry = {-8'sd125,   8'sd25};
            6'd31 : table_entry = {-8'sd126,   8'sd12};
            6'd32 : table_entry = {-8'sd127,    8'sd0};
            6'd33 : table_entry = {-8'sd126,  -8'sd12};
            6'd34 : table_entry = {-8'sd125,  -8'sd25};
            6'd35 : table_entry = {-8'sd122,  -8'sd37};
            6'd36 : table_entry = {-8'sd117,  -8'sd49};
            6'd37 : table_entry = {-8'sd112,  -8'sd60};
            6'd38 : table_entry = {-8'sd106,  -8'sd71};
            6'd39 : table_entry = { -8'sd98,  -8'sd81};
            6'd40 : table_entry = { -8'sd90,  -8'sd90};
            6'd41 : table_entry = { -8'sd81,  -8'sd98};
            6'd42 : table_entry = { -8'sd71, -8'sd106};
            6'd43 : table_entry = { -8'sd60, -8'sd112};
            6'd44 : table_entry = { -8'sd49, -8'sd117};
            6'd45 : table_entry = { -8'sd37, -8'sd122};
            6'd46 : table_entry = { -8'sd25, -8'sd125};
            6'd47 : table_entry = { -8'sd12, -8'sd126};
            6'd48 : table_entry = {   8'sd0, -8'sd127};
            6'd49 : table_entry = {  8'sd12, -8'sd126};
            6'd50 : table_entry = {  8'sd25, -8'sd125};
            6'd51 : table_entry = {  8'sd37, -8'sd122};
            6'd52 : table_entry = {  8'sd49, -8'sd117};
            6'd53 : table_entry = {  8'sd60, -8'sd112};
            6'd54 : table_entry = {  8'sd71, -8'sd106};
            6'd55 : table_entry = {  8'sd81,  -8'sd98};
            6'd56 : table_entry = {  8'sd90,  -8'sd90};
            6'd57 : table_entry = {  8'sd98,  -8'sd81};
            6'd58 : table_entry = { 8'sd106,  -8'sd71};
            6'd59 : table_entry = { 8'sd112,  -8'sd60};
            6'd60 : table_entry = { 8'sd117,  -8'sd49};
            6'd61 : table_entry = { 8'sd122,  -8'sd37};
            6'd62 : table_entry = { 8'sd125,  -8'sd25};
            6'd63 : table_entry = { 8'sd126,  -8'sd12};
        endcase
    end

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
    logic               product_clk;
    logic signed [11:0] product_i;
    logic signed [11:0] product_q;
    logic [2:0]         product_hypothesis;

    assign sample_i = sample_data[3:0];
    assign sample_q = sample_data[7:4];
    assign sum_i    = sample_i * cosine + sample_q * sine;
    assign sum_q    = sample_q * cosine - sample_i * sine;

    acq_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (rst | table_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_i          <= sum_i;
        product_q          <= sum_q;
        product_hypothesis <= rst ? 3'd0 : table_hypothesis;
    end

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

    logic output_clk;

    acq_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rst | product_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rotated_sample     <= {round_saturate(product_q), round_saturate(product_i)};
        rotated_hypothesis <= rst ? 3'd0 : product_hypothesis;
    end

endmodule
