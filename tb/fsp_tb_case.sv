// ============================================================================
// fsp_tb_case.sv : case tables and shared state of the top-level bench
// ============================================================================

package fsp_tb_case;

    // ------------------------------------------------------------------------
    // Table sizes
    // ------------------------------------------------------------------------

    localparam int PROGRAM_WORDS = 4096;
    localparam int STREAM_WORDS  = 1 << 17;
    localparam int INPUT_WORDS   = 512;
    localparam int FRAME_WORDS   = 512;
    localparam int PERSIST_WORDS = 1 << 16;
    localparam int BMODE_WORDS   = 1 << 14;

    localparam int NONE16        = 16'hFFFF;
    localparam int PENDING       = 32'h4000_0000;
    localparam int PERSIST_TAG   = 32'h0001_0000;

    // Buffers of the frame store
    localparam int BUFFER_BMODE0   = 0;
    localparam int BUFFER_BMODE1   = 1;
    localparam int BUFFER_BMODE2   = 2;
    localparam int BUFFER_POWER0   = 3;
    localparam int BUFFER_POWER1   = 4;
    localparam int BUFFER_PERSIST0 = 5;
    localparam int BUFFER_PERSIST1 = 6;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    logic [63:0] program_words [0:PROGRAM_WORDS-1];
    logic [31:0] stream        [0:STREAM_WORDS-1];
    logic [63:0] input_words   [0:INPUT_WORDS-1];
    logic [63:0] frame_words   [0:FRAME_WORDS-1];
    logic [63:0] persist_words [0:PERSIST_WORDS-1];
    logic [63:0] bmode_words   [0:BMODE_WORDS-1];

    string       case_name;
    int          input_count;
    int          frame_count;

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------

    // Pixel source
    int          pixel_starts [$];
    int          pixel_counts [$];
    int          accepted;
    int          inputs_started;
    int          inputs_live_from;
    longint      input_start_cycle [0:INPUT_WORDS/2-1];
    int          sof_run_input;
    int          sof_run_length;
    bit          alternate_taken   [0:INPUT_WORDS/2-1];
    int          alternates        [0:1];

    // Processing
    int          frame_index;
    int          done_count;
    longint      done_cycle [0:1023];
    longint      cycle = 0;

    // Memory behaviour
    int          aw_stall;
    int          w_stall;
    int          ar_stall;
    int          r_gap;
    int          b_delay;
    int          latency;
    bit          interleave;
    bit          reorder;
    bit          hold_input;
    int          read_error_rate;
    int          write_error_rate;
    int          read_errors;
    int          write_errors;
    int          outstanding;

    // Failures
    int          failures = 0;

    // Frame-store bases the address check expects, altered by +inject=base
    logic [31:0] base_flip = 32'h0;

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------

    // +keep_going reports and goes on, for the read-latency check that wraps this bench
    function automatic void fail(string reason);
        failures++;
        if ($test$plusargs("keep_going")) begin
            if (failures <= 8 || $test$plusargs("all_failures"))
                $display("bench: %s (cycle %0d)", reason, cycle);
            return;
        end
        $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
        $error("BENCH FAIL %s", reason);
        $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Loading
    // ------------------------------------------------------------------------

    function automatic void load(string name);
        string folder;
        case_name = name;
        folder = {"tests/cases/", name, "/"};

        // Every shared variable starts defined, since gate-level runs fill
        // uninitialised bench variables at random
        accepted         = 0;
        inputs_started   = 0;
        inputs_live_from = 0;
        sof_run_input    = -1;
        sof_run_length   = 0;
        frame_index      = 0;
        done_count       = 0;
        aw_stall         = 0;
        w_stall          = 0;
        ar_stall         = 0;
        r_gap            = 0;
        b_delay          = 0;
        latency          = 2;
        interleave       = 1'b0;
        reorder          = 1'b0;
        hold_input       = 1'b0;
        read_error_rate  = 0;
        write_error_rate = 0;
        read_errors      = 0;
        write_errors     = 0;
        outstanding      = 0;
        pixel_starts.delete();
        pixel_counts.delete();
        for (int i = 0; i < INPUT_WORDS / 2; i++) input_start_cycle[i] = 0;
        for (int i = 0; i < INPUT_WORDS / 2; i++) alternate_taken[i]   = 1'b0;
        alternates[0]    = 0;
        alternates[1]    = 0;
        for (int i = 0; i < 1024; i++)          done_cycle[i] = 0;
        for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '1;
        for (int i = 0; i < INPUT_WORDS; i++)   input_words[i]   = '1;
        for (int i = 0; i < FRAME_WORDS; i++)   frame_words[i]   = '1;
        $readmemh({folder, "program.hex"}, program_words);
        $readmemh({folder, "stream.hex"},  stream);
        $readmemh({folder, "inputs.hex"},  input_words);
        $readmemh({folder, "frames.hex"},  frame_words);
        $readmemh({folder, "persist.hex"}, persist_words);
        $readmemh({folder, "bmode.hex"},   bmode_words);
        input_count = 0;
        while (input_count < INPUT_WORDS / 2 && input_words[2 * input_count] != '1)
            input_count++;
        frame_count = 0;
        while (frame_count < FRAME_WORDS / 2 && frame_words[2 * frame_count] != '1)
            frame_count++;
        if (program_words[0] == '1)
            fail({"no program in ", folder});
    endfunction

    // ------------------------------------------------------------------------
    // Input frame fields
    // ------------------------------------------------------------------------

    function automatic int input_position(int index);
        return int'(input_words[2 * index][23:0]);
    endfunction

    function automatic int input_width(int index);
        if (alternate_taken[index])
            return 32 * (int'(input_words[2 * index + 1][37:33]) + 1);
        return 32 * (int'(input_words[2 * index][28:24]) + 1);
    endfunction

    function automatic int input_height(int index);
        if (alternate_taken[index])
            return 32 * (int'(input_words[2 * index + 1][41:38]) + 1);
        return 32 * (int'(input_words[2 * index][35:32]) + 1);
    endfunction

    function automatic logic [31:0] input_base(int index);
        return {input_words[2 * index][47:36], 20'h0};
    endfunction

    function automatic int input_number(int index);
        if (alternate_taken[index])
            return int'(input_words[2 * index + 1][49:42]);
        return int'(input_words[2 * index][63:48]);
    endfunction

    // A frame that starts in the window of a GEOMETRY update runs either as
    // the next frame with the old geometry or as a restart after the drain.
    // The bench holds the input write responses over the window, so the drain
    // cannot end before they are released, and a frame that starts while they
    // are held must take the old geometry.
    function automatic bit input_has_alternate(int index);
        return input_words[2 * index + 1][32];
    endfunction

    function automatic int input_bmode_offset(int index);
        return int'(input_words[2 * index + 1][31:0]);
    endfunction

    // A restart frame whose start lies in a run of px_sof pixels is checked
    // when the run ends, since the bench cannot tell which pixel of the run
    // started it: every earlier frame must be done by then.
    function automatic void check_run_start(int index);
        if (index <= inputs_live_from || input_number(index) != 0)
            return;
        for (int frame = 0; frame < frame_count; frame++)
            if (int'(frame_words[2 * frame][15:0]) == index - 1 && frame_index <= frame)
                fail($sformatf("input %0d after a restart started in a px_sof run before frame-done of frame %0d",
                               index, frame));
    endfunction

    // ------------------------------------------------------------------------
    // Processed frame fields
    // ------------------------------------------------------------------------

    function automatic int frame_input(int index);
        return int'(frame_words[2 * index][15:0]);
    endfunction

    function automatic int frame_previous_input(int index);
        return int'(frame_words[2 * index][31:16]);
    endfunction

    function automatic int frame_previous(int index);
        return int'(frame_words[2 * index][47:32]);
    endfunction

    function automatic int frame_persist_offset(int index);
        return int'(frame_words[2 * index + 1][31:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Frame-store map
    // ------------------------------------------------------------------------

    function automatic logic [31:0] buffer_offset(int buffer);
        case (buffer)
            BUFFER_BMODE0:   return 32'h0000_0000;
            BUFFER_BMODE1:   return 32'h0002_0000;
            BUFFER_BMODE2:   return 32'h0004_0000;
            BUFFER_POWER0:   return 32'h0010_0000;
            BUFFER_POWER1:   return 32'h0020_0000;
            BUFFER_PERSIST0: return 32'h0030_0000;
            default:         return 32'h0040_0000;
        endcase
    endfunction

    function automatic int buffer_stride(int buffer);
        return (buffer <= BUFFER_BMODE2) ? 512 : 2048;
    endfunction

    function automatic int buffer_size(int buffer);
        return (buffer <= BUFFER_BMODE2) ? 32'h2_0000 : 32'h10_0000;
    endfunction

    // Buffer that holds an address, or -1
    function automatic int buffer_of(logic [31:0] address, logic [31:0] base);
        for (int buffer = 0; buffer < 7; buffer++) begin
            logic [31:0] first;
            first = base + buffer_offset(buffer);
            if (address >= first && address < first + buffer_size(buffer))
                return buffer;
        end
        return -1;
    endfunction

    // Every address lies in the 5 MB region at the BASE of one of the last
    // four inputs started, which hold every frame still in flight
    function automatic string region_fault(string channel, logic [31:0] address, int bytes);
        string bases;
        bit    listed [logic [31:0]];
        bases = "";
        for (int index = (inputs_started > 4) ? inputs_started - 4 : 0; index < inputs_started; index++) begin
            logic [31:0] base;
            base = input_base(index);
            if (base != 32'h0)
                base ^= base_flip;
            if (address >= base && {1'b0, address} + 33'(bytes) <= {1'b0, base} + 33'h50_0000)
                return "";
            if (!listed.exists(base))
                bases = {bases, $sformatf(" 0x%08x", base)};
            listed[base] = 1'b1;
        end
        return $sformatf("%s burst at 0x%08x lies outside the frame store at the BASE of every frame in flight (%s )",
                         channel, address, bases);
    endfunction

    function automatic string buffer_name(int buffer);
        case (buffer)
            BUFFER_BMODE0:   return "B-mode 0";
            BUFFER_BMODE1:   return "B-mode 1";
            BUFFER_BMODE2:   return "B-mode 2";
            BUFFER_POWER0:   return "power 0";
            BUFFER_POWER1:   return "power 1";
            BUFFER_PERSIST0: return "persisted 0";
            BUFFER_PERSIST1: return "persisted 1";
            default:         return "no buffer";
        endcase
    endfunction

    // Checks that a burst lies in the frame's lines of a buffer; returns "" or the fault
    function automatic string burst_fault(logic [31:0] address, int bytes, int buffer,
                                          logic [31:0] base, int width, int height);
        int offset;
        int line;
        int column;
        int line_bytes;
        int lines;
        offset = int'(address - base - buffer_offset(buffer));
        line = offset / buffer_stride(buffer);
        column = offset % buffer_stride(buffer);
        line_bytes = (buffer <= BUFFER_BMODE2) ? width / 2 : 2 * width;
        lines = (buffer <= BUFFER_BMODE2) ? height / 2 : height;
        if (line >= lines)
            return $sformatf("line %0d of %s is outside a %0d-line frame", line,
                             buffer_name(buffer), lines);
        if (column + bytes > line_bytes)
            return $sformatf("burst at byte %0d+%0d of line %0d of %s leaves the %0d-byte line",
                             column, bytes, line, buffer_name(buffer), line_bytes);
        return "";
    endfunction

endpackage
