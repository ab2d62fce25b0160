// ----------------------------------------------------------------------------
// lbt_corr.sv : lag-16 or lag-64 preamble autocorrelator
// ----------------------------------------------------------------------------

module lbt_corr #(
    parameter int LAG = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         clearing,
    input  logic [7:0]   clear_address,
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
    input  logic [7:0]   ratio,
    input  logic [3:0]   snap_select,

    output logic [15:0]  detect,
    output logic [31:0]  snap_magnitude,
    output logic [31:0]  snap_power
);

    localparam int POINTER_BITS = $clog2(LAG);
    localparam int SUM_BITS     = POINTER_BITS + 17;
    localparam int POWER_BITS   = POINTER_BITS + 16;
    localparam int HIGH_BITS    = POWER_BITS - 16;

    // ========================================================================
    // Pipeline valids
    // ========================================================================

    // Bins are at least three cycles apart, so a stage register loaded at
    // B+k is read up to edge B+k+3 before the next bin overwrites it, and
    // the multiplier phases at B+3, B+4 and B+5 never meet.
    logic       valid_0;
    logic       valid_1;
    logic       valid_2;
    logic       valid_3;
    logic       valid_4;
    logic       valid_5;
    logic       valid_6;
    logic       valid_7;

    assign valid_0 = bin_valid & bin_enable;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    // ========================================================================
    // Entry (B+1)
    // ========================================================================

    logic [15:0][POINTER_BITS-1:0] pointer_value;
    logic [POINTER_BITS-1:0]       pointer_select;
    logic [7:0]                    re_saturated;
    logic [7:0]                    im_saturated;
    logic [3:0]                    channel_1;
    logic [15:0]                   sample_1;

    assign pointer_select = pointer_value[bin_channel];

    logic re_in_range;
    logic im_in_range;

    assign re_in_range  = bin_re[15:7] == {9{bin_re[15]}};
    assign im_in_range  = bin_im[15:7] == {9{bin_im[15]}};
    assign re_saturated = re_in_range ? bin_re[7:0] : (bin_re[15] ? 8'h80 : 8'h7F);
    assign im_saturated = im_in_range ? bin_im[7:0] : (bin_im[15] ? 8'h80 : 8'h7F);

    always_ff @(posedge clk) begin
        if (valid_0) begin
            channel_1 <= bin_channel;
            sample_1  <= {re_saturated, im_saturated};
        end
    end

    // ========================================================================
    // History banks
    // ========================================================================

    // An entry holds the lag product in bits 49:16 and the sample in 15:0.
    logic [49:0] read_word;
    logic [33:0] write_product;
    logic [15:0] write_sample;
    logic [3:0]  channel_4;
    logic [63:0] write_word;

    assign write_word = {14'd0, write_product, write_sample};

    // The clear sequence writes through the address registers, so word a is
    // written one edge after clear_address shows it.
    if (LAG == 16) begin : g_lag16_history
        logic [6:0]   read_address;
        logic [6:0]   write_address;
        logic [1:0]   read_enable;
        logic [1:0]   write_enable;
        logic [127:0] read_data;

        always_ff @(posedge clk) begin
            read_enable[0]  <= valid_0 & ~bin_channel[3];
            read_enable[1]  <= valid_0 & bin_channel[3];
            write_enable[0] <= (clearing & ~clear_address[7]) | (valid_4 & ~channel_4[3]);
            write_enable[1] <= (clearing & ~clear_address[7]) | (valid_4 & channel_4[3]);
        end

        always_ff @(posedge clk) begin
            if (valid_0)
                read_address <= {bin_channel[2:0], pointer_select};
            if (clearing || valid_3)
                write_address <= clearing ? clear_address[6:0] : read_address;
        end

        lbt_sram_1r1w_128x64 u_lag16_mem [1:0] (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  ({2{read_address}}),
            .read_data     (read_data),
            .write_enable  (write_enable),
            .write_address ({2{write_address}}),
            .write_data    ({2{write_word}})
        );

        assign read_word = read_data[64*channel_1[3] +: 50];
    end else begin : g_lag64_history
        logic [3:0]      bank_enable;
        logic [3:0]      bank_write;
        logic [3:0][7:0] bank_address;
        logic [255:0]    read_data;
        logic [1:0]      entry_bank;
        logic [1:0]      read_bank;
        logic [1:0]      write_bank;

        // Bank p mod 4 of output position p, as c = bitrev(p) xor 8
        assign entry_bank = {bin_channel[2], ~bin_channel[3]};
        assign read_bank  = {channel_1[2], ~channel_1[3]};
        assign write_bank = {channel_4[2], ~channel_4[3]};

        for (genvar j = 0; j < 4; j++) begin : g_bank
            always_ff @(posedge clk) begin
                bank_enable[j] <= clearing | (valid_0 & (entry_bank == j)) | (valid_4 & (write_bank == j));
                bank_write[j]  <= clearing | (valid_4 & (write_bank == j));
            end

            always_ff @(posedge clk) begin
                if (clearing || (valid_0 && entry_bank == j))
                    bank_address[j] <= clearing ? clear_address : {bin_channel[1:0], pointer_select};
            end
        end

        lbt_sram_sp_256x64 u_lag64_mem [3:0] (
            .clk          (clk),
            .enable       (bank_enable),
            .write_enable (bank_write),
            .address      (bank_address),
            .write_data   ({4{write_word}}),
            .read_data    (read_data)
        );

        assign read_word = read_data[64*read_bank +: 50];
    end

    // ========================================================================
    // Multiplier phases (B+3 to B+6)
    // ========================================================================

    // Four 9x9 multipliers serve three phases of each bin: the sample powers,
    // the lag product, and the ratio times the new power sum.
    logic signed [8:0]  operand_a [4];
    logic signed [8:0]  operand_b [4];
    logic signed [16:0] product   [4];
    logic signed [16:0] pair_low;
    logic signed [16:0] pair_high;
    logic [49:0]        read_2;
    logic signed [8:0]  entry_re;
    logic signed [8:0]  entry_im;
    logic signed [8:0]  new_re;
    logic signed [8:0]  new_im;
    logic signed [8:0]  old_re;
    logic signed [8:0]  old_im;
    logic signed [8:0]  old_im_negated;
    logic signed [8:0]  ratio_operand;
    logic [POWER_BITS-1:0] power_sum_next;

    assign entry_re       = 9'($signed(read_word[15:8]));
    assign entry_im       = 9'($signed(read_word[7:0]));
    assign new_re         = 9'($signed(sample_1[15:8]));
    assign new_im         = 9'($signed(sample_1[7:0]));
    assign old_re         = 9'($signed(read_2[15:8]));
    assign old_im         = 9'($signed(read_2[7:0]));
    assign old_im_negated = -old_im;
    assign ratio_operand  = $signed({1'b0, ratio});

    always_ff @(posedge clk) begin
        if (valid_2) begin
            read_2       <= read_word;
            operand_a[0] <= entry_re;
            operand_b[0] <= entry_re;
            operand_a[1] <= entry_im;
            operand_b[1] <= entry_im;
            operand_a[2] <= new_re;
            operand_b[2] <= new_re;
            operand_a[3] <= new_im;
            operand_b[3] <= new_im;
        end else if (valid_3) begin
            operand_a[0] <= new_re;
            operand_b[0] <= old_re;
            operand_a[1] <= new_im;
            operand_b[1] <= old_im;
            operand_a[2] <= new_im;
            operand_b[2] <= old_re;
            operand_a[3] <= new_re;
            operand_b[3] <= old_im_negated;
        end else if (valid_4) begin
            operand_a[0] <= ratio_operand;
            operand_b[0] <= $signed({1'b0, power_sum_next[7:0]});
            operand_a[1] <= ratio_operand;
            operand_b[1] <= $signed({{(9-HIGH_BITS){1'b0}}, power_sum_next[POWER_BITS-1:16]});
            operand_a[2] <= ratio_operand;
            operand_b[2] <= $signed({1'b0, power_sum_next[15:8]});
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_multiplier
        assign product[k] = operand_a[k] * operand_b[k];
    end

    assign pair_low  = product[0] + product[1];
    assign pair_high = product[2] + product[3];

    // Phase results
    logic [15:0] power_old;
    logic [15:0] power_new;
    logic [29:0] ratio_low;
    logic [15:0] ratio_middle;

    always_ff @(posedge clk) begin
        if (valid_3) begin
            power_old <= pair_low[15:0];
            power_new <= pair_high[15:0];
        end
        if (valid_5) begin
            ratio_low    <= {product[1][13:0], product[0][15:0]};
            ratio_middle <= product[2][15:0];
        end
    end

    // The write data registers hold zero while the clear sequence runs.
    always_ff @(posedge clk) begin
        if (clearing || valid_3)
            write_sample <= clearing ? 16'd0 : sample_1;
        if (clearing || valid_4)
            write_product <= clearing ? 34'd0 : {pair_low[16:0], pair_high[16:0]};
    end

    // ========================================================================
    // Running sums (B+4 to B+6)
    // ========================================================================

    logic [15:0][2*SUM_BITS-1:0] product_sum_value;
    logic [15:0][POWER_BITS-1:0] power_sum_value;
    logic [2*SUM_BITS-1:0]       product_sum_select;
    logic [POWER_BITS-1:0]       power_sum_select;
    logic [POWER_BITS-1:0]       power_sum_new;
    logic [SUM_BITS-1:0]         sum_re_new;
    logic [SUM_BITS-1:0]         sum_im_new;
    logic [SUM_BITS-1:0]         sum_re_next;
    logic [SUM_BITS-1:0]         sum_im_next;

    assign power_sum_next = power_sum_select + POWER_BITS'(power_new) - POWER_BITS'(power_old);

    always_ff @(posedge clk) begin
        if (valid_3) begin
            channel_4          <= channel_1;
            product_sum_select <= product_sum_value[channel_1];
            power_sum_select   <= power_sum_value[channel_1];
        end
        if (valid_4)
            power_sum_new <= power_sum_next;
    end

    assign sum_re_next = product_sum_select[2*SUM_BITS-1:SUM_BITS]
                       + SUM_BITS'($signed(write_product[33:17]))
                       - SUM_BITS'($signed(read_2[49:33]));
    assign sum_im_next = product_sum_select[SUM_BITS-1:0]
                       + SUM_BITS'($signed(write_product[16:0]))
                       - SUM_BITS'($signed(read_2[32:16]));

    always_ff @(posedge clk) begin
        if (valid_5) begin
            sum_re_new <= sum_re_next;
            sum_im_new <= sum_im_next;
        end
    end

    // ========================================================================
    // Magnitude and ratio product (B+7)
    // ========================================================================

    // M = max(a + b/2, b + a/2) equals max(a, b) + min(a, b)/2 for a, b >= 0,
    // so the detection test splits into two compares without a select.
    logic [SUM_BITS-1:0] abs_re;
    logic [SUM_BITS-1:0] abs_im;
    logic [SUM_BITS-1:0] magnitude_re_first;
    logic [SUM_BITS-1:0] magnitude_im_first;
    logic [SUM_BITS-1:0] candidate_re;
    logic [SUM_BITS-1:0] candidate_im;
    logic [29:0]         ratio_product;
    logic [3:0]          channel_7;

    assign abs_re             = sum_re_new[SUM_BITS-1] ? -sum_re_new : sum_re_new;
    assign abs_im             = sum_im_new[SUM_BITS-1] ? -sum_im_new : sum_im_new;
    assign magnitude_re_first = abs_re + (abs_im >> 1);
    assign magnitude_im_first = abs_im + (abs_re >> 1);

    always_ff @(posedge clk) begin
        if (valid_6) begin
            channel_7     <= channel_4;
            candidate_re  <= magnitude_re_first;
            candidate_im  <= magnitude_im_first;
            ratio_product <= ratio_low + {6'd0, ratio_middle, 8'd0};
        end
    end

    // ========================================================================
    // Detection (B+8)
    // ========================================================================

    logic                detect_now;
    logic [SUM_BITS-1:0] magnitude_now;
    logic [31:0]         scaled_re;
    logic [31:0]         scaled_im;

    assign scaled_re     = 32'({candidate_re, 8'd0});
    assign scaled_im     = 32'({candidate_im, 8'd0});
    assign detect_now    = (scaled_re > {2'd0, ratio_product}) | (scaled_im > {2'd0, ratio_product});
    assign magnitude_now = (candidate_re > candidate_im) ? candidate_re : candidate_im;

    // ========================================================================
    // Channel banks
    // ========================================================================

    // Shared update buses carry zero while the clear sequence runs, so the
    // channel registers need no reset term of their own.
    logic [POINTER_BITS-1:0]                    pointer_next;
    logic [2*SUM_BITS+POWER_BITS+SUM_BITS-1:0]  update_next;
    logic [15:0][SUM_BITS-1:0]                  magnitude_value;

    assign pointer_next = clearing ? '0 : pointer_select + 1'b1;
    assign update_next  = clearing ? '0 : {sum_re_new, sum_im_new, power_sum_new, magnitude_now};

    // The bank clock runs while the channel is enabled, for one edge after
    // its enable falls, and at the update edge of a bin in flight.
    for (genvar c = 0; c < 16; c++) begin : g_channel
        logic                    gate_enable;
        logic                    channel_clk;
        logic                    entry_hit;
        logic                    update_hit;
        logic [POINTER_BITS-1:0] pointer;
        logic [2*SUM_BITS-1:0]   product_sum;
        logic [POWER_BITS-1:0]   power_sum;
        logic [SUM_BITS-1:0]     magnitude;
        logic                    detect_flag;

        always_ff @(posedge clk) begin
            gate_enable <= rst | clearing | en_core[c] | channel_enable[c]
                         | (valid_6 & (channel_4 == c));
        end

        lbt_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (channel_clk)
        );

        assign entry_hit  = valid_0 & (bin_channel == c);
        assign update_hit = valid_7 & (channel_7 == c);

        always_ff @(posedge channel_clk) begin
            if (clearing || entry_hit)
                pointer <= pointer_next;
            if (clearing || update_hit)
                {product_sum, power_sum, magnitude} <= update_next;
            if (clearing || slot_strobe || update_hit)
                detect_flag <= ~clearing & ((update_hit & detect_now) | (~slot_strobe & detect_flag));
        end

        assign pointer_value[c]     = pointer;
        assign product_sum_value[c] = product_sum;
        assign power_sum_value[c]   = power_sum;
        assign magnitude_value[c]   = magnitude;
        assign detect[c]            = detect_flag;
    end

    // ========================================================================
    // Snapshot (S+1)
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst || slot_strobe) begin
            snap_magnitude <= rst ? 32'd0 : 32'(magnitude_value[snap_select]);
            snap_power     <= rst ? 32'd0 : 32'(power_sum_value[snap_select]);
        end
    end

endmodule
