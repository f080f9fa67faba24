// ============================================================================
// acq_bank_defaults.svh
// Block under test of every bench
// ============================================================================

// acq_bank at six hypotheses, unless the build names a derivative
`ifndef ACQ_TOP
`define ACQ_TOP acq_bank
`endif
`ifndef ACQ_HYPOTHESES
`define ACQ_HYPOTHESES 6
`endif
