// ============================================================================
// acq_bank_resets_tb.sv
// Compute and fabric resets across the handshakes
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

module acq_bank_resets_tb;

    localparam longint HCLK_PS          = 15150;
    localparam longint HCLK_START_PS    = 2913;
    localparam int     POLL_LIMIT       = 400;
    localparam int     IDLE_PAUSE       = 100;
    localparam int     LATE_LOAD_COUNT  = 1100;
    localparam real    TIME_LIMIT_NS    = 6_000_000.0;
    localparam int     HYPOTHESES       = `ACQ_HYPOTHESES;

    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
    localparam logic [11:0] ADDRESS_APPLY       = 12'h008;
    localparam logic [11:0] ADDRESS_SNAPSHOT    = 12'h00C;
    localparam logic [11:0] ADDRESS_ENABLE      = 12'h010;
    localparam logic [11:0] ADDRESS_FACTOR      = 12'h014;
    localparam logic [11:0] ADDRESS_APPLIED     = 12'h018;
    localparam logic [11:0] ADDRESS_SAMPLES     = 12'h020;
    localparam logic [11:0] ADDRESS_DETECTIONS  = 12'h024;
    localparam logic [11:0] ADDRESS_DROPS       = 12'h028;
    localparam logic [11:0] ADDRESS_DESCRIPTORS = 12'h02C;
    localparam logic [11:0] ADDRESS_STEP        = 12'h040;
    localparam logic [11:0] ADDRESS_CODE        = 12'h080;

    localparam int STATUS_APPLY_BUSY    = 0;
    localparam int STATUS_SNAPSHOT_BUSY = 1;
    localparam int STATUS_RESET         = 2;
    localparam int STATUS_VALID         = 3;

    // ========================================================================
    // Clocks
    // ========================================================================

    real    clock_period = 7.35;
    longint clock_ps     = 7350;
    logic   clk          = 1'b0;
    logic   hclk         = 1'b0;

    // Posedge n of clk (n from 1) falls at n * clock_ps - clock_ps / 2
    function automatic longint clk_edge_ps(longint n);
        return n * clock_ps - clock_ps / 2;
    endfunction

    // $realtime goes through a real variable: Verilator rounds it to whole
    // time units when it stands in the cast itself.
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // clk edges at or before a time that falls on no edge
    function automatic longint clk_edges_before(longint time_ps);
        return (time_ps + clock_ps / 2) / clock_ps;
    endfunction

    initial begin
        void'($value$plusargs("period_ns=%f", clock_period));
        clock_ps = longint'(clock_period * 1000.0);
        clock_ps = clock_ps - clock_ps % 2;
        forever begin
            #(real'(clock_ps) / 2000.0);
            clk = 1'b1;
            #(real'(clock_ps) / 2000.0);
            clk = 1'b0;
        end
    end

    // hclk runs free, except that a placement can move its next rising edge
    // to a chosen phase after a clk edge by stretching one low phase.
    bit     align_pending  = 1'b0;
    longint align_phase_ps = 0;
    longint align_edge_min = 0;
    longint align_edge     = 0;
    longint align_hclk_ps  = 0;

    initial begin
        #(real'(HCLK_START_PS) / 1000.0);
        forever begin
            hclk = 1'b1;
            #(real'(HCLK_PS) / 2000.0);
            hclk = 1'b0;
            #(real'(HCLK_PS) / 2000.0);
            if (align_pending) begin
                longint now;
                longint n;
                now = now_ps();
                n   = (now + clock_ps / 2 - align_phase_ps + clock_ps - 1) / clock_ps;
                if (n < align_edge_min) begin
                    n = align_edge_min;
                end
                align_edge    = n;
                align_hclk_ps = clk_edge_ps(n) + align_phase_ps;
                #(real'(align_hclk_ps - now) / 1000.0);
                align_pending = 1'b0;
            end
        end
    end

    // ========================================================================
    // Twins
    // ========================================================================

    // Both instances get the same inputs, except the read address. The
    // status twin reads STATUS in every cycle, and the counter twin reads
    // the register under test, so that both are seen in one cycle.
    logic        rst_n         = 1'b0;
    logic        ahb_hresetn   = 1'b0;
    logic [7:0]  s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        m_axis_tready = 1'b1;
    logic        ahb_hsel      = 1'b0;
    logic [1:0]  ahb_htrans    = 2'b00;
    logic        ahb_hwrite    = 1'b0;
    logic [2:0]  ahb_hsize     = 3'd2;
    logic [31:0] ahb_hwdata    = '0;
    logic [11:0] status_haddr  = '0;
    logic [11:0] counter_haddr = '0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;

    wire         status_tready;
    wire  [63:0] status_m_tdata;
    wire         status_m_tvalid;
    wire         status_det_flag;
    wire  [31:0] status_hrdata;
    wire         status_hreadyout;
    wire         status_hresp;
    wire  [7:0]  status_scan_out;

    wire         counter_tready;
    wire  [63:0] counter_m_tdata;
    wire         counter_m_tvalid;
    wire         counter_det_flag;
    wire  [31:0] counter_hrdata;
    wire         counter_hreadyout;
    wire         counter_hresp;
    wire  [7:0]  counter_scan_out;

    `ACQ_TOP status_twin (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (status_tready),
        .m_axis_tdata  (status_m_tdata),
        .m_axis_tvalid (status_m_tvalid),
        .m_axis_tready (m_axis_tready),
        .det_flag      (status_det_flag),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (status_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (status_hreadyout),
        .ahb_hrdata    (status_hrdata),
        .ahb_hreadyout (status_hreadyout),
        .ahb_hresp     (status_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (status_scan_out)
    );

    `ACQ_TOP counter_twin (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (counter_tready),
        .m_axis_tdata  (counter_m_tdata),
        .m_axis_tvalid (counter_m_tvalid),
        .m_axis_tready (m_axis_tready),
        .det_flag      (counter_det_flag),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (counter_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (counter_hreadyout),
        .ahb_hrdata    (counter_hrdata),
        .ahb_hreadyout (counter_hreadyout),
        .ahb_hresp     (counter_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (counter_scan_out)
    );

    // ========================================================================
    // Error reporting
    // ========================================================================

    string test_name    = "";
    int    report_limit = 20;
    int    error_count  = 0;
    string context_text = "start";

    function automatic void fail(string message);
        error_count++;
        if (error_count <= report_limit) begin
            $display("%t MISMATCH %s (%s)", $realtime, message, context_text);
        end
    endfunction

    // ========================================================================
    // Compute side record
    // ========================================================================

    // The reset synchronizer is modelled from rst_n: the compute side is in
    // reset on every clk edge at which its second stage is high. The sample
    // count follows the s_axis handshakes and restarts on those edges.
    longint clk_edges         = 0;
    bit     reset_sync [2]    = '{1'b0, 1'b0};
    bit     compute_reset     = 1'b0;
    bit     handshake_next    = 1'b0;
    longint sample_total      = 0;
    longint last_handshake    = -1;
    bit     source_enable     = 1'b0;
    bit     streams_checked   = 1'b0;
    int     stream_unknowns   = 0;

    int unsigned data_state = 32'h5EED_0C0D;

    function automatic int unsigned next_random(ref int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    longint count_through [];
    bit     handshake_at  [];
    bit     reset_at      [];
    longint reset_starts  [$];

    // s_axis_tready as specified: 0 on the reset edges, then high until a
    // transfer, low from the transfer until the last cycle of its frame. The
    // first clk edge after rst_n falls is edge 1 of that fall, and the reset
    // edge R is its edge 3.
    localparam int RESET_ENTRY_EDGE = 3;

    bit     ready_expected  = 1'b0;
    longint frame_edge      = -1;
    bit     rst_n_sampled   = 1'b0;
    longint fall_edge       = 0;
    int     entries_checked = 0;

    // Mid-cycle view of the stream ports
    always @(negedge clk) begin
        handshake_next = s_axis_tvalid && status_tready;
        if (streams_checked) begin
            if ($isunknown({status_tready, status_m_tvalid, status_det_flag,
                            counter_tready, counter_m_tvalid, counter_det_flag})) begin
                stream_unknowns++;
                if (stream_unknowns == 1) begin
                    fail("unknown value on a stream output");
                end
            end
            if ({status_tready, status_m_tvalid, status_det_flag} !== {counter_tready, counter_m_tvalid, counter_det_flag}) begin
                fail($sformatf("twins differ on the stream ports: tready %b/%b, tvalid %b/%b, det_flag %b/%b",
                               status_tready, counter_tready, status_m_tvalid, counter_m_tvalid,
                               status_det_flag, counter_det_flag));
            end
            if (status_det_flag === 1'b1 || status_m_tvalid === 1'b1) begin
                fail("det_flag or m_axis_tvalid high, though no completed apply enabled a hypothesis");
            end
            if (status_tready !== ready_expected) begin
                if (fall_edge > 0 && clk_edges - fall_edge < RESET_ENTRY_EDGE + 2) begin
                    fail($sformatf("s_axis_tready %b after clk edge %0d of the rst_n fall, expected %b with R on edge %0d",
                                   status_tready, clk_edges - fall_edge + 1, ready_expected, RESET_ENTRY_EDGE));
                end else begin
                    fail($sformatf("s_axis_tready %b after clk edge %0d, expected %b", status_tready, clk_edges,
                                   ready_expected));
                end
            end

            // The port is ready on the edge before R, so R shows as its fall
            if (fall_edge > 0 && clk_edges - fall_edge + 2 == RESET_ENTRY_EDGE && status_tready === 1'b1) begin
                entries_checked++;
            end
        end
    end

    always @(posedge clk) begin
        longint edge_index;
        clk_edges++;
        edge_index = clk_edges;
        reset_at[edge_index] = reset_sync[1];
        if (reset_sync[1]) begin
            if (!reset_at[edge_index - 1]) begin
                reset_starts.push_back(edge_index);
            end
            sample_total = 0;
        end else if (handshake_next) begin
            sample_total++;
            last_handshake            = edge_index;
            handshake_at[edge_index]  = 1'b1;
        end
        count_through[edge_index] = sample_total;
        if (reset_sync[1]) begin
            frame_edge = -1;
        end else if (handshake_next) begin
            frame_edge = edge_index;
        end
        ready_expected = !reset_sync[1] && (frame_edge < 0 || edge_index - frame_edge >= 31);
        if (!rst_n && rst_n_sampled) begin
            fall_edge = edge_index;
        end
        rst_n_sampled = rst_n;
        reset_sync[1] = reset_sync[0];
        reset_sync[0] = !rst_n;
        compute_reset = reset_sync[1];

        // Sample source, always valid while enabled
        if (s_axis_tvalid && !handshake_next) begin
            s_axis_tvalid <= 1'b1;
        end else if (source_enable) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= 8'(next_random(data_state));
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    function automatic longint first_reset_after(longint edge_index);
        foreach (reset_starts[i]) begin
            if (reset_starts[i] > edge_index) begin
                return reset_starts[i];
            end
        end
        return 0;
    endfunction

    // Load edge of an apply whose request the compute side takes on edge
    // take_edge: that edge or later, at the first accepted sample or once
    // no sample has come for the idle gap (or none since the compute reset).
    // A reset edge on the way ends the search there.
    function automatic longint load_edge(longint take_edge, int idle_gap);
        longint last;
        last = -1;
        for (longint e = take_edge - 1; e > 0 && e > take_edge - 4 * IDLE_PAUSE; e--) begin
            if (reset_at[e]) begin
                break;
            end
            if (handshake_at[e]) begin
                last = e;
                break;
            end
        end
        for (longint e = take_edge; e <= clk_edges; e++) begin
            if (reset_at[e]) begin
                return e;
            end
            if (handshake_at[e] || last < 0 || e - last >= idle_gap) begin
                return e;
            end
        end
        return 0;
    endfunction

    // ========================================================================
    // Fabric side record
    // ========================================================================

    // STATUS.compute reset modelled through its two-stage synchronizer and
    // the two-cycle tail, as the bit stands before each hclk edge
    longint hclk_edges      = 0;
    bit     status_sync [2] = '{1'b0, 1'b0};
    bit     status_tail [2] = '{1'b0, 1'b0};
    bit     reset_bit_at [];
    longint hclk_time    [];

    // Fabric reset as each hclk edge sees it, and the one placed after a
    // request edge Q: low on fabric_cycles edges from Q + fabric_delay, then
    // the same write in the first address phase after it
    bit          fabric_reset_at [];
    int          fabric_delay       = 0;
    int          fabric_cycles      = 0;
    longint      fabric_reset_edge  = 0;
    longint      rewrite_edge       = 0;
    longint      rewrite_taken_edge = 0;
    logic [11:0] rewrite_address    = '0;

    function automatic bit reset_bit_next();
        return status_sync[0] | status_sync[1] | status_tail[0];
    endfunction

    function automatic bit reset_bit_now();
        return status_sync[1] | status_tail[0] | status_tail[1];
    endfunction

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    typedef enum int {
        OP_POLL,
        OP_WRITE
    } op_kind_t;

    typedef enum int {
        ROLE_NONE,
        ROLE_PLACEMENT,
        ROLE_ERROR_TEST,
        ROLE_FIRST_ACCESS,
        ROLE_SECOND,
        ROLE_CONFIG
    } op_role_t;

    typedef struct {
        bit          active;
        op_kind_t    kind;
        op_role_t    role;
        logic [11:0] status_address;
        logic [11:0] counter_address;
        logic [31:0] data;
        longint      issue_clk_edge;
        longint      evaluate_edge;
    } bus_op_t;

    bus_op_t address_op;
    bus_op_t data_op;
    bit      master_enable = 1'b0;

    // Requests from the test flow
    bit          write_pending          = 1'b0;
    bus_op_t     write_request;
    bit          write_done             = 1'b0;
    bit          write_error            = 1'b0;
    logic [11:0] poll_register          = ADDRESS_STATUS;
    bit          poll_rotate            = 1'b0;
    int          rotate_index           = 0;
    int          error_tests            = 0;
    op_role_t    first_kind_role        = ROLE_NONE;
    logic [11:0] first_address          = '0;
    bit          first_reset_seen       = 1'b0;
    int          resets_seen            = 0;
    int          resets_cleared         = 0;
    longint      placement_request_edge = 0;
    longint      reset_release_ps       = 0;
    longint      reset_delay_ps         = 0;
    longint      reset_length_ps        = 0;

    logic [11:0] rotation [10] = '{ADDRESS_STATUS, ADDRESS_SAMPLES, ADDRESS_DETECTIONS, ADDRESS_DROPS,
                                   ADDRESS_DESCRIPTORS, ADDRESS_APPLIED, ADDRESS_ENABLE, ADDRESS_FACTOR,
                                   ADDRESS_ID, ADDRESS_STEP};

    // Handshake outcome of the outstanding request of each kind
    typedef struct {
        bit     outstanding;
        bit     resolved;
        bit     completed;
        longint issue_clk_edge;
        longint request_clk_edge;
        longint request_hclk_edge;
        longint reset_edge;
        longint decision_edge;
        longint value;
        op_role_t role;
    } request_t;

    request_t apply_request;
    request_t snapshot_request;

    // Last state seen in STATUS, and the fabric values that reads must give
    logic [3:0]  known_status    = 4'b0100;
    longint      known_edge      = 0;
    longint      copy_samples    = 0;
    longint      applied_low     = 0;
    longint      applied_high    = 0;
    logic [31:0] enable_value    = 0;
    logic [31:0] factor_value    = 32'h0000_0800;
    logic [31:0] step_value      = 0;
    bit          identity_read   = 1'b0;
    int          polls_checked   = 0;
    string       resolution_text [2];
    int          window_reads    = 0;

    // In the fabric reset runs a completed handshake may give the count of
    // any take or load edge from the third clk edge after its own Q until
    // it completes. Indexed by is_apply.
    bit          fabric_runs       = 1'b0;
    int          applied_reads     = 0;
    bit          window_empty  [2];
    bit          window_failed [2];
    longint      window_low    [2];
    longint      window_high   [2];
    string       window_text   [2];

    // Statistics of the placements
    int completed_before_reset = 0;
    int completed_in_window    = 0;
    int dropped_count          = 0;
    int error_writes           = 0;
    int first_accesses         = 0;
    int edge_samples           = 0;
    int phase_count            = 0;
    int length_count [4]       = '{0, 0, 0, 0};
    int abandoned_count        = 0;
    int completed_after        = 0;
    int held_count             = 0;
    int visible_count          = 0;
    int mismatch_trials        = 0;

    function automatic bus_op_t poll_op(longint evaluate_edge);
        bus_op_t op;
        op.active          = 1'b1;
        op.kind            = OP_POLL;
        op.role            = ROLE_NONE;
        op.status_address  = ADDRESS_STATUS;
        op.data            = '0;
        op.issue_clk_edge  = clk_edges;
        op.evaluate_edge   = evaluate_edge;
        if (poll_rotate) begin
            op.counter_address = rotation[rotate_index];
            rotate_index        = (rotate_index + 1) % 10;
        end else begin
            op.counter_address = poll_register;
        end
        return op;
    endfunction

    function automatic bus_op_t write_op(logic [11:0] address, logic [31:0] data, op_role_t role,
                                         longint evaluate_edge);
        bus_op_t op;
        op.active          = 1'b1;
        op.kind            = OP_WRITE;
        op.role            = role;
        op.status_address  = address;
        op.counter_address = address;
        op.data            = data;
        op.issue_clk_edge  = clk_edges;
        op.evaluate_edge   = evaluate_edge;
        return op;
    endfunction

    // Next address phase, evaluated on hclk edge evaluate_edge. Writes come
    // only after a poll and while no handshake is busy, so that a busy bit
    // never changes unseen.
    function automatic bus_op_t next_op(longint evaluate_edge);
        bit idle;
        if (rewrite_edge != 0) begin
            if (evaluate_edge == rewrite_edge) begin
                rewrite_edge       = 0;
                rewrite_taken_edge = evaluate_edge;
                first_accesses++;
                return write_op(rewrite_address, 32'h1, ROLE_FIRST_ACCESS, evaluate_edge);
            end
            if (evaluate_edge > rewrite_edge) begin
                fail("bench: the write after the fabric reset missed the first address phase");
                rewrite_edge = 0;
            end
            return poll_op(evaluate_edge);
        end

        idle = address_op.kind == OP_POLL && known_edge == evaluate_edge - 2 &&
               known_status[STATUS_APPLY_BUSY] == 1'b0 && known_status[STATUS_SNAPSHOT_BUSY] == 1'b0;
        if (!idle) begin
            return poll_op(evaluate_edge);
        end

        // First cycle after STATUS.compute reset clears
        if (first_kind_role == ROLE_FIRST_ACCESS && first_reset_seen && !reset_bit_next()) begin
            first_kind_role = ROLE_NONE;
            first_accesses++;
            if (!reset_bit_now()) begin
                fail("bench: the first access after the reset came late");
            end
            return write_op(first_address, 32'h1, ROLE_FIRST_ACCESS, evaluate_edge);
        end

        // Compute reset seen: APPLY and SNAPSHOT must be refused. Each takes
        // three cycles with its ERROR response, so the writes stop one hclk
        // period before rst_n rises, to keep them clear of the first access
        // after the reset.
        if (error_tests > 0 && known_status[STATUS_RESET] && rst_n === 1'b0 &&
            now_ps() + HCLK_PS < reset_release_ps) begin
            error_tests--;
            error_writes++;
            return write_op(error_tests % 2 ? ADDRESS_APPLY : ADDRESS_SNAPSHOT, 32'h1, ROLE_ERROR_TEST,
                            evaluate_edge);
        end

        if (write_pending) begin
            write_pending = 1'b0;
            return write_op(write_request.status_address, write_request.data, write_request.role,
                            evaluate_edge);
        end
        return poll_op(evaluate_edge);
    endfunction

    always @(posedge hclk) begin
        hclk_edges++;
        hclk_time[hclk_edges]    = now_ps();
        reset_bit_at[hclk_edges] = reset_bit_now();
        if (first_kind_role == ROLE_FIRST_ACCESS && reset_bit_now()) begin
            first_reset_seen = 1'b1;
        end
        status_tail[1] = status_tail[0];
        status_tail[0] = status_sync[1];
        status_sync[1] = status_sync[0];
        status_sync[0] = compute_reset;

        // Fabric reset: the handshakes drop and the registers clear
        fabric_reset_at[hclk_edges] = !ahb_hresetn;
        if (!ahb_hresetn) begin
            status_tail = '{1'b0, 1'b0};
            if (apply_request.outstanding) begin
                resolve(1'b1, 1'b0, hclk_edges);
            end
            if (snapshot_request.outstanding) begin
                resolve(1'b0, 1'b0, hclk_edges);
            end
            enable_value    = 0;
            factor_value    = 32'h0000_0800;
            step_value      = 0;
            applied_low     = 0;
            applied_high    = 0;
            window_empty[1]  = 1'b0;
            window_failed[1] = 1'b0;
            window_low[1]    = 0;
            window_high[1]   = 0;
            window_text[1]   = "expected 0 after a fabric reset";
        end
        if (fabric_reset_edge > 0) begin
            ahb_hresetn <= !(hclk_edges + 1 >= fabric_reset_edge && hclk_edges + 1 < fabric_reset_edge + fabric_cycles);
            if (hclk_edges + 1 >= fabric_reset_edge + fabric_cycles) begin
                fabric_reset_edge = 0;
            end
        end

        if (master_enable) begin
            ahb_hsel      <= address_op.active;
            ahb_htrans    <= address_op.active ? 2'b10 : 2'b00;
            ahb_hwrite    <= address_op.active && address_op.kind == OP_WRITE;
            status_haddr  <= address_op.status_address;
            counter_haddr <= address_op.counter_address;
            ahb_hwdata    <= data_op.active ? data_op.data : 32'h0;
        end
    end

    always @(negedge hclk) begin
        bit ready;
        if (master_enable) begin
            ready = status_hreadyout;
            if ({status_hreadyout, status_hresp} !== {counter_hreadyout, counter_hresp}) begin
                fail($sformatf("twins differ on the response: hreadyout %b/%b, hresp %b/%b",
                               status_hreadyout, counter_hreadyout, status_hresp, counter_hresp));
            end
            // A transfer whose address or data phase ends on a fabric reset
            // edge is abandoned. The level set here is the next edge's.
            if (data_op.active && ready) begin
                if (ahb_hresetn && !fabric_reset_at[data_op.evaluate_edge]) begin
                    complete(data_op);
                end else begin
                    abandoned_count++;
                end
                data_op.active = 1'b0;
            end
            if (ready) begin
                if (address_op.active) begin
                    data_op               = address_op;
                    data_op.evaluate_edge = hclk_edges + 1;
                end
                address_op = next_op(hclk_edges + 2);
            end
        end
    end

    // ========================================================================
    // Checks of each completed transfer
    // ========================================================================

    function automatic string status_text(logic [3:0] status);
        return $sformatf("valid %b reset %b snapshot busy %b apply busy %b", status[3], status[2], status[1],
                         status[0]);
    endfunction

    function automatic void complete(bus_op_t op);
        if (op.kind == OP_WRITE) begin
            complete_write(op);
        end else begin
            complete_poll(op);
        end
    endfunction

    // Called in the last cycle of the data phase, which ends on the next edge
    function automatic void complete_write(bus_op_t op);
        bit     expect_error;
        bit     is_handshake;
        longint request_edge;
        request_edge = hclk_edges + 1;
        is_handshake = op.status_address == ADDRESS_APPLY || op.status_address == ADDRESS_SNAPSHOT;
        expect_error = is_handshake && reset_bit_at[op.evaluate_edge];
        if (status_hresp !== expect_error) begin
            fail($sformatf("write to %h got %s, expected %s (STATUS.compute reset %b)", op.status_address,
                           status_hresp ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY",
                           reset_bit_at[op.evaluate_edge]));
        end
        if (op.role == ROLE_PLACEMENT) begin
            placement_request_edge = request_edge;
            if (fabric_delay > 0) begin
                fabric_reset_edge = request_edge + fabric_delay;
                rewrite_edge      = fabric_reset_edge + fabric_cycles;
                fabric_delay      = 0;
            end
        end
        if (op.role == ROLE_CONFIG || op.role == ROLE_SECOND || op.role == ROLE_PLACEMENT) begin
            write_done  = 1'b1;
            write_error = status_hresp;
        end
        if (status_hresp === 1'b0 && is_handshake) begin
            request_t request;
            request                   = '{role: ROLE_NONE, default: 0};
            request.outstanding       = 1'b1;
            request.issue_clk_edge    = op.issue_clk_edge;
            request.request_hclk_edge = request_edge;
            request.role              = op.role;
            if (op.status_address == ADDRESS_APPLY) begin
                apply_request = request;
            end else begin
                snapshot_request = request;
            end
        end
        if (status_hresp === 1'b0) begin
            case (op.status_address)
                ADDRESS_ENABLE : enable_value = op.data & 32'((1 << HYPOTHESES) - 1);
                ADDRESS_FACTOR : factor_value = op.data & 32'h0000_FFFF;
                ADDRESS_STEP   : step_value   = op.data & 32'h00FF_FFFF;
                default        : ;
            endcase
        end
    endfunction

    // The busy bits fall either at a completion (compute reset clear before
    // the edge) or at a drop (set before the edge). Counters valid rises
    // only with a snapshot's completion and falls once the reset bit is set.
    function automatic void complete_poll(bus_op_t op);
        logic [31:0] status;
        logic [31:0] value;
        logic [3:0]  expected;
        bit          reset_before;
        bit          apply_write;
        bit          snapshot_write;
        longint      edge_index;

        status     = status_hrdata;
        value      = counter_hrdata;
        edge_index = op.evaluate_edge;
        polls_checked++;

        if (status_hresp !== 1'b0 || counter_hresp !== 1'b0) begin
            fail($sformatf("read of %h / %h got ERROR", op.status_address, op.counter_address));
        end
        if ($isunknown(status) || $isunknown(value)) begin
            fail($sformatf("unknown read data %h / %h", status, value));
            return;
        end
        if (status[31:4] != 0) begin
            fail($sformatf("STATUS %h has bits above 3", status));
        end
        if (status[STATUS_RESET] != reset_bit_at[edge_index]) begin
            fail($sformatf("STATUS.compute reset is %b, expected %b", status[STATUS_RESET],
                           reset_bit_at[edge_index]));
        end

        // State before the edge before this poll, stepped over any writes
        expected = known_status;
        for (longint e = known_edge; e < edge_index - 1; e++) begin
            apply_write    = apply_request.outstanding && apply_request.request_hclk_edge == e + 1;
            snapshot_write = snapshot_request.outstanding && snapshot_request.request_hclk_edge == e + 1;
            reset_before   = reset_bit_at[e];
            expected[STATUS_APPLY_BUSY]    = !reset_before && (apply_write || expected[STATUS_APPLY_BUSY]);
            expected[STATUS_SNAPSHOT_BUSY] = !reset_before && (snapshot_write || expected[STATUS_SNAPSHOT_BUSY]);
            expected[STATUS_VALID]         = !reset_before && expected[STATUS_VALID];
            if (fabric_reset_at[e]) begin
                expected[STATUS_APPLY_BUSY]    = 1'b0;
                expected[STATUS_SNAPSHOT_BUSY] = 1'b0;
                expected[STATUS_VALID]         = 1'b0;
            end
        end
        if (known_edge == 0 || edge_index - 1 < known_edge) begin
            expected = status[3:0];
        end

        // Last edge, where a handshake can end
        reset_before = reset_bit_at[edge_index - 1];
        if (fabric_reset_at[edge_index - 1]) begin
            if (status[STATUS_APPLY_BUSY] || status[STATUS_SNAPSHOT_BUSY] || status[STATUS_VALID]) begin
                fail($sformatf("STATUS shows %s after a fabric reset", status_text(status[3:0])));
            end
        end else if (known_edge > 0 && edge_index - 1 >= known_edge) begin
            apply_write    = apply_request.outstanding && apply_request.request_hclk_edge == edge_index;
            snapshot_write = snapshot_request.outstanding && snapshot_request.request_hclk_edge == edge_index;
            if (reset_before) begin
                if (status[STATUS_APPLY_BUSY] || status[STATUS_SNAPSHOT_BUSY] || status[STATUS_VALID]) begin
                    fail($sformatf("STATUS shows %s after the compute reset was seen", status_text(status[3:0])));
                end
                if (expected[STATUS_APPLY_BUSY] && apply_request.outstanding) begin
                    resolve(1'b1, 1'b0, edge_index - 1);
                end
                if (expected[STATUS_SNAPSHOT_BUSY] && snapshot_request.outstanding) begin
                    resolve(1'b0, 1'b0, edge_index - 1);
                end
            end else begin
                if (status[STATUS_APPLY_BUSY] && !expected[STATUS_APPLY_BUSY] && !apply_write) begin
                    fail("apply busy set without an APPLY write");
                end
                if (status[STATUS_SNAPSHOT_BUSY] && !expected[STATUS_SNAPSHOT_BUSY] && !snapshot_write) begin
                    fail("snapshot busy set without a SNAPSHOT write");
                end
                if ((apply_write && !status[STATUS_APPLY_BUSY]) || (snapshot_write && !status[STATUS_SNAPSHOT_BUSY])) begin
                    fail("busy not set after an accepted APPLY or SNAPSHOT write");
                end
                if (expected[STATUS_APPLY_BUSY] && !status[STATUS_APPLY_BUSY]) begin
                    if (apply_request.outstanding) begin
                        resolve(1'b1, 1'b1, edge_index - 1);
                    end
                end
                if (expected[STATUS_SNAPSHOT_BUSY] && !status[STATUS_SNAPSHOT_BUSY]) begin
                    if (!status[STATUS_VALID]) begin
                        fail("snapshot busy cleared without counters valid and without a compute reset");
                    end
                    if (snapshot_request.outstanding) begin
                        resolve(1'b0, 1'b1, edge_index - 1);
                    end
                end else if (status[STATUS_VALID] != expected[STATUS_VALID]) begin
                    fail($sformatf("counters valid changed to %b without a snapshot or reset", status[STATUS_VALID]));
                end
            end
        end

        if (status[STATUS_RESET] && !known_status[STATUS_RESET]) begin
            resets_seen++;
        end
        if (!status[STATUS_RESET] && known_status[STATUS_RESET]) begin
            resets_cleared++;
        end
        known_status = status[3:0];
        known_edge   = edge_index;
        check_value(op.counter_address, value, status[3:0]);
    endfunction

    // A handshake ends. A completion sets the value that the fabric copied.
    function automatic void resolve(bit is_apply, bit completed, longint hclk_edge);
        request_t request;
        string    handshake_name;
        string    outcome_name;
        string    reset_name;
        longint   decision_clk;
        longint   take_edge;
        longint   reset_edge;
        longint   load;
        longint   load_late;

        request               = is_apply ? apply_request : snapshot_request;
        request.outstanding   = 1'b0;
        request.resolved      = 1'b1;
        request.completed     = completed;
        request.decision_edge = hclk_edge;
        decision_clk          = clk_edges_before(hclk_time[hclk_edge]);
        reset_edge            = first_reset_after(request.issue_clk_edge);
        request.reset_edge    = reset_edge;

        // The request is taken on the third clk edge after it rises
        request.request_clk_edge = clk_edges_before(hclk_time[request.request_hclk_edge]) + 1;
        take_edge                = request.request_clk_edge + 2;

        // Edges counted from the first clk edge after the request rises
        handshake_name = is_apply ? "apply" : "snapshot";
        outcome_name   = completed ? "completed" : "dropped";
        reset_name     = reset_edge == 0 ? "none" : $sformatf("c+%0d", reset_edge - request.request_clk_edge);
        resolution_text[is_apply] = $sformatf("%s %s, reset edge R %s, %s edge c+%0d, fabric busy cleared after c+%0d",
                                    handshake_name, outcome_name, reset_name, is_apply ? "take" : "copy",
                                    is_apply ? 2 : 3, decision_clk - request.request_clk_edge);
        if (request.role == ROLE_PLACEMENT) begin
            if (!completed) begin
                dropped_count++;
            end else if (reset_edge != 0 && reset_edge <= decision_clk) begin
                completed_in_window++;
            end else begin
                completed_before_reset++;
            end
        end
        if (completed) begin
            if (!is_apply) begin
                // Copies loaded one edge after the take, with the counts
                // through the take edge
                if (reset_edge != 0 && reset_edge <= take_edge + 1) begin
                    fail($sformatf("snapshot completed although the reset edge %0d is not after its copy edge %0d",
                                   reset_edge, take_edge + 1));
                end
                request.value = count_through[take_edge];
                copy_samples  = request.value;
                if (handshake_at[take_edge] || handshake_at[take_edge + 1]) begin
                    edge_samples++;
                end
            end else begin
                load      = load_edge(take_edge, 63);
                load_late = load_edge(take_edge, 66);
                if (load == 0 || load_late == 0) begin
                    fail("apply completed before the bench saw its load edge");
                end else begin
                    if (reset_edge != 0 && reset_edge <= load_late) begin
                        fail($sformatf("apply completed although the reset edge %0d is not after its load edge %0d",
                                       reset_edge, load_late));
                    end
                    if (handshake_at[load]) begin
                        edge_samples++;
                    end
                    applied_low  = count_through[load - 1];
                    applied_high = count_through[load_late - 1];
                    request.value = applied_low;
                end
            end
        end
        if (completed && fabric_runs) begin
            set_window(is_apply, request.request_clk_edge, decision_clk);
        end
        if (is_apply) begin
            apply_request = request;
        end else begin
            snapshot_request = request;
        end
    endfunction

    // first_edge is the first clk edge after Q. An apply records the count
    // before its load edge.
    function automatic void set_window(bit is_apply, longint first_edge, longint decision_clk);
        longint earliest;
        string  edge_name;
        earliest  = first_edge + 2;
        edge_name = is_apply ? "load" : "take";
        window_empty[is_apply]  = earliest > decision_clk;
        window_failed[is_apply] = 1'b0;
        if (window_empty[is_apply]) begin
            window_text[is_apply] = $sformatf("expected none, as it completed %0d clk edges after its own Q, before its earliest %s edge 3",
                                              decision_clk - first_edge + 1, edge_name);
        end else begin
            window_low[is_apply]  = count_through[earliest - is_apply];
            window_high[is_apply] = count_through[decision_clk - is_apply];
            window_text[is_apply] = $sformatf("expected %0d to %0d, from %s edges 3 to %0d clk edges after its own Q",
                                              window_low[is_apply], window_high[is_apply], edge_name,
                                              decision_clk - first_edge + 1);
        end
    endfunction

    // Every read until the next completion sees the same value, so each
    // completion is reported once
    function automatic bit outside_window(bit is_apply, logic [31:0] value);
        bit outside;
        outside = window_empty[is_apply] || value < window_low[is_apply] || value > window_high[is_apply];
        if (outside && !window_failed[is_apply]) begin
            window_failed[is_apply] = 1'b1;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void check_value(logic [11:0] address, logic [31:0] value, logic [3:0] status);
        bit readable;
        readable = status[STATUS_VALID] && !status[STATUS_RESET];
        case (address)
            ADDRESS_STATUS : begin
                if (value[31:0] != {28'd0, status}) begin
                    fail($sformatf("twins differ on STATUS: %h and %h", {28'd0, status}, value));
                end
            end
            ADDRESS_SAMPLES : begin
                if (readable && fabric_runs) begin
                    window_reads++;
                    if (outside_window(1'b0, value)) begin
                        fail($sformatf("SAMPLES read %0d, %s", value, window_text[0]));
                    end
                end else if (readable) begin
                    window_reads++;
                    if (value != 32'(copy_samples)) begin
                        fail($sformatf("SAMPLES read %0d while counters valid is set, expected %0d; %s",
                                       value, copy_samples, resolution_text[0]));
                    end
                end else if (value != 0) begin
                    fail($sformatf("SAMPLES read %0d with %s, expected 0", value, status_text(status)));
                end
            end
            ADDRESS_DETECTIONS, ADDRESS_DROPS, ADDRESS_DESCRIPTORS : begin
                if (value != 0) begin
                    fail($sformatf("counter %h read %0d, expected 0 with every hypothesis disabled", address,
                                   value));
                end
            end
            ADDRESS_APPLIED : begin
                if (fabric_runs) begin
                    applied_reads++;
                    if (outside_window(1'b1, value)) begin
                        fail($sformatf("APPLIED_SAMPLE reads %0d, %s", value, window_text[1]));
                    end
                end else if (value != 32'(applied_low) && value != 32'(applied_high)) begin
                    fail($sformatf("APPLIED_SAMPLE reads %0d, expected %0d; %s", value, applied_low, resolution_text[1]));
                end
            end
            ADDRESS_ENABLE : begin
                if (value != enable_value) begin
                    fail($sformatf("ENABLE reads %h, expected %h", value, enable_value));
                end
            end
            ADDRESS_FACTOR : begin
                if (value != factor_value) begin
                    fail($sformatf("FACTOR reads %h, expected %h", value, factor_value));
                end
            end
            ADDRESS_STEP : begin
                if (value != step_value) begin
                    fail($sformatf("STEP[0] reads %h, expected %h", value, step_value));
                end
            end
            ADDRESS_ID : begin
                if (value != {16'hAC01, 12'h000, 4'(HYPOTHESES)}) begin
                    fail($sformatf("ID reads %h", value));
                end else begin
                    identity_read = 1'b1;
                end
            end
            default : ;
        endcase
    endfunction

    // ========================================================================
    // Test flow helpers
    // ========================================================================

    task automatic finish_test();
        $display("%t test %s: %0d errors", $realtime, test_name, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic wait_hclk(int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    task automatic bus_write(logic [11:0] address, logic [31:0] data, op_role_t role);
        int guard;
        write_request.status_address = address;
        write_request.data           = data;
        write_request.role           = role;
        write_done                   = 1'b0;
        write_pending                = 1'b1;
        for (guard = 0; !write_done && guard < POLL_LIMIT; guard++) begin
            @(posedge hclk);
        end
        if (!write_done) begin
            fail($sformatf("write to %h never completed", address));
            finish_test();
        end
    endtask

    function automatic bit resolved(bit is_apply);
        return is_apply ? apply_request.resolved : snapshot_request.resolved;
    endfunction

    function automatic bit completed(bit is_apply);
        return is_apply ? apply_request.completed : snapshot_request.completed;
    endfunction

    task automatic wait_resolved(bit is_apply);
        int guard;
        for (guard = 0; !resolved(is_apply) && guard < POLL_LIMIT; guard++) begin
            @(posedge hclk);
        end
        if (!resolved(is_apply)) begin
            fail($sformatf("%s busy never cleared", is_apply ? "apply" : "snapshot"));
            finish_test();
        end
    endtask

    // A normal handshake that must complete
    task automatic handshake(logic [11:0] address, op_role_t role);
        string name;
        name = address == ADDRESS_APPLY ? "apply" : "snapshot";
        if (address == ADDRESS_APPLY) begin
            apply_request.resolved = 1'b0;
        end else begin
            snapshot_request.resolved = 1'b0;
        end
        bus_write(address, 32'h1, role);
        if (write_error) begin
            fail($sformatf("%s refused", name));
            return;
        end
        wait_resolved(address == ADDRESS_APPLY);
        if (!completed(address == ADDRESS_APPLY)) begin
            fail($sformatf("%s dropped without a compute reset", name));
        end
        wait_hclk(8);
    endtask

    task automatic read_all();
        poll_rotate  = 1'b1;
        rotate_index = 0;
        wait_hclk(12);
        poll_rotate  = 1'b0;
    endtask

    task automatic wait_samples(longint count);
        longint limit;
        source_enable = 1'b1;
        limit = clk_edges + (count + 4) * 40 + 200;
        while (sample_total < count) begin
            @(posedge clk);
            if (clk_edges > limit) begin
                fail($sformatf("only %0d of %0d samples accepted", sample_total, count));
                finish_test();
            end
        end
    endtask

    task automatic pause_source();
        longint limit;
        source_enable = 1'b0;
        limit = clk_edges + 200;
        while (s_axis_tvalid && clk_edges < limit) begin
            @(posedge clk);
        end
        while (clk_edges - last_handshake <= IDLE_PAUSE) begin
            @(posedge clk);
        end
    endtask

    task automatic start();
        rst_n       = 1'b0;
        ahb_hresetn = 1'b0;
        repeat (24) @(posedge clk);
        #(real'(clock_ps) * 0.000375);
        rst_n       = 1'b1;
        ahb_hresetn = 1'b1;
        @(posedge hclk);
        #1;
        address_op.active = 1'b0;
        data_op.active    = 1'b0;
        master_enable     = 1'b1;
        wait_hclk(2);
        streams_checked = 1'b1;
        for (int guard = 0; known_edge == 0 || known_status[STATUS_RESET]; guard++) begin
            @(posedge hclk);
            if (guard > POLL_LIMIT) begin
                fail("STATUS.compute reset never cleared after the first reset");
                finish_test();
            end
        end
        poll_register = ADDRESS_ID;
        wait_hclk(3);
        poll_register = ADDRESS_STATUS;
        if (!identity_read) begin
            fail("ID never read");
            finish_test();
        end
        read_all();
        wait_samples(3);
        handshake(ADDRESS_SNAPSHOT, ROLE_SECOND);
        handshake(ADDRESS_APPLY, ROLE_SECOND);
        read_all();
    endtask

    // ========================================================================
    // Placements
    // ========================================================================

    // hclk to its phase, for a write in the next cycle. With samples
    // streaming every 32 edges, the alignment puts the next one
    // sample_offset edges after the edge that takes the request.
    task automatic align_hclk(longint phase_ps, bit streaming, int sample_offset);
        align_edge_min = 0;
        if (streaming) begin
            longint previous;
            longint take_lead;
            previous = last_handshake;
            while (last_handshake == previous) begin
                @(posedge clk);
            end
            take_lead      = (phase_ps + 3 * HCLK_PS + clock_ps - 1) / clock_ps + 2;
            align_edge_min = last_handshake + 32 - take_lead - sample_offset;
        end
        align_phase_ps = phase_ps;
        align_pending  = 1'b1;
        wait (!align_pending);
    endtask

    function automatic void check_request_edge(longint request_ps);
        if (hclk_time[placement_request_edge] != request_ps) begin
            fail($sformatf("bench: the placement's request edge at %0d ps is not at %0d ps",
                           hclk_time[placement_request_edge], request_ps));
        end
    endfunction

    // One compute reset placed against one handshake. The hclk edge after
    // the alignment is edge 0; the write's address phase follows it, and the
    // request level rises on the edge that ends its data phase, 3 hclk
    // periods after edge 0. rst_n falls at offset_ps from that edge.
    typedef enum int {
        MODE_STREAM,
        MODE_IDLE
    } source_mode_t;

    task automatic placement(logic [11:0] address, int index, longint phase_ps, longint fall_ps,
                             int reset_cycles, source_mode_t mode, int sample_offset, bit late_load);
        logic [11:0] other;
        longint      request_ps;
        longint      fall_time;
        int          resets_before;
        int          guard;
        string       name;

        name  = address == ADDRESS_APPLY ? "apply" : "snapshot";
        other = address == ADDRESS_APPLY ? ADDRESS_SNAPSHOT : ADDRESS_APPLY;

        // Samples first, so that every count is above 0
        wait_samples(2 + index % 4);
        if (mode == MODE_IDLE) begin
            pause_source();
        end

        align_hclk(phase_ps, mode == MODE_STREAM, sample_offset);
        request_ps    = align_hclk_ps + 3 * HCLK_PS;
        fall_time     = clk_edge_ps(align_edge) + fall_ps;
        context_text  = $sformatf("%s placement %0d: rst_n falls %0.3f ns from the request edge, low %0d cycles",
                                  name, index, real'(fall_time - request_ps) / 1000.0, reset_cycles);
        poll_register = address == ADDRESS_APPLY ? ADDRESS_APPLIED : ADDRESS_SAMPLES;
        resets_before = resets_cleared;
        error_tests   = 2;
        first_reset_seen = 1'b0;
        first_kind_role  = ROLE_FIRST_ACCESS;
        first_address    = late_load ? ADDRESS_SNAPSHOT : address;
        if (address == ADDRESS_APPLY) begin
            apply_request.resolved = 1'b0;
        end else begin
            snapshot_request.resolved = 1'b0;
        end
        write_request.status_address = address;
        write_request.data           = 32'h1;
        write_request.role           = ROLE_PLACEMENT;
        write_done                   = 1'b0;
        write_pending                = 1'b1;

        reset_delay_ps  = fall_time - now_ps();
        reset_length_ps = reset_cycles * clock_ps;
        reset_release_ps = fall_time + reset_length_ps;
        fork
            begin
                #(real'(reset_delay_ps) / 1000.0);
                rst_n = 1'b0;
                #(real'(reset_length_ps) / 1000.0);
                rst_n = 1'b1;
            end
        join_none

        // The placement's handshake ends, completed or dropped
        for (guard = 0; !resolved(address == ADDRESS_APPLY) && guard < POLL_LIMIT; guard++) begin
            @(posedge hclk);
        end
        if (guard == POLL_LIMIT) begin
            fail($sformatf("%s busy never cleared", name));
            finish_test();
        end
        check_request_edge(request_ps);
        source_enable = 1'b1;

        // The reset is seen and ends; the first access after it is a
        // SNAPSHOT or APPLY, which must complete
        for (guard = 0; (resets_cleared == resets_before || first_kind_role != ROLE_NONE) &&
                        guard < POLL_LIMIT; guard++) begin
            @(posedge hclk);
        end
        if (guard == POLL_LIMIT) begin
            fail("STATUS.compute reset never set and cleared, or no access after it");
            finish_test();
        end
        error_tests = 0;
        wait_hclk(2);
        wait_resolved(first_address == ADDRESS_APPLY);
        if (!completed(first_address == ADDRESS_APPLY)) begin
            fail("first handshake after the reset dropped");
        end
        wait_hclk(8);
        if (!late_load) begin
            handshake(other, ROLE_SECOND);
        end
        read_all();
        context_text = "between placements";
    endtask

    // The hclk phases are the classes of edge order. Over the hclk edges of
    // a placement (edge 0 to the last one of its span), two phases give the
    // same order of hclk and clk edges unless an hclk edge crosses a clk edge
    // between them, so one phase is taken inside each interval between such
    // crossings. +phases=N takes N even phases instead. rst_n falls in steps
    // of a fraction of the clk period from five clk periods before the
    // request edge until after the handshake has returned to idle.
    int phases        = 0;
    int steps_per_clk = 2;
    int placements    = 0;
    int reset_lengths [4] = '{3, 5, 12, 20};

    function automatic longint gcd(longint a, longint b);
        while (b != 0) begin
            longint r;
            r = a % b;
            a = b;
            b = r;
        end
        return a;
    endfunction

    longint phase_list [$];

    function automatic void order_phases(longint span_ps);
        longint crossings [$];
        longint last_edge;
        longint grid;
        grid      = gcd(HCLK_PS, clock_ps);
        last_edge = (3 * HCLK_PS + span_ps) / HCLK_PS + 2;
        phase_list.delete();
        if (phases > 0) begin
            for (int j = 0; j < phases; j++) begin
                phase_list.push_back(longint'(j) * clock_ps / phases + 7);
            end
        end else begin
            for (longint k = 0; k <= last_edge; k++) begin
                crossings.push_back(((clock_ps - (k * HCLK_PS) % clock_ps) % clock_ps));
            end
            crossings = crossings.unique();
            crossings.sort();
            foreach (crossings[i]) begin
                longint upper;
                longint middle;
                upper  = i + 1 < crossings.size() ? crossings[i + 1] : crossings[0] + clock_ps;
                middle = crossings[i] + (upper - crossings[i]) / 2;
                if (middle % grid == 0) begin
                    middle += grid / 2;
                end
                phase_list.push_back(middle % clock_ps);
            end
        end

        // No hclk edge may fall on a clk edge
        foreach (phase_list[j]) begin
            while (phase_list[j] % grid == 0) begin
                phase_list[j]++;
            end
        end
    endfunction

    task automatic sweep(logic [11:0] address, int idle_clk_cycles);
        longint step_ps;
        longint span_ps;
        step_ps = clock_ps / steps_per_clk;
        span_ps = (9 + idle_clk_cycles) * clock_ps + 6 * HCLK_PS;
        order_phases(span_ps);
        phase_count = phase_list.size();
        foreach (phase_list[j]) begin
            longint       phase_ps;
            longint       request_rel;
            longint       first_m;
            longint       last_m;
            source_mode_t mode;

            phase_ps    = phase_list[j];
            mode        = (address == ADDRESS_APPLY && j % 2 == 1) ? MODE_IDLE : MODE_STREAM;
            request_rel = phase_ps + 3 * HCLK_PS;
            first_m     = (request_rel - 5 * clock_ps - clock_ps / 8) / step_ps;
            last_m      = (request_rel + span_ps - clock_ps / 8) / step_ps;
            for (longint m = first_m; m <= last_m; m++) begin
                placement(address, placements, phase_ps, clock_ps / 8 + m * step_ps,
                          reset_lengths[placements % 4], mode,
                          address == ADDRESS_APPLY ? placements % 6 : placements % 7 - 2, 1'b0);
                placements++;
            end
        end
    endtask

    // ========================================================================
    // Late load
    // ========================================================================

    // Random code, evenly spaced steps
    task automatic configure(logic [31:0] factor, logic [31:0] enable);
        for (int i = 0; i < 16; i++) begin
            bus_write(ADDRESS_CODE + 12'(4 * i), next_random(data_state), ROLE_CONFIG);
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            bus_write(ADDRESS_STEP + 12'(4 * h), 32'((h * 8192) & 24'hFF_FFFF), ROLE_CONFIG);
        end
        bus_write(ADDRESS_FACTOR, factor, ROLE_CONFIG);
        bus_write(ADDRESS_ENABLE, enable, ROLE_CONFIG);
    endtask

    // An APPLY that enables every hypothesis with factor 0 is dropped by a
    // short compute reset that ends while its request is still high. The
    // working copy must stay at its reset value, so that over the next
    // LATE_LOAD_COUNT samples no lag is tested and no det_flag pulses.
    task automatic late_load();
        longint phase_ps;
        context_text = "late load setup";
        configure(32'h0, 32'((1 << HYPOTHESES) - 1));
        phase_ps = clock_ps / 3 + 7;
        placement(ADDRESS_APPLY, placements, phase_ps,
                  clock_ps / 8 + (phase_ps + 3 * HCLK_PS - 3 * clock_ps) / (clock_ps / 2) * (clock_ps / 2),
                  3, MODE_IDLE, 0, 1'b1);
        placements++;
        if (apply_request.completed || apply_request.reset_edge == 0) begin
            fail("late load: the apply completed, so the case was not reached");
        end
        context_text = "late load samples";
        wait_samples(LATE_LOAD_COUNT);
        repeat (200) @(posedge clk);
        handshake(ADDRESS_SNAPSHOT, ROLE_SECOND);
        poll_register = ADDRESS_SAMPLES;
        wait_hclk(4);
        read_all();
        bus_write(ADDRESS_ENABLE, 32'h0, ROLE_CONFIG);
        bus_write(ADDRESS_FACTOR, 32'h0000_0800, ROLE_CONFIG);
        handshake(ADDRESS_APPLY, ROLE_SECOND);
        read_all();
        context_text = "end";
    endtask

    // ========================================================================
    // Fabric reset placements
    // ========================================================================

    // The placement's request rises on Q, 3 hclk periods after the aligned
    // edge, and the fabric reset drops it. Most resets last one cycle,
    // because only then can the next request rise just as the dropped
    // request's acknowledge reaches hclk. The sample offset puts a sample
    // after the dropped take edge, so that a copy of its counts differs from
    // any that the next request may return.
    int trials             = 900;
    int fabric_lengths [6] = '{1, 1, 1, 1, 2, 3};

    task automatic fabric_placement(logic [11:0] address, int index, longint phase_ps, int delay, int cycles,
                                    int sample_offset);
        bit       is_apply;
        string    name;
        int       errors_before;
        int       drops_before;
        int       guard;
        longint   request_ps;
        longint   dropped_take;
        longint   earliest_take;
        request_t request;

        is_apply = address == ADDRESS_APPLY;
        name     = is_apply ? "apply" : "snapshot";
        align_hclk(phase_ps, 1'b1, sample_offset);
        request_ps    = align_hclk_ps + 3 * HCLK_PS;
        context_text  = $sformatf("%s placement %0d: hclk %0.3f ns after clk, fabric reset on hclk edges Q+%0d to Q+%0d, sample %0d clk edges after the dropped take edge",
                                  name, index, real'(phase_ps) / 1000.0, delay, delay + cycles - 1, sample_offset);
        errors_before = error_count;
        drops_before  = dropped_count;
        poll_register = is_apply ? ADDRESS_APPLIED : ADDRESS_SAMPLES;
        length_count[cycles]++;

        // The write, the reset after its Q and the same write after that
        fabric_delay    = delay;
        fabric_cycles   = cycles;
        rewrite_address = address;
        if (is_apply) begin
            apply_request.resolved = 1'b0;
        end else begin
            snapshot_request.resolved = 1'b0;
        end
        bus_write(address, 32'h1, ROLE_PLACEMENT);

        // Poll until the second write's handshake ends
        for (guard = 0; guard < POLL_LIMIT; guard++) begin
            request = is_apply ? apply_request : snapshot_request;
            if (request.role == ROLE_FIRST_ACCESS && request.resolved) begin
                break;
            end
            @(posedge hclk);
        end
        if (guard == POLL_LIMIT) begin
            fail($sformatf("the %s written after the fabric reset never completed", name));
            finish_test();
        end
        check_request_edge(request_ps);
        if (dropped_count == drops_before) begin
            fail($sformatf("the %s written before the fabric reset ended without it", name));
        end
        if (!request.completed) begin
            fail($sformatf("the %s written after the fabric reset was dropped", name));
        end else begin
            completed_after++;
        end
        if (request.request_hclk_edge > rewrite_taken_edge + 1) begin
            held_count++;
        end

        // A copy of the dropped request's counts is outside the window when
        // a sample comes between the two take edges
        dropped_take  = clk_edges_before(hclk_time[placement_request_edge]) + 3;
        earliest_take = clk_edges_before(hclk_time[request.request_hclk_edge]) + 3;
        if (count_through[earliest_take - is_apply] > count_through[dropped_take - is_apply]) begin
            visible_count++;
        end

        wait_hclk(4);
        read_all();
        if (error_count > errors_before) begin
            mismatch_trials++;
        end
        context_text = $sformatf("configuration after %s placement %0d", name, index);
        configure(32'(next_random(data_state) & 16'hFFFF), 32'h0);
        context_text = "between placements";
    endtask

    // Each placement has its own hclk phase, spread over the clk period by
    // a step near the golden section and clear of every clk edge
    task automatic fabric_sweep(logic [11:0] address);
        longint step_ps;
        longint grid;
        grid    = gcd(HCLK_PS, clock_ps);
        step_ps = longint'(real'(clock_ps) * 0.618034);
        while (gcd(step_ps, clock_ps) != 1) begin
            step_ps++;
        end
        source_enable = 1'b1;
        phase_count   = trials;
        for (int index = 0; index < trials; index++) begin
            longint phase_ps;
            phase_ps = (longint'(index) * step_ps) % clock_ps;
            if (phase_ps % grid == 0) begin
                phase_ps++;
            end
            fabric_placement(address, index, phase_ps, index % 3 + 1, fabric_lengths[(index / 3) % 6],
                             address == ADDRESS_APPLY ? index % 5 : index % 7);
            placements++;
        end
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("steps_per_clk=%d", steps_per_clk));
        void'($value$plusargs("report_limit=%d", report_limit));
        void'($value$plusargs("trials=%d", trials));
        fabric_runs = test_name inside {"snapshot_fabric_reset", "apply_fabric_reset"};
        count_through = new[longint'(TIME_LIMIT_NS / 5.0) + 16];
        handshake_at  = new[count_through.size()];
        reset_at      = new[count_through.size()];
        reset_bit_at  = new[longint'(TIME_LIMIT_NS / 7.0) + 16];
        hclk_time     = new[reset_bit_at.size()];
        fabric_reset_at = new[reset_bit_at.size()];
        apply_request    = '{role: ROLE_NONE, default: 0};
        snapshot_request = '{role: ROLE_NONE, default: 0};
        start();
        case (test_name)
            "snapshot_reset" : sweep(ADDRESS_SNAPSHOT, 0);
            "apply_reset"    : begin
                sweep(ADDRESS_APPLY, 8);
                late_load();
            end
            "snapshot_fabric_reset" : fabric_sweep(ADDRESS_SNAPSHOT);
            "apply_fabric_reset"    : fabric_sweep(ADDRESS_APPLY);
            default          : fail($sformatf("unknown test '%s'", test_name));
        endcase
        if (fabric_runs) begin
            $display("%0d placements at %0d hclk phases, a fabric reset 1 to 3 hclk edges after Q: %0d of one cycle, %0d of two, %0d of three",
                     placements, phase_count, length_count[1], length_count[2], length_count[3]);
            $display("%0d completed after the reset, %0d dropped by it, %0d placements with a mismatch",
                     completed_after, dropped_count, mismatch_trials);
            $display("%0d completed where a sample between the take edges sets the dropped request's count outside the window",
                     visible_count);
            $display("%0d polls, %0d counter reads with counters valid set, %0d APPLIED_SAMPLE reads, %0d transfers abandoned",
                     polls_checked, window_reads, applied_reads, abandoned_count);
            $display("%0d placements with the write after the reset held by wait states", held_count);
        end else begin
            if (entries_checked == 0) begin
                fail("no compute reset met s_axis_tready high on the edge before R");
            end
            $display("%0d placements at %0d hclk phases and %0d steps per clk period; %0d completed before the reset, %0d completed after it began, %0d dropped",
                     placements, phase_count, steps_per_clk, completed_before_reset, completed_in_window, dropped_count);
            $display("%0d polls, %0d counter reads with counters valid set, %0d refused writes in reset, %0d first accesses after it",
                     polls_checked, window_reads, error_writes, first_accesses);
            $display("%0d completed handshakes with a sample accepted on the take, copy or load edge", edge_samples);
        end
        finish_test();
    end

    // Watchdog
    initial begin
        #(TIME_LIMIT_NS);
        fail("watchdog expired");
        finish_test();
    end

    // ========================================================================
    // Acknowledge edges
    // ========================================================================

    // Without delays the acknowledge rises on the copy edge, the fourth clk
    // edge after the request rises, or on the apply's load edge, and busy
    // clears on the third hclk edge after it. An idle load edge is known
    // only within the idle gap's spread, so an apply may clear busy on the
    // third hclk edge after any edge of that spread.
    localparam int ACKNOWLEDGE_HCLK_EDGES = 3;

    longint acknowledge_checked [2] = '{0, 0};

    // hclk edges after clk edge clk_edge, up to and including hclk edge last
    function automatic longint hclk_edges_after(longint clk_edge, longint last);
        longint count;
        count = 0;
        for (longint h = last; h > 0 && hclk_time[h] > clk_edge_ps(clk_edge); h--) begin
            count++;
        end
        return count;
    endfunction

    function automatic void check_acknowledge(bit is_apply, request_t request);
        string  handshake_name;
        longint take_edge;
        longint earliest;
        longint latest;
        longint most;
        longint least;
        bit     late_allowed;
        handshake_name = is_apply ? "apply" : "snapshot";
        take_edge      = clk_edges_before(hclk_time[request.request_hclk_edge]) + 3;
        if (is_apply) begin
            earliest = load_edge(take_edge, 63);
            latest   = load_edge(take_edge, 66);
        end else begin
            earliest = take_edge + 1;
            latest   = take_edge + 1;
        end
        // resolve() has already failed an apply without a load edge
        if (earliest == 0 || latest == 0) begin
            return;
        end
        most  = hclk_edges_after(earliest, request.decision_edge);
        least = hclk_edges_after(latest, request.decision_edge);

        // A request written after a fabric reset rises after Q if the
        // dropped request's acknowledge is still high, so it may end late.
        late_allowed = fabric_runs && request.role == ROLE_FIRST_ACCESS;
        if ((least > ACKNOWLEDGE_HCLK_EDGES && !late_allowed) || most < ACKNOWLEDGE_HCLK_EDGES) begin
            fail($sformatf("%s busy cleared on hclk edge %0d after the acknowledge's clk edge c+%0d, expected edge %0d",
                           handshake_name, most, earliest - take_edge + 2,
                           ACKNOWLEDGE_HCLK_EDGES));
        end
    endfunction

    always @(posedge hclk) begin
        if (apply_request.resolved && apply_request.completed &&
            apply_request.decision_edge != acknowledge_checked[1]) begin
            acknowledge_checked[1] = apply_request.decision_edge;
            check_acknowledge(1'b1, apply_request);
        end
        if (snapshot_request.resolved && snapshot_request.completed &&
            snapshot_request.decision_edge != acknowledge_checked[0]) begin
            acknowledge_checked[0] = snapshot_request.decision_edge;
            check_acknowledge(1'b0, snapshot_request);
        end
    end

endmodule
