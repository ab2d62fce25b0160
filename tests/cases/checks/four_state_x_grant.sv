// ----------------------------------------------------------------------------
// four_state_x_grant.sv : unknown forced onto mac_grant after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module four_state_x_grant;

    initial begin
        #(20_000_000);
        force four_state_tb.mac_grant = 16'hxxxx;
        #(10_000);
        release four_state_tb.mac_grant;
    end

endmodule
