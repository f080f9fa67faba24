// ============================================================================
// acq_bank_trace_probe.sv
// Port trace of the bank at every clock edge
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

module acq_bank_trace_probe #(
    parameter int HYPOTHESES = `ACQ_HYPOTHESES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        ahb_hresetn,

    input  logic [7:0]  s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tready,

    input  logic [63:0] m_axis_tdata,
    input  logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic        det_flag,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hrdata,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    input  logic [7:0]  scan_out,

    // The slices' lag bundle as the CFAR takes it
    input  logic                     lag_done,
    input  logic [31:0]              lag_count,
    input  logic [26*HYPOTHESES-1:0] lag_power,
    input  logic [HYPOTHESES-1:0]    lag_armed,
    input  logic [26*HYPOTHESES-1:0] lag_noise
);

    int    trace_file;
    string trace_name = "acq_bank_trace.txt";

    initial begin
        void'($value$plusargs("trace_file=%s", trace_name));
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0)
            $fatal(1, "trace probe: cannot open %s", trace_name);
        $fdisplay(trace_file, "# time_ns clk hclk rst_n hresetn | s_tvalid s_tdata s_tready | m_tvalid m_tdata m_tready det_flag | hsel haddr htrans hwrite hsize hwdata hready | hrdata hreadyout hresp | scan_en scan_in scan_out");
    end

    // Trace lines
    // $fstrobe writes at the end of the time step, so a line holds the values
    // after the edge, whatever order the processes of that edge run in.
    always @(posedge clk or posedge hclk)
        $fstrobe(trace_file, "%0.3f %b %b %b %b | %b %h %b | %b %h %b %b | %b %h %h %b %h %h %b | %h %b %b | %b %h %h",
                 $realtime, clk, hclk, rst_n, ahb_hresetn,
                 s_axis_tvalid, s_axis_tdata, s_axis_tready,
                 m_axis_tvalid, m_axis_tdata, m_axis_tready, det_flag,
                 ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
                 ahb_hrdata, ahb_hreadyout, ahb_hresp,
                 scan_en, scan_in, scan_out);

    final
        $fclose(trace_file);

    // Lag lines
    // The bundle is written at the falling edge of each lag_done cycle, where
    // it holds what the CFAR takes at the next rising edge. The slices may
    // write it in other cycles, so only these values are compared.
    always @(negedge clk)
        if (lag_done)
            $fdisplay(trace_file, "lag %0.3f %h | %h | %b | %h", $realtime, lag_count, lag_power, lag_armed,
                      lag_noise);

endmodule
