// ============================================================================
// acq_bank_xcheck_registers.sv
// Control registers of the RTL, four-state
// ============================================================================

`include "acq_bank_defaults.svh"

// A control register is one that the RTL gives a reset value, or a
// synchronizer stage. Each must be known at every falling edge of its clock
// from the end of the first reset on, through a compute reset in mid-traffic
// too. The compute side's counter copies and apply sample are left out,
// since release 3.1 holds them through a compute reset and loads them before
// they are read. The checker names the RTL's hierarchy, so it is bound into
// the bench on the RTL run alone.
`define XCHECK_REGISTER(path) \
    if ($isunknown(u_dut.path)) acq_bank_xcheck_tb.report_unknown(`"path`", 64'(u_dut.path));

`define XCHECK_FABRIC(name) `XCHECK_REGISTER(u_ahb_regs.name)

`define XCHECK_SLICE(name) \
    if ($isunknown(u_dut.g_slice[h].u_slice.name)) \
        acq_bank_xcheck_tb.report_unknown($sformatf("g_slice[%0d].u_slice.%s", h, `"name`"), \
                                          64'(u_dut.g_slice[h].u_slice.name));

module acq_bank_xcheck_registers #(
    parameter int HYPOTHESES = `ACQ_HYPOTHESES
) (
    input logic clk,
    input logic hclk,
    input logic compute_checked,
    input logic fabric_checked
);

    // ========================================================================
    // Compute side
    // ========================================================================

    always @(negedge clk) begin
        if (compute_checked) begin
            acq_bank_xcheck_tb.register_checks++;

            // Reset synchronizer and handshakes
            `XCHECK_REGISTER(u_reset_sync.u_sync.first_stage)
            `XCHECK_REGISTER(u_reset_sync.u_sync.q)
            `XCHECK_REGISTER(u_config_cdc.u_request_sync.first_stage)
            `XCHECK_REGISTER(u_config_cdc.u_request_sync.q)
            `XCHECK_REGISTER(u_config_cdc.apply_armed)
            `XCHECK_REGISTER(u_config_cdc.apply_done)
            `XCHECK_REGISTER(u_config_cdc.snapshot_armed)
            `XCHECK_REGISTER(u_config_cdc.snapshot_copy)
            `XCHECK_REGISTER(u_config_cdc.snapshot_done)
            `XCHECK_REGISTER(u_config_cdc.event_seen)
            `XCHECK_REGISTER(u_config_cdc.counter[0].value)
            `XCHECK_REGISTER(u_config_cdc.counter[1].value)
            `XCHECK_REGISTER(u_config_cdc.counter[2].value)
            `XCHECK_REGISTER(u_config_cdc.counter[3].value)

            // Sample port and frame sequencer
            `XCHECK_REGISTER(u_sample_in.s_axis_tready)
            `XCHECK_REGISTER(u_sample_in.frame_cycle)
            `XCHECK_REGISTER(u_sample_in.frame_start)
            `XCHECK_REGISTER(u_frame_ctrl.sample_count)
            `XCHECK_REGISTER(u_frame_ctrl.idle_count)
            `XCHECK_REGISTER(u_frame_ctrl.frame_running)
            `XCHECK_REGISTER(u_frame_ctrl.frame_last)
            `XCHECK_REGISTER(u_frame_ctrl.frame_cycle)
            `XCHECK_REGISTER(u_frame_ctrl.frame_parity)
            `XCHECK_REGISTER(u_frame_ctrl.frame_lane)
            `XCHECK_REGISTER(u_frame_ctrl.sram_select)
            `XCHECK_REGISTER(u_frame_ctrl.sram_write)
            `XCHECK_REGISTER(u_frame_ctrl.sram_address)
            `XCHECK_REGISTER(u_frame_ctrl.code_offset)
            `XCHECK_REGISTER(u_frame_ctrl.tap_valid)
            `XCHECK_REGISTER(u_frame_ctrl.tap_first)
            `XCHECK_REGISTER(u_frame_ctrl.tap_last)
            `XCHECK_REGISTER(u_frame_ctrl.tap_lane_select)
            `XCHECK_REGISTER(u_frame_ctrl.tap_word)
            `XCHECK_REGISTER(u_frame_ctrl.lag_delay)
            `XCHECK_REGISTER(u_frame_ctrl.lag_count)

            // Derotator and code store
            `XCHECK_REGISTER(u_derotator.enable)
            `XCHECK_REGISTER(u_derotator.restart)
            `XCHECK_REGISTER(u_derotator.pending)
            `XCHECK_REGISTER(u_derotator.table_valid)
            `XCHECK_REGISTER(u_derotator.product_valid)
            `XCHECK_REGISTER(u_derotator.rotated_valid)
            `XCHECK_REGISTER(u_derotator.table_hypothesis)
            `XCHECK_REGISTER(u_derotator.product_hypothesis)
            `XCHECK_REGISTER(u_derotator.rotated_hypothesis)
            `XCHECK_REGISTER(u_code_store.word_index)
            `XCHECK_REGISTER(u_code_store.chip_shift)
            `XCHECK_REGISTER(u_code_store.previous_word)

            // Detector
            `XCHECK_REGISTER(u_cfar.factor_working)
            `XCHECK_REGISTER(u_cfar.factor_count)
            `XCHECK_REGISTER(u_cfar.centre_peak)
            `XCHECK_REGISTER(u_cfar.side_step)
            `XCHECK_REGISTER(u_cfar.threshold_busy)
            `XCHECK_REGISTER(u_cfar.operand_valid)
            `XCHECK_REGISTER(u_cfar.operand_armed)
            `XCHECK_REGISTER(u_cfar.product_valid)
            `XCHECK_REGISTER(u_cfar.product_armed)
            `XCHECK_REGISTER(u_cfar.evaluate)
            `XCHECK_REGISTER(u_cfar.shift_due)
            `XCHECK_REGISTER(u_cfar.det_flag)
            `XCHECK_REGISTER(u_cfar.pending)
            `XCHECK_REGISTER(u_cfar.candidate_valid)
            `XCHECK_REGISTER(u_cfar.candidate_found)

            // Queue and estimator
            `XCHECK_REGISTER(u_det_queue.write_phase)
            `XCHECK_REGISTER(u_det_queue.write_pointer)
            `XCHECK_REGISTER(u_det_queue.read_pointer)
            `XCHECK_REGISTER(u_det_queue.held_count)
            `XCHECK_REGISTER(u_det_queue.fetch_state)
            `XCHECK_REGISTER(u_det_queue.capture_first)
            `XCHECK_REGISTER(u_det_queue.candidate_dropped)
            `XCHECK_REGISTER(u_det_queue.drop_seen)
            `XCHECK_REGISTER(u_estimator.state)
            `XCHECK_REGISTER(u_estimator.m_axis_tvalid)
            `XCHECK_REGISTER(u_estimator.skid_valid)
            `XCHECK_REGISTER(u_estimator.descriptor_sent)
            `XCHECK_REGISTER(u_estimator.u_divider.busy)
            `XCHECK_REGISTER(u_estimator.u_divider.done)
        end
    end

    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
        always @(negedge clk) begin
            if (compute_checked) begin
                if ($isunknown(u_dut.u_derotator.accumulator[h].cleared)) begin
                    acq_bank_xcheck_tb.report_unknown($sformatf("u_derotator.accumulator[%0d].cleared", h),
                                                      64'(u_dut.u_derotator.accumulator[h].cleared));
                end
                `XCHECK_SLICE(fill_count)
                `XCHECK_SLICE(frame_enable)
                `XCHECK_SLICE(frame_valid)
                `XCHECK_SLICE(read_pending)
                `XCHECK_SLICE(operand_active)
                `XCHECK_SLICE(operand_first)
                `XCHECK_SLICE(operand_last)
                `XCHECK_SLICE(tap_sum_active)
                `XCHECK_SLICE(tap_sum_first)
                `XCHECK_SLICE(tap_sum_last)
                `XCHECK_SLICE(correlation_done)
                `XCHECK_SLICE(square_done)
                `XCHECK_SLICE(power_done)
                `XCHECK_SLICE(lag_power)
                `XCHECK_SLICE(period_lag)
                `XCHECK_SLICE(armed)
                `XCHECK_SLICE(noise_sum)
                `XCHECK_SLICE(noise_previous)
                `XCHECK_SLICE(lag_valid)
                `XCHECK_SLICE(lag_armed)
                `XCHECK_SLICE(lag_noise)
            end
        end
    end

    // ========================================================================
    // Fabric side
    // ========================================================================

    always @(negedge hclk) begin
        if (fabric_checked) begin
            `XCHECK_REGISTER(u_config_cdc.u_status_sync.first_stage)
            `XCHECK_REGISTER(u_config_cdc.u_status_sync.q)
            `XCHECK_REGISTER(u_config_cdc.reset_tail)
            `XCHECK_FABRIC(ahb_hreadyout)
            `XCHECK_FABRIC(ahb_hresp)
            `XCHECK_FABRIC(held)
            `XCHECK_FABRIC(write_pending)
            `XCHECK_FABRIC(apply_busy)
            `XCHECK_FABRIC(apply_request)
            `XCHECK_FABRIC(snapshot_busy)
            `XCHECK_FABRIC(snapshot_request)
            `XCHECK_FABRIC(counters_valid)
            `XCHECK_FABRIC(clear_delay)
            `XCHECK_FABRIC(applied_copy)
            `XCHECK_FABRIC(samples_copy)
            `XCHECK_FABRIC(detections_copy)
            `XCHECK_FABRIC(drops_copy)
            `XCHECK_FABRIC(descriptors_copy)
            `XCHECK_FABRIC(fabric_enable)
            `XCHECK_FABRIC(fabric_factor)
            `XCHECK_FABRIC(fabric_step)
            `XCHECK_FABRIC(fabric_code)
        end
    end

endmodule

bind acq_bank_xcheck_tb acq_bank_xcheck_registers u_registers (
    .clk             (clk),
    .hclk            (hclk),
    .compute_checked (compute_checked),
    .fabric_checked  (fabric_checked)
);
