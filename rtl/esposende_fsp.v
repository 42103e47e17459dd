// ============================================================================
// esposende_fsp.v : flash suppressor and persistence stage, top level
// ============================================================================

module esposende_fsp (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        px_valid,
    output wire        px_ready,
    input  wire [7:0]  px_bmode,
    input  wire [15:0] px_power,
    input  wire        px_sof,
    input  wire        px_eol,

    output wire [3:0]  m_axi_awid,
    output wire [31:0] m_axi_awaddr,
    output wire [7:0]  m_axi_awlen,
    output wire [2:0]  m_axi_awsize,
    output wire [1:0]  m_axi_awburst,
    output wire        m_axi_awvalid,
    input  wire        m_axi_awready,
    output wire [63:0] m_axi_wdata,
    output wire [7:0]  m_axi_wstrb,
    output wire        m_axi_wlast,
    output wire        m_axi_wvalid,
    input  wire        m_axi_wready,
    input  wire [3:0]  m_axi_bid,
    input  wire [1:0]  m_axi_bresp,
    input  wire        m_axi_bvalid,
    output wire        m_axi_bready,
    output wire [3:0]  m_axi_arid,
    output wire [31:0] m_axi_araddr,
    output wire [7:0]  m_axi_arlen,
    output wire [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst,
    output wire        m_axi_arvalid,
    input  wire        m_axi_arready,
    input  wire [3:0]  m_axi_rid,
    input  wire [63:0] m_axi_rdata,
    input  wire [1:0]  m_axi_rresp,
    input  wire        m_axi_rlast,
    input  wire        m_axi_rvalid,
    output wire        m_axi_rready,

    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        status_frame_done,
    output wire        status_busy,
    output wire        status_surge,
    output wire        status_error,
    output wire        status_irq,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 5'b00000;

endmodule
