// ============================================================================
// fsp_engine_tb_reference.sv : frame store scenes and block reference
// ============================================================================

package fsp_engine_tb_reference;

    // ------------------------------------------------------------------------
    // Frame store layout
    // ------------------------------------------------------------------------

    localparam int BMODE_OFFSET   = 32'h00_0000;
    localparam int BMODE_SIZE     = 32'h02_0000;
    localparam int POWER_OFFSET   = 32'h10_0000;
    localparam int PERSIST_OFFSET = 32'h30_0000;
    localparam int MAP_SIZE       = 32'h10_0000;
    localparam int BMODE_STRIDE   = 512;
    localparam int MAP_STRIDE     = 2048;
    localparam int STORE_SIZE     = 32'h50_0000;

    typedef enum int {
        BUFFER_NONE,
        BUFFER_BMODE,
        BUFFER_POWER,
        BUFFER_PERSIST
    } buffer_e;

    // ------------------------------------------------------------------------
    // Scenes
    // ------------------------------------------------------------------------

    // B-mode content of the current (D) and previous (P) frame
    typedef enum int {
        SCENE_MOTION,       // P is D moved by (motion_y, motion_x), plus noise
        SCENE_UNIFORM,      // D and P hold one value
        SCENE_DIAGONAL,     // D(i,j) = g(i+j), P(i,j) = g(i+j-diagonal)
        SCENE_CHECKER,      // D and P are opposite 0/255 checkerboards
        SCENE_FULL_SAD,     // D = 255, P small, so every SAD is near 65,280
        SCENE_GRAIN         // D and P independent in uniform..uniform+3, many near-equal SADs
    } scene_e;

    // Power (Q) and previous persisted map (M) content
    typedef enum int {
        LEVEL_RANDOM,
        LEVEL_FULL,
        LEVEL_ZERO,
        LEVEL_SMALL
    } level_e;

    typedef struct {
        int unsigned seed;
        int          number;
        int          width_m1;
        int          height_m1;
        int          base;
        int          bmode_cur;
        int          bmode_prev;
        int          parity;
        int          alpha;
        int          weight;
        bit          first;
        scene_e      scene;
        int          motion_y;
        int          motion_x;
        int          noise;
        int          uniform;
        int          diagonal;
        level_e      power_level;
        level_e      persist_level;
    } frame_t;

    typedef struct {
        int dy;
        int dx;
        int sad;
        int eligible;
    } winner_t;

    function automatic int width(input frame_t f);
        return 32 * (f.width_m1 + 1);
    endfunction

    function automatic int height(input frame_t f);
        return 32 * (f.height_m1 + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Hash
    // ------------------------------------------------------------------------

    function automatic int unsigned mix(input int unsigned seed, input int unsigned kind,
                                        input int unsigned y, input int unsigned x);
        int unsigned h;
        h = seed ^ (kind * 32'h9E37_79B9);
        h = h ^ (y * 32'h85EB_CA6B);
        h = (h ^ (h >> 15)) * 32'h2C1B_3C6D;
        h = h ^ (x * 32'hC2B2_AE35);
        h = (h ^ (h >> 12)) * 32'h297A_2D39;
        h = (h ^ (h >> 15)) * 32'h9E37_79B1;
        h = h ^ (h >> 16);
        return h;
    endfunction

    // ------------------------------------------------------------------------
    // Pixels
    // ------------------------------------------------------------------------

    function automatic int texture(input frame_t f, input int i, input int j);
        return mix(f.seed, 1, i, j) & 8'hFF;
    endfunction

    function automatic int diagonal_texture(input frame_t f, input int n);
        return mix(f.seed, 3, n, 0) & 8'hFF;
    endfunction

    // D, the decimated B-mode of frame N
    function automatic int bmode_current(input frame_t f, input int i, input int j);
        case (f.scene)
            SCENE_MOTION:   return texture(f, i, j);
            SCENE_UNIFORM:  return f.uniform;
            SCENE_DIAGONAL: return diagonal_texture(f, i + j);
            SCENE_CHECKER:  return ((i + j) & 1) ? 255 : 0;
            SCENE_GRAIN:    return f.uniform + (mix(f.seed, 8, i, j) & 3);
            default:        return 255;
        endcase
    endfunction

    // P, the decimated B-mode of frame N-1
    function automatic int bmode_previous(input frame_t f, input int i, input int j);
        int value;
        case (f.scene)
            SCENE_MOTION: begin
                value = texture(f, i - f.motion_y, j - f.motion_x);
                if (f.noise > 0)
                    value = value + int'(mix(f.seed, 2, i, j) % (2 * f.noise + 1)) - f.noise;
                if (value < 0)
                    value = 0;
                if (value > 255)
                    value = 255;
                return value;
            end
            SCENE_UNIFORM:  return f.uniform;
            SCENE_DIAGONAL: return diagonal_texture(f, i + j - f.diagonal);
            SCENE_CHECKER:  return ((i + j) & 1) ? 0 : 255;
            SCENE_GRAIN:    return f.uniform + (mix(f.seed, 9, i, j) & 3);
            default:        return mix(f.seed, 4, i, j) & 7;
        endcase
    endfunction

    function automatic int level_pixel(input level_e level, input int unsigned seed, input int kind,
                                       input int y, input int x);
        case (level)
            LEVEL_FULL:  return 16'hFFFF;
            LEVEL_ZERO:  return 0;
            LEVEL_SMALL: return mix(seed, kind, y, x) & 16'h00FF;
            default:     return mix(seed, kind, y, x) & 16'hFFFF;
        endcase
    endfunction

    // Q, the power of frame N
    function automatic int power(input frame_t f, input int y, input int x);
        return level_pixel(f.power_level, f.seed, 5, y, x);
    endfunction

    // M, the persisted map of frame N-1
    function automatic int persisted(input frame_t f, input int y, input int x);
        return level_pixel(f.persist_level, f.seed, 6, y, x);
    endfunction

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------

    function automatic bit eligible(input frame_t f, input int bx, input int by,
                                    input int dy, input int dx);
        int half_w;
        int half_h;
        half_w = width(f) / 2;
        half_h = height(f) / 2;
        return (16 * by + dy >= 0) && (16 * by + dy + 15 < half_h) &&
               (16 * bx + dx >= 0) && (16 * bx + dx + 15 < half_w);
    endfunction

    function automatic winner_t search(input frame_t f, input int bx, input int by);
        int      template_px [16][16];
        int      window_px   [48][48];
        int      sad;
        int      zero_sad;
        winner_t best;

        best.dy       = 0;
        best.dx       = 0;
        best.sad      = -1;
        best.eligible = 0;
        if (f.first)
            return best;

        // The loops keep unroll_disable because unrolling all 1,024 candidates
        // exhausts the compiler's memory.
        /*verilator unroll_disable*/
        for (int r = 0; r < 16; r++) begin
            /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++)
                template_px[r][c] = bmode_current(f, 16 * by + r, 16 * bx + c);
        end
        /*verilator unroll_disable*/
        for (int r = 0; r < 48; r++) begin
            /*verilator unroll_disable*/
            for (int c = 0; c < 48; c++)
                window_px[r][c] = bmode_previous(f, 16 * by - 16 + r, 16 * bx - 16 + c);
        end

        zero_sad = -1;
        /*verilator unroll_disable*/
        for (int dy = -16; dy < 16; dy++) begin
            /*verilator unroll_disable*/
            for (int dx = -16; dx < 16; dx++) begin
                if (!eligible(f, bx, by, dy, dx))
                    continue;
                best.eligible++;
                sad = 0;
                /*verilator unroll_disable*/
                for (int r = 0; r < 16; r++) begin
                    /*verilator unroll_disable*/
                    for (int c = 0; c < 16; c++) begin
                        int d;
                        d = template_px[r][c] - window_px[r + dy + 16][c + dx + 16];
                        sad += (d < 0) ? -d : d;
                    end
                end
                if (dy == 0 && dx == 0)
                    zero_sad = sad;
                if (best.sad < 0 || sad < best.sad) begin
                    best.dy  = dy;
                    best.dx  = dx;
                    best.sad = sad;
                end
            end
        end

        // (0, 0) wins every tie it takes part in
        if (zero_sad == best.sad) begin
            best.dy = 0;
            best.dx = 0;
        end
        return best;
    endfunction

    // ------------------------------------------------------------------------
    // Warp and blend
    // ------------------------------------------------------------------------

    function automatic int weighted(input int q_in, input int weight);
        longint product;
        product = longint'(q_in) * longint'(weight) + 64'h4000;
        return int'(product >> 15);
    endfunction

    function automatic int blended(input int m, input int q, input int alpha);
        return (alpha * m + (256 - alpha) * q + 128) >> 8;
    endfunction

    function automatic int block_pixel(input frame_t f, input winner_t win, input int bx,
                                       input int by, input int r, input int c);
        int y;
        int x;
        int q;
        y = 32 * by + r;
        x = 32 * bx + c;
        q = weighted(power(f, y, x), f.weight);
        if (f.first)
            return q;
        return blended(persisted(f, y + 2 * win.dy, x + 2 * win.dx), q, f.alpha);
    endfunction

    // ------------------------------------------------------------------------
    // Frame store contents
    // ------------------------------------------------------------------------

    // Buffer, line and byte column of a frame store address
    function automatic void decode(input frame_t f, input longint address, output buffer_e kind,
                                   output int index, output int line, output int column);
        longint offset;
        kind   = BUFFER_NONE;
        index  = 0;
        line   = 0;
        column = 0;
        offset = address - (longint'(f.base) << 20);
        if (offset < 0 || offset >= STORE_SIZE)
            return;
        if (offset < 3 * BMODE_SIZE) begin
            kind   = BUFFER_BMODE;
            index  = int'(offset / BMODE_SIZE);
            line   = int'((offset % BMODE_SIZE) / BMODE_STRIDE);
            column = int'(offset % BMODE_STRIDE);
        end else if (offset >= POWER_OFFSET && offset < PERSIST_OFFSET) begin
            kind   = BUFFER_POWER;
            index  = int'((offset - POWER_OFFSET) / MAP_SIZE);
            line   = int'(((offset - POWER_OFFSET) % MAP_SIZE) / MAP_STRIDE);
            column = int'((offset - POWER_OFFSET) % MAP_STRIDE);
        end else if (offset >= PERSIST_OFFSET) begin
            kind   = BUFFER_PERSIST;
            index  = int'((offset - PERSIST_OFFSET) / MAP_SIZE);
            line   = int'(((offset - PERSIST_OFFSET) % MAP_SIZE) / MAP_STRIDE);
            column = int'((offset - PERSIST_OFFSET) % MAP_STRIDE);
        end
    endfunction

    // One byte as the frame store holds it for this frame
    // Bytes that the frame does not define are noise, so a read of them
    // cannot pass by luck.
    function automatic int store_byte(input frame_t f, input longint address);
        buffer_e kind;
        int      index;
        int      line;
        int      column;
        int      pixel;
        decode(f, address, kind, index, line, column);
        case (kind)
            BUFFER_BMODE: begin
                if (line < height(f) / 2 && column < width(f) / 2) begin
                    if (index == f.bmode_cur)
                        return bmode_current(f, line, column);
                    if (index == f.bmode_prev && !f.first)
                        return bmode_previous(f, line, column);
                end
            end
            BUFFER_POWER: begin
                if (index == f.parity && line < height(f) && column < 2 * width(f)) begin
                    pixel = power(f, line, column / 2);
                    return (column & 1) ? (pixel >> 8) : (pixel & 8'hFF);
                end
            end
            BUFFER_PERSIST: begin
                if (index != f.parity && !f.first && line < height(f) && column < 2 * width(f)) begin
                    pixel = persisted(f, line, column / 2);
                    return (column & 1) ? (pixel >> 8) : (pixel & 8'hFF);
                end
            end
            default: ;
        endcase
        return mix(f.seed, 7, int'(address >> 32), int'(address)) & 8'hFF;
    endfunction

endpackage
