// ============================================================================
// fsp_tb_memory.sv : AXI4 frame-store slave with data and ordering checks
// ============================================================================

`timescale 1ns/1ps

module fsp_tb_memory
    import fsp_tb_case::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        armed,

    input  logic [3:0]  awid,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic        awvalid,
    output logic        awready,
    input  logic [63:0] wdata,
    input  logic        wlast,
    input  logic        wvalid,
    output logic        wready,
    output logic [3:0]  bid,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready,
    input  logic [3:0]  arid,
    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic        arvalid,
    output logic        arready,
    output logic [3:0]  rid,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast,
    output logic        rvalid,
    input  logic        rready,

    input  logic        frame_done
);

    // ------------------------------------------------------------------------
    // Bursts
    // ------------------------------------------------------------------------

    localparam int KIND_POWER_IN  = 0;
    localparam int KIND_BMODE_IN  = 1;
    localparam int KIND_PERSIST   = 2;
    localparam int KIND_READ      = 3;

    class Burst;
        int          id;
        logic [31:0] address;
        int          length;
        int          size;
        int          beat;
        longint      ready;
        int          kind;
        int          buffer;
        int          frame;
        int          source;
        int          tag;
        logic [1:0]  response;
        int          words [$];
    endclass

    class Beat;
        logic [63:0] data;
        logic        last;
    endclass

    logic [63:0] store [int];
    int          tags  [int];

    Burst        reads      [$];
    Burst        addresses  [$];
    Beat         beats      [$];
    Burst        responses  [$];
    Burst        read_burst;
    Burst        response_burst;

    int          checked_inputs;
    int          checked_outputs;
    int          checked_reads;
    int          input_bursts [0:INPUT_WORDS/2-1];
    int          written    [0:FRAME_WORDS/2-1];
    int          acked      [0:FRAME_WORDS/2-1];
    bit          written_at [int];

    // ------------------------------------------------------------------------
    // Frame of a processed-frame index
    // ------------------------------------------------------------------------

    function automatic int frame_words_expected(int frame);
        int source;
        source = frame_input(frame);
        return input_width(source) * input_height(source) / 4;
    endfunction

    function automatic int input_bursts_expected(int source);
        int width;
        int height;
        width  = input_width(source);
        height = input_height(source);
        return height * (width / 32) + (height / 2) * ((width / 16 + 7) / 8);
    endfunction

    function automatic bit frame_complete(int frame);
        return written[frame] == frame_words_expected(frame) && acked[frame] == written[frame];
    endfunction

    // ------------------------------------------------------------------------
    // Read classification
    // ------------------------------------------------------------------------

    function automatic string classify_read(Burst burst, int frame);
        int          source;
        int          number;
        int          width;
        int          height;
        logic [31:0] base;
        int          bytes;
        if (frame >= frame_count)
            return $sformatf("read with no frame in processing (frame %0d of %0d)", frame, frame_count);
        source = frame_input(frame);
        number = input_number(source);
        width  = input_width(source);
        height = input_height(source);
        base   = input_base(source);
        burst.frame  = frame;
        burst.buffer = buffer_of(burst.address, base);
        bytes = (burst.length + 1) * (1 << burst.size);
        if (burst.size == 2) begin
            if (burst.buffer != number % 3)
                return $sformatf("template read at 0x%08x is in %s, not B-mode %0d of frame %0d",
                                 burst.address, buffer_name(burst.buffer), number % 3, frame);
            burst.tag = source;
        end else if (burst.buffer == BUFFER_POWER0 + number % 2) begin
            burst.tag = source;
        end else if (number > 0 && burst.buffer == (number + 2) % 3) begin
            burst.tag = frame_previous_input(frame);
        end else if (number > 0 && burst.buffer == BUFFER_PERSIST0 + (number + 1) % 2) begin
            burst.tag = PERSIST_TAG + frame_previous(frame);
        end else begin
            return $sformatf("read at 0x%08x (%s) is no buffer that frame %0d (number %0d) reads",
                             burst.address, buffer_name(burst.buffer), frame, number);
        end
        return burst_fault(burst.address, bytes, burst.buffer, base, width, height);
    endfunction

    // ------------------------------------------------------------------------
    // Write classification
    // ------------------------------------------------------------------------

    function automatic string classify_write(Burst burst);
        string fault;
        burst.kind = -1;
        if (burst.id == 4) begin

            // Input bursts are issued in frame order, so an older input that
            // still has bursts to come takes a burst that both could own
            for (int back = 2; back >= 1; back--) begin
                int          source;
                int          number;
                int          buffer;
                logic [31:0] base;
                source = inputs_started - back;
                if (source < inputs_live_from || source < 0)
                    continue;
                if (input_bursts[source] >= input_bursts_expected(source))
                    continue;
                number = input_number(source);
                base   = input_base(source);
                buffer = buffer_of(burst.address, base);
                if (buffer == number % 3 || buffer == BUFFER_POWER0 + number % 2) begin
                    burst.kind   = (buffer == number % 3) ? KIND_BMODE_IN : KIND_POWER_IN;
                    burst.buffer = buffer;
                    burst.source = source;
                    burst.tag    = source;
                    input_bursts[source]++;
                    return burst_fault(burst.address, 8 * (burst.length + 1), buffer, base,
                                       input_width(source), input_height(source));
                end
            end
            return $sformatf("frame writer burst at 0x%08x is in no buffer of the frames in input",
                             burst.address);
        end
        if (burst.id < 4) begin
            int          source;
            int          number;
            logic [31:0] base;
            if (frame_index >= frame_count)
                return $sformatf("persisted write at 0x%08x with no frame in processing", burst.address);
            source = frame_input(frame_index);
            number = input_number(source);
            base   = input_base(source);
            burst.frame  = frame_index;
            burst.buffer = buffer_of(burst.address, base);
            burst.kind   = KIND_PERSIST;
            burst.tag    = PERSIST_TAG + frame_index;
            if (burst.buffer != BUFFER_PERSIST0 + number % 2)
                return $sformatf("persisted write at 0x%08x is in %s, not persisted %0d of frame %0d",
                                 burst.address, buffer_name(burst.buffer), number % 2, frame_index);
            return burst_fault(burst.address, 8 * (burst.length + 1), burst.buffer, base,
                               input_width(source), input_height(source));
        end
        return $sformatf("write with ID %0d", burst.id);
    endfunction

    // ------------------------------------------------------------------------
    // Expected write data
    // ------------------------------------------------------------------------

    function automatic void check_write(Burst burst, int word, logic [63:0] data);
        int          source;
        int          width;
        int          offset;
        int          line;
        int          column;
        logic [63:0] expected;
        source = (burst.kind == KIND_PERSIST) ? frame_input(burst.frame) : burst.source;
        width  = input_width(source);
        offset = int'({word, 3'b000} - input_base(source) - buffer_offset(burst.buffer));
        line   = offset / buffer_stride(burst.buffer);
        column = offset % buffer_stride(burst.buffer);
        if (burst.kind == KIND_PERSIST)
            checked_outputs++;
        else
            checked_inputs++;
        case (burst.kind)
            KIND_POWER_IN: begin
                int position;
                position = input_position(source) + line * width + column / 2;
                expected = {stream[position + 3][15:0], stream[position + 2][15:0],
                            stream[position + 1][15:0], stream[position][15:0]};
                if (data !== expected)
                    fail($sformatf("power write of input %0d line %0d samples %0d..%0d: 0x%016x, expected 0x%016x",
                                   source, line, column / 2, column / 2 + 3, data, expected));
            end
            KIND_BMODE_IN: begin
                expected = bmode_words[input_bmode_offset(source) + line * (width / 16) + column / 8];
                if (data !== expected)
                    fail($sformatf("B-mode write of input %0d line %0d samples %0d..%0d: 0x%016x, expected 0x%016x",
                                   source, line, column, column + 7, data, expected));
            end
            default: begin
                int pixel;
                pixel = line * width + column / 2;
                expected = persist_words[frame_persist_offset(burst.frame) + pixel / 4];
                if (data !== expected)
                    fail($sformatf("persisted map of frame %0d block (%0d, %0d) pixel (%0d, %0d..%0d): 0x%016x, expected 0x%016x",
                                   burst.frame, column / 64, line / 32, line, column / 2,
                                   column / 2 + 3, data, expected));
                if (written_at.exists(word))
                    fail($sformatf("persisted word (%0d, %0d) of frame %0d written twice",
                                   line, column / 2, burst.frame));
                written_at[word] = 1'b1;
                written[burst.frame]++;
            end
        endcase
    endfunction

    // +inject=overwrite copies each B-mode write into the previous frame's
    // buffer, as a design that overwrites a buffer still to be read would, so
    // that the frame-tag check is seen to fail.
    // +inject=late_done applies the input start checks 64 cycles after each
    // frame-done, as if the design had started the inputs that wait for it
    // that much early, so that those checks are seen to fail.
    bit     inject_overwrite;
    bit     inject_late_done;
    int     late_frames [$];
    longint late_due    [$];

    initial begin
        string inject;
        inject_overwrite = 1'b0;
        inject_late_done = 1'b0;
        if ($value$plusargs("inject=%s", inject)) begin
            inject_overwrite = (inject == "overwrite");
            inject_late_done = (inject == "late_done");
        end
    end

    function automatic void overwrite_previous(Burst burst, int word, logic [63:0] data);
        int          previous;
        logic [31:0] offset;
        int          target;
        previous = burst.source - 1;
        offset = {word, 3'b000} - input_base(burst.source) - buffer_offset(burst.buffer);
        target = int'((input_base(previous) + buffer_offset(input_number(previous) % 3) + offset) >> 3);
        store[target] = data;
        tags[target]  = burst.tag;
    endfunction

    // A write into words that an outstanding read still has to return
    function automatic void check_overlap(int word, Burst writer);
        foreach (reads[i]) begin
            int first;
            int last;
            first = int'(reads[i].address >> 3);
            last  = int'((reads[i].address + (reads[i].length + 1) * (1 << reads[i].size) - 1) >> 3);
            if (word >= first && word <= last)
                fail($sformatf("write to 0x%08x (%s) while a read of it by ID %0d is outstanding",
                               {word, 3'b000}, buffer_name(writer.buffer), reads[i].id));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input start rules
    // ------------------------------------------------------------------------

    // The input two frames on, and a frame after a restart, may start only at
    // this frame-done. The status pulse is registered, so the start may lead
    // the pulse by a few cycles.
    function automatic void check_input_order(int frame);
        int source;
        if (frame >= frame_count)
            return;
        source = frame_input(frame);
        for (int later = source + 1; later <= source + 2; later++) begin
            if (later >= inputs_started || later < inputs_live_from)
                continue;
            if (later == sof_run_input && sof_run_length > 1)
                continue;
            if (input_start_cycle[later] + 4 >= cycle)
                continue;
            if (later == source + 2 && input_number(later) >= 2)
                fail($sformatf("input %0d started in cycle %0d, before frame-done of frame %0d",
                               later, input_start_cycle[later], frame));
            if (input_number(later) == 0)
                fail($sformatf("input %0d after a restart started in cycle %0d, before frame-done of frame %0d",
                               later, input_start_cycle[later], frame));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Block period of each engine, from its first warp read of each block
    // ------------------------------------------------------------------------

    bit     warp_last  [0:3];
    longint warp_first [0:3];
    longint period_sum [0:3];
    longint period_min [0:3];
    longint period_max [0:3];
    int     periods    [0:3];

    initial begin
        checked_inputs  = 0;
        checked_outputs = 0;
        checked_reads   = 0;
        for (int i = 0; i < INPUT_WORDS / 2; i++)
            input_bursts[i] = 0;
        for (int f = 0; f < FRAME_WORDS / 2; f++) begin
            written[f] = 0;
            acked[f]   = 0;
        end
        awready = 1'b0;
        wready  = 1'b0;
        arready = 1'b0;
        rvalid  = 1'b0;
        bvalid  = 1'b0;
        rid     = 4'd0;
        rdata   = 64'd0;
        rresp   = 2'd0;
        rlast   = 1'b0;
        bid     = 4'd0;
        bresp   = 2'd0;
    end

    initial
        for (int e = 0; e < 4; e++) begin
            warp_last[e]  = 1'b0;
            warp_first[e] = 0;
            period_sum[e] = 0;
            period_min[e] = 0;
            period_max[e] = 0;
            periods[e]    = 0;
        end

    function automatic void note_block(Burst burst);
        bit warp;
        if (burst.id > 3)
            return;
        warp = burst.buffer == BUFFER_PERSIST0 || burst.buffer == BUFFER_PERSIST1;
        if (warp && !warp_last[burst.id]) begin
            if (warp_first[burst.id] != 0) begin
                longint period;
                period = cycle - warp_first[burst.id];
                period_sum[burst.id] += period;
                if (periods[burst.id] == 0 || period < period_min[burst.id])
                    period_min[burst.id] = period;
                if (period > period_max[burst.id])
                    period_max[burst.id] = period;
                periods[burst.id]++;
            end
            warp_first[burst.id] = cycle;
        end
        warp_last[burst.id] = warp;
    endfunction

    function automatic void report_blocks();
        for (int e = 0; e < 4; e++)
            if (periods[e] > 0)
                $display("block period engine %0d: %0d blocks, min %0d, mean %0d, max %0d cycles",
                         e, periods[e], period_min[e], period_sum[e] / periods[e], period_max[e]);
    endfunction

    // ------------------------------------------------------------------------
    // Beat selection
    // ------------------------------------------------------------------------

    function automatic bit first_of_id(Burst list [$], int index);
        for (int i = 0; i < index; i++)
            if (list[i].id == list[index].id)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int pick(Burst list [$], bit random_order);
        int candidates [$];
        foreach (list[i])
            if (list[i].ready <= cycle && first_of_id(list, i))
                candidates.push_back(i);
        if (candidates.size() == 0)
            return -1;
        if (random_order)
            return candidates[$urandom % candidates.size()];
        return candidates[0];
    endfunction

    function automatic int index_of(Burst list [$], Burst item);
        foreach (list[i])
            if (list[i] == item)
                return i;
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads.delete();
            addresses.delete();
            beats.delete();
            responses.delete();
            read_burst     = null;
            response_burst = null;
            written_at.delete();
            awready <= 1'b0;
            wready  <= 1'b0;
            arready <= 1'b0;
            rvalid  <= 1'b0;
            bvalid  <= 1'b0;
            rid     <= 4'd0;
            rdata   <= 64'd0;
            rresp   <= 2'd0;
            rlast   <= 1'b0;
            bid     <= 4'd0;
            bresp   <= 2'd0;
            outstanding = 0;
        end else if (armed) begin

            // Frame-done before this edge's responses
            if (frame_done === 1'b1) begin
                if (frame_index >= frame_count) begin
                    fail($sformatf("frame-done with no frame expected (%0d frames)", frame_count));
                end else begin
                    if (written[frame_index] != frame_words_expected(frame_index))
                        fail($sformatf("frame-done of frame %0d with %0d of %0d persisted words written",
                                       frame_index, written[frame_index], frame_words_expected(frame_index)));
                    else if (acked[frame_index] != written[frame_index])
                        fail($sformatf("frame-done of frame %0d before %0d of its write responses",
                                       frame_index, written[frame_index] - acked[frame_index]));
                end
                if (inject_late_done) begin
                    late_frames.push_back(frame_index);
                    late_due.push_back(cycle + 64);
                end else begin
                    check_input_order(frame_index);
                end
                done_cycle[done_count % 1024] = cycle;
                done_count++;
                frame_index++;
                written_at.delete();
            end

            while (late_due.size() > 0 && late_due[0] <= cycle) begin
                void'(late_due.pop_front());
                check_input_order(late_frames.pop_front());
            end

            // Read address
            if (arvalid && arready) begin
                Burst  burst;
                string fault;
                burst = new;
                burst.id      = int'(arid);
                burst.address = araddr;
                burst.length  = int'(arlen);
                burst.size    = int'(arsize);
                burst.beat    = 0;
                burst.kind    = KIND_READ;
                burst.ready   = cycle + latency + ((latency > 4) ? $urandom % latency : 0);
                fault = classify_read(burst, frame_index);
                if (fault != "" && frame_index + 1 < frame_count && frame_complete(frame_index)) begin
                    string later;
                    later = classify_read(burst, frame_index + 1);
                    if (later == "")
                        fault = "";
                end
                if (fault != "")
                    fail(fault);
                reads.push_back(burst);
                note_block(burst);
            end

            // Write address and data
            if (awvalid && awready) begin
                Burst  burst;
                string fault;
                burst = new;
                burst.id      = int'(awid);
                burst.address = awaddr;
                burst.length  = int'(awlen);
                burst.size    = 3;
                burst.beat    = 0;
                fault = classify_write(burst);
                if (fault != "")
                    fail(fault);
                addresses.push_back(burst);
            end
            if (wvalid && wready) begin
                Beat beat;
                beat = new;
                beat.data = wdata;
                beat.last = wlast;
                beats.push_back(beat);
            end
            while (addresses.size() > 0 && beats.size() > 0) begin
                Burst burst;
                Beat  beat;
                int   word;
                burst = addresses[0];
                beat  = beats.pop_front();
                word  = int'(burst.address >> 3) + burst.beat;
                check_overlap(word, burst);
                if (burst.kind >= 0)
                    check_write(burst, word, beat.data);
                store[word] = beat.data;
                tags[word]  = burst.tag | PENDING;
                if (inject_overwrite && burst.kind == KIND_BMODE_IN && burst.source >= 1)
                    overwrite_previous(burst, word, beat.data);
                burst.words.push_back(word);
                burst.beat++;
                if (beat.last !== (burst.beat == burst.length + 1))
                    fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at 0x%08x",
                                   beat.last, burst.beat, burst.length + 1, burst.address));
                if (burst.beat == burst.length + 1) begin
                    void'(addresses.pop_front());
                    burst.ready = cycle + 1 + ((b_delay > 0) ? $urandom % (b_delay + 1) : 0);
                    burst.response = (write_error_rate > 0 && $urandom % write_error_rate == 0) ? 2'b10 : 2'b00;
                    responses.push_back(burst);
                end
            end

            // Read data
            if (rvalid && rready) begin
                read_burst.beat++;
                if (read_burst.beat == read_burst.length + 1) begin
                    int index;
                    index = index_of(reads, read_burst);
                    reads.delete(index);
                    read_burst = null;
                end
            end
            if (!(rvalid && !rready)) begin
                int index;
                index = -1;
                if ($urandom % 100 >= r_gap) begin
                    if (read_burst != null && !interleave)
                        index = index_of(reads, read_burst);
                    else
                        index = pick(reads, interleave || reorder);
                end
                if (index >= 0) begin
                    int          word;
                    logic [31:0] byte_address;
                    logic [63:0] data;
                    read_burst = reads[index];
                    byte_address = read_burst.address + read_burst.beat * (1 << read_burst.size);
                    word = int'(byte_address >> 3);
                    if (!store.exists(word)) begin
                        fail($sformatf("read of 0x%08x (%s), which was never written",
                                       byte_address, buffer_name(read_burst.buffer)));
                        data = 64'd0;
                    end else begin
                        data = store[word];
                        checked_reads++;
                        if (tags[word] & PENDING)
                            fail($sformatf("read of 0x%08x (%s) before the write response of its data",
                                           byte_address, buffer_name(read_burst.buffer)));
                        else if (tags[word] != read_burst.tag)
                            fail($sformatf("read of 0x%08x (%s) for frame %0d finds data of tag 0x%0x, expected 0x%0x",
                                           byte_address, buffer_name(read_burst.buffer),
                                           read_burst.frame, tags[word], read_burst.tag));
                    end
                    if (read_burst.size == 2 && !$test$plusargs("narrow_full"))
                        data = byte_address[2] ? {data[63:32], ~data[63:32]} : {~data[31:0], data[31:0]};
                    rvalid <= 1'b1;
                    rid    <= 4'(read_burst.id);
                    rdata  <= data;
                    rlast  <= (read_burst.beat == read_burst.length);
                    if (read_error_rate > 0 && $urandom % read_error_rate == 0) begin
                        rresp <= 2'b10;
                        read_errors++;
                    end else begin
                        rresp <= 2'b00;
                    end
                end else begin
                    rvalid <= 1'b0;
                end
            end

            // Write responses
            if (bvalid && bready) begin
                int index;
                foreach (response_burst.words[i])
                    if (tags[response_burst.words[i]] == (response_burst.tag | PENDING))
                        tags[response_burst.words[i]] = response_burst.tag;
                if (response_burst.kind == KIND_PERSIST)
                    acked[response_burst.frame] += response_burst.length + 1;
                index = index_of(responses, response_burst);
                responses.delete(index);
                response_burst = null;
            end
            if (!(bvalid && !bready)) begin
                int index;
                index = (b_delay > 0 && $urandom % 100 < 20) ? -1 : pick(responses, reorder);

                // Input responses held: the first other response that is due
                if (hold_input) begin
                    index = -1;
                    foreach (responses[i])
                        if (index < 0 && responses[i].id != 4 && responses[i].ready <= cycle &&
                            first_of_id(responses, i))
                            index = i;
                end
                if (index >= 0) begin
                    response_burst = responses[index];
                    bvalid <= 1'b1;
                    bid    <= 4'(response_burst.id);
                    bresp  <= response_burst.response;
                    if (response_burst.response != 2'b00)
                        write_errors++;
                end else begin
                    bvalid <= 1'b0;
                end
            end

            // Ready
            awready <= ($urandom % 100 >= aw_stall);
            wready  <= ($urandom % 100 >= w_stall);
            arready <= ($urandom % 100 >= ar_stall);

            outstanding = reads.size() + addresses.size() + beats.size() + responses.size();
        end
    end

endmodule
