// ============================================================================
// fsp_engine_cadence_tb.sv : partition request cadence and load order
// ============================================================================

`timescale 1ns/1ps

module fsp_engine_cadence_tb;

    import fsp_engine_tb_reference::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int LANES          = 32;
    localparam int SEARCH_CYCLES  = 65536 / LANES;
    localparam int MAX_JOBS       = 32;
    localparam int MAX_FRAMES     = 8;
    localparam int AR_DEPTH       = 8;
    localparam int AW_DEPTH       = 8;
    localparam int W_DEPTH        = 16;
    localparam int CREDIT_SENDS   = 4;
    localparam int CREDIT_WINDOW  = 7;
    localparam int READ_OPENING   = 9;
    localparam int ROWS_PER_JOB   = 32;
    localparam int JOB_TIMEOUT    = 30000;
    localparam int RUN_TIMEOUT    = 200000;
    localparam int MAX_FAILS      = 8;
    localparam int NEVER          = 32'h7FFF_FFFF;
    localparam int CHANNEL_AR     = 0;
    localparam int CHANNEL_AW     = 1;

    // ------------------------------------------------------------------------
    // Clock and ports
    // ------------------------------------------------------------------------

    real         period_ns;
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;

    logic        job_valid = 1'b0;
    logic [4:0]  job_bx    = 5'd0;
    logic [3:0]  job_by    = 4'd0;

    logic [11:0] cfg_base       = 12'd0;
    logic [1:0]  cfg_bmode_cur  = 2'd0;
    logic [1:0]  cfg_bmode_prev = 2'd0;
    logic        cfg_parity     = 1'b0;
    logic [4:0]  cfg_width      = 5'd0;
    logic [3:0]  cfg_height     = 4'd0;
    logic [7:0]  cfg_alpha      = 8'd0;
    logic [15:0] cfg_weight     = 16'd0;
    logic        cfg_first      = 1'b0;

    wire         ar_valid;
    logic        ar_ready = 1'b0;
    wire  [29:0] ar_addr;
    wire  [3:0]  ar_len;
    wire         ar_narrow;
    logic        r_valid  = 1'b0;
    logic [63:0] r_data   = 64'd0;
    wire         aw_valid;
    logic        aw_ready = 1'b0;
    wire  [25:0] aw_addr;
    wire         w_valid;
    logic        w_ready  = 1'b0;
    wire  [63:0] w_data;
    wire         w_last;
    logic        b_valid  = 1'b0;
    wire         done_valid;

    logic        scan_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [3:0]  scan_in   = 4'd0;
    wire  [3:0]  scan_out;

    fsp_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .job_valid      (job_valid),
        .job_bx         (job_bx),
        .job_by         (job_by),
        .cfg_base       (cfg_base),
        .cfg_bmode_cur  (cfg_bmode_cur),
        .cfg_bmode_prev (cfg_bmode_prev),
        .cfg_parity     (cfg_parity),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_alpha      (cfg_alpha),
        .cfg_weight     (cfg_weight),
        .cfg_first      (cfg_first),
        .ar_valid       (ar_valid),
        .ar_ready       (ar_ready),
        .ar_addr        (ar_addr),
        .ar_len         (ar_len),
        .ar_narrow      (ar_narrow),
        .r_valid        (r_valid),
        .r_data         (r_data),
        .aw_valid       (aw_valid),
        .aw_ready       (aw_ready),
        .aw_addr        (aw_addr),
        .w_valid        (w_valid),
        .w_ready        (w_ready),
        .w_data         (w_data),
        .w_last         (w_last),
        .b_valid        (b_valid),
        .done_valid     (done_valid),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // The main period comes from the constraints, through make or sign-off
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            $fatal(1, "no +period_ns given");
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    typedef enum int {
        READ_TEMPLATE,
        READ_POWER,
        READ_WINDOW,
        READ_WARP,
        READ_STRAY
    } read_kind_e;

    typedef struct {
        longint     address;
        int         beats;
        bit         narrow;
        int         job;
        read_kind_e kind;
        int         row;
        int         ready;
    } read_t;

    typedef struct {
        longint address;
        int     job;
        int     row;
        int     beats;
    } burst_t;

    typedef struct {
        int      bx;
        int      by;
        int      frame;
        winner_t win;
        int      taken;
        int      template_reads;
        int      window_reads;
        int      window_rows;
        int      power_reads;
        int      warp_reads;
        int      rows_written;
        int      responses;
        int      loads_landed;
        int      warp_first;
        int      template_end;
        int      window_end;
        bit      order_checked;
    } job_t;

    // Credit window of one request channel, newest send in bit 0
    typedef struct packed {
        logic [CREDIT_WINDOW-1:0] sent;
        logic [1:0]               ready;
    } credit_t;

    string       run_name;
    string       test_name;
    int unsigned seed          = 0;
    int unsigned rng_state     = 0;
    int          cycle         = 0;
    int          fail_count    = 0;

    frame_t      frames [MAX_FRAMES];
    int          frame_count   = 0;
    int          cfg_frame     = 0;

    job_t        jobs        [MAX_JOBS];
    bit          template_seen [MAX_JOBS][16];
    bit          power_seen  [MAX_JOBS][32];
    bit          window_seen [MAX_JOBS][48];
    bit          warp_seen   [MAX_JOBS][32];
    bit          row_written [MAX_JOBS][32];
    int          expected    [MAX_JOBS][32][32];
    int          job_count     = 0;
    int          held [$];
    int          pending [$];
    int          pending_frame [$];

    read_t       ar_fifo [$];
    read_t       reads_issued [$];
    int          read_beat     = 0;
    burst_t      bursts_open [$];
    logic [64:0] write_beats [$];
    int          burst_job [$];
    int          aw_fifo_count = 0;
    int          w_fifo_count  = 0;
    int          aw_drained    = 0;
    int          w_drained     = 0;
    int          responses_due [$];
    int          responses_made = 0;

    // Memory behaviour of the run
    int          read_latency_min = 40;
    int          read_latency_max = 60;
    int          template_delay   = 0;
    int          ar_drain_pct     = 100;
    int          aw_drain_pct     = 100;
    int          w_drain_pct      = 100;
    int          response_latency = 10;

    // Values for the next cycle, driven at the falling edge
    bit          job_valid_next = 0;
    logic [4:0]  job_bx_next    = 0;
    logic [3:0]  job_by_next    = 0;
    int          job_next_id    = 0;
    bit          r_valid_next   = 0;
    logic [63:0] r_data_next    = 0;
    bit          b_valid_next   = 0;
    bit          ar_ready_next  = 0;
    bit          aw_ready_next  = 0;
    bit          w_ready_next   = 0;

    // Cadence state
    credit_t     credits [2];
    int          aw_in_job      = 0;
    int          read_opening   = 0;
    bit          opening_armed  = 0;
    int          openings_seen  = 0;
    int          aw_checked     = 0;
    logic [29:0] ar_addr_last;
    logic [3:0]  ar_len_last;
    logic        ar_narrow_last;
    logic [25:0] aw_addr_last;
    logic [63:0] w_data_last;
    logic        w_last_last;
    bit          outputs_known  = 0;
    int          order_worst    = NEVER;
    int          window_ends    = 0;
    int          windows_ahead  = 0;

    // ------------------------------------------------------------------------
    // Random numbers and verdict
    // ------------------------------------------------------------------------

    function automatic int unsigned random_word();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        if (high <= low)
            return low;
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit chance(input int pct);
        return int'(random_word() % 100) < pct;
    endfunction

    task automatic finish_run();
        if (fail_count > 0) begin
            $display("%s: %0d failures", run_name, fail_count);
            $error("fsp_engine_cadence_tb: %s failed", run_name);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    task automatic fail(input string reason);
        $display("BENCH FAIL %s: %s (cycle %0d)", run_name, reason, cycle);
        fail_count++;
        if (fail_count >= MAX_FAILS)
            finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Frames and jobs
    // ------------------------------------------------------------------------

    function automatic frame_t new_frame(input int number, input int base, input int unsigned frame_seed);
        frame_t f;
        f.seed          = frame_seed;
        f.number        = number;
        f.width_m1      = 3;
        f.height_m1     = 3;
        f.base          = base;
        f.bmode_cur     = number % 3;
        f.bmode_prev    = (number + 2) % 3;
        f.parity        = number % 2;
        f.alpha         = 192;
        f.weight        = 16'h8000;
        f.first         = (number == 0);
        f.scene         = SCENE_MOTION;
        f.motion_y      = 0;
        f.motion_x      = 0;
        f.noise         = 2;
        f.uniform       = 128;
        f.diagonal      = 0;
        f.power_level   = LEVEL_RANDOM;
        f.persist_level = LEVEL_RANDOM;
        return f;
    endfunction

    function automatic int add_frame(input frame_t f);
        frames[frame_count] = f;
        frame_count++;
        return frame_count - 1;
    endfunction

    function automatic void queue_job(input int frame, input int bx, input int by);
        pending.push_back(32 * by + bx);
        pending_frame.push_back(frame);
    endfunction

    task automatic prepare_job(input int j, input int frame, input int bx, input int by);
        frame_t f;
        f = frames[frame];
        jobs[j].bx             = bx;
        jobs[j].by             = by;
        jobs[j].frame          = frame;
        jobs[j].win            = search(f, bx, by);
        jobs[j].taken          = NEVER;
        jobs[j].template_reads = 0;
        jobs[j].window_reads   = 0;
        jobs[j].power_reads    = 0;
        jobs[j].warp_reads     = 0;
        jobs[j].rows_written   = 0;
        jobs[j].responses      = 0;
        jobs[j].loads_landed   = 0;
        jobs[j].warp_first     = NEVER;
        jobs[j].window_rows    = 0;
        jobs[j].template_end   = NEVER;
        jobs[j].window_end     = -1;
        jobs[j].order_checked  = 1'b0;
        for (int i = 16 * by - 16; i < 16 * by + 32; i++)
            if (i >= 0 && i < height(f) / 2 && !f.first) begin
                jobs[j].window_rows++;
                jobs[j].window_end = i - 16 * by + 16;
            end
        for (int r = 0; r < 16; r++)
            template_seen[j][r] = 1'b0;
        for (int r = 0; r < 48; r++)
            window_seen[j][r] = 1'b0;
        /*verilator unroll_disable*/
        for (int r = 0; r < 32; r++) begin
            power_seen[j][r]  = 1'b0;
            warp_seen[j][r]   = 1'b0;
            row_written[j][r] = 1'b0;
            /*verilator unroll_disable*/
            for (int c = 0; c < 32; c++)
                expected[j][r][c] = block_pixel(f, jobs[j].win, bx, by, r, c);
        end
    endtask

    task automatic send_job();
        int j;
        int place;
        int frame;
        if (job_count >= MAX_JOBS) begin
            fail("too many jobs for the bench");
            return;
        end
        place = pending.pop_front();
        frame = pending_frame.pop_front();
        j = job_count;
        job_count++;
        prepare_job(j, frame, place % 32, place / 32);

        // A job into an empty engine opens with an unbroken run of requests
        if (held.size() == 0 && reads_issued.size() == 0 && ar_fifo.size() == 0 && read_opening == 0) begin
            opening_armed = 1'b1;
            openings_seen++;
        end

        held.push_back(j);
        job_valid_next = 1'b1;
        job_bx_next    = 5'(place % 32);
        job_by_next    = 4'(place / 32);
        job_next_id    = j;
    endtask

    task automatic complete_job(input int j);
        frame_t f;
        int     loads_done;
        f = frames[jobs[j].frame];
        if (jobs[j].responses != ROWS_PER_JOB)
            fail($sformatf("job %0d: done_valid after %0d of 32 write responses", j, jobs[j].responses));
        if (jobs[j].rows_written != ROWS_PER_JOB)
            fail($sformatf("job %0d: done_valid after %0d of 32 rows written", j, jobs[j].rows_written));
        if (jobs[j].power_reads != 32)
            fail($sformatf("job %0d: %0d of 32 power rows read", j, jobs[j].power_reads));
        if (f.first) begin
            $display("job %0d block (%0d,%0d) frame %0d first: done after %0d cycles", j, jobs[j].bx, jobs[j].by,
                     f.number, cycle - jobs[j].taken);
            return;
        end
        if (jobs[j].template_reads != 16 || jobs[j].window_reads != jobs[j].window_rows || jobs[j].warp_reads != 32)
            fail($sformatf("job %0d: rows read: template %0d of 16, window %0d of %0d, warp %0d of 32", j,
                           jobs[j].template_reads, jobs[j].window_reads, jobs[j].window_rows, jobs[j].warp_reads));
        if (!jobs[j].order_checked)
            fail($sformatf("job %0d: window row %0d never held to template row 15", j, jobs[j].window_end));

        // The search reads every template and window row, so its result can
        // come no sooner than a whole search after the last of them landed.
        loads_done = jobs[j].loads_landed;
        if (jobs[j].warp_first - loads_done < order_worst)
            order_worst = jobs[j].warp_first - loads_done;
        if (jobs[j].warp_first - loads_done < SEARCH_CYCLES)
            fail($sformatf("job %0d: first warp request %0d cycles after its last template or window beat, search takes %0d",
                           j, jobs[j].warp_first - loads_done, SEARCH_CYCLES));
        $display("job %0d block (%0d,%0d) frame %0d: winner (%0d,%0d), done after %0d cycles, warp %0d cycles after the loads",
                 j, jobs[j].bx, jobs[j].by, f.number, jobs[j].win.dy, jobs[j].win.dx, cycle - jobs[j].taken,
                 jobs[j].warp_first - loads_done);
    endtask

    // ------------------------------------------------------------------------
    // Frame store
    // ------------------------------------------------------------------------

    // Finds the held job and row that a read request serves
    task automatic classify_read(inout read_t rd);
        frame_t  f;
        buffer_e kind;
        int      index;
        int      line;
        int      column;
        int      row;
        int      bx;
        int      by;
        int      first_column;
        bit      odd;

        f       = frames[cfg_frame];
        rd.job  = -1;
        rd.kind = READ_STRAY;
        decode(f, rd.address, kind, index, line, column);
        foreach (held[h]) begin
            bx = jobs[held[h]].bx;
            by = jobs[held[h]].by;
            if (kind == BUFFER_BMODE && index == f.bmode_cur && rd.narrow && rd.beats == 4) begin
                row = line - 16 * by;
                if (row >= 0 && row < 16 && column == 16 * bx && !template_seen[held[h]][row]) begin
                    template_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].template_reads++;
                    rd.kind = READ_TEMPLATE;
                end
            end else if (kind == BUFFER_POWER && index == f.parity && !rd.narrow && rd.beats == 8) begin
                row = line - 32 * by;
                if (row >= 0 && row < 32 && column == 64 * bx && !power_seen[held[h]][row]) begin
                    power_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].power_reads++;
                    rd.kind = READ_POWER;
                end
            end else if (kind == BUFFER_BMODE && index == f.bmode_prev && !rd.narrow && !f.first) begin
                row          = line - 16 * by + 16;
                first_column = (bx == 0) ? 0 : 16 * bx - 16;
                if (row >= 0 && row < 48 && column == first_column && !window_seen[held[h]][row]) begin
                    window_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].window_reads++;
                    rd.kind = READ_WINDOW;
                end
            end else if (kind == BUFFER_PERSIST && index != f.parity && !rd.narrow && !f.first) begin
                odd = jobs[held[h]].win.dx & 1;
                row = line - 32 * by - 2 * jobs[held[h]].win.dy;
                if (row >= 0 && row < 32 && !warp_seen[held[h]][row] && rd.beats == (odd ? 9 : 8) &&
                    column == 2 * (32 * bx + 2 * jobs[held[h]].win.dx) - (odd ? 4 : 0)) begin
                    warp_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].warp_reads++;
                    if (jobs[held[h]].warp_first == NEVER)
                        jobs[held[h]].warp_first = cycle;
                    rd.kind = READ_WARP;
                end
            end
            if (rd.kind != READ_STRAY) begin
                rd.job = held[h];
                rd.row = row;
                return;
            end
        end
        fail($sformatf("read 0x%08h of %0d beats, narrow %0d: no held job needs it", rd.address, rd.beats, rd.narrow));
    endtask

    // Byte lanes that the beat does not carry hold noise
    function automatic logic [63:0] beat_data(input read_t rd, input int k);
        frame_t      f;
        longint      address;
        int          first_lane;
        int          last_lane;
        logic [63:0] data;
        f = frames[cfg_frame];
        if (rd.narrow) begin
            address    = rd.address + 4 * k;
            first_lane = int'(address & 7);
            last_lane  = first_lane + 3;
        end else begin
            address    = (k == 0) ? rd.address : ((rd.address & ~64'h7) + 8 * k);
            first_lane = int'(address & 7);
            last_lane  = 7;
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (lane >= first_lane && lane <= last_lane)
                data[8 * lane +: 8] = 8'(store_byte(f, (address & ~64'h7) + lane));
            else
                data[8 * lane +: 8] = 8'(random_word());
        end
        return data;
    endfunction

    task automatic classify_write(inout burst_t burst);
        frame_t  f;
        buffer_e kind;
        int      index;
        int      line;
        int      column;
        int      row;
        f         = frames[cfg_frame];
        burst.job = -1;
        decode(f, burst.address, kind, index, line, column);
        if (kind == BUFFER_PERSIST && index == f.parity) begin
            foreach (held[h]) begin
                row = line - 32 * jobs[held[h]].by;
                if (row >= 0 && row < 32 && column == 64 * jobs[held[h]].bx && !row_written[held[h]][row]) begin
                    row_written[held[h]][row] = 1'b1;
                    jobs[held[h]].rows_written++;
                    burst.job = held[h];
                    burst.row = row;
                    return;
                end
            end
        end
        fail($sformatf("write 0x%08h: no held job writes it", burst.address));
    endtask

    task automatic check_write_beat(input logic [63:0] data, input bit last);
        burst_t burst;
        int     got;
        int     column;
        burst = bursts_open[0];
        if (last != (burst.beats == 7))
            fail($sformatf("write 0x%08h beat %0d: w_last %0d", burst.address, burst.beats, last));
        if (burst.job >= 0) begin
            for (int lane = 0; lane < 4; lane++) begin
                column = 4 * burst.beats + lane;
                got    = int'(data[16 * lane +: 16]);
                if (got != expected[burst.job][burst.row][column])
                    fail($sformatf("job %0d row %0d column %0d: expected 0x%04h, got 0x%04h", burst.job, burst.row,
                                   column, expected[burst.job][burst.row][column], got));
            end
        end
        bursts_open[0].beats++;
        if (bursts_open[0].beats == 8)
            void'(bursts_open.pop_front());
    endtask

    // A beat may pass its address at the ports, so beats wait for their burst
    task automatic pair_writes();
        logic [64:0] beat;
        while (bursts_open.size() > 0 && write_beats.size() > 0) begin
            beat = write_beats.pop_front();
            check_write_beat(beat[63:0], beat[64]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Load order
    // ------------------------------------------------------------------------

    // The search of a job starts when its window's last row has landed, and
    // read data returns in request order. That row must therefore be
    // requested after template row 15 of the same job, or a template flag
    // raised early could start the search on a part-loaded template.
    task automatic check_load_order(input read_t rd);
        int j;
        j = rd.job;
        if (rd.kind == READ_TEMPLATE && rd.row == 15)
            jobs[j].template_end = cycle;
        if (rd.kind != READ_WINDOW || rd.row != jobs[j].window_end)
            return;

        jobs[j].order_checked = 1'b1;
        if (jobs[j].template_end == NEVER) begin
            fail($sformatf("job %0d: window row %0d requested before template row 15", j, rd.row));
            return;
        end
        window_ends++;

        // Held behind a job whose loads are all requested and whose warp
        // fetch has not begun, so it waited on that job's search
        foreach (held[h]) begin
            if (held[h] == j)
                break;
            if (jobs[held[h]].template_reads == 16 && jobs[held[h]].window_reads == jobs[held[h]].window_rows &&
                jobs[held[h]].warp_first == NEVER) begin
                windows_ahead++;
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Request cadence
    // ------------------------------------------------------------------------

    // A request leaves two edges after the ready that it took, and at most
    // four leave in any eight cycles. While the engine has requests waiting,
    // each one must leave at the first edge that this rule allows.
    function automatic bit credit_allows(input credit_t credit);
        return credit.ready[1] && $countones(credit.sent) < CREDIT_SENDS;
    endfunction

    task automatic check_cadence(input int channel, input bit sent, input bit waiting, input bit ready_now);
        bit      allowed;
        credit_t credit;
        string   name;
        credit  = credits[channel];
        name    = (channel == CHANNEL_AR) ? "ar" : "aw";
        allowed = credit_allows(credit);
        if (sent && !allowed)
            fail($sformatf("%s_valid beyond the credit rule", name));
        if (waiting && allowed && !sent)
            fail($sformatf("%s_valid late: the credit rule allowed a request at this edge", name));
        credit.sent       = {credit.sent[CREDIT_WINDOW-2:0], sent};
        credit.ready      = {credit.ready[0], ready_now};
        credits[channel] = credit;
    endtask

    // Request and data outputs hold between transfers
    task automatic check_hold();
        if (outputs_known) begin
            if (!ar_valid && (ar_addr !== ar_addr_last || ar_len !== ar_len_last || ar_narrow !== ar_narrow_last))
                fail($sformatf("ar_addr, ar_len or ar_narrow changed without ar_valid (0x%08h to 0x%08h)",
                               ar_addr_last, ar_addr));
            if (!aw_valid && aw_addr !== aw_addr_last)
                fail($sformatf("aw_addr changed without aw_valid (0x%07h to 0x%07h)", aw_addr_last, aw_addr));
            if (!w_valid && (w_data !== w_data_last || w_last !== w_last_last))
                fail("w_data or w_last changed without w_valid");
        end
        ar_addr_last   = ar_addr;
        ar_len_last    = ar_len;
        ar_narrow_last = ar_narrow;
        aw_addr_last   = aw_addr;
        w_data_last    = w_data;
        w_last_last    = w_last;
        outputs_known  = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Cycle model
    // ------------------------------------------------------------------------

    task automatic observe();
        read_t  rd;
        burst_t burst;

        if (!rst_n) begin
            outputs_known = 1'b0;
            return;
        end

        check_hold();

        // Addresses of a job leave without a break once its first has left
        check_cadence(CHANNEL_AW, aw_valid, aw_in_job != 0, aw_ready);
        if (aw_valid) begin
            aw_checked += (aw_in_job != 0);
            aw_in_job   = (aw_in_job + 1) % ROWS_PER_JOB;
        end

        // The first nine reads into an empty engine leave without a break
        if (ar_valid && opening_armed) begin
            opening_armed = 1'b0;
            read_opening  = 1;
            check_cadence(CHANNEL_AR, 1'b1, 1'b0, ar_ready);
        end else begin
            check_cadence(CHANNEL_AR, ar_valid, read_opening != 0, ar_ready);
            if (ar_valid && read_opening != 0)
                read_opening = (read_opening + 1) % READ_OPENING;
        end

        if (done_valid) begin
            if (held.size() == 0)
                fail("done_valid with no job held");
            else
                complete_job(held.pop_front());
        end

        if (ar_valid) begin
            if (ar_fifo.size() >= AR_DEPTH)
                fail("read request beyond the ar_ready credit");
            rd.address = longint'(ar_addr) << 2;
            rd.beats   = int'(ar_len) + 1;
            rd.narrow  = ar_narrow;
            classify_read(rd);
            if (rd.job >= 0)
                check_load_order(rd);
            ar_fifo.push_back(rd);
        end

        if (aw_valid) begin
            if (aw_fifo_count >= AW_DEPTH)
                fail("write request beyond the aw_ready credit");
            aw_fifo_count++;
            burst.address = longint'(aw_addr) << 6;
            burst.beats   = 0;
            classify_write(burst);
            burst_job.push_back(burst.job);
            bursts_open.push_back(burst);
        end

        if (w_valid) begin
            if (w_fifo_count >= W_DEPTH)
                fail("write beat beyond the w_ready credit");
            w_fifo_count++;
            write_beats.push_back({w_last, w_data});
        end
        pair_writes();

        if (held.size() > 0 && jobs[held[0]].taken != NEVER && cycle - jobs[held[0]].taken > JOB_TIMEOUT) begin
            fail($sformatf("job %0d: no done_valid after %0d cycles", held[0], JOB_TIMEOUT));
            finish_run();
        end
    endtask

    task automatic decide();
        read_t rd;
        int    job;

        job_valid_next = 1'b0;
        r_valid_next   = 1'b0;
        b_valid_next   = 1'b0;

        // Jobs, with cfg_ changed only while the engine holds none
        if (pending.size() > 0) begin
            if (pending_frame[0] != cfg_frame) begin
                if (held.size() == 0)
                    cfg_frame = pending_frame[0];
            end else if (held.size() < 2) begin
                send_job();
            end
        end

        // Read requests to the frame store, the newest still in the top's
        // input register. The opening of an empty engine runs at full credit.
        if (ar_fifo.size() > ar_valid && (read_opening != 0 || opening_armed || chance(ar_drain_pct))) begin
            rd       = ar_fifo.pop_front();
            rd.ready = cycle + random_range(read_latency_min, read_latency_max);
            if (rd.kind == READ_TEMPLATE && rd.row >= 8)
                rd.ready += template_delay;
            reads_issued.push_back(rd);
        end
        ar_ready_next = (AR_DEPTH - (ar_fifo.size() - ar_valid)) >= 4;

        // Read data in request order, one beat a cycle
        if (reads_issued.size() > 0 && reads_issued[0].ready <= cycle) begin
            rd           = reads_issued[0];
            r_valid_next = 1'b1;
            r_data_next  = beat_data(rd, read_beat);
            job          = rd.job;
            if (job >= 0 && (rd.kind == READ_TEMPLATE || rd.kind == READ_WINDOW))
                jobs[job].loads_landed = cycle + 1;
            read_beat++;
            if (read_beat == rd.beats) begin
                read_beat = 0;
                void'(reads_issued.pop_front());
            end
        end

        // Write requests, data and responses in request order
        if (aw_fifo_count > aw_valid && chance(aw_drain_pct)) begin
            aw_fifo_count--;
            aw_drained++;
        end
        if (w_fifo_count > w_valid && chance(w_drain_pct)) begin
            w_fifo_count--;
            w_drained++;
        end
        aw_ready_next = (AW_DEPTH - (aw_fifo_count - aw_valid)) >= 4;
        w_ready_next  = (W_DEPTH - (w_fifo_count - w_valid)) >= 4;
        while (responses_made < aw_drained && w_drained >= 8 * (responses_made + 1)) begin
            responses_due.push_back(cycle + response_latency);
            responses_made++;
        end
        if (responses_due.size() > 0 && responses_due[0] <= cycle) begin
            void'(responses_due.pop_front());
            job          = burst_job.pop_front();
            b_valid_next = 1'b1;
            if (job >= 0)
                jobs[job].responses++;
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        if (rst_n && job_valid)
            jobs[job_next_id].taken = cycle;
        observe();
        if (cycle > 10)
            decide();
        if (cycle > RUN_TIMEOUT) begin
            fail("watchdog: the run did not finish");
            finish_run();
        end
    end

    // Inputs change at the falling edge, clear of every sampling edge
    always @(negedge clk) begin
        frame_t f;
        f         = frames[cfg_frame];
        rst_n     = (cycle >= 10);
        job_valid = job_valid_next;
        job_bx    = job_bx_next;
        job_by    = job_by_next;
        r_valid   = r_valid_next;
        r_data    = r_data_next;
        b_valid   = b_valid_next;
        ar_ready  = ar_ready_next;
        aw_ready  = aw_ready_next;
        w_ready   = w_ready_next;

        cfg_base       = 12'(f.base);
        cfg_bmode_cur  = 2'(f.bmode_cur);
        cfg_bmode_prev = 2'(f.bmode_prev);
        cfg_parity     = 1'(f.parity);
        cfg_width      = 5'(f.width_m1);
        cfg_height     = 4'(f.height_m1);
        cfg_alpha      = 8'(f.alpha);
        cfg_weight     = 16'(f.weight);
        cfg_first      = f.first;
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 100) begin
            @(posedge clk);
            if (pending.size() == 0 && held.size() == 0 && ar_fifo.size() == 0 && reads_issued.size() == 0 &&
                responses_due.size() == 0 && bursts_open.size() == 0 && write_beats.size() == 0)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    // Write channels drain at random rates, so aw_ready falls in every phase
    // of the credit window
    task automatic run_cadence();
        frame_t f;
        int     k;
        aw_drain_pct     = random_range(25, 60);
        w_drain_pct      = random_range(40, 90);
        ar_drain_pct     = random_range(30, 80);
        read_latency_min = 40;
        read_latency_max = 40 + random_range(0, 30);
        response_latency = random_range(2, 20);

        f = new_frame(0, 12'h2C0 + seed, seed ^ 32'h0C0);
        k = add_frame(f);
        queue_job(k, 1, 2);
        wait_idle();

        f = new_frame(1, 12'h2C0 + seed, seed ^ 32'h0C1);
        f.motion_y = random_range(-9, 9);
        f.motion_x = random_range(-9, 9);
        f.alpha    = random_range(0, 255);
        k = add_frame(f);
        queue_job(k, 1, 1);
        wait_idle();
        queue_job(k, 2, 1);
        queue_job(k, 1, 2);
        queue_job(k, 2, 2);
        wait_idle();
        $display("%0d addresses held to the credit rule, %0d read openings", aw_checked, openings_seen);
        if (aw_checked < 4 * 31 || openings_seen < 3)
            fail("the run checked too few requests");
    endtask

    // The template's rows 8 to 15 come back long after its rows 0 to 7,
    // alone and with the next block's loads falling in a search
    task automatic run_late_template();
        frame_t f;
        int     k;
        template_delay   = 3 * SEARCH_CYCLES / 8;
        read_latency_min = 4;
        read_latency_max = 12;
        f = new_frame(2, 12'h7A0, 32'h7E57_0002);
        f.motion_y = 6;
        f.motion_x = -5;
        k = add_frame(f);
        queue_job(k, 1, 1);
        wait_idle();
        queue_job(k, 2, 1);
        queue_job(k, 1, 2);
        queue_job(k, 2, 2);
        wait_idle();
        $display("first warp request at least %0d cycles after the last load beat, search %0d", order_worst,
                 SEARCH_CYCLES);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cadence";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        run_name  = $sformatf("test=%s seed=%0d", test_name, seed);
        rng_state = seed * 32'h9E37_79B9 + 32'h0DDB_1A5E;
        cfg_frame = add_frame(new_frame(1, 0, seed));
        for (int j = 0; j < MAX_JOBS; j++)
            jobs[j].taken = NEVER;

        while (!rst_n)
            @(posedge clk);

        case (test_name)
            "cadence":       run_cadence();
            "late_template": run_late_template();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase

        $display("%0d jobs with the window's last row after template row 15, %0d behind a search", window_ends,
                 windows_ahead);
        if (windows_ahead == 0)
            fail("no window was requested behind a search");

        $display("%0d jobs in %0d cycles", job_count, cycle);
        finish_run();
    end

endmodule
