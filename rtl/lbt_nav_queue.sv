// ----------------------------------------------------------------------------
// lbt_nav_queue.sv : sixteen-entry NAV update queue
// ----------------------------------------------------------------------------

module lbt_nav_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        push,
    input  logic [3:0]  push_channel,
    input  logic        push_bss,
    input  logic [31:0] push_expiry,
    input  logic        pop,
    output logic        full,
    output logic        empty,
    output logic [3:0]  head_channel,
    output logic        head_bss,
    output logic [31:0] head_expiry,
    output logic [15:0] channel_pending
);

    // ------------------------------------------------------------------------
    // Queue clock
    // ------------------------------------------------------------------------

    // Entries, pointers and occupancy change only at reset, a push or a pop
    logic queue_clock_enable;
    logic queue_clk;

    assign queue_clock_enable = rst | push | pop;

    lbt_clock_gate u_queue_clock_gate (
        .clk         (clk),
        .enable      (queue_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [3:0]  entry_channel [16];
    logic        entry_bss     [16];
    logic [31:0] entry_expiry  [16];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;

    always_ff @(posedge queue_clk) begin
        if (push) begin
            entry_channel[write_pointer] <= push_channel;
            entry_bss[write_pointer]     <= push_bss;
            entry_expiry[write_pointer]  <= push_expiry;
        end
    end

    assign head_channel = entry_channel[read_pointer];
    assign head_bss     = entry_bss[read_pointer];
    assign head_expiry  = entry_expiry[read_pointer];

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    // The caller never pushes into a full queue or pops an empty one.
    logic [15:0] occupied;
    logic [15:0] occupied_next;

    always_comb begin
        occupied_next = occupied;
        if (pop) begin
            occupied_next[read_pointer] = 1'b0;
        end
        if (push) begin
            occupied_next[write_pointer] = 1'b1;
        end
    end

    // Reset sits inside each load condition, so that every group is behind
    // a clock gate.
    always_ff @(posedge queue_clk) begin
        if (rst || push || pop) begin
            occupied <= rst ? 16'd0 : occupied_next;
        end
        if (rst || push) begin
            write_pointer <= rst ? 4'd0 : write_pointer + 4'd1;
        end
        if (rst || pop) begin
            read_pointer <= rst ? 4'd0 : read_pointer + 4'd1;
        end
    end

    assign full  = &occupied;
    assign empty = ~|occupied;

    // ------------------------------------------------------------------------
    // Channels with a queued update
    // ------------------------------------------------------------------------

    always_comb begin
        for (int channel = 0; channel < 16; channel++) begin
            channel_pending[channel] = 1'b0;
            for (int entry = 0; entry < 16; entry++) begin
                if (occupied[entry] && entry_channel[entry] == 4'(channel)) begin
                    channel_pending[channel] = 1'b1;
                end
            end
        end
    end

endmodule
