// ============================================================================
// fsp_tb_pixel_source.sv : pixel stream source of the top-level bench
// ============================================================================

`timescale 1ns/1ps

module fsp_tb_pixel_source
    import fsp_tb_case::*;
(
    input  logic        clk,
    input  logic        armed,
    input  logic [7:0]  gap_percent,
    input  logic        watch,

    output logic        px_valid,
    input  logic        px_ready,
    output logic [7:0]  px_bmode,
    output logic [15:0] px_power,
    output logic        px_sof,
    output logic        px_eol,

    output logic        error_accepted,
    output logic        idle
);

    int position;
    int remaining;
    bit sof_run;

    initial begin
        px_valid       = 1'b0;
        px_bmode       = 8'd0;
        px_power       = 16'd0;
        px_sof         = 1'b0;
        px_eol         = 1'b0;
        error_accepted = 1'b0;
        idle           = 1'b1;
        position       = 0;
        remaining      = 0;
        sof_run        = 1'b0;
    end

    // The source keeps offering its pixel through either reset, since the
    // estimator is not reset with this design.
    always @(posedge clk) begin
        error_accepted <= 1'b0;
        if (armed) begin
            if (px_valid && px_ready === 1'b1) begin

                // Where every pixel of a run carries px_sof, the design may
                // discard the first ones, so the start is taken at the run's last
                if (sof_run && px_sof) begin
                    input_start_cycle[inputs_started - 1] = cycle;
                    sof_run_length++;
                end else if (sof_run) begin
                    sof_run = 1'b0;
                    if (sof_run_length > 1)
                        check_run_start(sof_run_input);
                    sof_run_input = -1;
                end
                if (inputs_started < input_count && input_position(inputs_started) == position) begin
                    if (!px_sof)
                        fail($sformatf("stream position %0d starts input %0d without px_sof",
                                       position, inputs_started));
                    input_start_cycle[inputs_started] = cycle;
                    alternate_taken[inputs_started] = input_has_alternate(inputs_started) && hold_input;
                    if (input_has_alternate(inputs_started))
                        alternates[alternate_taken[inputs_started]]++;
                    sof_run        = 1'b1;
                    sof_run_input  = inputs_started;
                    sof_run_length = 1;
                    inputs_started++;
                end
                error_accepted <= watch && stream[position][26];
                accepted++;
                position++;
                remaining--;
            end
            if (!(px_valid && px_ready !== 1'b1)) begin
                if (remaining == 0 && pixel_starts.size() > 0) begin
                    position  = pixel_starts.pop_front();
                    remaining = pixel_counts.pop_front();
                    if (position != accepted)
                        fail($sformatf("pixel range at %0d after %0d accepted", position, accepted));
                end
                if (remaining > 0 && ($urandom % 100) >= gap_percent) begin
                    px_valid <= 1'b1;
                    px_sof   <= stream[position][25];
                    px_eol   <= stream[position][24];
                    px_bmode <= stream[position][23:16];
                    px_power <= stream[position][15:0];
                end else begin
                    px_valid <= 1'b0;
                end
            end
            idle <= (remaining == 0) && (pixel_starts.size() == 0) && !(px_valid && px_ready !== 1'b1);
        end
    end

endmodule
