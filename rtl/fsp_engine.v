// ============================================================================
// fsp_engine.v : block search, warp and blend partition
// ============================================================================

module fsp_engine #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        job_valid,
    input  wire [4:0]  job_bx,
    input  wire [3:0]  job_by,

    input  wire [11:0] cfg_base,
    input  wire [1:0]  cfg_bmode_cur,
    input  wire [1:0]  cfg_bmode_prev,
    input  wire        cfg_parity,
    input  wire [4:0]  cfg_width,
    input  wire [3:0]  cfg_height,
    input  wire [7:0]  cfg_alpha,
    input  wire [15:0] cfg_weight,
    input  wire        cfg_first,

    output wire        ar_valid,
    input  wire        ar_ready,
    output wire [29:0] ar_addr,
    output wire [3:0]  ar_len,
    output wire        ar_narrow,

    input  wire        r_valid,
    input  wire [63:0] r_data,

    output wire        aw_valid,
    input  wire        aw_ready,
    output wire [25:0] aw_addr,

    output wire        w_valid,
    input  wire        w_ready,
    output wire [63:0] w_data,
    output wire        w_last,

    input  wire        b_valid,

    output wire        done_valid,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 4'b0000;

endmodule
