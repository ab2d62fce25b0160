// ----------------------------------------------------------------------------
// lbt_reset_ctrl.sv : reset pipeline, SRAM clear and port ready
// ----------------------------------------------------------------------------

module lbt_reset_ctrl #(
    parameter int CLEAR_WORDS = 256
) (
    input  logic       clk,
    input  logic       rst_n_in,
    output logic       rst,
    output logic       clearing,
    output logic [7:0] clear_address,
    output logic       port_ready
);

    logic reset_pin_q;
    logic reset_stage_q;
    logic ready_q;

    // ========================================================================
    // Reset pipeline
    // ========================================================================

    always_ff @(posedge clk) begin
        reset_pin_q   <= rst_n_in;
        reset_stage_q <= reset_pin_q;
        rst           <= ~reset_stage_q;
    end

    // ========================================================================
    // Clear sequence
    // ========================================================================

    if (CLEAR_WORDS > 0) begin : g_clear
        logic clear_last;

        assign clear_last = clear_address == 8'(CLEAR_WORDS - 1);

        // The sequence starts on the edge at which rst falls and stops at once
        // if the pin is seen low again, so that it always restarts from word 0.
        always_ff @(posedge clk) begin
            clearing <= reset_stage_q & (rst | (clearing & ~clear_last));
        end

        always_ff @(posedge clk) begin
            if (rst || clearing) begin
                clear_address <= rst ? 8'd0 : clear_address + 8'd1;
            end
        end
    end else begin : g_no_clear
        assign clearing      = 1'b0;
        assign clear_address = 8'd0;
    end

    // ========================================================================
    // Port ready
    // ========================================================================

    // ready_q covers every pin sample up to the previous edge, and the pin
    // register adds the sample of the current transfer's own edge.
    always_ff @(posedge clk) begin
        ready_q <= reset_pin_q & reset_stage_q & ~rst & ~clearing;
    end

    assign port_ready = ready_q & reset_pin_q;

endmodule
