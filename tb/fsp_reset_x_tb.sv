// ============================================================================
// fsp_reset_x_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fsp_reset_x_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real RESET_NS      = 160.0;
    localparam real APB_HALF_NS   = 10.0;
    localparam int  APART_CYCLES  = 40;
    localparam int  CHECK_FROM    = 1;
    localparam int  FRAMES        = 2;
    localparam int  FRAME_TIMEOUT = 40000;
    localparam int  MAX_REPORTS   = 20;

    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] ADDRESS_GEOMETRY   = 12'h014;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h020;
    localparam logic [11:0] ADDRESS_FRAMES     = 12'h024;
    localparam logic [11:0] ADDRESS_LAST       = 12'h028;
    localparam logic [31:0] ID_VALUE           = 32'h4653_5002;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real  period_ns;
    logic clk;
    logic apb_pclk;

    // The main period comes from the constraints, through make
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            $fatal(1, "no +period_ns given");
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        apb_pclk = 1'b0;
        #7.31;
        forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n;
    logic        apb_presetn;

    logic        px_valid;
    wire         px_ready;
    logic [7:0]  px_bmode;
    logic [15:0] px_power;
    logic        px_sof;
    logic        px_eol;

    wire  [3:0]  m_axi_awid;
    wire  [31:0] m_axi_awaddr;
    wire  [7:0]  m_axi_awlen;
    wire  [2:0]  m_axi_awsize;
    wire  [1:0]  m_axi_awburst;
    wire         m_axi_awvalid;
    logic        m_axi_awready;
    wire  [63:0] m_axi_wdata;
    wire  [7:0]  m_axi_wstrb;
    wire         m_axi_wlast;
    wire         m_axi_wvalid;
    logic        m_axi_wready;
    logic [3:0]  m_axi_bid;
    logic        m_axi_bvalid;
    wire         m_axi_bready;
    wire  [3:0]  m_axi_arid;
    wire  [31:0] m_axi_araddr;
    wire  [7:0]  m_axi_arlen;
    wire  [2:0]  m_axi_arsize;
    wire  [1:0]  m_axi_arburst;
    wire         m_axi_arvalid;
    logic        m_axi_arready;
    logic [3:0]  m_axi_rid;
    logic [63:0] m_axi_rdata;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    wire         m_axi_rready;

    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [3:0]  apb_pstrb;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire         status_frame_done;
    wire         status_busy;
    wire         status_surge;
    wire         status_error;
    wire         status_irq;
    wire  [4:0]  scan_out;

    esposende_fsp dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .px_valid          (px_valid),
        .px_ready          (px_ready),
        .px_bmode          (px_bmode),
        .px_power          (px_power),
        .px_sof            (px_sof),
        .px_eol            (px_eol),
        .m_axi_awid        (m_axi_awid),
        .m_axi_awaddr      (m_axi_awaddr),
        .m_axi_awlen       (m_axi_awlen),
        .m_axi_awsize      (m_axi_awsize),
        .m_axi_awburst     (m_axi_awburst),
        .m_axi_awvalid     (m_axi_awvalid),
        .m_axi_awready     (m_axi_awready),
        .m_axi_wdata       (m_axi_wdata),
        .m_axi_wstrb       (m_axi_wstrb),
        .m_axi_wlast       (m_axi_wlast),
        .m_axi_wvalid      (m_axi_wvalid),
        .m_axi_wready      (m_axi_wready),
        .m_axi_bid         (m_axi_bid),
        .m_axi_bresp       (2'd0),
        .m_axi_bvalid      (m_axi_bvalid),
        .m_axi_bready      (m_axi_bready),
        .m_axi_arid        (m_axi_arid),
        .m_axi_araddr      (m_axi_araddr),
        .m_axi_arlen       (m_axi_arlen),
        .m_axi_arsize      (m_axi_arsize),
        .m_axi_arburst     (m_axi_arburst),
        .m_axi_arvalid     (m_axi_arvalid),
        .m_axi_arready     (m_axi_arready),
        .m_axi_rid         (m_axi_rid),
        .m_axi_rdata       (m_axi_rdata),
        .m_axi_rresp       (2'd0),
        .m_axi_rlast       (m_axi_rlast),
        .m_axi_rvalid      (m_axi_rvalid),
        .m_axi_rready      (m_axi_rready),
        .apb_pclk          (apb_pclk),
        .apb_presetn       (apb_presetn),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .status_frame_done (status_frame_done),
        .status_busy       (status_busy),
        .status_surge      (status_surge),
        .status_error      (status_error),
        .status_irq        (status_irq),
        .scan_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (5'b00000),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    // Every request is taken at once. Write responses follow the last beat
    // of each burst, and read bursts are answered one after another with
    // data made from the address, so that no response carries an unknown.
    logic [3:0]  write_ids [$];
    logic [3:0]  response_ids [$];
    logic [3:0]  read_ids [$];
    logic [31:0] read_addresses [$];
    int          read_lengths [$];
    int          read_beat;

    initial begin
        m_axi_awready = 1'b0;
        m_axi_wready  = 1'b0;
        m_axi_bid     = 4'd0;
        m_axi_bvalid  = 1'b0;
        m_axi_arready = 1'b0;
        m_axi_rid     = 4'd0;
        m_axi_rdata   = 64'd0;
        m_axi_rlast   = 1'b0;
        m_axi_rvalid  = 1'b0;
        read_beat     = 0;
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            write_ids.delete();
            response_ids.delete();
            read_ids.delete();
            read_addresses.delete();
            read_lengths.delete();
            read_beat = 0;
            m_axi_awready <= 1'b0;
            m_axi_wready  <= 1'b0;
            m_axi_arready <= 1'b0;
            m_axi_bvalid  <= 1'b0;
            m_axi_rvalid  <= 1'b0;
            m_axi_rlast   <= 1'b0;
        end else begin
            m_axi_awready <= 1'b1;
            m_axi_wready  <= 1'b1;
            m_axi_arready <= 1'b1;

            // Requests
            if (m_axi_awvalid === 1'b1 && m_axi_awready)
                write_ids.push_back(m_axi_awid);
            if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1 && write_ids.size() > 0)
                response_ids.push_back(write_ids.pop_front());
            if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
                read_ids.push_back(m_axi_arid);
                read_addresses.push_back(m_axi_araddr);
                read_lengths.push_back(int'(m_axi_arlen));
            end

            // Write responses
            if (m_axi_bvalid && m_axi_bready === 1'b1)
                void'(response_ids.pop_front());
            m_axi_bvalid <= (response_ids.size() > 0);
            if (response_ids.size() > 0)
                m_axi_bid <= response_ids[0];

            // Read beats
            if (m_axi_rvalid && m_axi_rready === 1'b1) begin
                if (m_axi_rlast) begin
                    void'(read_ids.pop_front());
                    void'(read_addresses.pop_front());
                    void'(read_lengths.pop_front());
                    read_beat = 0;
                end else begin
                    read_beat = read_beat + 1;
                end
            end
            m_axi_rvalid <= 1'b0;
            m_axi_rlast  <= 1'b0;
            if (read_ids.size() > 0) begin
                m_axi_rvalid <= 1'b1;
                m_axi_rid    <= read_ids[0];
                m_axi_rdata  <= {read_addresses[0] + 32'(8 * read_beat), ~read_addresses[0]};
                m_axi_rlast  <= (read_beat == read_lengths[0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int  failures;
    int  reports;
    int  main_checked;
    int  apb_checked;
    bit  main_checking;
    bit  apb_checking;
    int  aw_seen;
    int  w_seen;
    int  ar_seen;
    int  done_seen;
    int  frames_done;

    initial begin
        failures      = 0;
        reports       = 0;
        main_checked  = 0;
        apb_checked   = 0;
        main_checking = 1'b0;
        apb_checking  = 1'b0;
        aw_seen       = 0;
        w_seen        = 0;
        ar_seen       = 0;
        done_seen     = 0;
        frames_done   = 0;
    end

    task automatic known(input string name, input logic [63:0] value, input int width, input string clock);
        string bits;
        if ($isunknown(value)) begin
            failures++;
            if (reports < MAX_REPORTS) begin
                reports++;
                bits = "";
                for (int i = width - 1; i >= 0; i--)
                    bits = {bits, $sformatf("%b", value[i])};
                $error("%s is %0d'b%s, unknown, in %s cycle %0d of the check", name, width, bits, clock,
                       clock == "clk" ? main_checked : apb_checked);
            end
        end
    endtask

`define FSP_KNOWN(signal, clock) known(`"signal`", signal, $bits(signal), clock)

    // Control outputs of the main domain, and each request's fields while its valid is high
    always @(posedge clk) begin
        if (main_checking) begin
            main_checked++;
            `FSP_KNOWN(px_ready, "clk");
            `FSP_KNOWN(m_axi_awvalid, "clk");
            `FSP_KNOWN(m_axi_wvalid, "clk");
            `FSP_KNOWN(m_axi_wlast, "clk");
            `FSP_KNOWN(m_axi_bready, "clk");
            `FSP_KNOWN(m_axi_arvalid, "clk");
            `FSP_KNOWN(m_axi_rready, "clk");
            `FSP_KNOWN(status_frame_done, "clk");
            `FSP_KNOWN(status_busy, "clk");
            `FSP_KNOWN(status_surge, "clk");
            `FSP_KNOWN(status_error, "clk");
            `FSP_KNOWN(status_irq, "clk");
            `FSP_KNOWN(scan_out, "clk");
            if (status_frame_done === 1'b1)
                frames_done++;
            if (m_axi_awvalid === 1'b1) begin
                aw_seen++;
                `FSP_KNOWN(m_axi_awid, "clk");
                `FSP_KNOWN(m_axi_awaddr, "clk");
                `FSP_KNOWN(m_axi_awlen, "clk");
                `FSP_KNOWN(m_axi_awsize, "clk");
                `FSP_KNOWN(m_axi_awburst, "clk");
            end
            if (m_axi_wvalid === 1'b1) begin
                w_seen++;
                `FSP_KNOWN(m_axi_wstrb, "clk");
                `FSP_KNOWN(m_axi_wdata, "clk");
            end
            if (m_axi_arvalid === 1'b1) begin
                ar_seen++;
                `FSP_KNOWN(m_axi_arid, "clk");
                `FSP_KNOWN(m_axi_araddr, "clk");
                `FSP_KNOWN(m_axi_arlen, "clk");
                `FSP_KNOWN(m_axi_arsize, "clk");
                `FSP_KNOWN(m_axi_arburst, "clk");
            end
        end
    end

    // Partition outputs of each engine
`define FSP_CHECK_ENGINE(engine) \
    always @(posedge clk) begin \
        if (main_checking) begin \
            `FSP_KNOWN(dut.engine.ar_valid, "clk"); \
            `FSP_KNOWN(dut.engine.aw_valid, "clk"); \
            `FSP_KNOWN(dut.engine.w_valid, "clk"); \
            `FSP_KNOWN(dut.engine.w_last, "clk"); \
            `FSP_KNOWN(dut.engine.done_valid, "clk"); \
            `FSP_KNOWN(dut.engine.scan_out, "clk"); \
            if (dut.engine.ar_valid === 1'b1) begin \
                `FSP_KNOWN(dut.engine.ar_addr, "clk"); \
                `FSP_KNOWN(dut.engine.ar_len, "clk"); \
                `FSP_KNOWN(dut.engine.ar_narrow, "clk"); \
            end \
            if (dut.engine.aw_valid === 1'b1) \
                `FSP_KNOWN(dut.engine.aw_addr, "clk"); \
            if (dut.engine.w_valid === 1'b1) \
                `FSP_KNOWN(dut.engine.w_data, "clk"); \
            if (dut.engine.done_valid === 1'b1) \
                done_seen++; \
        end \
    end

    `FSP_CHECK_ENGINE(u_engine0)
    `FSP_CHECK_ENGINE(u_engine1)
    `FSP_CHECK_ENGINE(u_engine2)
    `FSP_CHECK_ENGINE(u_engine3)

    // Control outputs of the APB domain, and the read data of a completed read
    always @(posedge apb_pclk) begin
        if (apb_checking) begin
            apb_checked++;
            `FSP_KNOWN(apb_pready, "apb_pclk");
            `FSP_KNOWN(apb_pslverr, "apb_pclk");
            if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0)
                `FSP_KNOWN(apb_prdata, "apb_pclk");
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        int waits;
        @(posedge apb_pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= data;
        apb_pstrb   <= write ? 4'hF : 4'h0;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
            @(posedge apb_pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 100);
        if (apb_pready !== 1'b1) begin
            failures++;
            $error("APB access to 0x%03x never completes", address);
        end
        read_data = apb_prdata;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        apb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_transfer(1'b0, address, 32'd0, data);
    endtask

    // ------------------------------------------------------------------------
    // Pixels
    // ------------------------------------------------------------------------

    // One frame of 32 by 32, each pixel held until it is taken
    task automatic send_frame(input int frame);
        for (int index = 0; index < 1024; index++) begin
            @(negedge clk);
            px_valid = 1'b1;
            px_bmode = 8'(index * 7 + frame * 2 + (index >> 5) * 3);
            px_power = 16'(16'h4000 + index * 311 + frame * 17);
            px_sof   = (index == 0);
            px_eol   = (index % 32 == 31);
            do @(posedge clk); while (px_ready !== 1'b1);
        end
        @(negedge clk);
        px_valid = 1'b0;
        px_sof   = 1'b0;
        px_eol   = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets are asserted before the first clock edge, from pins that
    // start unknown, so that their fall is an edge. Each domain's outputs
    // are checked from its first clock edge in reset on. One reset is
    // released after the specification's minimum length and the other after
    // the same length or some cycles later, in the chosen order.
    real main_ns;
    real apb_ns;

    initial begin
        #(1.3);
        rst_n       = 1'b0;
        apb_presetn = 1'b0;
    end

    initial begin
        wait (rst_n === 1'b0);
        repeat (CHECK_FROM) @(posedge clk);
        main_checking = 1'b1;
    end

    initial begin
        wait (apb_presetn === 1'b0);
        repeat (CHECK_FROM) @(posedge apb_pclk);
        apb_checking = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        string       order;
        logic [31:0] data;

        px_valid    = 1'b0;
        px_bmode    = 8'd0;
        px_power    = 16'd0;
        px_sof      = 1'b0;
        px_eol      = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'd0;
        apb_pwdata  = 32'd0;
        apb_pstrb   = 4'h0;
        if (!$value$plusargs("order=%s", order))
            order = "together";
        $display("reset: both resets for %0.1f ns, order %s, clk %0.3f ns", RESET_NS, order, period_ns);

        // A register output must start unknown, or the run does not start from X
        #(1.0);
        if (!$isunknown(m_axi_bready)) begin
            failures++;
            $error("m_axi_bready is %b before any reset, so the design did not start unknown", m_axi_bready);
        end

        // Resets released in the chosen order
        main_ns = RESET_NS;
        apb_ns  = RESET_NS;
        if (order == "main_first")
            apb_ns = RESET_NS + APART_CYCLES * period_ns;
        else if (order == "apb_first")
            main_ns = RESET_NS + APART_CYCLES * period_ns;
        else if (order != "together") begin
            failures++;
            $error("unknown order %s", order);
        end
        wait (rst_n === 1'b0 && apb_presetn === 1'b0);
        fork
            #(main_ns) rst_n = 1'b1;
            #(apb_ns) apb_presetn = 1'b1;
        join

        // Idle, then two frames of 32 by 32, the first written alone and the
        // second searched against it
        repeat (300) @(posedge clk);
        apb_read(ADDRESS_ID, data);
        if (data !== ID_VALUE) begin
            failures++;
            $error("ID reads 0x%08x after reset, expected 0x%08x", data, ID_VALUE);
        end
        apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_001F);
        apb_write(ADDRESS_GEOMETRY, 32'h0000_0000);
        apb_write(ADDRESS_CTRL, 32'h0000_0001);
        apb_read(ADDRESS_STATUS, data);
        repeat (100) @(posedge clk);
        for (int frame = 0; frame < FRAMES; frame++)
            send_frame(frame);
        while (frames_done < FRAMES && main_checked < FRAME_TIMEOUT)
            @(posedge clk);
        if (frames_done < FRAMES) begin
            failures++;
            $error("%0d of %0d frames done after %0d cycles", frames_done, FRAMES, main_checked);
        end
        repeat (200) @(posedge clk);
        apb_read(ADDRESS_FRAMES, data);
        if (data !== FRAMES) begin
            failures++;
            $error("FRAMES reads 0x%08x, expected %0d", data, FRAMES);
        end
        apb_read(ADDRESS_IRQ_STATUS, data);

        // The percentile and weight of the last frame, from histograms cleared after reset
        apb_read(ADDRESS_LAST, data);

        $display("reset: %0d clk and %0d apb_pclk cycles checked, %0d AW, %0d W, %0d AR cycles, %0d engine and %0d frame-done pulses",
                 main_checked, apb_checked, aw_seen, w_seen, ar_seen, done_seen, frames_done);
        if (failures == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL %0d failures", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #(200000.0);
        $error("watchdog after 200 us");
        $display("RESET X FAIL watchdog");
        $finish;
    end

endmodule
