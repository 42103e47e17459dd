// ============================================================================
// fsp_write_back_index.sv : write-back queue indices stay in range
// ============================================================================

module fsp_write_back_index (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] queue_write,
    input  wire [1:0] queue_read,
    input  wire [2:0] queue_count,
    input  wire [2:0] in_flight,
    input  wire       data_valid,
    input  wire       data_grant
);

    // Reset at start
    // The reset is free after the first cycle, so the proof also holds for a
    // reset at any later cycle.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end

    // Queue places
    always @* begin
        read_index:  assert (queue_read <= 2'd2);
        write_index: assert (queue_write <= 2'd2);
        count_limit: assert (queue_count <= 3'd3);
    end

    // Beats held and in flight
    // Reads stop at three pending beats. With this sum every property holds
    // by induction over one cycle, where the count alone needs four.
    wire [3:0] pending_beats;

    assign pending_beats = {1'b0, queue_count} + {3'd0, in_flight[0]} + {3'd0, in_flight[1]} + {3'd0, in_flight[2]};

    always @* begin
        pending_limit: assert (pending_beats <= 4'd3);
    end

    // Reach
    always @* begin
        full_queue: cover (queue_count == 3'd3);
        read_wrap:  cover (data_grant && (queue_read == 2'd2));
        write_wrap: cover (data_valid && (queue_write == 2'd2));
    end

endmodule

bind fsp_write_back fsp_write_back_index u_index (.*);
