// ----------------------------------------------------------------------------
// lbt_fft16.sv : 16-point radix-2^2 delay feedback FFT and bin stream
// ----------------------------------------------------------------------------

module lbt_fft16 (
    input  logic               clk,
    input  logic               fe_clk,
    input  logic               fe_run,
    input  logic               clear,
    input  logic [15:0]        en_core,

    input  logic               filter_valid,
    input  logic signed [15:0] filter_i,
    input  logic signed [15:0] filter_q,

    output logic               bin_valid,
    output logic [3:0]         bin_position,
    output logic [3:0]         bin_channel,
    output logic               bin_enable,
    output logic signed [15:0] bin_re,
    output logic signed [15:0] bin_im
);

    // hr(v) = (v + 1) >> 1 on a 17-bit sum
    function automatic logic signed [15:0] halve(input logic signed [16:0] value);
        return 16'((value + 17'sd1) >>> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Item pipeline
    // ------------------------------------------------------------------------

    // Every stage register holds its item for at least three cycles, so a
    // stage may read its input up to three cycles after it loads. Those
    // spare cycles set the bin entry edge to t + 24.
    //
    //   edge   register
    //   S      stage 1 (filter_valid in the cycle before S)
    //   S+1    stage 1 read-ahead
    //   S+2    stage 2
    //   S+3    twiddle operands, factors of the real part
    //   S+4    partial products of the real part, factors of the imaginary part
    //   S+5    partial products of the imaginary part, real result
    //   S+6    imaginary result
    //   S+7    stage 3
    //   S+10   stage 4 and bin registers
    logic [9:0] item;

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            item <= '0;
        end else begin
            item <= {item[8:0], filter_valid};
        end
    end

    wire stage1_load  = filter_valid;
    wire stage1_ahead = item[0];
    wire stage2_load  = item[1];
    wire twiddle_load = item[2];
    wire real_parts   = item[3];
    wire imag_parts   = item[4];
    wire imag_result  = item[5];
    wire stage3_load  = item[6];
    wire stage4_load  = item[9];

    // ========================================================================
    // Stage 1, span 8
    // ========================================================================

    logic [3:0]         position1;
    logic signed [15:0] bank1_re [8];
    logic signed [15:0] bank1_im [8];
    logic signed [15:0] stage1_re;
    logic signed [15:0] stage1_im;
    logic signed [15:0] delayed1_re;
    logic signed [15:0] delayed1_im;
    logic signed [16:0] sum1_re;
    logic signed [16:0] sum1_im;
    logic signed [16:0] difference1_re;
    logic signed [16:0] difference1_im;

    assign sum1_re        = delayed1_re + filter_i;
    assign sum1_im        = delayed1_im + filter_q;
    assign difference1_re = delayed1_re - filter_i;
    assign difference1_im = delayed1_im - filter_q;

    // The bank word of the next item is read after the current one, which
    // takes the bank multiplexer off the adder path. The next item never
    // uses the word that the current one writes.
    always_ff @(posedge fe_clk) begin
        if (stage1_ahead) begin
            delayed1_re <= bank1_re[position1[2:0]];
            delayed1_im <= bank1_im[position1[2:0]];
        end
    end

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            position1 <= 4'd0;
        end else if (stage1_load) begin
            position1 <= position1 + 4'd1;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (stage1_load) begin
            if (!position1[3]) begin
                stage1_re                <= delayed1_re;
                stage1_im                <= delayed1_im;
                bank1_re[position1[2:0]] <= filter_i;
                bank1_im[position1[2:0]] <= filter_q;
            end else begin
                stage1_re                <= halve(sum1_re);
                stage1_im                <= halve(sum1_im);
                bank1_re[position1[2:0]] <= halve(difference1_re);
                bank1_im[position1[2:0]] <= halve(difference1_im);
            end
        end
    end

    // ========================================================================
    // Stage 2, span 4
    // ========================================================================

    // Items enter at position 8, the second half of frame -1.
    logic [3:0]         position2;
    logic               rotate2;
    logic signed [15:0] bank2_re [4];
    logic signed [15:0] bank2_im [4];
    logic signed [15:0] stage2_re;
    logic signed [15:0] stage2_im;
    logic signed [15:0] delayed2_re;
    logic signed [15:0] delayed2_im;
    logic signed [16:0] input2_re;
    logic signed [16:0] input2_im;
    logic signed [16:0] sum2_re;
    logic signed [16:0] sum2_im;
    logic signed [16:0] difference2_re;
    logic signed [16:0] difference2_im;

    assign delayed2_re    = bank2_re[position2[1:0]];
    assign delayed2_im    = bank2_im[position2[1:0]];

    // -j on positions 12 to 15
    assign rotate2        = position2[3] & position2[2];
    assign input2_re      = rotate2 ? 17'(stage1_im) : 17'(stage1_re);
    assign input2_im      = rotate2 ? -17'(stage1_re) : 17'(stage1_im);
    assign sum2_re        = delayed2_re + input2_re;
    assign sum2_im        = delayed2_im + input2_im;
    assign difference2_re = delayed2_re - input2_re;
    assign difference2_im = delayed2_im - input2_im;

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            position2 <= 4'd8;
        end else if (stage2_load) begin
            position2 <= position2 + 4'd1;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (stage2_load) begin
            if (!position2[2]) begin
                stage2_re                <= delayed2_re;
                stage2_im                <= delayed2_im;
                bank2_re[position2[1:0]] <= stage1_re;
                bank2_im[position2[1:0]] <= stage1_im;
            end else begin
                stage2_re                <= halve(sum2_re);
                stage2_im                <= halve(sum2_im);
                bank2_re[position2[1:0]] <= halve(difference2_re);
                bank2_im[position2[1:0]] <= halve(difference2_im);
            end
        end
    end

    // ========================================================================
    // Twiddle
    // ========================================================================

    // Items enter at position 4. The exponent of position 8 k1 + 4 k2 + n3 is
    // n3 (k1 + 2 k2). Exponents 0 and 4 pass through a rotation and leave the
    // multiplier operands held.
    logic [3:0]         position_twiddle;
    logic [3:0]         exponent;
    logic               trivial_next;
    logic               trivial;
    logic               rotate_trivial;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic [3:0]         operand_exponent;

    assign exponent     = position_twiddle[1:0] * {position_twiddle[2], position_twiddle[3]};
    assign trivial_next = (exponent == 4'd0) || (exponent == 4'd4);

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            position_twiddle <= 4'd4;
        end else if (twiddle_load) begin
            position_twiddle <= position_twiddle + 4'd1;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (twiddle_load) begin
            trivial        <= trivial_next;
            rotate_trivial <= exponent == 4'd4;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (twiddle_load && !trivial_next) begin
            operand_a        <= stage2_re;
            operand_b        <= stage2_im;
            operand_exponent <= exponent;
        end
    end

    // Q1.14 twiddle W(e) = c + j d
    function automatic logic signed [15:0] twiddle_c(input logic [3:0] e);
        case (e)
            4'd1:    return  16'sd15137;
            4'd2:    return  16'sd11585;
            4'd3:    return   16'sd6270;
            4'd6:    return -16'sd11585;
            4'd9:    return -16'sd15137;
            default: return  16'sd16384;
        endcase
    endfunction

    function automatic logic signed [15:0] twiddle_d(input logic [3:0] e);
        case (e)
            4'd1:    return  -16'sd6270;
            4'd2:    return -16'sd11585;
            4'd3:    return -16'sd15137;
            4'd6:    return -16'sd11585;
            4'd9:    return   16'sd6270;
            default: return       16'sd0;
        endcase
    endfunction

    // The factors of the real result (a c - b d) load with the operands and
    // those of the imaginary result (a d + b c) one cycle later, while a and
    // b are held. Each 16 x 16 product is split at bit 8 of the factor.
    logic signed [15:0] factor_a;
    logic signed [15:0] factor_b;
    logic signed [8:0]  factor_a_low;
    logic signed [7:0]  factor_a_high;
    logic signed [8:0]  factor_b_low;
    logic signed [7:0]  factor_b_high;
    logic               part_load;
    logic signed [23:0] part_a_low;
    logic signed [23:0] part_a_high;
    logic signed [23:0] part_b_low;
    logic signed [23:0] part_b_high;
    logic signed [29:0] twiddle_sum;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;

    always_ff @(posedge fe_clk) begin
        if (twiddle_load && !trivial_next) begin
            factor_a <= twiddle_c(exponent);
            factor_b <= -twiddle_d(exponent);
        end else if (real_parts && !trivial) begin
            factor_a <= twiddle_d(operand_exponent);
            factor_b <= twiddle_c(operand_exponent);
        end
    end

    assign factor_a_low  = {1'b0, factor_a[7:0]};
    assign factor_a_high = factor_a[15:8];
    assign factor_b_low  = {1'b0, factor_b[7:0]};
    assign factor_b_high = factor_b[15:8];
    assign part_load     = (real_parts || imag_parts) && !trivial;

    always_ff @(posedge fe_clk) begin
        if (part_load) begin
            part_a_low  <= operand_a * factor_a_low;
            part_a_high <= operand_a * factor_a_high;
            part_b_low  <= operand_b * factor_b_low;
            part_b_high <= operand_b * factor_b_high;
        end
    end

    assign twiddle_sum = ((30'(part_a_high) + 30'(part_b_high)) <<< 8) + 30'(part_a_low) + 30'(part_b_low) + 30'sd8192;

    always_ff @(posedge fe_clk) begin
        if (imag_parts) begin
            if (trivial) begin
                twiddle_re <= rotate_trivial ? stage2_im : stage2_re;
            end else begin
                twiddle_re <= 16'(twiddle_sum >>> 14);
            end
        end
    end

    always_ff @(posedge fe_clk) begin
        if (imag_parts && trivial) begin
            twiddle_im <= rotate_trivial ? -stage2_re : stage2_im;
        end else if (imag_result && !trivial) begin
            twiddle_im <= 16'(twiddle_sum >>> 14);
        end
    end

    // ========================================================================
    // Stage 3, span 2
    // ========================================================================

    // Items enter at position 4.
    logic [3:0]         position3;
    logic signed [15:0] bank3_re [2];
    logic signed [15:0] bank3_im [2];
    logic signed [15:0] stage3_re;
    logic signed [15:0] stage3_im;
    logic signed [15:0] delayed3_re;
    logic signed [15:0] delayed3_im;
    logic signed [16:0] sum3_re;
    logic signed [16:0] sum3_im;
    logic signed [16:0] difference3_re;
    logic signed [16:0] difference3_im;

    assign delayed3_re    = bank3_re[position3[0]];
    assign delayed3_im    = bank3_im[position3[0]];
    assign sum3_re        = delayed3_re + twiddle_re;
    assign sum3_im        = delayed3_im + twiddle_im;
    assign difference3_re = delayed3_re - twiddle_re;
    assign difference3_im = delayed3_im - twiddle_im;

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            position3 <= 4'd4;
        end else if (stage3_load) begin
            position3 <= position3 + 4'd1;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (stage3_load) begin
            if (!position3[1]) begin
                stage3_re              <= delayed3_re;
                stage3_im              <= delayed3_im;
                bank3_re[position3[0]] <= twiddle_re;
                bank3_im[position3[0]] <= twiddle_im;
            end else begin
                stage3_re              <= halve(sum3_re);
                stage3_im              <= halve(sum3_im);
                bank3_re[position3[0]] <= halve(difference3_re);
                bank3_im[position3[0]] <= halve(difference3_im);
            end
        end
    end

    // ========================================================================
    // Stage 4, span 1, and bin registers
    // ========================================================================

    // Items enter at position 2 and leave at position 1, so the first bin
    // of frame 0 (position 0) leaves with sample 15.
    logic [3:0]         position4;
    logic               rotate4;
    logic signed [15:0] bank4_re;
    logic signed [15:0] bank4_im;
    logic signed [16:0] input4_re;
    logic signed [16:0] input4_im;
    logic signed [16:0] sum4_re;
    logic signed [16:0] sum4_im;
    logic signed [16:0] difference4_re;
    logic signed [16:0] difference4_im;
    logic signed [15:0] result_re;
    logic signed [15:0] result_im;

    // -j on the second item of the pair at positions 2 and 3
    assign rotate4        = position4[1] & position4[0];
    assign input4_re      = rotate4 ? 17'(stage3_im) : 17'(stage3_re);
    assign input4_im      = rotate4 ? -17'(stage3_re) : 17'(stage3_im);
    assign sum4_re        = bank4_re + input4_re;
    assign sum4_im        = bank4_im + input4_im;
    assign difference4_re = bank4_re - input4_re;
    assign difference4_im = bank4_im - input4_im;
    assign result_re      = position4[0] ? halve(sum4_re) : bank4_re;
    assign result_im      = position4[0] ? halve(sum4_im) : bank4_im;

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            position4 <= 4'd2;
        end else if (stage4_load) begin
            position4 <= position4 + 4'd1;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (stage4_load) begin
            if (!position4[0]) begin
                bank4_re <= stage3_re;
                bank4_im <= stage3_im;
            end else begin
                bank4_re <= halve(difference4_re);
                bank4_im <= halve(difference4_im);
            end
        end
    end

    // bin registers
    logic [3:0] output_position;
    logic [3:0] output_channel;
    logic       output_enable;
    logic       frame0_started;
    logic       emit;

    assign output_position = position4 - 4'd1;
    assign output_channel  = {~output_position[0], output_position[1], output_position[2], output_position[3]};
    assign output_enable   = en_core[output_channel];
    assign emit            = frame0_started || (output_position == 4'd0);

    always_ff @(posedge fe_clk) begin
        if (clear) begin
            frame0_started <= 1'b0;
        end else if (stage4_load && output_position == 4'd0) begin
            frame0_started <= 1'b1;
        end
    end

    // bin_valid runs on the core clock, because a gated register could hold
    // a stale 1 while the front end is stopped. The gated registers are
    // current only when fe_run is 1 and clear is 0, and fe_run loads
    // |en_core at the same edge as bin_valid.
    always_ff @(posedge clk) begin
        bin_valid <= fe_run && !clear && stage4_load && emit && (|en_core);
    end

    always_ff @(posedge fe_clk) begin
        if (stage4_load) begin
            bin_position <= output_position;
            bin_channel  <= output_channel;
            bin_enable   <= output_enable;
        end
    end

    // The back end ignores the value of a disabled bin, so it is not loaded.
    always_ff @(posedge fe_clk) begin
        if (stage4_load && output_enable) begin
            bin_re <= result_re;
            bin_im <= result_im;
        end
    end

endmodule
