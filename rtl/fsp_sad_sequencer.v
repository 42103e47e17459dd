// ============================================================================
// fsp_sad_sequencer.v : search pass order and SRAM reads
// ============================================================================

module fsp_sad_sequencer #(
    parameter LANES = 32
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       start,
    input  wire       slot,
    input  wire       template_write,
    input  wire       window_write,

    output wire       template_read,
    output wire [7:0] template_addr,
    output wire       window_read,
    output wire [7:0] window_a_addr,
    output wire [7:0] window_b_addr,

    output reg        token_valid,
    output reg        token_lane,
    output reg        token_first,
    output reg        token_last,
    output reg        token_load,
    output reg  [1:0] token_pair,
    output reg        token_swap,

    output reg        active,
    output reg  [5:0] dy_done
);

    localparam GROUPS          = 32 / LANES;
    localparam LOADS           = (LANES + 30) / 16;
    localparam WORDS_PER_GROUP = LANES / 8;

    localparam integer LAST_GROUP_INDEX = GROUPS - 1;
    localparam integer LAST_LOAD_INDEX  = LOADS - 1;

    localparam [1:0] LAST_GROUP = LAST_GROUP_INDEX[1:0];
    localparam [1:0] LAST_LOAD  = LAST_LOAD_INDEX[1:0];
    localparam [2:0] GROUP_STEP = WORDS_PER_GROUP[2:0];

    // ------------------------------------------------------------------------
    // Pass position
    // ------------------------------------------------------------------------

    reg        preload;
    reg  [4:0] pass_dy;
    reg  [1:0] group;
    reg  [3:0] row;
    reg  [1:0] step;
    reg  [7:0] ring_base;
    reg  [7:0] pass_addr;
    reg  [7:0] pass_next;
    reg  [7:0] load_addr;
    reg  [1:0] load_group;
    reg        has_load;

    wire       need_template;
    wire       need_window;
    wire       issue;
    wire [2:0] load_word;
    wire [1:0] a_offset;
    wire [1:0] b_offset;
    wire       last_group;
    wire [7:0] pass_next_3;
    wire [7:0] load_addr_3;
    wire [7:0] ring_base_next;
    wire [7:0] ring_base_3;

    assign last_group     = (group == LAST_GROUP);
    assign need_template  = ~preload;
    assign need_window    = has_load & (step <= LAST_LOAD);
    assign issue          = active & ~(need_template & template_write) & ~(need_window & window_write);

    // Window words of the loaded row start at word load_word. An odd start
    // (8 lanes) takes the first word of each pair from window_b.
    assign load_word      = {1'b0, load_group} * GROUP_STEP;
    assign a_offset       = load_word[2:1] + {1'b0, load_word[0]};
    assign b_offset       = load_word[2:1];

    assign template_read  = issue & need_template;
    assign template_addr  = {1'b0, slot, row, step};
    assign window_read    = issue & need_window;
    assign window_a_addr  = load_addr + {6'd0, a_offset} + {6'd0, step};
    assign window_b_addr  = load_addr + {6'd0, b_offset} + {6'd0, step};

    assign pass_next_3    = (pass_next >= 8'd252) ? pass_next - 8'd252 : pass_next + 8'd3;
    assign load_addr_3    = (load_addr >= 8'd252) ? load_addr - 8'd252 : load_addr + 8'd3;
    assign ring_base_next = (ring_base >= 8'd111) ? ring_base - 8'd111 : ring_base + 8'd144;
    assign ring_base_3    = (ring_base >= 8'd252) ? ring_base - 8'd252 : ring_base + 8'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            preload    <= 1'b0;
            pass_dy    <= 5'd0;
            group      <= 2'd0;
            row        <= 4'd0;
            step       <= 2'd0;
            dy_done    <= 6'd0;
            ring_base  <= 8'd0;
            pass_addr  <= 8'd0;
            pass_next  <= 8'd0;
            load_addr  <= 8'd0;
            load_group <= 2'd0;
            has_load   <= 1'b0;
        end else if (start & ~active) begin
            active     <= 1'b1;
            preload    <= 1'b1;
            pass_dy    <= 5'd0;
            group      <= 2'd0;
            row        <= 4'd0;
            step       <= 2'd0;
            dy_done    <= 6'd0;
            pass_addr  <= ring_base;
            pass_next  <= ring_base_3;
            load_addr  <= ring_base;
            load_group <= 2'd0;
            has_load   <= 1'b1;
        end else if (issue) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
                if (preload) begin
                    preload    <= 1'b0;
                    load_addr  <= pass_next;
                    load_group <= 2'd0;
                end else if (row != 4'd15) begin
                    row <= row + 4'd1;
                    if (row == 4'd14) begin
                        load_addr  <= last_group ? pass_next : pass_addr;
                        load_group <= last_group ? 2'd0 : group + 2'd1;
                        has_load   <= ~(last_group & (pass_dy == 5'd31));
                    end else begin
                        load_addr <= load_addr_3;
                    end
                end else begin
                    row      <= 4'd0;
                    has_load <= 1'b1;
                    if (!last_group) begin
                        group      <= group + 2'd1;
                        load_addr  <= pass_next;
                        load_group <= group + 2'd1;
                    end else begin
                        group      <= 2'd0;
                        pass_dy    <= pass_dy + 5'd1;
                        dy_done    <= dy_done + 6'd1;
                        pass_addr  <= pass_next;
                        pass_next  <= pass_next_3;
                        load_addr  <= pass_next_3;
                        load_group <= 2'd0;
                        if (pass_dy == 5'd31) begin
                            active    <= 1'b0;
                            ring_base <= ring_base_next;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue token
    // ------------------------------------------------------------------------

    // The token travels with the reads to the array, so a stall leaves a gap
    // that the array skips.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 1'b0;
            token_lane  <= 1'b0;
            token_first <= 1'b0;
            token_last  <= 1'b0;
            token_load  <= 1'b0;
            token_pair  <= 2'd0;
            token_swap  <= 1'b0;
        end else begin
            token_valid <= issue;
            token_lane  <= ~preload;
            token_first <= ~preload & (row == 4'd0) & (step == 2'd0);
            token_last  <= ~preload & (row == 4'd15) & (step == 2'd3);
            token_load  <= need_window;
            token_pair  <= step;
            token_swap  <= load_word[0];
        end
    end

endmodule
