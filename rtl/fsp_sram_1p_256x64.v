// ============================================================================
// fsp_sram_1p_256x64.v : single-port 256x64 SRAM with registered read
// ============================================================================

module fsp_sram_1p_256x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output reg  [63:0] rdata
);

    wire [63:0] dout;
    reg         read_pending;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register at the macro pins
    // The macro's clock-to-output uses most of the period at the slow
    // corner, so the data is captured here before any logic.
    always @(posedge clk) begin
        read_pending <= en & ~we;
    end

    always @(posedge clk) begin
        if (read_pending)
            rdata <= dout;
    end

endmodule
