// ============================================================================
// acq_code_store.sv
// Code working copy, window select and code bus
// ============================================================================

module acq_code_store #(
    parameter int HYPOTHESES = 6
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,

    input  logic                     apply_load,
    input  logic [511:0]             fabric_code,
    input  logic [HYPOTHESES-1:0]    enable,

    input  logic                     frame_running,
    input  logic [7:0]               code_offset,

    // One segment per slice. The window of slot j leaves in frame cycle j + 1,
    // and the segment of a disabled slice holds its value.
    output logic [16*HYPOTHESES-1:0] code_window
);

    logic                    copy_clk;
    logic [31:0][15:0]       code_word;
    logic                    copy_loaded;

    logic                    pointer_clk;
    logic [4:0]              word_index;
    logic [31:0]             word_pointer;
    logic [2:0]              chip_shift;
    logic [15:0]             selected_word;
    logic [15:0]             previous_word;
    logic                    previous_clk;
    logic [31:0]             word_pair;
    logic [15:0]             window;

    logic [HYPOTHESES-1:0]   segment_clk;

    // ========================================================================
    // Working copy
    // ========================================================================

    acq_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (rst | apply_load),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    // The copy reads as zeros from reset until the first apply. One flag
    // stands for the reset of its 512 flip-flops, which then need no clear.
    always_ff @(posedge copy_clk) begin
        code_word   <= fabric_code;
        copy_loaded <= ~rst;
    end

    // ========================================================================
    // Window select
    // ========================================================================

    // The pointer only steps while a frame runs, so between frames the
    // selector and the bus stay still.
    acq_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (rst | frame_running),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (rst) begin
            word_index <= 5'd30;
            chip_shift <= 3'd7;
        end else begin
            word_index <= code_offset[7:3];
            chip_shift <= code_offset[2:0];
        end
    end

    // The index is kept binary, since it steps at every edge of a frame
    assign word_pointer = 32'd1 << word_index;

    always_comb begin
        selected_word = 16'd0;
        for (int word = 0; word < 32; word++) begin
            selected_word = selected_word | (code_word[word] & {16{word_pointer[word]}});
        end
    end

    // The pointer steps down by one word at every edge, also from one frame
    // into the next, and rests on word 30 between frames. The upper word of
    // the pair is therefore the word selected one step earlier. An apply
    // only comes while the pointer rests, so it loads word 31 of the new code.
    acq_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (rst | frame_running | apply_load),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        if (rst) begin
            previous_word <= 16'd0;
        end else if (apply_load) begin
            previous_word <= fabric_code[16*31 +: 16];
        end else begin
            previous_word <= selected_word;
        end
    end

    assign word_pair = {previous_word, selected_word};

    assign window = {16{copy_loaded}} & 16'(word_pair >> {chip_shift, 1'b0});

    // ========================================================================
    // Code bus segments
    // ========================================================================

    for (genvar slice = 0; slice < HYPOTHESES; slice++) begin : g_segment
        logic [15:0] segment;

        acq_clock_gate u_segment_gate (
            .clk         (clk),
            .enable      (rst | (frame_running & enable[slice])),
            .test_enable (scan_en),
            .gated_clk   (segment_clk[slice])
        );

        always_ff @(posedge segment_clk[slice]) begin
            segment <= window;
        end

        assign code_window[16*slice +: 16] = segment;
    end

endmodule
