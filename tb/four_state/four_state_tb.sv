// ----------------------------------------------------------------------------
// four_state_tb.sv : unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module four_state_tb;

    localparam int CORE_HALF   = 500;
    localparam int TICK_CYCLES = 400;
    localparam int SLOT_CYCLES = 9 * TICK_CYCLES;
    localparam int RESET_EDGES = 3;
    localparam int AXI_TIMEOUT = 64;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks rise at 500 ps + k x 2 ns together. Stimulus changes at core
    // falling edges, which never coincide with an axi_clk edge.
    logic core_clk = 1'b0;
    logic axi_clk  = 1'b0;

    initial begin
        #(CORE_HALF);
        forever begin
            core_clk = 1'b1;
            #(CORE_HALF);
            core_clk = 1'b0;
            #(CORE_HALF);
        end
    end

    initial begin
        #(CORE_HALF);
        forever begin
            axi_clk = 1'b1;
            #(2 * CORE_HALF);
            axi_clk = 1'b0;
            #(2 * CORE_HALF);
        end
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic        core_rst_n = 1'b0;
    logic        axi_rst_n  = 1'b0;
    logic        tick_1us   = 1'b0;
    logic        dfe_valid  = 1'b0;
    logic [11:0] dfe_i      = '0;
    logic [11:0] dfe_q      = '0;
    logic        nav_valid  = 1'b0;
    logic [15:0] nav_duration = '0;
    logic [3:0]  nav_channel  = '0;
    logic        nav_bss      = 1'b0;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr  = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_bready  = 1'b1;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr  = '0;
    logic        s_axi_rready  = 1'b1;
    logic        mac_req_valid = 1'b0;
    logic [31:0] mac_req       = '0;
    logic        scan_en       = 1'b0;
    logic [23:0] scan_in       = '0;

    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [15:0] mac_grant;
    logic [31:0] mac_class;
    logic [23:0] scan_out;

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

    // ========================================================================
    // Reset tracking
    // ========================================================================

    // A domain is checked from RESET_EDGES edges after its reset pin is first
    // sampled low, and from then on to the end of the run.
    int  core_edge;
    int  axi_edge;
    int  core_low_edge = -1;
    int  axi_low_edge  = -1;
    bit  core_armed;
    bit  axi_armed;

    always @(posedge core_clk) begin
        core_edge <= core_edge + 1;
        if (!core_rst_n && core_low_edge < 0)
            core_low_edge <= core_edge + 1;
        if (core_low_edge >= 0 && core_edge + 1 >= core_low_edge + RESET_EDGES)
            core_armed <= 1'b1;
    end

    always @(posedge axi_clk) begin
        axi_edge <= axi_edge + 1;
        if (!axi_rst_n && axi_low_edge < 0)
            axi_low_edge <= axi_edge + 1;
        if (axi_low_edge >= 0 && axi_edge + 1 >= axi_low_edge + RESET_EDGES)
            axi_armed <= 1'b1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int core_checks;
    int axi_checks;
    int unknown_count;
    int unknown_before_reset;
    int core_last_unknown;
    int axi_last_unknown;
    int grant_cycles;

    task automatic report_unknown(string name, logic [31:0] value, string clock, int edge_index);
        unknown_count++;
        if (unknown_count <= 20)
            $display("UNKNOWN %s = %b after %s edge %0d", name, value, clock, edge_index);
    endtask

    always @(negedge core_clk) begin
        if ($isunknown(mac_grant) || $isunknown(mac_class) || $isunknown(scan_out)) begin
            core_last_unknown = core_edge;
            if (!core_armed)
                unknown_before_reset++;
        end
        if (core_armed) begin
            core_checks++;
            if ($isunknown(mac_grant)) report_unknown("mac_grant", 32'(mac_grant), "core_clk", core_edge);
            if ($isunknown(mac_class)) report_unknown("mac_class", mac_class, "core_clk", core_edge);
            if ($isunknown(scan_out))  report_unknown("scan_out", 32'(scan_out), "core_clk", core_edge);
            if (mac_grant != '0)
                grant_cycles++;
        end
    end

    always @(negedge axi_clk) begin
        if ($isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_bvalid) ||
            $isunknown(s_axi_bresp) || $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid) ||
            $isunknown(s_axi_rresp)) begin
            axi_last_unknown = axi_edge;
            if (!axi_armed)
                unknown_before_reset++;
        end
        if (axi_armed) begin
            axi_checks++;
            if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", 32'(s_axi_awready), "axi_clk", axi_edge);
            if ($isunknown(s_axi_wready))  report_unknown("s_axi_wready", 32'(s_axi_wready), "axi_clk", axi_edge);
            if ($isunknown(s_axi_bvalid))  report_unknown("s_axi_bvalid", 32'(s_axi_bvalid), "axi_clk", axi_edge);
            if ($isunknown(s_axi_bresp))   report_unknown("s_axi_bresp", 32'(s_axi_bresp), "axi_clk", axi_edge);
            if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", 32'(s_axi_arready), "axi_clk", axi_edge);
            if ($isunknown(s_axi_rvalid))  report_unknown("s_axi_rvalid", 32'(s_axi_rvalid), "axi_clk", axi_edge);
            if ($isunknown(s_axi_rresp))   report_unknown("s_axi_rresp", 32'(s_axi_rresp), "axi_clk", axi_edge);
        end
    end

    // ========================================================================
    // Background traffic
    // ========================================================================

    // Ticks and DFE samples run from time zero, so they also arrive while
    // each domain is in reset or clearing.
    int          cycle;
    logic [15:0] noise = 16'hACE1;

    always @(negedge core_clk) begin
        cycle++;
        tick_1us  <= cycle % TICK_CYCLES == 0;
        dfe_valid <= cycle % 3 == 0;
        if (cycle % 3 == 0) begin
            noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
            dfe_i <= {{9{noise[2]}}, noise[2:0]};
            dfe_q <= {{9{noise[5]}}, noise[5:3]};
        end
    end

    // ========================================================================
    // Transfers
    // ========================================================================

    int writes;
    int reads;
    int timeouts;

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        int waited = 0;
        @(negedge core_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!(s_axi_awready && s_axi_wready) && waited < AXI_TIMEOUT);
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        if (waited < AXI_TIMEOUT)
            writes++;
        else begin
            timeouts++;
            $display("TIMEOUT write 0x%03x", address);
        end
    endtask

    task automatic axi_read(logic [11:0] address);
        int waited = 0;
        @(negedge core_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!s_axi_arready && waited < AXI_TIMEOUT);
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!s_axi_rvalid && waited < AXI_TIMEOUT);
        if (waited < AXI_TIMEOUT) begin
            reads++;
            $display("READ 0x%03x = 0x%08x", address, s_axi_rdata);
        end else begin
            timeouts++;
            $display("TIMEOUT read 0x%03x", address);
        end
    endtask

    task automatic mac_request(logic [1:0] operation, logic [15:0] channels);
        @(negedge core_clk);
        mac_req_valid = 1'b1;
        mac_req       = {12'd0, 2'd0, operation, channels};
        @(negedge core_clk);
        mac_req_valid = 1'b0;
        mac_req       = '0;
    endtask

    task automatic nav_update(logic [3:0] channel, logic [15:0] duration);
        @(negedge core_clk);
        nav_valid    = 1'b1;
        nav_channel  = channel;
        nav_duration = duration;
        nav_bss      = 1'b1;
        @(negedge core_clk);
        nav_valid    = 1'b0;
    endtask

    task automatic configure(logic [15:0] enables);
        axi_write(12'h020, 32'h0000_0110);
        axi_write(12'h00C, 32'h0000_0001);
        axi_write(12'h004, {16'd0, enables});
        axi_read(12'h000);
        axi_read(12'h004);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;

        configure(16'h000F);
        repeat (300) @(negedge core_clk);
        mac_request(2'd0, 16'h000F);
        repeat (4 * SLOT_CYCLES) @(negedge core_clk);
        nav_update(4'd1, 16'd20);
        mac_request(2'd1, 16'h0001);
        repeat (SLOT_CYCLES) @(negedge core_clk);

        // core reset alone in mid-traffic
        core_rst_n = 1'b0;
        repeat (6) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (300) @(negedge core_clk);
        mac_request(2'd0, 16'h000F);
        axi_read(12'h030);
        repeat (3 * SLOT_CYCLES) @(negedge core_clk);

        // AXI reset alone in mid-traffic
        axi_rst_n = 1'b0;
        repeat (6) @(negedge core_clk);
        axi_rst_n = 1'b1;
        configure(16'h00F0);
        mac_request(2'd0, 16'h00F0);
        repeat (3 * SLOT_CYCLES) @(negedge core_clk);

        $display("RESULT core_checks %0d", core_checks);
        $display("RESULT axi_checks %0d", axi_checks);
        $display("RESULT unknown %0d", unknown_count);
        $display("RESULT unknown_before_reset %0d", unknown_before_reset);
        $display("RESULT core_known_edges %0d", core_last_unknown + 1 - core_low_edge);
        $display("RESULT axi_known_edges %0d", axi_last_unknown + 1 - axi_low_edge);
        $display("RESULT writes %0d", writes);
        $display("RESULT reads %0d", reads);
        $display("RESULT timeouts %0d", timeouts);
        $display("RESULT grant_cycles %0d", grant_cycles);
        $display("RESULT core_low_edge %0d", core_low_edge);
        $display("RESULT axi_low_edge %0d", axi_low_edge);
        $display("DONE");
        $finish;
    end

endmodule
