// ============================================================================
// fsp_tb_gate_monitor.sv : clock gate checks in functional cycles after reset
// ============================================================================

`timescale 1ns/1ps

// Design ports as the outermost design of the run drives them
package fsp_tb_gate_mode;

    int      level         = 0;
    bit      reset_low     = 1'b1;
    bit      scan_high     = 1'b1;
    bit      reset_seen    = 1'b0;
    realtime changed_ns    = 0.0;
    realtime clock_rise_ns = -1.0;

    function automatic void claim(input int watcher_level);
        if (watcher_level > level)
            level = watcher_level;
    endfunction

    // A cycle counts when reset has acted and rst_n and scan_mode held
    // their functional levels from before its rising edge
    function automatic bit functional(input realtime rise_ns);
        return reset_seen && !reset_low && !scan_high && changed_ns < rise_ns;
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Mode watcher, one per design instance
// ----------------------------------------------------------------------------

module fsp_tb_gate_mode_watch #(
    parameter int LEVEL = 1
) (
    input wire clk,
    input wire rst_n,
    input wire scan_mode
);

    import fsp_tb_gate_mode::*;

    initial claim(LEVEL);

    // Only the outermost design drives the mode
    always @(clk or rst_n or scan_mode) begin
        if (LEVEL == level) begin
            if ((rst_n !== 1'b1) != reset_low || (scan_mode !== 1'b0) != scan_high) begin
                reset_low  = (rst_n !== 1'b1);
                scan_high  = (scan_mode !== 1'b0);
                changed_ns = $realtime;
            end
        end
    end

    always @(posedge clk) begin
        if (LEVEL == level) begin
            clock_rise_ns = $realtime;
            if (rst_n !== 1'b1)
                reset_seen = 1'b1;
        end
    end

endmodule

bind esposende_fsp fsp_tb_gate_mode_watch #(.LEVEL(2)) u_gate_mode_watch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode)
);

bind fsp_engine fsp_tb_gate_mode_watch #(.LEVEL(1)) u_gate_mode_watch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode)
);

// ----------------------------------------------------------------------------
// Gate monitor, one per clock gate cell
// ----------------------------------------------------------------------------

module fsp_tb_gate_monitor (
    input wire CLK,
    input wire GATE,
    input wire SCE,
    input wire GCLK
);

    import fsp_tb_gate_mode::*;

    longint  judged    = 0;
    longint  closed    = 0;
    longint  passed    = 0;
    realtime rise_ns   = 0.0;
    bit      gate_low  = 1'b0;
    bit      test_high = 1'b0;
    bit      gclk_rose = 1'b0;

    // What the latch holds from this edge on
    always @(posedge CLK) begin
        rise_ns   = $realtime;
        gate_low  = (GATE === 1'b0);
        test_high = (SCE !== 1'b0);
    end

    always @(posedge GCLK)
        gclk_rose = 1'b1;

    // Judged once the high phase is over, clear of the edges of the mode ports
    always @(negedge CLK) begin
        if (functional(rise_ns)) begin
            judged++;
            if (clock_rise_ns != rise_ns)
                $error("clock pin rose at %.3f ns, apart from the design clock at %.3f ns",
                       rise_ns, clock_rise_ns);
            if (test_high)
                $error("test enable high at %.3f ns with scan_mode low", rise_ns);
            if (gate_low) begin
                closed++;
                if (gclk_rose) begin
                    passed++;
                    $error("clock edge at %.3f ns passed a closed gate", rise_ns);
                end
            end
        end
        gclk_rose = 1'b0;
    end

    final begin
        $display("gate %m: %0d of %0d functional cycles closed, %0d edges passed while closed",
                 closed, judged, passed);
        if (judged > 0 && closed == 0)
            $error("never closed in %0d functional cycles", judged);
    end

endmodule

bind sg13g2_slgcp_1 fsp_tb_gate_monitor u_gate_monitor (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
);
