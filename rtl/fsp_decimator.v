// ============================================================================
// fsp_decimator.v : 2x2 B-mode average with the line buffer
// ============================================================================

module fsp_decimator (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pix_valid,
    input  wire [7:0]  pix_bmode,
    input  wire [9:0]  pix_x,
    input  wire [8:0]  pix_y,
    input  wire        pix_last,

    output reg         line_en,
    output reg         line_we,
    output reg  [7:0]  line_addr,
    output reg  [31:0] line_wdata,
    input  wire [31:0] line_rdata,

    output reg         dec_valid,
    output reg  [7:0]  dec_data,
    output reg  [7:0]  dec_i,
    output reg  [8:0]  dec_j,
    output reg         dec_first,
    output reg         dec_last
);

    // ------------------------------------------------------------------------
    // Even line into the line buffer
    // ------------------------------------------------------------------------
    reg [7:0] byte_0;
    reg [7:0] byte_1;
    reg [7:0] byte_2;

    wire even_line = !pix_y[0];

    always @(posedge clk) begin
        if (pix_valid && pix_x[1:0] == 2'd0)
            byte_0 <= pix_bmode;

        if (pix_valid && pix_x[1:0] == 2'd1)
            byte_1 <= pix_bmode;

        if (pix_valid && pix_x[1:0] == 2'd2)
            byte_2 <= pix_bmode;
    end

    // Odd lines read each word at its first sample, three cycles before the
    // sample pipeline below reaches the word's last sample.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_en <= 1'b0;
            line_we <= 1'b0;
        end else begin
            line_en <= pix_valid && ((even_line && pix_x[1:0] == 2'd3) || (!even_line && pix_x[1:0] == 2'd0));
            line_we <= even_line;
        end
    end

    always @(posedge clk) begin
        line_addr  <= pix_x[9:2];
        line_wdata <= {pix_bmode, byte_2, byte_1, byte_0};
    end

    // ------------------------------------------------------------------------
    // Odd line delay
    // ------------------------------------------------------------------------
    reg       odd_valid_1;
    reg       odd_valid_2;
    reg       odd_valid_3;
    reg [7:0] odd_previous;
    reg [8:0] pair_1;
    reg [8:0] pair_2;
    reg [8:0] pair_3;
    reg [9:0] x_1;
    reg [9:0] x_2;
    reg [9:0] x_3;
    reg [8:0] y_1;
    reg [8:0] y_2;
    reg [8:0] y_3;
    reg       last_1;
    reg       last_2;
    reg       last_3;

    wire odd_output = pix_valid && !even_line && pix_x[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_valid_1 <= 1'b0;
            odd_valid_2 <= 1'b0;
            odd_valid_3 <= 1'b0;
        end else begin
            odd_valid_1 <= odd_output;
            odd_valid_2 <= odd_valid_1;
            odd_valid_3 <= odd_valid_2;
        end
    end

    always @(posedge clk) begin
        if (pix_valid && !pix_x[0])
            odd_previous <= pix_bmode;

        pair_1 <= {1'b0, odd_previous} + {1'b0, pix_bmode};
        pair_2 <= pair_1;
        pair_3 <= pair_2;
        x_1    <= pix_x;
        x_2    <= x_1;
        x_3    <= x_2;
        y_1    <= pix_y;
        y_2    <= y_1;
        y_3    <= y_2;
        last_1 <= pix_last;
        last_2 <= last_1;
        last_3 <= last_2;
    end

    // ------------------------------------------------------------------------
    // Average
    // ------------------------------------------------------------------------
    wire [7:0] even_low  = x_3[1] ? line_rdata[23:16] : line_rdata[7:0];
    wire [7:0] even_high = x_3[1] ? line_rdata[31:24] : line_rdata[15:8];
    wire [9:0] sum       = {2'b00, even_low} + {2'b00, even_high} + {1'b0, pair_3} + 10'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_first <= 1'b0;
            dec_last  <= 1'b0;
        end else begin
            dec_valid <= odd_valid_3;
            dec_first <= odd_valid_3 && (x_3 == 10'd1) && (y_3 == 9'd1);
            dec_last  <= odd_valid_3 && last_3;
        end
    end

    always @(posedge clk) begin
        dec_data <= sum[9:2];
        dec_i    <= y_3[8:1];
        dec_j    <= x_3[9:1];
    end

endmodule
