// ============================================================================
// fsp_tb_cells.v : behavioural kit cells for simulation
// ============================================================================

// Clock gate with test enable
// The enable is latched while CLK is low, so a change of GATE during the high
// phase cannot cut a pulse short.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
