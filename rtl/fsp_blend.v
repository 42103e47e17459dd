// ============================================================================
// fsp_blend.v : weighted power and persisted map blend in place
// ============================================================================

module fsp_blend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        go,
    input  wire        odd,
    input  wire        cfg_first,
    input  wire [7:0]  cfg_alpha,
    input  wire [15:0] cfg_weight,
    output reg         done,

    output wire        power_read,
    output wire [7:0]  power_addr,
    input  wire [63:0] power_rdata,

    output wire        persist_read,
    output wire        persist_write,
    output wire [7:0]  persist_addr,
    output wire [63:0] persist_wdata,
    input  wire [63:0] persist_rdata
);

    // ------------------------------------------------------------------------
    // Word schedule
    // ------------------------------------------------------------------------

    // Each word takes a slot of four cycles: the first word of an odd row is
    // read in phase 0, the next map word in phase 1, the power word in phase
    // 2, and the result of three slots earlier is written in phase 2. The
    // power SRAM's read register then holds the word for exactly the four
    // cycles in which its pixels enter the pipeline.
    reg         running;
    reg  [8:0]  slot;
    reg  [1:0]  phase;
    reg         first;
    reg         shifted;
    reg  [7:0]  alpha;
    reg  [8:0]  keep;
    reg  [15:0] weight;
    wire        reading;
    wire [2:0]  word;
    wire [4:0]  row;
    wire        row_start_read;
    wire        main_read;
    wire        map_read;
    wire        power_fetch;
    wire        done_next;
    reg         row_start_read_late;
    wire        gated_clk;

    assign reading        = running & ~slot[8];
    assign word           = slot[2:0];
    assign row            = slot[7:3];
    assign row_start_read = reading & (phase == 2'd0) & shifted & ~first & (word == 3'd0);
    assign main_read      = reading & (phase == 2'd1);
    assign map_read       = main_read & ~first & (~shifted | (word != 3'd7));
    assign power_fetch    = reading & (phase == 2'd2);

    assign power_read     = power_fetch;
    assign power_addr     = {row, word};

    fsp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= 9'd0;
            phase   <= 2'd0;
            first   <= 1'b0;
            shifted <= 1'b0;
            alpha   <= 8'd0;
            keep    <= 9'd0;
            weight  <= 16'd0;
        end else if (go & ~running & ~done) begin
            running <= 1'b1;
            slot    <= 9'd0;
            phase   <= 2'd0;
            first   <= cfg_first;
            shifted <= odd & ~cfg_first;
            alpha   <= cfg_first ? 8'd0 : cfg_alpha;
            keep    <= cfg_first ? 9'd256 : 9'd256 - {1'b0, cfg_alpha};
            weight  <= cfg_weight;
        end else if (running) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3)
                slot <= slot + 9'd1;
            if (done_next)
                running <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Map and power words
    // ------------------------------------------------------------------------

    // An odd row holds its pixels 4 bytes late: word k keeps pixels 4k and
    // 4k+1 in its upper half and pixels 4k-2 and 4k-1 in its lower half, and
    // word 0's lower half holds pixels 30 and 31.
    reg  [31:0] previous_high;
    reg  [31:0] row_end;
    reg         captured;
    reg         captured_last;
    reg  [63:0] map_word;
    reg         word_valid;

    always @(posedge gated_clk) begin
        if (row_start_read_late) begin
            previous_high <= persist_rdata[63:32];
            row_end       <= persist_rdata[31:0];
        end else if (captured & (phase == 2'd0) & shifted & ~captured_last) begin
            previous_high <= persist_rdata[63:32];
        end
        if (captured & (phase == 2'd0)) begin
            if (first)
                map_word <= 64'd0;
            else if (!shifted)
                map_word <= persist_rdata;
            else if (!captured_last)
                map_word <= {persist_rdata[31:0], previous_high};
            else
                map_word <= {row_end, previous_high};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured            <= 1'b0;
            captured_last       <= 1'b0;
            word_valid          <= 1'b0;
            row_start_read_late <= 1'b0;
        end else begin
            row_start_read_late <= 1'b0;
            if (reading & (phase == 2'd2))
                row_start_read_late <= shifted & ~first & (word == 3'd0);
            if (main_read) begin
                captured      <= 1'b1;
                captured_last <= (word == 3'd7);
            end else if (phase == 2'd0) begin
                captured <= 1'b0;
            end
            if (phase == 2'd0)
                word_valid <= captured;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel pipeline
    // ------------------------------------------------------------------------

    reg  [15:0] power_pixel;
    reg  [15:0] map_pixel_0;
    reg  [15:0] map_pixel_1;
    reg  [15:0] map_pixel_2;
    reg  [23:0] product_low;
    reg  [23:0] product_high;
    reg  [15:0] scaled;
    reg  [23:0] map_term;
    reg  [24:0] power_term;
    reg  [15:0] result;
    reg  [4:0]  stage_valid;
    reg  [4:0]  stage_last;
    wire [1:0]  pixel;
    wire [31:0] rounded;
    wire [24:0] mixed;

    assign pixel   = phase - 2'd1;
    assign rounded = {8'd0, product_low} + {product_high, 8'd0} + 32'h0000_4000;
    assign mixed   = {1'b0, map_term} + power_term + 25'd128;

    always @(posedge gated_clk) begin
        power_pixel  <= power_rdata[pixel*16 +: 16];
        map_pixel_0  <= map_word[pixel*16 +: 16];
        product_low  <= power_pixel * weight[7:0];
        product_high <= power_pixel * weight[15:8];
        map_pixel_1  <= map_pixel_0;
        scaled       <= rounded[30:15];
        map_pixel_2  <= map_pixel_1;
        map_term     <= alpha * map_pixel_2;
        power_term   <= keep * scaled;
        result       <= mixed[23:8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 5'd0;
            stage_last  <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[3:0], word_valid & running};
            stage_last  <= {stage_last[3:0], pixel == 2'd3};
        end
    end

    // ------------------------------------------------------------------------
    // Result words
    // ------------------------------------------------------------------------

    reg  [47:0] result_low;
    reg  [63:0] write_data;
    reg  [7:0]  write_addr;
    reg  [7:0]  result_count;
    reg         write_pending;

    always @(posedge gated_clk) begin
        if (stage_valid[4]) begin
            result_low <= {result, result_low[47:16]};
            if (stage_last[4])
                write_data <= {result, result_low};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr    <= 8'd0;
            result_count  <= 8'd0;
            write_pending <= 1'b0;
            done          <= 1'b0;
        end else begin
            done <= done_next;
            if (go & ~running & ~done)
                result_count <= 8'd0;
            if (stage_valid[4] & stage_last[4]) begin
                write_pending <= 1'b1;
                write_addr    <= result_count;
                result_count  <= result_count + 8'd1;
            end else if (persist_write) begin
                write_pending <= 1'b0;
            end
        end
    end

    assign persist_write = write_pending & (phase == 2'd2);
    assign persist_read  = row_start_read | map_read;
    assign persist_addr  = persist_write ? write_addr : row_start_read ? {row, 3'd0} : {row, shifted ? word + 3'd1 : word};
    assign persist_wdata = write_data;
    assign done_next     = persist_write & (write_addr == 8'd255);

endmodule
