// ----------------------------------------------------------------------------
// lbt_prefix_adder.sv : Kogge-Stone parallel-prefix adder
// ----------------------------------------------------------------------------

// Kogge-Stone prefix graph as described in "Fast Addition II" (Koren,
// Digital Computer Arithmetic, part 5b), section "Kogge Stone Parallel
// Prefix Adder": log2(WIDTH) levels of the fundamental carry operator, each
// with a fanout of two.
module lbt_prefix_adder #(
    parameter int WIDTH = 40
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    function automatic int prefix_levels(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    logic [WIDTH-1:0] group_generate  [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    // Bit generate and propagate
    assign group_generate[0]  = a & b;
    assign group_propagate[0] = a ^ b;

    // Prefix levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar position = 0; position < WIDTH; position++) begin : g_position
            if (position >= (1 << level)) begin : g_combine
                assign group_generate[level+1][position]  = group_generate[level][position]
                                                          | (group_propagate[level][position] & group_generate[level][position-(1<<level)]);
                assign group_propagate[level+1][position] = group_propagate[level][position]
                                                          & group_propagate[level][position-(1<<level)];

                // Each combined generate below the top bit feeds a sum bit.
                // It is kept, so that mapping cannot fold the prefix levels
                // back into a carry chain.
                if (position < WIDTH - 1) begin : g_node
                    (* keep *) logic carry;

                    assign carry = group_generate[level+1][position];
                end
            end else begin : g_pass
                assign group_generate[level+1][position]  = group_generate[level][position];
                assign group_propagate[level+1][position] = group_propagate[level][position];
            end
        end
    end

    // Sum
    assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
