// ============================================================================
// acq_det_queue.sv
// Detection queue of 32 candidates in one SRAM
// ============================================================================

module acq_det_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Word 0 is written in the first cycle of a candidate and word 1 in the
    // second, in which candidate_ready is high. A candidate that meets a full
    // queue is taken at once and dropped.
    input  logic         candidate_valid,
    output logic         candidate_ready,
    input  logic [127:0] candidate_record,
    // Registered, one cycle after the dropped transfer
    output logic         candidate_dropped,

    // Both words come from registers loaded straight from the SRAM
    output logic         record_valid,
    input  logic         record_ready,
    output logic [127:0] record
);

    typedef enum logic [1:0] {
        FETCH_IDLE,
        FETCH_SECOND,
        FETCH_WAIT,
        FETCH_HELD
    } fetch_t;

    fetch_t      fetch_state;
    logic        control_clk;
    logic        word0_clk;
    logic        word1_clk;

    logic        write_phase;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [5:0]  held_count;
    logic        full;
    logic        write_word;
    logic        write_done;
    logic        drop;
    logic        read_first;
    logic        read_second;
    logic        capture_first;
    logic        pop;
    logic        drop_seen;
    logic [63:0] first_word;

    logic        sram_select;
    logic [5:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;
    logic [63:0] word0;
    logic [63:0] word1;

    // ========================================================================
    // Port arbitration
    // ========================================================================

    // Writes always win the single port, so the CFAR is never held for more
    // than two cycles per candidate. Reads wait for a free cycle. A slot is
    // counted only after its second word is written, so a read never meets a
    // word not yet written.
    assign full        = held_count[5];
    assign write_word  = candidate_valid & (write_phase | ~full);
    assign write_done  = candidate_valid & write_phase;
    assign drop        = candidate_valid & ~write_phase & full;
    assign read_first  = ~write_word & (fetch_state == FETCH_IDLE) & (held_count != 6'd0);
    assign read_second = ~write_word & (fetch_state == FETCH_SECOND);
    assign pop         = record_valid & record_ready;

    assign candidate_ready = write_phase | full;
    assign record_valid    = fetch_state == FETCH_HELD;

    assign sram_select     = write_word | read_first | read_second;
    assign sram_address    = write_word ? {write_pointer, write_phase} : {read_pointer, read_second};
    assign sram_write_data = write_phase ? candidate_record[127:64] : first_word;

    // The gap flag takes reserved bit 39 of the first word. A drop and the
    // write of a first word never meet on one edge, since drops need a full
    // queue.
    assign first_word = {candidate_record[63:40], drop_seen, candidate_record[38:0]};

    acq_sram_64x64 u_sram (
        .clk        (clk),
        .select     (sram_select),
        .write      (write_word),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // ========================================================================
    // Pointers and fetch sequence
    // ========================================================================

    acq_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | candidate_valid | candidate_dropped | read_first | read_second
                      | capture_first | (fetch_state == FETCH_WAIT) | pop),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            write_phase       <= 1'b0;
            write_pointer     <= 5'd0;
            read_pointer      <= 5'd0;
            held_count        <= 6'd0;
            fetch_state       <= FETCH_IDLE;
            capture_first     <= 1'b0;
            candidate_dropped <= 1'b0;
            drop_seen         <= 1'b0;
        end else begin
            write_phase       <= candidate_valid & ~write_phase & ~full;
            write_pointer     <= write_pointer + 5'(write_done);
            read_pointer      <= read_pointer + 5'(pop);
            held_count        <= held_count + 6'(write_done) - 6'(pop);
            capture_first     <= read_first;
            candidate_dropped <= drop;
            drop_seen         <= drop | (drop_seen & ~write_word);

            case (fetch_state)
                FETCH_IDLE: begin
                    if (read_first) begin
                        fetch_state <= FETCH_SECOND;
                    end
                end
                FETCH_SECOND: begin
                    if (read_second) begin
                        fetch_state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    fetch_state <= FETCH_HELD;
                end
                default: begin
                    if (pop) begin
                        fetch_state <= FETCH_IDLE;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Read registers
    // ========================================================================

    acq_clock_gate u_word0_gate (
        .clk         (clk),
        .enable      (rst | capture_first),
        .test_enable (scan_en),
        .gated_clk   (word0_clk)
    );

    always_ff @(posedge word0_clk) begin
        word0 <= sram_read_data;
    end

    acq_clock_gate u_word1_gate (
        .clk         (clk),
        .enable      (rst | (fetch_state == FETCH_WAIT)),
        .test_enable (scan_en),
        .gated_clk   (word1_clk)
    );

    always_ff @(posedge word1_clk) begin
        word1 <= sram_read_data;
    end

    assign record = {word1, word0};

endmodule
