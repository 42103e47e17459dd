// ============================================================================
// fsp_tb_axi_checker.sv : AXI4 protocol rules at the master port
// ============================================================================

`timescale 1ns/1ps

module fsp_tb_axi_checker
    import fsp_tb_case::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        armed,

    input  logic [3:0]  awid,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic [2:0]  awsize,
    input  logic [1:0]  awburst,
    input  logic        awvalid,
    input  logic        awready,
    input  logic [63:0] wdata,
    input  logic [7:0]  wstrb,
    input  logic        wlast,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [3:0]  bid,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [3:0]  arid,
    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic [1:0]  arburst,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [3:0]  rid,
    input  logic [63:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rlast,
    input  logic        rvalid,
    input  logic        rready
);

    // ------------------------------------------------------------------------
    // Outstanding transactions
    // ------------------------------------------------------------------------

    int          write_lengths [$];
    int          data_lengths  [$];
    int          data_beats;
    int          writes_open   [0:15];
    int          read_lengths  [0:15][$];
    int          read_beats    [0:15];

    logic        aw_held;
    logic        w_held;
    logic        ar_held;
    logic        r_held;
    logic        b_held;
    logic [50:0] aw_payload;
    logic [72:0] w_payload;
    logic [48:0] ar_payload;
    logic [70:0] r_payload;
    logic [5:0]  b_payload;

    wire  [50:0] aw_now = {awid, awaddr, awlen, awsize, awburst, 2'b00};
    wire  [72:0] w_now  = {wdata, wstrb, wlast};
    wire  [48:0] ar_now = {arid, araddr, arlen, arsize, arburst};
    wire  [70:0] r_now  = {rid, rdata, rresp, rlast};
    wire  [5:0]  b_now  = {bid, bresp};

    // ------------------------------------------------------------------------
    // Address rules
    // ------------------------------------------------------------------------

    function automatic void check_page(string channel, logic [31:0] address, int bytes);
        if ({20'd0, address[11:0]} + bytes > 4096)
            fail($sformatf("%s burst at 0x%08x of %0d bytes crosses a 4 KB boundary",
                           channel, address, bytes));
    endfunction

    function automatic void check_region(string channel, logic [31:0] address, int bytes);
        string fault;
        fault = region_fault(channel, address, bytes);
        if (fault != "")
            fail(fault);
    endfunction

    function automatic void check_write_address();
        if (awsize != 3'd3 || awburst != 2'd1)
            fail($sformatf("AWSIZE %0d AWBURST %0d, expected 3 and INCR", awsize, awburst));
        if (awaddr[2:0] != 3'd0)
            fail($sformatf("write address 0x%08x not aligned to 8 bytes", awaddr));
        if (awid > 4'd4)
            fail($sformatf("AWID %0d outside 0 to 4", awid));
        else if (awid < 4'd4 && awlen != 8'd7)
            fail($sformatf("persisted write with AWLEN %0d, expected 7", awlen));
        else if (awid == 4'd4 && awlen > 8'd7)
            fail($sformatf("frame writer burst with AWLEN %0d, more than 7", awlen));
        check_page("write", awaddr, 8 * (int'(awlen) + 1));
        check_region("write", awaddr, 8 * (int'(awlen) + 1));
    endfunction

    function automatic void check_read_address();
        if (arburst != 2'd1)
            fail($sformatf("ARBURST %0d, expected INCR", arburst));
        if (arid > 4'd3)
            fail($sformatf("ARID %0d outside 0 to 3", arid));
        if (arsize == 3'd2) begin
            if (arlen != 8'd3)
                fail($sformatf("template read with ARLEN %0d, expected 3", arlen));
            if (araddr[1:0] != 2'd0)
                fail($sformatf("template read address 0x%08x not aligned to 4 bytes", araddr));
        end else if (arsize == 3'd3) begin
            if (arlen > 8'd8)
                fail($sformatf("read with ARLEN %0d, more than 8", arlen));
            if (araddr[2:0] != 3'd0)
                fail($sformatf("read address 0x%08x not aligned to 8 bytes", araddr));
        end else begin
            fail($sformatf("ARSIZE %0d, expected 2 or 3", arsize));
        end
        check_page("read", araddr, (int'(arlen) + 1) << arsize);
        check_region("read", araddr, (int'(arlen) + 1) << arsize);
    endfunction

    // ------------------------------------------------------------------------
    // Handshake and ordering rules
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lengths.delete();
            data_lengths.delete();
            data_beats = 0;
            for (int id = 0; id < 16; id++) begin
                writes_open[id] = 0;
                read_lengths[id].delete();
                read_beats[id] = 0;
            end
            aw_held <= 1'b0;
            w_held  <= 1'b0;
            ar_held <= 1'b0;
            r_held  <= 1'b0;
            b_held  <= 1'b0;
        end else if (armed) begin

            // Valid held and payload stable until ready
            if (aw_held && (!awvalid || aw_now !== aw_payload))
                fail("AWVALID dropped or AW payload changed before AWREADY");
            if (w_held && (!wvalid || w_now !== w_payload))
                fail("WVALID dropped or W payload changed before WREADY");
            if (ar_held && (!arvalid || ar_now !== ar_payload))
                fail("ARVALID dropped or AR payload changed before ARREADY");
            if (r_held && (!rvalid || r_now !== r_payload))
                fail("RVALID dropped or R payload changed before RREADY");
            if (b_held && (!bvalid || b_now !== b_payload))
                fail("BVALID dropped or B payload changed before BREADY");
            aw_held    <= awvalid && !awready;
            w_held     <= wvalid && !wready;
            ar_held    <= arvalid && !arready;
            r_held     <= rvalid && !rready;
            b_held     <= bvalid && !bready;
            aw_payload <= aw_now;
            w_payload  <= w_now;
            ar_payload <= ar_now;
            r_payload  <= r_now;
            b_payload  <= b_now;

            // Write address and data in the same order
            if (awvalid && awready) begin
                check_write_address();
                write_lengths.push_back(int'(awlen) + 1);
                writes_open[awid]++;
            end
            if (wvalid && wready) begin
                if (wstrb != 8'hFF)
                    fail($sformatf("WSTRB 0x%02x, expected 0xFF", wstrb));
                data_beats++;
                if (wlast) begin
                    data_lengths.push_back(data_beats);
                    data_beats = 0;
                end else if (data_beats > 9) begin
                    fail("more than 9 write beats without WLAST");
                    data_beats = 0;
                end
            end
            while (write_lengths.size() > 0 && data_lengths.size() > 0) begin
                int expected;
                int seen;
                expected = write_lengths.pop_front();
                seen = data_lengths.pop_front();
                if (expected != seen)
                    fail($sformatf("write burst of %0d beats ended by WLAST after %0d", expected, seen));
            end
            if (write_lengths.size() > 0 && data_beats >= write_lengths[0] && data_lengths.size() == 0)
                fail($sformatf("no WLAST on beat %0d of a %0d-beat write burst", data_beats, write_lengths[0]));

            // Reads
            if (arvalid && arready) begin
                check_read_address();
                read_lengths[arid].push_back(int'(arlen) + 1);
            end
            if (rvalid && rready) begin
                if (read_lengths[rid].size() == 0) begin
                    fail($sformatf("read data for ID %0d with no read outstanding", rid));
                end else begin
                    read_beats[rid]++;
                    if (rlast !== (read_beats[rid] == read_lengths[rid][0]))
                        fail($sformatf("RLAST %0d on beat %0d of a %0d-beat read of ID %0d",
                                       rlast, read_beats[rid], read_lengths[rid][0], rid));
                    if (read_beats[rid] == read_lengths[rid][0]) begin
                        void'(read_lengths[rid].pop_front());
                        read_beats[rid] = 0;
                    end
                end
            end

            // Responses
            if (bvalid && bready) begin
                if (writes_open[bid] == 0)
                    fail($sformatf("write response for ID %0d with no write outstanding", bid));
                else
                    writes_open[bid]--;
            end
        end
    end

endmodule
