// ----------------------------------------------------------------------------
// lbt_event_rx.sv : core-side receiver for AXI toggle events
// ----------------------------------------------------------------------------

module lbt_event_rx (
    input  logic clk,
    input  logic rst,
    input  logic axi_rst,
    input  logic toggle,
    output logic event_pulse
);

    logic toggle_copy;
    logic axi_rst_q;

    // The copy follows the toggle on every edge, and a difference is discarded
    // while either domain is in reset. A toggle returns to 0 at the AXI edge
    // after axi_rst rises, which is also the edge at which a one-cycle AXI
    // reset ends, so the discard is held for one more core cycle.
    always_ff @(posedge clk) begin
        axi_rst_q   <= axi_rst;
        toggle_copy <= toggle;
        event_pulse <= (toggle ^ toggle_copy) & ~rst & ~axi_rst & ~axi_rst_q;
    end

endmodule
