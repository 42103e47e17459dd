// ============================================================================
// fsp_formal_cells.v : kit cell outlines for the proofs
// ============================================================================

// Clock gate with test enable
// Cut to a free output in the proofs. Only data words run on gated clocks,
// and no property reads them.
(* blackbox *)
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
endmodule
