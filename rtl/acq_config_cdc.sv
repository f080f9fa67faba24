// ============================================================================
// acq_config_cdc.sv
// Apply and snapshot handshakes, counters, reset status
// ============================================================================

module acq_config_cdc (
    // Fabric side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        apply_request,
    input  logic        snapshot_request,
    output logic        apply_acknowledge,
    output logic        snapshot_acknowledge,
    // Synchronized compute reset, stretched by two hclk cycles
    output logic        compute_in_reset,

    // Compute-domain registers, stable while the matching acknowledge is high
    output logic [31:0] applied_sample,
    output logic [31:0] count_samples,
    output logic [31:0] count_detections,
    output logic [31:0] count_drops,
    output logic [31:0] count_descriptors,

    // Compute side
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    output logic        apply_pending,
    input  logic        apply_load,
    input  logic [31:0] sample_count,
    input  logic        sample_accepted,
    input  logic        candidate_found,
    input  logic        candidate_dropped,
    input  logic        descriptor_sent
);

    // ========================================================================
    // Request synchronizers into clk
    // ========================================================================

    logic apply_request_synced;
    logic snapshot_request_synced;

    acq_sync #(
        .WIDTH (2)
    ) u_request_sync (
        .clk (clk),
        .d   ({snapshot_request, apply_request}),
        .q   ({snapshot_request_synced, apply_request_synced})
    );

    // ========================================================================
    // Compute side of the handshakes
    // ========================================================================

    logic handshake_clk;
    logic apply_armed;
    logic apply_done;
    logic snapshot_armed;
    logic snapshot_take;
    logic snapshot_copy;
    logic snapshot_done;

    // A request found high after a compute reset is ignored until it has
    // been seen low, so that an apply dropped by the reset is never loaded.
    assign apply_pending = apply_request_synced & apply_armed & ~apply_done;
    assign snapshot_take = snapshot_request_synced & snapshot_armed & ~snapshot_copy & ~snapshot_done;

    acq_clock_gate u_handshake_gate (
        .clk         (clk),
        .enable      (rst | apply_request_synced | apply_done | ~apply_armed
                          | snapshot_request_synced | snapshot_done | ~snapshot_armed),
        .test_enable (scan_en),
        .gated_clk   (handshake_clk)
    );

    // The snapshot acknowledge rises with the copies, one edge after the take
    always_ff @(posedge handshake_clk) begin
        if (rst) begin
            apply_armed    <= 1'b0;
            apply_done     <= 1'b0;
            snapshot_armed <= 1'b0;
            snapshot_copy  <= 1'b0;
            snapshot_done  <= 1'b0;
        end else begin
            apply_armed    <= apply_armed | ~apply_request_synced;
            apply_done     <= apply_request_synced & (apply_done | apply_load);
            snapshot_armed <= snapshot_armed | ~snapshot_request_synced;
            snapshot_copy  <= snapshot_take;
            snapshot_done  <= snapshot_request_synced & (snapshot_done | snapshot_copy);
        end
    end

    // ========================================================================
    // Applied sample
    // ========================================================================

    logic applied_clk;

    acq_clock_gate u_applied_gate (
        .clk         (clk),
        .enable      (rst | apply_load),
        .test_enable (scan_en),
        .gated_clk   (applied_clk)
    );

    always_ff @(posedge applied_clk) begin
        applied_sample <= rst ? 32'd0 : sample_count;
    end

    // ========================================================================
    // Event counters
    // ========================================================================

    // The strobes come from the sample and descriptor ports at the far ends
    // of the block, so each is registered once before it reaches a counter.
    localparam int EVENTS = 4;

    logic              event_clk;
    logic [EVENTS-1:0] events;
    logic [EVENTS-1:0] event_seen;
    logic [31:0]       count_next [EVENTS];

    assign events = {descriptor_sent, candidate_dropped, candidate_found, sample_accepted};

    acq_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (rst | (|events) | (|event_seen)),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        event_seen <= rst ? '0 : events;
    end

    for (genvar index = 0; index < EVENTS; index++) begin : counter
        logic        counter_clk;
        logic [31:0] value;

        assign count_next[index] = value + 32'(event_seen[index]);

        acq_clock_gate u_gate (
            .clk         (clk),
            .enable      (rst | event_seen[index]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            value <= rst ? 32'd0 : count_next[index];
        end
    end

    // ========================================================================
    // Snapshot copies
    // ========================================================================

    // Loaded one edge after the take with each count plus its registered
    // strobe, which equals the count through the take edge. An event on the
    // take edge is therefore in the copy.
    logic snapshot_clk;

    acq_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (rst | snapshot_copy),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        if (rst) begin
            count_samples     <= 32'd0;
            count_detections  <= 32'd0;
            count_drops       <= 32'd0;
            count_descriptors <= 32'd0;
        end else begin
            count_samples     <= count_next[0];
            count_detections  <= count_next[1];
            count_drops       <= count_next[2];
            count_descriptors <= count_next[3];
        end
    end

    // ========================================================================
    // Acknowledge and reset status synchronizers into hclk
    // ========================================================================

    logic       compute_reset_synced;
    logic       tail_clk;
    logic [1:0] reset_tail;

    acq_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk (hclk),
        .d   ({rst, snapshot_done, apply_done}),
        .q   ({compute_reset_synced, snapshot_acknowledge, apply_acknowledge})
    );

    acq_clock_gate u_tail_gate (
        .clk         (hclk),
        .enable      (~hresetn | compute_reset_synced | (|reset_tail)),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        reset_tail <= hresetn ? {reset_tail[0], compute_reset_synced} : 2'b00;
    end

    assign compute_in_reset = compute_reset_synced | (|reset_tail);

endmodule
