// ============================================================================
// fsp_write_back.v : persisted rows to the write channels
// ============================================================================

module fsp_write_back (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        go,
    output reg         done,

    output wire        persist_read,
    output wire [7:0]  persist_addr,
    input  wire [63:0] persist_rdata,

    input  wire        w_ready,
    output reg         w_valid,
    output reg  [63:0] w_data,
    output reg         w_last
);

    reg         busy;
    reg  [8:0]  read_words;
    reg  [8:0]  sent_words;

    // ------------------------------------------------------------------------
    // Row reads
    // ------------------------------------------------------------------------

    // Three places cover the reads in flight, so a beat always has a place
    // when its data returns three cycles after the request. A place comes
    // round every five cycles, more than the credit limit of one beat in two.
    reg  [63:0] queue [0:2];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    reg  [2:0]  in_flight;
    wire [2:0]  pending;
    wire        data_valid;
    wire        data_request;
    wire        data_grant;
    wire        gated_clk;

    assign pending      = queue_count + {2'd0, in_flight[0]} + {2'd0, in_flight[1]} + {2'd0, in_flight[2]};
    assign persist_read = busy & ~read_words[8] & (pending < 3'd3);
    assign persist_addr = read_words[7:0];
    assign data_valid   = in_flight[2];

    fsp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (data_valid)
            queue[queue_write] <= persist_rdata;
    end

    // The top holds a burst until its address has come, so the data needs
    // no wait for the address sequencer.
    assign data_request = busy & (queue_count != 3'd0);

    fsp_engine_credit u_data_credit (
        .clk     (clk),
        .rst_n   (rst_n),
        .ready   (w_ready),
        .request (data_request),
        .grant   (data_grant)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_last  <= 1'b0;
        end else begin
            w_valid <= data_grant;
            if (data_grant)
                w_last <= (sent_words[2:0] == 3'd7);
        end
    end

    always @(posedge clk) begin
        if (data_grant)
            w_data <= queue[queue_read];
    end

    // ------------------------------------------------------------------------
    // Progress
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            read_words   <= 9'd0;
            sent_words   <= 9'd0;
            queue_write  <= 2'd0;
            queue_read   <= 2'd0;
            queue_count  <= 3'd0;
            in_flight    <= 3'd0;
            done         <= 1'b0;
        end else begin
            done      <= 1'b0;
            in_flight <= {in_flight[1:0], persist_read};
            if (go & ~busy & ~done) begin
                busy         <= 1'b1;
                read_words   <= 9'd0;
                sent_words   <= 9'd0;
            end
            if (persist_read)
                read_words <= read_words + 9'd1;
            if (data_valid)
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            if (data_grant) begin
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
                sent_words <= sent_words + 9'd1;
                if (sent_words == 9'd255) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
            queue_count <= queue_count + {2'd0, data_valid} - {2'd0, data_grant};
        end
    end

endmodule
