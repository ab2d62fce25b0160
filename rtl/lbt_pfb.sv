// ----------------------------------------------------------------------------
// lbt_pfb.sv : 16-branch polyphase filter bank
// ----------------------------------------------------------------------------

module lbt_pfb
    import lbt_pfb_coefficients::*;
#(
    parameter int TAPS = 4
) (
    input  logic               clk,
    input  logic               clear,

    input  logic               sample_valid,
    input  logic signed [11:0] sample_i,
    input  logic signed [11:0] sample_q,

    output logic               filter_valid,
    output logic signed [15:0] filter_i,
    output logic signed [15:0] filter_q
);

    localparam int SLOTS       = TAPS - 1;
    localparam int PHASES      = 3;
    localparam int MULTIPLIERS = (2 * TAPS + PHASES - 1) / PHASES;
    localparam int DEDICATED   = MULTIPLIERS / 2;
    localparam int SLOT_BITS   = SLOTS > 2 ? 2 : 1;

    // Unit 2 d + r serves rail r (0 for I) with taps d, DEDICATED + d and
    // 2 DEDICATED + d. With an odd count, the last unit takes the taps left
    // over, rail I then rail Q. Every unit feeds one rail per phase, so the
    // accumulators need no rail multiplexer.
    function automatic int unit_tap(input int phase, input int unit);
        int tap;
        if (unit < 2 * DEDICATED) begin
            tap = phase * DEDICATED + unit / 2;
        end else begin
            tap = PHASES * DEDICATED + phase / 2;
        end
        return tap < TAPS ? tap : -1;
    endfunction

    function automatic int unit_rail(input int phase, input int unit);
        return unit < 2 * DEDICATED ? unit % 2 : phase % 2;
    endfunction

    function automatic bit unit_feeds(input int phase, input int unit, input int rail);
        return unit_tap(phase, unit) >= 0 && unit_rail(phase, unit) == rail;
    endfunction

    // Slot of the bank that holds the sample of tap k of the current frame
    function automatic logic [SLOT_BITS-1:0] tap_slot(input logic [SLOT_BITS-1:0] current, input int k);
        int slot;
        slot = int'(current) + SLOTS - k;
        if (slot >= SLOTS) begin
            slot = slot - SLOTS;
        end
        return slot[SLOT_BITS-1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sample counters
    // ------------------------------------------------------------------------

    logic [3:0]           branch;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           frames;

    always_ff @(posedge clk) begin
        if (clear) begin
            branch <= '0;
            slot   <= '0;
            frames <= '0;
        end else if (sample_valid) begin
            branch <= branch + 4'd1;
            if (branch == 4'd15) begin
                slot <= (int'(slot) == SLOTS - 1) ? '0 : slot + 1'b1;
                if (int'(frames) != SLOTS) begin
                    frames <= frames + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // History bank and tap registers
    // ------------------------------------------------------------------------

    // Slot s of branch b holds the sample of the last frame m with
    // m mod SLOTS = s. One row is written per sample, and a tap whose frame
    // lies before the start reads as zero.
    logic signed [11:0] history_i [SLOTS][16];
    logic signed [11:0] history_q [SLOTS][16];
    logic signed [11:0] slot_i [SLOTS];
    logic signed [11:0] slot_q [SLOTS];
    logic signed [11:0] tap_i [TAPS];
    logic signed [11:0] tap_q [TAPS];
    logic [3:0]         tap_branch;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            history_i[slot][branch] <= sample_i;
            history_q[slot][branch] <= sample_q;
        end
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_i[s] = history_i[s][branch];
            slot_q[s] = history_q[s][branch];
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            tap_branch <= branch;
            tap_i[0]   <= sample_i;
            tap_q[0]   <= sample_q;
            for (int k = 1; k < TAPS; k++) begin
                if (k <= int'(frames)) begin
                    tap_i[k] <= slot_i[tap_slot(slot, k)];
                    tap_q[k] <= slot_q[tap_slot(slot, k)];
                end else begin
                    tap_i[k] <= '0;
                    tap_q[k] <= '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase pipeline
    // ------------------------------------------------------------------------

    // stage[0] is high in the first cycle after the taps load. Phase p of
    // each step below loads at the end of the cycle in which stage[p + step]
    // is high.
    //
    //   step   register
    //   0      operands
    //   1      partial products
    //   2      rail sums
    //   3      accumulators
    logic [6:0] stage;

    always_ff @(posedge clk) begin
        if (clear) begin
            stage <= '0;
        end else begin
            stage <= {stage[5:0], sample_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    logic signed [27:0] product [MULTIPLIERS];

    for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
        logic               operand_load;
        logic signed [11:0] operand_x_next;
        logic signed [15:0] operand_h_next;
        logic signed [11:0] operand_x;
        logic signed [15:0] operand_h;
        logic signed [8:0]  h_low;
        logic signed [7:0]  h_high;
        logic               part_load;
        logic signed [19:0] part_low;
        logic signed [19:0] part_high;

        // operand select
        always_comb begin
            operand_load   = 1'b0;
            operand_x_next = '0;
            operand_h_next = '0;
            part_load      = 1'b0;
            for (int phase = 0; phase < PHASES; phase++) begin
                if (unit_tap(phase, unit) >= 0) begin
                    if (stage[phase]) begin
                        operand_load   = 1'b1;
                        operand_x_next = unit_rail(phase, unit) == 1 ? tap_q[unit_tap(phase, unit)] : tap_i[unit_tap(phase, unit)];
                        operand_h_next = coefficient(TAPS, 16 * unit_tap(phase, unit) + int'(tap_branch));
                    end
                    part_load = part_load | stage[phase + 1];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (operand_load) begin
                operand_x <= operand_x_next;
                operand_h <= operand_h_next;
            end
        end

        // first stage: two 12 x 8 partial products
        assign h_low  = {1'b0, operand_h[7:0]};
        assign h_high = operand_h[15:8];

        always_ff @(posedge clk) begin
            if (part_load) begin
                part_low  <= operand_x * h_low;
                part_high <= operand_x * h_high;
            end
        end

        // second stage, in the rail sums
        assign product[unit] = (28'(part_high) <<< 8) + 28'(part_low);
    end

    // ------------------------------------------------------------------------
    // Rail sums and accumulators
    // ------------------------------------------------------------------------

    // Phase 0 starts from 2048, which is the rounding term of (acc + 2048) >> 12.
    logic signed [27:0] rail_sum [2];
    logic signed [27:0] accumulator [2];

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        logic signed [27:0] addend [MULTIPLIERS];
        logic signed [27:0] addend_sum;

        for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_addend
            localparam bit ALWAYS = unit_feeds(0, unit, rail) && unit_feeds(1, unit, rail) && unit_feeds(2, unit, rail);
            localparam bit NEVER  = !unit_feeds(0, unit, rail) && !unit_feeds(1, unit, rail) && !unit_feeds(2, unit, rail);

            if (ALWAYS) begin : g_always
                assign addend[unit] = product[unit];
            end else if (NEVER) begin : g_never
                assign addend[unit] = '0;
            end else begin : g_masked
                logic active;

                assign active = (unit_feeds(0, unit, rail) && stage[2])
                             || (unit_feeds(1, unit, rail) && stage[3])
                             || (unit_feeds(2, unit, rail) && stage[4]);
                assign addend[unit] = active ? product[unit] : '0;
            end
        end

        always_comb begin
            addend_sum = '0;
            for (int unit = 0; unit < MULTIPLIERS; unit++) begin
                addend_sum = addend_sum + addend[unit];
            end
        end

        always_ff @(posedge clk) begin
            if (stage[2] || stage[3] || stage[4]) begin
                rail_sum[rail] <= addend_sum;
            end
        end

        always_ff @(posedge clk) begin
            if (stage[3]) begin
                accumulator[rail] <= 28'sd2048 + rail_sum[rail];
            end else if (stage[4] || stage[5]) begin
                accumulator[rail] <= accumulator[rail] + rail_sum[rail];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    assign filter_valid = stage[6];
    assign filter_i     = accumulator[0][27:12];
    assign filter_q     = accumulator[1][27:12];

endmodule
