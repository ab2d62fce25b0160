// ----------------------------------------------------------------------------
// lbt_timebase.sv : microsecond counter, slot strobe and timebase load
// ----------------------------------------------------------------------------

module lbt_timebase (
    input  logic        clk,
    input  logic        rst,
    input  logic        port_ready,
    input  logic        tick_1us,
    input  logic        load_event,
    input  logic [31:0] load_value,
    input  logic        load_blocked,
    input  logic        status_clear_event,
    input  logic        status_clear_mask,
    output logic [31:0] now,
    output logic        tick_pulse,
    output logic        slot_strobe,
    output logic        status_refused
);

    // ------------------------------------------------------------------------
    // Tick port register
    // ------------------------------------------------------------------------

    logic tick_q;

    always_ff @(posedge clk) begin
        tick_q <= tick_1us;
    end

    logic tick_accept;

    assign tick_accept = tick_q & port_ready;

    // ------------------------------------------------------------------------
    // Load request
    // ------------------------------------------------------------------------

    // A load event is ignored while the core is in reset or clearing, so a
    // request written then has no effect.
    logic load_request;
    logic load_taken;
    logic load_refused;

    assign load_request = load_event & port_ready;
    assign load_taken   = load_request & ~load_blocked;
    assign load_refused = load_request & load_blocked;

    // ------------------------------------------------------------------------
    // Microsecond counter
    // ------------------------------------------------------------------------

    // A load on the edge of a tick wins, and that tick does not count. Reset
    // sits inside the load condition so that the counter is behind a clock
    // gate.
    always_ff @(posedge clk) begin
        if (rst || load_taken || tick_accept) begin
            if (rst) begin
                now <= 32'd0;
            end else if (load_taken) begin
                now <= load_value;
            end else begin
                now <= now + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot phase and strobes
    // ------------------------------------------------------------------------

    // The phase counts every accepted tick, including one lost to a load.
    logic [3:0] phase;
    logic       phase_last;

    assign phase_last = (phase == 4'd8);

    always_ff @(posedge clk) begin
        if (rst || tick_accept) begin
            if (rst || phase_last) begin
                phase <= 4'd0;
            end else begin
                phase <= phase + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tick_pulse  <= 1'b0;
            slot_strobe <= 1'b0;
        end else begin
            tick_pulse  <= tick_accept;
            slot_strobe <= tick_accept & phase_last;
        end
    end

    // ------------------------------------------------------------------------
    // Refused load status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            status_refused <= 1'b0;
        end else if (load_refused) begin
            status_refused <= 1'b1;
        end else if (status_clear_event & status_clear_mask) begin
            status_refused <= 1'b0;
        end
    end

endmodule
