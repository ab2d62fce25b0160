// ----------------------------------------------------------------------------
// lbt_axi_regs.sv : AXI4-Lite slave and configuration registers
// ----------------------------------------------------------------------------

module lbt_axi_regs (
    input  logic         axi_clk,
    input  logic         rst,
    input  logic         scan_en,

    // AXI4-Lite slave
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    // configuration levels and event toggles
    output logic [15:0]  channel_enable,
    output logic [2:0]   persistence,
    output logic [31:0]  timebase_value,
    output logic         timebase_toggle,
    output logic [31:0]  lfsr_seed,
    output logic         seed_toggle,
    output logic [7:0]   corr_ratio16,
    output logic [7:0]   corr_ratio64,
    output logic [47:0]  access_class,
    output logic [511:0] ed_threshold,
    output logic [3:0]   snap_select,
    output logic [1:0]   status_clear_mask,
    output logic         status_clear_toggle,

    // core status levels
    input  logic [31:0]  timebase_now,
    input  logic [15:0]  grant,
    input  logic [15:0]  nav_busy,
    input  logic [31:0]  class_state,
    input  logic [31:0]  observation,
    input  logic [1:0]   status,
    input  logic [31:0]  snap_energy,
    input  logic [31:0]  snap_mag16,
    input  logic [31:0]  snap_power16,
    input  logic [31:0]  snap_mag64,
    input  logic [31:0]  snap_power64
);

    // ========================================================================
    // Register map
    // ========================================================================

    // Word addresses (byte offset / 4) below 0x100
    localparam logic [5:0] WORD_ID             = 6'h00;
    localparam logic [5:0] WORD_CHANNEL_ENABLE = 6'h01;
    localparam logic [5:0] WORD_STATUS         = 6'h02;
    localparam logic [5:0] WORD_PERSISTENCE    = 6'h03;
    localparam logic [5:0] WORD_TIMEBASE_LOAD  = 6'h04;
    localparam logic [5:0] WORD_TIMEBASE_NOW   = 6'h05;
    localparam logic [5:0] WORD_LFSR_SEED      = 6'h06;
    localparam logic [5:0] WORD_CORR_RATIO     = 6'h07;
    localparam logic [5:0] WORD_ACCESS_CLASS   = 6'h08;
    localparam logic [5:0] WORD_GRANT          = 6'h0C;
    localparam logic [5:0] WORD_NAV_BUSY       = 6'h0D;
    localparam logic [5:0] WORD_CLASS          = 6'h0E;
    localparam logic [5:0] WORD_OBSERVATION    = 6'h0F;
    localparam logic [5:0] WORD_ED_THRESHOLD   = 6'h10;
    localparam logic [5:0] WORD_SNAP_SELECT    = 6'h20;
    localparam logic [5:0] WORD_SNAP_ENERGY    = 6'h21;
    localparam logic [5:0] WORD_SNAP_MAG16     = 6'h22;
    localparam logic [5:0] WORD_SNAP_POWER16   = 6'h23;
    localparam logic [5:0] WORD_SNAP_MAG64     = 6'h24;
    localparam logic [5:0] WORD_SNAP_POWER64   = 6'h25;

    // Fixed and reset values
    localparam logic [31:0] ID_VALUE            = 32'h4C42_5401;
    localparam logic [2:0]  PERSISTENCE_RESET   = 3'd2;
    localparam logic [31:0] LFSR_SEED_RESET     = 32'hACE1_ACE1;
    localparam logic [7:0]  CORR_RATIO_RESET    = 8'hA0;
    localparam logic [47:0] ACCESS_CLASS_RESET  = 48'h7A4_364_143_132;
    localparam logic [31:0] ED_THRESHOLD_RESET  = 32'h0000_4000;

    // ========================================================================
    // Port registers
    // ========================================================================

    logic        awvalid_q;
    logic [9:0]  write_word;
    logic        wvalid_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic        arvalid_q;
    logic [9:0]  read_word;

    always_ff @(posedge axi_clk) begin
        awvalid_q  <= s_axi_awvalid;
        write_word <= s_axi_awaddr[11:2];
        wvalid_q   <= s_axi_wvalid;
        wdata_q    <= s_axi_wdata;
        wstrb_q    <= s_axi_wstrb;
        arvalid_q  <= s_axi_arvalid;
        read_word  <= s_axi_araddr[11:2];
    end

    // ========================================================================
    // Write channel
    // ========================================================================

    // The port registers still show the valids of a finished handshake for
    // one cycle, so the outstanding response blocks a second ready. The
    // handshake edge follows from AWREADY alone, because the master holds
    // both valids until it.
    always_ff @(posedge axi_clk) begin
        if (rst) begin
            s_axi_awready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
        end else begin
            s_axi_awready <= ~s_axi_awready & awvalid_q & wvalid_q & ~s_axi_bvalid;
            s_axi_bvalid  <= s_axi_awready | (s_axi_bvalid & ~s_axi_bready);
        end
    end

    assign s_axi_wready = s_axi_awready;
    assign s_axi_bresp  = 2'b00;

    // Byte lanes written at the handshake
    logic [5:0] write_index;
    logic       write_mapped;
    logic [3:0] write_lanes;

    assign write_index  = write_word[5:0];
    assign write_mapped = s_axi_awready && write_word[9:6] == 4'd0;
    assign write_lanes  = {4{write_mapped}} & wstrb_q;

    // ========================================================================
    // Read channel
    // ========================================================================

    logic        read_pending;
    logic [31:0] read_value;

    // Read data loads one edge after the address handshake, from the
    // register values and core levels before that edge.
    always_ff @(posedge axi_clk) begin
        if (rst) begin
            s_axi_arready <= 1'b0;
            read_pending  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
        end else begin
            s_axi_arready <= ~s_axi_arready & arvalid_q & ~read_pending & ~s_axi_rvalid;
            read_pending  <= s_axi_arready;
            s_axi_rvalid  <= read_pending | (s_axi_rvalid & ~s_axi_rready);
        end
    end

    always_ff @(posedge axi_clk) begin
        if (read_pending) begin
            s_axi_rdata <= read_value;
        end
    end

    assign s_axi_rresp = 2'b00;

    // ========================================================================
    // Configuration clock
    // ========================================================================

    // Every configuration register loads at reset or at a write handshake
    // alone, so their clock runs only then.
    logic config_clock_enable;
    logic config_clk;

    assign config_clock_enable = rst | s_axi_awready;

    lbt_clock_gate u_config_clock_gate (
        .clk         (axi_clk),
        .enable      (config_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // ========================================================================
    // Channel enables, persistence, snapshot select
    // ========================================================================

    // Reset sits inside the load condition so that every register group is
    // behind a clock gate.
    always_ff @(posedge config_clk) begin
        if (rst || (write_index == WORD_CHANNEL_ENABLE && write_lanes[0])) begin
            channel_enable[7:0] <= rst ? 8'd0 : wdata_q[7:0];
        end
        if (rst || (write_index == WORD_CHANNEL_ENABLE && write_lanes[1])) begin
            channel_enable[15:8] <= rst ? 8'd0 : wdata_q[15:8];
        end
    end

    always_ff @(posedge config_clk) begin
        if (rst || (write_index == WORD_PERSISTENCE && write_lanes[0])) begin
            persistence <= rst ? PERSISTENCE_RESET : wdata_q[2:0];
        end
    end

    always_ff @(posedge config_clk) begin
        if (rst || (write_index == WORD_SNAP_SELECT && write_lanes[0])) begin
            snap_select <= rst ? 4'd0 : wdata_q[3:0];
        end
    end

    // ========================================================================
    // Correlator ratios
    // ========================================================================

    always_ff @(posedge config_clk) begin
        if (rst || (write_index == WORD_CORR_RATIO && write_lanes[0])) begin
            corr_ratio16 <= rst ? CORR_RATIO_RESET : wdata_q[7:0];
        end
        if (rst || (write_index == WORD_CORR_RATIO && write_lanes[1])) begin
            corr_ratio64 <= rst ? CORR_RATIO_RESET : wdata_q[15:8];
        end
    end

    // ========================================================================
    // Access classes
    // ========================================================================

    for (genvar index = 0; index < 4; index++) begin : g_access_class
        logic selected;

        assign selected = write_index == WORD_ACCESS_CLASS + 6'(index);

        always_ff @(posedge config_clk) begin
            if (rst || (selected && write_lanes[0])) begin
                access_class[12*index +: 8] <= rst ? ACCESS_CLASS_RESET[12*index +: 8] : wdata_q[7:0];
            end
            if (rst || (selected && write_lanes[1])) begin
                access_class[12*index+8 +: 4] <= rst ? ACCESS_CLASS_RESET[12*index+8 +: 4] : wdata_q[11:8];
            end
        end
    end

    // ========================================================================
    // Energy thresholds
    // ========================================================================

    for (genvar channel = 0; channel < 16; channel++) begin : g_threshold
        logic selected;

        assign selected = write_index == WORD_ED_THRESHOLD + 6'(channel);

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            always_ff @(posedge config_clk) begin
                if (rst || (selected && write_lanes[lane])) begin
                    ed_threshold[32*channel+8*lane +: 8] <= rst ? ED_THRESHOLD_RESET[8*lane +: 8] : wdata_q[8*lane +: 8];
                end
            end
        end
    end

    // ========================================================================
    // Timebase load and LFSR seed
    // ========================================================================

    for (genvar lane = 0; lane < 4; lane++) begin : g_load_lane
        always_ff @(posedge config_clk) begin
            if (rst || (write_index == WORD_TIMEBASE_LOAD && write_lanes[lane])) begin
                timebase_value[8*lane +: 8] <= rst ? 8'd0 : wdata_q[8*lane +: 8];
            end
        end

        always_ff @(posedge config_clk) begin
            if (rst || (write_index == WORD_LFSR_SEED && write_lanes[lane])) begin
                lfsr_seed[8*lane +: 8] <= rst ? LFSR_SEED_RESET[8*lane +: 8] : wdata_q[8*lane +: 8];
            end
        end
    end

    // Every write to these two words requests a core action, whatever its
    // strobes, so a write with no strobe repeats the previous value.
    always_ff @(posedge config_clk) begin
        if (rst) begin
            timebase_toggle <= 1'b0;
            seed_toggle     <= 1'b0;
        end else if (write_mapped) begin
            if (write_index == WORD_TIMEBASE_LOAD) begin
                timebase_toggle <= ~timebase_toggle;
            end
            if (write_index == WORD_LFSR_SEED) begin
                seed_toggle <= ~seed_toggle;
            end
        end
    end

    // ========================================================================
    // Status clear
    // ========================================================================

    logic status_clear;

    assign status_clear = write_index == WORD_STATUS && write_lanes[0] && wdata_q[1:0] != 2'b00;

    always_ff @(posedge config_clk) begin
        if (rst || status_clear) begin
            status_clear_mask   <= rst ? 2'b00 : wdata_q[1:0];
            status_clear_toggle <= rst ? 1'b0 : ~status_clear_toggle;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    // Word table, unmapped words read 0
    logic [31:0] read_table [64];

    assign read_table[WORD_ID]             = ID_VALUE;
    assign read_table[WORD_CHANNEL_ENABLE] = {16'd0, channel_enable};
    assign read_table[WORD_STATUS]         = {30'd0, status};
    assign read_table[WORD_PERSISTENCE]    = {29'd0, persistence};
    assign read_table[WORD_TIMEBASE_LOAD]  = timebase_value;
    assign read_table[WORD_TIMEBASE_NOW]   = timebase_now;
    assign read_table[WORD_LFSR_SEED]      = lfsr_seed;
    assign read_table[WORD_CORR_RATIO]     = {16'd0, corr_ratio64, corr_ratio16};
    assign read_table[WORD_GRANT]          = {16'd0, grant};
    assign read_table[WORD_NAV_BUSY]       = {16'd0, nav_busy};
    assign read_table[WORD_CLASS]          = class_state;
    assign read_table[WORD_OBSERVATION]    = observation;
    assign read_table[WORD_SNAP_SELECT]    = {28'd0, snap_select};
    assign read_table[WORD_SNAP_ENERGY]    = snap_energy;
    assign read_table[WORD_SNAP_MAG16]     = snap_mag16;
    assign read_table[WORD_SNAP_POWER16]   = snap_power16;
    assign read_table[WORD_SNAP_MAG64]     = snap_mag64;
    assign read_table[WORD_SNAP_POWER64]   = snap_power64;

    for (genvar index = 0; index < 4; index++) begin : g_read_access_class
        assign read_table[WORD_ACCESS_CLASS + 6'(index)] = {20'd0, access_class[12*index +: 12]};
    end

    for (genvar channel = 0; channel < 16; channel++) begin : g_read_threshold
        assign read_table[WORD_ED_THRESHOLD + 6'(channel)] = ed_threshold[32*channel +: 32];
    end

    for (genvar word = 38; word < 64; word++) begin : g_read_unmapped
        assign read_table[word] = 32'd0;
    end

    assign read_value = read_word[9:6] == 4'd0 ? read_table[read_word[5:0]] : 32'd0;

endmodule
