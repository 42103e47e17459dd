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

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire main_rst_n;
    wire apb_rst_n;

    fsp_reset_sync u_reset_main (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (main_rst_n)
    );

    fsp_reset_sync u_reset_apb (
        .clk       (apb_pclk),
        .rst_n_in  (apb_presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // Clear of the status copy on apb_pclk, held off in test mode
    wire status_clear_n = rst_n | scan_mode;

    // ------------------------------------------------------------------------
    // Registers and status
    // ------------------------------------------------------------------------
    wire        cfg_enable;
    wire [11:0] cfg_base;
    wire [4:0]  cfg_width;
    wire [3:0]  cfg_height;
    wire [7:0]  cfg_alpha;
    wire [7:0]  cfg_threshold;
    wire [4:0]  cfg_irq_enable;
    wire [4:0]  irq_clear;
    wire [4:0]  irq_status;
    wire [3:0]  status_word;
    wire [15:0] frame_count;
    wire [31:0] last_word;

    fsp_apb_regs u_apb_regs (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .rst_n_pin      (status_clear_n),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (main_rst_n),
        .test_enable    (scan_mode),
        .cfg_enable     (cfg_enable),
        .cfg_base       (cfg_base),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_alpha      (cfg_alpha),
        .cfg_threshold  (cfg_threshold),
        .cfg_irq_enable (cfg_irq_enable),
        .irq_clear      (irq_clear),
        .irq_status     (irq_status),
        .status_word    (status_word),
        .frame_count    (frame_count),
        .last_word      (last_word)
    );

    wire        frame_done;
    wire        stats_done;
    wire        stats_slot;
    wire [15:0] stats_weight;
    wire        stats_surge;
    wire [7:0]  stats_p95;
    wire [7:0]  stats_mean;
    wire        stats_busy;
    wire        read_error;
    wire        write_error;
    wire        pixel_error;
    wire        in_frame;
    wire        draining;
    wire        processing;
    wire        frames_active;
    wire        writer_busy;

    fsp_status u_status (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .test_enable       (scan_mode),
        .frame_done        (frame_done),
        .stats_done        (stats_done),
        .stats_surge       (stats_surge),
        .stats_p95         (stats_p95),
        .stats_mean        (stats_mean),
        .stats_weight      (stats_weight),
        .read_error        (read_error),
        .write_error       (write_error),
        .pixel_error       (pixel_error),
        .irq_clear         (irq_clear),
        .irq_enable        (cfg_irq_enable),
        .input_active      (in_frame || writer_busy),
        .processing        (processing),
        .draining          (draining),
        .frames_active     (frames_active),
        .stats_active      (stats_busy),
        .status_frame_done (status_frame_done),
        .status_busy       (status_busy),
        .status_surge      (status_surge),
        .status_error      (status_error),
        .status_irq        (status_irq),
        .irq_status        (irq_status),
        .status_word       (status_word),
        .frame_count       (frame_count),
        .last_word         (last_word)
    );

    // ------------------------------------------------------------------------
    // Pixel input
    // ------------------------------------------------------------------------
    wire        inflight_zero;
    wire        inflight_below_two;
    wire        writer_almost_full;
    wire        clear_busy;
    wire        frame_start;
    wire        frame_restart;
    wire [11:0] frame_base;
    wire [4:0]  frame_width;
    wire [3:0]  frame_height;
    wire [7:0]  frame_alpha;
    wire [7:0]  frame_threshold;
    wire        pix_valid;
    wire [7:0]  pix_bmode;
    wire [15:0] pix_power;
    wire [9:0]  pix_x;
    wire [8:0]  pix_y;
    wire        pix_first;
    wire        pix_last;

    fsp_pixel_in u_pixel_in (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .test_enable        (scan_mode),
        .px_valid           (px_valid),
        .px_ready           (px_ready),
        .px_bmode           (px_bmode),
        .px_power           (px_power),
        .px_sof             (px_sof),
        .px_eol             (px_eol),
        .cfg_enable         (cfg_enable),
        .cfg_base           (cfg_base),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_alpha          (cfg_alpha),
        .cfg_threshold      (cfg_threshold),
        .inflight_zero      (inflight_zero),
        .inflight_below_two (inflight_below_two),
        .writer_almost_full (writer_almost_full),
        .clear_busy         (clear_busy),
        .frame_start        (frame_start),
        .frame_restart      (frame_restart),
        .frame_base         (frame_base),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .frame_alpha        (frame_alpha),
        .frame_threshold    (frame_threshold),
        .pix_valid          (pix_valid),
        .pix_bmode          (pix_bmode),
        .pix_power          (pix_power),
        .pix_x              (pix_x),
        .pix_y              (pix_y),
        .pix_first          (pix_first),
        .pix_last           (pix_last),
        .pixel_error        (pixel_error),
        .in_frame           (in_frame),
        .draining           (draining)
    );

    // ------------------------------------------------------------------------
    // Decimator and line buffer
    // ------------------------------------------------------------------------
    wire        line_en;
    wire        line_we;
    wire [7:0]  line_addr;
    wire [31:0] line_wdata;
    wire [31:0] line_rdata;
    wire        dec_valid;
    wire [7:0]  dec_data;
    wire [7:0]  dec_i;
    wire [8:0]  dec_j;
    wire        dec_first;
    wire        dec_last;

    fsp_decimator u_decimator (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .test_enable (scan_mode),
        .pix_valid   (pix_valid),
        .pix_bmode   (pix_bmode),
        .pix_x       (pix_x),
        .pix_y       (pix_y),
        .pix_last    (pix_last),
        .line_en     (line_en),
        .line_we     (line_we),
        .line_addr   (line_addr),
        .line_wdata  (line_wdata),
        .line_rdata  (line_rdata),
        .dec_valid   (dec_valid),
        .dec_data    (dec_data),
        .dec_i       (dec_i),
        .dec_j       (dec_j),
        .dec_first   (dec_first),
        .dec_last    (dec_last)
    );

    fsp_sram_1p_256x32 u_sram_line (
        .clk   (clk),
        .en    (line_en),
        .we    (line_we),
        .addr  (line_addr),
        .wdata (line_wdata),
        .wmask ({32{1'b1}}),
        .rdata (line_rdata)
    );

    // ------------------------------------------------------------------------
    // Histogram and statistics
    // ------------------------------------------------------------------------
    wire        input_slot;
    wire [1:0]  input_bmode;
    wire [11:0] input_base;
    wire [4:0]  input_width;
    wire        history_clear;
    wire        hist_read_en_0;
    wire [7:0]  hist_read_addr_0;
    wire [31:0] hist_read_data_0;
    wire        hist_write_en_0;
    wire [7:0]  hist_write_addr_0;
    wire [31:0] hist_write_data_0;
    wire        hist_read_en_1;
    wire [7:0]  hist_read_addr_1;
    wire [31:0] hist_read_data_1;
    wire        hist_write_en_1;
    wire [7:0]  hist_write_addr_1;
    wire [31:0] hist_write_data_1;
    wire        scan_valid;
    wire [19:0] scan_count;
    wire        scan_first;
    wire        scan_last;
    wire        scan_slot;
    wire [4:0]  stats_width;
    wire [3:0]  stats_height;
    wire [7:0]  stats_threshold;

    fsp_histogram u_histogram (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .test_enable  (scan_mode),
        .pix_valid    (pix_valid),
        .pix_bin      (pix_power[15:8]),
        .pix_first    (pix_first),
        .pix_last     (pix_last),
        .frame_slot   (input_slot),
        .read_en_0    (hist_read_en_0),
        .read_addr_0  (hist_read_addr_0),
        .read_data_0  (hist_read_data_0),
        .write_en_0   (hist_write_en_0),
        .write_addr_0 (hist_write_addr_0),
        .write_data_0 (hist_write_data_0),
        .read_en_1    (hist_read_en_1),
        .read_addr_1  (hist_read_addr_1),
        .read_data_1  (hist_read_data_1),
        .write_en_1   (hist_write_en_1),
        .write_addr_1 (hist_write_addr_1),
        .write_data_1 (hist_write_data_1),
        .clear_busy   (clear_busy),
        .scan_valid   (scan_valid),
        .scan_count   (scan_count),
        .scan_first   (scan_first),
        .scan_last    (scan_last),
        .scan_slot    (scan_slot)
    );

    fsp_sram_2p_256x32 u_sram_hist_0 (
        .clk        (clk),
        .read_en    (hist_read_en_0),
        .read_addr  (hist_read_addr_0),
        .read_data  (hist_read_data_0),
        .write_en   (hist_write_en_0),
        .write_addr (hist_write_addr_0),
        .write_data (hist_write_data_0)
    );

    fsp_sram_2p_256x32 u_sram_hist_1 (
        .clk        (clk),
        .read_en    (hist_read_en_1),
        .read_addr  (hist_read_addr_1),
        .read_data  (hist_read_data_1),
        .write_en   (hist_write_en_1),
        .write_addr (hist_write_addr_1),
        .write_data (hist_write_data_1)
    );

    fsp_statistics u_statistics (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .test_enable     (scan_mode),
        .scan_valid      (scan_valid),
        .scan_count      (scan_count),
        .scan_first      (scan_first),
        .scan_last       (scan_last),
        .scan_slot       (scan_slot),
        .frame_width     (stats_width),
        .frame_height    (stats_height),
        .frame_threshold (stats_threshold),
        .history_clear   (history_clear),
        .done            (stats_done),
        .done_slot       (stats_slot),
        .weight          (stats_weight),
        .surge           (stats_surge),
        .p95             (stats_p95),
        .mean            (stats_mean),
        .busy            (stats_busy)
    );

    // ------------------------------------------------------------------------
    // Frame writer
    // ------------------------------------------------------------------------
    wire        fw_request;
    wire [25:0] fw_addr;
    wire [2:0]  fw_len;
    wire        fw_grant;
    wire        fw_pop;
    wire [63:0] fw_data;
    wire        fw_response;
    wire [1:0]  input_complete;

    fsp_frame_writer u_frame_writer (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .test_enable    (scan_mode),
        .pix_valid      (pix_valid),
        .pix_power      (pix_power),
        .pix_x          (pix_x),
        .pix_y          (pix_y),
        .pix_first      (pix_first),
        .pix_last       (pix_last),
        .dec_valid      (dec_valid),
        .dec_data       (dec_data),
        .dec_i          (dec_i),
        .dec_j          (dec_j),
        .dec_first      (dec_first),
        .dec_last       (dec_last),
        .frame_base     (input_base),
        .frame_width    (input_width),
        .frame_bmode    (input_bmode),
        .frame_slot     (input_slot),
        .source_request (fw_request),
        .source_addr    (fw_addr),
        .source_len     (fw_len),
        .source_grant   (fw_grant),
        .source_pop     (fw_pop),
        .source_data    (fw_data),
        .response       (fw_response),
        .almost_full    (writer_almost_full),
        .input_complete (input_complete),
        .busy           (writer_busy)
    );

    // ------------------------------------------------------------------------
    // AXI4 master and read fan-out
    // ------------------------------------------------------------------------
    wire [3:0]   eng_ar_valid;
    wire [119:0] eng_ar_addr;
    wire [15:0]  eng_ar_len;
    wire [3:0]   eng_ar_narrow;
    wire [3:0]   eng_ar_ready;
    wire [3:0]   eng_aw_valid;
    wire [103:0] eng_aw_addr;
    wire [3:0]   eng_aw_ready;
    wire [3:0]   eng_w_valid;
    wire [255:0] eng_w_data;
    wire [3:0]   eng_w_last;
    wire [3:0]   eng_w_ready;
    wire [3:0]   eng_b_valid;
    wire [3:0]   eng_r_valid;
    wire [255:0] eng_r_data;
    wire [3:0]   eng_done_valid;

    fsp_axi_master u_axi_master (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .test_enable   (scan_mode),
        .eng_ar_valid  (eng_ar_valid),
        .eng_ar_addr   (eng_ar_addr),
        .eng_ar_len    (eng_ar_len),
        .eng_ar_narrow (eng_ar_narrow),
        .eng_ar_ready  (eng_ar_ready),
        .eng_aw_valid  (eng_aw_valid),
        .eng_aw_addr   (eng_aw_addr),
        .eng_aw_ready  (eng_aw_ready),
        .eng_w_valid   (eng_w_valid),
        .eng_w_data    (eng_w_data),
        .eng_w_ready   (eng_w_ready),
        .eng_b_valid   (eng_b_valid),
        .fw_request    (fw_request),
        .fw_addr       (fw_addr),
        .fw_len        (fw_len),
        .fw_grant      (fw_grant),
        .fw_pop        (fw_pop),
        .fw_data       (fw_data),
        .fw_response   (fw_response),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .write_error   (write_error)
    );

    fsp_read_fanout u_read_fanout (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .test_enable  (scan_mode),
        .m_axi_rid    (m_axi_rid),
        .m_axi_rdata  (m_axi_rdata),
        .m_axi_rresp  (m_axi_rresp),
        .m_axi_rvalid (m_axi_rvalid),
        .m_axi_rready (m_axi_rready),
        .eng_r_valid  (eng_r_valid),
        .eng_r_data   (eng_r_data),
        .read_error   (read_error)
    );

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------
    wire [3:0]  job_valid;
    wire [4:0]  job_bx;
    wire [3:0]  job_by;
    wire [11:0] engine_base;
    wire [1:0]  engine_bmode_cur;
    wire [1:0]  engine_bmode_prev;
    wire        engine_parity;
    wire [4:0]  engine_width;
    wire [3:0]  engine_height;
    wire [7:0]  engine_alpha;
    wire [15:0] engine_weight;
    wire        engine_first;

    fsp_dispatcher u_dispatcher (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .test_enable        (scan_mode),
        .frame_start        (frame_start),
        .frame_restart      (frame_restart),
        .frame_base         (frame_base),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .frame_alpha        (frame_alpha),
        .frame_threshold    (frame_threshold),
        .inflight_zero      (inflight_zero),
        .inflight_below_two (inflight_below_two),
        .input_slot         (input_slot),
        .input_bmode        (input_bmode),
        .input_base         (input_base),
        .input_width        (input_width),
        .history_clear      (history_clear),
        .input_complete     (input_complete),
        .stats_slot_select  (scan_slot),
        .stats_width        (stats_width),
        .stats_height       (stats_height),
        .stats_threshold    (stats_threshold),
        .stats_done         (stats_done),
        .stats_slot         (stats_slot),
        .stats_weight       (stats_weight),
        .job_valid          (job_valid),
        .job_bx             (job_bx),
        .job_by             (job_by),
        .cfg_base           (engine_base),
        .cfg_bmode_cur      (engine_bmode_cur),
        .cfg_bmode_prev     (engine_bmode_prev),
        .cfg_parity         (engine_parity),
        .cfg_width          (engine_width),
        .cfg_height         (engine_height),
        .cfg_alpha          (engine_alpha),
        .cfg_weight         (engine_weight),
        .cfg_first          (engine_first),
        .done_valid         (eng_done_valid),
        .frame_done         (frame_done),
        .processing         (processing),
        .busy               (frames_active)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------
    fsp_engine u_engine0 (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .job_valid      (job_valid[0]),
        .job_bx         (job_bx),
        .job_by         (job_by),
        .cfg_base       (engine_base),
        .cfg_bmode_cur  (engine_bmode_cur),
        .cfg_bmode_prev (engine_bmode_prev),
        .cfg_parity     (engine_parity),
        .cfg_width      (engine_width),
        .cfg_height     (engine_height),
        .cfg_alpha      (engine_alpha),
        .cfg_weight     (engine_weight),
        .cfg_first      (engine_first),
        .ar_valid       (eng_ar_valid[0]),
        .ar_ready       (eng_ar_ready[0]),
        .ar_addr        (eng_ar_addr[29:0]),
        .ar_len         (eng_ar_len[3:0]),
        .ar_narrow      (eng_ar_narrow[0]),
        .r_valid        (eng_r_valid[0]),
        .r_data         (eng_r_data[63:0]),
        .aw_valid       (eng_aw_valid[0]),
        .aw_ready       (eng_aw_ready[0]),
        .aw_addr        (eng_aw_addr[25:0]),
        .w_valid        (eng_w_valid[0]),
        .w_ready        (eng_w_ready[0]),
        .w_data         (eng_w_data[63:0]),
        .w_last         (eng_w_last[0]),
        .b_valid        (eng_b_valid[0]),
        .done_valid     (eng_done_valid[0]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (4'b0000),
        .scan_out       ()
    );

    fsp_engine u_engine1 (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .job_valid      (job_valid[1]),
        .job_bx         (job_bx),
        .job_by         (job_by),
        .cfg_base       (engine_base),
        .cfg_bmode_cur  (engine_bmode_cur),
        .cfg_bmode_prev (engine_bmode_prev),
        .cfg_parity     (engine_parity),
        .cfg_width      (engine_width),
        .cfg_height     (engine_height),
        .cfg_alpha      (engine_alpha),
        .cfg_weight     (engine_weight),
        .cfg_first      (engine_first),
        .ar_valid       (eng_ar_valid[1]),
        .ar_ready       (eng_ar_ready[1]),
        .ar_addr        (eng_ar_addr[59:30]),
        .ar_len         (eng_ar_len[7:4]),
        .ar_narrow      (eng_ar_narrow[1]),
        .r_valid        (eng_r_valid[1]),
        .r_data         (eng_r_data[127:64]),
        .aw_valid       (eng_aw_valid[1]),
        .aw_ready       (eng_aw_ready[1]),
        .aw_addr        (eng_aw_addr[51:26]),
        .w_valid        (eng_w_valid[1]),
        .w_ready        (eng_w_ready[1]),
        .w_data         (eng_w_data[127:64]),
        .w_last         (eng_w_last[1]),
        .b_valid        (eng_b_valid[1]),
        .done_valid     (eng_done_valid[1]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (4'b0000),
        .scan_out       ()
    );

    fsp_engine u_engine2 (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .job_valid      (job_valid[2]),
        .job_bx         (job_bx),
        .job_by         (job_by),
        .cfg_base       (engine_base),
        .cfg_bmode_cur  (engine_bmode_cur),
        .cfg_bmode_prev (engine_bmode_prev),
        .cfg_parity     (engine_parity),
        .cfg_width      (engine_width),
        .cfg_height     (engine_height),
        .cfg_alpha      (engine_alpha),
        .cfg_weight     (engine_weight),
        .cfg_first      (engine_first),
        .ar_valid       (eng_ar_valid[2]),
        .ar_ready       (eng_ar_ready[2]),
        .ar_addr        (eng_ar_addr[89:60]),
        .ar_len         (eng_ar_len[11:8]),
        .ar_narrow      (eng_ar_narrow[2]),
        .r_valid        (eng_r_valid[2]),
        .r_data         (eng_r_data[191:128]),
        .aw_valid       (eng_aw_valid[2]),
        .aw_ready       (eng_aw_ready[2]),
        .aw_addr        (eng_aw_addr[77:52]),
        .w_valid        (eng_w_valid[2]),
        .w_ready        (eng_w_ready[2]),
        .w_data         (eng_w_data[191:128]),
        .w_last         (eng_w_last[2]),
        .b_valid        (eng_b_valid[2]),
        .done_valid     (eng_done_valid[2]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (4'b0000),
        .scan_out       ()
    );

    fsp_engine u_engine3 (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .job_valid      (job_valid[3]),
        .job_bx         (job_bx),
        .job_by         (job_by),
        .cfg_base       (engine_base),
        .cfg_bmode_cur  (engine_bmode_cur),
        .cfg_bmode_prev (engine_bmode_prev),
        .cfg_parity     (engine_parity),
        .cfg_width      (engine_width),
        .cfg_height     (engine_height),
        .cfg_alpha      (engine_alpha),
        .cfg_weight     (engine_weight),
        .cfg_first      (engine_first),
        .ar_valid       (eng_ar_valid[3]),
        .ar_ready       (eng_ar_ready[3]),
        .ar_addr        (eng_ar_addr[119:90]),
        .ar_len         (eng_ar_len[15:12]),
        .ar_narrow      (eng_ar_narrow[3]),
        .r_valid        (eng_r_valid[3]),
        .r_data         (eng_r_data[255:192]),
        .aw_valid       (eng_aw_valid[3]),
        .aw_ready       (eng_aw_ready[3]),
        .aw_addr        (eng_aw_addr[103:78]),
        .w_valid        (eng_w_valid[3]),
        .w_ready        (eng_w_ready[3]),
        .w_data         (eng_w_data[255:192]),
        .w_last         (eng_w_last[3]),
        .b_valid        (eng_b_valid[3]),
        .done_valid     (eng_done_valid[3]),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (4'b0000),
        .scan_out       ()
    );

    // Scan chains are stitched in the layout
    assign scan_out = 5'b00000;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg checking;
    reg statistics_pending;

    always @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            checking           <= 1'b0;
            statistics_pending <= 1'b0;
        end else begin
            checking <= 1'b1;

            if (pix_valid && pix_last)
                statistics_pending <= 1'b1;
            else if (stats_done)
                statistics_pending <= 1'b0;
        end
    end

    // The histogram scan and statistics of a frame, about 290 cycles, end
    // before the next frame's input does, since one scan runs at a time.
    assert property (@(posedge clk) disable iff (!checking)
        pix_valid && pix_last |-> !statistics_pending);

    assert property (@(posedge clk) disable iff (!checking)
        stats_done |-> statistics_pending);
`endif

endmodule
