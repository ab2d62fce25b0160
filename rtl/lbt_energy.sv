// ----------------------------------------------------------------------------
// lbt_energy.sv : per-channel slot energy accumulators
// ----------------------------------------------------------------------------

module lbt_energy (
    input  logic         clk,
    input  logic         rst,
    input  logic         clearing,
    input  logic         scan_en,

    // bin stream
    input  logic         bin_valid,
    input  logic [3:0]   bin_channel,
    input  logic         bin_enable,
    input  logic [15:0]  bin_re,
    input  logic [15:0]  bin_im,

    // slot timing and configuration
    input  logic         slot_strobe,
    input  logic [15:0]  en_core,
    input  logic [15:0]  channel_enable,
    input  logic [511:0] ed_threshold,
    input  logic [3:0]   snap_select,

    output logic [15:0]  energy_busy,
    output logic [31:0]  snap_energy
);

    // ========================================================================
    // Pipeline valids
    // ========================================================================

    logic        valid_0;
    logic        valid_1;
    logic        valid_2;
    logic [3:0]  channel_1;
    logic [3:0]  channel_2;

    assign valid_0 = bin_valid & bin_enable;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
            valid_2 <= valid_1;
        end
    end

    // ========================================================================
    // Square, first stage (B+1)
    // ========================================================================

    // Each rail is split as 256 h + l with h signed and l unsigned, so that
    // r^2 = 65536 h^2 + 512 h l + l^2 needs only 8x8 products. The partial
    // products are summed in the second stage.
    logic signed [7:0]  re_high;
    logic signed [8:0]  re_low;
    logic signed [7:0]  im_high;
    logic signed [8:0]  im_low;
    logic signed [15:0] re_high_product;
    logic signed [16:0] re_cross_product;
    logic signed [15:0] im_high_product;
    logic signed [16:0] im_cross_product;
    logic [15:0]        re_high_square;
    logic [16:0]        re_cross;
    logic [15:0]        re_low_square;
    logic [15:0]        im_high_square;
    logic [16:0]        im_cross;
    logic [15:0]        im_low_square;

    assign re_high          = bin_re[15:8];
    assign re_low           = {1'b0, bin_re[7:0]};
    assign im_high          = bin_im[15:8];
    assign im_low           = {1'b0, bin_im[7:0]};
    assign re_high_product  = re_high * re_high;
    assign re_cross_product = re_high * re_low;
    assign im_high_product  = im_high * im_high;
    assign im_cross_product = im_high * im_low;

    always_ff @(posedge clk) begin
        if (valid_0) begin
            channel_1      <= bin_channel;
            re_high_square <= re_high_product;
            re_cross       <= re_cross_product;
            re_low_square  <= bin_re[7:0] * bin_re[7:0];
            im_high_square <= im_high_product;
            im_cross       <= im_cross_product;
            im_low_square  <= bin_im[7:0] * bin_im[7:0];
        end
    end

    // ========================================================================
    // Square, second stage and accumulator read (B+2)
    // ========================================================================

    logic [15:0][39:0] accumulator_value;
    logic [15:0][31:0] energy_value;
    logic [31:0]       power;
    logic [31:0]       power_2;
    logic [39:0]       accumulator_operand;

    // The sum is exact modulo 2^32 and lies in 0 .. 2^31.
    assign power = {re_high_square, 16'd0} + {{6{re_cross[16]}}, re_cross, 9'd0} + {16'd0, re_low_square}
                 + {im_high_square, 16'd0} + {{6{im_cross[16]}}, im_cross, 9'd0} + {16'd0, im_low_square};

    // The accumulator of this channel can only change here by a restart,
    // because bins of one channel are at least 16 bins apart.
    always_ff @(posedge clk) begin
        if (valid_1) begin
            channel_2 <= channel_1;
            power_2   <= power;
            if (slot_strobe)
                accumulator_operand <= '0;
            else
                accumulator_operand <= accumulator_value[channel_1];
        end
    end

    // ========================================================================
    // Accumulate (B+3)
    // ========================================================================

    // A restart on this edge drops the operand
    logic [39:0] accumulator_total;
    logic [39:0] accumulator_sum;

    lbt_prefix_adder #(
        .WIDTH (40)
    ) u_accumulator_adder (
        .a   (accumulator_operand),
        .b   ({8'd0, power_2}),
        .sum (accumulator_total)
    );
    assign accumulator_sum   = slot_strobe ? {8'd0, power_2} : accumulator_total;

    // ========================================================================
    // Channel banks
    // ========================================================================

    // Every accumulator restarts at each strobe. A channel stays armed from
    // its enable or a bin addition until a strobe finds it disabled, and an
    // armed bank keeps its clock, so that the restart also reaches a channel
    // that was disabled during the slot. An accumulator that is not armed
    // is already zero.
    logic [15:0] add_hit;
    logic [15:0] armed;

    always_ff @(posedge clk) begin
        if (rst || slot_strobe || (|(~armed & (en_core | add_hit)))) begin
            if (rst)
                armed <= 16'd0;
            else
                armed <= (slot_strobe ? 16'd0 : armed) | en_core | add_hit;
        end
    end

    for (genvar c = 0; c < 16; c++) begin : g_channel
        logic        gate_enable;
        logic        channel_clk;
        logic [39:0] accumulator;

        always_ff @(posedge clk) begin
            gate_enable <= rst | clearing | en_core[c] | channel_enable[c] | armed[c]
                         | (valid_1 & (channel_1 == c));
        end

        lbt_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (channel_clk)
        );

        assign add_hit[c] = valid_2 & (channel_2 == c);

        always_ff @(posedge channel_clk) begin
            if (clearing || slot_strobe || add_hit[c]) begin
                if (clearing || !add_hit[c])
                    accumulator <= '0;
                else
                    accumulator <= accumulator_sum;
            end
        end

        assign accumulator_value[c] = accumulator;
        assign energy_value[c]      = accumulator[39:8];
        assign energy_busy[c]       = energy_value[c] > ed_threshold[32*c +: 32];
    end

    // ========================================================================
    // Snapshot (S+1)
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst || slot_strobe)
            snap_energy <= rst ? 32'd0 : energy_value[snap_select];
    end

endmodule
