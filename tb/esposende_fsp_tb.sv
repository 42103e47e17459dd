// ============================================================================
// esposende_fsp_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module esposende_fsp_tb;

    import fsp_tb_case::*;

    // ------------------------------------------------------------------------
    // Opcodes of the case program
    // ------------------------------------------------------------------------

    localparam int OP_END        = 8'h00;
    localparam int OP_PIXELS     = 8'h01;
    localparam int OP_PIXEL_WAIT = 8'h02;
    localparam int OP_PIXEL_AT   = 8'h03;
    localparam int OP_DONE       = 8'h04;
    localparam int OP_WRITE      = 8'h05;
    localparam int OP_READ       = 8'h06;
    localparam int OP_CYCLES     = 8'h07;
    localparam int OP_RESET      = 8'h08;
    localparam int OP_MEMORY     = 8'h09;
    localparam int OP_PIXEL_GAPS = 8'h0A;
    localparam int OP_CLEARS     = 8'h0B;
    localparam int OP_FIGURE     = 8'h0C;
    localparam int OP_ERRORS     = 8'h0D;
    localparam int OP_SET_WATCH  = 8'h0E;
    localparam int OP_STATUS     = 8'h0F;
    localparam int OP_IDLE       = 8'h10;

    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
    localparam logic [31:0] ID_VALUE           = 32'h4653_5002;

    localparam int RESET_RELEASE_QUIET = 256;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real         period_ns;
    logic        clk;
    logic        apb_pclk;
    logic        rst_n;
    logic        apb_presetn;
    logic        scan_mode;
    logic        armed;

    initial begin
        period_ns = 6.666;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // APB clock at an odd phase to the main clock
    initial begin
        apb_pclk = 1'b0;
        #7.31;
        forever #10.0 apb_pclk = ~apb_pclk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        px_valid;
    logic        px_ready;
    logic [7:0]  px_bmode;
    logic [15:0] px_power;
    logic        px_sof;
    logic        px_eol;

    logic [3:0]  m_axi_awid;
    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic [2:0]  m_axi_awsize;
    logic [1:0]  m_axi_awburst;
    logic        m_axi_awvalid;
    logic        m_axi_awready;
    logic [63:0] m_axi_wdata;
    logic [7:0]  m_axi_wstrb;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready;
    logic [3:0]  m_axi_bid;
    logic [1:0]  m_axi_bresp;
    logic        m_axi_bvalid;
    logic        m_axi_bready;
    logic [3:0]  m_axi_arid;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [3:0]  m_axi_rid;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;

    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [3:0]  apb_pstrb;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        status_frame_done;
    logic        status_busy;
    logic        status_surge;
    logic        status_error;
    logic        status_irq;
    logic [4:0]  scan_out;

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
        .m_axi_bresp       (m_axi_bresp),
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
        .m_axi_rresp       (m_axi_rresp),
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
        .scan_mode         (scan_mode),
        .scan_en           (1'b0),
        .scan_in           (5'b00000),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checker fault injection
    // ------------------------------------------------------------------------

    // +inject=cross4k moves read bursts of two or more beats to the end of a
    // 4 KB page, so that the protocol checker is seen to fail. +inject=short_watch
    // gives the set-against-clear watch a window that no design can meet.
    // +inject=base makes the address check expect every nonzero BASE with
    // bits 26, 23 and 21 inverted, so 0xA5A00000 becomes 0xA1000000.
    logic        inject_cross4k;
    int          read_handshakes;
    logic [31:0] araddr_seen;

    logic        inject_short_watch;

    initial begin
        string inject;
        inject_cross4k     = 1'b0;
        inject_short_watch = 1'b0;
        base_flip          = 32'h0;
        if ($value$plusargs("inject=%s", inject)) begin
            inject_cross4k     = (inject == "cross4k");
            inject_short_watch = (inject == "short_watch");
            if (inject == "base")
                base_flip = 32'h04A0_0000;
        end
    end

    assign araddr_seen = (inject_cross4k && read_handshakes >= 10 && m_axi_arsize == 3'd3 &&
                          m_axi_arlen != 8'd0) ? {m_axi_araddr[31:12], 12'hFF8} : m_axi_araddr;

    // ------------------------------------------------------------------------
    // Frame store and protocol checker
    // ------------------------------------------------------------------------

    fsp_tb_memory u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .armed      (armed),
        .awid       (m_axi_awid),
        .awaddr     (m_axi_awaddr),
        .awlen      (m_axi_awlen),
        .awvalid    (m_axi_awvalid),
        .awready    (m_axi_awready),
        .wdata      (m_axi_wdata),
        .wlast      (m_axi_wlast),
        .wvalid     (m_axi_wvalid),
        .wready     (m_axi_wready),
        .bid        (m_axi_bid),
        .bresp      (m_axi_bresp),
        .bvalid     (m_axi_bvalid),
        .bready     (m_axi_bready),
        .arid       (m_axi_arid),
        .araddr     (araddr_seen),
        .arlen      (m_axi_arlen),
        .arsize     (m_axi_arsize),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rid        (m_axi_rid),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready),
        .frame_done (status_frame_done)
    );

    fsp_tb_axi_checker u_checker (
        .clk     (clk),
        .rst_n   (rst_n),
        .armed   (armed),
        .awid    (m_axi_awid),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awsize  (m_axi_awsize),
        .awburst (m_axi_awburst),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wstrb   (m_axi_wstrb),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bid     (m_axi_bid),
        .bresp   (m_axi_bresp),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready),
        .arid    (m_axi_arid),
        .araddr  (araddr_seen),
        .arlen   (m_axi_arlen),
        .arsize  (m_axi_arsize),
        .arburst (m_axi_arburst),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rid     (m_axi_rid),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready)
    );

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    logic [7:0]  gap_percent;
    logic        watch;
    logic        error_accepted;
    logic        source_idle;

    fsp_tb_pixel_source u_source (
        .clk            (clk),
        .armed          (armed),
        .gap_percent    (gap_percent),
        .watch          (watch),
        .px_valid       (px_valid),
        .px_ready       (px_ready),
        .px_bmode       (px_bmode),
        .px_power       (px_power),
        .px_sof         (px_sof),
        .px_eol         (px_eol),
        .error_accepted (error_accepted),
        .idle           (source_idle)
    );

    // ------------------------------------------------------------------------
    // Main-domain monitors
    // ------------------------------------------------------------------------

    int          since_release = 0;
    int          watch_window;
    longint      watch_set [$];

    always @(posedge clk) begin
        cycle++;
        if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
            read_handshakes++;

        // Ports of the main domain in reset and after its release
        if (armed) begin
            if (!rst_n) begin
                since_release = 0;
                if (px_ready !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0)
                    fail($sformatf("px_ready %b, m_axi_rready %b, m_axi_bready %b while rst_n is low",
                                   px_ready, m_axi_rready, m_axi_bready));
                if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
                    fail($sformatf("m_axi_awvalid %b, m_axi_wvalid %b, m_axi_arvalid %b while rst_n is low",
                                   m_axi_awvalid, m_axi_wvalid, m_axi_arvalid));
            end else begin
                since_release++;
                if (since_release <= RESET_RELEASE_QUIET && px_ready !== 1'b0)
                    fail($sformatf("px_ready high %0d cycles after rst_n release, before the histogram clear",
                                   since_release));
                if (since_release <= 2 && scan_mode !== 1'b1 &&
                    (m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0 ||
                     m_axi_awvalid !== 1'b0 || m_axi_arvalid !== 1'b0))
                    fail("AXI4 port active before the synchronized release of rst_n");
                if (since_release == 2 && scan_mode === 1'b1 && m_axi_bready !== 1'b1)
                    fail("m_axi_bready low one cycle after rst_n release in scan mode, so the synchronizer is not bypassed");
                if (since_release > 8 && (m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1))
                    fail("m_axi_rready or m_axi_bready low while out of reset");
                if (since_release > 8 && ($isunknown(px_ready) || $isunknown(status_frame_done) ||
                                          $isunknown(status_busy) || $isunknown(status_surge) ||
                                          $isunknown(status_error) || $isunknown(status_irq) ||
                                          $isunknown(m_axi_awvalid) || $isunknown(m_axi_wvalid) ||
                                          $isunknown(m_axi_arvalid)))
                    fail("a control output is unknown after reset");
            end
        end

        // Interrupt set against clear: every PIXEL_ERROR shows on status_error
        if (error_accepted)
            watch_set.push_back(cycle);
        if (status_error === 1'b1)
            while (watch_set.size() > 0 && watch_set[0] + 2 <= cycle)
                void'(watch_set.pop_front());
        if (watch_set.size() > 0 && watch_set[0] + watch_window < cycle) begin
            fail($sformatf("PIXEL_ERROR of the pixel accepted in cycle %0d never reached status_error",
                           watch_set[0]));
            void'(watch_set.pop_front());
        end
        if (!rst_n)
            watch_set.delete();
    end

    // Transaction trace for diagnosis
    bit          trace;

    initial trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace && armed && rst_n === 1'b1) begin
            if (m_axi_arvalid && m_axi_arready)
                $display("%0d AR id %0d addr 0x%08x len %0d size %0d", cycle, m_axi_arid, araddr_seen,
                         m_axi_arlen, m_axi_arsize);
            if (m_axi_rvalid && m_axi_rready)
                $display("%0d R  id %0d last %0d resp %0d", cycle, m_axi_rid, m_axi_rlast, m_axi_rresp);
            if (m_axi_awvalid && m_axi_awready)
                $display("%0d AW id %0d addr 0x%08x len %0d", cycle, m_axi_awid, m_axi_awaddr, m_axi_awlen);
            if (m_axi_bvalid && m_axi_bready)
                $display("%0d B  id %0d resp %0d", cycle, m_axi_bid, m_axi_bresp);
            if (status_frame_done)
                $display("%0d frame-done", cycle);
        end
        if (trace && armed && !rst_n) begin
            $display("%0d in reset: px_ready %b rready %b bready %b awvalid %b wvalid %b arvalid %b",
                     cycle, px_ready, m_axi_rready, m_axi_bready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid);
        end
    end

    // ------------------------------------------------------------------------
    // APB domain monitor
    // ------------------------------------------------------------------------

    int          apb_since_release = 0;

    always @(posedge apb_pclk) begin
        if (armed) begin
            if (!apb_presetn) begin
                apb_since_release = 0;
                if (apb_pready !== 1'b0)
                    fail("apb_pready not low while apb_presetn is low");
            end else begin
                apb_since_release++;
                if (apb_since_release <= 2 && scan_mode !== 1'b1 && apb_pready !== 1'b0)
                    fail($sformatf("apb_pready high %0d cycles after apb_presetn release, before the synchronized release",
                                   apb_since_release));
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] read_data,
                                output logic error, input bit first);
        int waits;
        bit settled;
        if (!first) begin
            @(posedge apb_pclk);
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= write;
            apb_paddr   <= address;
            apb_pwdata  <= data;
            apb_pstrb   <= write ? strobe : 4'h0;
        end
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        settled = apb_presetn && (apb_since_release > 2 || scan_mode === 1'b1);
        waits = 0;
        forever begin
            @(posedge apb_pclk);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > 200) begin
                fail($sformatf("APB access to 0x%03x never completes", address));
                break;
            end
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        if (settled && waits > 0)
            fail($sformatf("APB access to 0x%03x took %0d wait states", address, waits));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input bit error_expected);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, strobe, ignored, error, 1'b0);
        if (error !== error_expected)
            fail($sformatf("APB write to 0x%03x: pslverr %b, expected %b", address, error, error_expected));
        if (address == ADDRESS_IRQ_STATUS && strobe[0]) begin
            if (data[2]) read_errors = 0;
            if (data[3]) write_errors = 0;
        end
    endtask

    task automatic apb_read(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input bit error_expected);
        logic [31:0] data;
        logic        error;
        apb_transfer(1'b0, address, 32'd0, 4'h0, data, error, 1'b0);
        if (error !== error_expected)
            fail($sformatf("APB read of 0x%03x: pslverr %b, expected %b", address, error, error_expected));
        if ((data & mask) !== (expected & mask))
            fail($sformatf("APB read of 0x%03x: 0x%08x, expected 0x%08x under mask 0x%08x",
                           address, data, expected, mask));
    endtask

    // An ID read whose setup phase is the first apb_pclk cycle after a reset
    // ends. After rst_n alone the APB domain is out of reset, so the read
    // must also complete without wait states.
    task automatic apb_first_access(input string which);
        logic [31:0] data;
        logic        error;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = ADDRESS_ID;
        apb_pstrb   = 4'h0;
        apb_transfer(1'b0, ADDRESS_ID, 32'd0, 4'h0, data, error, 1'b1);
        if (data !== ID_VALUE || error !== 1'b0)
            fail($sformatf("first APB read of ID after %s: 0x%08x pslverr %b", which, data, error));
    endtask

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    longint      watchdog_cycles;
    int          pixel_end;

    task automatic wait_for(input string what, input longint limit, ref int value, input int target);
        longint start;
        start = cycle;
        while (value < target) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("timeout after %0d cycles waiting for %s (%0d of %0d)",
                               limit, what, value, target));
                $finish;
            end
        end
    endtask

    task automatic reset(input logic [63:0] word, input logic [63:0] extra);
        int  which;
        real length_ns;
        real phase_ns;
        bit  first;
        bit  bypass;
        which     = int'(word[1:0]);
        length_ns = real'(word[39:8]) / 1000.0;
        first     = word[40];
        bypass    = word[41];
        phase_ns  = real'(extra[47:16]) / 1000.0;

        // Assert between edges so that no sampling races the reset
        while (phase_ns >= period_ns - 0.6)
            phase_ns -= period_ns - 0.6;
        @(posedge clk);
        #(0.3 + phase_ns);
        if (which[0])
            rst_n = 1'b0;
        if (which[1])
            apb_presetn = 1'b0;
        if (bypass)
            scan_mode = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        armed = 1'b1;
        if (which[0]) begin
            frame_index      = int'(extra[15:0]);
            done_count       = 0;
            inputs_live_from = inputs_started;
            read_errors      = 0;
            write_errors     = 0;
        end
        #(length_ns);
        if (which[0])
            rst_n = 1'b1;
        if (which[1])
            apb_presetn = 1'b1;
        if (first)
            apb_first_access(which == 1 ? "rst_n" : which == 2 ? "apb_presetn" : "both resets");

        // Leave scan mode only once both synchronizers have passed the
        // release, so that neither domain sees its reset again
        if (bypass) begin
            repeat (4) @(posedge apb_pclk);
            #1.0;
            scan_mode = 1'b0;
        end
    endtask

    task automatic run_program();
        int pc;
        pc = 0;
        forever begin
            logic [63:0] word;
            logic [63:0] extra;
            int          opcode;
            word   = program_words[2 * pc];
            extra  = program_words[2 * pc + 1];
            opcode = int'(word[63:56]);
            pc++;
            case (opcode)
                OP_END:
                    return;
                OP_PIXELS: begin
                    pixel_starts.push_back(int'(word[23:0]));
                    pixel_counts.push_back(int'(word[47:24]));
                    pixel_end = int'(word[23:0]) + int'(word[47:24]);
                end
                OP_PIXEL_WAIT:
                    wait_for("the pixel stream", 4000000, accepted, pixel_end);
                OP_PIXEL_AT:
                    wait_for("a stream position", 4000000, accepted, int'(word[23:0]));
                OP_DONE:
                    wait_for("frame-done", 4000000, done_count, int'(word[15:0]));
                OP_WRITE:
                    apb_write(word[43:32], word[31:0], word[47:44], word[48]);
                OP_READ:
                    apb_read(word[43:32], word[31:0], extra[31:0], word[48]);
                OP_CYCLES:
                    repeat (int'(word[31:0])) @(posedge clk);
                OP_RESET:
                    reset(word, extra);
                OP_MEMORY: begin
                    interleave       = word[0];
                    reorder          = word[1];
                    hold_input       = word[2];
                    aw_stall         = int'(extra[7:0]);
                    w_stall          = int'(extra[15:8]);
                    ar_stall         = int'(extra[23:16]);
                    r_gap            = int'(extra[31:24]);
                    b_delay          = int'(extra[39:32]);
                    latency          = int'(extra[47:40]);
                    read_error_rate  = int'(extra[55:48]);
                    write_error_rate = int'(extra[63:56]);
                    if ($test$plusargs("memory_simple")) begin
                        interleave = 1'b0;
                        reorder    = 1'b0;
                        aw_stall   = 0;
                        w_stall    = 0;
                        ar_stall   = 0;
                        r_gap      = 0;
                        b_delay    = 0;
                    end
                end
                OP_PIXEL_GAPS:
                    gap_percent = word[7:0];
                OP_CLEARS:
                    repeat (int'(word[31:0])) apb_write(ADDRESS_IRQ_STATUS, extra[31:0], 4'hF, 1'b0);
                OP_FIGURE: begin
                    int     first;
                    int     last;
                    longint span;
                    longint pixels;
                    first  = int'(word[15:0]);
                    last   = int'(word[31:16]);
                    span   = done_cycle[(last - 1) % 1024] - done_cycle[(first - 1) % 1024];
                    pixels = longint'(last - first) * longint'(extra[31:0]);
                    if (span <= 0)
                        fail("workload span of no cycles");
                    else
                        $display("FIGURE px_per_kcycle %0d", (pixels * 1000) / span);
                    $display("workload: %0d frames of %0d pixels in %0d cycles between frame-done %0d and %0d",
                             last - first, extra[31:0], span, first, last);
                    u_memory.report_blocks();
                end
                OP_ERRORS:
                    apb_read(ADDRESS_IRQ_STATUS, {28'd0, write_errors > 0, read_errors > 0, 2'b00},
                             32'h0000_000C, 1'b0);
                OP_SET_WATCH: begin
                    watch        = (extra[7:0] != 8'd0);
                    watch_window = int'(word[31:0]);
                    if (inject_short_watch)
                        watch_window = 1;
                end
                OP_STATUS: begin
                    if (status_surge !== extra[0])
                        fail($sformatf("status_surge %b, expected %b", status_surge, extra[0]));
                    if (extra[3]) begin
                        repeat (60) @(posedge clk);
                        if (status_irq !== extra[1] || status_error !== extra[2])
                            fail($sformatf("status_irq %b status_error %b, expected %b and %b",
                                           status_irq, status_error, extra[1], extra[2]));
                    end
                end
                OP_IDLE: begin
                    repeat (200) @(posedge clk);
                    apb_read(12'h020, 32'd0, 32'h0000_000F, 1'b0);
                    if (outstanding != 0)
                        fail($sformatf("%0d AXI4 transactions outstanding at the end", outstanding));
                    if (status_busy !== 1'b0)
                        fail("status_busy high with no frame in flight");
                    if (!source_idle || accepted != pixel_end)
                        fail("pixel stream not drained at the end");
                    if (done_count != 0 && frame_index > frame_count)
                        fail("more frames done than expected");
                end
                default: begin
                    fail($sformatf("unknown opcode 0x%02x at %0d", opcode, pc - 1));
                    return;
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        string name;
        int    idle_cycles;
        rst_n         = 1'b1;
        apb_presetn   = 1'b1;
        scan_mode     = 1'b0;
        armed         = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_pwrite    = 1'b0;
        apb_paddr     = 12'd0;
        apb_pwdata    = 32'd0;
        apb_pstrb     = 4'h0;
        gap_percent   = 8'd0;
        watch         = 1'b0;
        watch_window  = 0;
        latency       = 2;
        pixel_end     = 0;
        read_handshakes = 0;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        watchdog_cycles = 3000000;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        load(name);
        $display("bench: case %s, %0d inputs, %0d processed frames, clk %0.3f ns",
                 name, input_count, frame_count, period_ns);

        // Both resets fall before the first clock edge, as an edge that the
        // asynchronous clears see from any start state, and act for a random
        // number of cycles before the program's first reset releases them
        #1.0;
        rst_n       = 1'b0;
        apb_presetn = 1'b0;
        idle_cycles = 5 + ($urandom % 20);
        repeat (idle_cycles) @(posedge clk);

        run_program();
        $display("bench: %0d frames done, %0d input words and %0d persisted words checked, %0d read beats checked",
                 frame_index, u_memory.checked_inputs, u_memory.checked_outputs, u_memory.checked_reads);
        if (alternates[0] + alternates[1] > 0)
            $display("bench: %0d frames in an update window ran as a restart, %0d with the old geometry",
                     alternates[0], alternates[1]);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #1;
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
        $finish;
    end

endmodule
