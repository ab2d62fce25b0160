// ----------------------------------------------------------------------------
// lbt_backoff.sv : Category-4 backoff engines and MAC port registers
// ----------------------------------------------------------------------------

module lbt_backoff (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        port_ready,

    // MAC slot scheduler, east edge
    input  logic        mac_req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] mac_req,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] mac_grant,
    output logic [15:0] grant_state,
    output logic [31:0] mac_class,

    // core inputs
    input  logic [15:0] en_core,
    input  logic [15:0] slot_idle,
    input  logic        slot_decided,
    input  logic [15:0] busy_flag,
    input  logic [47:0] access_class,
    input  logic [31:0] lfsr_seed,
    input  logic        seed_event,
    input  logic [31:0] class_state
);

    // ========================================================================
    // Constants
    // ========================================================================

    // Engine states, bit 2 is the grant
    localparam logic [2:0] STATE_IDLE  = 3'b000;
    localparam logic [2:0] STATE_DEFER = 3'b001;
    localparam logic [2:0] STATE_COUNT = 3'b010;
    localparam logic [2:0] STATE_DRAW  = 3'b011;
    localparam logic [2:0] STATE_GRANT = 3'b100;

    // Request operations
    localparam logic [1:0] OP_START    = 2'd0;
    localparam logic [1:0] OP_SUCCESS  = 2'd1;
    localparam logic [1:0] OP_FAILURE  = 2'd2;

    localparam logic [31:0] SEED_DEFAULT = 32'hACE1_ACE1;

    // One LFSR step shifts left and feeds x^32 + x^22 + x^2 + x + 1 into bit
    // 0. After 32 steps every bit is a fixed XOR of the old state, so row i
    // holds the old bits that form new bit i.
    function automatic logic [1023:0] advance_rows();
        logic [1023:0] rows;
        logic [31:0]   feedback;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            rows[32*bit_index +: 32] = 32'd1 << bit_index;
        end
        for (int step = 0; step < 32; step++) begin
            feedback = rows[32*31 +: 32] ^ rows[32*21 +: 32] ^ rows[32 +: 32] ^ rows[0 +: 32];
            rows     = {rows[32*31-1:0], feedback};
        end
        return rows;
    endfunction

    localparam logic [1023:0] ADVANCE = advance_rows();

    function automatic logic [31:0] advance(input logic [31:0] state);
        logic [31:0] result;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            result[bit_index] = ^(state & ADVANCE[32*bit_index +: 32]);
        end
        return result;
    endfunction

    localparam logic [31:0] DRAW_DEFAULT = advance(SEED_DEFAULT);

    // ========================================================================
    // East port registers
    // ========================================================================

    logic        mac_req_valid_q;
    logic [19:0] mac_req_q;

    always_ff @(posedge clk) begin
        mac_req_valid_q <= mac_req_valid;
        mac_req_q       <= mac_req[19:0];
    end

    // The east outputs come from registers of their own, with no other load,
    // so that they can sit at the pins without lengthening the engines'
    // paths.
    always_ff @(posedge clk) begin
        if (rst) begin
            mac_class <= '1;
            mac_grant <= '0;
        end else begin
            mac_class <= class_state;
            mac_grant <= grant_state;
        end
    end

    // ========================================================================
    // Request decode
    // ========================================================================

    // The accepted request is registered once more before it reaches the
    // engines, because the reset pin register that qualifies it sits at the
    // north edge and the engines along the east edge.
    logic        request_valid_q;
    logic [19:0] request_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid_q <= 1'b0;
        end else begin
            request_valid_q <= mac_req_valid_q & port_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (mac_req_valid_q) begin
            request_q <= mac_req_q;
        end
    end

    logic [15:0] request_hit;
    logic [1:0]  request_op;
    logic [1:0]  request_class;
    logic [15:0] request_start;
    logic [15:0] request_release;

    assign request_hit     = {16{request_valid_q}} & request_q[15:0];
    assign request_op      = request_q[17:16];
    assign request_class   = request_q[19:18];
    assign request_start   = request_op == OP_START ? request_hit : 16'd0;
    assign request_release = request_op != OP_START ? request_hit : 16'd0;

    // Class parameters, as {defer slots, kmax, kmin}
    logic [11:0] class_params [4];

    for (genvar index = 0; index < 4; index++) begin : g_class_params
        assign class_params[index] = access_class[12*index +: 12];
    end

    // Class parameters of a start
    logic [11:0] start_params;
    logic [3:0]  start_min;
    logic [3:0]  start_max;
    logic [3:0]  start_defer;

    assign start_params = class_params[request_class];
    assign start_min    = start_params[3:0];
    assign start_max    = start_params[7:4];
    assign start_defer  = start_params[11:8] == 4'd0 ? 4'd1 : start_params[11:8];

    // ========================================================================
    // Engine clock
    // ========================================================================

    // A disabled engine in idle holds every register, and so does the draw
    // arbiter while no engine is enabled. The engine clock therefore stops
    // when no channel is enabled and every engine is idle.
    logic [15:0] engine_active;
    logic        engine_clock_enable;
    logic        engine_clk;

    assign engine_clock_enable = rst | (|en_core) | (|engine_active);

    lbt_clock_gate u_engine_clock_gate (
        .clk         (clk),
        .enable      (engine_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // ========================================================================
    // Draw arbitration and LFSR
    // ========================================================================

    logic [15:0] draw_waiting;
    logic [15:0] draw_select;
    logic [15:0] draw_taken;
    logic [15:0] draw_candidates;
    logic        draw_fire;
    logic [31:0] draw_value;
    logic [31:0] seed_value;

    // The draw of an edge belongs to the lowest engine that was waiting at
    // the edge before and still is. draw_select holds that engine one cycle
    // ahead, so the priority search stays out of the engines' next-state
    // logic. A disable or release of that engine, or a seed load, takes the
    // edge with no step.
    assign draw_taken      = draw_select & draw_waiting & en_core & ~request_release & {16{~seed_event}};
    assign draw_fire       = |draw_taken;
    assign draw_candidates = draw_waiting & ~draw_taken & ~request_release & en_core;

    always_ff @(posedge engine_clk) begin
        if (rst) begin
            draw_select <= 16'd0;
        end else begin
            draw_select <= draw_candidates & (~draw_candidates + 16'd1);
        end
    end

    // draw_value holds the state already advanced by 32 steps, so a draw
    // takes its count straight from the register. A seed load and a draw
    // share the one advance matrix.
    logic [31:0] advance_input;

    assign seed_value    = lfsr_seed == 32'd0 ? SEED_DEFAULT : lfsr_seed;
    assign advance_input = seed_event ? seed_value : draw_value;

    always_ff @(posedge clk) begin
        if (rst || seed_event || draw_fire) begin
            draw_value <= rst ? DRAW_DEFAULT : advance(advance_input);
        end
    end

    // ========================================================================
    // Engines
    // ========================================================================

    for (genvar channel = 0; channel < 16; channel++) begin : g_engine
        logic [1:0]  phase;
        logic [2:0]  state;
        logic [1:0]  access;
        logic [3:0]  window;
        logic [3:0]  defer;
        logic [14:0] count;
        logic        held;

        logic [11:0] params;
        logic [3:0]  window_min;
        logic [3:0]  window_max;
        logic [3:0]  defer_slots;
        logic [4:0]  window_raised;
        logic [3:0]  window_ceiling;
        logic [3:0]  window_failed;
        logic [14:0] draw_mask;
        logic [14:0] draw_count;

        logic        enabled;
        logic        start;
        logic        release_engine;
        logic        nav_drop;
        logic        idle_slot;
        logic        drawn;

        logic        load;
        logic [2:0]  state_next;
        logic [1:0]  access_next;
        logic [3:0]  window_next;
        logic [3:0]  defer_next;
        logic [14:0] count_next;
        logic        held_next;

        assign state                  = {grant_state[channel], phase};
        assign draw_waiting[channel]  = state == STATE_DRAW;
        assign engine_active[channel] = state != STATE_IDLE;

        // Class parameters
        assign params         = class_params[access];
        assign window_min     = params[3:0];
        assign window_max     = params[7:4];
        assign defer_slots    = params[11:8] == 4'd0 ? 4'd1 : params[11:8];
        assign window_raised  = {1'b0, window} + 5'd1;
        assign window_failed  = window_raised > {1'b0, window_max} ? window_max : window_raised[3:0];
        assign window_ceiling = window > start_max ? start_max : window;

        // Drawn count
        assign draw_mask  = ~(15'h7FFF << window);
        assign draw_count = draw_value[14:0] & draw_mask;

        // Events of this engine
        assign enabled        = en_core[channel];
        assign start          = request_start[channel];
        assign release_engine = request_release[channel];
        assign nav_drop       = busy_flag[channel];
        assign idle_slot      = slot_idle[channel];
        assign drawn          = draw_taken[channel];

        // Next state, in priority order
        always_comb begin
            load        = 1'b0;
            state_next  = state;
            access_next = access;
            window_next = window;
            defer_next  = defer;
            count_next  = count;
            held_next   = held;

            if (!enabled) begin
                load       = state != STATE_IDLE;
                state_next = STATE_IDLE;
            end else if (start && state == STATE_IDLE) begin
                load        = 1'b1;
                state_next  = STATE_DEFER;
                access_next = request_class;
                defer_next  = start_defer;
                held_next   = 1'b0;
                window_next = window_ceiling < start_min ? start_min : window_ceiling;
            end else if (release_engine) begin
                load       = 1'b1;
                state_next = STATE_IDLE;
                if (request_op == OP_SUCCESS) begin
                    window_next = window_min;
                end
                if (request_op == OP_FAILURE) begin
                    window_next = window_failed;
                end
            end else if (nav_drop && state == STATE_GRANT) begin
                load       = 1'b1;
                state_next = STATE_DEFER;
                defer_next = defer_slots;
                count_next = 15'd0;
                held_next  = 1'b1;
            end else if (slot_decided && state != STATE_IDLE && state != STATE_DRAW) begin
                load = 1'b1;
                if (idle_slot) begin
                    if (state == STATE_DEFER) begin
                        defer_next = defer - 4'd1;
                        if (defer == 4'd1) begin
                            if (!held) begin
                                state_next = STATE_DRAW;
                            end else if (count == 15'd0) begin
                                state_next = STATE_GRANT;
                            end else begin
                                state_next = STATE_COUNT;
                            end
                        end
                    end
                    if (state == STATE_COUNT) begin
                        count_next = count - 15'd1;
                        if (count == 15'd1) begin
                            state_next = STATE_GRANT;
                        end
                    end
                end else begin
                    state_next = STATE_DEFER;
                    defer_next = defer_slots;
                    if (state == STATE_GRANT) begin
                        count_next = 15'd0;
                        held_next  = 1'b1;
                    end
                end
            end else if (drawn) begin
                load       = 1'b1;
                state_next = draw_count == 15'd0 ? STATE_GRANT : STATE_COUNT;
                count_next = draw_count;
                held_next  = 1'b1;
            end

            // A slot update or a draw that would grant while the NAV flag is
            // set defers instead, so no grant ever stands inside a NAV.
            if (nav_drop && state_next == STATE_GRANT) begin
                load       = 1'b1;
                state_next = STATE_DEFER;
                defer_next = defer_slots;
                count_next = 15'd0;
                held_next  = 1'b1;
            end
        end

        // Engine registers
        always_ff @(posedge engine_clk) begin
            if (rst || load) begin
                grant_state[channel] <= rst ? 1'b0 : state_next[2];
                phase              <= rst ? STATE_IDLE[1:0] : state_next[1:0];
                access             <= rst ? 2'd0 : access_next;
                window             <= rst ? 4'd0 : window_next;
            end
        end

        always_ff @(posedge engine_clk) begin
            if (load) begin
                defer <= defer_next;
                count <= count_next;
                held  <= held_next;
            end
        end
    end

endmodule
