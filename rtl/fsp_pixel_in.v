// ============================================================================
// fsp_pixel_in.v : pixel link, frame acceptance and counting
// ============================================================================

module fsp_pixel_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        px_valid,
    output reg         px_ready,
    input  wire [7:0]  px_bmode,
    input  wire [15:0] px_power,
    input  wire        px_sof,
    input  wire        px_eol,

    input  wire        cfg_enable,
    input  wire [11:0] cfg_base,
    input  wire [4:0]  cfg_width,
    input  wire [3:0]  cfg_height,
    input  wire [7:0]  cfg_alpha,
    input  wire [7:0]  cfg_threshold,
    input  wire        inflight_zero,
    input  wire        inflight_below_two,
    input  wire        writer_almost_full,
    input  wire        clear_busy,

    output wire        frame_start,
    output reg         frame_restart,
    output reg  [11:0] frame_base,
    output reg  [4:0]  frame_width,
    output reg  [3:0]  frame_height,
    output reg  [7:0]  frame_alpha,
    output reg  [7:0]  frame_threshold,

    output reg         pix_valid,
    output reg  [7:0]  pix_bmode,
    output reg  [15:0] pix_power,
    output reg  [9:0]  pix_x,
    output reg  [8:0]  pix_y,
    output reg         pix_first,
    output reg         pix_last,

    output reg         pixel_error,
    output reg         in_frame,
    output reg         draining
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        in_valid;
    reg [7:0]  in_bmode;
    reg [15:0] in_power;
    reg        in_sof;
    reg        in_eol;

    wire accept = px_valid && px_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always @(posedge clk) begin
        in_bmode <= px_bmode;
        in_power <= px_power;
        in_sof   <= px_sof;
        in_eol   <= px_eol;
    end

    // ------------------------------------------------------------------------
    // Start conditions
    // ------------------------------------------------------------------------
    // px_ready is registered, so the configuration that decided it is kept
    // for the two cycles until the pixel it admitted reaches the counters.
    // The restart test, the ready decision and the frame context all come
    // from that one snapshot.
    reg        restart_pending;
    reg [11:0] last_base;
    reg [4:0]  last_width;
    reg [3:0]  last_height;

    reg        armed_enable;
    reg        armed_restart;
    reg [11:0] armed_base;
    reg [4:0]  armed_width;
    reg [3:0]  armed_height;
    reg [7:0]  armed_alpha;
    reg [7:0]  armed_threshold;
    reg        start_enable;

    wire config_changed = (cfg_base != last_base) || (cfg_width != last_width) || (cfg_height != last_height);
    wire restart_needed = restart_pending || config_changed;
    wire start_allowed  = restart_needed ? inflight_zero : inflight_below_two;

    // Each stage of the snapshot is clocked only when its input differs
    // from what it holds, so it still follows the configuration exactly.
    // The gates of registers with a reset also open in reset. A simulation
    // that starts with rst_n already low sees no falling edge, so those
    // registers take their reset values from a clock edge.
    wire [38:0] armed_next = {cfg_enable, restart_needed, cfg_base, cfg_width, cfg_height, cfg_alpha, cfg_threshold};
    wire [38:0] armed_now  = {armed_enable, armed_restart, armed_base, armed_width, armed_height, armed_alpha, armed_threshold};
    wire [38:0] frame_now  = {start_enable, frame_restart, frame_base, frame_width, frame_height, frame_alpha, frame_threshold};
    wire        armed_clk;
    wire        frame_clk;

    fsp_clock_gate u_armed_gate (
        .clk         (clk),
        .enable      ((armed_next != armed_now) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (armed_clk)
    );

    fsp_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      ((armed_now != frame_now) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always @(posedge armed_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_enable    <= 1'b0;
            armed_restart   <= 1'b1;
            armed_base      <= 12'h000;
            armed_width     <= 5'h00;
            armed_height    <= 4'h0;
            armed_alpha     <= 8'h00;
            armed_threshold <= 8'h00;
        end else begin
            armed_enable    <= cfg_enable;
            armed_restart   <= restart_needed;
            armed_base      <= cfg_base;
            armed_width     <= cfg_width;
            armed_height    <= cfg_height;
            armed_alpha     <= cfg_alpha;
            armed_threshold <= cfg_threshold;
        end
    end

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_enable    <= 1'b0;
            frame_restart   <= 1'b1;
            frame_base      <= 12'h000;
            frame_width     <= 5'h00;
            frame_height    <= 4'h0;
            frame_alpha     <= 8'h00;
            frame_threshold <= 8'h00;
        end else begin
            start_enable    <= armed_enable;
            frame_restart   <= armed_restart;
            frame_base      <= armed_base;
            frame_width     <= armed_width;
            frame_height    <= armed_height;
            frame_alpha     <= armed_alpha;
            frame_threshold <= armed_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Frame counters
    // ------------------------------------------------------------------------
    reg [9:0] x;
    reg [8:0] y;
    reg [4:0] count_width;
    reg [3:0] count_height;

    wire x_at_end      = (x[4:0] == 5'd31) && (x[9:5] == count_width);
    wire x_before_end  = (x[4:0] == 5'd30) && (x[9:5] == count_width);
    wire y_at_end      = (y[4:0] == 5'd31) && (y[8:5] == count_height);
    wire last_pixel    = x_at_end && y_at_end;

    assign frame_start = in_valid && !in_frame && in_sof && start_enable;

    wire frame_pixel   = in_valid && in_frame;
    wire frame_ends    = frame_pixel && last_pixel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            x        <= 10'd0;
            y        <= 9'd0;
        end else if (frame_start) begin
            in_frame <= 1'b1;
            x        <= 10'd1;
            y        <= 9'd0;
        end else if (frame_pixel) begin
            if (last_pixel)
                in_frame <= 1'b0;

            if (x_at_end) begin
                x <= 10'd0;
                y <= y + 1'b1;
            end else begin
                x <= x + 1'b1;
            end
        end
    end

    // Restart bookkeeping
    // A restart is pending from any cycle with ENABLE low, not from the
    // rising edge, so a snapshot taken in the cycle ENABLE rises already
    // holds it. A start clears it only while ENABLE stays high.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restart_pending <= 1'b1;
        else if (!cfg_enable)
            restart_pending <= 1'b1;
        else if (frame_start)
            restart_pending <= 1'b0;
    end

    // Geometry of the frame, taken at its start
    wire start_clk;

    fsp_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (frame_start || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_base    <= 12'h000;
            last_width   <= 5'h00;
            last_height  <= 4'h0;
            count_width  <= 5'd0;
            count_height <= 4'd0;
        end else begin
            last_base    <= frame_base;
            last_width   <= frame_width;
            last_height  <= frame_height;
            count_width  <= frame_width;
            count_height <= frame_height;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // The decision covers the pixel in the input register and the one that
    // may be accepted in this cycle, so a frame end or start seen one cycle
    // late never admits a pixel that the rules hold off. Each outcome of
    // this cycle's pixel is decided from registers and kept as a wire
    // through synthesis, so that px_valid and px_sof, which arrive late,
    // only choose among them.
    wire in_frame_next = in_frame ? !frame_ends : frame_start;
    wire ends_on_next  = in_frame && (frame_pixel ? (x_before_end && y_at_end) : last_pixel);
    wire ready_inside  = !clear_busy && !writer_almost_full;
    wire ready_between = !clear_busy && (!cfg_enable || start_allowed);
    (* keep *) wire ready_idle  = in_frame_next ? ready_inside : ready_between;
    (* keep *) wire ready_plain = (in_frame_next && !ends_on_next) ? ready_inside : ready_between;
    (* keep *) wire ready_start = (in_frame_next ? !ends_on_next : armed_enable) ? ready_inside : ready_between;
    wire ready_taken = px_sof ? ready_start : ready_plain;
    wire ready_next  = accept ? ready_taken : ready_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            px_ready <= 1'b0;
        else
            px_ready <= ready_next;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid   <= 1'b0;
            pix_first   <= 1'b0;
            pix_last    <= 1'b0;
            pixel_error <= 1'b0;
            draining    <= 1'b0;
        end else begin
            pix_valid   <= frame_start || frame_pixel;
            pix_first   <= frame_start;
            pix_last    <= frame_ends;
            pixel_error <= (frame_pixel && in_sof)
                        || ((frame_start || frame_pixel) && in_eol && !(frame_pixel && x_at_end))
                        || (frame_pixel && x_at_end && !in_eol);
            draining    <= !in_frame && cfg_enable && restart_needed && !inflight_zero;
        end
    end

    // The pixel's fields load only with a valid pixel
    wire pixel_clk;

    fsp_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (frame_start || frame_pixel),
        .test_enable (test_enable),
        .gated_clk   (pixel_clk)
    );

    always @(posedge pixel_clk) begin
        pix_bmode <= in_bmode;
        pix_power <= in_power;
        pix_x     <= frame_start ? 10'd0 : x;
        pix_y     <= frame_start ? 9'd0 : y;
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Frame start rules
    // ------------------------------------------------------------------------
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    // The first pixel was accepted the cycle before frame_start, so the
    // snapshot that decided px_ready for it is two cycles back.
    assert property (@(posedge clk) disable iff (!checking)
        frame_start |-> $past(restart_needed ? inflight_zero : inflight_below_two, 2));

    assert property (@(posedge clk) disable iff (!checking)
        frame_start |-> (frame_restart == $past(restart_needed, 2)));

    assert property (@(posedge clk) disable iff (!checking)
        frame_start |-> ({frame_base, frame_width, frame_height, frame_alpha, frame_threshold}
                         == $past({cfg_base, cfg_width, cfg_height, cfg_alpha, cfg_threshold}, 2)));

    // A restart waits for every earlier frame, any start for frame-done of N-2
    assert property (@(posedge clk) disable iff (!checking)
        frame_start && frame_restart |-> inflight_zero);

    assert property (@(posedge clk) disable iff (!checking)
        frame_start |-> inflight_below_two);

    // ENABLE low just before the snapshot makes the start a restart
    assert property (@(posedge clk) disable iff (!checking)
        frame_start && !$past(cfg_enable, 3) |-> frame_restart);
`endif

endmodule
