// ============================================================================
// acq_filter_slice.sv
// One hypothesis: delay line, correlator, noise sum
// ============================================================================

module acq_filter_slice #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Working configuration of this hypothesis
    input  logic        enable,
    input  logic        restart,

    input  logic        rotated_valid,
    input  logic [2:0]  rotated_hypothesis,
    input  logic [7:0]  rotated_sample,

    // frame_start from the sample port, the rest from the frame sequencer
    input  logic        frame_start,
    input  logic        frame_running,
    input  logic        frame_last,
    input  logic        frame_parity,
    input  logic [2:0]  frame_lane,
    input  logic        sram_select,
    input  logic        sram_write,
    input  logic [5:0]  sram_address,

    // Tap control and code window of SRAM slot j arrive in frame cycle j + 1
    input  logic        tap_valid,
    input  logic        tap_first,
    input  logic        tap_last,
    input  logic [7:0]  tap_lane_select,
    input  logic [1:0]  tap_word,
    input  logic [15:0] code_window,

    // Lag n, stable from the lag_done cycle until the next lag's frame cycle 31.
    // lag_power is 0 whenever the lag is not valid.
    output logic [25:0] lag_power,
    output logic        lag_armed,
    output logic [25:0] lag_noise
);

    localparam logic [8:0] FILL_LAGS = 9'd510;

    logic        lag_valid;

    logic                root_clk;
    logic                root_enable;
    logic                pipeline_busy;

    logic                frame_clk;
    logic [8:0]          fill_count;
    logic [8:0]          start_fill;
    logic                filled;
    logic                frame_enable;
    logic                frame_valid;

    logic [1:0]          partial_clk;
    logic [1:0]          complete_clk;
    logic                sample_store;
    logic [3:0][63:0]    stage_word;

    logic                memory_select;
    logic                memory_write;
    logic [63:0]         memory_data;
    logic                read_clk;
    logic                read_pending;
    logic [63:0]         read_word;

    logic                tap_clk;
    logic                tap_start;
    logic                operand_active;
    logic                operand_first;
    logic                operand_last;
    logic [7:0]          operand_staged_lanes;
    logic [7:0]          operand_read_lanes;
    logic [1:0]          operand_word;
    logic [15:0]         operand_code;
    logic [63:0]         staged_word;
    logic [7:0][7:0]     tap_operand;
    logic signed [8:0]   next_in_phase;
    logic signed [8:0]   next_quadrature;

    logic                tap_sum_active;
    logic                tap_sum_first;
    logic                tap_sum_last;
    logic signed [8:0]   tap_sum_in_phase;
    logic signed [8:0]   tap_sum_quadrature;

    logic                correlation_clk;
    logic [13:0]         keep_mask;
    logic signed [13:0]  correlation_in_phase;
    logic signed [13:0]  correlation_quadrature;
    logic                correlation_done;

    logic                square_clk;
    logic signed [24:0]  square_operand;
    logic [24:0]         square_value;
    logic [24:0]         square_in_phase;
    logic signed [13:0]  held_quadrature;
    logic                square_done;

    logic                power_clk;
    logic                power_done;

    logic                noise_clk;
    logic [34:0]         noise_sum;
    logic [34:0]         noise_total;
    logic [8:0]          period_lag;
    logic                armed;
    logic [25:0]         noise_previous;

    logic                output_clk;

    // ========================================================================
    // Root clock gate
    // ========================================================================

    // The root stays open after the hypothesis is disabled until its last
    // enabled lag has left the pipeline and lag_valid has been cleared.
    assign pipeline_busy = read_pending | operand_active | tap_sum_active | correlation_done
                         | square_done | power_done;

    assign root_enable = rst | restart | pipeline_busy
                       | (frame_running & (enable | frame_enable | lag_valid));

    acq_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // ========================================================================
    // Fill count and frame flags
    // ========================================================================

    // A restart between frames clears the count at once. A restart in frame
    // cycle 0 makes the new sample the first one of the fill.
    assign start_fill = restart ? 9'd0 : fill_count;
    assign filled     = (start_fill == FILL_LAGS);

    acq_clock_gate u_frame_gate (
        .clk         (root_clk),
        .enable      (rst | restart | frame_start),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        if (rst) begin
            fill_count   <= 9'd0;
            frame_enable <= 1'b0;
            frame_valid  <= 1'b0;
        end else if (frame_start) begin
            fill_count   <= filled ? FILL_LAGS : start_fill + 9'd1;
            frame_enable <= enable;
            frame_valid  <= enable & filled;
        end else begin
            fill_count   <= 9'd0;
        end
    end

    // ========================================================================
    // Staging words
    // ========================================================================

    // Each parity has a partial word W, which takes the samples, and a
    // complete word W-1. When the sample of lane 0 opens word W, slot 0
    // writes the complete word W-2 to the SRAM and, at the same edge, moves
    // the partial word W-1 into the complete word. Word {parity, 1} is the
    // partial one.
    assign sample_store = rotated_valid & (rotated_hypothesis == 3'(INDEX));

    for (genvar parity = 0; parity < 2; parity++) begin : g_stage
        logic [63:0] partial;
        logic [63:0] complete;

        acq_clock_gate u_partial_gate (
            .clk         (root_clk),
            .enable      (rst | (sample_store & (frame_parity == 1'(parity)))),
            .test_enable (scan_en),
            .gated_clk   (partial_clk[parity])
        );

        always_ff @(posedge partial_clk[parity]) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (sample_store & (frame_lane == 3'(lane))) begin
                    partial[8*lane +: 8] <= rotated_sample;
                end
            end
        end

        acq_clock_gate u_complete_gate (
            .clk         (root_clk),
            .enable      (rst | (memory_write & (frame_parity == 1'(parity)))),
            .test_enable (scan_en),
            .gated_clk   (complete_clk[parity])
        );

        always_ff @(posedge complete_clk[parity]) begin
            complete <= partial;
        end

        assign stage_word[2*parity]     = complete;
        assign stage_word[2*parity + 1] = partial;
    end

    // ========================================================================
    // Delay line SRAM
    // ========================================================================

    assign memory_select = sram_select & enable;
    assign memory_write  = sram_write & enable;

    acq_sram_64x64 u_sram (
        .clk        (root_clk),
        .select     (memory_select),
        .write      (memory_write),
        .address    (sram_address),
        .write_data (stage_word[{frame_parity, 1'b0}]),
        .read_data  (memory_data)
    );

    acq_clock_gate u_read_gate (
        .clk         (root_clk),
        .enable      (rst | read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= memory_data;
    end

    // ========================================================================
    // Pipeline flags
    // ========================================================================

    assign tap_start = tap_valid & frame_enable;

    always_ff @(posedge root_clk) begin
        if (rst) begin
            read_pending     <= 1'b0;
            operand_active   <= 1'b0;
            operand_first    <= 1'b0;
            operand_last     <= 1'b0;
            tap_sum_active   <= 1'b0;
            tap_sum_first    <= 1'b0;
            tap_sum_last     <= 1'b0;
            correlation_done <= 1'b0;
            square_done      <= 1'b0;
            power_done       <= 1'b0;
        end else begin
            read_pending     <= memory_select & ~memory_write;
            operand_active   <= tap_start;
            operand_first    <= tap_start & tap_first;
            operand_last     <= tap_start & tap_last;
            tap_sum_active   <= operand_active;
            tap_sum_first    <= operand_first;
            tap_sum_last     <= operand_last;
            correlation_done <= tap_sum_last;
            square_done      <= correlation_done;
            power_done       <= square_done;
        end
    end

    // ========================================================================
    // Tap operands and products
    // ========================================================================

    acq_clock_gate u_tap_gate (
        .clk         (root_clk),
        .enable      (rst | tap_start | operand_active),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    // Staged lanes replace SRAM lanes. Both masks are 0 outside a tap cycle,
    // so a disabled slice holds its tap logic at 0.
    always_ff @(posedge tap_clk) begin
        operand_staged_lanes <= tap_lane_select & {8{tap_start}};
        operand_read_lanes   <= ~tap_lane_select & {8{tap_start}};
        operand_word         <= tap_word;
        operand_code         <= code_window;
    end

    // The merged cycle of one frame can fall in frame cycle 0 of the next,
    // so the operands have their own word multiplexer beside the SRAM's.
    assign staged_word = stage_word[operand_word];

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            tap_operand[lane] = (staged_word[8*lane +: 8] & {8{operand_staged_lanes[lane]}})
                              | (read_word[8*lane +: 8] & {8{operand_read_lanes[lane]}});
        end
    end

    // ========================================================================
    // Products and adder tree
    // ========================================================================

    // Sample times the conjugate chip, a set code bit standing for -1. A
    // negation is taken as the inverted sample plus the chip bit, so that
    // products and tree form one sum of 16 samples and 16 single bits. The
    // sum of eight products fits in 9 bits. Products and tree share the
    // cycle after the operand register.
    always_comb begin
        next_in_phase   = '0;
        next_quadrature = '0;
        for (int lane = 0; lane < 8; lane++) begin
            logic [8:0] sample_i;
            logic [8:0] sample_q;
            logic       chip_i;
            logic       chip_q;
            logic       chip_q_clear;
            sample_i = 9'(signed'(tap_operand[lane][3:0]));
            sample_q = 9'(signed'(tap_operand[lane][7:4]));
            chip_i   = operand_code[2*lane];
            chip_q   = operand_code[2*lane+1];
            chip_q_clear = ~chip_q;
            next_in_phase   = next_in_phase + (sample_i ^ {9{chip_i}}) + (sample_q ^ {9{chip_q}})
                            + 9'(chip_i) + 9'(chip_q);
            next_quadrature = next_quadrature + (sample_q ^ {9{chip_i}}) + (sample_i ^ {9{chip_q_clear}})
                            + 9'(chip_i) + 9'(chip_q_clear);
        end
    end

    always_ff @(posedge tap_clk) begin
        tap_sum_in_phase   <= next_in_phase;
        tap_sum_quadrature <= next_quadrature;
    end

    // ========================================================================
    // Accumulators
    // ========================================================================

    // Only the clear gate and the adder may sit in this one-cycle loop
    assign keep_mask = {14{~tap_sum_first}};

    acq_clock_gate u_correlation_gate (
        .clk         (root_clk),
        .enable      (rst | tap_sum_active),
        .test_enable (scan_en),
        .gated_clk   (correlation_clk)
    );

    always_ff @(posedge correlation_clk) begin
        correlation_in_phase   <= (correlation_in_phase & keep_mask) + 14'(tap_sum_in_phase);
        correlation_quadrature <= (correlation_quadrature & keep_mask) + 14'(tap_sum_quadrature);
    end

    // ========================================================================
    // Squared magnitude
    // ========================================================================

    // One squarer serves both parts. The in-phase square is taken when the
    // correlation is done and the quadrature part is held for the next cycle,
    // in which the next lag's first tap sum may already overwrite it.
    assign square_operand = square_done ? 25'(held_quadrature) : 25'(correlation_in_phase);
    assign square_value   = square_operand * square_operand;

    acq_clock_gate u_square_gate (
        .clk         (root_clk),
        .enable      (rst | correlation_done),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_in_phase <= square_value;
        held_quadrature <= correlation_quadrature;
    end

    // The power is also cleared when lag_valid falls, which happens in frame
    // cycle 31 of the first lag that is not valid.
    acq_clock_gate u_power_gate (
        .clk         (root_clk),
        .enable      (rst | square_done | (frame_last & lag_valid & ~frame_valid)),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        if (rst | ~lag_valid | (frame_last & ~frame_valid)) begin
            lag_power <= 26'd0;
        end else begin
            lag_power <= 26'(square_in_phase) + 26'(square_value);
        end
    end

    // ========================================================================
    // Noise sum and arming
    // ========================================================================

    // An invalid lag clears the period state. Every restart is followed by
    // 510 invalid lags, so the first valid lag always starts period 0.
    assign noise_total = noise_sum + 35'(lag_power);

    acq_clock_gate u_noise_gate (
        .clk         (root_clk),
        .enable      (rst | power_done),
        .test_enable (scan_en),
        .gated_clk   (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
        if (rst | ~lag_valid) begin
            period_lag     <= 9'd0;
            armed          <= 1'b0;
            noise_sum      <= 35'd0;
            noise_previous <= 26'd0;
        end else if (&period_lag) begin
            period_lag     <= 9'd0;
            armed          <= 1'b1;
            noise_sum      <= 35'd0;
            noise_previous <= noise_total[34:9];
        end else begin
            period_lag     <= period_lag + 9'd1;
            noise_sum      <= noise_total;
        end
    end

    // ========================================================================
    // Lag outputs
    // ========================================================================

    acq_clock_gate u_output_gate (
        .clk         (root_clk),
        .enable      (rst | frame_last),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            lag_valid <= 1'b0;
            lag_armed <= 1'b0;
            lag_noise <= 26'd0;
        end else begin
            lag_valid <= frame_valid;
            lag_armed <= frame_valid & armed;
            lag_noise <= (frame_valid & armed) ? noise_previous : 26'd0;
        end
    end

endmodule
