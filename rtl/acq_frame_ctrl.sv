// ============================================================================
// acq_frame_ctrl.sv
// Frame sequencer: SRAM slots, tap control, lag token
// ============================================================================

module acq_frame_ctrl (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // High in the cycle that ends with the acceptance edge
    input  logic        sample_accepted,
    input  logic        apply_pending,
    output logic        apply_load,
    output logic [31:0] sample_count,

    // Frame of the last accepted sample n: parity n[0], lane n[3:1], word n[8:4]
    output logic        frame_running,
    output logic        frame_last,
    output logic        frame_parity,
    output logic [2:0]  frame_lane,

    // Slot j of the frame in frame cycle j
    output logic        sram_select,
    output logic        sram_write,
    output logic [5:0]  sram_address,

    // Code word and chip of slot j + 1 in frame cycle j, one cycle ahead of
    // the window. Between frames it holds slot 0 of the next sample.
    output logic [7:0]  code_offset,

    // Tap cycle of slot j in frame cycle j + 1
    output logic        tap_valid,
    output logic        tap_first,
    output logic        tap_last,
    output logic [7:0]  tap_lane_select,
    output logic [1:0]  tap_word,

    // High in the cycle after edge 39 from the acceptance of sample n, with
    // lag_count = n
    output logic        lag_done,
    output logic [31:0] lag_count
);

    localparam logic [4:0] FIRST_WORD = 5'd30;
    localparam logic [4:0] LAST_SLOT  = 5'd31;

    logic        count_clk;
    logic        idle_clk;
    logic [6:0]  idle_count;
    logic        idle;

    logic        frame_clk;
    logic [4:0]  frame_cycle;
    logic [2:0]  next_shift;
    logic [7:0]  merged_lanes;

    logic        lag_clk;
    logic [6:0]  lag_delay;

    // ========================================================================
    // Sample count and apply
    // ========================================================================

    acq_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | sample_accepted),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst) begin
            sample_count <= 32'd0;
        end else begin
            sample_count <= sample_count + 32'd1;
        end
    end

    // Idle after 64 cycles without a sample, so that no frame or lag is in
    // flight when an apply loads between samples. The count stands still
    // while a frame runs and takes up its 32 cycles when the frame ends.
    assign idle = idle_count[6];

    acq_clock_gate u_idle_gate (
        .clk         (clk),
        .enable      (rst | sample_accepted | frame_last | (~idle & ~frame_running)),
        .test_enable (scan_en),
        .gated_clk   (idle_clk)
    );

    always_ff @(posedge idle_clk) begin
        if (rst) begin
            idle_count <= 7'd64;
        end else if (sample_accepted) begin
            idle_count <= 7'd0;
        end else if (frame_last) begin
            idle_count <= 7'd32;
        end else begin
            idle_count <= idle_count + 7'd1;
        end
    end

    assign apply_load = apply_pending & ~rst & (sample_accepted | idle);

    // ========================================================================
    // Frame state and SRAM slots
    // ========================================================================

    // Slot 0 writes word W-2 when the sample opens word W, slot 1 reads W-2,
    // and slot j reads W-1-j.
    assign next_shift = 3'd7 - sample_count[3:1];

    acq_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (rst | sample_accepted | frame_running | tap_valid),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        if (rst) begin
            frame_running  <= 1'b0;
            frame_last     <= 1'b0;
            frame_cycle    <= 5'd0;
            frame_parity   <= 1'b0;
            frame_lane     <= 3'd0;
            sram_select    <= 1'b0;
            sram_write     <= 1'b0;
            sram_address   <= 6'd0;
            code_offset    <= {FIRST_WORD, 3'd7};
        end else if (sample_accepted) begin
            frame_running  <= 1'b1;
            frame_last     <= 1'b0;
            frame_cycle    <= 5'd0;
            frame_parity   <= sample_count[0];
            frame_lane     <= sample_count[3:1];
            sram_select    <= (sample_count[3:1] == 3'd0);
            sram_write     <= (sample_count[3:1] == 3'd0);
            sram_address   <= {sample_count[0], sample_count[8:4] - 5'd2};
            code_offset    <= {FIRST_WORD - 5'd1, next_shift};
        end else if (frame_running) begin
            frame_running  <= (frame_cycle != LAST_SLOT);
            frame_last     <= (frame_cycle == LAST_SLOT - 5'd1);
            frame_cycle    <= frame_cycle + 5'd1;
            sram_select    <= (frame_cycle != LAST_SLOT);
            sram_write     <= 1'b0;
            if (frame_cycle != 5'd0) begin
                sram_address[4:0] <= sram_address[4:0] - 5'd1;
            end
            if (frame_cycle == LAST_SLOT - 5'd1) begin
                code_offset <= {FIRST_WORD, next_shift};
            end else if (frame_cycle != LAST_SLOT) begin
                code_offset[7:3] <= code_offset[7:3] - 5'd1;
            end
        end
    end

    // ========================================================================
    // Tap cycle control
    // ========================================================================

    // Slot 0 takes the complete staged word W-1. Slot 31 is the merged cycle:
    // lanes 0 to l come from the partial word W, the others from word W-32.
    assign merged_lanes = 8'((9'd2 << frame_lane) - 9'd1);

    always_ff @(posedge frame_clk) begin
        if (rst) begin
            tap_valid       <= 1'b0;
            tap_first       <= 1'b0;
            tap_last        <= 1'b0;
            tap_lane_select <= 8'd0;
            tap_word        <= 2'd0;
        end else begin
            tap_valid       <= frame_running;
            tap_first       <= frame_running & (frame_cycle == 5'd0);
            tap_last        <= frame_last;
            if (frame_running & (frame_cycle == 5'd0)) begin
                tap_lane_select <= 8'hFF;
                tap_word        <= {frame_parity, 1'b0};
            end else if (frame_last) begin
                tap_lane_select <= merged_lanes;
                tap_word        <= {frame_parity, 1'b1};
            end else begin
                tap_lane_select <= 8'd0;
                tap_word        <= {frame_parity, 1'b1};
            end
        end
    end

    // ========================================================================
    // Lag token
    // ========================================================================

    // Follows slot 31 through the read register, products, tree,
    // accumulator and squared magnitude of every slice
    acq_clock_gate u_lag_gate (
        .clk         (clk),
        .enable      (rst | tap_last | (|lag_delay)),
        .test_enable (scan_en),
        .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
        if (rst) begin
            lag_delay <= 7'd0;
            lag_count <= 32'hFFFF_FFFF;
        end else begin
            lag_delay <= {lag_delay[5:0], tap_last};
            if (lag_delay[5]) begin
                lag_count <= lag_count + 32'd1;
            end
        end
    end

    assign lag_done = lag_delay[6];

endmodule
