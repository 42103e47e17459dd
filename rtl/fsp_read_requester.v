// ============================================================================
// fsp_read_requester.v : load and warp bursts, beat placement
// ============================================================================

module fsp_read_requester (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [11:0] cfg_base,
    input  wire [1:0]  cfg_bmode_cur,
    input  wire [1:0]  cfg_bmode_prev,
    input  wire [11:0] power_base,
    input  wire [11:0] persist_read_base,
    input  wire [4:0]  cfg_width,
    input  wire [3:0]  cfg_height,

    input  wire        template_go,
    input  wire [4:0]  template_bx,
    input  wire [3:0]  template_by,
    input  wire        template_slot,
    output reg         template_issued,

    input  wire        window_go,
    input  wire [4:0]  window_bx,
    input  wire [3:0]  window_by,
    input  wire        window_ahead_searched,
    input  wire        search_active,
    input  wire [5:0]  search_dy_done,
    output reg         window_issued,

    input  wire        power_go,
    input  wire [4:0]  power_bx,
    input  wire [3:0]  power_by,
    output reg         power_issued,

    input  wire        warp_go,
    input  wire [4:0]  warp_bx,
    input  wire [3:0]  warp_by,
    input  wire [4:0]  warp_dy,
    input  wire [4:0]  warp_dx,
    input  wire        warp_slot,
    output reg         warp_issued,

    input  wire        ar_ready,
    output reg         ar_valid,
    output reg  [29:0] ar_addr,
    output reg  [3:0]  ar_len,
    output reg         ar_narrow,

    input  wire        r_valid,
    output wire [7:0]  load_addr,
    output wire        template_we,
    output wire        template_high,
    output wire        window_a_we,
    output wire        window_b_we,
    output wire        power_we,
    output wire [1:0]  persist_we,
    output wire        persist_low_only,
    output reg         template_landed,
    output reg         window_landed,
    output reg         power_landed,
    output reg         warp_landed
);

    localparam [1:0] KIND_TEMPLATE = 2'd0;
    localparam [1:0] KIND_WINDOW   = 2'd1;
    localparam [1:0] KIND_POWER    = 2'd2;
    localparam [1:0] KIND_WARP     = 2'd3;

    // ------------------------------------------------------------------------
    // Template rows
    // ------------------------------------------------------------------------

    reg         template_busy;
    reg  [3:0]  template_row;
    wire        template_request;
    wire        template_grant;
    wire [29:0] template_addr;
    wire [15:0] template_entry;

    assign template_request = template_busy;
    assign template_addr    = {cfg_base, 1'b0, cfg_bmode_cur, template_by, template_row, template_bx, 2'b00};
    assign template_entry   = {KIND_TEMPLATE, 1'b0, (template_row == 4'd15), 4'd3,
                               1'b0, template_slot, template_row, 2'b00};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_busy   <= 1'b0;
            template_row    <= 4'd0;
            template_issued <= 1'b0;
        end else begin
            template_issued <= 1'b0;
            if (template_go & ~template_busy & ~template_issued) begin
                template_busy <= 1'b1;
                template_row  <= 4'd0;
            end else if (template_grant) begin
                template_row <= template_row + 4'd1;
                if (template_row == 4'd15) begin
                    template_busy   <= 1'b0;
                    template_issued <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window rows
    // ------------------------------------------------------------------------

    // Window row j lives in ring row (base + j) mod 85 of the two window
    // SRAMs, three words a row in each. Rows 37 to 47 of a job reuse rows 0 to
    // 10 of the job ahead, so they wait until its search has passed them.
    reg         window_busy;
    reg  [5:0]  window_row;
    reg  [7:0]  window_ring_base;
    reg  [7:0]  window_ring_addr;
    wire [5:0]  window_row_first;
    wire [5:0]  window_row_last;
    wire        window_left;
    wire        window_right;
    wire [3:0]  window_len;
    wire [7:0]  window_line;
    wire [6:0]  window_x;
    wire [7:0]  window_start_addr;
    wire        window_room;
    wire        window_request;
    wire        window_grant;
    wire [29:0] window_addr;
    wire [15:0] window_entry;
    wire [7:0]  window_ring_next;
    wire [7:0]  window_base_next;
    wire [7:0]  window_first_addr;

    assign window_left       = (window_bx == 5'd0);
    assign window_right      = (window_bx == cfg_width);
    assign window_row_first  = (window_by == 4'd0) ? 6'd16 : 6'd0;
    assign window_row_last   = (window_by == cfg_height) ? 6'd31 : 6'd47;
    assign window_len        = (window_left & window_right) ? 4'd1 : (window_left | window_right) ? 4'd3 : 4'd5;
    assign window_line       = {window_by, 4'b0000} + {2'b00, window_row} - 8'd16;
    assign window_x          = window_left ? 7'd0 : {window_bx - 5'd1, 2'b00};
    assign window_start_addr = window_ring_addr + {7'd0, window_left};
    assign window_room       = (window_row < 6'd37) | window_ahead_searched
                             | (search_active & ({1'b0, search_dy_done} + 7'd36 >= {1'b0, window_row}));
    assign window_request    = window_busy & window_room;
    assign window_addr       = {cfg_base, 1'b0, cfg_bmode_prev, window_line, window_x};
    assign window_entry      = {KIND_WINDOW, 1'b0, (window_row == window_row_last), window_len, window_start_addr};
    assign window_ring_next  = (window_ring_addr >= 8'd252) ? window_ring_addr - 8'd252 : window_ring_addr + 8'd3;
    assign window_base_next  = (window_ring_base >= 8'd111) ? window_ring_base - 8'd111 : window_ring_base + 8'd144;
    assign window_first_addr = (window_ring_base >= 8'd207) ? window_ring_base - 8'd207 : window_ring_base + 8'd48;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_busy      <= 1'b0;
            window_row       <= 6'd0;
            window_ring_base <= 8'd0;
            window_ring_addr <= 8'd0;
            window_issued    <= 1'b0;
        end else begin
            window_issued <= 1'b0;
            if (window_go & ~window_busy & ~window_issued) begin
                window_busy      <= 1'b1;
                window_row       <= window_row_first;
                window_ring_addr <= (window_by == 4'd0) ? window_first_addr : window_ring_base;
            end else if (window_grant) begin
                window_row       <= window_row + 6'd1;
                window_ring_addr <= window_ring_next;
                if (window_row == window_row_last) begin
                    window_busy      <= 1'b0;
                    window_issued    <= 1'b1;
                    window_ring_base <= window_base_next;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Power rows
    // ------------------------------------------------------------------------

    reg         power_busy;
    reg  [4:0]  power_row;
    wire        power_request;
    wire        power_grant;
    wire [29:0] power_addr;
    wire [15:0] power_entry;

    assign power_request = power_busy;
    assign power_addr    = {power_base, power_by, power_row, power_bx, 4'b0000};
    assign power_entry   = {KIND_POWER, 1'b0, (power_row == 5'd31), 4'd7, power_row, 3'b000};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_busy   <= 1'b0;
            power_row    <= 5'd0;
            power_issued <= 1'b0;
        end else begin
            power_issued <= 1'b0;
            if (power_go & ~power_busy & ~power_issued) begin
                power_busy <= 1'b1;
                power_row  <= 5'd0;
            end else if (power_grant) begin
                power_row <= power_row + 5'd1;
                if (power_row == 5'd31) begin
                    power_busy   <= 1'b0;
                    power_issued <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Warp rows
    // ------------------------------------------------------------------------

    // An odd dx starts the row 4 bytes into a beat, so it takes 9 beats from
    // the aligned address below it.
    reg         warp_busy;
    reg  [4:0]  warp_row;
    reg  [8:0]  warp_line;
    reg  [8:0]  warp_x;
    reg         warp_odd;
    wire        warp_request;
    wire        warp_grant;
    wire [29:0] warp_addr;
    wire [15:0] warp_entry;

    assign warp_request = warp_busy;
    assign warp_addr    = {persist_read_base, warp_line, warp_x};
    assign warp_entry   = {KIND_WARP, warp_slot, (warp_row == 5'd31), warp_odd ? 4'd8 : 4'd7, warp_row, 3'b000};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_busy   <= 1'b0;
            warp_row    <= 5'd0;
            warp_line   <= 9'd0;
            warp_x      <= 9'd0;
            warp_odd    <= 1'b0;
            warp_issued <= 1'b0;
        end else begin
            warp_issued <= 1'b0;
            if (warp_go & ~warp_busy & ~warp_issued) begin
                warp_busy <= 1'b1;
                warp_row  <= 5'd0;
                warp_line <= {warp_by, 5'b00000} + {3'b000, warp_dy, 1'b0} - 9'd32;
                warp_x    <= {warp_bx, 4'b0000} + {4'b0000, warp_dx[4:1], 1'b0} - 9'd16;
                warp_odd  <= warp_dx[0];
            end else if (warp_grant) begin
                warp_row  <= warp_row + 5'd1;
                warp_line <= warp_line + 9'd1;
                if (warp_row == 5'd31) begin
                    warp_busy   <= 1'b0;
                    warp_issued <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request arbitration
    // ------------------------------------------------------------------------

    // Warp rows first, then power, template and window
    localparam DEPTH = 8;

    reg  [15:0] entries [0:DEPTH-1];
    reg  [2:0]  entry_write;
    reg  [2:0]  entry_read;
    reg  [3:0]  entry_count;
    wire        any_request;
    wire        grant;
    wire        pop;
    wire [15:0] pick_entry;
    wire [29:0] pick_addr;

    assign any_request = (warp_request | power_request | template_request | window_request) & (entry_count != 4'd8);

    fsp_engine_credit u_credit (
        .clk     (clk),
        .rst_n   (rst_n),
        .ready   (ar_ready),
        .request (any_request),
        .grant   (grant)
    );

    assign warp_grant     = grant & warp_request;
    assign power_grant    = grant & ~warp_request & power_request;
    assign template_grant = grant & ~warp_request & ~power_request & template_request;
    assign window_grant   = grant & ~warp_request & ~power_request & ~template_request;

    assign pick_entry = warp_request ? warp_entry : power_request ? power_entry : template_request ? template_entry : window_entry;
    assign pick_addr  = warp_request ? warp_addr : power_request ? power_addr : template_request ? template_addr : window_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_valid  <= 1'b0;
            ar_addr   <= 30'd0;
            ar_len    <= 4'd0;
            ar_narrow <= 1'b0;
        end else begin
            ar_valid <= grant;
            if (grant) begin
                ar_addr   <= pick_addr;
                ar_len    <= pick_entry[11:8];
                ar_narrow <= (pick_entry[15:14] == KIND_TEMPLATE);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Burst queue
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (grant)
            entries[entry_write] <= pick_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= 3'd0;
            entry_read  <= 3'd0;
            entry_count <= 4'd0;
        end else begin
            if (grant)
                entry_write <= entry_write + 3'd1;
            if (pop)
                entry_read <= entry_read + 3'd1;
            entry_count <= entry_count + {3'd0, grant} - {3'd0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Beat placement
    // ------------------------------------------------------------------------

    reg         burst_valid;
    reg  [1:0]  burst_kind;
    reg         burst_slot;
    reg         burst_last;
    reg  [3:0]  burst_left;
    reg  [3:0]  burst_beat;
    reg  [7:0]  burst_addr;
    reg         burst_odd_word;
    wire        beat;
    wire        burst_end;
    wire [15:0] head;
    wire        ninth;

    assign beat      = r_valid & burst_valid;
    assign burst_end = beat & (burst_left == 4'd0);
    assign pop       = (~burst_valid | burst_end) & (entry_count != 4'd0);
    assign head      = entries[entry_read];
    assign ninth     = (burst_beat == 4'd8);

    // Write port requests for the beat in the input register
    assign load_addr        = burst_addr;
    assign template_we      = beat & (burst_kind == KIND_TEMPLATE);
    assign template_high    = burst_addr[0];
    assign window_a_we      = beat & (burst_kind == KIND_WINDOW) & ~burst_odd_word;
    assign window_b_we      = beat & (burst_kind == KIND_WINDOW) & burst_odd_word;
    assign power_we         = beat & (burst_kind == KIND_POWER);
    assign persist_we[0]    = beat & (burst_kind == KIND_WARP) & ~burst_slot;
    assign persist_we[1]    = beat & (burst_kind == KIND_WARP) & burst_slot;
    assign persist_low_only = ninth;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_valid     <= 1'b0;
            burst_kind      <= 2'd0;
            burst_slot      <= 1'b0;
            burst_last      <= 1'b0;
            burst_left      <= 4'd0;
            burst_beat      <= 4'd0;
            burst_addr      <= 8'd0;
            burst_odd_word  <= 1'b0;
            template_landed <= 1'b0;
            window_landed   <= 1'b0;
            power_landed    <= 1'b0;
            warp_landed     <= 1'b0;
        end else begin
            template_landed <= burst_end & burst_last & (burst_kind == KIND_TEMPLATE);
            window_landed   <= burst_end & burst_last & (burst_kind == KIND_WINDOW);
            power_landed    <= burst_end & burst_last & (burst_kind == KIND_POWER);
            warp_landed     <= burst_end & burst_last & (burst_kind == KIND_WARP);
            if (pop) begin
                burst_valid    <= 1'b1;
                burst_kind     <= head[15:14];
                burst_slot     <= head[13];
                burst_last     <= head[12];
                burst_left     <= head[11:8];
                burst_beat     <= 4'd0;
                burst_addr     <= head[7:0];
                burst_odd_word <= 1'b0;
            end else if (burst_end) begin
                burst_valid <= 1'b0;
            end else if (beat) begin
                burst_left     <= burst_left - 4'd1;
                burst_beat     <= burst_beat + 4'd1;
                burst_odd_word <= ~burst_odd_word;
                if ((burst_kind != KIND_WINDOW) | burst_odd_word)
                    burst_addr <= burst_addr + 8'd1;
            end
        end
    end

endmodule
