// ============================================================================
// acq_bank_trace_bind.sv
// Attaches the trace probe to every bank
// ============================================================================

`include "acq_bank_defaults.svh"

bind `ACQ_TOP acq_bank_trace_probe trace_probe (.*, .lag_done(lag_done), .lag_count(lag_count),
                                                 .lag_power(lag_power), .lag_armed(lag_armed),
                                                 .lag_noise(lag_noise));
