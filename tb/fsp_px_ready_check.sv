// ============================================================================
// fsp_px_ready_check.sv : px_ready low only for an allowed cause
// ============================================================================

`timescale 1ns/1ps

module fsp_px_ready_check (
    input logic       clk,
    input logic       rst_n,

    input logic       px_valid,
    input logic       px_ready,
    input logic       px_sof,

    input logic       cfg_enable,
    input logic       restart_needed,
    input logic       inflight_zero,
    input logic       inflight_below_two,
    input logic       armed_enable,
    input logic [4:0] armed_width,
    input logic [3:0] armed_height,
    input logic       in_frame,
    input logic       clear_busy,
    input logic       writer_full
);

    longint low_cycles;
    longint reset_cycles;
    longint waiting_cycles;
    longint full_cycles;
    longint unexplained;
    longint frames;
    int     position_errors;

    // Position of the next pixel, from the accepted pixels
    bit within_frame;
    bit within_before;
    int remaining;
    int edges_out_of_reset;

    // Causes that held at the last edge
    bit clearing;
    bit was_reset;
    bit was_clearing;
    bit was_waiting;
    bit was_full;

    initial begin
        low_cycles         = 0;
        reset_cycles       = 0;
        waiting_cycles     = 0;
        full_cycles        = 0;
        unexplained        = 0;
        frames             = 0;
        position_errors    = 0;
        within_frame       = 1'b0;
        within_before      = 1'b0;
        remaining          = 0;
        edges_out_of_reset = 0;
        clearing           = 1'b1;
        was_reset          = 1'b1;
        was_clearing       = 1'b0;
        was_waiting        = 1'b0;
        was_full           = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Each edge
    // ------------------------------------------------------------------------
    // px_ready is registered, so a low value seen at an edge was decided at
    // the edge before, and is explained by the causes recorded there.

    always @(posedge clk) begin
        bit out_of_reset;
        out_of_reset = (rst_n === 1'b1);

        // Cause of a low px_ready
        if (px_ready !== 1'b1) begin
            low_cycles++;
            if (!out_of_reset || was_reset || was_clearing)
                reset_cycles++;
            else if (was_waiting)
                waiting_cycles++;
            else if (was_full)
                full_cycles++;
            else begin
                unexplained++;
                $display("px_ready: unexplained low cycle at %0.3f ns (inside a frame %0b, writer full %0b, may not start %0b)",
                         $realtime, within_frame, writer_full,
                         cfg_enable && (!inflight_below_two || (restart_needed && !inflight_zero)));
                $error("px_ready low with no allowed cause");
            end
        end

        // Position against the design's own frame state
        // in_frame follows the accepted pixels two edges late, one edge for
        // the input register and one for the counters.
        if (out_of_reset && edges_out_of_reset >= 2 && in_frame !== within_before) begin
            position_errors++;
            $display("px_ready: in_frame %b at %0.3f ns where the accepted pixels give %0b",
                     in_frame, $realtime, within_before);
            $error("pixel position lost against in_frame");
        end
        within_before = within_frame;

        // Accepted pixel
        if (!out_of_reset) begin
            within_frame       = 1'b0;
            remaining          = 0;
            edges_out_of_reset = 0;
            clearing           = 1'b1;
        end else begin
            if (px_valid === 1'b1 && px_ready === 1'b1) begin
                if (within_frame) begin
                    remaining--;
                    if (remaining == 0)
                        within_frame = 1'b0;
                end else if (px_sof === 1'b1 && armed_enable) begin
                    within_frame = 1'b1;
                    remaining    = 1024 * (int'(armed_width) + 1) * (int'(armed_height) + 1) - 1;
                    frames++;
                end
            end
            if (clear_busy !== 1'b1)
                clearing = 1'b0;
            if (edges_out_of_reset < 2)
                edges_out_of_reset++;
        end

        // Causes for the next pixel
        was_reset    = !out_of_reset;
        was_clearing = clearing && clear_busy === 1'b1;
        was_waiting  = !within_frame && cfg_enable && (!inflight_below_two || (restart_needed && !inflight_zero));
        was_full     = within_frame && writer_full;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        $display("px_ready: %0d low cycles, %0d in reset or clearing, %0d before a frame may start, %0d with the writer full, %0d unexplained",
                 low_cycles, reset_cycles, waiting_cycles, full_cycles, unexplained);
        if (position_errors > 0 || frames == 0) begin
            $display("px_ready: %0d frames followed, %0d edges with in_frame against the accepted pixels",
                     frames, position_errors);
            $error("px_ready causes not followed");
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------------

bind esposende_fsp fsp_px_ready_check u_px_ready_check (
    .clk                (clk),
    .rst_n              (u_pixel_in.rst_n),
    .px_valid           (px_valid),
    .px_ready           (px_ready),
    .px_sof             (px_sof),
    .cfg_enable         (u_pixel_in.cfg_enable),
    .restart_needed     (u_pixel_in.restart_needed),
    .inflight_zero      (u_pixel_in.inflight_zero),
    .inflight_below_two (u_pixel_in.inflight_below_two),
    .armed_enable       (u_pixel_in.armed_enable),
    .armed_width        (u_pixel_in.armed_width),
    .armed_height       (u_pixel_in.armed_height),
    .in_frame           (u_pixel_in.in_frame),
    .clear_busy         (u_pixel_in.clear_busy),
    .writer_full        (u_frame_writer.almost_full)
);
