// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    parameter int CHAINS = 24;

    localparam int PERIOD = 10;

    // ========================================================================
    // Clocks and design
    // ========================================================================

    logic core_clk = 1'b0;
    logic axi_clk  = 1'b0;

    initial begin
        #(PERIOD / 2);
        forever begin
            core_clk = 1'b1;
            axi_clk  = 1'b1;
            #(PERIOD / 2);
            core_clk = 1'b0;
            axi_clk  = 1'b0;
            #(PERIOD / 2);
        end
    end

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    bromyard_lbt dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (1'b0),
        .axi_rst_n     (1'b0),
        .tick_1us      (1'b0),
        .dfe_valid     (1'b0),
        .dfe_i         (12'd0),
        .dfe_q         (12'd0),
        .nav_valid     (1'b0),
        .nav_duration  (16'd0),
        .nav_channel   (4'd0),
        .nav_bss       (1'b0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .mac_req_valid (1'b0),
        .mac_req       (32'd0),
        .mac_grant     (),
        .mac_class     (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Chain table
    // ========================================================================

    // One line per chain: index, flops and output inversion from the netlist.
    // A length of 0 marks a chain that the netlist trace could not follow,
    // which is shifted for its latency only.
    int length    [CHAINS];
    int inversion [CHAINS];
    int longest;

    initial begin
        string path;
        int    file;
        int    index;
        int    flops;
        int    inverted;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no +chains= table");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        while ($fscanf(file, "%d %d %d", index, flops, inverted) == 3) begin
            length[index]    = flops;
            inversion[index] = inverted;
            if (flops > longest)
                longest = flops;
        end
        $fclose(file);
    end

    // ========================================================================
    // Pattern
    // ========================================================================

    // A walking one, a walking zero and an alternating run, each placed by
    // the chain index so that neighbouring chains carry different bits.
    function automatic logic pattern(int chain, int cycle);
        int span = longest + CHAINS;
        if (cycle < span)
            return cycle == chain;
        if (cycle < 2 * span)
            return cycle - span != chain;
        if (cycle < 2 * span + 2 * longest)
            return 1'((cycle + chain) % 2);
        return 1'b0;
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================

    int mismatches     [CHAINS];
    int first_mismatch [CHAINS];
    int latency        [CHAINS];

    initial begin
        int cycles;
        logic expected;
        #1;
        cycles = 4 * longest + 2 * CHAINS + longest + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_mismatch[chain] = -1;
            latency[chain]        = -1;
        end

        // Bit k is applied before rising edge k and the output is compared
        // just before that edge, after k shifts.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, cycle);
            #(PERIOD / 2 - 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (latency[chain] < 0 && (scan_out[chain] ^ 1'(inversion[chain])) === 1'b1)
                    latency[chain] = cycle - chain;
                if (length[chain] > 0 && cycle >= length[chain]) begin
                    expected = pattern(chain, cycle - length[chain]) ^ 1'(inversion[chain]);
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0)
                            first_mismatch[chain] = cycle;
                        mismatches[chain]++;
                    end
                end
            end
            #(PERIOD / 2 + 2);
        end

        $display("SHIFTED %0d", cycles);
        for (int chain = 0; chain < CHAINS; chain++)
            $display("CHAIN %0d length %0d latency %0d mismatches %0d first_mismatch %0d",
                     chain, length[chain], latency[chain], mismatches[chain], first_mismatch[chain]);
        $display("DONE");
        $finish;
    end

endmodule
