// ----------------------------------------------------------------------------
// lbt_nav.sv : NAV records, update pipeline and expiry scan
// ----------------------------------------------------------------------------

module lbt_nav (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clearing,
    input  logic [7:0]  clear_address,
    input  logic        port_ready,
    input  logic        nav_valid,
    input  logic [15:0] nav_duration,
    input  logic [3:0]  nav_channel,
    input  logic        nav_bss,
    input  logic [31:0] now,
    input  logic        tick_pulse,
    input  logic        status_clear_event,
    input  logic        status_clear_mask,
    output logic [15:0] busy_flag,
    output logic        load_blocked,
    output logic        status_overflow
);

    // Expiry p is later than q when p - q, read as signed, is positive. The
    // sign of the difference is formed from the borrow of the low 31 bits.
    function automatic logic later(input logic [31:0] first, input logic [31:0] second);
        logic low_no_borrow;
        low_no_borrow = (first[30:0] >= second[30:0]);
        return (first[31] ^ second[31] ^ low_no_borrow) & (first != second);
    endfunction

    // ------------------------------------------------------------------------
    // NAV port registers
    // ------------------------------------------------------------------------

    logic        nav_valid_q;
    logic [15:0] nav_duration_q;
    logic [3:0]  nav_channel_q;
    logic        nav_bss_q;

    always_ff @(posedge clk) begin
        nav_valid_q    <= nav_valid;
        nav_duration_q <= nav_duration;
        nav_channel_q  <= nav_channel;
        nav_bss_q      <= nav_bss;
    end

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    logic        update_taken;
    logic [31:0] update_expiry;
    logic [15:0] update_set;

    assign update_taken  = nav_valid_q & port_ready & ~nav_duration_q[15] & (|nav_duration_q[14:0]);
    lbt_prefix_adder #(
        .WIDTH (32)
    ) u_expiry_adder (
        .a   (now),
        .b   ({17'd0, nav_duration_q[14:0]}),
        .sum (update_expiry)
    );
    assign update_set    = update_taken ? (16'd1 << nav_channel_q) : 16'd0;

    // ------------------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------------------

    logic        queue_full;
    logic        queue_empty;
    logic        queue_push;
    logic        queue_overflow;
    logic        issue_update;
    logic [3:0]  head_channel;
    logic        head_bss;
    logic [31:0] head_expiry;
    logic [15:0] queue_pending;

    assign queue_push     = update_taken & ~queue_full;
    assign queue_overflow = update_taken & queue_full;

    lbt_nav_queue u_queue (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .push            (queue_push),
        .push_channel    (nav_channel_q),
        .push_bss        (nav_bss_q),
        .push_expiry     (update_expiry),
        .pop             (issue_update),
        .full            (queue_full),
        .empty           (queue_empty),
        .head_channel    (head_channel),
        .head_bss        (head_bss),
        .head_expiry     (head_expiry),
        .channel_pending (queue_pending)
    );

    // ------------------------------------------------------------------------
    // Read port arbitration
    // ------------------------------------------------------------------------

    // An update reads its two records on consecutive cycles. The scan takes
    // the port only when no update is waiting.
    logic        stage_a;
    logic        stage_b;
    logic        stage_c;
    logic        stage_d;
    logic        scan_active;
    logic [5:0]  scan_address;
    logic        issue_scan;
    logic [3:0]  issue_channel;
    logic        issue_bss;
    logic [31:0] issue_expiry;

    assign issue_update = ~stage_a & ~queue_empty;
    assign issue_scan   = ~stage_a & queue_empty & scan_active & ~tick_pulse;

    logic        read_enable_q;
    logic [5:0]  read_address_q;
    logic [5:0]  read_address_next;
    logic        read_load;

    assign read_load = stage_a | issue_update | issue_scan;

    always_comb begin
        if (stage_a) begin
            read_address_next = {issue_channel, ~issue_bss, 1'b1};
        end else if (issue_update) begin
            read_address_next = {head_channel, ~head_bss, 1'b0};
        end else begin
            read_address_next = scan_address;
        end
    end

    always_ff @(posedge clk) begin
        read_enable_q <= read_load;
    end

    always_ff @(posedge clk) begin
        if (read_load) begin
            read_address_q <= read_address_next;
        end
    end

    // ------------------------------------------------------------------------
    // Record memory
    // ------------------------------------------------------------------------

    logic        write_enable_q;
    logic [5:0]  write_address_q;
    logic [31:0] write_data_q;
    logic [63:0] read_data;
    logic [31:0] unused_read_data;

    lbt_sram_1r1w_64x64 u_nav_mem (
        .clk           (clk),
        .read_enable   (read_enable_q),
        .read_address  (read_address_q),
        .read_data     (read_data),
        .write_enable  (write_enable_q),
        .write_address (write_address_q),
        .write_data    ({32'd0, write_data_q})
    );

    // upper half of the word is not used
    assign unused_read_data = read_data[63:32];

    // ------------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------------

    // Stage a: first record address at the SRAM. Stage b: second address.
    // Stage c: first record registered. Stage d: both registered, decide.
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_a <= 1'b0;
            stage_b <= 1'b0;
            stage_c <= 1'b0;
            stage_d <= 1'b0;
        end else begin
            stage_a <= issue_update;
            stage_b <= stage_a;
            stage_c <= stage_b;
            stage_d <= stage_c;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_update) begin
            issue_channel <= head_channel;
            issue_bss     <= head_bss;
            issue_expiry  <= head_expiry;
        end
    end

    logic [3:0]  decide_channel;
    logic        decide_bss;
    logic [31:0] decide_expiry;

    always_ff @(posedge clk) begin
        if (stage_b) begin
            decide_channel <= issue_channel;
            decide_bss     <= issue_bss;
            decide_expiry  <= issue_expiry;
        end
    end

    // ------------------------------------------------------------------------
    // Record read data and forwarding
    // ------------------------------------------------------------------------

    // The two latest record writes may not have reached the SRAM when the
    // records were read, so each operand takes the newest matching write.
    logic [5:0]  history_address;
    logic [31:0] history_data;
    logic [5:0]  address_a;
    logic [5:0]  address_b;
    logic [31:0] record_a_q;
    logic [31:0] record_b_q;
    logic [31:0] forward_a;
    logic [31:0] forward_b;

    assign address_a = {decide_channel, ~decide_bss, 1'b0};
    assign address_b = {decide_channel, ~decide_bss, 1'b1};

    always_comb begin
        if (write_address_q == address_a) begin
            forward_a = write_data_q;
        end else if (history_address == address_a) begin
            forward_a = history_data;
        end else begin
            forward_a = record_a_q;
        end
    end

    always_comb begin
        if (write_address_q == address_b) begin
            forward_b = write_data_q;
        end else if (history_address == address_b) begin
            forward_b = history_data;
        end else begin
            forward_b = read_data[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_b) begin
            record_a_q <= read_data[31:0];
        end else if (stage_c) begin
            record_a_q <= forward_a;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_c) begin
            record_b_q <= forward_b;
        end
    end

    // ------------------------------------------------------------------------
    // Record choice
    // ------------------------------------------------------------------------

    // An invalid record is written without a compare, the lower one first.
    logic [63:0] record_valid;
    logic        valid_a;
    logic        valid_b;
    logic        b_earlier;
    logic        after_a;
    logic        after_b;
    logic        pick_b;
    logic        update_write;
    logic [5:0]  update_address;

    assign valid_a        = record_valid[address_a];
    assign valid_b        = record_valid[address_b];
    assign b_earlier      = later(record_a_q, record_b_q);
    assign after_a        = later(decide_expiry, record_a_q);
    assign after_b        = later(decide_expiry, record_b_q);
    assign pick_b         = valid_a & (~valid_b | b_earlier);
    assign update_write   = stage_d & (~valid_a | ~valid_b | (b_earlier ? after_b : after_a));
    assign update_address = {decide_channel, ~decide_bss, pick_b};

    // ------------------------------------------------------------------------
    // Record write and clear sequence
    // ------------------------------------------------------------------------

    logic clear_write;
    logic write_load;

    assign clear_write = clearing & (clear_address[7:6] == 2'd0);
    assign write_load  = clear_write | update_write;

    // The first clear word arrives in the last cycle of reset, so the write
    // enable has no reset of its own.
    always_ff @(posedge clk) begin
        write_enable_q <= write_load;
    end

    always_ff @(posedge clk) begin
        if (write_load) begin
            write_address_q <= clear_write ? clear_address[5:0] : update_address;
            write_data_q    <= clear_write ? 32'd0 : decide_expiry;
            history_address <= write_address_q;
            history_data    <= write_data_q;
        end
    end

    // ------------------------------------------------------------------------
    // Expiry scan
    // ------------------------------------------------------------------------

    // A tick restarts the scan from record 0 and drops reads still in flight.
    always_ff @(posedge clk) begin
        if (rst) begin
            scan_active <= 1'b0;
        end else if (tick_pulse) begin
            scan_active <= 1'b1;
        end else if (issue_scan && scan_address == 6'd63) begin
            scan_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (tick_pulse || issue_scan) begin
            scan_address <= tick_pulse ? 6'd0 : scan_address + 6'd1;
        end
    end

    // A record written from the edge before the scan read onwards was read
    // stale, so the scan neither clears it nor counts it.
    logic        scan_stage0;
    logic        scan_stage1;
    logic        scan_stage2;
    logic [5:0]  scan_address1;
    logic [5:0]  scan_address2;
    logic        scan_written1;
    logic        scan_written2;
    logic [31:0] scan_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_stage0 <= 1'b0;
            scan_stage1 <= 1'b0;
            scan_stage2 <= 1'b0;
        end else begin
            scan_stage0 <= issue_scan;
            scan_stage1 <= scan_stage0 & ~tick_pulse;
            scan_stage2 <= scan_stage1 & ~tick_pulse;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_stage0) begin
            scan_address1 <= read_address_q;
            scan_written1 <= write_enable_q & (write_address_q == read_address_q);
        end
    end

    always_ff @(posedge clk) begin
        if (scan_stage1) begin
            scan_address2 <= scan_address1;
            scan_written2 <= scan_written1 | (write_enable_q & (write_address_q == scan_address1));
            scan_data_q   <= read_data[31:0];
        end
    end

    logic scan_skip;
    logic scan_valid;
    logic scan_record_active;
    logic scan_hit;
    logic scan_clear;

    assign scan_skip          = scan_written2 | (write_enable_q & (write_address_q == scan_address2));
    assign scan_valid         = record_valid[scan_address2];
    assign scan_record_active = later(scan_data_q, now);
    assign scan_hit           = scan_stage2 & scan_valid & scan_record_active & ~scan_skip;
    assign scan_clear         = scan_stage2 & scan_valid & ~scan_record_active & ~scan_skip;

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    // An update that sets a valid bit wins over a scan clear on one edge.
    logic [63:0] valid_next;

    always_comb begin
        valid_next = record_valid;
        if (scan_clear) begin
            valid_next[scan_address2] = 1'b0;
        end
        if (update_write) begin
            valid_next[update_address] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || scan_clear || update_write) begin
            record_valid <= rst ? 64'd0 : valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Scan results per channel
    // ------------------------------------------------------------------------

    logic [15:0] scan_found;
    logic [15:0] scan_written;
    logic [15:0] write_channel;
    logic        scan_end;

    assign write_channel = update_write ? (16'd1 << decide_channel) : 16'd0;

    always_ff @(posedge clk) begin
        if (tick_pulse || scan_hit) begin
            scan_found <= tick_pulse ? 16'd0 : scan_found | (16'd1 << scan_address2[5:2]);
        end
    end

    always_ff @(posedge clk) begin
        if (tick_pulse) begin
            scan_written <= write_channel;
        end else if (update_write) begin
            scan_written <= scan_written | write_channel;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_end <= 1'b0;
        end else begin
            scan_end <= scan_stage2 & (scan_address2 == 6'd63) & ~tick_pulse;
        end
    end

    // ------------------------------------------------------------------------
    // Busy flags
    // ------------------------------------------------------------------------

    logic [15:0] issue_pending;
    logic [15:0] decide_pending;
    logic [15:0] channel_pending;

    assign issue_pending   = (stage_a | stage_b) ? (16'd1 << issue_channel) : 16'd0;
    assign decide_pending  = (stage_c | stage_d) ? (16'd1 << decide_channel) : 16'd0;
    assign channel_pending = queue_pending | issue_pending | decide_pending;

    // The flag set of an update accepted at the scan end edge still applies.
    always_ff @(posedge clk) begin
        if (rst || scan_end || update_taken) begin
            if (rst) begin
                busy_flag <= 16'd0;
            end else if (scan_end) begin
                busy_flag <= scan_found | scan_written | channel_pending | update_set;
            end else begin
                busy_flag <= busy_flag | update_set;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timebase load interlock
    // ------------------------------------------------------------------------

    assign load_blocked = (|record_valid) | ~queue_empty | stage_a | stage_b | stage_c | stage_d | update_taken;

    // ------------------------------------------------------------------------
    // Overflow status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            status_overflow <= 1'b0;
        end else if (queue_overflow) begin
            status_overflow <= 1'b1;
        end else if (status_clear_event & status_clear_mask) begin
            status_overflow <= 1'b0;
        end
    end

endmodule
