// ============================================================================
// acq_sample_in.sv
// Sample port register, handshake and frame start
// ============================================================================

module acq_sample_in (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,

    input  logic [7:0] s_axis_tdata,
    input  logic       s_axis_tvalid,
    output logic       s_axis_tready,

    // sample_accepted is combinational: high in the cycle that ends with the
    // acceptance edge
    output logic       sample_accepted,
    output logic       frame_start,
    output logic [7:0] sample_data
);

    // Ready rises in frame cycle 31, so the counter value seen one cycle earlier
    localparam logic [4:0] READY_CYCLE = 5'd30;

    logic       frame_clk;
    logic       data_clk;
    logic [4:0] frame_cycle;

    assign sample_accepted = s_axis_tvalid & s_axis_tready;

    // ========================================================================
    // Port handshake
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= ~sample_accepted & (s_axis_tready | (frame_cycle == READY_CYCLE));
        end
    end

    // ========================================================================
    // Frame cycle counter
    // ========================================================================

    // The counter runs only while a frame is busy and rests at 31 when idle.
    // Reset loads 30 so that ready rises on the first edge after release.
    acq_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (rst | sample_accepted | ~s_axis_tready),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        if (rst) begin
            frame_cycle <= READY_CYCLE;
            frame_start <= 1'b0;
        end else begin
            frame_cycle <= sample_accepted ? 5'd0 : frame_cycle + 5'd1;
            frame_start <= sample_accepted;
        end
    end

    // ========================================================================
    // Input register
    // ========================================================================

    acq_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (rst | sample_accepted),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        sample_data <= s_axis_tdata;
    end

endmodule
