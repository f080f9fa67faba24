// ============================================================================
// acq_bank_tb.sv
// Self-checking top-level testbench of the bank
// ============================================================================

`timescale 1ns/1ps

`include "acq_bank_defaults.svh"

module acq_bank_tb;

  import acq_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real HCLK_PERIOD     = 15.15;
  localparam real HCLK_PHASE      = 3.217;
  localparam int  FRAME_CYCLES    = 32;
  localparam int  LATENCY_LIMIT   = 84;
  localparam int  RESET_CYCLES    = 24;
  localparam int  PRINT_LIMIT     = 25;
  localparam int  POLL_LIMIT      = 400;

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
  localparam logic [11:0] ADDRESS_STEP_LAST   = ADDRESS_STEP + 12'(4 * (HYPOTHESES - 1));
  localparam logic [11:0] ADDRESS_STEP_PAST   = ADDRESS_STEP + 12'(4 * HYPOTHESES);

  localparam logic [31:0] IDENTITY = 32'hAC01_0000 | HYPOTHESES;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real         clock_period     = 7.35;
  logic        clk              = 1'b0;
  logic        hclk             = 1'b0;
  logic        rst_n            = 1'b0;
  logic        ahb_hresetn      = 1'b0;

  logic [7:0]  s_axis_tdata     = '0;
  logic        s_axis_tvalid    = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready    = 1'b0;
  wire         det_flag;

  logic        ahb_hsel         = 1'b0;
  logic [11:0] ahb_haddr        = '0;
  logic [1:0]  ahb_htrans       = 2'b00;
  logic        ahb_hwrite       = 1'b0;
  logic [2:0]  ahb_hsize        = 3'd0;
  logic [31:0] ahb_hwdata       = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        other_slave_wait = 1'b0;

  logic        scan_en          = 1'b0;
  logic [7:0]  scan_in          = '0;
  wire  [7:0]  scan_out;

  // Single slave on the bus, so the bus ready is its own unless another slave is stalling
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  string  test_name    = "";
  int     seed         = 1;
  int     error_count  = 0;
  bit     finished     = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("%t MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    $display("%t test %s seed %0d: %0d errors", $realtime, test_name, seed, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned stimulus_state = 32'h1234_5678;
  int unsigned source_state   = 32'h2468_ACE1;
  int unsigned sink_state     = 32'h1357_9BDF;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  function automatic real random_uniform();
    return (real'(next_random(stimulus_state) >> 8) + 1.0) / 16777217.0;
  endfunction

  function automatic real random_gaussian();
    return $sqrt(-2.0 * $ln(random_uniform())) * $cos(2.0 * 3.14159265358979 * random_uniform());
  endfunction

  // ==========================================================================
  // Cycle counters and epochs
  // ==========================================================================

  // Both counters step with nonblocking updates, so every process reads the value before the edge
  longint clk_edges  = 0;
  longint hclk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // An epoch runs from one release of rst_n to the next
  int     epoch           = 0;
  int     epoch_accepted  = 0;
  int     epoch_received  = 0;
  longint epoch_reset_fall [int];
  bit     monitor_on      = 1'b0;

  // ==========================================================================
  // Stimulus stream
  // ==========================================================================

  logic [1:0] codes [2][CODE_CHIPS];
  real        stream_i [];
  real        stream_q [];
  logic [7:0] stream   [];
  int         stream_length = 0;

  function automatic void make_code(int which);
    for (int k = 0; k < CODE_CHIPS; k++)
      codes[which][k] = 2'(next_random(stimulus_state) >> 7);
  endfunction

  function automatic void new_stream(int length);
    stream_length = length;
    stream_i      = new[length];
    stream_q      = new[length];
    stream        = new[length];
    for (int m = 0; m < length; m++) begin
      stream_i[m] = 0.0;
      stream_q[m] = 0.0;
      stream[m]   = 8'h00;
    end
  endfunction

  function automatic void add_noise(real sigma, int first, int last);
    for (int m = first; m <= last && m < stream_length; m++) begin
      stream_i[m] += sigma * random_gaussian();
      stream_q[m] += sigma * random_gaussian();
    end
  endfunction

  // Chip k of the preamble covers samples peak-510+2k and the one after it
  function automatic void add_burst(int peak, real amplitude, real frequency, real phase, int which,
                                    int payload_chips);
    int first;
    first = peak - WINDOW_SPAN;
    for (int k = 0; k < CODE_CHIPS + payload_chips; k++) begin
      real chip_i;
      real chip_q;
      if (k < CODE_CHIPS) begin
        chip_i = codes[which][k][0] ? -1.0 : 1.0;
        chip_q = codes[which][k][1] ? -1.0 : 1.0;
      end else begin
        chip_i = (next_random(stimulus_state) & 32'h100) != 0 ? -1.0 : 1.0;
        chip_q = (next_random(stimulus_state) & 32'h100) != 0 ? -1.0 : 1.0;
      end
      for (int half = 0; half < 2; half++) begin
        int  m;
        real angle;
        m = first + 2 * k + half;
        if (m < 0 || m >= stream_length)
          continue;
        angle = 2.0 * 3.14159265358979 * frequency * m + phase;
        stream_i[m] += amplitude * (chip_i * $cos(angle) - chip_q * $sin(angle));
        stream_q[m] += amplitude * (chip_i * $sin(angle) + chip_q * $cos(angle));
      end
    end
  endfunction

  function automatic int quantize(real value);
    int level;
    level = $rtoi($floor(value + 0.5));
    if (level > 7)
      level = 7;
    if (level < -8)
      level = -8;
    return level;
  endfunction

  function automatic void quantize_stream();
    for (int m = 0; m < stream_length; m++)
      stream[m] = {4'(quantize(stream_q[m])), 4'(quantize(stream_i[m]))};
  endfunction

  function automatic void set_sample(int m, int value_i, int value_q);
    stream[m] = {4'(value_q), 4'(value_i)};
  endfunction

  // Step of a hypothesis spaced at 1/1024 cycle per sample, centred on zero
  function automatic logic [23:0] spaced_step(int h);
    return 24'((2 * h - (HYPOTHESES - 1)) * 8192);
  endfunction

  function automatic real spaced_frequency(real position);
    return (2.0 * position - (HYPOTHESES - 1)) * 8192.0 / 16777216.0;
  endfunction

  function automatic acq_config_t make_config(int which, logic [HYPOTHESES-1:0] enable, logic [15:0] factor);
    acq_config_t configuration;
    configuration = acq_reset_config();
    for (int k = 0; k < CODE_CHIPS; k++)
      configuration.code[k] = codes[which][k];
    for (int h = 0; h < HYPOTHESES; h++)
      configuration.step[h] = spaced_step(h);
    configuration.enable = enable;
    configuration.factor = factor;
    return configuration;
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  bit          source_enable     = 1'b0;
  int          gap_percent       = 0;
  int          spacing        [];
  int          offered           = 0;
  logic [7:0]  accepted_data  [$];
  longint      accepted_cycle [$];
  int          accepted_epoch [$];
  longint      last_accept_cycle = -1;
  int          last_accept_epoch = -1;
  bit          require_full_rate = 1'b0;
  int          full_rate_count   = 0;
  longint      full_rate_first   = -1;
  longint      full_rate_last    = -1;

  always @(posedge clk) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;

    if (accepted) begin
      accepted_data.push_back(s_axis_tdata);
      accepted_cycle.push_back(clk_edges);
      accepted_epoch.push_back(epoch);
      epoch_accepted++;
      offered++;

      // Frame spacing
      if (last_accept_epoch == epoch && clk_edges - last_accept_cycle < FRAME_CYCLES)
        fail($sformatf("samples accepted %0d cycles apart", clk_edges - last_accept_cycle));
      if (require_full_rate && last_accept_epoch == epoch) begin
        if (clk_edges - last_accept_cycle != FRAME_CYCLES)
          fail($sformatf("always-valid source served after %0d cycles, not %0d",
                         clk_edges - last_accept_cycle, FRAME_CYCLES));
        if (full_rate_first < 0)
          full_rate_first = last_accept_cycle;
        full_rate_last = clk_edges;
        full_rate_count++;
      end
      last_accept_cycle = clk_edges;
      last_accept_epoch = epoch;
    end

    // AXI4-Stream source: valid and data are held until the transfer
    if (s_axis_tvalid && !accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (source_enable && offered < stream_length &&
                 !(gap_percent > 0 && random_below(source_state, 100) < gap_percent) &&
                 !held_by_spacing()) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= stream[offered];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 8'(next_random(source_state));
    end
  end

  // With spacing set, sample m is offered so that it is accepted spacing[m] edges after sample m - 1
  function automatic bit held_by_spacing();
    if (offered >= spacing.size() || last_accept_epoch != epoch)
      return 1'b0;
    return clk_edges - last_accept_cycle < spacing[offered] - 1;
  endfunction

  task automatic wait_samples(int count);
    int limit;
    limit = 0;
    while (epoch_accepted < count) begin
      @(posedge clk);
      limit++;
      if (limit > (count + 8) * FRAME_CYCLES * 4 + 2000) begin
        fail($sformatf("only %0d of %0d samples accepted", epoch_accepted, count));
        finish_test();
      end
    end
  endtask

  task automatic stop_source();
    source_enable = 1'b0;
    @(posedge clk);
    while (s_axis_tvalid)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Descriptor sink and output monitors
  // ==========================================================================

  typedef enum int { SINK_READY, SINK_HOLD, SINK_RANDOM } sink_mode_t;

  sink_mode_t  sink_mode           = SINK_READY;
  int          sink_percent        = 50;
  int          sink_stall          = 0;
  logic [63:0] received      [$];
  int          received_epoch [$];
  longint      received_cycle [$];
  longint      flag_cycle    [$];
  int          flag_epoch    [$];
  bit          flag_previous       = 1'b0;
  bit          hold_pending        = 1'b0;
  logic [63:0] hold_data           = '0;
  int          reset_low_edges     = 0;
  int          reset_high_edges    = 0;
  int          quiet_cycles        = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end

    if (monitor_on) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, det_flag}))
        fail("unknown value on a stream output");

      // Ports while the compute domain is held in reset
      if (reset_low_edges >= 4) begin
        if (s_axis_tready)
          fail("s_axis_tready high during the compute reset");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during the compute reset");
        if (det_flag)
          fail("det_flag high during the compute reset");
      end

      // Descriptor transfers
      if (m_axis_tvalid && m_axis_tready) begin
        received.push_back(m_axis_tdata);
        received_epoch.push_back(epoch);
        received_cycle.push_back(clk_edges);
        epoch_received++;
      end
      if (hold_pending && rst_n && reset_high_edges > 4) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the transfer");
        else if (m_axis_tdata !== hold_data)
          fail("m_axis_tdata changed while waiting for ready");
      end
      hold_pending = m_axis_tvalid && !m_axis_tready;
      hold_data    = m_axis_tdata;
      quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;

      // Flag pulses, stamped with the edge that raised them
      if (det_flag) begin
        if (flag_previous)
          fail("det_flag high for two cycles");
        flag_cycle.push_back(clk_edges - 1);
        flag_epoch.push_back(epoch);
      end
      flag_previous = det_flag;
    end

    // Backpressure
    case (sink_mode)
      SINK_READY:
        m_axis_tready <= 1'b1;
      SINK_HOLD:
        m_axis_tready <= 1'b0;
      default: begin
        if (sink_stall > 0) begin
          sink_stall--;
          m_axis_tready <= 1'b0;
        end else if (random_below(sink_state, 400) == 0) begin
          sink_stall = 60 + random_below(sink_state, 300);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= random_below(sink_state, 100) < sink_percent;
        end
      end
    endcase
  end

  // Fabric reset: the slave shows ready and OKAY from the first edge that sees it
  bit fabric_reset_previous = 1'b0;

  always @(posedge hclk) begin
    if (monitor_on && fabric_reset_previous) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("slave not ready and OKAY during the fabric reset");
    end
    fabric_reset_previous = !ahb_hresetn;
  end

  // ==========================================================================
  // AHB-Lite master and register expectations
  // ==========================================================================

  typedef enum int { STATE_CLEAR, STATE_SET, STATE_UNKNOWN } state_t;

  typedef enum int {
    REGISTER_NONE, REGISTER_ID, REGISTER_STATUS, REGISTER_APPLY, REGISTER_SNAPSHOT,
    REGISTER_ENABLE, REGISTER_FACTOR, REGISTER_APPLIED, REGISTER_COUNTER, REGISTER_STEP,
    REGISTER_CODE
  } register_t;

  typedef struct {
    bit          active;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          hold;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    int          allowed_waits;
    longint      stamp;
  } ahb_transfer_t;

  typedef struct {
    int          epoch;
    longint      sample;
    acq_config_t configuration;
  } apply_event_t;

  typedef struct {
    int          epoch;
    int          samples_low;
    int          samples_high;
    int          received_low;
    int          received_high;
    logic [31:0] value [4];
  } snapshot_t;

  ahb_transfer_t         ahb_list [$];

  logic [HYPOTHESES-1:0] mirror_enable;
  logic [15:0]           mirror_factor;
  logic [23:0]           mirror_step [HYPOTHESES];
  logic [31:0]           mirror_code [16];

  state_t                apply_busy          = STATE_CLEAR;
  state_t                snapshot_busy       = STATE_CLEAR;
  state_t                compute_reset_state = STATE_UNKNOWN;
  state_t                counters_valid      = STATE_CLEAR;
  longint                apply_sure_edge     = -10;
  longint                snapshot_sure_edge  = -10;
  longint                reset_sure_edge     = -10;
  longint                fabric_wait_edge    = -10;

  bit                    applied_known       = 1'b1;
  logic [31:0]           applied_value       = '0;
  logic [31:0]           applied_before      = '0;
  bit                    pending_apply       = 1'b0;
  bit                    apply_cleared       = 1'b0;
  acq_config_t           pending_config;
  int                    pending_low         = 0;
  int                    pending_high        = 0;
  bit                    pending_snapshot    = 1'b0;
  bit                    snapshot_cleared    = 1'b0;
  int                    snapshot_samples_low  = 0;
  int                    snapshot_samples_high = 0;
  int                    snapshot_received_low  = 0;
  int                    snapshot_received_high = 0;

  apply_event_t          apply_events [$];
  snapshot_t             snapshots    [$];
  logic [31:0]           counter_read [4];
  int                    final_snapshot = -1;
  int                    final_drops    = 0;

  function automatic void reset_mirror();
    mirror_enable = '0;
    mirror_factor = 16'(FACTOR_RESET);
    foreach (mirror_step[h])
      mirror_step[h] = '0;
    foreach (mirror_code[i])
      mirror_code[i] = '0;
  endfunction

  function automatic acq_config_t mirror_config();
    acq_config_t configuration;
    configuration = acq_reset_config();
    for (int k = 0; k < CODE_CHIPS; k++)
      configuration.code[k] = mirror_code[k / 16][2 * (k % 16) +: 2];
    for (int h = 0; h < HYPOTHESES; h++)
      configuration.step[h] = mirror_step[h];
    configuration.enable = mirror_enable;
    configuration.factor = mirror_factor;
    return configuration;
  endfunction

  function automatic register_t decode(logic [11:0] address, output int index);
    int word;
    word  = int'(address[11:2]);
    index = 0;
    case (word)
      0:  return REGISTER_ID;
      1:  return REGISTER_STATUS;
      2:  return REGISTER_APPLY;
      3:  return REGISTER_SNAPSHOT;
      4:  return REGISTER_ENABLE;
      5:  return REGISTER_FACTOR;
      6:  return REGISTER_APPLIED;
      8, 9, 10, 11: begin
        index = word - 8;
        return REGISTER_COUNTER;
      end
      default: begin
        if (word >= 16 && word < 16 + HYPOTHESES) begin
          index = word - 16;
          return REGISTER_STEP;
        end
        if (word >= 32 && word < 48) begin
          index = word - 32;
          return REGISTER_CODE;
        end
        return REGISTER_NONE;
      end
    endcase
  endfunction

  // 0 known clear, 1 known set, 2 either
  function automatic int level(state_t state, longint sure_edge, longint stamp);
    if (state == STATE_CLEAR)
      return 0;
    if (state == STATE_SET && stamp <= sure_edge)
      return 1;
    return 2;
  endfunction

  function automatic int handshake_write(int busy, int reset_level);
    if (busy == 1 || reset_level == 1)
      return 1;
    if (busy == 0 && reset_level == 0)
      return 0;
    return 2;
  endfunction

  function automatic logic [31:0] lane_mask(logic [2:0] size, logic [1:0] offset);
    case (size)
      3'd0:    return 32'h0000_00FF << (8 * offset);
      3'd1:    return 32'h0000_FFFF << (8 * offset);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void expect_transfer(int i, longint stamp);
    register_t kind;
    int        index;
    int        busy;
    int        reset_level;
    int        valid_level;

    ahb_list[i].stamp         = stamp;
    ahb_list[i].expect_error  = 0;
    ahb_list[i].expect_data   = '0;
    ahb_list[i].expect_mask   = '0;
    ahb_list[i].allowed_waits = (stamp <= fabric_wait_edge) ? 16 : 0;
    if (!ahb_list[i].active)
      return;

    kind        = decode(ahb_list[i].address, index);
    reset_level = level(compute_reset_state, reset_sure_edge, stamp);
    if (kind == REGISTER_NONE || ahb_list[i].size > 3'd2 ||
        (ahb_list[i].size == 3'd1 && ahb_list[i].address[0]) ||
        (ahb_list[i].size == 3'd2 && ahb_list[i].address[1:0] != 2'b00)) begin
      ahb_list[i].expect_error = 1;
      return;
    end

    if (ahb_list[i].write) begin
      case (kind)
        REGISTER_ID, REGISTER_STATUS, REGISTER_APPLIED, REGISTER_COUNTER:
          ahb_list[i].expect_error = 1;
        REGISTER_APPLY: begin
          busy = level(apply_busy, apply_sure_edge, stamp);
          ahb_list[i].expect_error = handshake_write(busy, reset_level);
        end
        REGISTER_SNAPSHOT: begin
          busy = level(snapshot_busy, snapshot_sure_edge, stamp);
          ahb_list[i].expect_error = handshake_write(busy, reset_level);
        end
        default:
          ahb_list[i].expect_error = level(apply_busy, apply_sure_edge, stamp);
      endcase
      return;
    end

    ahb_list[i].expect_mask = 32'hFFFF_FFFF;
    case (kind)
      REGISTER_ID:
        ahb_list[i].expect_data = IDENTITY;
      REGISTER_STATUS: begin
        int levels [4];
        levels[0] = level(apply_busy, apply_sure_edge, stamp);
        levels[1] = level(snapshot_busy, snapshot_sure_edge, stamp);
        levels[2] = reset_level;
        levels[3] = level(counters_valid, 64'h7FFF_FFFF_FFFF_FFFF, stamp);
        // A snapshot in flight may complete before this read is sampled
        if (pending_snapshot && counters_valid == STATE_CLEAR && reset_level == 0)
          levels[3] = 2;
        for (int b = 0; b < 4; b++) begin
          if (levels[b] == 2)
            ahb_list[i].expect_mask[b] = 1'b0;
          else
            ahb_list[i].expect_data[b] = (levels[b] == 1);
        end
      end
      REGISTER_APPLY, REGISTER_SNAPSHOT:
        ahb_list[i].expect_data = '0;
      REGISTER_ENABLE:
        ahb_list[i].expect_data = 32'(mirror_enable);
      REGISTER_FACTOR:
        ahb_list[i].expect_data = 32'(mirror_factor);
      REGISTER_STEP:
        ahb_list[i].expect_data = 32'(mirror_step[index]);
      REGISTER_CODE:
        ahb_list[i].expect_data = mirror_code[index];
      REGISTER_APPLIED: begin
        if (applied_known)
          ahb_list[i].expect_data = applied_value;
        else
          ahb_list[i].expect_mask = '0;
      end
      REGISTER_COUNTER: begin
        valid_level = level(counters_valid, 64'h7FFF_FFFF_FFFF_FFFF, stamp);
        if (valid_level != 0)
          ahb_list[i].expect_mask = '0;
      end
      default: ;
    endcase
  endfunction

  function automatic string describe(int i);
    return $sformatf("%s size %0d at 0x%03h", ahb_list[i].write ? "write" : "read",
                     ahb_list[i].size, ahb_list[i].address);
  endfunction

  function automatic void complete_transfer(int i, bit error_first, longint stamp);
    register_t   kind;
    int          index;
    logic [31:0] mask;
    logic [31:0] merged;

    // Response protocol
    if (ahb_list[i].error) begin
      if (!(ahb_list[i].waits == 1 && error_first))
        fail($sformatf("%s: ERROR response not in the two-cycle form", describe(i)));
    end else if (ahb_list[i].waits > ahb_list[i].allowed_waits) begin
      fail($sformatf("%s: %0d wait states", describe(i), ahb_list[i].waits));
    end
    if (!ahb_list[i].active)
      return;
    if (ahb_list[i].expect_error != 2 && ahb_list[i].error != ahb_list[i].expect_error)
      fail($sformatf("%s: response %s, expected %s", describe(i), ahb_list[i].error ? "ERROR" : "OKAY",
                     ahb_list[i].expect_error ? "ERROR" : "OKAY"));
    if (ahb_list[i].error || ahb_list[i].write) begin
      if (ahb_list[i].rdata !== 32'h0)
        fail($sformatf("%s: hrdata 0x%08h, expected 0", describe(i), ahb_list[i].rdata));
    end else if ((ahb_list[i].rdata & ahb_list[i].expect_mask) !== (ahb_list[i].expect_data & ahb_list[i].expect_mask)) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", describe(i), ahb_list[i].rdata,
                     ahb_list[i].expect_data, ahb_list[i].expect_mask));
    end
    if (ahb_list[i].error)
      return;

    kind = decode(ahb_list[i].address, index);
    mask = lane_mask(ahb_list[i].size, ahb_list[i].address[1:0]);
    if (ahb_list[i].write) begin
      case (kind)
        REGISTER_ENABLE: begin
          merged        = (32'(mirror_enable) & ~mask) | (ahb_list[i].wdata & mask);
          mirror_enable = merged[HYPOTHESES-1:0];
        end
        REGISTER_FACTOR: begin
          merged        = (32'(mirror_factor) & ~mask) | (ahb_list[i].wdata & mask);
          mirror_factor = merged[15:0];
        end
        REGISTER_STEP: begin
          merged             = (32'(mirror_step[index]) & ~mask) | (ahb_list[i].wdata & mask);
          mirror_step[index] = merged[23:0];
        end
        REGISTER_CODE:
          mirror_code[index] = (mirror_code[index] & ~mask) | (ahb_list[i].wdata & mask);
        REGISTER_APPLY: begin
          apply_busy      = STATE_SET;
          apply_sure_edge = stamp + 2;
          pending_apply   = 1'b1;
          apply_cleared   = 1'b0;
          pending_config  = mirror_config();
          pending_low     = epoch_accepted;
          applied_before  = applied_value;
          applied_known   = 1'b0;
        end
        REGISTER_SNAPSHOT: begin
          snapshot_busy         = STATE_SET;
          snapshot_sure_edge    = stamp + 2;
          if (counters_valid == STATE_CLEAR)
            counters_valid = STATE_UNKNOWN;
          pending_snapshot      = 1'b1;
          snapshot_cleared      = 1'b0;
          snapshot_samples_low  = epoch_accepted;
          snapshot_received_low = epoch_received;
        end
        default: ;
      endcase
      return;
    end

    case (kind)
      REGISTER_STATUS: begin
        if (!ahb_list[i].rdata[0]) begin
          if (pending_apply) begin
            pending_apply = 1'b0;
            apply_cleared = 1'b1;
            pending_high  = epoch_accepted;
          end
          apply_busy = STATE_CLEAR;
        end
        if (!ahb_list[i].rdata[1]) begin
          if (pending_snapshot) begin
            pending_snapshot       = 1'b0;
            snapshot_cleared       = 1'b1;
            snapshot_samples_high  = epoch_accepted;
            snapshot_received_high = epoch_received;
            if (compute_reset_state == STATE_CLEAR)
              counters_valid = STATE_SET;
          end
          snapshot_busy = STATE_CLEAR;
        end
        if (!ahb_list[i].rdata[2] && rst_n && compute_reset_state != STATE_CLEAR &&
            level(compute_reset_state, reset_sure_edge, ahb_list[i].stamp) == 2)
          compute_reset_state = STATE_CLEAR;
      end
      REGISTER_APPLIED: begin
        if (apply_cleared) begin
          apply_event_t event_record;
          apply_cleared = 1'b0;
          if (ahb_list[i].rdata < pending_low || ahb_list[i].rdata > pending_high)
            fail($sformatf("apply sample %0d outside %0d to %0d", ahb_list[i].rdata, pending_low, pending_high));
          event_record.epoch         = epoch;
          event_record.sample        = ahb_list[i].rdata;
          event_record.configuration = pending_config;
          apply_events.push_back(event_record);
        end
        applied_known = 1'b1;
        applied_value = ahb_list[i].rdata;
      end
      REGISTER_COUNTER:
        counter_read[index] = ahb_list[i].rdata;
      default: ;
    endcase
  endfunction

  // Inputs change 1 ns after an edge, never on it
  localparam real DRIVE_DELAY = 1.0;

  function automatic void drive_address(int i);
    ahb_hsel   = ahb_list[i].select;
    ahb_haddr  = ahb_list[i].address;
    ahb_htrans = ahb_list[i].trans;
    ahb_hwrite = ahb_list[i].write;
    ahb_hsize  = ahb_list[i].size;
  endfunction

  function automatic void drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'(next_random(stimulus_state));
  endfunction

  task automatic align_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Runs the queued transfers back to back, each address phase overlapping the previous data phase.
  // With aligned set the caller has just passed an edge, so the first address meets the next one.
  int ahb_requests = 0;
  int ahb_served   = 0;
  bit ahb_aligned  = 1'b0;

  task automatic ahb_run(bit aligned = 1'b0);
    ahb_aligned = aligned;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  initial forever begin
    wait (ahb_requests != ahb_served);
    ahb_serve(ahb_aligned);
    ahb_served++;
  end

  task automatic ahb_serve(bit aligned);
    int     next;
    int     in_data;
    int     hold_left;
    bit     error_first;
    longint stamp;
    int     guard;

    if (ahb_list.size() == 0)
      return;
    if (!aligned)
      align_hclk();
    next        = 0;
    in_data     = -1;
    error_first = 1'b0;
    guard       = 0;
    drive_address(0);
    hold_left        = ahb_list[0].hold;
    other_slave_wait = (hold_left > 0);

    while (next < ahb_list.size() || in_data >= 0) begin
      @(posedge hclk);
      stamp = hclk_edges;
      guard++;
      if (guard > 64 * ahb_list.size() + 64) begin
        fail("AHB transfer never completed");
        finish_test();
      end

      // Data phase, sampled at the edge
      if (in_data >= 0) begin
        if (ahb_hreadyout) begin
          ahb_list[in_data].error = ahb_hresp;
          ahb_list[in_data].rdata = ahb_hrdata;
          complete_transfer(in_data, error_first, stamp);
          in_data = -1;
        end else begin
          ahb_list[in_data].waits++;
          error_first = ahb_hresp;
        end
      end

      // Address phase, sampled at the edge
      if (next < ahb_list.size()) begin
        if (hold_left > 0) begin
          hold_left--;
          #(DRIVE_DELAY);
        end else if (ahb_hreadyout) begin
          expect_transfer(next, stamp);
          ahb_list[next].waits = 0;
          error_first          = 1'b0;
          if (ahb_list[next].select)
            in_data = next;
          #(DRIVE_DELAY);
          if (ahb_list[next].write)
            ahb_hwdata = ahb_list[next].wdata;
          else
            ahb_hwdata = next_random(stimulus_state);
          next++;
          if (next < ahb_list.size()) begin
            drive_address(next);
            hold_left = ahb_list[next].hold;
          end else begin
            drive_idle();
          end
        end else begin
          #(DRIVE_DELAY);
        end
      end else begin
        #(DRIVE_DELAY);
      end
      other_slave_wait = (hold_left > 0);
    end
  endtask

  // ==========================================================================
  // Transfer lists
  // ==========================================================================

  function automatic void queue_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                         logic [2:0] size = 3'd2, int hold = 0);
    ahb_transfer_t transfer;
    transfer         = '{default: '0};
    transfer.active  = 1'b1;
    transfer.select  = 1'b1;
    transfer.trans   = 2'b10;
    transfer.write   = write;
    transfer.size    = size;
    transfer.address = address;
    transfer.wdata   = data;
    transfer.hold    = hold;
    ahb_list.push_back(transfer);
  endfunction

  function automatic void queue_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    queue_transfer(1'b1, address, data, size);
  endfunction

  function automatic void queue_read(logic [11:0] address, logic [2:0] size = 3'd2);
    queue_transfer(1'b0, address, 32'h0, size);
  endfunction

  // An IDLE or BUSY transfer with the slave selected
  function automatic void queue_idle(logic [1:0] trans, logic [11:0] address);
    ahb_transfer_t transfer;
    transfer         = '{default: '0};
    transfer.select  = 1'b1;
    transfer.trans   = trans;
    transfer.write   = 1'b1;
    transfer.address = address;
    transfer.size    = 3'd2;
    transfer.wdata   = 32'hFFFF_FFFF;
    ahb_list.push_back(transfer);
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    ahb_list.delete();
    queue_read(address);
    ahb_run();
    value = ahb_list[0].rdata;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit error);
    ahb_list.delete();
    queue_write(address, data);
    ahb_run();
    error = ahb_list[0].error;
  endtask

  task automatic wait_status_clear(logic [3:0] mask);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if ((status[3:0] & mask) == 4'b0000)
        return;
      wait_hclk(2);
    end
    fail($sformatf("STATUS bits 0x%01h never cleared", mask));
    finish_test();
  endtask

  // Writes a whole configuration back to back and applies it; returns the apply sample
  int          apply_requests = 0;
  int          apply_served   = 0;
  acq_config_t apply_request_config;
  longint      apply_result_sample;

  task automatic apply_configuration(acq_config_t configuration, output longint sample);
    apply_request_config = configuration;
    apply_requests++;
    wait (apply_served == apply_requests);
    sample = apply_result_sample;
  endtask

  initial forever begin
    wait (apply_requests != apply_served);
    apply_serve(apply_request_config, apply_result_sample);
    apply_served++;
  end

  task automatic apply_serve(acq_config_t configuration, output longint sample);
    logic [31:0] value;
    ahb_list.delete();
    for (int i = 0; i < 16; i++) begin
      logic [31:0] word;
      for (int j = 0; j < 16; j++)
        word[2 * j +: 2] = configuration.code[16 * i + j];
      queue_write(ADDRESS_CODE + 12'(4 * i), word);
    end
    for (int h = 0; h < HYPOTHESES; h++)
      queue_write(ADDRESS_STEP + 12'(4 * h), {8'(next_random(stimulus_state)), configuration.step[h]});
    queue_write(ADDRESS_FACTOR, {16'(next_random(stimulus_state)), configuration.factor});
    queue_write(ADDRESS_ENABLE, 32'(configuration.enable));
    queue_write(ADDRESS_APPLY, 32'h1);
    ahb_run();
    foreach (ahb_list[i]) begin
      if (ahb_list[i].error) begin
        fail($sformatf("configuration %s refused", describe(i)));
        finish_test();
      end
    end
    wait_status_clear(4'b0001);
    read_register(ADDRESS_APPLIED, value);
    sample = value;
  endtask

  task automatic take_snapshot(bit final_check);
    snapshot_t record;
    bit        error;
    write_register(ADDRESS_SNAPSHOT, 32'h1, error);
    if (error) begin
      fail("SNAPSHOT refused");
      finish_test();
    end
    wait_status_clear(4'b0010);
    ahb_list.delete();
    queue_read(ADDRESS_SAMPLES);
    queue_read(ADDRESS_DETECTIONS);
    queue_read(ADDRESS_DROPS);
    queue_read(ADDRESS_DESCRIPTORS);
    queue_read(ADDRESS_STATUS);
    ahb_run();
    record.epoch         = epoch;
    record.samples_low   = snapshot_samples_low;
    record.samples_high  = snapshot_samples_high;
    record.received_low  = snapshot_received_low;
    record.received_high = snapshot_received_high;
    for (int c = 0; c < 4; c++)
      record.value[c] = ahb_list[c].rdata;
    if (!ahb_list[4].rdata[3])
      fail("counters valid clear after a snapshot");
    snapshots.push_back(record);
    if (final_check)
      final_snapshot = snapshots.size() - 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both();
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    reset_mirror();
    wait_clk(RESET_CYCLES);
    align_hclk();
    ahb_hresetn = 1'b1;
    #(clock_period * 0.41);
    rst_n = 1'b1;
    compute_reset_state = STATE_UNKNOWN;
    wait_clk(4);
    monitor_on = 1'b1;
  endtask

  // rst_n falls between clock edges, as an outside reset would
  task automatic compute_reset_assert();
    #(clock_period * 0.37);
    rst_n = 1'b0;
    epoch_reset_fall[epoch] = clk_edges;
    compute_reset_state     = STATE_UNKNOWN;
    counters_valid          = STATE_UNKNOWN;
    if (pending_apply) begin
      pending_apply = 1'b0;
      applied_known = 1'b1;
      applied_value = applied_before;
    end
    apply_cleared    = 1'b0;
    pending_snapshot = 1'b0;
    if (apply_busy != STATE_CLEAR)
      apply_busy = STATE_UNKNOWN;
    if (snapshot_busy != STATE_CLEAR)
      snapshot_busy = STATE_UNKNOWN;
  endtask

  // Called once the reset has been low long enough to reach the fabric status
  function automatic void compute_reset_settled();
    compute_reset_state = STATE_SET;
    reset_sure_edge     = 64'h7FFF_FFFF_FFFF_FFFF;
    counters_valid      = STATE_CLEAR;
    apply_busy          = STATE_CLEAR;
    snapshot_busy       = STATE_CLEAR;
  endfunction

  function automatic void compute_reset_release();
    rst_n           = 1'b1;
    epoch++;
    epoch_accepted  = 0;
    epoch_received  = 0;
    reset_sure_edge = hclk_edges + 1;
  endfunction

  function automatic void fabric_reset_mirror(bit apply_was_pending);
    reset_mirror();
    apply_busy          = STATE_CLEAR;
    snapshot_busy       = STATE_CLEAR;
    counters_valid      = STATE_CLEAR;
    compute_reset_state = STATE_CLEAR;
    applied_known       = 1'b1;
    applied_value       = '0;
    pending_apply       = 1'b0;
    apply_cleared       = 1'b0;
    pending_snapshot    = 1'b0;
    snapshot_cleared    = 1'b0;
    if (apply_was_pending)
      fabric_wait_edge = hclk_edges + 6;
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  longint largest_latency = 0;
  int     total_expected  = 0;
  int     total_flags     = 0;

  function automatic int count_received(int e);
    int count;
    count = 0;
    foreach (received_epoch[i])
      if (received_epoch[i] == e)
        count++;
    return count;
  endfunction

  function automatic string describe_candidate(acq_candidate_t candidate);
    return $sformatf("lag %0d h %0d P %0d over %0d shift %0d values %0d/%0d/%0d/%0d/%0d timing %0d frequency %0d",
                     candidate.lag, candidate.hypothesis, candidate.power, candidate.threshold,
                     candidate.shift, candidate.centre,
                     candidate.earlier, candidate.later, candidate.lower, candidate.upper,
                     candidate.fine_timing, candidate.fine_frequency);
  endfunction

  function automatic string describe_descriptor(logic [63:0] value);
    return $sformatf("lag %0d h %0d shift %0d timing %0d frequency %0d gap %0d level %0d", value[31:0],
                     value[34:32], value[38:35], $signed(value[47:39]), $signed(value[56:48]), value[GAP_BIT],
                     value[63:58]);
  endfunction

  // Candidates of the last epoch checked, whether each entered the queue, and the flag of each lag
  acq_candidate_t checked_candidates [$];
  bit             checked_entered    [$];
  longint         checked_flag_cycle [longint];

  function automatic void check_epoch_flags(int e, acq_reference reference, longint cycles [$]);
    longint observed [$];
    int     k;
    bit     ended_by_reset;
    longint reset_cycle;

    checked_flag_cycle.delete();
    foreach (flag_cycle[i])
      if (flag_epoch[i] == e)
        observed.push_back(flag_cycle[i]);
    ended_by_reset = epoch_reset_fall.exists(e);
    reset_cycle    = ended_by_reset ? epoch_reset_fall[e] : 0;

    k = 0;
    foreach (reference.flagged_lags[j]) begin
      longint lag;
      longint pause;
      longint earliest;
      longint latest;
      bit     required;
      lag      = reference.flagged_lags[j];
      pause    = cycles[lag + 1] - cycles[lag] - FRAME_CYCLES;
      earliest = cycles[lag + 1] + 1;
      latest   = cycles[lag] + LATENCY_LIMIT + (pause > 0 ? pause : 0);
      required = !ended_by_reset || latest < reset_cycle;
      if (k < observed.size() && observed[k] >= earliest && observed[k] <= latest) begin
        if (observed[k] - cycles[lag] > largest_latency)
          largest_latency = observed[k] - cycles[lag];
        checked_flag_cycle[lag] = observed[k];
        k++;
      end else if (required) begin
        if (k < observed.size())
          fail($sformatf("epoch %0d: det_flag for lag %0d (sample at cycle %0d) expected in cycles %0d to %0d, next pulse at %0d",
                         e, lag, cycles[lag], earliest, latest, observed[k]));
        else
          fail($sformatf("epoch %0d: no det_flag for lag %0d (sample at cycle %0d)", e, lag, cycles[lag]));
        return;
      end
    end
    if (k < observed.size())
      fail($sformatf("epoch %0d: %0d det_flag pulses beyond the %0d expected, first at cycle %0d",
                     e, observed.size() - k, reference.flagged_lags.size(), observed[k]));
    total_flags += observed.size();
  endfunction

  // Gap bit expected on each matched descriptor, and whether the last candidate dropped before it
  // lies on another lag, so that whole frames separate that drop from the entry
  typedef struct {
    int epoch;
    bit gap;
    bit apart;
  } gap_record_t;

  gap_record_t gap_records [$];

  // Dropped candidates are the expected ones that the matching skips. The gap bit is masked for
  // the match and must then be set exactly on the first descriptor after one or more drops.
  function automatic int check_epoch_descriptors(int e, acq_reference reference);
    localparam logic [63:0] MATCH_MASK = ~(64'd1 << GAP_BIT);
    int          position;
    int          matched;
    int          skipped;
    longint      dropped_lag;
    gap_record_t record;
    position    = 0;
    matched     = 0;
    dropped_lag = -1;
    checked_candidates = reference.candidates;
    checked_entered.delete();
    foreach (checked_candidates[j])
      checked_entered.push_back(1'b0);
    foreach (received[i]) begin
      if (received_epoch[i] != e)
        continue;
      skipped = 0;
      while (position < reference.candidates.size() &&
             (reference.candidates[position].descriptor & MATCH_MASK) !== (received[i] & MATCH_MASK)) begin
        dropped_lag = reference.candidates[position].lag;
        position++;
        skipped++;
      end
      if (position == reference.candidates.size()) begin
        fail($sformatf("epoch %0d: descriptor %0d (%s) is not among the expected ones in order",
                       e, matched, describe_descriptor(received[i])));
        for (int j = 0; j < reference.candidates.size(); j++)
          if (reference.candidates[j].lag == longint'(received[i][31:0]))
            $display("         expected %s", describe_candidate(reference.candidates[j]));
        return -1;
      end
      if (received[i][GAP_BIT] !== (skipped > 0))
        fail($sformatf("epoch %0d: descriptor %0d (%s) has gap %0b after %0d dropped candidates",
                       e, matched, describe_descriptor(received[i]), received[i][GAP_BIT], skipped));
      record.epoch = e;
      record.gap   = skipped > 0;
      record.apart = skipped > 0 && dropped_lag != reference.candidates[position].lag;
      gap_records.push_back(record);
      checked_entered[position] = 1'b1;
      position++;
      matched++;
    end
    return reference.candidates.size() - matched;
  endfunction

  task automatic check_results();
    acq_reference reference;
    int           pointer;
    reference = new();
    pointer   = 0;

    for (int e = 0; e <= epoch; e++) begin
      logic [7:0] samples [$];
      longint     cycles  [$];
      int         missing;

      foreach (accepted_data[i]) begin
        if (accepted_epoch[i] == e) begin
          samples.push_back(accepted_data[i]);
          cycles.push_back(accepted_cycle[i]);
        end
      end

      // Reference run of the epoch
      reference.reset();
      for (int n = 0; n < samples.size(); n++) begin
        while (pointer < apply_events.size() && apply_events[pointer].epoch == e &&
               apply_events[pointer].sample <= n) begin
          if (apply_events[pointer].sample < n)
            fail($sformatf("epoch %0d: apply sample %0d already processed", e, apply_events[pointer].sample));
          reference.apply(apply_events[pointer].configuration);
          pointer++;
        end
        reference.push_sample(samples[n]);
      end
      while (pointer < apply_events.size() && apply_events[pointer].epoch == e)
        pointer++;
      total_expected += reference.candidates.size();
      $display("epoch %0d: %0d samples, %0d candidates on %0d lags, %0d descriptors received",
               e, samples.size(), reference.candidates.size(), reference.flagged_lags.size(),
               count_received(e));

      if ($test$plusargs("list"))
        foreach (reference.candidates[i])
          $display("expected %s", describe_candidate(reference.candidates[i]));
      check_epoch_flags(e, reference, cycles);
      missing = check_epoch_descriptors(e, reference);

      // Counters against the reference
      foreach (snapshots[s]) begin
        if (snapshots[s].epoch != e)
          continue;
        if (snapshots[s].value[0] < snapshots[s].samples_low || snapshots[s].value[0] > snapshots[s].samples_high)
          fail($sformatf("SAMPLES %0d outside %0d to %0d", snapshots[s].value[0], snapshots[s].samples_low,
                         snapshots[s].samples_high));
        if (snapshots[s].value[3] < snapshots[s].received_low || snapshots[s].value[3] > snapshots[s].received_high)
          fail($sformatf("DESCRIPTORS %0d outside %0d to %0d", snapshots[s].value[3], snapshots[s].received_low,
                         snapshots[s].received_high));
        if (snapshots[s].value[1] > reference.candidates.size())
          fail($sformatf("DETECTIONS %0d above the %0d candidates", snapshots[s].value[1], reference.candidates.size()));
        if (s == final_snapshot) begin
          if (snapshots[s].value[1] != reference.candidates.size())
            fail($sformatf("DETECTIONS %0d, expected %0d", snapshots[s].value[1], reference.candidates.size()));
          if (missing >= 0 && snapshots[s].value[2] != missing)
            fail($sformatf("DROPS %0d, but %0d descriptors are missing", snapshots[s].value[2], missing));
          final_drops = snapshots[s].value[2];
        end
      end
    end
    if (final_snapshot < 0)
      fail("no final snapshot");
  endtask

  // Source stopped, queue emptied, then a snapshot whose counters must be exact
  int drain_requests = 0;
  int drain_served   = 0;

  task automatic drain_and_check();
    drain_requests++;
    wait (drain_served == drain_requests);
  endtask

  initial forever begin
    wait (drain_requests != drain_served);
    drain_serve();
    drain_served++;
  end

  task automatic drain_serve();
    int guard;
    stop_source();
    sink_mode = SINK_READY;
    wait_clk(LATENCY_LIMIT + 40);
    guard = 0;
    while (quiet_cycles < 200) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("descriptor port never went quiet");
        finish_test();
      end
    end
    take_snapshot(1'b1);
    check_results();
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  task automatic check_reset_registers();
    ahb_list.delete();
    queue_read(ADDRESS_ID);
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_FACTOR);
    queue_read(ADDRESS_APPLIED);
    queue_read(ADDRESS_APPLY);
    queue_read(ADDRESS_SNAPSHOT);
    queue_read(ADDRESS_SAMPLES);
    queue_read(ADDRESS_DETECTIONS);
    queue_read(ADDRESS_DROPS);
    queue_read(ADDRESS_DESCRIPTORS);
    for (int h = 0; h < HYPOTHESES; h++)
      queue_read(ADDRESS_STEP + 12'(4 * h));
    for (int i = 0; i < 16; i++)
      queue_read(ADDRESS_CODE + 12'(4 * i));
    ahb_run();
    wait_status_clear(4'b1111);
  endtask

  task automatic start(logic [HYPOTHESES-1:0] enable, logic [15:0] factor);
    longint sample;
    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);
    apply_configuration(make_config(0, enable, factor), sample);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  slot;
    real cycles_per_sample;
    start('1, 16'h1400);
    new_stream(2600);
    add_noise(1.5, 0, 2599);
    slot = 0;
    for (int peak = 1100; peak < 2500; peak += 370) begin
      for (int b = 0; b < 3; b++) begin
        real position;
        position = (random_below(stimulus_state, 1000) / 1000.0) * (HYPOTHESES - 1);
        add_burst(peak + random_below(stimulus_state, 9) + 17 * b, 2.2 + 0.3 * b,
                  spaced_frequency(position), random_uniform() * 6.283, 0, 90);
      end
      slot++;
    end
    quantize_stream();

    sink_mode         = SINK_RANDOM;
    sink_percent      = 60;
    require_full_rate = 1'b1;
    source_enable     = 1'b1;
    wait_samples(1600);
    take_snapshot(1'b0);
    wait_samples(stream_length);
    require_full_rate = 1'b0;
    drain_and_check();

    cycles_per_sample = real'(full_rate_last - full_rate_first) / real'(full_rate_count);
    $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
    $display("FIGURE detect_latency_cycles %0d", largest_latency);
    if (total_expected == 0)
      fail("the workload produced no detection");
  endtask

  // ==========================================================================
  // Test: partial
  // ==========================================================================

  task automatic test_partial();
    start(6'b010010, 16'h1400);
    new_stream(1900);
    add_noise(1.5, 0, 1899);
    add_burst(1080, 2.5, spaced_frequency(1.2), 0.3, 0, 60);
    add_burst(1200, 2.5, spaced_frequency(4.0), 1.1, 0, 60);
    add_burst(1420, 2.8, spaced_frequency(2.4), 2.0, 0, 60);
    add_burst(1423, 2.2, spaced_frequency(3.5), 0.7, 0, 60);
    add_burst(1700, 2.5, spaced_frequency(0.0), 0.1, 0, 60);
    quantize_stream();

    sink_mode     = SINK_RANDOM;
    sink_percent  = 70;
    gap_percent   = 3;
    source_enable = 1'b1;
    wait_samples(stream_length);
    drain_and_check();
    if (total_expected == 0)
      fail("partial load produced no detection");
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    longint sample;
    start('1, 16'h1400);
    if (apply_events.size() != 1 || apply_events[0].sample != 0)
      fail("apply without input did not take sample 0");
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      if (!s_axis_tready)
        fail("s_axis_tready low with no frame running");
      if (m_axis_tvalid || det_flag)
        fail("output activity without input");
    end
    apply_configuration(make_config(1, 6'b001100, 16'h0400), sample);
    if (sample != 0)
      fail($sformatf("idle apply took sample %0d, expected 0", sample));
    wait_clk(500);
    drain_and_check();
    if (snapshots[final_snapshot].value[0] != 0)
      fail("samples counted without input");
  endtask

  // ==========================================================================
  // Test: reset_compute
  // ==========================================================================

  task automatic test_reset_compute();
    longint      sample;
    logic [31:0] value;
    bit          error;
    longint      applied_first;

    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);
    new_stream(3000);
    add_noise(1.5, 0, 2999);
    add_burst(1060, 2.6, spaced_frequency(1.4), 0.0, 0, 40);
    add_burst(1090, 2.6, spaced_frequency(3.7), 0.5, 0, 40);
    add_burst(2350, 2.6, spaced_frequency(2.2), 1.0, 0, 40);
    add_burst(2680, 2.6, spaced_frequency(4.6), 1.5, 0, 40);
    add_burst(2690, 2.4, spaced_frequency(0.3), 2.5, 0, 40);
    quantize_stream();

    // Epoch 0: applied while samples flow
    sink_mode     = SINK_READY;
    source_enable = 1'b1;
    wait_samples(5);
    apply_configuration(make_config(0, '1, 16'h1400), sample);
    applied_first = sample;
    wait_samples(1050);
    sink_mode = SINK_HOLD;
    wait_samples(1098);

    // Reset in mid-traffic, source still valid and descriptors waiting
    compute_reset_assert();
    wait_clk(22);
    compute_reset_settled();
    ahb_list.delete();
    queue_write(ADDRESS_APPLY, 32'h1);
    queue_write(ADDRESS_SNAPSHOT, 32'h1);
    queue_read(ADDRESS_STATUS);
    queue_read(ADDRESS_SAMPLES);
    queue_read(ADDRESS_ENABLE);
    ahb_run();
    wait_clk(20);
    sink_mode = SINK_READY;

    // Access and sample in the first cycle after the reset
    ahb_list.delete();
    queue_write(ADDRESS_APPLY, 32'h1);
    queue_read(ADDRESS_STATUS);
    align_hclk();
    compute_reset_release();
    ahb_run(1'b1);
    wait_status_clear(4'b0100);

    // Epoch 1: all hypotheses disabled; an apply left pending by a pause is dropped by a reset
    wait_samples(100);
    stop_source();
    write_register(ADDRESS_APPLY, 32'h1, error);
    if (error)
      fail("APPLY refused after the compute reset");
    wait_clk(12);
    compute_reset_assert();
    wait_clk(22);
    compute_reset_settled();
    read_register(ADDRESS_STATUS, value);
    read_register(ADDRESS_APPLIED, value);
    if (value != applied_first)
      fail($sformatf("APPLIED_SAMPLE %0d after a dropped apply, expected %0d", value, applied_first));
    wait_clk(20);
    compute_reset_release();
    source_enable = 1'b1;
    wait_status_clear(4'b0100);

    // Epoch 2: applied late, so an early detection would show a late load
    wait_samples(300);
    apply_configuration(make_config(0, '1, 16'h1400), sample);
    sink_mode    = SINK_RANDOM;
    sink_percent = 50;
    wait_samples(stream_length - offered + epoch_accepted);
    drain_and_check();
  endtask

  // ==========================================================================
  // Test: reset_fabric
  // ==========================================================================

  task automatic test_reset_fabric();
    longint      sample;
    logic [31:0] value;
    bit          error;

    start('1, 16'h1400);
    new_stream(2000);
    add_noise(1.5, 0, 1999);
    add_burst(1100, 2.6, spaced_frequency(1.5), 0.0, 0, 40);
    add_burst(1450, 2.6, spaced_frequency(3.2), 0.4, 0, 40);
    add_burst(1800, 2.6, spaced_frequency(4.8), 0.9, 0, 40);
    add_burst(1805, 2.4, spaced_frequency(0.6), 1.9, 0, 40);
    quantize_stream();
    sink_mode     = SINK_RANDOM;
    sink_percent  = 60;
    source_enable = 1'b1;
    wait_samples(1150);

    // SNAPSHOT, then a write whose data phase meets the reset
    align_hclk();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_haddr  = ADDRESS_SNAPSHOT;
    align_hclk();
    ahb_hwdata = 32'h1;
    ahb_haddr  = ADDRESS_FACTOR;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("SNAPSHOT before the fabric reset not OKAY");
    #(DRIVE_DELAY);
    ahb_hwdata  = 32'h0000_0123;
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (5)
      align_hclk();
    fabric_reset_mirror(1'b0);

    // First cycle after the fabric reset
    ahb_list.delete();
    queue_read(ADDRESS_FACTOR);
    queue_read(ADDRESS_ID);
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_STEP);
    queue_read(ADDRESS_CODE);
    queue_read(ADDRESS_APPLIED);
    queue_read(ADDRESS_SAMPLES);
    ahb_hresetn = 1'b1;
    ahb_run(1'b1);
    wait_hclk(4);
    read_register(ADDRESS_STATUS, value);
    if (value != 32'h0)
      fail($sformatf("STATUS 0x%08h after the fabric reset, expected 0", value));

    // Same steps and enables with a new factor: nothing restarts
    apply_configuration(make_config(0, '1, 16'h1800), sample);
    take_snapshot(1'b0);

    // An apply left pending by a pause is dropped by a fabric reset
    wait_samples(1400);
    ahb_list.delete();
    for (int h = 0; h < HYPOTHESES; h++)
      queue_write(ADDRESS_STEP + 12'(4 * h), 32'(spaced_step(HYPOTHESES - 1 - h)));
    queue_write(ADDRESS_ENABLE, 32'h3);
    ahb_run();
    stop_source();
    ahb_list.delete();
    queue_write(ADDRESS_APPLY, 32'h1);
    ahb_run();
    if (ahb_list[0].error)
      fail("APPLY refused before the fabric reset");
    ahb_hresetn = 1'b0;
    repeat (5)
      align_hclk();
    fabric_reset_mirror(1'b1);
    ahb_list.delete();
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_STEP + 12'h4);
    ahb_hresetn = 1'b1;
    ahb_run(1'b1);
    source_enable = 1'b1;
    wait_hclk(4);
    wait_status_clear(4'b1111);
    apply_configuration(make_config(0, '1, 16'h1800), sample);
    wait_samples(stream_length - offered + epoch_accepted);
    drain_and_check();
  endtask

  // ==========================================================================
  // Test: apply
  // ==========================================================================

  task automatic test_apply();
    longint        sample;
    acq_config_t   second;
    int            resumed_at;
    bit            error;

    start(6'b101111, 16'h1400);
    new_stream(2700);
    add_noise(1.5, 0, 2699);
    add_burst(1100, 2.6, spaced_frequency(1.3), 0.0, 0, 40);
    add_burst(1180, 2.6, spaced_frequency(4.0), 0.7, 0, 40);
    add_burst(1800, 2.6, spaced_frequency(1.0), 1.4, 1, 40);
    add_burst(1850, 2.6, spaced_frequency(5.0), 1.4, 1, 40);
    add_burst(2330, 2.6, spaced_frequency(4.1), 2.1, 1, 40);
    add_burst(2560, 2.6, spaced_frequency(0.2), 2.8, 1, 40);
    quantize_stream();
    sink_mode         = SINK_RANDOM;
    sink_percent      = 70;
    require_full_rate = 1'b1;
    source_enable     = 1'b1;
    wait_samples(1200);

    // New code, a new step on h3, h4 enabled and h5 disabled, at full rate
    second         = make_config(1, 6'b011111, 16'h1200);
    second.step[3] = spaced_step(3) + 24'd3000;
    apply_configuration(second, sample);
    $display("apply at full rate took sample %0d", sample);

    // A configuration write straight after APPLY is refused
    ahb_list.delete();
    queue_write(ADDRESS_FACTOR, 32'h0000_0700);
    queue_write(ADDRESS_APPLY, 32'h1);
    queue_write(ADDRESS_FACTOR, 32'h0000_0123);
    queue_read(ADDRESS_STATUS);
    ahb_run();
    if (!ahb_list[2].error)
      fail("configuration write after APPLY not refused");
    wait_status_clear(4'b0001);
    read_register(ADDRESS_APPLIED, sample);

    // Apply with no input
    wait_samples(2000);
    require_full_rate = 1'b0;
    stop_source();
    wait_clk(100);
    resumed_at = epoch_accepted;
    apply_configuration(make_config(1, 6'b011111, 16'h1300), sample);
    if (sample != resumed_at)
      fail($sformatf("apply without input took sample %0d, expected %0d", sample, resumed_at));
    source_enable     = 1'b1;
    wait_samples(resumed_at + 2);
    require_full_rate = 1'b1;
    wait_samples(stream_length);
    require_full_rate = 1'b0;
    drain_and_check();
    $display("full-rate intervals checked: %0d", full_rate_count);
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  // Beyond six hypotheses the stream runs on until the first burst has left every window, and combs of
  // tones then give lags with a candidate on each even hypothesis, the most that one lag can give. The
  // first comb meets the sink ready, the others a held or trickling sink that keeps the queue full.
  localparam int  COMB_FIRST        = 1800;
  localparam int  COMB_SPACING      = 81;
  localparam int  COMB_COUNT        = 6;
  localparam real COMB_AMPLITUDE    = 1.0;
  localparam int  COMB_TRICKLE      = 2;
  localparam int  COMB_NEARLY_EMPTY = 2;
  localparam int  OVERFLOW_SAMPLES  = (HYPOTHESES > 6) ? COMB_FIRST + COMB_SPACING * COMB_COUNT : 1500;

  function automatic int comb_lag(int c);
    return COMB_FIRST + COMB_SPACING * c;
  endfunction

  // One tone on each even hypothesis, with the code on the peak's parity alone. The tones are in
  // phase at the window's first sample, so that the two beside an odd hypothesis cancel over the
  // window, and an even hypothesis keeps its own tone, since the others turn whole cycles.
  function automatic void add_comb(int peak, real amplitude);
    int first;
    first = peak - WINDOW_SPAN;
    for (int k = 0; k < CODE_CHIPS; k++) begin
      int  m;
      real chip_i;
      real chip_q;
      m      = first + 2 * k;
      chip_i = codes[0][k][0] ? -1.0 : 1.0;
      chip_q = codes[0][k][1] ? -1.0 : 1.0;
      for (int h = 0; h < HYPOTHESES; h += 2) begin
        real angle;
        angle = 2.0 * 3.14159265358979 * spaced_frequency(h) * (m - first);
        stream_i[m] += amplitude * (chip_i * $cos(angle) - chip_q * $sin(angle));
        stream_q[m] += amplitude * (chip_i * $sin(angle) + chip_q * $cos(angle));
      end
    end
  endfunction

  task automatic overflow_combs();
    sink_mode = SINK_READY;
    wait_samples(comb_lag(0) + 4);
    sink_mode = SINK_HOLD;
    wait_samples(comb_lag(1) - COMB_SPACING / 2);
    sink_mode    = SINK_RANDOM;
    sink_percent = COMB_TRICKLE;
    wait_samples(comb_lag(COMB_COUNT - 1) + 4);
    sink_percent = 40;
  endtask

  // Descriptors waiting at a comb's flag are the earlier candidates that entered, less those received
  function automatic int waiting_at(longint lag);
    int waiting;
    waiting = 0;
    foreach (checked_candidates[i])
      if (checked_candidates[i].lag < lag && checked_entered[i])
        waiting++;
    foreach (received_cycle[i])
      if (received_epoch[i] == epoch && received_cycle[i] <= checked_flag_cycle[lag])
        waiting--;
    return waiting;
  endfunction

  function automatic void check_combs();
    int    per_lag   [longint];
    int    lags_with [int];
    string expected;
    int    nearly_empty;
    int    split;

    // Candidates per lag
    foreach (checked_candidates[i])
      per_lag[checked_candidates[i].lag]++;
    foreach (per_lag[lag])
      lags_with[per_lag[lag]]++;
    for (int count = 1; count <= 4; count++)
      if (!lags_with.exists(count))
        lags_with[count] = 0;
    $display("candidates per lag: 1 on %0d lags, 2 on %0d, 3 on %0d, 4 on %0d",
             lags_with[1], lags_with[2], lags_with[3], lags_with[4]);
    if (lags_with[4] == 0)
      fail("no lag gave four candidates");

    // Each comb's lag and the queue it met
    expected = "";
    for (int h = 0; h < HYPOTHESES; h += 2)
      expected = {expected, $sformatf(" %0d", h)};
    nearly_empty = 0;
    split        = 0;
    for (int c = 0; c < COMB_COUNT; c++) begin
      string found;
      int    entered;
      int    dropped;
      int    waiting;
      found   = "";
      entered = 0;
      dropped = 0;
      foreach (checked_candidates[i]) begin
        if (checked_candidates[i].lag != comb_lag(c))
          continue;
        found = {found, $sformatf(" %0d", checked_candidates[i].hypothesis)};
        if (checked_entered[i])
          entered++;
        else
          dropped++;
      end
      if (found != expected) begin
        fail($sformatf("comb at lag %0d gave candidates on hypotheses%s, not%s", comb_lag(c), found, expected));
        continue;
      end
      if (!checked_flag_cycle.exists(comb_lag(c))) begin
        fail($sformatf("comb at lag %0d has no det_flag", comb_lag(c)));
        continue;
      end
      waiting = waiting_at(comb_lag(c));
      $display("comb at lag %0d: hypotheses%s, %0d descriptors waiting at its flag, %0d entered, %0d dropped",
               comb_lag(c), found, waiting, entered, dropped);
      if (entered == 4 && waiting <= COMB_NEARLY_EMPTY)
        nearly_empty++;
      if (entered > 0 && dropped > 0)
        split++;
    end
    if (nearly_empty == 0)
      fail("no comb entered whole into a nearly empty queue");
    if (split == 0)
      fail("no comb met the full queue with part of its candidates");
  endfunction

  task automatic test_overflow();
    logic [31:0] drops;
    start('1, 16'h0040);
    new_stream(OVERFLOW_SAMPLES);
    add_noise(2.0, 0, 1499);
    add_burst(1200, 2.5, spaced_frequency(2.5), 0.0, 0, 40);
    if (HYPOTHESES > 6) begin
      add_noise(2.0, 1500, stream_length - 1);
      for (int c = 0; c < COMB_COUNT; c++)
        add_comb(comb_lag(c), COMB_AMPLITUDE);
    end
    quantize_stream();
    sink_mode     = SINK_READY;
    source_enable = 1'b1;
    wait_samples(1000);
    sink_mode = SINK_HOLD;

    drops = 0;
    for (int attempt = 0; attempt < 40 && drops == 0; attempt++) begin
      wait_clk(400);
      take_snapshot(1'b0);
      drops = snapshots[snapshots.size() - 1].value[2];
    end
    if (drops == 0)
      fail("the queue never dropped a candidate");
    sink_mode    = SINK_RANDOM;
    sink_percent = 40;
    if (HYPOTHESES > 6)
      overflow_combs();
    wait_samples(stream_length);
    drain_and_check();
    if (final_drops == 0)
      fail("no drops counted");
    if (HYPOTHESES > 6)
      check_combs();
  endtask

  // ==========================================================================
  // Test: ahb
  // ==========================================================================

  task automatic test_ahb();
    longint      sample;
    logic [31:0] value;
    logic [11:0] unmapped [10];
    int          refused_write;
    int          refused_apply;
    int          refused_snapshot;

    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);

    // Back to back, and reads straight after writes to the same word
    ahb_list.delete();
    queue_write(ADDRESS_FACTOR, 32'hFFFF_1234);
    queue_read(ADDRESS_FACTOR);
    queue_write(ADDRESS_STEP + 12'h8, 32'hAB12_3456);
    queue_read(ADDRESS_STEP + 12'h8);
    queue_write(ADDRESS_ENABLE, 32'hFFFF_FFC5);
    queue_write(ADDRESS_CODE + 12'h3C, 32'hDEAD_BEEF);
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_CODE + 12'h3C);
    queue_write(ADDRESS_CODE, 32'h0123_4567);
    queue_write(ADDRESS_CODE, 32'h89AB_CDEF);
    queue_read(ADDRESS_CODE);
    queue_read(ADDRESS_FACTOR);
    ahb_run();

    // Bytes and halfwords, each lane on its own
    ahb_list.delete();
    for (int lane = 0; lane < 4; lane++) begin
      queue_write(ADDRESS_CODE + 12'h10 + 12'(lane), {4{8'(8'h11 * (lane + 1))}} ^ 32'h5A5A_5A5A, 3'd0);
      queue_read(ADDRESS_CODE + 12'h10);
    end
    queue_write(ADDRESS_CODE + 12'h14, 32'hCAFE_F00D, 3'd1);
    queue_write(ADDRESS_CODE + 12'h16, 32'h7777_9999, 3'd1);
    queue_read(ADDRESS_CODE + 12'h14, 3'd0);
    queue_read(ADDRESS_CODE + 12'h17, 3'd0);
    queue_read(ADDRESS_CODE + 12'h16, 3'd1);
    queue_write(ADDRESS_STEP + 12'h7, 32'h9900_0000, 3'd0);
    queue_write(ADDRESS_STEP + 12'h6, 32'h4242_0000, 3'd1);
    queue_read(ADDRESS_STEP + 12'h4);
    queue_write(ADDRESS_ENABLE + 12'h1, 32'hFFFF_FFFF, 3'd0);
    queue_write(ADDRESS_FACTOR + 12'h2, 32'hFFFF_FFFF, 3'd1);
    queue_write(ADDRESS_FACTOR + 12'h1, 32'h0000_3300, 3'd0);
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_FACTOR, 3'd1);
    queue_read(ADDRESS_ID + 12'h3, 3'd0);
    ahb_run();

    // Every ERROR case, each followed by a read that shows nothing changed
    unmapped = '{12'h01C, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h07C, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
    ahb_list.delete();
    foreach (unmapped[i]) begin
      queue_write(unmapped[i], 32'hFFFF_FFFF);
      queue_read(unmapped[i]);
      queue_read(unmapped[i] + 12'h1, 3'd0);
    end
    queue_write(ADDRESS_ENABLE, 32'h0000_0001, 3'd3);
    queue_read(ADDRESS_ENABLE, 3'd4);
    queue_write(ADDRESS_FACTOR + 12'h1, 32'h0000_0000, 3'd1);
    queue_write(ADDRESS_FACTOR + 12'h2, 32'h0000_0000, 3'd2);
    queue_read(ADDRESS_FACTOR + 12'h3, 3'd1);
    queue_write(ADDRESS_CODE + 12'h1, 32'h0, 3'd2);
    queue_read(ADDRESS_CODE + 12'h2, 3'd2);
    queue_write(ADDRESS_ID, 32'h0);
    queue_write(ADDRESS_STATUS, 32'hF);
    queue_write(ADDRESS_APPLIED, 32'h55);
    queue_write(ADDRESS_SAMPLES, 32'h1);
    queue_write(ADDRESS_DETECTIONS, 32'h1);
    queue_write(ADDRESS_DROPS, 32'h1);
    queue_write(ADDRESS_DESCRIPTORS, 32'h1, 3'd0);
    queue_read(ADDRESS_ID);
    queue_read(ADDRESS_FACTOR);
    queue_read(ADDRESS_ENABLE);
    queue_read(ADDRESS_CODE);
    queue_read(ADDRESS_APPLIED);
    queue_read(ADDRESS_DROPS);
    ahb_run();

    // Beyond six hypotheses: the identity, the last enable bit alone, the last STEP word by lanes, and
    // the word after it, which is unmapped and must leave every STEP word as it was
    if (HYPOTHESES > 6) begin
      ahb_list.delete();
      queue_read(ADDRESS_ID);
      queue_write(ADDRESS_ENABLE, 32'h1 << (HYPOTHESES - 1));
      queue_read(ADDRESS_ENABLE);
      queue_write(ADDRESS_STEP_LAST, 32'hC3A5_9671);
      queue_read(ADDRESS_STEP_LAST);
      queue_write(ADDRESS_STEP_LAST + 12'h1, 32'h0000_5A00, 3'd0);
      queue_write(ADDRESS_STEP_LAST + 12'h2, 32'h00E1_0000, 3'd1);
      queue_read(ADDRESS_STEP_LAST + 12'h3, 3'd0);
      queue_write(ADDRESS_STEP_PAST, 32'hFFFF_FFFF);
      queue_read(ADDRESS_STEP_PAST);
      queue_write(ADDRESS_STEP_PAST + 12'h2, 32'hFFFF_FFFF, 3'd1);
      queue_read(ADDRESS_STEP_PAST + 12'h1, 3'd0);
      for (int h = 0; h < HYPOTHESES; h++)
        queue_read(ADDRESS_STEP + 12'(4 * h));
      queue_read(ADDRESS_ENABLE);
      ahb_run();
    end

    // IDLE and BUSY transfers, and a transfer held by another slave's wait state
    ahb_list.delete();
    queue_idle(2'b00, ADDRESS_FACTOR);
    queue_read(ADDRESS_FACTOR);
    queue_idle(2'b01, ADDRESS_ENABLE);
    queue_write(ADDRESS_FACTOR, 32'h0000_0800);
    queue_idle(2'b00, ADDRESS_APPLY);
    queue_idle(2'b01, ADDRESS_SNAPSHOT);
    queue_read(ADDRESS_STATUS);
    ahb_run();
    ahb_list.delete();
    queue_transfer(1'b1, ADDRESS_SNAPSHOT, 32'h1, 3'd2, 3);
    queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 2);
    ahb_run();
    wait_status_clear(4'b0010);

    // APPLY then a configuration write, APPLY twice, SNAPSHOT twice
    ahb_list.delete();
    for (int i = 0; i < 16; i++)
      queue_write(ADDRESS_CODE + 12'(4 * i), next_random(stimulus_state));
    for (int h = 0; h < HYPOTHESES; h++)
      queue_write(ADDRESS_STEP + 12'(4 * h), 32'(spaced_step(h)));
    queue_write(ADDRESS_ENABLE, 32'h21);
    queue_write(ADDRESS_APPLY, 32'h1);
    refused_write = ahb_list.size();
    queue_write(ADDRESS_ENABLE, 32'h3F);
    refused_apply = ahb_list.size();
    queue_write(ADDRESS_APPLY, 32'h1);
    queue_read(ADDRESS_STATUS);
    queue_write(ADDRESS_CODE, 32'h0);
    queue_write(ADDRESS_SNAPSHOT, 32'h1);
    refused_snapshot = ahb_list.size();
    queue_write(ADDRESS_SNAPSHOT, 32'h1);
    queue_read(ADDRESS_STATUS);
    queue_read(ADDRESS_ENABLE);
    ahb_run();
    if (!ahb_list[refused_write].error || !ahb_list[refused_apply].error || !ahb_list[refused_snapshot].error)
      fail("writes during a busy handshake not refused");
    wait_status_clear(4'b0011);
    read_register(ADDRESS_APPLIED, value);
    if (value != 0)
      fail($sformatf("apply without input took sample %0d, expected 0", value));

    // Counters over a few samples
    new_stream(60);
    add_noise(3.0, 0, 59);
    quantize_stream();
    source_enable = 1'b1;
    wait_samples(stream_length);
    drain_and_check();
    if (snapshots[final_snapshot].value[0] != stream_length)
      fail($sformatf("SAMPLES %0d, expected %0d", snapshots[final_snapshot].value[0], stream_length));
  endtask

  // ==========================================================================
  // Test: ties
  // ==========================================================================

  // Steps 0 and one half turn per sample alias on one parity stream, and so do a quarter turn each way
  localparam int LAG_PLATEAU     = 1110;
  localparam int QUARTER_PLATEAU = 1622;
  localparam int CORNER_PLATEAU  = 2135;
  localparam int EDGE_HYPOTHESIS = HYPOTHESES - 1;

  // Beyond six hypotheses the one below the edge is a quarter turn off by 1/2048 cycle per sample, so
  // that the quarter plateau's edge candidate has a strong lower neighbour and none above
  localparam logic [23:0] NEAR_QUARTER_STEP = 24'h402000;

  function automatic void add_aligned(int peak, int amplitude, int quarter_turns);
    for (int k = 0; k < CODE_CHIPS; k++) begin
      for (int half = 0; half < 2; half++) begin
        int m;
        int value_i;
        int value_q;
        int swap;
        m       = peak - WINDOW_SPAN + 2 * k + half;
        value_i = codes[0][k][0] ? -amplitude : amplitude;
        value_q = codes[0][k][1] ? -amplitude : amplitude;
        for (int turn = 0; turn < (quarter_turns * m) % 4; turn++) begin
          swap    = value_i;
          value_i = -value_q;
          value_q = swap;
        end
        set_sample(m, value_i, value_q);
      end
    end
  endfunction

  // Both parities at -7c, with eight chips pushed to -8 in I on one parity stream or both
  function automatic void add_corner(int peak);
    int selected_up;
    int selected_down;
    for (int parity = 0; parity < 2; parity++) begin
      selected_up   = 0;
      selected_down = 0;
      for (int k = 0; k < CODE_CHIPS; k++) begin
        int m;
        int value_i;
        int value_q;
        m       = peak - WINDOW_SPAN + 2 * k + parity;
        value_i = codes[0][k][0] ? 7 : -7;
        value_q = codes[0][k][1] ? 7 : -7;
        if (!codes[0][k][0]) begin
          if (!codes[0][k][1] && selected_up < 4) begin
            value_i = -8;
            selected_up++;
          end else if (codes[0][k][1] && selected_down < 4) begin
            value_i = -8;
            selected_down++;
          end
        end
        set_sample(m, value_i, value_q);
      end
    end
  endfunction

  function automatic bit has_candidate(acq_reference reference, longint lag, int h);
    foreach (reference.candidates[i])
      if (reference.candidates[i].lag == lag && reference.candidates[i].hypothesis == h)
        return 1'b1;
    return 1'b0;
  endfunction

  // The edge candidate of the quarter plateau has the neighbour below it and reads 0 above it
  function automatic bit edge_beside_neighbour(acq_reference reference);
    foreach (reference.candidates[i]) begin
      acq_candidate_t candidate;
      candidate = reference.candidates[i];
      if (candidate.lag == QUARTER_PLATEAU && candidate.hypothesis == EDGE_HYPOTHESIS)
        return candidate.lower > candidate.centre / 2 && candidate.upper == 0 &&
               !has_candidate(reference, QUARTER_PLATEAU, EDGE_HYPOTHESIS - 1);
    end
    return 1'b0;
  endfunction

  task automatic test_ties();
    longint       sample;
    acq_config_t  configuration;
    acq_reference preview;

    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);
    configuration         = make_config(0, '1, 16'h0C00);
    configuration.step[0] = 24'h000000;
    configuration.step[1] = 24'h000000;
    configuration.step[2] = 24'hC00000;
    configuration.step[3] = 24'h800000;
    configuration.step[4] = 24'h000000;
    configuration.step[EDGE_HYPOTHESIS] = 24'h400000;
    if (HYPOTHESES > 6)
      configuration.step[EDGE_HYPOTHESIS - 1] = NEAR_QUARTER_STEP;
    apply_configuration(configuration, sample);
    if (sample != 0)
      fail($sformatf("first apply took sample %0d, expected 0", sample));

    // Noise sets the first threshold; the plateaus themselves are noiseless
    new_stream(2300);
    add_noise(3.0, 0, LAG_PLATEAU - WINDOW_SPAN - 1);
    quantize_stream();
    add_aligned(LAG_PLATEAU, 5, 0);
    add_aligned(QUARTER_PLATEAU, 5, 1);
    add_corner(CORNER_PLATEAU);

    // The stimulus must give the intended ties in the reference itself
    preview = new();
    preview.apply(configuration);
    for (int m = 0; m < stream_length; m++)
      preview.push_sample(stream[m]);
    if (!has_candidate(preview, LAG_PLATEAU, 0) || has_candidate(preview, LAG_PLATEAU, 1) ||
        has_candidate(preview, LAG_PLATEAU + 1, 0) || !has_candidate(preview, LAG_PLATEAU, 3) ||
        has_candidate(preview, LAG_PLATEAU, 4))
      fail("plateau along lags and hypotheses not formed by the stimulus");
    if (!has_candidate(preview, QUARTER_PLATEAU, 2) || !has_candidate(preview, QUARTER_PLATEAU, EDGE_HYPOTHESIS) ||
        has_candidate(preview, QUARTER_PLATEAU + 1, EDGE_HYPOTHESIS))
      fail("plateau at the last hypothesis not formed by the stimulus");
    if (HYPOTHESES > 6 && !edge_beside_neighbour(preview))
      fail("edge candidate beside its lower neighbour not formed by the stimulus");
    if (!has_candidate(preview, CORNER_PLATEAU, 4) || !has_candidate(preview, CORNER_PLATEAU + 1, 3))
      fail("L-shaped plateau not formed by the stimulus");
    foreach (preview.candidates[i])
      $display("reference candidate %s", describe_candidate(preview.candidates[i]));

    sink_mode     = SINK_RANDOM;
    sink_percent  = 50;
    source_enable = 1'b1;
    wait_samples(stream_length);
    drain_and_check();
  endtask

  // ==========================================================================
  // Test: threshold
  // ==========================================================================

  localparam int THRESHOLD_LAG        = 1300;
  localparam int THRESHOLD_HYPOTHESIS = 4;
  localparam int THRESHOLD_ATTEMPTS   = 16;

  // Only the peak's parity carries the code, so its lag neighbours see noise alone
  function automatic void add_parity_burst(int peak, real amplitude, int which);
    for (int k = 0; k < CODE_CHIPS; k++) begin
      int m;
      m = peak - WINDOW_SPAN + 2 * k;
      stream_i[m] += amplitude * (codes[which][k][0] ? -1.0 : 1.0);
      stream_q[m] += amplitude * (codes[which][k][1] ? -1.0 : 1.0);
    end
  endfunction

  task automatic test_threshold();
    longint       sample;
    logic [31:0]  value;
    bit           error;
    acq_config_t  configuration;
    acq_reference preview;
    acq_lag_t     entry;
    longint       level;
    longint       power;
    longint       factor;
    bit           found;

    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);
    configuration = make_config(0, HYPOTHESES'(1) << THRESHOLD_HYPOTHESIS, 16'h0100);

    // At a factor of one the threshold is the noise level itself
    found = 1'b0;
    for (int attempt = 0; attempt < THRESHOLD_ATTEMPTS && !found; attempt++) begin
      new_stream(1700);
      add_noise(1.5, 0, 1699);
      add_parity_burst(THRESHOLD_LAG, 1.0, 0);
      quantize_stream();
      preview = new();
      preview.apply(configuration);
      for (int m = 0; m <= THRESHOLD_LAG + 1; m++)
        preview.push_sample(stream[m]);
      entry = preview.lags[THRESHOLD_HYPOTHESIS][THRESHOLD_LAG % HISTORY];
      level = entry.threshold;
      power = entry.power;
      // A level error that sets bit 3 shows only where that bit is clear, so other noise is drawn
      found = entry.armed && !level[3] && has_candidate(preview, THRESHOLD_LAG, THRESHOLD_HYPOTHESIS);
    end
    if (!found) begin
      fail("no noise draw gave a peak over a level with bit 3 clear");
      finish_test();
    end

    // The least factor that keeps the peak above its threshold, so a level 8 higher hides it
    factor = (256 * power + level + 7) / (level + 8);
    $display("threshold peak %0d, level %0d, factor %0d", power, level, factor);
    if (factor > 16'hFFFF || ((level * factor) >> 8) >= power || (((level + 8) * factor) >> 8) < power ||
        ((level * 16'hFFFF) >> 8) < power)
      fail("peak and level leave no factor just below the peak");

    configuration.factor = 16'(factor);
    apply_configuration(configuration, sample);
    if (sample != 0)
      fail($sformatf("first apply took sample %0d, expected 0", sample));
    write_register(ADDRESS_FACTOR, 32'h0000_FFFF, error);

    // APPLY straight after the peak sample loads the largest factor while the peak lag is in flight
    sink_mode         = SINK_READY;
    require_full_rate = 1'b1;
    source_enable     = 1'b1;
    wait_samples(THRESHOLD_LAG + 1);
    write_register(ADDRESS_APPLY, 32'h1, error);
    if (error)
      fail("APPLY refused at full rate");
    wait_status_clear(4'b0001);
    read_register(ADDRESS_APPLIED, value);
    if (value != THRESHOLD_LAG + 1)
      fail($sformatf("apply after the peak took sample %0d, expected %0d", value, THRESHOLD_LAG + 1));

    wait_samples(stream_length);
    require_full_rate = 1'b0;
    drain_and_check();
    if (total_expected == 0)
      fail("the peak lag gave no candidate");
  endtask

  // ==========================================================================
  // Test: factor_queue
  // ==========================================================================

  // A frame starts on the edge after its sample's acceptance, and a lag's results are taken 40 edges
  // after it (specification, section 4.3). A sample accepted 39 edges after the previous one thus
  // has its factor queued on the edge at which the previous lag takes its own. Beyond six hypotheses
  // the hypothesis enabled alone is the last one, so that its enable bit, step and slice serve alone.
  localparam int          MEETING_SPACING   = 39;
  localparam int          QUEUE_HYPOTHESIS  = (HYPOTHESES > 6) ? HYPOTHESES - 1 : 2;
  localparam int          QUEUE_FIRST_PEAK  = 1060;
  localparam int          QUEUE_PEAK_STEP   = 50;
  localparam int          QUEUE_PEAKS       = 6;
  localparam int          QUEUE_ATTEMPTS    = 8;
  localparam logic [15:0] FACTOR_LOW        = 16'h0800;
  localparam logic [15:0] FACTOR_HIGH       = 16'hFFFF;

  function automatic int queue_peak(int k);
    return QUEUE_FIRST_PEAK + QUEUE_PEAK_STEP * k;
  endfunction

  // Every peak must be a candidate under the low factor and none under the high one
  function automatic bit peaks_split(acq_config_t configuration);
    acq_reference preview;
    for (int pass = 0; pass < 2; pass++) begin
      preview              = new();
      configuration.factor = (pass == 0) ? FACTOR_LOW : FACTOR_HIGH;
      preview.apply(configuration);
      for (int m = 0; m < stream_length; m++)
        preview.push_sample(stream[m]);
      for (int k = 0; k < QUEUE_PEAKS; k++)
        if (has_candidate(preview, queue_peak(k), QUEUE_HYPOTHESIS) != (pass == 0))
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_factor_queue();
    longint      sample;
    logic [31:0] value;
    bit          error;
    acq_config_t configuration;
    bit          found;
    int          meetings;

    reset_both();
    check_reset_registers();
    make_code(0);
    make_code(1);
    configuration = make_config(0, HYPOTHESES'(1) << QUEUE_HYPOTHESIS, FACTOR_HIGH);
    configuration.step[QUEUE_HYPOTHESIS] = 24'h000000;

    found = 1'b0;
    for (int attempt = 0; attempt < QUEUE_ATTEMPTS && !found; attempt++) begin
      new_stream(queue_peak(QUEUE_PEAKS) + 20);
      add_noise(1.5, 0, stream_length - 1);
      for (int k = 0; k < QUEUE_PEAKS; k++)
        add_parity_burst(queue_peak(k), 0.8, 0);
      quantize_stream();
      found = peaks_split(configuration);
    end
    if (!found) begin
      fail("no noise draw gave peaks that only the low factor detects");
      finish_test();
    end

    // Mostly 39 edges apart, some samples earlier or later; each peak sample meets its lag
    spacing = new[stream_length];
    foreach (spacing[m])
      spacing[m] = (random_below(stimulus_state, 4) == 0) ? 32 + random_below(stimulus_state, 16)
                                                          : MEETING_SPACING;
    for (int k = 0; k < QUEUE_PEAKS; k++)
      spacing[queue_peak(k)] = MEETING_SPACING;

    apply_configuration(configuration, sample);
    if (sample != 0)
      fail($sformatf("first apply took sample %0d, expected 0", sample));

    // The factor alternates at each peak, so the factor of the sample before it gives the opposite verdict
    sink_mode     = SINK_RANDOM;
    sink_percent  = 60;
    source_enable = 1'b1;
    for (int k = 0; k < QUEUE_PEAKS; k++) begin
      write_register(ADDRESS_FACTOR, 32'((k % 2 == 0) ? FACTOR_LOW : FACTOR_HIGH), error);
      wait_samples(queue_peak(k));
      write_register(ADDRESS_APPLY, 32'h1, error);
      if (error)
        fail("APPLY refused");
      wait_status_clear(4'b0001);
      read_register(ADDRESS_APPLIED, value);
      if (value != queue_peak(k))
        fail($sformatf("apply before peak %0d took sample %0d", queue_peak(k), value));
    end
    wait_samples(stream_length);
    drain_and_check();

    // The case must be reached at every peak
    meetings = 0;
    for (int m = 1; m < accepted_cycle.size(); m++)
      if (accepted_cycle[m] - accepted_cycle[m - 1] == MEETING_SPACING)
        meetings++;
    for (int k = 0; k < QUEUE_PEAKS; k++)
      if (accepted_cycle[queue_peak(k)] - accepted_cycle[queue_peak(k) - 1] != MEETING_SPACING)
        fail($sformatf("peak sample %0d accepted %0d edges after the previous one", queue_peak(k),
                       accepted_cycle[queue_peak(k)] - accepted_cycle[queue_peak(k) - 1]));
    $display("factor queue: %0d of %0d samples accepted %0d edges after the previous one",
             meetings, accepted_cycle.size() - 1, MEETING_SPACING);
    if (total_expected == 0)
      fail("no peak detected");
  endtask

  // ==========================================================================
  // Test: gap
  // ==========================================================================

  // A low factor gives about one candidate per lag and the highest gives none
  localparam logic [15:0] GAP_FACTOR_LOW     = 16'h0040;
  localparam logic [15:0] GAP_FACTOR_HIGH    = 16'hFFFF;
  localparam int          GAP_ROUNDS         = 3;
  localparam int          GAP_READY_SAMPLES  = 12;
  localparam int          GAP_EXTRA_SAMPLES  = 6;
  localparam int          GAP_SETTLE_SAMPLES = 4;
  localparam int          GAP_TAIL_SAMPLES   = 24;
  localparam int          GAP_QUIET_CYCLES   = 200;

  task automatic apply_factor(logic [15:0] factor);
    logic [31:0] value;
    bit          error;
    write_register(ADDRESS_FACTOR, 32'(factor), error);
    if (error)
      fail("FACTOR write refused");
    write_register(ADDRESS_APPLY, 32'h1, error);
    if (error)
      fail("APPLY refused");
    wait_status_clear(4'b0001);
    read_register(ADDRESS_APPLIED, value);
  endtask

  // Holds the sink until a snapshot shows new drops; the queue then stays full, so no candidate
  // enters after them. The count is read again first, because drops go on after the last snapshot
  // until the queue drains.
  task automatic hold_until_drops();
    logic [31:0] counted;
    logic [31:0] drops;
    take_snapshot(1'b0);
    counted   = snapshots[snapshots.size() - 1].value[2];
    sink_mode = SINK_HOLD;
    drops     = counted;
    for (int attempt = 0; attempt < 40 && drops == counted; attempt++) begin
      wait_clk(400);
      take_snapshot(1'b0);
      drops = snapshots[snapshots.size() - 1].value[2];
    end
    if (drops == counted) begin
      fail("the held queue dropped no candidate");
      finish_test();
    end
  endtask

  task automatic wait_port_quiet();
    int guard;
    guard = 0;
    while (quiet_cycles < GAP_QUIET_CYCLES) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("descriptor port never went quiet");
        finish_test();
      end
    end
  endtask

  task automatic test_gap();
    longint sample;
    int     flagged;
    int     separated;
    int     first;

    start('1, GAP_FACTOR_LOW);
    new_stream(3000);
    add_noise(2.0, 0, 2999);
    quantize_stream();
    sink_mode     = SINK_HOLD;
    source_enable = 1'b1;
    wait_samples(WINDOW_SPAN + PERIOD_LAGS);

    // Each round fills the queue until it drops. The highest factor then stops candidates before
    // the sink is released, so the queue drains and the next entry comes frames after the last drop.
    for (int round = 0; round < GAP_ROUNDS; round++) begin
      if (round > 0) begin
        apply_factor(GAP_FACTOR_LOW);
        wait_samples(epoch_accepted + GAP_READY_SAMPLES);
      end
      hold_until_drops();
      wait_samples(epoch_accepted + GAP_EXTRA_SAMPLES);
      if (round == GAP_ROUNDS - 1)
        break;
      apply_factor(GAP_FACTOR_HIGH);
      wait_samples(epoch_accepted + GAP_SETTLE_SAMPLES);
      sink_mode = SINK_READY;
      wait_port_quiet();
    end

    // Compute reset while candidates are still being dropped
    compute_reset_assert();
    wait_clk(22);
    compute_reset_settled();
    wait_clk(20);
    sink_mode = SINK_READY;
    compute_reset_release();
    wait_status_clear(4'b0100);

    // Few enough candidates after the reset that the queue never fills
    apply_configuration(make_config(0, '1, GAP_FACTOR_LOW), sample);
    wait_samples(int'(sample) + WINDOW_SPAN + PERIOD_LAGS + GAP_TAIL_SAMPLES);
    drain_and_check();

    flagged   = 0;
    separated = 0;
    first     = -1;
    foreach (gap_records[i]) begin
      if (gap_records[i].epoch == 0 && gap_records[i].gap) begin
        flagged++;
        if (gap_records[i].apart)
          separated++;
      end
      if (gap_records[i].epoch == 1 && first < 0)
        first = i;
    end
    $display("gap: %0d descriptors flagged before the reset, %0d of them frames after their last drop",
             flagged, separated);
    if (separated < 2)
      fail($sformatf("%0d runs of drops ended frames before the next entry, expected at least 2", separated));

    // The reset must have cleared a pending drop, and the first entry after it saw none
    if (first < 0) begin
      fail("no descriptor after the compute reset");
    end else begin
      if (gap_records[first].gap)
        fail("candidates dropped before the first descriptor after the compute reset");
      foreach (received[i]) begin
        if (received_epoch[i] == 1) begin
          if (received[i][GAP_BIT])
            fail($sformatf("first descriptor after the compute reset (%s) has gap set",
                           describe_descriptor(received[i])));
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state = stimulus_state ^ (32'(seed) * 32'h9E37_79B9);
    source_state   = source_state ^ (32'(seed) * 32'h85EB_CA6B);
    sink_state     = sink_state ^ (32'(seed) * 32'hC2B2_AE35);
    reset_mirror();

    case (test_name)
      "workload":      test_workload();
      "partial":       test_partial();
      "idle":          test_idle();
      "reset_compute": test_reset_compute();
      "reset_fabric":  test_reset_fabric();
      "apply":         test_apply();
      "overflow":      test_overflow();
      "ahb":           test_ahb();
      "ties":          test_ties();
      "threshold":     test_threshold();
      "factor_queue":  test_factor_queue();
      "gap":           test_gap();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

  // Watchdog
  initial begin
    #(4_000_000.0);
    fail("watchdog expired");
    finish_test();
  end

endmodule
