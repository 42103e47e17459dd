// ============================================================================
// fsp_read_latency_check.sv : read beat to engine SRAM write bound
// ============================================================================

`timescale 1ns/1ps

module fsp_read_latency_check;

    import fsp_tb_case::*;

    // The top-level bench drives the design; this module watches its pins
    esposende_fsp_tb bench ();

    int     bound;
    int     worst;
    int     beats_seen;
    int     beats_matched;
    int     late;
    longint edges;
    realtime last_edge_time;

    // Beats accepted at the boundary and not yet found in an SRAM
    longint pending_edge [0:3][$];
    logic [63:0] pending_data [0:3][$];
    bit     pending_narrow [0:3][$];

    // Transfer size of each outstanding read burst, by ID
    bit     burst_narrow [0:3][$];
    int     burst_beats  [0:3][$];
    int     beat_count   [0:3];

    initial begin
        bound = 5;
        void'($value$plusargs("bound=%d", bound));
        worst = 0;
        beats_seen = 0;
        beats_matched = 0;
        late = 0;
        edges = 0;
        for (int e = 0; e < 4; e++)
            beat_count[e] = 0;
    end

    // ------------------------------------------------------------------------
    // Edge count
    // ------------------------------------------------------------------------

    function automatic longint edge_now();
        return ($realtime == last_edge_time) ? edges : edges + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Beats at the boundary
    // ------------------------------------------------------------------------

    always @(posedge bench.clk) begin
        edges++;
        last_edge_time = $realtime;
        if (!bench.rst_n) begin
            for (int e = 0; e < 4; e++) begin
                pending_edge[e].delete();
                pending_data[e].delete();
                pending_narrow[e].delete();
                burst_narrow[e].delete();
                burst_beats[e].delete();
                beat_count[e] = 0;
            end
        end else begin
            if (bench.m_axi_arvalid && bench.m_axi_arready && bench.m_axi_arid < 4) begin
                burst_narrow[bench.m_axi_arid].push_back(bench.m_axi_arsize == 3'd2);
                burst_beats[bench.m_axi_arid].push_back(int'(bench.m_axi_arlen) + 1);
            end
            if (bench.m_axi_rvalid && bench.m_axi_rready && bench.m_axi_rid < 4) begin
                int id;
                id = int'(bench.m_axi_rid);
                if (burst_narrow[id].size() > 0) begin
                    pending_edge[id].push_back(edges);
                    pending_data[id].push_back(bench.m_axi_rdata);
                    pending_narrow[id].push_back(burst_narrow[id][0]);
                    beats_seen++;
                    beat_count[id]++;
                    if (beat_count[id] == burst_beats[id][0]) begin
                        void'(burst_narrow[id].pop_front());
                        void'(burst_beats[id].pop_front());
                        beat_count[id] = 0;
                    end
                end
            end
            for (int e = 0; e < 4; e++) begin
                if (pending_edge[e].size() > 0 && edges - pending_edge[e][0] > bound) begin
                    late++;
                    if (late <= 8)
                        $display("BENCH FAIL beat of ID %0d accepted at edge %0d (0x%016x) not in an SRAM of engine %0d within %0d edges",
                                 e, pending_edge[e][0], pending_data[e][0], e, bound);
                    if (late == 1)
                        $error("read beat later than the bound");
                    void'(pending_edge[e].pop_front());
                    void'(pending_data[e].pop_front());
                    void'(pending_narrow[e].pop_front());
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM writes
    // ------------------------------------------------------------------------

    function automatic void sram_write(int engine, bit narrow, logic [63:0] data, logic [63:0] mask);
        longint now;
        now = edge_now();
        for (int i = 0; i < pending_edge[engine].size() && i < 6; i++) begin
            bit match;
            if (pending_narrow[engine][i] != narrow)
                continue;
            if (narrow)
                match = (data[31:0] == pending_data[engine][i][31:0]) ||
                        (data[31:0] == pending_data[engine][i][63:32]);
            else
                match = ((data ^ pending_data[engine][i]) & mask) == 64'd0;
            if (match) begin
                int latency;
                latency = int'(now - pending_edge[engine][i]);
                if (latency > worst)
                    worst = latency;
                beats_matched++;
                pending_edge[engine].delete(i);
                pending_data[engine].delete(i);
                pending_narrow[engine].delete(i);
                return;
            end
        end
    endfunction

`define LATENCY_SRAM(ENGINE, NAME, NARROW) \
    always @(posedge bench.dut.u_engine``ENGINE``.u_sram_``NAME``.u_macro.A_CLK) \
        if (bench.dut.u_engine``ENGINE``.u_sram_``NAME``.u_macro.A_MEN === 1'b1 && \
            bench.dut.u_engine``ENGINE``.u_sram_``NAME``.u_macro.A_WEN === 1'b1) \
            sram_write(ENGINE, NARROW, 64'(bench.dut.u_engine``ENGINE``.u_sram_``NAME``.u_macro.A_DIN), \
                       64'(bench.dut.u_engine``ENGINE``.u_sram_``NAME``.u_macro.A_BM));

`define LATENCY_ENGINE(ENGINE) \
    `LATENCY_SRAM(ENGINE, template,  1'b1) \
    `LATENCY_SRAM(ENGINE, power,     1'b0) \
    `LATENCY_SRAM(ENGINE, window_a,  1'b0) \
    `LATENCY_SRAM(ENGINE, window_b,  1'b0) \
    `LATENCY_SRAM(ENGINE, persist_0, 1'b0) \
    `LATENCY_SRAM(ENGINE, persist_1, 1'b0)

    `LATENCY_ENGINE(0)
    `LATENCY_ENGINE(1)
    `LATENCY_ENGINE(2)
    `LATENCY_ENGINE(3)

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    final begin
        $display("latency: %0d beats, %0d found in an SRAM, worst %0d edges, bound %0d, %0d bench failures",
                 beats_seen, beats_matched, worst, bound, failures);
        if (late > 0 || beats_seen == 0 || beats_matched != beats_seen)
            $display("BENCH FAIL %0d beats later than %0d edges, %0d of %0d not found",
                     late, bound, beats_seen - beats_matched, beats_seen);
        else
            $display("BENCH PASS");
    end

endmodule
