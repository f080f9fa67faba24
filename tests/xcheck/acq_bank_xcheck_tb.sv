// ============================================================================
// acq_bank_xcheck_tb.sv
// Known outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

module acq_bank_xcheck_tb;

    localparam int      HYPOTHESES    = `ACQ_HYPOTHESES;
    localparam real     CLK_HALF      = 3.675;
    localparam real     HCLK_HALF     = 7.575;
    localparam int      RESET_CYCLES  = 16;
    localparam int      SAMPLES       = 24;
    localparam int      REPORT_LIMIT  = 20;
    localparam longint  TIME_LIMIT_NS = 200000;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        hclk;
    logic        ahb_hresetn;
    logic [7:0]  s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        det_flag;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    `ACQ_TOP u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .det_flag      (det_flag),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // The block is the only slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    // Outputs are sampled on the falling edge, half a period after the
    // registers that drive them have settled.
    bit checking;
    bit read_phase;
    int unknowns;
    int clk_checks;
    int hclk_checks;

    // Set for the RTL's control registers, which a bound checker reads
    bit compute_checked;
    bit fabric_checked;
    int register_checks;

    task automatic report_unknown(string port, logic [63:0] value);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $error("xcheck: %s unknown at %0.2f ns (%h)", port, $realtime, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            clk_checks++;
            if ($isunknown(s_axis_tready)) begin
                report_unknown("s_axis_tready", 64'(s_axis_tready));
            end
            if ($isunknown(m_axis_tvalid)) begin
                report_unknown("m_axis_tvalid", 64'(m_axis_tvalid));
            end
            if ($isunknown(det_flag)) begin
                report_unknown("det_flag", 64'(det_flag));
            end
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
                report_unknown("m_axis_tdata", m_axis_tdata);
            end
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            hclk_checks++;
            if ($isunknown(ahb_hreadyout)) begin
                report_unknown("ahb_hreadyout", 64'(ahb_hreadyout));
            end
            if ($isunknown(ahb_hresp)) begin
                report_unknown("ahb_hresp", 64'(ahb_hresp));
            end
            if (read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) begin
                report_unknown("ahb_hrdata", 64'(ahb_hrdata));
            end
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    localparam logic [11:0] ADDRESS_ID       = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS   = 12'h004;
    localparam logic [11:0] ADDRESS_APPLY    = 12'h008;
    localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h00C;
    localparam logic [11:0] ADDRESS_ENABLE   = 12'h010;
    localparam logic [11:0] ADDRESS_FACTOR   = 12'h014;
    localparam logic [11:0] ADDRESS_APPLIED  = 12'h018;
    localparam logic [11:0] ADDRESS_SAMPLES  = 12'h020;
    localparam logic [11:0] ADDRESS_STEP     = 12'h040;
    localparam logic [11:0] ADDRESS_CODE     = 12'h080;
    localparam logic [11:0] ADDRESS_UNMAPPED = 12'h100;

    task automatic ahb_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = '0;
        ahb_hsize  = 3'd2;
    endtask

    // Waits for the rising edge that ends the current phase, which is one at
    // which ahb_hreadyout was high in the second half of the cycle.
    task automatic ahb_wait_ready();
        forever begin
            @(negedge hclk);
            if (ahb_hreadyout === 1'b1) begin
                break;
            end
        end
    endtask

    task automatic ahb_access(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output logic        error);
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        ahb_hsize  = 3'd2;
        ahb_wait_ready();
        @(posedge hclk);
        #1;
        ahb_idle();
        ahb_hwdata = write_data;
        read_phase = ~write;
        ahb_wait_ready();
        read_data = ahb_hrdata;
        error     = ahb_hresp;
        @(posedge hclk);
        #1;
        read_phase = 1'b0;
        ahb_hwdata = '0;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        ahb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            $error("xcheck: write of %h to %h got response %b", data, address, error);
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        ahb_access(1'b0, address, '0, data, error);
        if (error !== 1'b0) begin
            $error("xcheck: read of %h got response %b", address, error);
        end
    endtask

    // ========================================================================
    // Register traffic
    // ========================================================================

    logic [31:0] register_value;
    logic        register_error;

    task automatic register_traffic();
        ahb_read(ADDRESS_ID, register_value);
        if (register_value !== {16'hAC01, 12'h000, 4'(HYPOTHESES)}) begin
            $error("xcheck: ID reads %h", register_value);
        end
        ahb_read(ADDRESS_STATUS, register_value);

        ahb_write(ADDRESS_FACTOR, 32'h0000_0C00);
        for (int word = 0; word < 16; word++) begin
            ahb_write(ADDRESS_CODE + 12'(4 * word), 32'h9E37_79B9 ^ (32'h0101_0101 * word));
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            ahb_write(ADDRESS_STEP + 12'(4 * h), 32'h0002_0000 * (h + 1));
        end
        ahb_write(ADDRESS_ENABLE, 32'((1 << HYPOTHESES) - 1));
        ahb_read(ADDRESS_ENABLE, register_value);
        ahb_write(ADDRESS_APPLY, 32'h1);

        // Apply busy must clear within a few frames
        register_value = 32'h1;
        for (int poll = 0; poll < 64 && register_value[0] !== 1'b0; poll++) begin
            ahb_read(ADDRESS_STATUS, register_value);
        end
        if (register_value[0] !== 1'b0) begin
            $error("xcheck: apply busy did not clear (STATUS %h)", register_value);
        end
        ahb_read(ADDRESS_APPLIED, register_value);

        ahb_access(1'b0, ADDRESS_UNMAPPED, '0, register_value, register_error);
        if (register_error !== 1'b1) begin
            $error("xcheck: unmapped read got response %b", register_error);
        end

        ahb_write(ADDRESS_SNAPSHOT, 32'h1);
        register_value = 32'h2;
        for (int poll = 0; poll < 64 && register_value[1] !== 1'b0; poll++) begin
            ahb_read(ADDRESS_STATUS, register_value);
        end
        if (register_value[1] !== 1'b0) begin
            $error("xcheck: snapshot busy did not clear (STATUS %h)", register_value);
        end
        ahb_read(ADDRESS_SAMPLES, register_value);
    endtask

    // ========================================================================
    // Sample source
    // ========================================================================

    int          accepted;
    logic [15:0] lfsr = 16'hACE1;

    task automatic sample_traffic(int count);
        while (accepted < count) begin
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = lfsr[7:0];
            forever begin
                @(negedge clk);
                if (s_axis_tready === 1'b1) begin
                    break;
                end
            end
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b0;
            accepted++;
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        rst_n         = 1'b0;
        ahb_hresetn   = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        ahb_hwdata    = '0;
        scan_en       = 1'b0;
        scan_in       = '0;
        ahb_idle();

        // Both resets low for the specified 16 clk cycles
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        rst_n           = 1'b1;
        compute_checked = 1'b1;
        @(posedge hclk);
        #1;
        ahb_hresetn    = 1'b1;
        checking       = 1'b1;
        fabric_checked = 1'b1;

        // Idle inputs first
        repeat (64) @(posedge clk);

        fork
            register_traffic();
            sample_traffic(SAMPLES);
        join

        // A compute reset of the specified 16 cycles while samples stream,
        // then the configuration again once STATUS.compute reset has cleared
        fork
            sample_traffic(3 * SAMPLES);
            begin
                wait (accepted >= SAMPLES + 4);
                @(posedge clk);
                #1;
                rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge clk);
                #1;
                rst_n = 1'b1;
                register_value = 32'h4;
                for (int poll = 0; poll < 64 && register_value[2] !== 1'b0; poll++) begin
                    ahb_read(ADDRESS_STATUS, register_value);
                end
                register_traffic();
            end
        join

        repeat (200) @(posedge clk);
        checking = 1'b0;

        $display("xcheck: %0d clk and %0d hclk cycles checked, %0d samples accepted, %0d unknown values",
                 clk_checks, hclk_checks, accepted, unknowns);
        if ($test$plusargs("control_registers")) begin
            $display("xcheck: control registers checked on %0d clk edges", register_checks);
            if (register_checks == 0) begin
                $error("xcheck: the control registers were never checked");
                unknowns++;
            end
        end
        if (unknowns > 0) begin
            $fatal(1, "xcheck: FAIL");
        end
        $display("xcheck: PASS");
        $finish;
    end

    initial begin
        #(TIME_LIMIT_NS * 1ns);
        $fatal(1, "xcheck: time limit reached with %0d samples accepted", accepted);
    end

endmodule
