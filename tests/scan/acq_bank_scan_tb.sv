// ============================================================================
// acq_bank_scan_tb.sv
// Shift simulation through every scan chain
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

module acq_bank_scan_tb;

    localparam int  CHAINS       = 8;
    localparam real HALF_PERIOD  = 20.0;
    localparam real DRIVE_DELAY  = 5.0;
    localparam int  MARGIN       = 256;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        hclk;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [7:0]  s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        det_flag;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    `ACQ_TOP u_dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .ahb_hresetn   (1'b1),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .det_flag      (det_flag),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'h000),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'h0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Test clocks
    // ========================================================================

    // Both clocks share the 40 ns shift waveform
    initial begin
        clk  = 1'b0;
        hclk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            clk  = ~clk;
            hclk = ~hclk;
        end
    end

    // ========================================================================
    // Chain lengths
    // ========================================================================

    int length [CHAINS];
    int longest;

    task automatic read_chain_file();
        string path;
        string line;
        int    file;
        int    number;
        int    value;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no +chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open %s", path);
        end

        foreach (length[chain]) begin
            length[chain] = 0;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "chain %d length %d", number, value) == 2) begin
                if (number < 0 || number >= CHAINS || length[number] != 0 || value <= 0) begin
                    $fatal(1, "scan: bad chain line in %s: %s", path, line);
                end
                length[number] = value;
            end
        end
        $fclose(file);

        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] == 0) begin
                $fatal(1, "scan: chain %0d missing from %s", chain, path);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    logic [7:0]  pattern  [];
    logic [7:0]  observed [];
    logic [31:0] lfsr;
    int          cycles;

    // Counts the cycles at which scan_out of one chain does not repeat the
    // input from lag cycles earlier, unknown values included.
    function automatic int mismatches(int chain, int lag);
        int count;
        count = 0;
        for (int cycle = lag; cycle < cycles; cycle++) begin
            if (observed[cycle][chain] !== pattern[cycle - lag][chain]) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int unknowns(int chain, int lag);
        int count;
        count = 0;
        for (int cycle = lag; cycle < cycles; cycle++) begin
            if ($isunknown(observed[cycle][chain])) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int failures;
        int wrong;
        int unknown;
        int measured;

        s_axis_tdata  = '0;
        s_axis_tvalid = 1'b0;
        scan_en       = 1'b1;
        scan_in       = '0;
        read_chain_file();

        cycles   = longest + MARGIN;
        pattern  = new[cycles];
        observed = new[cycles];
        lfsr     = 32'h1D87_2B41;

        // Drive after each rising edge, sample before the next
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            pattern[cycle] = lfsr[7:0];
            scan_in        = lfsr[7:0];
            lfsr           = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            @(negedge clk);
            observed[cycle] = scan_out;
        end

        // ====================================================================
        // Compare
        // ====================================================================

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong   = mismatches(chain, length[chain]);
            unknown = unknowns(chain, length[chain]);
            $display("scan: chain %0d length %0d, %0d bits compared, %0d wrong, %0d unknown",
                     chain, length[chain], cycles - length[chain], wrong, unknown);
            if (wrong > 0) begin
                failures++;
                measured = 0;
                for (int lag = 1; lag < cycles - MARGIN / 2 && measured == 0; lag++) begin
                    if (mismatches(chain, lag) == 0) begin
                        measured = lag;
                    end
                end
                if (measured > 0) begin
                    $error("scan: chain %0d shifts through %0d flip-flops, the chain file says %0d",
                           chain, measured, length[chain]);
                end else begin
                    $error("scan: chain %0d does not return the shifted pattern", chain);
                end
            end
        end

        if (failures > 0) begin
            $fatal(1, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
        end
        $display("scan: PASS, %0d chains, %0d shift cycles of 40 ns", CHAINS, cycles);
        $finish;
    end

endmodule
