// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v : behavioural model of the clock-gate cell
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable_latch;

    // always_latch also evaluates at time 0, so the latch takes ENA | SE
    // when CLK starts low and no input has changed yet.
    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
