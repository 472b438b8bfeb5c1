// ============================================================================
// rdc_pkg.sv    Detector widths, trellis tables and ideal levels
// ============================================================================

package rdc_pkg;

    // ------------------------------------------------------------------------
    // Widths and sizes
    // ------------------------------------------------------------------------

    localparam int SAMPLE_WIDTH        = 10;
    localparam int LEVEL_WIDTH         = 10;
    localparam int BRANCH_METRIC_WIDTH = 8;
    localparam int LEVEL_INDEX_WIDTH   = 4;
    localparam int NUM_PATTERNS        = 16;
    localparam int NUM_STATES          = 10;
    localparam int MAX_PREDECESSORS    = 3;
    localparam int DECISION_WIDTH      = 2 * NUM_STATES;
    localparam int BLOCK_LENGTH        = 64;
    localparam int NUM_SURVIVOR_BANKS  = 4;
    localparam int NUM_HISTORY_BANKS   = 2;
    localparam int MEMORY_ADDR_WIDTH   = 8;
    localparam int MEMORY_DATA_WIDTH   = 32;

    // Relative metrics stay within -1530..1530 and every candidate within
    // -1530..2040, because each state is reached from every other state in
    // three radix-4 steps of at most 2 x 255. Twelve bits hold that without wrap.
    localparam int PATH_METRIC_WIDTH   = 12;
    localparam int PATH_METRIC_BOUND   = 1530;

    // ------------------------------------------------------------------------
    // Branch patterns {a(n-2) .. a(n+2)} in ascending order
    // ------------------------------------------------------------------------

    function automatic logic [4:0] pattern_bits(input int pattern);
        case (pattern)
            0:       return 5'b00000;
            1:       return 5'b00001;
            2:       return 5'b00011;
            3:       return 5'b00110;
            4:       return 5'b00111;
            5:       return 5'b01100;
            6:       return 5'b01110;
            7:       return 5'b01111;
            8:       return 5'b10000;
            9:       return 5'b10001;
            10:      return 5'b10011;
            11:      return 5'b11000;
            12:      return 5'b11001;
            13:      return 5'b11100;
            14:      return 5'b11110;
            default: return 5'b11111;
        endcase
    endfunction

    function automatic int pattern_index(input logic [4:0] window);
        int found;
        found = -1;
        for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
            if (pattern_bits(pattern) == window) begin
                found = pattern;
            end
        end
        return found;
    endfunction

    // Level index q = a(n-2) + 2 a(n-1) + 2 a(n) + 2 a(n+1) + a(n+2), 0..8
    function automatic logic [LEVEL_INDEX_WIDTH-1:0] level_index(input logic [4:0] window);
        logic [LEVEL_INDEX_WIDTH-1:0] inner;
        inner = LEVEL_INDEX_WIDTH'(window[3]) + LEVEL_INDEX_WIDTH'(window[2]) + LEVEL_INDEX_WIDTH'(window[1]);
        return LEVEL_INDEX_WIDTH'(window[4]) + LEVEL_INDEX_WIDTH'(window[0]) + (inner << 1);
    endfunction

    // Ideal PR(1,2,2,2,1) level 8 t = 16 q - 64
    function automatic logic signed [LEVEL_WIDTH-1:0] ideal_level(input int pattern);
        int value;
        value = 16 * int'(level_index(pattern_bits(pattern))) - 64;
        return LEVEL_WIDTH'(value);
    endfunction

    // ------------------------------------------------------------------------
    // States {a(m-3) .. a(m)} in ascending order
    // ------------------------------------------------------------------------

    function automatic logic [3:0] state_bits(input int state);
        case (state)
            0:       return 4'b0000;
            1:       return 4'b0001;
            2:       return 4'b0011;
            3:       return 4'b0110;
            4:       return 4'b0111;
            5:       return 4'b1000;
            6:       return 4'b1001;
            7:       return 4'b1100;
            8:       return 4'b1110;
            default: return 4'b1111;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Radix-4 transitions, predecessors in ascending state order
    // ------------------------------------------------------------------------

    // Returns -1 where the state has fewer predecessors than the choice.
    function automatic int predecessor(input int state, input int choice);
        case (state * MAX_PREDECESSORS + choice)
            0:       return 0;
            1:       return 5;
            2:       return 7;
            3:       return 0;
            4:       return 5;
            5:       return 7;
            6:       return 0;
            7:       return 5;
            8:       return 7;
            9:       return 1;
            10:      return 6;
            12:      return 1;
            13:      return 6;
            15:      return 3;
            16:      return 8;
            18:      return 3;
            19:      return 8;
            21:      return 2;
            22:      return 4;
            23:      return 9;
            24:      return 2;
            25:      return 4;
            26:      return 9;
            27:      return 2;
            28:      return 4;
            29:      return 9;
            default: return -1;
        endcase
    endfunction

    function automatic int predecessor_count(input int state);
        return (predecessor(state, 2) >= 0) ? 3 : 2;
    endfunction

    // Six bits a(2k-2) .. a(2k+3) of a transition into the state after step k
    function automatic logic [5:0] transition_bits(input int state, input int choice);
        logic [3:0] older;
        logic [3:0] newer;
        older = state_bits(predecessor(state, choice));
        newer = state_bits(state);
        return {older, newer[1:0]};
    endfunction

    function automatic int lane0_pattern(input int state, input int choice);
        logic [5:0] bits;
        bits = transition_bits(state, choice);
        return pattern_index(bits[5:1]);
    endfunction

    function automatic int lane1_pattern(input int state, input int choice);
        logic [5:0] bits;
        bits = transition_bits(state, choice);
        return pattern_index(bits[4:0]);
    endfunction

endpackage
