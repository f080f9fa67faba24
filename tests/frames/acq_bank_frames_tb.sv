// ============================================================================
// acq_bank_frames_tb.sv
// Directed frame spacing runs against the reference model
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

// ============================================================================
// Clock gate probe
// ============================================================================

// Every clock gate cell of the block carries a probe that counts its gated
// clock edges by slice. An edge is stray when neither the gate's enable nor
// scan_en was high while the clock was low, as when a gate's test enable does
// not follow scan_en. The probes count only while the clock_gates run has
// set active.
package acq_gate_watch;
    localparam int SLICES = 8;

    bit     active      = 1'b0;
    bit     scan_enable = 1'b0;
    int     slice_gates [SLICES];
    longint slice_edges [SLICES];
    longint gated_edges = 0;
    longint stray_edges = 0;
    string  first_stray = "";

    function automatic void clear_edges();
        for (int h = 0; h < SLICES; h++) begin
            slice_edges[h] = 0;
        end
    endfunction
endpackage

module acq_gate_probe (
    input wire GCLK,
    input wire GATE,
    input wire CLK,
    input wire SCE
);
    int   slice  = -1;
    logic opened = 1'b0;

    // The path names the slice as g_slice[h] in the RTL and in a flattened
    // netlist alike.
    initial begin
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 9 < path.len(); i++) begin
            if (path.substr(i, i + 7) == "g_slice[") begin
                slice = int'(path[i + 8]) - int'("0");
                break;
            end
        end
        if (slice >= 0 && slice < acq_gate_watch::SLICES) begin
            acq_gate_watch::slice_gates[slice]++;
        end
    end

    // The enable as the cell's latch holds it at the rising edge
    always @(CLK or GATE) begin
        if (CLK === 1'b0) begin
            opened = GATE | acq_gate_watch::scan_enable;
        end
    end

    always @(posedge GCLK) begin
        if (acq_gate_watch::active) begin
            acq_gate_watch::gated_edges++;
            if (slice >= 0 && slice < acq_gate_watch::SLICES) begin
                acq_gate_watch::slice_edges[slice]++;
            end
            if (opened !== 1'b1) begin
                acq_gate_watch::stray_edges++;
                if (acq_gate_watch::first_stray == "") begin
                    acq_gate_watch::first_stray = $sformatf("%m at %0t", $realtime);
                end
            end
        end
    end
endmodule

bind sg13g2_slgcp_1 acq_gate_probe u_gate_probe (.*);

module acq_bank_frames_tb;

    import acq_model::*;

    localparam real HCLK_PERIOD   = 15.15;
    localparam real HCLK_PHASE    = 2.9;
    localparam int  FRAME_CYCLES  = 32;
    localparam int  LATENCY_LIMIT = 84;
    localparam int  RESET_CYCLES  = 24;
    localparam int  POLL_LIMIT    = 200;
    localparam int  REPORT_LIMIT  = 20;
    localparam real TIME_LIMIT_NS = 1_500_000.0;

    localparam logic [11:0] ADDRESS_STATUS  = 12'h004;
    localparam logic [11:0] ADDRESS_APPLY   = 12'h008;
    localparam logic [11:0] ADDRESS_ENABLE  = 12'h010;
    localparam logic [11:0] ADDRESS_FACTOR  = 12'h014;
    localparam logic [11:0] ADDRESS_APPLIED = 12'h018;
    localparam logic [11:0] ADDRESS_STEP    = 12'h040;
    localparam logic [11:0] ADDRESS_CODE    = 12'h080;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    real         clock_period  = 7.35;
    logic        clk           = 1'b0;
    logic        hclk          = 1'b0;
    logic        rst_n         = 1'b0;
    logic        ahb_hresetn   = 1'b0;

    logic [7:0]  s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    wire         det_flag;

    logic        ahb_hsel      = 1'b0;
    logic [11:0] ahb_haddr     = '0;
    logic [1:0]  ahb_htrans    = 2'b00;
    logic        ahb_hwrite    = 1'b0;
    logic [2:0]  ahb_hsize     = 3'd2;
    logic [31:0] ahb_hwdata    = '0;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;
    wire  [7:0]  scan_out;

    initial begin
        void'($value$plusargs("period_ns=%f", clock_period));
        forever #(clock_period / 2.0) clk = ~clk;
    end

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    `ACQ_TOP dut (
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
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Error reporting
    // ========================================================================

    string test_name   = "";
    int    error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= REPORT_LIMIT) begin
            $display("%t MISMATCH %s", $realtime, message);
        end
    endfunction

    task automatic finish_test();
        $display("%t test %s: %0d errors", $realtime, test_name, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned stimulus_state = 32'h0BAD_5EED;
    int unsigned port_state     = 32'h7E57_1DEA;

    function automatic int unsigned next_random(ref int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic real random_gaussian();
        real first;
        real second;
        first  = (real'(next_random(stimulus_state) >> 8) + 1.0) / 16777217.0;
        second = (real'(next_random(stimulus_state) >> 8) + 1.0) / 16777217.0;
        return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * 3.14159265358979 * second);
    endfunction

    // ========================================================================
    // Stimulus stream
    // ========================================================================

    logic [1:0] code [CODE_CHIPS];
    real        stream_i [];
    real        stream_q [];
    logic [7:0] stream   [];
    int         spacing  [];
    int         stream_length = 0;

    function automatic void new_stream(int length, real sigma);
        stream_length = length;
        stream_i      = new[length];
        stream_q      = new[length];
        stream        = new[length];
        spacing       = new[length];
        for (int m = 0; m < length; m++) begin
            stream_i[m] = sigma * random_gaussian();
            stream_q[m] = sigma * random_gaussian();
            spacing[m]  = FRAME_CYCLES;
        end
    endfunction

    // Step of hypothesis h, spaced at 1/1024 cycle per sample around zero
    function automatic logic [23:0] spaced_step(int h);
        return 24'((2 * h - (HYPOTHESES - 1)) * 8192);
    endfunction

    // The code on the samples of one parity only, at the frequency of
    // hypothesis h, so that h correlates fully at lag peak
    function automatic void add_parity_burst(int peak, real amplitude, int h);
        real frequency;
        frequency = real'(2 * h - (HYPOTHESES - 1)) * 8192.0 / 16777216.0;
        for (int k = 0; k < CODE_CHIPS; k++) begin
            int  m;
            real angle;
            real chip_i;
            real chip_q;
            m       = peak - WINDOW_SPAN + 2 * k;
            angle   = 2.0 * 3.14159265358979 * frequency * m;
            chip_i  = code[k][0] ? -1.0 : 1.0;
            chip_q  = code[k][1] ? -1.0 : 1.0;
            stream_i[m] += amplitude * (chip_i * $cos(angle) - chip_q * $sin(angle));
            stream_q[m] += amplitude * (chip_i * $sin(angle) + chip_q * $cos(angle));
        end
    endfunction

    function automatic int quantize(real value);
        int level;
        level = $rtoi($floor(value + 0.5));
        if (level > 7) begin
            level = 7;
        end
        if (level < -8) begin
            level = -8;
        end
        return level;
    endfunction

    function automatic void quantize_stream();
        for (int m = 0; m < stream_length; m++) begin
            stream[m] = {4'(quantize(stream_q[m])), 4'(quantize(stream_i[m]))};
        end
    endfunction

    function automatic acq_config_t make_config(logic [HYPOTHESES-1:0] enable, logic [15:0] factor);
        acq_config_t configuration;
        configuration = acq_reset_config();
        for (int k = 0; k < CODE_CHIPS; k++) begin
            code[k]               = 2'(next_random(stimulus_state) >> 11);
            configuration.code[k] = code[k];
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            configuration.step[h] = spaced_step(h);
        end
        configuration.enable = enable;
        configuration.factor = factor;
        return configuration;
    endfunction

    function automatic acq_reference preview(acq_config_t configuration);
        acq_reference reference;
        reference = new();
        reference.apply(configuration);
        for (int m = 0; m < stream_length; m++) begin
            reference.push_sample(stream[m]);
        end
        return reference;
    endfunction

    function automatic int find_candidate(acq_reference reference, longint lag, int h);
        foreach (reference.candidates[i]) begin
            if (reference.candidates[i].lag == lag && reference.candidates[i].hypothesis == h) begin
                return i;
            end
        end
        return -1;
    endfunction

    // ========================================================================
    // Sample source
    // ========================================================================

    // Sample m is offered so that it is accepted spacing[m] edges after
    // sample m - 1. The source waits for ready if that comes later.
    longint     clk_edges      = 0;
    bit         source_enable  = 1'b0;
    logic [7:0] accepted_data  [$];
    longint     accepted_cycle [$];

    always @(posedge clk) begin
        bit taken;
        int count;
        clk_edges++;
        taken = s_axis_tvalid && s_axis_tready;
        if (taken) begin
            accepted_data.push_back(s_axis_tdata);
            accepted_cycle.push_back(clk_edges);
        end
        count = accepted_data.size();

        if (s_axis_tvalid && !taken) begin
            s_axis_tvalid <= 1'b1;
        end else if (source_enable && count < stream_length &&
                     (count == 0 || clk_edges + 1 - accepted_cycle[count - 1] >= spacing[count])) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= stream[count];
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata  <= 8'(next_random(port_state));
        end
    end

    task automatic wait_samples(int count);
        longint limit;
        limit = clk_edges + longint'(count + 8) * 64 + 2000;
        while (accepted_data.size() < count) begin
            @(posedge clk);
            if (clk_edges > limit) begin
                fail($sformatf("only %0d of %0d samples accepted", accepted_data.size(), count));
                finish_test();
            end
        end
    endtask

    // ========================================================================
    // Descriptor sink and flag monitor
    // ========================================================================

    int          ready_percent = 60;
    logic [63:0] received   [$];
    longint      flag_cycle [$];
    bit          flag_previous = 1'b0;
    bit          hold_pending  = 1'b0;
    logic [63:0] hold_data     = '0;
    int          quiet_cycles  = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid, det_flag})) begin
                fail("unknown value on a stream output");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                received.push_back(m_axis_tdata);
            end
            if (hold_pending && (!m_axis_tvalid || m_axis_tdata !== hold_data)) begin
                fail("descriptor changed or withdrawn while waiting for ready");
            end
            hold_pending = m_axis_tvalid && !m_axis_tready;
            hold_data    = m_axis_tdata;
            quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;

            // Each pulse is stamped with the edge that raised it
            if (det_flag) begin
                if (flag_previous) begin
                    fail("det_flag high for two cycles");
                end
                flag_cycle.push_back(clk_edges - 1);
            end
            flag_previous = det_flag;
        end
        m_axis_tready <= (next_random(port_state) % 100) < ready_percent;
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    // Single transfers, each address phase driven just after an edge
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
        do begin
            @(posedge hclk);
        end while (!ahb_hreadyout);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write_data;
        do begin
            @(posedge hclk);
        end while (!ahb_hreadyout);
        read_data = ahb_hrdata;
        error     = ahb_hresp;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        ahb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            fail($sformatf("write of %h to %h refused", data, address));
            finish_test();
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        ahb_access(1'b0, address, '0, data, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of %h refused", address));
            finish_test();
        end
    endtask

    task automatic wait_status_clear(logic [3:0] mask);
        logic [31:0] status;
        for (int poll = 0; poll < POLL_LIMIT; poll++) begin
            ahb_read(ADDRESS_STATUS, status);
            if ((status[3:0] & mask) == 4'b0000) begin
                return;
            end
        end
        fail($sformatf("STATUS bits %b never cleared", mask));
        finish_test();
    endtask

    task automatic apply_configuration(acq_config_t configuration);
        logic [31:0] applied;
        for (int i = 0; i < 16; i++) begin
            logic [31:0] word;
            for (int j = 0; j < 16; j++) begin
                word[2 * j +: 2] = configuration.code[16 * i + j];
            end
            ahb_write(ADDRESS_CODE + 12'(4 * i), word);
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            ahb_write(ADDRESS_STEP + 12'(4 * h), 32'(configuration.step[h]));
        end
        ahb_write(ADDRESS_FACTOR, 32'(configuration.factor));
        ahb_write(ADDRESS_ENABLE, 32'(configuration.enable));
        ahb_write(ADDRESS_APPLY, 32'h1);
        wait_status_clear(4'b0001);
        ahb_read(ADDRESS_APPLIED, applied);
        if (applied != 0) begin
            fail($sformatf("apply before the first sample took sample %0d", applied));
        end
    endtask

    task automatic start(acq_config_t configuration);
        rst_n       = 1'b0;
        ahb_hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(clock_period * 0.3);
        rst_n       = 1'b1;
        ahb_hresetn = 1'b1;
        repeat (4) @(posedge clk);
        wait_status_clear(4'b0100);
        apply_configuration(configuration);
    endtask

    // ========================================================================
    // Result check
    // ========================================================================

    // Every descriptor and every det_flag pulse against the reference model,
    // run on the samples as accepted. Candidates are few, so the queue never
    // fills and none may be dropped.
    task automatic check_results(acq_config_t configuration, output acq_reference reference);
        int position;

        stream_length = accepted_data.size();
        foreach (accepted_data[m]) begin
            stream[m] = accepted_data[m];
        end
        reference = preview(configuration);
        $display("%0d samples, %0d candidates on %0d lags, %0d descriptors received",
                 accepted_data.size(), reference.candidates.size(), reference.flagged_lags.size(),
                 received.size());

        // Descriptors in order
        foreach (received[i]) begin
            if (i >= reference.candidates.size()) begin
                fail($sformatf("descriptor %0d (lag %0d h %0d) beyond the %0d expected", i,
                               received[i][31:0], received[i][34:32], reference.candidates.size()));
                break;
            end
            if (received[i] !== reference.candidates[i].descriptor) begin
                fail($sformatf("descriptor %0d is %h, expected %h for lag %0d h %0d (P %0d)", i, received[i],
                               reference.candidates[i].descriptor, reference.candidates[i].lag,
                               reference.candidates[i].hypothesis, reference.candidates[i].power));
            end
        end
        if (received.size() < reference.candidates.size()) begin
            fail($sformatf("%0d descriptors received, %0d expected", received.size(),
                           reference.candidates.size()));
        end

        // One flag per flagged lag, inside its latency window
        position = 0;
        foreach (reference.flagged_lags[j]) begin
            longint lag;
            longint pause;
            longint earliest;
            longint latest;
            lag      = reference.flagged_lags[j];
            pause    = accepted_cycle[lag + 1] - accepted_cycle[lag] - FRAME_CYCLES;
            earliest = accepted_cycle[lag + 1] + 1;
            latest   = accepted_cycle[lag] + LATENCY_LIMIT + pause;
            if (position < flag_cycle.size() && flag_cycle[position] >= earliest &&
                flag_cycle[position] <= latest) begin
                position++;
            end else begin
                fail($sformatf("no det_flag for lag %0d in cycles %0d to %0d", lag, earliest, latest));
                return;
            end
        end
        if (position < flag_cycle.size()) begin
            fail($sformatf("%0d det_flag pulses beyond the %0d expected", flag_cycle.size() - position,
                           reference.flagged_lags.size()));
        end
    endtask

    task automatic drain();
        int guard;
        source_enable = 1'b0;
        ready_percent = 100;
        repeat (LATENCY_LIMIT + 40) @(posedge clk);
        for (guard = 0; quiet_cycles < 200 && guard < 20000; guard++) begin
            @(posedge clk);
        end
        if (guard == 20000) begin
            fail("descriptor port never went quiet");
        end
    endtask

    // ========================================================================
    // Test: word_gap
    // ========================================================================

    // Sample n + 1 that opens a word (lane 0) writes the SRAM in its frame
    // cycle 0. When it is accepted one cycle after the frame of sample n
    // ends, that cycle is also the operand cycle of lag n's merged tap, which
    // needs the staged partial word of the other parity. Lag 1215 takes
    // all eight merged lanes from it (parity 1, lane 7) and lag 1472 one
    // (parity 0, lane 0). Each carries a burst on its own parity, so the
    // merged word holds the newest chips of the peak.
    localparam int WORD_GAP_SPACING = FRAME_CYCLES + 1;
    localparam int FULL_LANE_PEAK   = 1215;
    localparam int FULL_LANE_H      = 4;
    localparam int ONE_LANE_PEAK    = 1472;
    localparam int ONE_LANE_H       = 1;

    task automatic test_word_gap();
        acq_config_t  configuration;
        acq_reference reference;
        int           opened;
        int           full_lane;
        int           one_lane;

        configuration = make_config('1, 16'h4000);
        new_stream(1500, 1.0);
        add_parity_burst(FULL_LANE_PEAK, 3.5, FULL_LANE_H);
        add_parity_burst(ONE_LANE_PEAK, 3.5, ONE_LANE_H);
        quantize_stream();

        // Every sample that opens a word comes one cycle late
        for (int m = 1; m < stream_length; m++) begin
            if (m % 16 < 2) begin
                spacing[m] = WORD_GAP_SPACING;
            end
        end

        // The stimulus must give both peaks in the reference itself
        reference = preview(configuration);
        if (find_candidate(reference, FULL_LANE_PEAK, FULL_LANE_H) < 0 ||
            find_candidate(reference, ONE_LANE_PEAK, ONE_LANE_H) < 0) begin
            fail("the stimulus gives no candidate on a gap lag");
            finish_test();
        end

        start(configuration);
        source_enable = 1'b1;
        wait_samples(stream_length);
        drain();
        check_results(configuration, reference);

        // The case must be reached at every word start, the peaks' included
        opened = 0;
        for (int m = 1; m < stream_length; m++) begin
            if (accepted_cycle[m] - accepted_cycle[m - 1] != spacing[m]) begin
                fail($sformatf("sample %0d accepted %0d edges after the previous one, not %0d", m,
                               accepted_cycle[m] - accepted_cycle[m - 1], spacing[m]));
                break;
            end
            if (spacing[m] == WORD_GAP_SPACING) begin
                opened++;
            end
        end
        full_lane = find_candidate(reference, FULL_LANE_PEAK, FULL_LANE_H);
        one_lane  = find_candidate(reference, ONE_LANE_PEAK, ONE_LANE_H);
        $display("word gap: %0d word starts one cycle after a frame, peaks P %0d (lag %0d h %0d) and P %0d (lag %0d h %0d)",
                 opened, reference.candidates[full_lane].power, FULL_LANE_PEAK, FULL_LANE_H,
                 reference.candidates[one_lane].power, ONE_LANE_PEAK, ONE_LANE_H);
    endtask

    // ========================================================================
    // Test: frame_drain
    // ========================================================================

    // Lag n leaves a slice's pipeline in the six cycles after its frame,
    // where only the pipeline's busy flags keep the slice's root clock open
    // while no frame runs. The power is written three edges before
    // lag_done takes it, so a root gate that closes at any stage from the
    // tap operands on holds that stage until the next frame, and lag_done
    // then takes the previous lag's power. Peak h sits on hypothesis h and
    // is followed by a pause of 7 + h cycles. Other samples come 32 to 40
    // edges apart.
    localparam int DRAIN_FIRST_PEAK = 1100;
    localparam int DRAIN_PEAK_STEP  = 67;

    function automatic int drain_peak(int h);
        return DRAIN_FIRST_PEAK + DRAIN_PEAK_STEP * h;
    endfunction

    task automatic test_frame_drain();
        acq_config_t  configuration;
        acq_reference reference;

        configuration = make_config('1, 16'h2000);
        new_stream(1560, 1.0);
        for (int h = 0; h < HYPOTHESES; h++) begin
            add_parity_burst(drain_peak(h), 2.0, h);
        end
        quantize_stream();

        for (int m = 1; m < stream_length; m++) begin
            spacing[m] = FRAME_CYCLES + int'(next_random(stimulus_state) % 9);
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            spacing[drain_peak(h) + 1] = FRAME_CYCLES + 7 + h;
        end

        reference = preview(configuration);
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (find_candidate(reference, drain_peak(h), h) < 0) begin
                fail($sformatf("the stimulus gives no candidate on lag %0d h %0d", drain_peak(h), h));
                finish_test();
            end
        end

        start(configuration);
        source_enable = 1'b1;
        wait_samples(stream_length);
        drain();
        check_results(configuration, reference);

        for (int m = 1; m < stream_length; m++) begin
            if (accepted_cycle[m] - accepted_cycle[m - 1] != spacing[m]) begin
                fail($sformatf("sample %0d accepted %0d edges after the previous one, not %0d", m,
                               accepted_cycle[m] - accepted_cycle[m - 1], spacing[m]));
                break;
            end
        end
        $display("frame drain: peaks on lags %0d to %0d, one per hypothesis, before pauses of 7 to %0d cycles",
                 drain_peak(0), drain_peak(HYPOTHESES - 1), HYPOTHESES + 6);
    endtask

    // ========================================================================
    // Test: clock_gates
    // ========================================================================

    // Two hypotheses enabled (1 and 4, as in the testbench's partial load),
    // then two others from an apply in mid-stream, then no input. With
    // scan_en low a disabled slice's gated clocks must stay still once its
    // last enabled lag has drained, every slice's must stay still with no
    // input, and no gate may pass an edge without its enable. An enabled
    // slice must show edges, or the probes see nothing.
    localparam int GATE_FIRST_ENABLE  = 'b010010;
    localparam int GATE_SECOND_ENABLE = 'b000101;
    localparam int GATE_WINDOW        = 300;
    localparam int GATE_DRAIN_SAMPLES = 4;
    localparam int GATE_IDLE_CYCLES   = 3000;

    // Every slice's edges in the window just ended against its enable
    task automatic check_slices(string phase, logic [HYPOTHESES-1:0] enabled, output longint active_edges);
        active_edges = 0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (acq_gate_watch::slice_gates[h] == 0) begin
                fail($sformatf("clock gates: no probe in slice %0d", h));
            end else if (enabled[h]) begin
                if (acq_gate_watch::slice_edges[h] == 0) begin
                    fail($sformatf("clock gates: enabled slice %0d shows no gated edge %s", h, phase));
                end
                active_edges += acq_gate_watch::slice_edges[h];
            end else if (acq_gate_watch::slice_edges[h] != 0) begin
                fail($sformatf("clock gates: disabled slice %0d shows %0d gated edges %s", h,
                               acq_gate_watch::slice_edges[h], phase));
            end
        end
        acq_gate_watch::clear_edges();
    endtask

    task automatic apply_enable(logic [HYPOTHESES-1:0] enable, output logic [31:0] applied);
        ahb_write(ADDRESS_ENABLE, 32'(enable));
        ahb_write(ADDRESS_APPLY, 32'h1);
        wait_status_clear(4'b0001);
        ahb_read(ADDRESS_APPLIED, applied);
    endtask

    task automatic test_clock_gates();
        acq_config_t configuration;
        logic [31:0] applied;
        longint      first_edges;
        longint      second_edges;
        longint      idle_edges;
        int          gates;

        configuration = make_config(HYPOTHESES'(GATE_FIRST_ENABLE), 16'h1400);
        new_stream(3 * GATE_WINDOW, 1.0);
        quantize_stream();
        start(configuration);
        acq_gate_watch::scan_enable = scan_en;
        acq_gate_watch::clear_edges();
        acq_gate_watch::active = 1'b1;

        // First pair, from the first sample on
        source_enable = 1'b1;
        wait_samples(GATE_WINDOW);
        check_slices("with the first pair enabled", HYPOTHESES'(GATE_FIRST_ENABLE), first_edges);

        // Second pair: the first pair's slices drain within a few frames
        apply_enable(HYPOTHESES'(GATE_SECOND_ENABLE), applied);
        wait_samples(int'(applied) + GATE_DRAIN_SAMPLES);
        acq_gate_watch::clear_edges();
        wait_samples(int'(applied) + GATE_DRAIN_SAMPLES + GATE_WINDOW);
        check_slices("with the second pair enabled", HYPOTHESES'(GATE_SECOND_ENABLE), second_edges);

        // No input
        drain();
        acq_gate_watch::clear_edges();
        repeat (GATE_IDLE_CYCLES) @(posedge clk);
        check_slices("with no input", '0, idle_edges);
        acq_gate_watch::active = 1'b0;

        if (acq_gate_watch::stray_edges != 0) begin
            fail($sformatf("clock gates: %0d gated edges without their enable while scan_en was low, the first at %s",
                           acq_gate_watch::stray_edges, acq_gate_watch::first_stray));
        end
        gates = 0;
        for (int h = 0; h < HYPOTHESES; h++) begin
            gates += acq_gate_watch::slice_gates[h];
        end
        $display("clock gates: %0d gates in %0d slices; %0d and %0d slice edges in windows of %0d samples with two enabled, apply at sample %0d",
                 gates, HYPOTHESES, first_edges, second_edges, GATE_WINDOW, applied);
        $display("clock gates: no edge in a disabled slice, none in %0d idle cycles, %0d stray of %0d gated edges",
                 GATE_IDLE_CYCLES, acq_gate_watch::stray_edges, acq_gate_watch::gated_edges);
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "word_gap":    test_word_gap();
            "frame_drain": test_frame_drain();
            "clock_gates": test_clock_gates();
            default:       fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_test();
    end

    // Watchdog
    initial begin
        #(TIME_LIMIT_NS);
        fail("watchdog expired");
        finish_test();
    end

endmodule
