// ============================================================================
// fsp_apb_regs.v : APB4 register file and clock-crossing handshakes
// ============================================================================

module fsp_apb_regs (
    input  wire        apb_pclk,
    input  wire        apb_rst_n,
    input  wire        rst_n_pin,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    output reg         cfg_enable,
    output reg  [11:0] cfg_base,
    output reg  [4:0]  cfg_width,
    output reg  [3:0]  cfg_height,
    output reg  [7:0]  cfg_alpha,
    output reg  [7:0]  cfg_threshold,
    output reg  [4:0]  cfg_irq_enable,
    output reg  [4:0]  irq_clear,
    input  wire [4:0]  irq_status,
    input  wire [3:0]  status_word,
    input  wire [15:0] frame_count,
    input  wire [31:0] last_word
);

    localparam [31:0] DESIGN_ID = 32'h4653_5002;

    localparam [9:0] REG_ID         = 10'd0;
    localparam [9:0] REG_CTRL       = 10'd1;
    localparam [9:0] REG_IRQ_ENABLE = 10'd2;
    localparam [9:0] REG_IRQ_STATUS = 10'd3;
    localparam [9:0] REG_BASE       = 10'd4;
    localparam [9:0] REG_GEOMETRY   = 10'd5;
    localparam [9:0] REG_PERSIST    = 10'd6;
    localparam [9:0] REG_SURGE      = 10'd7;
    localparam [9:0] REG_STATUS     = 10'd8;
    localparam [9:0] REG_FRAMES     = 10'd9;
    localparam [9:0] REG_LAST       = 10'd10;

    // ------------------------------------------------------------------------
    // Configuration registers on apb_pclk
    // ------------------------------------------------------------------------
    reg        ctrl_enable;
    reg [4:0]  irq_enable;
    reg [11:0] base;
    reg [4:0]  width_m1;
    reg [3:0]  height_m1;
    reg [7:0]  alpha;
    reg [7:0]  threshold;
    reg [4:0]  clear_pending;

    reg [4:0]  shadow_irq_status;
    reg [3:0]  shadow_status;
    reg [15:0] shadow_frames;
    reg [31:0] shadow_last;

    wire [9:0] index  = apb_paddr[11:2];
    wire       mapped = (index <= REG_LAST);

    // A zero-wait slave must decode its inputs at the edge that ends the
    // access, so the write and the read data register take the bus directly.
    wire access      = apb_psel && apb_penable && apb_pready;
    wire write       = access && apb_pwrite;
    wire load_config;

    always @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            apb_pready <= 1'b0;
        else
            apb_pready <= 1'b1;
    end

    always @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            ctrl_enable <= 1'b0;
            irq_enable  <= 5'h00;
            base        <= 12'h000;
            width_m1    <= 5'h1F;
            height_m1   <= 4'hF;
            alpha       <= 8'hC0;
            threshold   <= 8'h10;
        end else if (write) begin
            if (index == REG_CTRL && apb_pstrb[0])
                ctrl_enable <= apb_pwdata[0];

            if (index == REG_IRQ_ENABLE && apb_pstrb[0])
                irq_enable <= apb_pwdata[4:0];

            if (index == REG_BASE && apb_pstrb[2])
                base[3:0] <= apb_pwdata[23:20];

            if (index == REG_BASE && apb_pstrb[3])
                base[11:4] <= apb_pwdata[31:24];

            if (index == REG_GEOMETRY && apb_pstrb[0])
                width_m1 <= apb_pwdata[4:0];

            if (index == REG_GEOMETRY && apb_pstrb[1])
                height_m1 <= apb_pwdata[11:8];

            if (index == REG_PERSIST && apb_pstrb[0])
                alpha <= apb_pwdata[7:0];

            if (index == REG_SURGE && apb_pstrb[0])
                threshold <= apb_pwdata[7:0];
        end
    end

    // IRQ_STATUS clear mask
    wire [4:0] clear_write = (write && index == REG_IRQ_STATUS && apb_pstrb[0]) ? apb_pwdata[4:0] : 5'h00;

    always @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            clear_pending <= 5'h00;
        else if (load_config)
            clear_pending <= clear_write;
        else
            clear_pending <= clear_pending | clear_write;
    end

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (index)
            REG_ID:         read_value = DESIGN_ID;
            REG_CTRL:       read_value = {31'd0, ctrl_enable};
            REG_IRQ_ENABLE: read_value = {27'd0, irq_enable};
            REG_IRQ_STATUS: read_value = {27'd0, shadow_irq_status};
            REG_BASE:       read_value = {base, 20'd0};
            REG_GEOMETRY:   read_value = {20'd0, height_m1, 3'd0, width_m1};
            REG_PERSIST:    read_value = {24'd0, alpha};
            REG_SURGE:      read_value = {24'd0, threshold};
            REG_STATUS:     read_value = {28'd0, shadow_status};
            REG_FRAMES:     read_value = {16'd0, shadow_frames};
            REG_LAST:       read_value = shadow_last;
            default:        read_value = 32'd0;
        endcase
    end

    always @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_prdata  <= 32'd0;
            apb_pslverr <= 1'b0;
        end else if (apb_psel) begin
            apb_prdata  <= read_value;
            apb_pslverr <= !mapped;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration handshake, apb_pclk to clk
    // ------------------------------------------------------------------------
    // The holding register has no reset and is loaded only while request and
    // acknowledge are both low, when the main domain cannot be sampling it.
    // The acknowledge synchronizer resets to 1, so after an APB reset the
    // holding register waits for the main domain's real acknowledge to fall.
    localparam CONFIG_WIDTH = 48;

    reg                     config_req;
    reg  [CONFIG_WIDTH-1:0] config_hold;
    wire                    config_ack_apb;
    wire                    config_req_main;
    reg                     config_ack;

    fsp_sync #(.RESET_VALUE(1'b1)) u_config_ack_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (config_ack),
        .q     (config_ack_apb)
    );

    assign load_config = !config_req && !config_ack_apb;

    always @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            config_req <= 1'b0;
        else if (load_config)
            config_req <= 1'b1;
        else if (config_req && config_ack_apb)
            config_req <= 1'b0;
    end

    always @(posedge apb_pclk) begin
        if (load_config)
            config_hold <= {clear_pending, irq_enable, threshold, alpha, height_m1, width_m1, base, ctrl_enable};
    end

    fsp_sync #(.RESET_VALUE(1'b0)) u_config_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_req),
        .q     (config_req_main)
    );

    wire capture_config = config_req_main && !config_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            config_ack <= 1'b0;
        else if (capture_config)
            config_ack <= 1'b1;
        else if (!config_req_main)
            config_ack <= 1'b0;
    end

    // The capture registers are clocked at a capture and in the cycle after
    // it while the clear pulse is still high. Reset also opens the gate. A
    // simulation that starts with rst_n already low sees no falling edge, so
    // these registers take their reset values from a clock edge.
    wire capture_clk;

    fsp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_config || (irq_clear != 5'h00) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable     <= 1'b0;
            cfg_base       <= 12'h000;
            cfg_width      <= 5'h1F;
            cfg_height     <= 4'hF;
            cfg_alpha      <= 8'hC0;
            cfg_threshold  <= 8'h10;
            cfg_irq_enable <= 5'h00;
        end else if (capture_config) begin
            cfg_enable     <= config_hold[0];
            cfg_base       <= config_hold[12:1];
            cfg_width      <= config_hold[17:13];
            cfg_height     <= config_hold[21:18];
            cfg_alpha      <= config_hold[29:22];
            cfg_threshold  <= config_hold[37:30];
            cfg_irq_enable <= config_hold[42:38];
        end
    end

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            irq_clear <= 5'h00;
        else if (capture_config)
            irq_clear <= config_hold[47:43];
        else
            irq_clear <= 5'h00;
    end

    // ------------------------------------------------------------------------
    // Status handshake, clk to apb_pclk
    // ------------------------------------------------------------------------
    localparam STATUS_WIDTH = 57;

    reg                     status_req;
    reg  [STATUS_WIDTH-1:0] status_hold;
    wire                    status_ack_main;
    wire                    status_req_apb;
    reg                     status_ack;

    fsp_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_main)
    );

    wire load_status = !status_req && !status_ack_main;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_req <= 1'b0;
        else if (load_status)
            status_req <= 1'b1;
        else if (status_req && status_ack_main)
            status_req <= 1'b0;
    end

    wire status_clk;

    fsp_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (load_status),
        .test_enable (test_enable),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        status_hold <= {last_word, frame_count, status_word, irq_status};
    end

    // The receiving side mirrors the main domain, so the main reset pin, not
    // the APB reset, clears it. The pin crosses as a level and clears it
    // synchronously, so an APB reset alone leaves the copy running and no
    // asynchronous reset meets a read of these registers.
    wire main_running_apb;

    fsp_sync #(.RESET_VALUE(1'b1)) u_main_reset_sync (
        .clk   (apb_pclk),
        .rst_n (1'b1),
        .d     (rst_n_pin),
        .q     (main_running_apb)
    );

    fsp_sync #(.RESET_VALUE(1'b0)) u_status_req_sync (
        .clk   (apb_pclk),
        .rst_n (1'b1),
        .d     (status_req),
        .q     (status_req_apb)
    );

    wire capture_status = status_req_apb && !status_ack;

    always @(posedge apb_pclk) begin
        if (!main_running_apb)
            status_ack <= 1'b0;
        else if (capture_status)
            status_ack <= 1'b1;
        else if (!status_req_apb)
            status_ack <= 1'b0;
    end

    always @(posedge apb_pclk) begin
        if (!main_running_apb) begin
            shadow_irq_status <= 5'h00;
            shadow_status     <= 4'h0;
            shadow_frames     <= 16'h0000;
            shadow_last       <= 32'h0000_8000;
        end else if (capture_status) begin
            shadow_irq_status <= status_hold[4:0];
            shadow_status     <= status_hold[8:5];
            shadow_frames     <= status_hold[24:9];
            shadow_last       <= status_hold[56:25];
        end
    end

endmodule
