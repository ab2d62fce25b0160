// ----------------------------------------------------------------------------
// lbt_classify.sv : slot decisions and per-channel class persistence
// ----------------------------------------------------------------------------

module lbt_classify (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // slot timing and configuration
    input  logic        slot_strobe,
    input  logic [15:0] en_core,
    input  logic [2:0]  persistence,

    // per-channel evidence
    input  logic [15:0] nav_busy,
    input  logic [15:0] energy_busy,
    input  logic [15:0] detect16,
    input  logic [15:0] detect64,

    output logic [15:0] slot_idle,
    output logic        slot_decided,
    output logic [31:0] class_state,
    output logic [31:0] observation
);

    // ========================================================================
    // Slot tracking
    // ========================================================================

    // enabled_run is 1 while the channel has been enabled after every edge
    // since the last strobe, inclusive of the strobe edge itself. nav_seen
    // collects the NAV flag from the edge after the strobe, and the flag
    // after the next strobe edge is taken directly at the decision.
    logic [15:0] enabled_run;
    logic [15:0] nav_seen;
    logic [15:0] whole;
    logic [15:0] nav_in_slot;

    assign whole       = enabled_run & en_core;
    assign nav_in_slot = nav_seen | nav_busy;

    always_ff @(posedge clk) begin
        if (rst || slot_strobe || (|(enabled_run & ~en_core))) begin
            if (rst)
                enabled_run <= 16'd0;
            else if (slot_strobe)
                enabled_run <= en_core;
            else
                enabled_run <= whole;
        end
        if (rst || slot_strobe || (|(nav_busy & ~nav_seen))) begin
            if (rst || slot_strobe)
                nav_seen <= 16'd0;
            else
                nav_seen <= nav_in_slot;
        end
    end

    // ========================================================================
    // Class clock
    // ========================================================================

    // Decisions and classes change only at the two edges after a strobe, and
    // when a disabled channel still shows a class other than 11.
    logic [15:0] class_pending;
    logic        class_clock_enable;
    logic        class_clk;

    for (genvar c = 0; c < 16; c++) begin : g_class_pending
        assign class_pending[c] = ~en_core[c] & (class_state[2*c +: 2] != 2'b11);
    end

    assign class_clock_enable = rst | slot_strobe | slot_decided | (|class_pending);

    lbt_clock_gate u_class_clock_gate (
        .clk         (clk),
        .enable      (class_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (class_clk)
    );

    // ========================================================================
    // Slot decisions (S+1)
    // ========================================================================

    logic [15:0] slot_whole;
    logic [31:0] slot_observation;

    always_ff @(posedge clk) begin
        slot_decided <= ~rst & slot_strobe;
    end

    for (genvar c = 0; c < 16; c++) begin : g_observation
        assign slot_observation[2*c +: 2] = !energy_busy[c] ? 2'b00
                                          : ((detect16[c] || detect64[c]) ? 2'b01 : 2'b10);
    end

    always_ff @(posedge class_clk) begin
        if (rst || slot_strobe) begin
            if (rst) begin
                slot_whole <= 16'd0;
                slot_idle  <= 16'd0;
            end else begin
                slot_whole <= whole;
                slot_idle  <= whole & ~energy_busy & ~nav_in_slot;
            end
        end
    end

    // ========================================================================
    // Class persistence (S+1 and S+2)
    // ========================================================================

    // The count step is taken at S+1 with the observation, and the test
    // against PERSISTENCE at S+2. The last observation stands in for the
    // pending observation. The two differ only while the count is 0, when
    // the choice between them does not change the result.
    for (genvar c = 0; c < 16; c++) begin : g_class
        logic [1:0] seen;
        logic [1:0] recorded;
        logic [1:0] class_now;
        logic [1:0] class_step;
        logic [2:0] count_step;
        logic [1:0] class_held;
        logic [2:0] count_held;
        logic       change;

        assign seen      = slot_observation[2*c +: 2];
        assign recorded  = observation[2*c +: 2];
        assign class_now = class_state[2*c +: 2];

        always_comb begin
            class_step = class_now;
            if (class_now == 2'b11) begin
                class_step = seen;
                count_step = 3'd0;
            end else if (seen == class_now) begin
                count_step = 3'd0;
            end else if (seen == recorded) begin
                count_step = (count_held == 3'd7) ? 3'd7 : count_held + 3'd1;
            end else begin
                count_step = 3'd1;
            end
        end

        always_ff @(posedge class_clk) begin
            if (rst || (slot_strobe && whole[c])) begin
                if (rst) begin
                    observation[2*c +: 2] <= 2'b00;
                    class_held            <= 2'b11;
                    count_held            <= 3'd0;
                end else begin
                    observation[2*c +: 2] <= seen;
                    class_held            <= class_step;
                    count_held            <= count_step;
                end
            end
        end

        // recorded holds the observation of this slot from S+1 on
        assign change = (recorded != class_held) && (count_held >= persistence);

        always_ff @(posedge class_clk) begin
            if (rst || !en_core[c])
                class_state[2*c +: 2] <= 2'b11;
            else if (slot_decided && slot_whole[c])
                class_state[2*c +: 2] <= change ? recorded : class_held;
        end
    end

endmodule
