// ============================================================================
// acq_bank_trace_bind.sv
// Attaches the port trace probe to every bank
// ============================================================================

bind acq_bank acq_bank_trace_probe trace_probe (.*);
