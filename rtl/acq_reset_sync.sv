// ============================================================================
// acq_reset_sync.sv
// Compute reset synchronizer, assert and release on clk
// ============================================================================

module acq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    // The inversion sits ahead of the first stage so that rst leaves the
    // second flip-flop directly and the first stage feeds nothing else.
    acq_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (~rst_n),
        .q   (rst)
    );

endmodule
