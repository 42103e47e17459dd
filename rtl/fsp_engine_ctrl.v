// ============================================================================
// fsp_engine_ctrl.v : job slots and step sequencing
// ============================================================================

module fsp_engine_ctrl (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       job_valid,
    input  wire [4:0] job_bx,
    input  wire [3:0] job_by,
    input  wire       first,

    output wire       template_go,
    output wire [4:0] template_bx,
    output wire [3:0] template_by,
    output wire       template_slot,
    input  wire       template_issued,
    input  wire       template_landed,

    output wire       window_go,
    output wire [4:0] window_bx,
    output wire [3:0] window_by,
    output wire       window_ahead_searched,
    input  wire       window_issued,
    input  wire       window_landed,

    output wire       search_go,
    output wire [4:0] search_bx,
    output wire [3:0] search_by,
    output wire       search_slot,
    input  wire       search_done,
    input  wire [4:0] search_dy,
    input  wire [4:0] search_dx,

    output wire       warp_go,
    output wire [4:0] warp_bx,
    output wire [3:0] warp_by,
    output wire [4:0] warp_dy,
    output wire [4:0] warp_dx,
    output wire       warp_slot,
    input  wire       warp_issued,
    input  wire       warp_landed,

    output wire       power_go,
    output wire [4:0] power_bx,
    output wire [3:0] power_by,
    input  wire       power_issued,
    input  wire       power_landed,

    output wire       blend_go,
    output wire       blend_slot,
    output wire       blend_odd,
    input  wire       blend_done,

    output wire       write_back_go,
    output wire       write_back_slot,
    input  wire       write_back_done,

    output wire       write_address_go,
    output wire [4:0] write_address_bx,
    output wire [3:0] write_address_by,
    input  wire       write_address_done,

    input  wire       b_valid,
    output reg        done_valid
);

    // ------------------------------------------------------------------------
    // Job slots
    // ------------------------------------------------------------------------

    reg  [4:0] slot_bx [0:1];
    reg  [3:0] slot_by [0:1];
    reg  [4:0] slot_dy [0:1];
    reg  [4:0] slot_dx [0:1];

    // Sequence numbers, modulo 4, of the jobs that passed each step
    reg  [1:0] received;
    reg  [1:0] template_issue_seq;
    reg  [1:0] template_land_seq;
    reg  [1:0] window_issue_seq;
    reg  [1:0] window_land_seq;
    reg  [1:0] search_seq;
    reg  [1:0] warp_issue_seq;
    reg  [1:0] warp_land_seq;
    reg  [1:0] power_issue_seq;
    reg  [1:0] power_land_seq;
    reg  [1:0] blend_seq;
    reg  [1:0] write_back_seq;
    reg  [1:0] write_address_seq;
    reg  [4:0] response_count;

    wire       skip_template;
    wire       skip_window;
    wire       skip_search;
    wire       skip_warp;

    always @(posedge clk) begin
        if (job_valid) begin
            slot_bx[received[0]] <= job_bx;
            slot_by[received[0]] <= job_by;
        end
        if (skip_search) begin
            slot_dy[search_seq[0]] <= 5'd16;
            slot_dx[search_seq[0]] <= 5'd16;
        end else if (search_done) begin
            slot_dy[search_seq[0]] <= search_dy;
            slot_dx[search_seq[0]] <= search_dx;
        end
    end

    // ------------------------------------------------------------------------
    // Step conditions
    // ------------------------------------------------------------------------

    // Frame 0 passes template, window, search and warp without traffic
    assign skip_template = first & (template_issue_seq != received);
    assign skip_window   = first & (window_issue_seq != received);
    assign skip_search   = first & (search_seq != received);
    assign skip_warp     = first & (warp_issue_seq != search_seq);

    assign template_go   = ~first & (template_issue_seq != received);
    assign window_go     = ~first & (window_issue_seq != received);
    assign search_go     = ~first & (search_seq != received) & (template_land_seq != search_seq)
                         & (window_land_seq != search_seq);
    assign warp_go       = ~first & (warp_issue_seq != search_seq);
    assign power_go      = (power_issue_seq != received) & (power_issue_seq == blend_seq);
    assign blend_go      = (blend_seq != received) & (power_land_seq != blend_seq) & (warp_land_seq != blend_seq);
    assign write_back_go = (write_back_seq != blend_seq);

    // Addresses run on their own count, so data that ends first while the
    // address channel is held never loses a job's addresses.
    assign write_address_go = (write_address_seq != blend_seq);

    assign window_ahead_searched = (search_seq == window_issue_seq);

    assign template_bx     = slot_bx[template_issue_seq[0]];
    assign template_by     = slot_by[template_issue_seq[0]];
    assign template_slot   = template_issue_seq[0];
    assign window_bx       = slot_bx[window_issue_seq[0]];
    assign window_by       = slot_by[window_issue_seq[0]];
    assign search_bx       = slot_bx[search_seq[0]];
    assign search_by       = slot_by[search_seq[0]];
    assign search_slot     = search_seq[0];
    assign warp_bx         = slot_bx[warp_issue_seq[0]];
    assign warp_by         = slot_by[warp_issue_seq[0]];
    assign warp_dy         = slot_dy[warp_issue_seq[0]];
    assign warp_dx         = slot_dx[warp_issue_seq[0]];
    assign warp_slot       = warp_issue_seq[0];
    assign power_bx        = slot_bx[power_issue_seq[0]];
    assign power_by        = slot_by[power_issue_seq[0]];
    assign blend_slot      = blend_seq[0];
    assign blend_odd       = slot_dx[blend_seq[0]][0];
    assign write_back_slot = write_back_seq[0];
    assign write_address_bx = slot_bx[write_address_seq[0]];
    assign write_address_by = slot_by[write_address_seq[0]];

    // ------------------------------------------------------------------------
    // Sequence counters
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received           <= 2'd0;
            template_issue_seq <= 2'd0;
            template_land_seq  <= 2'd0;
            window_issue_seq   <= 2'd0;
            window_land_seq    <= 2'd0;
            search_seq         <= 2'd0;
            warp_issue_seq     <= 2'd0;
            warp_land_seq      <= 2'd0;
            power_issue_seq    <= 2'd0;
            power_land_seq     <= 2'd0;
            blend_seq          <= 2'd0;
            write_back_seq     <= 2'd0;
            write_address_seq  <= 2'd0;
        end else begin
            if (job_valid)
                received <= received + 2'd1;
            if (template_issued | skip_template)
                template_issue_seq <= template_issue_seq + 2'd1;
            if (template_landed | skip_template)
                template_land_seq <= template_land_seq + 2'd1;
            if (window_issued | skip_window)
                window_issue_seq <= window_issue_seq + 2'd1;
            if (window_landed | skip_window)
                window_land_seq <= window_land_seq + 2'd1;
            if (search_done | skip_search)
                search_seq <= search_seq + 2'd1;
            if (warp_issued | skip_warp)
                warp_issue_seq <= warp_issue_seq + 2'd1;
            if (warp_landed | skip_warp)
                warp_land_seq <= warp_land_seq + 2'd1;
            if (power_issued)
                power_issue_seq <= power_issue_seq + 2'd1;
            if (power_landed)
                power_land_seq <= power_land_seq + 2'd1;
            if (blend_done)
                blend_seq <= blend_seq + 2'd1;
            if (write_back_done)
                write_back_seq <= write_back_seq + 2'd1;
            if (write_address_done)
                write_address_seq <= write_address_seq + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------

    // Every job writes 32 bursts and responses return in order, so every
    // 32nd response completes the oldest job.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_count <= 5'd0;
            done_valid     <= 1'b0;
        end else begin
            if (b_valid)
                response_count <= response_count + 5'd1;
            done_valid <= b_valid & (response_count == 5'd31);
        end
    end

endmodule
