// ============================================================================
// fsp_scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module fsp_scan_shift_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

`ifdef SCAN_ENGINE
    localparam int    CHAINS     = 4;
    localparam string LEVEL      = "fsp_engine";
`else
    localparam int    CHAINS     = 5;
    localparam string LEVEL      = "esposende_fsp";
`endif
    localparam int    MAX_CYCLES = 65536;
    localparam int    WINDOW     = 256;
    localparam int    MAX_REPORT = 4;

    real period_ns = 40.0;
    int  cycles;
    int  seed;
    int  chain_length [CHAINS];

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------
    // Both clocks run in phase, and scan_in changes on the falling edge, so
    // every chain's input is steady at its rising edge.

    logic               clk      = 1'b0;
    logic               apb_pclk = 1'b0;
    logic [CHAINS-1:0]  scan_in  = '0;
    wire  [CHAINS-1:0]  scan_out;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk      = ~clk;
            apb_pclk = ~apb_pclk;
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    // Resets are held inactive and every other input low.

`ifdef SCAN_ENGINE
    fsp_engine u_dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .job_valid      (1'b0),
        .job_bx         ('0),
        .job_by         ('0),
        .cfg_base       ('0),
        .cfg_bmode_cur  ('0),
        .cfg_bmode_prev ('0),
        .cfg_parity     (1'b0),
        .cfg_width      ('0),
        .cfg_height     ('0),
        .cfg_alpha      ('0),
        .cfg_weight     ('0),
        .cfg_first      (1'b0),
        .ar_valid       (),
        .ar_ready       (1'b0),
        .ar_addr        (),
        .ar_len         (),
        .ar_narrow      (),
        .r_valid        (1'b0),
        .r_data         ('0),
        .aw_valid       (),
        .aw_ready       (1'b0),
        .aw_addr        (),
        .w_valid        (),
        .w_ready        (1'b0),
        .w_data         (),
        .w_last         (),
        .b_valid        (1'b0),
        .done_valid     (),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    esposende_fsp u_dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .px_valid          (1'b0),
        .px_ready          (),
        .px_bmode          ('0),
        .px_power          ('0),
        .px_sof            (1'b0),
        .px_eol            (1'b0),
        .m_axi_awid        (),
        .m_axi_awaddr      (),
        .m_axi_awlen       (),
        .m_axi_awsize      (),
        .m_axi_awburst     (),
        .m_axi_awvalid     (),
        .m_axi_awready     (1'b0),
        .m_axi_wdata       (),
        .m_axi_wstrb       (),
        .m_axi_wlast       (),
        .m_axi_wvalid      (),
        .m_axi_wready      (1'b0),
        .m_axi_bid         ('0),
        .m_axi_bresp       ('0),
        .m_axi_bvalid      (1'b0),
        .m_axi_bready      (),
        .m_axi_arid        (),
        .m_axi_araddr      (),
        .m_axi_arlen       (),
        .m_axi_arsize      (),
        .m_axi_arburst     (),
        .m_axi_arvalid     (),
        .m_axi_arready     (1'b0),
        .m_axi_rid         ('0),
        .m_axi_rdata       ('0),
        .m_axi_rresp       ('0),
        .m_axi_rlast       (1'b0),
        .m_axi_rvalid      (1'b0),
        .m_axi_rready      (),
        .apb_pclk          (apb_pclk),
        .apb_presetn       (1'b1),
        .apb_paddr         ('0),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_pwdata        ('0),
        .apb_pstrb         ('0),
        .apb_prdata        (),
        .apb_pready        (),
        .apb_pslverr       (),
        .status_frame_done (),
        .status_busy       (),
        .status_surge      (),
        .status_error      (),
        .status_irq        (),
        .scan_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------
    // Each chain gets its own xorshift stream, so that a swap between chains
    // shows as a mismatch even where the lengths agree.

    logic [31:0] state  [CHAINS];
    logic        sent   [CHAINS][MAX_CYCLES];
    logic        seen   [CHAINS][MAX_CYCLES];

    function automatic logic [31:0] xorshift(logic [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Delay at which the last WINDOW outputs repeat the input, 0 if none
    function automatic int measured_delay(int chain);
        for (int delay = 1; delay + WINDOW <= cycles; delay++) begin
            bit match = 1'b1;
            for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++) begin
                if (seen[chain][cycle] !== sent[chain][cycle - delay + 1]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and check
    // ------------------------------------------------------------------------
    // Bit n enters at rising edge n, so after that edge a chain of L flops
    // shows bit n - L + 1. Outputs before edge L - 1 are the flops' start
    // state and go unchecked; from then on an X or a wrong bit fails.

    int errors  [CHAINS];
    int checked [CHAINS];
    int first   [CHAINS];
    int longest;
    int failed;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
                $fatal(1, "SCAN FAIL no +length%0d given", chain);
            end
            longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 3 * longest;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (cycles > MAX_CYCLES || cycles < longest + WINDOW) begin
            $fatal(1, "SCAN FAIL %0d cycles do not fit chains of up to %0d flops", cycles, longest);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain]   = 32'h9E37_79B9 * (seed + chain + 1);
            errors[chain]  = 0;
            checked[chain] = 0;
            first[chain]   = -1;
        end
        $display("scan: %s, %0d chains, %0d cycles of %0.1f ns", LEVEL, CHAINS, cycles, period_ns);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain]       = xorshift(state[chain]);
                sent[chain][cycle] = state[chain][16];
                scan_in[chain]     = state[chain][16];
            end

            @(posedge clk);
            @(negedge clk);

            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle >= chain_length[chain] - 1) begin
                    checked[chain]++;
                    if (scan_out[chain] !== sent[chain][cycle - chain_length[chain] + 1]) begin
                        if (errors[chain] < MAX_REPORT) begin
                            $display("scan: chain %0d cycle %0d shows %b, expected %b",
                                     chain, cycle, scan_out[chain], sent[chain][cycle - chain_length[chain] + 1]);
                        end
                        if (first[chain] < 0) begin
                            first[chain] = cycle;
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        // Results
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && checked[chain] > 0) begin
                $display("PASS chain %0d scan_in[%0d] to scan_out[%0d] length %0d, %0d bits checked",
                         chain, chain, chain, chain_length[chain], checked[chain]);
            end else begin
                failed++;
                $display("FAIL chain %0d scan_in[%0d] to scan_out[%0d] length %0d, %0d of %0d bits wrong from cycle %0d, output delay %0d",
                         chain, chain, chain, chain_length[chain], errors[chain], checked[chain], first[chain],
                         measured_delay(chain));
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS %s, %0d chains", LEVEL, CHAINS);
            $finish;
        end
        $error("SCAN FAIL %s, %0d of %0d chains", LEVEL, failed, CHAINS);
        $finish;
    end

endmodule
