// ============================================================================
// fsp_engine_tb.sv : partition testbench from the boundary contract
// ============================================================================

`timescale 1ns/1ps

module fsp_engine_tb;

    import fsp_engine_tb_reference::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // LANES must follow the partition's default, which the bench never overrides
    localparam int LANES        = 32;
    localparam int SEARCH_LIMIT = 65536 / LANES + 400;
    localparam int BLOCK_LIMIT  = 65536 / LANES + 512;
    localparam int MAX_JOBS     = 128;
    localparam int MAX_FRAMES   = 64;
    localparam int AR_DEPTH     = 8;
    localparam int AW_DEPTH     = 8;
    localparam int W_DEPTH      = 16;
    localparam int JOB_TIMEOUT  = 40000;
    localparam int RUN_TIMEOUT  = 600000;
    localparam int MAX_FAILS    = 8;
    localparam int NEVER        = 32'h7FFF_FFFF;

    // ------------------------------------------------------------------------
    // Clock and ports
    // ------------------------------------------------------------------------

    real         period_ns = 6.666;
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

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    // Behaviour of the top and the frame store
    typedef struct {
        int read_latency_min;
        int read_latency_max;
        int read_gap_pct;
        int ar_drain_pct;
        int aw_drain_pct;
        int w_drain_pct;
        int response_latency_min;
        int response_latency_max;
        int response_gap_pct;
        int job_gap_max;
        int cfg_lead;
        bit idle_noise;
        int stall_period;
        int stall_length;
    } behaviour_t;

    typedef struct {
        int frame;
        int bx;
        int by;
    } pending_t;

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
        int         job;
        read_kind_e kind;
        int         row;
        bit         last;
    } beat_info_t;

    typedef struct {
        longint address;
        int     job;
        int     row;
        int     beats;
    } burst_t;

    typedef struct {
        logic [63:0] data;
        bit          last;
        int          seen;
    } write_beat_t;

    typedef struct {
        int ready;
        int job;
    } response_t;

    typedef struct {
        int      bx;
        int      by;
        int      frame;
        winner_t win;
        int      predecessor;
        int      taken;
        int      finished;
        int      beats;
        int      template_reads;
        int      power_reads;
        int      window_reads;
        int      warp_reads;
        int      window_rows;
        int      rows_written;
        int      responses;
        int      template_last;
        int      window_last;
        int      warp_first;
        bit      aborted;
        bit      done;
    } job_t;

    string       run_name;
    string       test_name;
    int unsigned seed                = 0;
    int unsigned rng_state           = 0;
    int          cycle               = 0;
    int          fail_count          = 0;
    bit          search_check        = 0;
    behaviour_t  behaviour;

    frame_t      frames [MAX_FRAMES];
    int          frame_count         = 0;
    int          cfg_frame           = 0;

    job_t        jobs           [MAX_JOBS];
    bit          template_seen  [MAX_JOBS][16];
    bit          power_seen     [MAX_JOBS][32];
    bit          window_seen    [MAX_JOBS][48];
    bit          warp_seen      [MAX_JOBS][32];
    int          warp_landed    [MAX_JOBS][32];
    bit          row_written    [MAX_JOBS][32];
    int          expected       [MAX_JOBS][32][32];
    int          job_count           = 0;
    int          held [$];
    pending_t    pending [$];
    int          next_job_cycle      = 0;

    read_t       ar_fifo [$];
    read_t       reads_issued [$];
    int          read_beat           = 0;
    burst_t      bursts_open [$];
    write_beat_t write_beats [$];
    int          aw_fifo_count       = 0;
    int          w_fifo_count        = 0;
    int          ar_arrived          = 0;
    int          aw_arrived          = 0;
    int          w_arrived           = 0;
    int          aw_sampled          = 0;
    int          aw_drained          = 0;
    int          w_drained           = 0;
    int          responses_scheduled = 0;
    int          burst_job [int];
    response_t   responses [$];

    bit          in_reset            = 1'b1;
    bit          reset_was_low       = 0;
    int          reset_until         = 10;
    int          reset_count         = 0;

    // Values for the next cycle, driven at the falling edge
    bit          job_valid_next      = 0;
    logic [4:0]  job_bx_next         = 0;
    logic [3:0]  job_by_next         = 0;
    int          job_next_id         = 0;
    bit          r_valid_next        = 0;
    logic [63:0] r_data_next         = 0;
    beat_info_t  r_info_next;
    bit          b_valid_next        = 0;
    int          b_job_next          = 0;
    bit          ar_ready_next       = 0;
    bit          aw_ready_next       = 0;
    bit          w_ready_next        = 0;
    bit          cfg_noise_next      = 0;
    logic [63:0] noise_next          = 0;

    // Figures and what the run exercised
    int          held_peak           = 0;
    int          ar_held_off         = 0;
    int          aw_held_off         = 0;
    int          w_held_off          = 0;
    int          figure_cycles       = 0;
    int          search_worst        = 0;

    // ------------------------------------------------------------------------
    // Random numbers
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

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic finish_run();
        if (fail_count > 0) begin
            $display("%s: %0d failures", run_name, fail_count);
            $error("fsp_engine_tb: %s failed", run_name);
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
    // Frames
    // ------------------------------------------------------------------------

    // Buffer rotation of frame N, as the top sets it
    function automatic frame_t new_frame(input int number, input int width_m1, input int height_m1,
                                         input int base, input int unsigned frame_seed);
        frame_t f;
        f.seed          = frame_seed;
        f.number        = number;
        f.width_m1      = width_m1;
        f.height_m1     = height_m1;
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
        pending_t p;
        p.frame = frame;
        p.bx    = bx;
        p.by    = by;
        pending.push_back(p);
    endfunction

    function automatic behaviour_t fast_memory();
        behaviour_t b;
        b.read_latency_min     = 12;
        b.read_latency_max     = 12;
        b.read_gap_pct         = 0;
        b.ar_drain_pct         = 100;
        b.aw_drain_pct         = 100;
        b.w_drain_pct          = 100;
        b.response_latency_min = 8;
        b.response_latency_max = 8;
        b.response_gap_pct     = 0;
        b.job_gap_max          = 0;
        b.cfg_lead             = 0;
        b.idle_noise           = 1'b0;
        b.stall_period         = 1;
        b.stall_length         = 0;
        return b;
    endfunction

    function automatic behaviour_t slow_memory();
        behaviour_t b;
        b.read_latency_min     = 40;
        b.read_latency_max     = 120;
        b.read_gap_pct         = 40;
        b.ar_drain_pct         = 30;
        b.aw_drain_pct         = 25;
        b.w_drain_pct          = 35;
        b.response_latency_min = 20;
        b.response_latency_max = 80;
        b.response_gap_pct     = 50;
        b.job_gap_max          = 40;
        b.cfg_lead             = 5;
        b.idle_noise           = 1'b0;
        b.stall_period         = 300;
        b.stall_length         = 60;
        return b;
    endfunction

    function automatic behaviour_t random_memory();
        behaviour_t b;
        b.read_latency_min     = random_range(2, 40);
        b.read_latency_max     = b.read_latency_min + random_range(0, 60);
        b.read_gap_pct         = random_range(0, 60);
        b.ar_drain_pct         = random_range(20, 100);
        b.aw_drain_pct         = random_range(20, 100);
        b.w_drain_pct          = random_range(20, 100);
        b.response_latency_min = random_range(1, 30);
        b.response_latency_max = b.response_latency_min + random_range(0, 40);
        b.response_gap_pct     = random_range(0, 60);
        b.job_gap_max          = random_range(0, 30);
        b.cfg_lead             = chance(50) ? 0 : random_range(1, 6);
        b.idle_noise           = (b.cfg_lead == 0) && chance(70);
        b.stall_period         = random_range(100, 1000);
        b.stall_length         = chance(50) ? 0 : random_range(10, 80);
        return b;
    endfunction

    // ------------------------------------------------------------------------
    // Reference block
    // ------------------------------------------------------------------------

    task automatic prepare_job(input int j, input pending_t p);
        frame_t f;
        int     half_h;
        f = frames[p.frame];
        jobs[j].bx             = p.bx;
        jobs[j].by             = p.by;
        jobs[j].frame          = p.frame;
        jobs[j].win            = search(f, p.bx, p.by);
        jobs[j].predecessor    = (held.size() > 0) ? held[held.size() - 1] : -1;
        jobs[j].taken          = NEVER;
        jobs[j].finished       = NEVER;
        jobs[j].beats          = 0;
        jobs[j].template_reads = 0;
        jobs[j].power_reads    = 0;
        jobs[j].window_reads   = 0;
        jobs[j].warp_reads     = 0;
        jobs[j].rows_written   = 0;
        jobs[j].responses      = 0;
        jobs[j].template_last  = NEVER;
        jobs[j].window_last    = NEVER;
        jobs[j].warp_first     = NEVER;
        jobs[j].aborted        = 1'b0;
        jobs[j].done           = 1'b0;

        half_h = height(f) / 2;
        jobs[j].window_rows = 0;
        for (int i = 16 * p.by - 16; i < 16 * p.by + 32; i++)
            if (i >= 0 && i < half_h && !f.first)
                jobs[j].window_rows++;

        for (int r = 0; r < 48; r++)
            window_seen[j][r] = 1'b0;
        /*verilator unroll_disable*/
        for (int r = 0; r < 32; r++) begin
            power_seen[j][r]  = 1'b0;
            warp_seen[j][r]   = 1'b0;
            warp_landed[j][r] = NEVER;
            row_written[j][r] = 1'b0;
            /*verilator unroll_disable*/
            for (int c = 0; c < 32; c++)
                expected[j][r][c] = block_pixel(f, jobs[j].win, p.bx, p.by, r, c);
        end
        for (int r = 0; r < 16; r++)
            template_seen[j][r] = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    function automatic string read_text(input longint address, input int beats, input bit narrow);
        string size;
        size = narrow ? "32-bit" : "64-bit";
        return $sformatf("read 0x%08h, %0d %s beats", address, beats, size);
    endfunction

    // Checks one request against the frame store map and the held jobs
    task automatic classify_read(inout read_t rd);
        frame_t  f;
        buffer_e kind;
        int      index;
        int      line;
        int      column;
        int      span;
        int      lines;
        int      columns;
        int      bx;
        int      by;
        int      x0;
        int      row;
        string   what;

        f        = frames[cfg_frame];
        rd.job   = -1;
        rd.kind  = READ_STRAY;
        rd.row   = 0;
        what     = read_text(rd.address, rd.beats, rd.narrow);

        if (rd.beats > 9) begin
            fail($sformatf("%s: ar_len above 8", what));
            return;
        end
        if (rd.narrow && rd.beats != 4) begin
            fail($sformatf("%s: a narrow read is not 4 beats", what));
            return;
        end

        // Bytes the burst covers, from its first byte to the end of its last beat
        if (rd.narrow)
            span = 4 * rd.beats;
        else
            span = 8 * rd.beats - int'(rd.address & 7);
        if ((rd.address & 12'hFFF) + span > 4096) begin
            fail($sformatf("%s: crosses a 4 KB boundary", what));
            return;
        end

        decode(f, rd.address, kind, index, line, column);
        lines   = (kind == BUFFER_BMODE) ? height(f) / 2 : height(f);
        columns = (kind == BUFFER_BMODE) ? width(f) / 2 : 2 * width(f);
        if (kind == BUFFER_NONE) begin
            fail($sformatf("%s: outside the frame store", what));
            return;
        end
        if (line >= lines || column + span > columns) begin
            fail($sformatf("%s: outside the frame (buffer %0d/%0d line %0d byte %0d)", what, kind, index,
                           line, column));
            return;
        end

        if (kind == BUFFER_BMODE && index == f.bmode_cur && rd.narrow) begin
            foreach (held[h]) begin
                bx  = jobs[held[h]].bx;
                by  = jobs[held[h]].by;
                row = line - 16 * by;
                if (row >= 0 && row < 16 && column == 16 * bx && !template_seen[held[h]][row]) begin
                    template_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].template_reads++;
                    rd.job  = held[h];
                    rd.kind = READ_TEMPLATE;
                    rd.row  = row;
                    return;
                end
            end
        end else if (kind == BUFFER_POWER && index == f.parity && !rd.narrow) begin
            foreach (held[h]) begin
                bx  = jobs[held[h]].bx;
                by  = jobs[held[h]].by;
                row = line - 32 * by;
                if (row >= 0 && row < 32 && column == 64 * bx && rd.beats == 8 && !power_seen[held[h]][row]) begin
                    power_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].power_reads++;
                    rd.job  = held[h];
                    rd.kind = READ_POWER;
                    rd.row  = row;
                    return;
                end
            end
        end else if (kind == BUFFER_BMODE && index == f.bmode_prev && !rd.narrow && !f.first) begin
            foreach (held[h]) begin
                int first_column;
                int last_column;
                bx           = jobs[held[h]].bx;
                by           = jobs[held[h]].by;
                row          = line - 16 * by + 16;
                first_column = (16 * bx - 16 < 0) ? 0 : 16 * bx - 16;
                last_column  = (16 * bx + 32 > width(f) / 2) ? width(f) / 2 : 16 * bx + 32;
                if (row >= 0 && row < 48 && column == first_column &&
                    8 * rd.beats == last_column - first_column && !window_seen[held[h]][row]) begin
                    window_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].window_reads++;
                    rd.job  = held[h];
                    rd.kind = READ_WINDOW;
                    rd.row  = row;
                    return;
                end
            end
        end else if (kind == BUFFER_PERSIST && index != f.parity && !rd.narrow && !f.first) begin
            foreach (held[h]) begin
                bit odd;
                bx  = jobs[held[h]].bx;
                by  = jobs[held[h]].by;
                odd = jobs[held[h]].win.dx & 1;
                row = line - 32 * by - 2 * jobs[held[h]].win.dy;
                x0  = 32 * bx + 2 * jobs[held[h]].win.dx;
                if (row >= 0 && row < 32 && !warp_seen[held[h]][row] &&
                    (column == 2 * x0 || (odd && column == 2 * x0 - 4)) &&
                    rd.beats == (odd ? 9 : 8)) begin
                    warp_seen[held[h]][row] = 1'b1;
                    jobs[held[h]].warp_reads++;
                    if (jobs[held[h]].warp_first == NEVER)
                        jobs[held[h]].warp_first = cycle;
                    rd.job  = held[h];
                    rd.kind = READ_WARP;
                    rd.row  = row;
                    return;
                end
            end
        end

        fail($sformatf("%s: no held job needs it (buffer %0d/%0d line %0d byte %0d, frame %0d, first %0d)", what,
                       kind, index, line, column, f.number, f.first));
    endtask

    // One read beat as the frame store returns it
    // Byte lanes that the beat does not carry hold noise.
    function automatic logic [63:0] beat_data(input read_t rd, input int k);
        frame_t      f;
        longint      address;
        longint      word;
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
        word = address & ~64'h7;
        for (int lane = 0; lane < 8; lane++) begin
            if (lane >= first_lane && lane <= last_lane)
                data[8 * lane +: 8] = 8'(store_byte(f, word + lane));
            else
                data[8 * lane +: 8] = 8'(random_word());
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    task automatic classify_write(inout burst_t burst);
        frame_t  f;
        buffer_e kind;
        int      index;
        int      line;
        int      column;
        int      row;
        f         = frames[cfg_frame];
        burst.job = -1;
        burst.row = 0;
        decode(f, burst.address, kind, index, line, column);
        if (kind == BUFFER_PERSIST && index == f.parity && line < height(f)) begin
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
        fail($sformatf("write 0x%08h: no held job writes it (buffer %0d/%0d line %0d byte %0d)",
                       burst.address, kind, index, line, column));
    endtask

    task automatic check_write_beat(input burst_t burst, input write_beat_t beat);
        int j;
        int y;
        int x;
        int got;
        j = burst.job;
        if (beat.last != (burst.beats == 7))
            fail($sformatf("write 0x%08h beat %0d: w_last %0d", burst.address, burst.beats, beat.last));
        if (j < 0)
            return;
        if (!frames[jobs[j].frame].first && warp_landed[j][burst.row] >= beat.seen)
            fail($sformatf("job %0d row %0d: written before its warp row arrived", j, burst.row));
        for (int lane = 0; lane < 4; lane++) begin
            y   = 32 * jobs[j].by + burst.row;
            x   = 32 * jobs[j].bx + 4 * burst.beats + lane;
            got = int'(beat.data[16 * lane +: 16]);
            if (got != expected[j][burst.row][4 * burst.beats + lane])
                fail($sformatf("job %0d block (%0d,%0d) pixel (y %0d, x %0d): expected 0x%04h, got 0x%04h",
                               j, jobs[j].bx, jobs[j].by, y, x, expected[j][burst.row][4 * burst.beats + lane],
                               got));
        end
    endtask

    task automatic pair_writes();
        burst_t      burst;
        write_beat_t beat;
        while (bursts_open.size() > 0 && write_beats.size() > 0) begin
            burst = bursts_open[0];
            beat  = write_beats.pop_front();
            check_write_beat(burst, beat);
            bursts_open[0].beats++;
            if (bursts_open[0].beats == 8)
                void'(bursts_open.pop_front());
        end
    endtask

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    task automatic complete_job(input int j);
        frame_t f;
        int     search_cycles;
        int     start;
        int     pred;
        f = frames[jobs[j].frame];
        jobs[j].done     = 1'b1;
        jobs[j].finished = cycle;

        if (jobs[j].responses != 32)
            fail($sformatf("job %0d: done_valid after %0d of 32 write responses", j, jobs[j].responses));
        if (jobs[j].rows_written != 32)
            fail($sformatf("job %0d: done_valid after %0d of 32 rows written", j, jobs[j].rows_written));
        if (jobs[j].power_reads != 32)
            fail($sformatf("job %0d: %0d of 32 power rows read", j, jobs[j].power_reads));
        if (f.first) begin
            if (jobs[j].template_reads != 0 && jobs[j].template_reads != 16)
                fail($sformatf("job %0d: %0d of 16 template rows read", j, jobs[j].template_reads));
        end else begin
            if (jobs[j].template_reads != 16)
                fail($sformatf("job %0d: %0d of 16 template rows read", j, jobs[j].template_reads));
            if (jobs[j].window_reads != jobs[j].window_rows)
                fail($sformatf("job %0d: %0d of %0d window rows read", j, jobs[j].window_reads,
                               jobs[j].window_rows));
            if (jobs[j].warp_reads != 32)
                fail($sformatf("job %0d: %0d of 32 warp rows read", j, jobs[j].warp_reads));
        end

        if (f.first) begin
            $display("job %0d block (%0d,%0d) frame %0d first: done after %0d cycles", j, jobs[j].bx,
                     jobs[j].by, f.number, cycle - jobs[j].taken);
            return;
        end

        // Search time, from the block's last template or window beat, or the
        // previous block's first warp request if later, to its own first warp
        // request. Passes that overlap the end of the window load are left out.
        pred  = jobs[j].predecessor;
        start = jobs[j].template_last;
        if (jobs[j].window_last != NEVER && jobs[j].window_last > start)
            start = jobs[j].window_last;
        if (pred >= 0 && !jobs[pred].aborted && jobs[pred].warp_first != NEVER && jobs[pred].warp_first > start)
            start = jobs[pred].warp_first;
        search_cycles = jobs[j].warp_first - start;
        $display("job %0d block (%0d,%0d) frame %0d: winner (%0d,%0d) sad %0d of %0d candidates, done after %0d cycles, search %0d cycles",
                 j, jobs[j].bx, jobs[j].by, f.number, jobs[j].win.dy, jobs[j].win.dx, jobs[j].win.sad,
                 jobs[j].win.eligible, cycle - jobs[j].taken, search_cycles);
        if (search_check) begin
            if (search_cycles > search_worst)
                search_worst = search_cycles;
            if (search_cycles > SEARCH_LIMIT)
                fail($sformatf("job %0d: search took %0d cycles, limit %0d", j, search_cycles, SEARCH_LIMIT));
        end
    endtask

    task automatic send_job(input pending_t p);
        int j;
        if (job_count >= MAX_JOBS) begin
            fail("too many jobs for the bench");
            return;
        end
        j = job_count;
        job_count++;
        prepare_job(j, p);
        held.push_back(j);
        if (held.size() > held_peak)
            held_peak = held.size();
        void'(pending.pop_front());
        job_valid_next = 1'b1;
        job_bx_next    = 5'(p.bx);
        job_by_next    = 4'(p.by);
        job_next_id    = j;
        next_job_cycle = cycle + 1 + random_range(0, behaviour.job_gap_max);
    endtask

    // ------------------------------------------------------------------------
    // Reset of the top's side
    // ------------------------------------------------------------------------

    task automatic clear_model();
        foreach (held[h])
            jobs[held[h]].aborted = 1'b1;
        held.delete();
        ar_fifo.delete();
        reads_issued.delete();
        bursts_open.delete();
        write_beats.delete();
        burst_job.delete();
        responses.delete();
        read_beat           = 0;
        aw_fifo_count       = 0;
        w_fifo_count        = 0;
        aw_sampled          = 0;
        aw_drained          = 0;
        w_drained           = 0;
        responses_scheduled = 0;
        job_valid_next      = 1'b0;
        r_valid_next        = 1'b0;
        b_valid_next        = 1'b0;
        ar_ready_next       = 1'b0;
        aw_ready_next       = 1'b0;
        w_ready_next        = 1'b0;
        next_job_cycle      = 0;
    endtask

    // Asserted between edges, released at a falling edge like a synchronizer output
    // Jobs queued after the call go to the engine in the first cycle after release.
    task automatic assert_reset(input int length);
        #(period_ns * 0.3);
        rst_n       = 1'b0;
        job_valid   = 1'b0;
        r_valid     = 1'b0;
        b_valid     = 1'b0;
        ar_ready    = 1'b0;
        aw_ready    = 1'b0;
        w_ready     = 1'b0;
        in_reset    = 1'b1;
        reset_until = cycle + length;
        reset_count++;
    endtask

    // ------------------------------------------------------------------------
    // Cycle model
    // ------------------------------------------------------------------------

    task automatic observe();
        read_t       rd;
        burst_t      burst;
        write_beat_t beat;

        ar_arrived = 0;
        aw_arrived = 0;
        w_arrived  = 0;
        if (!rst_n) begin
            if (reset_was_low && (ar_valid || aw_valid || w_valid || done_valid))
                fail($sformatf("valid output in reset: ar %0d aw %0d w %0d done %0d", ar_valid, aw_valid,
                               w_valid, done_valid));
            reset_was_low = 1'b1;
            return;
        end
        reset_was_low = 1'b0;

        if (done_valid) begin
            if (held.size() == 0)
                fail("done_valid with no job held");
            else
                complete_job(held.pop_front());
        end

        ar_arrived = ar_valid;
        aw_arrived = aw_valid;
        w_arrived  = w_valid;
        if (ar_valid) begin
            if (ar_fifo.size() >= AR_DEPTH)
                fail("read request beyond the ar_ready credit");
            rd.address = longint'(ar_addr) << 2;
            rd.beats   = int'(ar_len) + 1;
            rd.narrow  = ar_narrow;
            rd.ready   = 0;
            classify_read(rd);
            ar_fifo.push_back(rd);
        end

        if (aw_valid) begin
            if (aw_fifo_count >= AW_DEPTH)
                fail("write request beyond the aw_ready credit");
            aw_fifo_count++;
            burst.address = longint'(aw_addr) << 6;
            burst.beats   = 0;
            classify_write(burst);
            burst_job[aw_sampled] = burst.job;
            aw_sampled++;
            bursts_open.push_back(burst);
        end

        if (w_valid) begin
            if (w_fifo_count >= W_DEPTH)
                fail("write beat beyond the w_ready credit");
            w_fifo_count++;
            beat.data = w_data;
            beat.last = w_last;
            beat.seen = cycle;
            write_beats.push_back(beat);
        end
        pair_writes();

        if (held.size() > 0 && jobs[held[0]].taken != NEVER && cycle - jobs[held[0]].taken > JOB_TIMEOUT) begin
            fail($sformatf("job %0d: no done_valid after %0d cycles", held[0], JOB_TIMEOUT));
            finish_run();
        end
    endtask

    // Inputs that the engine takes at this edge
    task automatic account_inputs();
        if (!rst_n)
            return;
        if (job_valid)
            jobs[job_next_id].taken = cycle;
        if (r_valid && r_info_next.job >= 0) begin
            jobs[r_info_next.job].beats++;
            if (r_info_next.last) begin
                case (r_info_next.kind)
                    READ_TEMPLATE: jobs[r_info_next.job].template_last = cycle;
                    READ_WINDOW:   jobs[r_info_next.job].window_last = cycle;
                    READ_WARP:     warp_landed[r_info_next.job][r_info_next.row] = cycle;
                    default:       ;
                endcase
            end
        end
        if (b_valid && b_job_next >= 0)
            jobs[b_job_next].responses++;
    endtask

    task automatic decide();
        read_t     rd;
        response_t response;
        pending_t  p;
        bit        stalled;

        noise_next     = {random_word(), random_word()};
        job_valid_next = 1'b0;
        r_valid_next   = 1'b0;
        b_valid_next   = 1'b0;
        cfg_noise_next = 1'b0;

        if (in_reset) begin
            clear_model();
            if (cycle < reset_until)
                return;
            in_reset = 1'b0;
        end

        // Jobs, with cfg_ changed only while the engine holds none
        if (pending.size() > 0 && cycle >= next_job_cycle) begin
            p = pending[0];
            if (p.frame != cfg_frame) begin
                if (held.size() == 0) begin
                    cfg_frame      = p.frame;
                    next_job_cycle = cycle + behaviour.cfg_lead;
                    if (behaviour.cfg_lead == 0)
                        send_job(p);
                end
            end else if (held.size() < 2) begin
                send_job(p);
            end
        end
        cfg_noise_next = behaviour.idle_noise && held.size() == 0;

        // Whole stalls of the top's queues fill them to the credit limit
        stalled = (cycle % behaviour.stall_period) < behaviour.stall_length;

        // Read requests to the frame store
        // A transfer that arrived at this edge is still in the top's input
        // register, so it neither drains nor counts against the credit yet.
        if (ar_fifo.size() > ar_arrived && !stalled && chance(behaviour.ar_drain_pct)) begin
            rd       = ar_fifo.pop_front();
            rd.ready = cycle + random_range(behaviour.read_latency_min, behaviour.read_latency_max);
            reads_issued.push_back(rd);
        end
        ar_ready_next = (AR_DEPTH - (ar_fifo.size() - ar_arrived)) >= 4;
        ar_held_off  += !ar_ready_next;

        // Read data in request order, with gaps
        if (reads_issued.size() > 0 && reads_issued[0].ready <= cycle && !chance(behaviour.read_gap_pct)) begin
            rd                = reads_issued[0];
            r_valid_next      = 1'b1;
            r_data_next       = beat_data(rd, read_beat);
            r_info_next.job   = rd.job;
            r_info_next.kind  = rd.kind;
            r_info_next.row   = rd.row;
            r_info_next.last  = (read_beat == rd.beats - 1);
            read_beat++;
            if (read_beat == rd.beats) begin
                read_beat = 0;
                void'(reads_issued.pop_front());
            end
        end

        // Write requests and data
        if (aw_fifo_count > aw_arrived && !stalled && chance(behaviour.aw_drain_pct)) begin
            aw_fifo_count--;
            aw_drained++;
        end
        if (w_fifo_count > w_arrived && !stalled && chance(behaviour.w_drain_pct)) begin
            w_fifo_count--;
            w_drained++;
        end
        aw_ready_next = (AW_DEPTH - (aw_fifo_count - aw_arrived)) >= 4;
        w_ready_next  = (W_DEPTH - (w_fifo_count - w_arrived)) >= 4;
        aw_held_off  += !aw_ready_next;
        w_held_off   += !w_ready_next;

        // Write responses in request order
        while (responses_scheduled < aw_drained && w_drained >= 8 * (responses_scheduled + 1)) begin
            response.ready = cycle + random_range(behaviour.response_latency_min, behaviour.response_latency_max);
            response.job   = burst_job.exists(responses_scheduled) ? burst_job[responses_scheduled] : -1;
            responses.push_back(response);
            responses_scheduled++;
        end
        if (responses.size() > 0 && responses[0].ready <= cycle && !chance(behaviour.response_gap_pct)) begin
            response     = responses.pop_front();
            b_valid_next = 1'b1;
            b_job_next   = response.job;
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        observe();
        account_inputs();
        decide();
        if (cycle > RUN_TIMEOUT) begin
            fail("watchdog: the run did not finish");
            finish_run();
        end
    end

    // Inputs change at the falling edge, clear of every sampling edge
    always @(negedge clk) begin
        frame_t f;
        f = frames[cfg_frame];
        if (in_reset) begin
            rst_n     = 1'b0;
            job_valid = 1'b0;
            r_valid   = 1'b0;
            b_valid   = 1'b0;
            ar_ready  = 1'b0;
            aw_ready  = 1'b0;
            w_ready   = 1'b0;
        end else begin
            rst_n     = 1'b1;
            job_valid = job_valid_next;
            r_valid   = r_valid_next;
            b_valid   = b_valid_next;
            ar_ready  = ar_ready_next;
            aw_ready  = aw_ready_next;
            w_ready   = w_ready_next;
        end
        job_bx = job_valid ? job_bx_next : noise_next[4:0];
        job_by = job_valid ? job_by_next : noise_next[8:5];
        r_data = r_valid ? r_data_next : noise_next;
        if (cfg_noise_next && !job_valid) begin
            cfg_base       = noise_next[11:0];
            cfg_bmode_cur  = noise_next[13:12];
            cfg_bmode_prev = noise_next[15:14];
            cfg_parity     = noise_next[16];
            cfg_width      = noise_next[21:17];
            cfg_height     = noise_next[25:22];
            cfg_alpha      = noise_next[33:26];
            cfg_weight     = noise_next[49:34];
            cfg_first      = noise_next[50];
        end else begin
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
    end

    // ------------------------------------------------------------------------
    // Reference self-test
    // ------------------------------------------------------------------------

    // Hand-worked values; +wrong_expectation spoils one to show the check failing
    task automatic expect_value(input string what, input int got, input int want);
        if (got != want)
            fail($sformatf("reference %s: got %0d, hand-worked %0d", what, got, want));
    endtask

    task automatic reference_selftest();
        frame_t  f;
        winner_t win;
        int      wrong;
        longint  address;
        wrong = $test$plusargs("wrong_expectation") ? 1 : 0;

        expect_value("q of 65535 at 0x8000", weighted(65535, 16'h8000), 65535 + wrong);
        expect_value("q of 65535 at 0x7FFF", weighted(65535, 16'h7FFF), 65533);
        expect_value("q of 3 at 0x4000", weighted(3, 16'h4000), 2);
        expect_value("q of 1 at 0x4000", weighted(1, 16'h4000), 1);
        expect_value("q of 1 at 0x3FFF", weighted(1, 16'h3FFF), 0);
        expect_value("blend m 65535 q 0 a 255", blended(65535, 0, 255), 65279);
        expect_value("blend m 100 q 201 a 128", blended(100, 201, 128), 151);
        expect_value("blend a 0", blended(777, 12345, 0), 12345);
        expect_value("blend full scale a 255", blended(65535, 65535, 255), 65535);

        f = new_frame(1, 3, 3, 0, 32'h1234_5678);
        f.scene = SCENE_UNIFORM;
        win = search(f, 1, 1);
        expect_value("uniform winner dy", win.dy, 0);
        expect_value("uniform winner dx", win.dx, 0);
        expect_value("interior eligible", win.eligible, 1024);

        f.scene    = SCENE_DIAGONAL;
        f.diagonal = 5;
        win = search(f, 1, 1);
        expect_value("diagonal 5 winner dy", win.dy, -10);
        expect_value("diagonal 5 winner dx", win.dx, 15);
        expect_value("diagonal 5 sad", win.sad, 0);
        f.diagonal = 0;
        win = search(f, 2, 1);
        expect_value("diagonal 0 winner dy", win.dy, 0);
        expect_value("diagonal 0 winner dx", win.dx, 0);
        f.diagonal = -7;
        win = search(f, 1, 2);
        expect_value("diagonal -7 winner dy", win.dy, -16);
        expect_value("diagonal -7 winner dx", win.dx, 9);

        f.scene = SCENE_CHECKER;
        win = search(f, 2, 2);
        expect_value("checker winner dy", win.dy, -16);
        expect_value("checker winner dx", win.dx, -15);

        f.scene    = SCENE_MOTION;
        f.noise    = 0;
        f.motion_y = 3;
        f.motion_x = -5;
        win = search(f, 1, 1);
        expect_value("motion winner dy", win.dy, 3);
        expect_value("motion winner dx", win.dx, -5);
        expect_value("motion sad", win.sad, 0);

        f = new_frame(1, 1, 3, 0, 32'h0BAD_F00D);
        f.scene = SCENE_CHECKER;
        win = search(f, 0, 0);
        expect_value("corner eligible", win.eligible, 256);
        expect_value("corner checker winner dy", win.dy, 0);
        expect_value("corner checker winner dx", win.dx, 1);
        win = search(f, 1, 3);
        expect_value("far corner eligible", win.eligible, 289);

        f.scene = SCENE_FULL_SAD;
        win = search(f, 0, 0);
        expect_value("full-scale sad above 64,000", int'(win.sad > 64000), 1);

        f.first = 1'b1;
        win = search(f, 1, 1);
        expect_value("first frame winner dy", win.dy, 0);
        expect_value("first frame winner dx", win.dx, 0);

        // Power 1 of base 0x123, line 5, sample 7, upper byte
        f = new_frame(3, 1, 3, 12'h123, 32'h5EED_0001);
        address = 64'h1230_0000 + 64'h20_0000 + 5 * 2048 + 2 * 7 + 1;
        expect_value("power byte", store_byte(f, address), power(f, 5, 7) >> 8);
        address = 64'h1230_0000 + 64'h04_0000 + 9 * 512 + 17;
        expect_value("previous B-mode byte", store_byte(f, address), bmode_previous(f, 9, 17));
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 200) begin
            @(posedge clk);
            if (pending.size() == 0 && held.size() == 0 && ar_fifo.size() == 0 && reads_issued.size() == 0 &&
                responses.size() == 0 && bursts_open.size() == 0 && write_beats.size() == 0)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    // One interior block alone for the figure, then three back to back
    task automatic run_interior();
        frame_t f;
        int     k;
        behaviour    = fast_memory();
        search_check = 1'b1;
        f = new_frame(1, 3, 3, 12'h0A5, seed ^ 32'h1111);
        f.motion_y = 5;
        f.motion_x = -7;
        k = add_frame(f);
        queue_job(k, 1, 1);
        wait_idle();
        figure_cycles = jobs[0].finished - jobs[0].taken;
        queue_job(k, 2, 1);
        queue_job(k, 1, 2);
        queue_job(k, 2, 2);
        wait_idle();
        $display("FIGURE cycles %0d", figure_cycles);
        $display("search cycles per block %0d, limit %0d at %0d lanes", search_worst, SEARCH_LIMIT, LANES);
    endtask

    // Corner and edge blocks of a 64 x 128 frame
    // The last three motions lie exactly on an eligibility limit of their blocks.
    task automatic run_edges();
        frame_t f;
        int     k;
        int     motions [5][2];
        int     blocks  [5][4][2];
        motions = '{'{3, 1}, '{-2, -1}, '{-16, 0}, '{0, 3}, '{4, 0}};
        blocks  = '{'{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 3}},
                    '{'{1, 1}, '{0, 2}, '{0, 3}, '{1, 3}},
                    '{'{0, 1}, '{1, 1}, '{1, 2}, '{0, 3}},
                    '{'{0, 3}, '{1, 3}, '{0, 0}, '{1, 0}},
                    '{'{0, 0}, '{0, 2}, '{1, 1}, '{1, 2}}};
        behaviour = fast_memory();
        behaviour.read_latency_max = 30;
        behaviour.read_gap_pct     = 10;
        for (int m = 0; m < 5; m++) begin
            f = new_frame(4 + m, 1, 3, 12'hFFA, seed ^ (32'h2220 + m));
            f.motion_y = motions[m][0];
            f.motion_x = motions[m][1];
            k = add_frame(f);
            for (int b = 0; b < (m < 2 ? 4 : 2); b++)
                queue_job(k, blocks[m][b][0], blocks[m][b][1]);
        end
        wait_idle();
    endtask

    // Narrowest, widest and largest frames
    task automatic run_geometry();
        frame_t f;
        int     k;
        behaviour = fast_memory();
        behaviour.read_latency_max = 24;
        f = new_frame(2, 0, 1, 12'h001, seed ^ 32'h4444);
        f.motion_y = -4;
        k = add_frame(f);
        queue_job(k, 0, 0);
        queue_job(k, 0, 1);
        f = new_frame(3, 31, 0, 12'h3C0, seed ^ 32'h5555);
        f.motion_x = 6;
        k = add_frame(f);
        queue_job(k, 0, 0);
        queue_job(k, 17, 0);
        queue_job(k, 31, 0);
        f = new_frame(4, 31, 15, 12'hFFB, seed ^ 32'h6666);
        f.motion_y = 9;
        f.motion_x = -13;
        k = add_frame(f);
        queue_job(k, 13, 7);
        queue_job(k, 0, 15);
        queue_job(k, 31, 15);
        wait_idle();
    endtask

    // Odd and even warp offsets at the extremes of the search range
    task automatic run_warp();
        frame_t f;
        int     k;
        int     motions [8][2];
        motions = '{'{0, 1}, '{0, 2}, '{-16, -16}, '{15, 15}, '{-16, 15}, '{15, -15}, '{7, -3}, '{-1, -2}};
        behaviour = fast_memory();
        behaviour.read_latency_max = 40;
        behaviour.read_gap_pct     = 20;
        for (int m = 0; m < 8; m++) begin
            f = new_frame(1 + m, 3, 3, 12'h100 + m, seed ^ (32'h7000 + m));
            f.motion_y = motions[m][0];
            f.motion_x = motions[m][1];
            f.noise    = m % 3;
            k = add_frame(f);
            queue_job(k, 1 + m % 2, 1 + (m / 2) % 2);
        end
        wait_idle();
    endtask

    // Equal SADs: (0, 0) first, then scan order
    task automatic run_ties();
        frame_t f;
        int     k;
        behaviour = fast_memory();
        f = new_frame(1, 3, 3, 12'h200, seed ^ 32'h8001);
        f.scene   = SCENE_UNIFORM;
        f.uniform = 77;
        k = add_frame(f);
        queue_job(k, 0, 0);
        queue_job(k, 1, 1);
        queue_job(k, 3, 3);
        f = new_frame(2, 3, 3, 12'h201, seed ^ 32'h8002);
        f.scene    = SCENE_DIAGONAL;
        f.diagonal = 0;
        k = add_frame(f);
        queue_job(k, 2, 1);
        f = new_frame(3, 3, 3, 12'h202, seed ^ 32'h8003);
        f.scene    = SCENE_DIAGONAL;
        f.diagonal = 5;
        k = add_frame(f);
        queue_job(k, 1, 2);
        f = new_frame(4, 3, 3, 12'h203, seed ^ 32'h8004);
        f.scene    = SCENE_DIAGONAL;
        f.diagonal = -7;
        k = add_frame(f);
        queue_job(k, 1, 1);
        f = new_frame(5, 3, 3, 12'h204, seed ^ 32'h8005);
        f.scene = SCENE_CHECKER;
        k = add_frame(f);
        queue_job(k, 0, 0);
        queue_job(k, 2, 2);
        f = new_frame(6, 3, 3, 12'h205, seed ^ 32'h8006);
        f.scene = SCENE_FULL_SAD;
        k = add_frame(f);
        queue_job(k, 1, 1);

        // Near-equal SADs, so an error of one unit in any lane moves the winner
        for (int g = 0; g < 3; g++) begin
            f = new_frame(7 + g, 3, 3, 12'h206 + g, seed ^ (32'h8010 + g));
            f.scene   = SCENE_GRAIN;
            f.uniform = (g == 0) ? 0 : (g == 1) ? 101 : 252;
            k = add_frame(f);
            queue_job(k, g, 0);
            queue_job(k, 1 + g, 1);
            queue_job(k, 2, 2 + g % 2);
        end
        wait_idle();
    endtask

    // Frame 0 takes q alone and reads no previous data
    task automatic run_first();
        frame_t f;
        int     k;
        behaviour = fast_memory();
        behaviour.read_latency_max = 50;
        behaviour.read_gap_pct     = 25;
        f = new_frame(0, 3, 1, 12'h321, seed ^ 32'h9001);
        f.weight = 16'h6000;
        k = add_frame(f);
        queue_job(k, 0, 0);
        queue_job(k, 1, 0);
        queue_job(k, 2, 1);
        queue_job(k, 3, 1);
        f = new_frame(1, 3, 1, 12'h321, seed ^ 32'h9002);
        f.motion_y = 2;
        f.motion_x = -3;
        k = add_frame(f);
        queue_job(k, 2, 0);
        queue_job(k, 1, 1);
        wait_idle();
    endtask

    // Raster order of a 128 x 128 frame, two jobs held
    task automatic run_stream(input bit slow);
        frame_t f;
        int     k;
        int     first_job;
        int     interval_worst;
        behaviour    = slow ? slow_memory() : fast_memory();
        search_check = !slow;
        if (!slow) begin
            behaviour.read_latency_min     = 4;
            behaviour.read_latency_max     = 8;
            behaviour.response_latency_min = 2;
            behaviour.response_latency_max = 2;
        end
        f = new_frame(7, 3, 3, 12'h456, seed ^ 32'hA001);
        f.motion_y = -3;
        f.motion_x = 4;
        f.alpha    = 200;
        k = add_frame(f);
        first_job = job_count;
        for (int b = 0; b < 6; b++)
            queue_job(k, b % 4, b / 4);
        wait_idle();
        if (!slow)
            $display("search cycles per block %0d, limit %0d at %0d lanes", search_worst, SEARCH_LIMIT, LANES);

        // Steady block rate, from one done_valid to the next
        interval_worst = 0;
        for (int j = first_job + 2; j < job_count; j++)
            if (jobs[j].finished - jobs[j - 1].finished > interval_worst)
                interval_worst = jobs[j].finished - jobs[j - 1].finished;
        $display("block interval %0d cycles, limit %0d", interval_worst, BLOCK_LIMIT);
        if (!slow && interval_worst > BLOCK_LIMIT)
            fail($sformatf("one block every %0d cycles on fast memory, limit %0d", interval_worst, BLOCK_LIMIT));

        // The run must have held two jobs, and the slow one held off every channel
        $display("two jobs held: %0d, cycles held off: ar %0d, aw %0d, w %0d", held_peak == 2, ar_held_off,
                 aw_held_off, w_held_off);
        if (held_peak != 2)
            fail("the engine never held two jobs");
        if (slow && (ar_held_off == 0 || aw_held_off == 0 || w_held_off == 0))
            fail("a channel was never held off");
    endtask

    // Weight and alpha at their extremes
    task automatic run_blend();
        frame_t f;
        int     k;
        int     settings [7][4];
        // weight, alpha, power level, persisted level
        settings = '{'{16'h8000, 0,   LEVEL_FULL,   LEVEL_RANDOM},
                     '{16'h8000, 255, LEVEL_FULL,   LEVEL_FULL},
                     '{16'h5A3C, 255, LEVEL_RANDOM, LEVEL_RANDOM},
                     '{16'h7FFF, 0,   LEVEL_FULL,   LEVEL_ZERO},
                     '{16'h0001, 128, LEVEL_RANDOM, LEVEL_ZERO},
                     '{16'h0000, 64,  LEVEL_RANDOM, LEVEL_FULL},
                     '{16'h8000, 192, LEVEL_FULL,   LEVEL_FULL}};
        behaviour = fast_memory();
        behaviour.read_latency_max = 20;
        for (int s = 0; s < 7; s++) begin
            f = new_frame(2 + s, 3, 1, 12'h500 + s, seed ^ (32'hB000 + s));
            f.weight        = settings[s][0];
            f.alpha         = settings[s][1];
            f.power_level   = level_e'(settings[s][2]);
            f.persist_level = level_e'(settings[s][3]);
            f.motion_y      = s - 3;
            f.motion_x      = 3 - 2 * s;
            k = add_frame(f);
            queue_job(k, 1 + s % 2, s % 2);
        end
        wait_idle();
    endtask

    task automatic wait_for(input int j, input int what, input int count);
        while (1) begin
            @(posedge clk);
            if (j < job_count && jobs[j].taken != NEVER) begin
                case (what)
                    0: if (jobs[j].beats >= count) return;
                    1: if (jobs[j].window_last != NEVER && cycle >= jobs[j].window_last + count) return;
                    2: if (jobs[j].warp_reads >= count) return;
                    default: if (jobs[j].responses >= count) return;
                endcase
            end
        end
    endtask

    // rst_n in each phase of a job, with a job in the first cycle after it
    task automatic run_reset();
        frame_t f;
        int     k;
        int     k0;
        behaviour = fast_memory();
        behaviour.read_latency_max = 30;
        behaviour.read_gap_pct     = 15;
        f = new_frame(3, 3, 3, 12'h777, seed ^ 32'hC001);
        f.motion_y = 4;
        f.motion_x = 3;
        k = add_frame(f);

        // During the loads
        queue_job(k, 1, 1);
        wait_for(job_count, 0, 100);
        assert_reset(8);
        queue_job(k, 1, 1);
        wait_idle();

        // During the search
        queue_job(k, 2, 1);
        wait_for(job_count, 1, 500);
        assert_reset(9);
        queue_job(k, 2, 1);
        wait_idle();

        // During the warp fetch with two jobs held, then a frame 0
        queue_job(k, 1, 2);
        queue_job(k, 2, 2);
        wait_for(job_count, 2, 5);
        assert_reset(12);
        f = new_frame(0, 3, 3, 12'h778, seed ^ 32'hC002);
        k0 = add_frame(f);
        queue_job(k0, 2, 2);
        wait_idle();

        // During the write-back
        queue_job(k, 1, 2);
        wait_for(job_count, 3, 10);
        assert_reset(8);
        queue_job(k, 1, 2);
        queue_job(k, 2, 2);
        wait_idle();
        $display("%0d resets", reset_count);
    endtask

    task automatic run_random();
        frame_t f;
        int     k;
        int     frames_in_run;
        int     blocks;
        int     picks [$];
        behaviour = random_memory();
        frames_in_run = random_range(2, 3);
        for (int n = 0; n < frames_in_run; n++) begin
            f = new_frame(random_range(0, 5), random_range(0, 7), random_range(0, 7),
                          random_range(0, 12'hFFB), random_word());
            f.scene         = scene_e'(chance(50) ? 0 : random_range(1, 5));
            f.motion_y      = random_range(-16, 15);
            f.motion_x      = random_range(-16, 15);
            f.noise         = random_range(0, 6);
            f.uniform       = random_range(0, f.scene == SCENE_GRAIN ? 252 : 255);
            f.diagonal      = random_range(-20, 20);
            f.alpha         = random_range(0, 255);
            f.weight        = chance(30) ? 16'h8000 : random_range(0, 16'h8000);
            f.power_level   = level_e'(chance(70) ? 0 : random_range(1, 3));
            f.persist_level = level_e'(chance(70) ? 0 : random_range(1, 3));
            k = add_frame(f);
            // Distinct blocks in raster order, as the dispatcher sends them
            picks.delete();
            blocks = random_range(2, 3);
            for (int b = 0; b < blocks; b++)
                picks.push_back(random_range(0, (f.width_m1 + 1) * (f.height_m1 + 1) - 1));
            picks.sort();
            for (int b = 0; b < blocks; b++)
                if (b == 0 || picks[b] != picks[b - 1])
                    queue_job(k, picks[b] % (f.width_m1 + 1), picks[b] / (f.width_m1 + 1));
            $display("frame %0d: %0d x %0d, first %0d, scene %0d, motion (%0d,%0d), alpha %0d, weight 0x%04h",
                     f.number, width(f), height(f), f.first, f.scene, f.motion_y, f.motion_x, f.alpha, f.weight);
        end
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "interior";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        run_name   = $sformatf("test=%s seed=%0d", test_name, seed);
        rng_state  = seed * 32'h9E37_79B9 + 32'h1234_5677;
        behaviour  = fast_memory();
        cfg_frame  = add_frame(new_frame(1, 3, 3, 0, seed));
        r_info_next.job = -1;
        for (int j = 0; j < MAX_JOBS; j++)
            jobs[j].taken = NEVER;

        reference_selftest();
        if ($test$plusargs("wrong_expectation"))
            finish_run();

        while (in_reset)
            @(posedge clk);

        case (test_name)
            "interior":     run_interior();
            "edges":        run_edges();
            "geometry":     run_geometry();
            "odd_warp":     run_warp();
            "ties":         run_ties();
            "first_frame":  run_first();
            "backpressure": run_stream(1'b1);
            "stalls":       run_stream(1'b0);
            "full_scale":   run_blend();
            "reset":        run_reset();
            "random":       run_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        $display("%0d jobs in %0d cycles", job_count, cycle);
        finish_run();
    end

endmodule
