// ============================================================================
// fsp_frame_writer.v : power and B-mode packing into write bursts
// ============================================================================

module fsp_frame_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        pix_valid,
    input  wire [15:0] pix_power,
    input  wire [9:0]  pix_x,
    input  wire [8:0]  pix_y,
    input  wire        pix_first,
    input  wire        pix_last,

    input  wire        dec_valid,
    input  wire [7:0]  dec_data,
    input  wire [7:0]  dec_i,
    input  wire [8:0]  dec_j,
    input  wire        dec_first,
    input  wire        dec_last,

    input  wire [11:0] frame_base,
    input  wire [4:0]  frame_width,
    input  wire [1:0]  frame_bmode,
    input  wire        frame_slot,

    output wire        source_request,
    output wire [25:0] source_addr,
    output wire [2:0]  source_len,
    input  wire        source_grant,
    input  wire        source_pop,
    output wire [63:0] source_data,
    input  wire        response,

    output reg         almost_full,
    output wire [1:0]  input_complete,
    output wire        busy
);

    // ------------------------------------------------------------------------
    // Frame context of each stream
    // ------------------------------------------------------------------------
    reg [11:0] power_page;
    reg        power_slot;
    reg [11:0] bmode_base;
    reg [1:0]  bmode_buffer;
    reg [4:0]  bmode_width;
    reg        bmode_slot;

    // The gates of registers with a reset also open in reset. A simulation
    // that starts with rst_n already low sees no falling edge, so those
    // registers take their reset values from a clock edge.
    wire power_start = pix_valid && pix_first;
    wire bmode_start = dec_valid && dec_first;
    wire power_context_clk;
    wire bmode_context_clk;

    fsp_clock_gate u_power_context_gate (
        .clk         (clk),
        .enable      (power_start || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (power_context_clk)
    );

    fsp_clock_gate u_bmode_context_gate (
        .clk         (clk),
        .enable      (bmode_start || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (bmode_context_clk)
    );

    always @(posedge power_context_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_page <= 12'h000;
            power_slot <= 1'b0;
        end else begin
            power_page <= frame_base + {10'd0, frame_slot} + 12'd1;
            power_slot <= frame_slot;
        end
    end

    always @(posedge bmode_context_clk or negedge rst_n) begin
        if (!rst_n) begin
            bmode_base   <= 12'h000;
            bmode_buffer <= 2'd0;
            bmode_width  <= 5'd0;
            bmode_slot   <= 1'b0;
        end else begin
            bmode_base   <= frame_base;
            bmode_buffer <= frame_bmode;
            bmode_width  <= frame_width;
            bmode_slot   <= frame_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Power packing, four pixels a beat
    // ------------------------------------------------------------------------
    reg  [15:0] power_0;
    reg  [15:0] power_1;
    reg  [15:0] power_2;
    wire [2:0]  power_clk;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_power
            fsp_clock_gate u_gate (
                .clk         (clk),
                .enable      (pix_valid && pix_x[1:0] == k),
                .test_enable (test_enable),
                .gated_clk   (power_clk[k])
            );
        end
    endgenerate

    always @(posedge power_clk[0]) begin
        power_0 <= pix_power;
    end

    always @(posedge power_clk[1]) begin
        power_1 <= pix_power;
    end

    always @(posedge power_clk[2]) begin
        power_2 <= pix_power;
    end

    wire        power_beat  = pix_valid && pix_x[1:0] == 2'd3;
    wire        power_burst = pix_valid && pix_x[4:0] == 5'd31;
    wire [63:0] power_word  = {pix_power, power_2, power_1, power_0};
    wire [29:0] power_desc  = {power_slot, 3'd7, power_page, pix_y, pix_x[9:5]};

    // ------------------------------------------------------------------------
    // B-mode packing, eight pixels a beat
    // ------------------------------------------------------------------------
    reg [55:0] bmode_bytes;

    wire bmode_clk;

    fsp_clock_gate u_bmode_gate (
        .clk         (clk),
        .enable      (dec_valid),
        .test_enable (test_enable),
        .gated_clk   (bmode_clk)
    );

    always @(posedge bmode_clk) begin
        bmode_bytes <= {dec_data, bmode_bytes[55:8]};
    end

    wire        line_end    = dec_j == {bmode_width, 4'hF};
    wire        bmode_beat  = dec_valid && dec_j[2:0] == 3'd7;
    wire        bmode_burst = dec_valid && (dec_j[5:0] == 6'd63 || line_end);
    wire [63:0] bmode_word  = {dec_data, bmode_bytes};
    wire [29:0] bmode_desc  = {bmode_slot, dec_j[5:3], bmode_base, 1'b0, bmode_buffer, dec_i, dec_j[8:6]};

    // ------------------------------------------------------------------------
    // Burst buffers
    // ------------------------------------------------------------------------
    reg         active_bmode;
    reg         last_bmode;

    wire [3:0]  power_beats;
    wire [63:0] power_head;
    wire [2:0]  power_descs;
    wire [29:0] power_next;
    wire [3:0]  bmode_beats;
    wire [63:0] bmode_head;
    wire [2:0]  bmode_descs;
    wire [29:0] bmode_next;
    wire [4:0]  tags;
    wire        tag_head;

    reg         offer_valid;
    reg         offer_bmode;
    reg  [29:0] offer_desc;

    wire power_ready = power_descs != 3'd0;
    wire bmode_ready = bmode_descs != 3'd0;
    wire choose      = bmode_ready && (!power_ready || !last_bmode);
    wire grant_power = source_grant && !offer_bmode;
    wire grant_bmode = source_grant && offer_bmode;

    fsp_fifo #(.WIDTH(64), .DEPTH(12), .PTR_WIDTH(4), .COUNT_WIDTH(4)) u_power_beats (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (power_beat),
        .push_data   (power_word),
        .pop         (source_pop && !active_bmode),
        .head        (power_head),
        .count       (power_beats)
    );

    fsp_fifo #(.WIDTH(30), .DEPTH(4), .PTR_WIDTH(2), .COUNT_WIDTH(3)) u_power_descs (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (power_burst),
        .push_data   (power_desc),
        .pop         (grant_power),
        .head        (power_next),
        .count       (power_descs)
    );

    fsp_fifo #(.WIDTH(64), .DEPTH(11), .PTR_WIDTH(4), .COUNT_WIDTH(4)) u_bmode_beats (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (bmode_beat),
        .push_data   (bmode_word),
        .pop         (source_pop && active_bmode),
        .head        (bmode_head),
        .count       (bmode_beats)
    );

    fsp_fifo #(.WIDTH(30), .DEPTH(4), .PTR_WIDTH(2), .COUNT_WIDTH(3)) u_bmode_descs (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (bmode_burst),
        .push_data   (bmode_desc),
        .pop         (grant_bmode),
        .head        (bmode_next),
        .count       (bmode_descs)
    );

    // Frame of each burst in flight, in the order of its response
    fsp_fifo #(.WIDTH(1), .DEPTH(16), .PTR_WIDTH(4), .COUNT_WIDTH(5)) u_tags (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (source_grant),
        .push_data   (offer_desc[29]),
        .pop         (response),
        .head        (tag_head),
        .count       (tags)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bmode <= 1'b0;
            last_bmode   <= 1'b0;
            almost_full  <= 1'b0;
        end else begin
            if (source_grant) begin
                active_bmode <= offer_bmode;
                last_bmode   <= offer_bmode;
            end

            // The link is held only once a whole burst of eight beats is
            // queued, so a grant always frees room. Up to two power beats and
            // one B-mode beat still arrive after the count is seen.
            almost_full <= (power_beats >= 4'd10) || (power_descs >= 3'd3)
                        || (bmode_beats >= 4'd9) || (bmode_descs >= 3'd3);
        end
    end

    // Registered offer
    // The arbiter stands at the middle of the band, so the request and its
    // descriptor leave here from registers. The offer is withdrawn in the
    // cycle after a grant, while the descriptor queues and the tag count
    // take the grant in.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offer_valid <= 1'b0;
        else
            offer_valid <= (power_ready || bmode_ready) && (tags != 5'd16) && !source_grant;
    end

    always @(posedge clk) begin
        if (power_ready || bmode_ready) begin
            offer_bmode <= choose;
            offer_desc  <= choose ? bmode_next : power_next;
        end
    end

    assign source_request = offer_valid;
    assign source_addr    = offer_desc[25:0];
    assign source_len     = offer_desc[28:26];
    assign source_data    = active_bmode ? bmode_head : power_head;

    // ------------------------------------------------------------------------
    // Completion of each frame's input
    // ------------------------------------------------------------------------
    reg [5:0] outstanding_0;
    reg [5:0] outstanding_1;
    reg [1:0] power_done;
    reg [1:0] bmode_done;

    wire [1:0] add_0 = {1'b0, power_burst && !power_slot} + {1'b0, bmode_burst && !bmode_slot};
    wire [1:0] add_1 = {1'b0, power_burst && power_slot} + {1'b0, bmode_burst && bmode_slot};
    wire       sub_0 = response && !tag_head;
    wire       sub_1 = response && tag_head;

    // The counts move only on a burst or a response
    wire count_clk;

    fsp_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (power_burst || bmode_burst || response || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_0 <= 6'd0;
            outstanding_1 <= 6'd0;
        end else begin
            outstanding_0 <= outstanding_0 + {4'd0, add_0} - {5'd0, sub_0};
            outstanding_1 <= outstanding_1 + {4'd0, add_1} - {5'd0, sub_1};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_done <= 2'b00;
            bmode_done <= 2'b00;
        end else begin
            if (pix_valid && pix_first) begin
                power_done[frame_slot] <= 1'b0;
                bmode_done[frame_slot] <= 1'b0;
            end

            if (power_burst && pix_last)
                power_done[power_slot] <= 1'b1;

            if (bmode_burst && dec_last)
                bmode_done[bmode_slot] <= 1'b1;
        end
    end

    assign input_complete[0] = power_done[0] && bmode_done[0] && (outstanding_0 == 6'd0);
    assign input_complete[1] = power_done[1] && bmode_done[1] && (outstanding_1 == 6'd0);
    assign busy              = (outstanding_0 != 6'd0) || (outstanding_1 != 6'd0);

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    // Responses of each slot against the bursts its geometry gives: W/32
    // power bursts a line and ceil(W/128) B-mode bursts a half line. The
    // height is taken from the last pixel's line.
    reg [14:0] answered       [0:1];
    reg [14:0] expected       [0:1];
    reg [1:0]  expected_known;

    wire [14:0] frame_lines    = {6'd0, pix_y} + 15'd1;
    wire [14:0] power_per_line = {10'd0, frame_width} + 15'd1;
    wire [14:0] bmode_per_half = {12'd0, frame_width[4:2]} + 15'd1;
    wire [14:0] frame_bursts   = power_per_line * frame_lines + bmode_per_half * {1'b0, frame_lines[14:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answered[0]    <= 15'd0;
            answered[1]    <= 15'd0;
            expected[0]    <= 15'd0;
            expected[1]    <= 15'd0;
            expected_known <= 2'b00;
        end else begin
            if (response)
                answered[tag_head] <= answered[tag_head] + 15'd1;

            if (pix_valid && pix_first) begin
                answered[frame_slot]       <= 15'd0;
                expected_known[frame_slot] <= 1'b0;
            end

            if (pix_valid && pix_last) begin
                expected[power_slot]       <= frame_bursts;
                expected_known[power_slot] <= 1'b1;
            end
        end
    end

    // Input is complete only with every response that the geometry gives
    assert property (@(posedge clk) disable iff (!checking)
        input_complete[0] |-> expected_known[0] && (answered[0] == expected[0]));

    assert property (@(posedge clk) disable iff (!checking)
        input_complete[1] |-> expected_known[1] && (answered[1] == expected[1]));

    // Every ID-4 response finds the tag of its burst, pushed at the grant
    assert property (@(posedge clk) disable iff (!checking)
        response |-> (tags != 5'd0) && (tag_head ? (outstanding_1 != 6'd0) : (outstanding_0 != 6'd0)));

    // A new frame on a slot never meets a response of the slot's last frame
    assert property (@(posedge clk) disable iff (!checking)
        pix_valid && pix_first |-> (frame_slot ? (outstanding_1 == 6'd0) : (outstanding_0 == 6'd0)));
`endif

endmodule
