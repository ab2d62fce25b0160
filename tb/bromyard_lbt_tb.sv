// ----------------------------------------------------------------------------
// bromyard_lbt_tb.sv : self-checking testbench of the block top level
// ----------------------------------------------------------------------------

module bromyard_lbt_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int           SCAN_CHAINS      = 24;
    localparam int           STIM_DEPTH       = 1 << 20;
    localparam int           EXPECT_DEPTH     = 1 << 18;
    localparam int           QUEUE_DEPTH      = 16;
    localparam logic [127:0] UNUSED_WORD      = '1;

    localparam logic [7:0]   KIND_DFE         = 8'h01;
    localparam logic [7:0]   KIND_NAV         = 8'h02;
    localparam logic [7:0]   KIND_MAC         = 8'h03;
    localparam logic [7:0]   KIND_TICK        = 8'h04;
    localparam logic [7:0]   KIND_WRITE       = 8'h05;
    localparam logic [7:0]   KIND_READ        = 8'h06;
    localparam logic [7:0]   KIND_CORE_RESET  = 8'h07;
    localparam logic [7:0]   KIND_AXI_RESET   = 8'h08;
    localparam logic [7:0]   KIND_END         = 8'h09;
    localparam logic [7:0]   KIND_GRANT       = 8'h10;
    localparam logic [7:0]   KIND_CLASS       = 8'h11;

    // Core transfers are accepted from R0 + 259 on. An AXI reset reaches the
    // slave logic three axi_clk edges, so six core edges, after it is sampled.
    localparam int           CORE_CLEAR_EDGES = 259;
    localparam int           AXI_RESET_EDGES  = 6;

    // A pause longer than SAMPLE_GAP_LIMIT cycles closes a throughput window.
    localparam int           NAV_GRANT_LIMIT  = 6;
    localparam int           SAMPLE_GAP_LIMIT = 16;
    localparam int           WATCHDOG_EDGES   = 1000;
    localparam int           REPORT_LIMIT     = 10;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic                   core_clk;
    logic                   axi_clk;
    logic                   core_rst_n;
    logic                   axi_rst_n;
    logic                   tick_1us;

    logic                   dfe_valid;
    logic [11:0]            dfe_i;
    logic [11:0]            dfe_q;

    logic                   nav_valid;
    logic [15:0]            nav_duration;
    logic [3:0]             nav_channel;
    logic                   nav_bss;

    logic                   s_axi_awvalid;
    logic                   s_axi_awready;
    logic [11:0]            s_axi_awaddr;
    logic                   s_axi_wvalid;
    logic                   s_axi_wready;
    logic [31:0]            s_axi_wdata;
    logic [3:0]             s_axi_wstrb;
    logic                   s_axi_bvalid;
    logic                   s_axi_bready;
    logic [1:0]             s_axi_bresp;
    logic                   s_axi_arvalid;
    logic                   s_axi_arready;
    logic [11:0]            s_axi_araddr;
    logic                   s_axi_rvalid;
    logic                   s_axi_rready;
    logic [31:0]            s_axi_rdata;
    logic [1:0]             s_axi_rresp;

    logic                   mac_req_valid;
    logic [31:0]            mac_req;
    logic [15:0]            mac_grant;
    logic [31:0]            mac_class;

    logic                   scan_en;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SCAN_CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    bromyard_lbt dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .tick_1us      (tick_1us),
        .dfe_valid     (dfe_valid),
        .dfe_i         (dfe_i),
        .dfe_q         (dfe_q),
        .nav_valid     (nav_valid),
        .nav_duration  (nav_duration),
        .nav_channel   (nav_channel),
        .nav_bss       (nav_bss),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .mac_req_valid (mac_req_valid),
        .mac_req       (mac_req),
        .mac_grant     (mac_grant),
        .mac_class     (mac_class),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string        test_name        = "";
    string        case_dir         = "tests/cases";
    real          period_ns        = 1.0;
    logic         clock_run        = 1'b0;
    logic         loaded           = 1'b0;
    int           edge_count       = 0;

    logic [127:0] stim_words   [0:STIM_DEPTH-1];
    logic [127:0] expect_words [0:EXPECT_DEPTH-1];
    int           stim_count       = 0;
    int           expect_count     = 0;
    int           stim_next        = 0;
    int           expect_next      = 0;
    int           end_cycle        = 0;

    int           core_reset_start = 0;
    int           core_reset_end   = 0;
    int           core_ready_edge  = 0;
    int           axi_reset_start  = 0;
    int           axi_reset_end    = 0;
    logic         core_ready       = 1'b0;

    logic [15:0]  grant_expected   = '0;
    logic [31:0]  class_expected   = '0;
    logic         grant_armed      = 1'b0;
    logic         class_armed      = 1'b0;

    int           errors           = 0;
    int           grant_checks     = 0;
    int           class_checks     = 0;
    int           read_checks      = 0;
    int           response_checks  = 0;
    int           samples_offered  = 0;
    int           samples_accepted = 0;
    int           nav_updates      = 0;
    int           mac_requests     = 0;
    int           writes_done      = 0;
    int           reads_done       = 0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // axi_clk toggles in the same statement group as the core_clk rise, so
    // both domains see one edge and neither samples the other's new values.
    initial begin
        core_clk = 1'b0;
        axi_clk  = 1'b0;
        wait (clock_run);
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            axi_clk  = ~axi_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(posedge core_clk)
        edge_count <= edge_count + 1;

    initial begin
        wait (loaded);
        wait (edge_count > end_cycle + WATCHDOG_EDGES);
        $display("ERROR watchdog: %0d core edges without the end of the run at cycle %0d", edge_count, end_cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task automatic report_error(input string text);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("ERROR %s", text);
    endtask

    // The caller is held here, because a simulator may finish the time step
    // after $finish and would otherwise run on with a case not loaded.
    task automatic abort_run(input string text);
        $display("ERROR %s", text);
        $display("BENCH FAIL");
        $finish;
        forever
            @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Case word fields
    // ------------------------------------------------------------------------

    function automatic int word_cycle(input logic [127:0] word);
        return int'(word[127:96]);
    endfunction

    function automatic logic [7:0] word_kind(input logic [127:0] word);
        return word[95:88];
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    function automatic logic is_hex_digit(input byte character);
        return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F");
    endfunction

    // Counts the data lines, so that $readmemh is given the exact range and
    // no word outside the file is ever read.
    task automatic count_words(input string path, output int count);
        int    descriptor;
        string line;

        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            abort_run($sformatf("cannot open %s", path));
        count = 0;
        while ($fgets(line, descriptor) != 0) begin
            if (line.len() > 0 && is_hex_digit(line[0]))
                count++;
        end
        $fclose(descriptor);
    endtask

    task automatic load_case;
        string       stim_path;
        string       expect_path;
        logic [7:0]  kind;
        int          cycle;
        int          previous;
        logic        core_reset_seen;
        logic        axi_reset_seen;
        logic        end_seen;
        int          last_sample;

        stim_path   = {case_dir, "/", test_name, "/stim.hex"};
        expect_path = {case_dir, "/", test_name, "/expect.hex"};
        count_words(stim_path, stim_count);
        count_words(expect_path, expect_count);
        if (stim_count == 0)
            abort_run($sformatf("%s holds no events", stim_path));
        if (expect_count == 0)
            abort_run($sformatf("%s holds no expected values", expect_path));
        if (stim_count > STIM_DEPTH || expect_count > EXPECT_DEPTH)
            abort_run("case file longer than the bench's arrays");

        for (int index = 0; index < stim_count; index++)
            stim_words[index] = UNUSED_WORD;
        for (int index = 0; index < expect_count; index++)
            expect_words[index] = UNUSED_WORD;
        $readmemh(stim_path, stim_words, 0, stim_count - 1);
        $readmemh(expect_path, expect_words, 0, expect_count - 1);
        for (int index = 0; index < stim_count; index++)
            if (stim_words[index] === UNUSED_WORD)
                abort_run($sformatf("%s: word %0d not loaded", stim_path, index));
        for (int index = 0; index < expect_count; index++)
            if (expect_words[index] === UNUSED_WORD)
                abort_run($sformatf("%s: word %0d not loaded", expect_path, index));

        // stimulus order and kinds
        previous        = 0;
        core_reset_seen = 1'b0;
        axi_reset_seen  = 1'b0;
        end_seen        = 1'b0;
        last_sample     = -3;
        for (int index = 0; index < stim_count; index++) begin
            kind  = word_kind(stim_words[index]);
            cycle = word_cycle(stim_words[index]);
            if (^stim_words[index] === 1'bx)
                abort_run($sformatf("stimulus word %0d is not hexadecimal", index));
            if (end_seen)
                abort_run($sformatf("stimulus word %0d follows the end event", index));
            if (cycle < previous)
                abort_run($sformatf("stimulus word %0d at cycle %0d is out of order", index, cycle));
            if (kind < KIND_DFE || kind > KIND_END)
                abort_run($sformatf("stimulus word %0d has unknown kind 0x%02h", index, kind));
            if ((kind == KIND_WRITE || kind == KIND_READ || kind == KIND_AXI_RESET) && cycle % 2 != 0)
                abort_run($sformatf("AXI event at odd cycle %0d", cycle));
            if (kind == KIND_AXI_RESET && stim_words[index][0])
                abort_run($sformatf("AXI reset of odd length at cycle %0d", cycle));
            if (kind == KIND_DFE) begin
                if (cycle - last_sample < 3)
                    abort_run($sformatf("DFE samples at cycles %0d and %0d are closer than three cycles", last_sample, cycle));
                last_sample = cycle;
            end
            if (kind == KIND_CORE_RESET && cycle == 0)
                core_reset_seen = 1'b1;
            if (kind == KIND_AXI_RESET && cycle == 0)
                axi_reset_seen = 1'b1;
            if (kind == KIND_END) begin
                end_seen  = 1'b1;
                end_cycle = cycle;
            end
            previous = cycle;
        end
        if (!core_reset_seen || !axi_reset_seen)
            abort_run("stimulus does not begin with both resets at cycle 0");
        if (!end_seen)
            abort_run("stimulus has no end event");

        // expected values order and kinds
        previous = 0;
        for (int index = 0; index < expect_count; index++) begin
            kind  = word_kind(expect_words[index]);
            cycle = word_cycle(expect_words[index]);
            if (^expect_words[index] === 1'bx)
                abort_run($sformatf("expected word %0d is not hexadecimal", index));
            if (kind != KIND_GRANT && kind != KIND_CLASS)
                abort_run($sformatf("expected word %0d has unknown kind 0x%02h", index, kind));
            if (cycle < previous)
                abort_run($sformatf("expected word %0d at cycle %0d is out of order", index, cycle));
            previous = cycle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sample throughput
    // ------------------------------------------------------------------------

    int window_first = 0;
    int window_last  = 0;
    int window_count = 0;
    int best_first   = 0;
    int best_last    = 0;
    int best_count   = 0;

    task automatic count_sample(input int edge_index);
        if (window_count > 0 && edge_index - window_last <= SAMPLE_GAP_LIMIT) begin
            window_last = edge_index;
            window_count++;
        end
        else begin
            window_first = edge_index;
            window_last  = edge_index;
            window_count = 1;
        end
        if (window_count > best_count) begin
            best_first = window_first;
            best_last  = window_last;
            best_count = window_count;
        end
    endtask

    // ------------------------------------------------------------------------
    // NAV update to grant drop
    // ------------------------------------------------------------------------

    // Candidates are kept by edge parity, because the inputs of edge n + 1
    // are driven before the outputs after edge n are sampled.
    logic       nav_candidate         [0:1];
    logic [3:0] nav_candidate_channel [0:1];
    int         nav_track_start       [0:15];
    int         nav_grant_max = 0;
    int         nav_measured  = 0;

    task automatic track_nav(input int edge_index);
        int channel;

        for (int index = 0; index < 16; index++) begin
            if (nav_track_start[index] >= 0 && mac_grant[index] === 1'b0) begin
                if (edge_index - nav_track_start[index] > nav_grant_max)
                    nav_grant_max = edge_index - nav_track_start[index];
                nav_measured++;
                nav_track_start[index] = -1;
            end
        end

        if (nav_candidate[edge_index % 2]) begin
            channel = nav_candidate_channel[edge_index % 2];
            if (mac_grant[channel] === 1'b1 && nav_track_start[channel] < 0)
                nav_track_start[channel] = edge_index;
            nav_candidate[edge_index % 2] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // An operation waits in its queue only when the stimulus starts it before
    // the previous one of its direction has finished.
    localparam int WRITE = 0;
    localparam int READ  = 1;

    int   queue_entry  [0:1][0:QUEUE_DEPTH-1];
    int   queue_head   [0:1];
    int   queue_count  [0:1];
    int   op_index     [0:1];
    logic op_active    [0:1];
    logic op_waiting   [0:1];
    logic aw_pending   = 1'b0;
    logic w_pending    = 1'b0;
    logic ar_pending   = 1'b0;

    // Every third response of each direction is held off for 1 to 3 axi_clk
    // cycles. The hold is cut short where the next transfer of the direction
    // or an AXI reset follows too closely, because the model starts every
    // transfer on its own cycle.
    localparam int STALL_PERIOD    = 3;
    localparam int STALL_LENGTHS   = 3;
    localparam int HANDSHAKE_EDGES = 4;

    int          op_number     [0:1];
    int          op_start      [0:1];
    logic        op_retimed    [0:1];
    int          stall_left    [0:1];
    logic        response_held [0:1];
    logic [1:0]  held_response [0:1];
    logic [31:0] held_rdata    = '0;
    int          stalls        [0:1];
    int          stall_cycles  [0:1];

    logic [8:0]  last_axi_outputs = '0;
    logic [31:0] last_rdata       = '0;

    function automatic string direction_name(input int direction);
        return direction == WRITE ? "write" : "read";
    endfunction

    // response handshake after the start edge when it is not held off
    function automatic int response_edges(input int direction);
        return direction == WRITE ? 6 : 8;
    endfunction

    function automatic int stall_length(input int direction, input int index, input int edge_index);
        logic [7:0] kind;
        int         length;
        int         next;
        int         room;

        if (op_number[direction] % STALL_PERIOD != STALL_PERIOD - 1)
            return 0;
        length = 1 + (op_number[direction] / STALL_PERIOD) % STALL_LENGTHS;

        // the response must complete before the next start is driven
        kind = direction == WRITE ? KIND_WRITE : KIND_READ;
        next = end_cycle + 2;
        for (int later = index + 1; later < stim_count; later++) begin
            if (word_kind(stim_words[later]) == kind || word_kind(stim_words[later]) == KIND_AXI_RESET) begin
                next = word_cycle(stim_words[later]);
                break;
            end
        end
        room = (next - 2 - edge_index - response_edges(direction)) / 2;
        if (room < length)
            length = room;
        return length > 0 ? length : 0;
    endfunction

    task automatic check_timing(input int direction, input string what, input int axi_edge, input int expected);
        if (!op_retimed[direction] && axi_edge != expected)
            report_error($sformatf("cycle %0d: AXI %s of cycle %0d: %s at cycle %0d, expected %0d",
                                   axi_edge, direction_name(direction), word_cycle(stim_words[op_index[direction]]),
                                   what, axi_edge, expected));
    endtask

    task automatic queue_operation(input int direction, input int index);
        if (queue_count[direction] == QUEUE_DEPTH) begin
            report_error($sformatf("cycle %0d: AXI %s queue full, operation dropped",
                                   word_cycle(stim_words[index]), direction_name(direction)));
            return;
        end
        queue_entry[direction][(queue_head[direction] + queue_count[direction]) % QUEUE_DEPTH] = index;
        queue_count[direction]++;
    endtask

    task automatic start_operation(input int direction, input int edge_index);
        int index;

        if (op_active[direction] || queue_count[direction] == 0 || edge_index % 2 != 0)
            return;
        index = queue_entry[direction][queue_head[direction]];
        queue_head[direction]  = (queue_head[direction] + 1) % QUEUE_DEPTH;
        queue_count[direction]--;
        if (word_cycle(stim_words[index]) != edge_index)
            report_error($sformatf("cycle %0d: AXI %s started late at cycle %0d",
                                   word_cycle(stim_words[index]), direction_name(direction), edge_index));
        op_index[direction]   = index;
        op_active[direction]  = 1'b1;
        op_start[direction]   = edge_index;
        op_retimed[direction] = 1'b0;
        stall_left[direction] = stall_length(direction, index, edge_index);
        op_number[direction]++;
        if (direction == WRITE) begin
            aw_pending = 1'b1;
            w_pending  = 1'b1;
        end
        else
            ar_pending = 1'b1;
    endtask

    task automatic drop_operation(input int direction, input int edge_index, input string reason);
        $display("NOTE cycle %0d: AXI %s of cycle %0d dropped by %s", edge_index, direction_name(direction),
                 word_cycle(stim_words[op_index[direction]]), reason);
        op_active[direction]     = 1'b0;
        op_waiting[direction]    = 1'b0;
        response_held[direction] = 1'b0;
        stall_left[direction]    = 0;
        if (direction == WRITE) begin
            aw_pending = 1'b0;
            w_pending  = 1'b0;
        end
        else
            ar_pending = 1'b0;
    endtask

    task automatic drive_axi(input int edge_index);
        logic [127:0] write_word;
        logic [127:0] read_word;

        start_operation(WRITE, edge_index);
        start_operation(READ, edge_index);

        write_word    = stim_words[op_index[WRITE]];
        read_word     = stim_words[op_index[READ]];
        s_axi_awvalid = aw_pending;
        s_axi_awaddr  = aw_pending ? write_word[75:64] : '0;
        s_axi_wvalid  = w_pending;
        s_axi_wdata   = w_pending ? write_word[31:0] : '0;
        s_axi_wstrb   = w_pending ? write_word[35:32] : '0;
        s_axi_arvalid = ar_pending;
        s_axi_araddr  = ar_pending ? read_word[75:64] : '0;
        s_axi_bready  = !(op_active[WRITE] && stall_left[WRITE] > 0);
        s_axi_rready  = !(op_active[READ] && stall_left[READ] > 0);
    endtask

    // Checks at the axi_clk edge that follows the sample. A response counts
    // at the edge where its valid and ready are both high, and until then its
    // valid, response and data must hold.
    task automatic check_axi_edge(input int axi_edge);
        logic [127:0] read_word;
        logic [31:0]  mask;
        logic [31:0]  expected;

        // write response
        if (s_axi_bvalid === 1'b1) begin
            if (s_axi_bresp !== 2'b00)
                report_error($sformatf("cycle %0d: BRESP expected 0 seen %0d", axi_edge, s_axi_bresp));
            if (response_held[WRITE] && s_axi_bresp !== held_response[WRITE])
                report_error($sformatf("cycle %0d: BRESP changed from %0d to %0d while BVALID waited",
                                       axi_edge, held_response[WRITE], s_axi_bresp));
            if (!op_waiting[WRITE])
                report_error($sformatf("cycle %0d: BVALID without a write waiting for it", axi_edge));
            else begin
                if (!response_held[WRITE])
                    check_timing(WRITE, "BVALID first high", axi_edge, op_start[WRITE] + response_edges(WRITE));
                if (s_axi_bready) begin
                    response_checks++;
                    response_held[WRITE] = 1'b0;
                    op_waiting[WRITE]    = 1'b0;
                    op_active[WRITE]     = 1'b0;
                    writes_done++;
                end
                else begin
                    if (!response_held[WRITE])
                        stalls[WRITE]++;
                    stall_cycles[WRITE]++;
                    stall_left[WRITE]--;
                    response_held[WRITE] = 1'b1;
                    held_response[WRITE] = s_axi_bresp;
                end
            end
        end
        else if (s_axi_bvalid === 1'b0) begin
            if (response_held[WRITE]) begin
                report_error($sformatf("cycle %0d: BVALID fell before the handshake", axi_edge));
                response_held[WRITE] = 1'b0;
            end
        end
        else
            report_error($sformatf("cycle %0d: BVALID unknown", axi_edge));

        // read response and data
        if (s_axi_rvalid === 1'b1) begin
            if (s_axi_rresp !== 2'b00)
                report_error($sformatf("cycle %0d: RRESP expected 0 seen %0d", axi_edge, s_axi_rresp));
            if (response_held[READ] && (s_axi_rresp !== held_response[READ] || s_axi_rdata !== held_rdata))
                report_error($sformatf("cycle %0d: RDATA or RRESP changed from 0x%08h %0d to 0x%08h %0d while RVALID waited",
                                       axi_edge, held_rdata, held_response[READ], s_axi_rdata, s_axi_rresp));
            if (!op_waiting[READ])
                report_error($sformatf("cycle %0d: RVALID without a read waiting for it", axi_edge));
            else begin
                if (!response_held[READ])
                    check_timing(READ, "RVALID first high", axi_edge, op_start[READ] + response_edges(READ));
                if (s_axi_rready) begin
                    response_checks++;
                    read_word = stim_words[op_index[READ]];
                    mask      = read_word[63:32];
                    expected  = read_word[31:0];
                    if (mask != '0) begin
                        read_checks++;
                        if ((s_axi_rdata & mask) !== (expected & mask))
                            report_error($sformatf("cycle %0d: read of 0x%03h (cycle %0d) expected 0x%08h mask 0x%08h seen 0x%08h",
                                                   axi_edge, read_word[75:64], word_cycle(read_word),
                                                   expected, mask, s_axi_rdata));
                    end
                    response_held[READ] = 1'b0;
                    op_waiting[READ]    = 1'b0;
                    op_active[READ]     = 1'b0;
                    reads_done++;
                end
                else begin
                    if (!response_held[READ])
                        stalls[READ]++;
                    stall_cycles[READ]++;
                    stall_left[READ]--;
                    response_held[READ] = 1'b1;
                    held_response[READ] = s_axi_rresp;
                    held_rdata          = s_axi_rdata;
                end
            end
        end
        else if (s_axi_rvalid === 1'b0) begin
            if (response_held[READ]) begin
                report_error($sformatf("cycle %0d: RVALID fell before the handshake", axi_edge));
                response_held[READ] = 1'b0;
            end
        end
        else
            report_error($sformatf("cycle %0d: RVALID unknown", axi_edge));

        // request handshakes
        if (aw_pending && s_axi_awready === 1'b1)
            aw_pending = 1'b0;
        if (w_pending && s_axi_wready === 1'b1)
            w_pending = 1'b0;
        if (op_active[WRITE] && !op_waiting[WRITE] && !aw_pending && !w_pending) begin
            check_timing(WRITE, "handshake", axi_edge, op_start[WRITE] + HANDSHAKE_EDGES);
            op_waiting[WRITE] = 1'b1;
        end
        if (ar_pending && s_axi_arready === 1'b1) begin
            check_timing(READ, "address handshake", axi_edge, op_start[READ] + HANDSHAKE_EDGES);
            ar_pending       = 1'b0;
            op_waiting[READ] = 1'b1;
        end
    endtask

    task automatic check_axi(input int edge_index);
        logic [8:0] outputs;

        outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp};

        // AXI checks start once the first reset has reached the slave
        if (edge_index < AXI_RESET_EDGES)
            return;

        // ready outputs low while the slave logic is in reset
        if (edge_index >= axi_reset_start + AXI_RESET_EDGES && edge_index < axi_reset_end + AXI_RESET_EDGES) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
                report_error($sformatf("cycle %0d: AXI ready high in reset (AWREADY %b WREADY %b ARREADY %b)",
                                       edge_index, s_axi_awready, s_axi_wready, s_axi_arready));
        end

        // A reset of the slave drops the transfers it has taken. The bench
        // keeps presenting a request not yet taken, so it completes after
        // the reset, and presents an address taken without its data again.
        if (edge_index == axi_reset_start + AXI_RESET_EDGES) begin
            if (op_waiting[WRITE])
                drop_operation(WRITE, edge_index, "AXI reset before its response");
            if (op_waiting[READ])
                drop_operation(READ, edge_index, "AXI reset before its response");
            if (aw_pending != w_pending) begin
                aw_pending = 1'b1;
                w_pending  = 1'b1;
            end
            for (int direction = 0; direction < 2; direction++)
                op_retimed[direction] = op_active[direction];
        end

        // AXI outputs change only on axi_clk edges
        if (edge_index % 2 == 1) begin
            if (outputs !== last_axi_outputs || s_axi_rdata !== last_rdata)
                report_error($sformatf("cycle %0d: AXI outputs changed on a core_clk edge between axi_clk edges",
                                       edge_index));
            check_axi_edge(edge_index + 1);
        end
        last_axi_outputs = outputs;
        last_rdata       = s_axi_rdata;
    endtask

    // ------------------------------------------------------------------------
    // Drive one edge
    // ------------------------------------------------------------------------

    task automatic apply_event(input logic [127:0] word, input int index, input int edge_index);
        logic [87:0] payload;

        payload = word[87:0];
        case (word_kind(word))
            KIND_DFE: begin
                dfe_valid = 1'b1;
                dfe_i     = payload[23:12];
                dfe_q     = payload[11:0];
            end
            KIND_NAV: begin
                nav_valid    = 1'b1;
                nav_duration = payload[15:0];
                nav_channel  = payload[19:16];
                nav_bss      = payload[20];
            end
            KIND_MAC: begin
                mac_req_valid = 1'b1;
                mac_req       = payload[31:0];
            end
            KIND_TICK:
                tick_1us = 1'b1;
            KIND_WRITE:
                queue_operation(WRITE, index);
            KIND_READ:
                queue_operation(READ, index);
            KIND_CORE_RESET: begin
                core_reset_start = edge_index;
                core_reset_end   = edge_index + int'(payload[31:0]);
                core_ready_edge  = core_reset_end + CORE_CLEAR_EDGES;
            end
            KIND_AXI_RESET: begin
                axi_reset_start = edge_index;
                axi_reset_end   = edge_index + int'(payload[31:0]);
            end
            default: ;
        endcase
    endtask

    task automatic drive_edge(input int edge_index);
        dfe_valid     = 1'b0;
        dfe_i         = '0;
        dfe_q         = '0;
        nav_valid     = 1'b0;
        nav_duration  = '0;
        nav_channel   = '0;
        nav_bss       = 1'b0;
        mac_req_valid = 1'b0;
        mac_req       = '0;
        tick_1us      = 1'b0;

        while (stim_next < stim_count && word_cycle(stim_words[stim_next]) == edge_index) begin
            apply_event(stim_words[stim_next], stim_next, edge_index);
            stim_next++;
        end

        core_rst_n = !(edge_index >= core_reset_start && edge_index < core_reset_end);
        axi_rst_n  = !(edge_index >= axi_reset_start && edge_index < axi_reset_end);
        core_ready = edge_index >= core_ready_edge;
        drive_axi(edge_index);

        // event counts and measurements
        if (dfe_valid) begin
            samples_offered++;
            if (core_ready) begin
                samples_accepted++;
                count_sample(edge_index);
            end
        end
        if (nav_valid)
            nav_updates++;
        nav_candidate[edge_index % 2]         = nav_valid && core_ready && nav_duration != '0 && !nav_duration[15];
        nav_candidate_channel[edge_index % 2] = nav_channel;
        if (mac_req_valid)
            mac_requests++;
    endtask

    // ------------------------------------------------------------------------
    // Check one cycle
    // ------------------------------------------------------------------------

    task automatic check_cycle(input int edge_index);
        logic [127:0] word;

        while (expect_next < expect_count && word_cycle(expect_words[expect_next]) <= edge_index) begin
            word = expect_words[expect_next];
            if (word_kind(word) == KIND_GRANT) begin
                grant_expected = word[15:0];
                grant_armed    = 1'b1;
            end
            else begin
                class_expected = word[31:0];
                class_armed    = 1'b1;
            end
            expect_next++;
        end

        if (grant_armed) begin
            grant_checks++;
            if (mac_grant !== grant_expected)
                report_error($sformatf("cycle %0d: mac_grant expected 0x%04h seen 0x%04h",
                                       edge_index, grant_expected, mac_grant));
        end
        if (class_armed) begin
            class_checks++;
            if (mac_class !== class_expected)
                report_error($sformatf("cycle %0d: mac_class expected 0x%08h seen 0x%08h",
                                       edge_index, class_expected, mac_class));
        end

        check_axi(edge_index);
        track_nav(edge_index);
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    task automatic finish_run;
        logic  workload;
        real   throughput_msps;
        int    open_cycles;

        workload = test_name == "workload";

        // operations and NAV drops still open at the end
        for (int direction = 0; direction < 2; direction++) begin
            if (op_active[direction])
                report_error($sformatf("AXI %s of cycle %0d not completed by the end at cycle %0d",
                                       direction_name(direction), word_cycle(stim_words[op_index[direction]]),
                                       end_cycle));
            if (queue_count[direction] != 0)
                report_error($sformatf("%0d AXI %s operations never started", queue_count[direction],
                                       direction_name(direction)));
        end
        for (int channel = 0; channel < 16; channel++) begin
            if (nav_track_start[channel] >= 0) begin
                open_cycles = end_cycle - nav_track_start[channel] + 1;
                if (open_cycles > NAV_GRANT_LIMIT) begin
                    if (open_cycles > nav_grant_max)
                        nav_grant_max = open_cycles;
                    nav_measured++;
                end
                else
                    $display("NOTE NAV update of cycle %0d on channel %0d still granted at the end",
                             nav_track_start[channel], channel);
            end
        end

        if (grant_checks + class_checks == 0)
            report_error("no output was checked");
        if (expect_next < expect_count)
            $display("NOTE %0d expected values lie after the end and were not checked", expect_count - expect_next);

        throughput_msps = 0.0;
        if (best_count > 1)
            throughput_msps = (best_count - 1) * 1000.0 / ((best_last - best_first) * period_ns);
        if (workload) begin
            if (best_count < 2)
                report_error("no sustained sample window in the workload run");
            if (nav_measured == 0)
                report_error("no NAV update met a granted channel in the workload run");
            if (nav_grant_max > NAV_GRANT_LIMIT)
                report_error($sformatf("NAV update to grant drop took %0d cycles, limit %0d",
                                       nav_grant_max, NAV_GRANT_LIMIT));
        end

        if (errors > REPORT_LIMIT)
            $display("ERROR %0d further errors not shown", errors - REPORT_LIMIT);
        $display("SUMMARY %s: %0d cycles, %0d samples (%0d accepted), %0d NAV updates, %0d MAC requests, %0d AXI writes, %0d AXI reads, checks %0d grant %0d class %0d read %0d response, %0d errors",
                 test_name, end_cycle + 1, samples_offered, samples_accepted, nav_updates, mac_requests,
                 writes_done, reads_done, grant_checks, class_checks, read_checks, response_checks, errors);
        $display("NOTE responses held off: %0d writes over %0d axi_clk cycles, %0d reads over %0d axi_clk cycles",
                 stalls[WRITE], stall_cycles[WRITE], stalls[READ], stall_cycles[READ]);
        if (workload) begin
            $display("FIGURE throughput_msps %.1f", throughput_msps);
            $display("FIGURE nav_grant_cycles %0d", nav_grant_max);
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        core_rst_n    = 1'b0;
        axi_rst_n     = 1'b0;
        s_axi_bready  = 1'b1;
        s_axi_rready  = 1'b1;
        scan_en       = 1'b0;
        scan_in       = '0;

        for (int parity = 0; parity < 2; parity++) begin
            nav_candidate[parity]         = 1'b0;
            nav_candidate_channel[parity] = '0;
        end
        for (int channel = 0; channel < 16; channel++)
            nav_track_start[channel] = -1;
        for (int direction = 0; direction < 2; direction++) begin
            queue_head[direction]    = 0;
            queue_count[direction]   = 0;
            op_index[direction]      = 0;
            op_active[direction]     = 1'b0;
            op_waiting[direction]    = 1'b0;
            op_number[direction]     = 0;
            op_start[direction]      = 0;
            op_retimed[direction]    = 1'b0;
            stall_left[direction]    = 0;
            response_held[direction] = 1'b0;
            held_response[direction] = '0;
            stalls[direction]        = 0;
            stall_cycles[direction]  = 0;
            for (int slot = 0; slot < QUEUE_DEPTH; slot++)
                queue_entry[direction][slot] = 0;
        end

        if (!$value$plusargs("test=%s", test_name))
            abort_run("no +test=NAME given");
        if (!$value$plusargs("case_dir=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        if (period_ns <= 0.0)
            abort_run("+period_ns must be positive");

        load_case();
        loaded = 1'b1;

        drive_edge(0);
        clock_run = 1'b1;
        for (int cycle = 0; cycle <= end_cycle; cycle++) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            drive_edge(cycle + 1);
            #(period_ns / 2.0);
            check_cycle(cycle);
        end
        finish_run();
    end

endmodule
