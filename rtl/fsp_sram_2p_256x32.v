// ============================================================================
// fsp_sram_2p_256x32.v : two-port 256x32 SRAM, read A, write B
// ============================================================================

module fsp_sram_2p_256x32 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
    output reg  [31:0] read_data,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data
);

    wire [31:0] dout_a;
    wire [31:0] dout_b;
    reg         read_pending;

    // Port A reads and port B writes
    // The macro does not resolve a read and a write of one address in the
    // same cycle; the user of this wrapper forwards such data itself.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en),
        .A_WEN       (1'b0),
        .A_REN       (read_en),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (dout_a),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_en),
        .B_WEN       (write_en),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read data register at the macro pins
    always @(posedge clk) begin
        read_pending <= read_en;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_data <= dout_a;
    end

endmodule
