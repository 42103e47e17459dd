// ============================================================================
// fsp_statistics.v : percentile, surge history and frame weight
// ============================================================================

module fsp_statistics (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        scan_valid,
    input  wire [19:0] scan_count,
    input  wire        scan_first,
    input  wire        scan_last,
    input  wire        scan_slot,
    input  wire [4:0]  frame_width,
    input  wire [3:0]  frame_height,
    input  wire [7:0]  frame_threshold,
    input  wire        history_clear,

    output reg         done,
    output reg         done_slot,
    output reg  [15:0] weight,
    output reg         surge,
    output reg  [7:0]  p95,
    output reg  [7:0]  mean,
    output wire        busy
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SCAN   = 3'd1;
    localparam [2:0] SUM    = 3'd2;
    localparam [2:0] DECIDE = 3'd3;
    localparam [2:0] DIVIDE = 3'd4;
    localparam [2:0] FINISH = 3'd5;

    reg [2:0] state;
    reg       v1;
    reg       v2;
    reg       v3;
    reg       first1;
    reg       first2;
    reg       last1;
    reg       last2;
    reg       last3;

    // Reset also opens the gate. A simulation that starts with rst_n
    // already low sees no falling edge, so these registers take their reset
    // values from a clock edge.
    wire stats_clk;
    wire active = scan_valid || v1 || v2 || v3 || (state != IDLE);

    fsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (active || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (stats_clk)
    );

    // ------------------------------------------------------------------------
    // Percentile scan
    // ------------------------------------------------------------------------
    reg [19:0] h1;
    reg [14:0] scaled_high;
    reg [9:0]  cumulative_low;
    reg        carry;
    reg [14:0] cumulative_high;
    reg [7:0]  bin1;
    reg [7:0]  bin2;
    reg [7:0]  bin3;
    reg [9:0]  blocks;
    reg [13:0] target;
    reg        found;
    reg [7:0]  percentile;

    // The valid pipeline runs on the gated clock, whose enable covers every
    // stage that is set, so a closed gate only holds zeros.
    always @(posedge stats_clk or negedge rst_n) begin
        if (!rst_n) begin
            v1     <= 1'b0;
            v2     <= 1'b0;
            v3     <= 1'b0;
            first1 <= 1'b0;
            first2 <= 1'b0;
            last1  <= 1'b0;
            last2  <= 1'b0;
            last3  <= 1'b0;
        end else begin
            v1     <= scan_valid;
            v2     <= v1;
            v3     <= v2;
            first1 <= scan_valid && scan_first;
            first2 <= first1;
            last1  <= scan_valid && scan_last;
            last2  <= last1;
            last3  <= last2;
        end
    end

    // Pixel count n is 1,024 times the number of blocks, so 19n is the
    // block count times 19 shifted by ten bits.
    wire [5:0] columns = {1'b0, frame_width} + 1'b1;
    wire [4:0] rows    = {1'b0, frame_height} + 1'b1;

    // The running sum of 20 h is split at bit 10, because one 25-bit adder
    // did not fit the main period. The low part is added a cycle early,
    // beside the scaling, and its carry joins the high part with the same
    // bin, so the high part always equals bits 24:10 of the whole sum.
    wire [24:0] scaled  = {1'b0, h1, 4'd0} + {3'd0, h1, 2'd0};
    wire [10:0] low_sum = {1'b0, first1 ? 10'd0 : cumulative_low} + {1'b0, scaled[9:0]};

    always @(posedge stats_clk) begin
        blocks          <= columns * rows;
        target          <= {blocks, 4'd0} + {3'd0, blocks, 1'b0} + {4'd0, blocks};
        h1              <= scan_count;
        bin1            <= scan_first ? 8'd0 : bin1 + 1'b1;
        scaled_high     <= scaled[24:10];
        cumulative_low  <= low_sum[9:0];
        carry           <= low_sum[10];
        bin2            <= bin1;
        cumulative_high <= (first2 ? 15'd0 : cumulative_high) + scaled_high + {14'd0, carry};
        bin3            <= bin2;
    end

    // The target has no bits below 10, so the high part decides
    wire reached = cumulative_high >= {1'b0, target};

    always @(posedge stats_clk or negedge rst_n) begin
        if (!rst_n) begin
            found      <= 1'b0;
            percentile <= 8'd0;
        end else if (v3) begin
            if (bin3 == 8'd0) begin
                found      <= reached;
                percentile <= 8'd0;
            end else if (reached && !found) begin
                found      <= 1'b1;
                percentile <= bin3;
            end
        end
    end

    // ------------------------------------------------------------------------
    // History and weight
    // ------------------------------------------------------------------------
    reg [7:0]  entry [0:7];
    reg [3:0]  entries;
    reg [10:0] sum;
    reg [11:0] limit;
    reg        frame_surge;
    reg        slot;
    reg [23:0] dividend;
    reg [8:0]  remainder;
    reg [15:0] quotient;
    reg [4:0]  steps;

    wire [10:0] entry_sum = (({3'd0, entry[0]} + {3'd0, entry[1]}) + ({3'd0, entry[2]} + {3'd0, entry[3]}))
                          + (({3'd0, entry[4]} + {3'd0, entry[5]}) + ({3'd0, entry[6]} + {3'd0, entry[7]}));
    wire        full      = (entries == 4'd8);
    wire [8:0]  shifted   = {remainder[7:0], dividend[23]};
    wire        fits      = shifted >= {1'b0, percentile};
    wire        surge_now = full && ({1'b0, percentile, 3'd0} > limit);

    // Surge weight bounded below at one quarter
    wire        below_bound      = quotient < 16'h2000;
    wire [15:0] bounded_quotient = below_bound ? 16'h2000 : quotient;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            entries <= 4'd0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (scan_valid && scan_first)
                        state <= SCAN;
                end

                SCAN: begin
                    if (v3 && last3)
                        state <= SUM;
                end

                SUM: begin
                    state <= DECIDE;
                end

                DECIDE: begin
                    if (surge_now)
                        state <= DIVIDE;
                    else
                        state <= FINISH;
                end

                DIVIDE: begin
                    if (steps == 5'd0)
                        state <= FINISH;
                end

                default: begin
                    done  <= 1'b1;
                    state <= IDLE;
                    if (!full)
                        entries <= entries + 1'b1;
                end
            endcase

            if (history_clear)
                entries <= 4'd0;
        end
    end

    always @(posedge stats_clk or negedge rst_n) begin
        if (!rst_n)
            steps <= 5'd0;
        else if (state == DECIDE)
            steps <= 5'd23;
        else if (state == DIVIDE)
            steps <= steps - 1'b1;
    end

    always @(posedge stats_clk) begin
        if (state == SCAN)
            slot <= scan_slot;

        if (state == SUM) begin
            sum   <= entry_sum;
            limit <= {1'b0, entry_sum} + {1'b0, frame_threshold, 3'd0};
        end

        if (state == DECIDE) begin
            frame_surge <= surge_now;
            dividend    <= {limit, 12'd0};
            remainder   <= 9'd0;
            quotient    <= 16'd0;
        end

        // Restoring division of C * 4096 by p, one quotient bit a cycle
        if (state == DIVIDE) begin
            dividend  <= {dividend[22:0], 1'b0};
            remainder <= fits ? (shifted - {1'b0, percentile}) : shifted;
            quotient  <= {quotient[14:0], fits};
        end

        if (state == FINISH) begin
            entry[0] <= frame_surge ? limit[10:3] : percentile;
            entry[1] <= entry[0];
            entry[2] <= entry[1];
            entry[3] <= entry[2];
            entry[4] <= entry[3];
            entry[5] <= entry[4];
            entry[6] <= entry[5];
            entry[7] <= entry[6];
        end
    end

    always @(posedge stats_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_slot <= 1'b0;
            weight    <= 16'h8000;
            surge     <= 1'b0;
            p95       <= 8'd0;
            mean      <= 8'd0;
        end else if (state == FINISH) begin
            done_slot <= slot;
            weight    <= frame_surge ? bounded_quotient : 16'h8000;
            surge     <= frame_surge;
            p95       <= percentile;
            mean      <= full ? sum[10:3] : 8'd0;
        end
    end

    assign busy = active;

endmodule
