// ============================================================================
// acq_ahb_regs.sv
// AHB-Lite slave and fabric configuration registers
// ============================================================================

module acq_ahb_regs #(
    parameter int HYPOTHESES = 6
) (
    input  logic                       hclk,
    input  logic                       hresetn,
    input  logic                       scan_en,

    input  logic                       ahb_hsel,
    input  logic [11:0]                ahb_haddr,
    input  logic [1:0]                 ahb_htrans,
    input  logic                       ahb_hwrite,
    input  logic [2:0]                 ahb_hsize,
    input  logic [31:0]                ahb_hwdata,
    input  logic                       ahb_hready,
    output logic [31:0]                ahb_hrdata,
    output logic                       ahb_hreadyout,
    output logic                       ahb_hresp,

    // Fabric configuration, held still while apply busy
    output logic [511:0]               fabric_code,
    output logic [24*HYPOTHESES-1:0]   fabric_step,
    output logic [HYPOTHESES-1:0]      fabric_enable,
    output logic [15:0]                fabric_factor,

    output logic                       apply_request,
    output logic                       snapshot_request,
    input  logic                       apply_acknowledge,
    input  logic                       snapshot_acknowledge,
    input  logic                       compute_in_reset,

    // Compute-domain values, copied when the matching acknowledge arrives
    input  logic [31:0]                applied_sample,
    input  logic [31:0]                count_samples,
    input  logic [31:0]                count_detections,
    input  logic [31:0]                count_drops,
    input  logic [31:0]                count_descriptors
);

    // ========================================================================
    // Register map, word addresses
    // ========================================================================

    localparam logic [9:0]  WORD_ID             = 10'h000;
    localparam logic [9:0]  WORD_STATUS         = 10'h001;
    localparam logic [9:0]  WORD_APPLY          = 10'h002;
    localparam logic [9:0]  WORD_SNAPSHOT       = 10'h003;
    localparam logic [9:0]  WORD_ENABLE         = 10'h004;
    localparam logic [9:0]  WORD_FACTOR         = 10'h005;
    localparam logic [9:0]  WORD_APPLIED        = 10'h006;
    localparam logic [9:0]  WORD_SAMPLES        = 10'h008;
    localparam logic [9:0]  WORD_DETECTIONS     = 10'h009;
    localparam logic [9:0]  WORD_DROPS          = 10'h00A;
    localparam logic [9:0]  WORD_DESCRIPTORS    = 10'h00B;
    localparam logic [9:0]  WORD_STEP           = 10'h010;
    localparam logic [9:0]  WORD_CODE           = 10'h020;

    localparam logic [1:0]  HTRANS_NONSEQ       = 2'b10;
    localparam logic [1:0]  HTRANS_SEQ          = 2'b11;

    localparam logic [31:0] ID_VALUE            = {16'hAC01, 12'h000, 4'(HYPOTHESES)};
    localparam logic [15:0] FACTOR_RESET        = 16'h0800;
    localparam logic [31:0] ENABLE_FIELD        = 32'((1 << HYPOTHESES) - 1);
    localparam logic [31:0] FACTOR_FIELD        = 32'h0000_FFFF;
    localparam logic [31:0] STEP_FIELD          = 32'h00FF_FFFF;

    // ========================================================================
    // Transfer state
    // ========================================================================

    logic        held;
    logic [11:0] held_address;
    logic        held_write;
    logic [2:0]  held_size;
    logic        write_pending;
    logic [9:0]  write_word;
    logic [3:0]  write_lanes;
    logic        apply_busy;
    logic        snapshot_busy;
    logic        counters_valid;
    logic [2:0]  clear_delay;

    logic        transfer_start;
    logic        error_first_cycle;
    logic        clearing;
    logic        hold_start;
    logic        evaluate;

    // A transfer that arrives while the delayed configuration clear of a
    // fabric reset is still counting down is held with wait states.
    assign transfer_start    = ahb_hsel & ahb_hready & (ahb_htrans inside {HTRANS_NONSEQ, HTRANS_SEQ});
    assign error_first_cycle = ~ahb_hreadyout & ahb_hresp;
    assign clearing          = clear_delay[0];
    assign hold_start        = transfer_start & ~held & ~error_first_cycle & clearing;
    assign evaluate          = ~clearing & (held | (transfer_start & ~error_first_cycle));

    // ========================================================================
    // Address phase decode
    // ========================================================================

    logic [11:0] phase_address;
    logic        phase_write;
    logic [2:0]  phase_size;
    logic [9:0]  phase_word;
    logic        is_id;
    logic        is_status;
    logic        is_apply;
    logic        is_snapshot;
    logic        is_enable;
    logic        is_factor;
    logic        is_applied;
    logic        is_counter;
    logic        is_step;
    logic        is_code;
    logic        is_read_only;
    logic        is_config;
    logic        size_error;
    logic        error;
    logic [3:0]  phase_lanes;

    assign phase_address = held ? held_address : ahb_haddr;
    assign phase_write   = held ? held_write : ahb_hwrite;
    assign phase_size    = held ? held_size : ahb_hsize;
    assign phase_word    = phase_address[11:2];

    assign is_id        = phase_word == WORD_ID;
    assign is_status    = phase_word == WORD_STATUS;
    assign is_apply     = phase_word == WORD_APPLY;
    assign is_snapshot  = phase_word == WORD_SNAPSHOT;
    assign is_enable    = phase_word == WORD_ENABLE;
    assign is_factor    = phase_word == WORD_FACTOR;
    assign is_applied   = phase_word == WORD_APPLIED;
    assign is_counter   = phase_word[9:2] == WORD_SAMPLES[9:2];
    assign is_step      = (phase_word[9:3] == WORD_STEP[9:3]) & (32'(phase_word[2:0]) < HYPOTHESES);
    assign is_code      = phase_word[9:4] == WORD_CODE[9:4];
    assign is_read_only = is_id | is_status | is_applied | is_counter;
    assign is_config    = is_enable | is_factor | is_step | is_code;

    always_comb begin
        case (phase_size)
            3'd0    : size_error = 1'b0;
            3'd1    : size_error = phase_address[0];
            3'd2    : size_error = phase_address[1:0] != 2'b00;
            default : size_error = 1'b1;
        endcase
    end

    assign error = ~(is_read_only | is_config | is_apply | is_snapshot)
                 | size_error
                 | (phase_write & (is_read_only
                                   | (is_config & apply_busy)
                                   | (is_apply & (apply_busy | compute_in_reset))
                                   | (is_snapshot & (snapshot_busy | compute_in_reset))));

    always_comb begin
        case (phase_size)
            3'd0    : phase_lanes = 4'b0001 << phase_address[1:0];
            3'd1    : phase_lanes = phase_address[1] ? 4'b1100 : 4'b0011;
            default : phase_lanes = 4'b1111;
        endcase
    end

    // ========================================================================
    // Response
    // ========================================================================

    // Port handshake flip-flops, ungated
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (error_first_cycle) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b1;
        end else if (evaluate) begin
            ahb_hreadyout <= ~error;
            ahb_hresp     <= error;
        end else if (held | hold_start) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
        end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end
    end

    logic transfer_clk;
    logic held_clk;
    logic target_clk;

    acq_clock_gate u_transfer_gate (
        .clk         (hclk),
        .enable      (~hresetn | transfer_start | held | write_pending),
        .test_enable (scan_en),
        .gated_clk   (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
        if (!hresetn) begin
            held          <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            held          <= hold_start | (held & clearing);
            write_pending <= evaluate & ~error & phase_write & is_config;
        end
    end

    acq_clock_gate u_held_gate (
        .clk         (hclk),
        .enable      (~hresetn | hold_start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_address <= ahb_haddr;
        held_write   <= ahb_hwrite;
        held_size    <= ahb_hsize;
    end

    acq_clock_gate u_target_gate (
        .clk         (hclk),
        .enable      (~hresetn | evaluate),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
        write_word  <= phase_word;
        write_lanes <= phase_lanes;
    end

    // ========================================================================
    // Apply and snapshot requests
    // ========================================================================

    logic handshake_clk;
    logic apply_start;
    logic apply_done;
    logic snapshot_start;
    logic snapshot_done;

    // Busy is set on the edge that ends the address phase, so the next
    // address phase already sees it. A request rises only once the previous
    // acknowledge has fallen, which completes the four-phase cycle.
    assign apply_start    = evaluate & ~error & phase_write & is_apply;
    assign snapshot_start = evaluate & ~error & phase_write & is_snapshot;
    assign apply_done     = apply_request & apply_acknowledge & ~compute_in_reset;
    assign snapshot_done  = snapshot_request & snapshot_acknowledge & ~compute_in_reset;

    acq_clock_gate u_handshake_gate (
        .clk         (hclk),
        .enable      (~hresetn | evaluate | apply_busy | snapshot_busy | compute_in_reset | clearing),
        .test_enable (scan_en),
        .gated_clk   (handshake_clk)
    );

    // A fabric reset with an apply pending delays the configuration clear by
    // three cycles, longer than the compute side can still load.
    always_ff @(posedge handshake_clk) begin
        if (!hresetn) begin
            apply_busy       <= 1'b0;
            apply_request    <= 1'b0;
            snapshot_busy    <= 1'b0;
            snapshot_request <= 1'b0;
            counters_valid   <= 1'b0;
            clear_delay      <= apply_busy ? 3'b111 : {1'b0, clear_delay[2:1]};
        end else begin
            apply_busy       <= ~compute_in_reset & (apply_start | (apply_busy & ~apply_done));
            apply_request    <= ~compute_in_reset & apply_busy & ~apply_acknowledge;
            snapshot_busy    <= ~compute_in_reset & (snapshot_start | (snapshot_busy & ~snapshot_done));
            snapshot_request <= ~compute_in_reset & snapshot_busy & ~snapshot_acknowledge;
            counters_valid   <= ~compute_in_reset & (counters_valid | snapshot_done);
            clear_delay      <= {1'b0, clear_delay[2:1]};
        end
    end

    // ========================================================================
    // Applied sample and counter copies
    // ========================================================================

    logic        applied_clk;
    logic        counters_clk;
    logic [31:0] applied_copy;
    logic [31:0] samples_copy;
    logic [31:0] detections_copy;
    logic [31:0] drops_copy;
    logic [31:0] descriptors_copy;

    acq_clock_gate u_applied_gate (
        .clk         (hclk),
        .enable      (~hresetn | apply_done),
        .test_enable (scan_en),
        .gated_clk   (applied_clk)
    );

    always_ff @(posedge applied_clk) begin
        applied_copy <= hresetn ? applied_sample : 32'd0;
    end

    acq_clock_gate u_counters_gate (
        .clk         (hclk),
        .enable      (~hresetn | snapshot_done),
        .test_enable (scan_en),
        .gated_clk   (counters_clk)
    );

    always_ff @(posedge counters_clk) begin
        if (!hresetn) begin
            samples_copy     <= 32'd0;
            detections_copy  <= 32'd0;
            drops_copy       <= 32'd0;
            descriptors_copy <= 32'd0;
        end else begin
            samples_copy     <= count_samples;
            detections_copy  <= count_detections;
            drops_copy       <= count_drops;
            descriptors_copy <= count_descriptors;
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================

    // Every byte has its own gate and loads the write data directly. The
    // reset acts through config_clear, which a pending apply delays, so these
    // gates open on it rather than on hresetn.
    logic config_clear;
    logic commit;

    assign config_clear = (~hresetn & ~apply_busy & ~clearing) | (clear_delay[0] & ~clear_delay[1]);
    assign commit       = write_pending & hresetn;

    for (genvar word = 0; word < 16; word++) begin : code_word
        for (genvar lane = 0; lane < 4; lane++) begin : code_lane
            logic       byte_clk;
            logic [7:0] value;

            acq_clock_gate u_gate (
                .clk         (hclk),
                .enable      (config_clear
                              | (commit & write_lanes[lane] & (write_word == WORD_CODE + 10'(word)))),
                .test_enable (scan_en),
                .gated_clk   (byte_clk)
            );

            always_ff @(posedge byte_clk) begin
                value <= config_clear ? 8'h00 : ahb_hwdata[8*lane +: 8];
            end

            assign fabric_code[32*word + 8*lane +: 8] = value;
        end
    end

    for (genvar hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin : step_word
        for (genvar lane = 0; lane < 3; lane++) begin : step_lane
            logic       byte_clk;
            logic [7:0] value;

            acq_clock_gate u_gate (
                .clk         (hclk),
                .enable      (config_clear
                              | (commit & write_lanes[lane] & (write_word == WORD_STEP + 10'(hypothesis)))),
                .test_enable (scan_en),
                .gated_clk   (byte_clk)
            );

            always_ff @(posedge byte_clk) begin
                value <= config_clear ? 8'h00 : ahb_hwdata[8*lane +: 8];
            end

            assign fabric_step[24*hypothesis + 8*lane +: 8] = value;
        end
    end

    logic enable_clk;

    acq_clock_gate u_enable_gate (
        .clk         (hclk),
        .enable      (config_clear | (commit & write_lanes[0] & (write_word == WORD_ENABLE))),
        .test_enable (scan_en),
        .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
        fabric_enable <= config_clear ? '0 : ahb_hwdata[HYPOTHESES-1:0];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : factor_lane
        logic       byte_clk;
        logic [7:0] value;

        acq_clock_gate u_gate (
            .clk         (hclk),
            .enable      (config_clear | (commit & write_lanes[lane] & (write_word == WORD_FACTOR))),
            .test_enable (scan_en),
            .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
            value <= config_clear ? FACTOR_RESET[8*lane +: 8] : ahb_hwdata[8*lane +: 8];
        end

        assign fabric_factor[8*lane +: 8] = value;
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] status_value;
    logic [31:0] read_value;
    logic [31:0] write_field;
    logic [31:0] write_mask;
    logic [31:0] forwarded;
    logic        counters_readable;
    logic        read_clk;

    assign status_value      = {28'd0, counters_valid, compute_in_reset, snapshot_busy, apply_busy};
    assign counters_readable = counters_valid & ~compute_in_reset;

    always_comb begin
        read_value = '0;
        read_value = read_value | ({32{is_id}}      & ID_VALUE);
        read_value = read_value | ({32{is_status}}  & status_value);
        read_value = read_value | ({32{is_enable}}  & 32'(fabric_enable));
        read_value = read_value | ({32{is_factor}}  & 32'(fabric_factor));
        read_value = read_value | ({32{is_applied}} & applied_copy);
        read_value = read_value | ({32{counters_readable & phase_word == WORD_SAMPLES}}     & samples_copy);
        read_value = read_value | ({32{counters_readable & phase_word == WORD_DETECTIONS}}  & detections_copy);
        read_value = read_value | ({32{counters_readable & phase_word == WORD_DROPS}}       & drops_copy);
        read_value = read_value | ({32{counters_readable & phase_word == WORD_DESCRIPTORS}} & descriptors_copy);
        for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
            read_value = read_value | ({32{phase_word == WORD_STEP + 10'(hypothesis)}}
                                       & 32'(fabric_step[24*hypothesis +: 24]));
        end
        for (int word = 0; word < 16; word++) begin
            read_value = read_value | ({32{phase_word == WORD_CODE + 10'(word)}}
                                       & fabric_code[32*word +: 32]);
        end
    end

    // Read after write: the write commits on the edge that ends this address
    // phase, so its data are merged in from the bus here.
    always_comb begin
        if (write_word == WORD_ENABLE) begin
            write_field = ENABLE_FIELD;
        end else if (write_word == WORD_FACTOR) begin
            write_field = FACTOR_FIELD;
        end else if (write_word[9:3] == WORD_STEP[9:3]) begin
            write_field = STEP_FIELD;
        end else begin
            write_field = 32'hFFFF_FFFF;
        end
    end

    assign write_mask = write_field & {{8{write_lanes[3]}}, {8{write_lanes[2]}},
                                       {8{write_lanes[1]}}, {8{write_lanes[0]}}};
    assign forwarded  = (write_pending & (write_word == phase_word))
                      ? (read_value & ~write_mask) | (ahb_hwdata & write_mask)
                      : read_value;

    acq_clock_gate u_read_gate (
        .clk         (hclk),
        .enable      (~hresetn | evaluate),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        ahb_hrdata <= (hresetn & ~error & ~phase_write) ? forwarded : 32'd0;
    end

endmodule
