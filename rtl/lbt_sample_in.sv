// ----------------------------------------------------------------------------
// lbt_sample_in.sv : DFE sample registers and front-end run control
// ----------------------------------------------------------------------------

module lbt_sample_in (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               port_ready,
    input  logic [15:0]        en_core,

    // DFE samples, west edge
    input  logic               dfe_valid,
    input  logic [11:0]        dfe_i,
    input  logic [11:0]        dfe_q,

    // front-end clock and restart
    output logic               fe_clk,
    output logic               fe_run,
    output logic               fe_clear,

    // accepted samples
    output logic               sample_valid,
    output logic signed [11:0] sample_i,
    output logic signed [11:0] sample_q
);

    logic               run_delayed;
    logic               primed;
    logic               dfe_valid_q;
    logic signed [11:0] dfe_i_q;
    logic signed [11:0] dfe_q_q;
    logic               accept;
    logic [5:0]         accept_delay;
    logic signed [11:0] hold_i;
    logic signed [11:0] hold_q;

    // ------------------------------------------------------------------------
    // Run control and unit clock gate
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        fe_run      <= |en_core;
        run_delayed <= fe_run;
    end

    lbt_clock_gate u_fe_clock_gate (
        .clk         (clk),
        .enable      (fe_run),
        .test_enable (scan_en),
        .gated_clk   (fe_clk)
    );

    // The first gated edge after a stop restarts the front end, because the
    // gated registers missed the edges at which fe_run was low.
    assign fe_clear = rst | ~run_delayed;

    // ------------------------------------------------------------------------
    // Port registers and acceptance
    // ------------------------------------------------------------------------

    always_ff @(posedge fe_clk) begin
        dfe_valid_q <= dfe_valid;
        dfe_i_q     <= dfe_i;
        dfe_q_q     <= dfe_q;
    end

    // primed is 1 after edge t when fe_run was 1 after edge t - 2
    always_ff @(posedge fe_clk) begin
        primed <= ~fe_clear;
    end

    assign accept = dfe_valid_q & port_ready & run_delayed & primed;

    // ------------------------------------------------------------------------
    // Hold registers
    // ------------------------------------------------------------------------

    // An accepted sample waits six cycles in two hold registers, which sets
    // the bin entry edge to t + 24. Each register is read three cycles after
    // it loads, which is safe because samples are at least three cycles apart.
    always_ff @(posedge fe_clk) begin
        if (fe_clear) begin
            accept_delay <= '0;
        end else begin
            accept_delay <= {accept_delay[4:0], accept};
        end
    end

    always_ff @(posedge fe_clk) begin
        if (accept) begin
            hold_i <= dfe_i_q;
            hold_q <= dfe_q_q;
        end
    end

    always_ff @(posedge fe_clk) begin
        if (accept_delay[2]) begin
            sample_i <= hold_i;
            sample_q <= hold_q;
        end
    end

    assign sample_valid = accept_delay[5];

endmodule
