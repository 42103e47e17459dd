// ============================================================================
// fsp_axi_master.v : AXI4 read and write arbitration and responses
// ============================================================================

module fsp_axi_master (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   eng_ar_valid,
    input  wire [119:0] eng_ar_addr,
    input  wire [15:0]  eng_ar_len,
    input  wire [3:0]   eng_ar_narrow,
    output reg  [3:0]   eng_ar_ready,
    input  wire [3:0]   eng_aw_valid,
    input  wire [103:0] eng_aw_addr,
    output reg  [3:0]   eng_aw_ready,
    input  wire [3:0]   eng_w_valid,
    input  wire [255:0] eng_w_data,
    output reg  [3:0]   eng_w_ready,
    output reg  [3:0]   eng_b_valid,

    input  wire         fw_request,
    input  wire [25:0]  fw_addr,
    input  wire [2:0]   fw_len,
    output wire         fw_grant,
    output wire         fw_pop,
    input  wire [63:0]  fw_data,
    output reg          fw_response,

    output reg  [3:0]   m_axi_awid,
    output reg  [31:0]  m_axi_awaddr,
    output reg  [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output reg          m_axi_awvalid,
    input  wire         m_axi_awready,
    output reg  [63:0]  m_axi_wdata,
    output wire [7:0]   m_axi_wstrb,
    output reg          m_axi_wlast,
    output reg          m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [3:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output reg          m_axi_bready,
    output reg  [3:0]   m_axi_arid,
    output reg  [31:0]  m_axi_araddr,
    output reg  [7:0]   m_axi_arlen,
    output reg  [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output reg          m_axi_arvalid,
    input  wire         m_axi_arready,

    output reg          write_error
);

    assign m_axi_awsize  = 3'd3;
    assign m_axi_awburst = 2'd1;
    assign m_axi_wstrb   = 8'hFF;
    assign m_axi_arburst = 2'd1;

    // ------------------------------------------------------------------------
    // Engine request registers and queues
    // ------------------------------------------------------------------------
    reg [3:0]   ar_in_valid;
    reg [119:0] ar_in_addr;
    reg [15:0]  ar_in_len;
    reg [3:0]   ar_in_narrow;
    reg [3:0]   aw_in_valid;
    reg [103:0] aw_in_addr;
    reg [3:0]   w_in_valid;
    reg [255:0] w_in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_in_valid <= 4'h0;
            aw_in_valid <= 4'h0;
            w_in_valid  <= 4'h0;
        end else begin
            ar_in_valid <= eng_ar_valid;
            aw_in_valid <= eng_aw_valid;
            w_in_valid  <= eng_w_valid;
        end
    end

    // Each engine's request words load only with its valid
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_input
            wire ar_in_clk;
            wire aw_in_clk;
            wire w_in_clk;

            fsp_clock_gate u_ar_in_gate (
                .clk         (clk),
                .enable      (eng_ar_valid[e]),
                .test_enable (test_enable),
                .gated_clk   (ar_in_clk)
            );

            fsp_clock_gate u_aw_in_gate (
                .clk         (clk),
                .enable      (eng_aw_valid[e]),
                .test_enable (test_enable),
                .gated_clk   (aw_in_clk)
            );

            fsp_clock_gate u_w_in_gate (
                .clk         (clk),
                .enable      (eng_w_valid[e]),
                .test_enable (test_enable),
                .gated_clk   (w_in_clk)
            );

            always @(posedge ar_in_clk) begin
                ar_in_addr[e*30 +: 30] <= eng_ar_addr[e*30 +: 30];
                ar_in_len[e*4 +: 4]    <= eng_ar_len[e*4 +: 4];
                ar_in_narrow[e]        <= eng_ar_narrow[e];
            end

            always @(posedge aw_in_clk) begin
                aw_in_addr[e*26 +: 26] <= eng_aw_addr[e*26 +: 26];
            end

            always @(posedge w_in_clk) begin
                w_in_data[e*64 +: 64] <= eng_w_data[e*64 +: 64];
            end
        end
    endgenerate

    wire [3:0]   ar_pop;
    wire [3:0]   aw_pop;
    wire [3:0]   w_pop;
    wire [139:0] ar_head;
    wire [103:0] aw_head;
    wire [255:0] w_head;
    wire [11:0]  ar_count;
    wire [11:0]  aw_count;
    wire [15:0]  w_count;
    reg  [3:0]   ar_waiting;
    reg  [3:0]   write_waiting;

    // An engine sends on its registered copy of ready, so three more
    // requests can arrive after ready falls; ready needs four free entries.
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            wire [2:0] ar_next = ar_count[e*3 +: 3] + {2'd0, ar_in_valid[e]} - {2'd0, ar_pop[e]};
            wire [2:0] aw_next = aw_count[e*3 +: 3] + {2'd0, aw_in_valid[e]} - {2'd0, aw_pop[e]};
            wire [3:0] w_next  = w_count[e*4 +: 4] + {3'd0, w_in_valid[e]} - {3'd0, w_pop[e]};

            fsp_fifo #(.WIDTH(35), .DEPTH(4), .PTR_WIDTH(2), .COUNT_WIDTH(3)) u_ar (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (ar_in_valid[e]),
                .push_data   ({ar_in_narrow[e], ar_in_len[e*4 +: 4], ar_in_addr[e*30 +: 30]}),
                .pop         (ar_pop[e]),
                .head        (ar_head[e*35 +: 35]),
                .count       (ar_count[e*3 +: 3])
            );

            fsp_fifo #(.WIDTH(26), .DEPTH(4), .PTR_WIDTH(2), .COUNT_WIDTH(3)) u_aw (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (aw_in_valid[e]),
                .push_data   (aw_in_addr[e*26 +: 26]),
                .pop         (aw_pop[e]),
                .head        (aw_head[e*26 +: 26]),
                .count       (aw_count[e*3 +: 3])
            );

            fsp_fifo #(.WIDTH(64), .DEPTH(8), .PTR_WIDTH(3), .COUNT_WIDTH(4)) u_w (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .push        (w_in_valid[e]),
                .push_data   (w_in_data[e*64 +: 64]),
                .pop         (w_pop[e]),
                .head        (w_head[e*64 +: 64]),
                .count       (w_count[e*4 +: 4])
            );

            // An engine's write burst is offered once four of its beats are
            // here, and the rest pass as they arrive. Ready holds up to four
            // queued beats, so the fourth always comes. The arbiters read
            // the requests from registers, set from the next counts, so that
            // they follow the counts in the same cycle.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    eng_ar_ready[e]  <= 1'b0;
                    eng_aw_ready[e]  <= 1'b0;
                    eng_w_ready[e]   <= 1'b0;
                    ar_waiting[e]    <= 1'b0;
                    write_waiting[e] <= 1'b0;
                end else begin
                    eng_ar_ready[e]  <= ar_next == 3'd0;
                    eng_aw_ready[e]  <= aw_next == 3'd0;
                    eng_w_ready[e]   <= w_next <= 4'd4;
                    ar_waiting[e]    <= ar_next != 3'd0;
                    write_waiting[e] <= (aw_next != 3'd0) && (w_next >= 4'd4);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read address arbiter
    // ------------------------------------------------------------------------
    reg  [1:0] ar_last;
    reg  [1:0] ar_choice;
    reg  [1:0] ar_index;
    reg        ar_found;
    integer    i;

    always @(*) begin
        ar_choice = ar_last;
        ar_found  = 1'b0;
        for (i = 1; i <= 4; i = i + 1) begin
            ar_index = ar_last + i[1:0];
            if (!ar_found && ar_waiting[ar_index]) begin
                ar_choice = ar_index;
                ar_found  = 1'b1;
            end
        end
    end

    // A request is taken only while the port register is empty, so that
    // m_axi_arready loads m_axi_arvalid alone. The cycle this leaves after
    // each transfer is covered by the beats of the bursts ahead.
    wire        ar_take     = !m_axi_arvalid && ar_found;
    wire [34:0] ar_selected = ar_head[ar_choice*35 +: 35];

    assign ar_pop = ar_take ? (4'b0001 << ar_choice) : 4'b0000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            ar_last       <= 2'd3;
        end else begin
            m_axi_arvalid <= m_axi_arvalid ? !m_axi_arready : ar_found;
            if (ar_take)
                ar_last <= ar_choice;
        end
    end

    // The port registers stay on the tree of clk: gated trees of their own
    // along the port strip overflowed its horizontal tracks.
    always @(posedge clk) begin
        if (ar_take) begin
            m_axi_arid   <= {2'b00, ar_choice};
            m_axi_araddr <= {ar_selected[29:0], 2'b00};
            m_axi_arlen  <= {4'd0, ar_selected[33:30]};
            m_axi_arsize <= ar_selected[34] ? 3'd2 : 3'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Write arbiter
    // ------------------------------------------------------------------------
    // A burst is granted whole: its address, then its beats from the same
    // source, before the next source is chosen. The frame writer's bursts
    // are complete in its buffer when offered.
    reg  [2:0] wr_last;
    reg  [2:0] wr_choice;
    reg  [3:0] wr_index;
    reg        wr_found;
    reg  [7:0] wr_waiting;
    reg        w_busy;
    reg  [2:0] w_source;
    reg  [2:0] w_remaining;
    reg        w_skid_valid;
    integer    j;

    always @(*) begin
        wr_waiting = {3'b000, fw_request, write_waiting};
        wr_choice  = wr_last;
        wr_found   = 1'b0;
        for (j = 1; j <= 5; j = j + 1) begin
            wr_index = {1'b0, wr_last} + j[3:0];
            if (wr_index >= 4'd5)
                wr_index = wr_index - 4'd5;
            if (!wr_found && wr_waiting[wr_index[2:0]]) begin
                wr_choice = wr_index[2:0];
                wr_found  = 1'b1;
            end
        end
    end

    // As on the read channel, an address is granted only while the port
    // register is empty. Grants are at least three cycles apart, because a
    // burst's beats come first.
    wire wr_grant = !m_axi_awvalid && !w_busy && wr_found;
    wire w_has    = (w_source == 3'd4) || (w_count[w_source[1:0]*4 +: 4] != 4'd0);
    wire w_take   = w_busy && !w_skid_valid && w_has;

    wire [25:0] wr_addr = (wr_choice == 3'd4) ? fw_addr : aw_head[wr_choice[1:0]*26 +: 26];
    wire [2:0]  wr_len  = (wr_choice == 3'd4) ? fw_len : 3'd7;

    assign fw_grant = wr_grant && (wr_choice == 3'd4);
    assign aw_pop   = (wr_grant && !wr_choice[2]) ? (4'b0001 << wr_choice[1:0]) : 4'b0000;
    assign fw_pop   = w_take && (w_source == 3'd4);
    assign w_pop    = (w_take && !w_source[2]) ? (4'b0001 << w_source[1:0]) : 4'b0000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            wr_last       <= 3'd4;
            w_busy        <= 1'b0;
            w_source      <= 3'd0;
            w_remaining   <= 3'd0;
        end else begin
            m_axi_awvalid <= m_axi_awvalid ? !m_axi_awready : wr_grant;

            if (wr_grant) begin
                wr_last     <= wr_choice;
                w_busy      <= 1'b1;
                w_source    <= wr_choice;
                w_remaining <= wr_len;
            end else if (w_take) begin
                w_remaining <= w_remaining - 1'b1;
                if (w_remaining == 3'd0)
                    w_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (wr_grant) begin
            m_axi_awid   <= {1'b0, wr_choice};
            m_axi_awaddr <= {wr_addr, 6'd0};
            m_axi_awlen  <= {5'd0, wr_len};
        end
    end

    // ------------------------------------------------------------------------
    // Write data slice
    // ------------------------------------------------------------------------
    // Beats follow each other in every cycle, so a beat taken while the port
    // is held waits in the skid register, and the arbiter takes the next
    // one only while that register is empty. m_axi_wready arrives late and
    // far from m_axi_wdata, so it only chooses between the two next states
    // of the port registers, which are kept as wires through synthesis.
    reg [64:0] w_skid_word;

    wire [63:0] w_data       = (w_source == 3'd4) ? fw_data : w_head[w_source[1:0]*64 +: 64];
    wire [64:0] w_word       = {w_remaining == 3'd0, w_data};
    wire        w_next_valid = w_skid_valid || w_take;
    wire [64:0] w_next_word  = w_skid_valid ? w_skid_word : w_word;
    (* keep *) wire [63:0] w_moved_data = w_next_valid ? w_next_word[63:0] : m_axi_wdata;
    (* keep *) wire [63:0] w_held_data  = (w_next_valid && !m_axi_wvalid) ? w_next_word[63:0] : m_axi_wdata;
    wire        w_next_last  = w_next_valid && w_next_word[64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_wvalid <= 1'b0;
            m_axi_wlast  <= 1'b0;
            w_skid_valid <= 1'b0;
        end else begin
            m_axi_wvalid <= m_axi_wready ? w_next_valid : (m_axi_wvalid || w_next_valid);
            m_axi_wlast  <= (m_axi_wready || !m_axi_wvalid) ? w_next_last : m_axi_wlast;
            w_skid_valid <= m_axi_wready ? 1'b0 : (m_axi_wvalid && w_next_valid);
        end
    end

    always @(posedge clk) begin
        if (w_take)
            w_skid_word <= w_word;

        m_axi_wdata <= m_axi_wready ? w_moved_data : w_held_data;
    end

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------
    reg       b_in_valid;
    reg [3:0] b_in_id;
    reg [1:0] b_in_resp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            b_in_valid   <= 1'b0;
            eng_b_valid  <= 4'h0;
            fw_response  <= 1'b0;
            write_error  <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            b_in_valid   <= m_axi_bvalid && m_axi_bready;
            eng_b_valid  <= (b_in_valid && b_in_id[3:2] == 2'b00) ? (4'b0001 << b_in_id[1:0]) : 4'h0;
            fw_response  <= b_in_valid && (b_in_id == 4'd4);
            write_error  <= b_in_valid && (b_in_resp != 2'b00);
        end
    end

    always @(posedge clk) begin
        b_in_id   <= m_axi_bid;
        b_in_resp <= m_axi_bresp;
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    // Ready only while four more transfers fit
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_credit_check
            assert property (@(posedge clk) disable iff (!checking)
                eng_ar_ready[e] |-> ar_count[e*3 +: 3] == 3'd0);

            assert property (@(posedge clk) disable iff (!checking)
                eng_aw_ready[e] |-> aw_count[e*3 +: 3] == 3'd0);

            assert property (@(posedge clk) disable iff (!checking)
                eng_w_ready[e] |-> w_count[e*4 +: 4] <= 4'd4);

            // Requests as their queues' counts give them
            assert property (@(posedge clk) disable iff (!checking)
                ar_waiting[e] == (ar_count[e*3 +: 3] != 3'd0));

            assert property (@(posedge clk) disable iff (!checking)
                write_waiting[e] == ((aw_count[e*3 +: 3] != 3'd0) && (w_count[e*4 +: 4] >= 4'd4)));
        end
    endgenerate
`endif

endmodule
