// ---------------------------------------------------------------------------
// interp_tb.sv : aligner and interpolator unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module interp_tb;

    import ardara_pkg::*;

    parameter int INTERP_COLUMNS = 4;

    localparam int CHROMA_COLUMNS = (INTERP_COLUMNS < 4) ? INTERP_COLUMNS : 4;
    localparam int LUMA_WIDTH     = 64;
    localparam int LUMA_HEIGHT    = 20;
    localparam int CHROMA_WIDTH   = 32;
    localparam int CHROMA_HEIGHT  = 10;
    localparam int LUMA_LATENCY   = 6;
    localparam int CHROMA_LATENCY = 5;
    localparam int MAX_READS      = 80000;
    localparam int MAX_ROWS       = 80000;
    localparam int CYCLE_LIMIT    = 1000000;
    localparam int INFO_BITS      = $bits(row_info_t);

    // ------------------------------------------------------------------
    // Reference pictures
    // ------------------------------------------------------------------
    logic [7:0] luma_picture [LUMA_HEIGHT][LUMA_WIDTH];
    logic [7:0] cb_picture   [CHROMA_HEIGHT][CHROMA_WIDTH];
    logic [7:0] cr_picture   [CHROMA_HEIGHT][CHROMA_WIDTH];

    function automatic int clamp(int value, int low, int high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    function automatic int clip1(int value);
        return clamp(value, 0, 255);
    endfunction

    // ------------------------------------------------------------------
    // Luma prediction as clause 8.4.2.2.1 gives it
    // ------------------------------------------------------------------
    function automatic int luma_sample(int x, int y);
        return int'(luma_picture[clamp(y, 0, LUMA_HEIGHT - 1)][clamp(x, 0, LUMA_WIDTH - 1)]);
    endfunction

    function automatic int tap(int e, int f, int g, int h, int i, int j);
        return e - 5 * f + 20 * g + 20 * h - 5 * i + j;
    endfunction

    function automatic int horizontal_tap(int x, int y);
        return tap(luma_sample(x - 2, y), luma_sample(x - 1, y), luma_sample(x, y),
                   luma_sample(x + 1, y), luma_sample(x + 2, y), luma_sample(x + 3, y));
    endfunction

    function automatic int vertical_tap(int x, int y);
        return tap(luma_sample(x, y - 2), luma_sample(x, y - 1), luma_sample(x, y),
                   luma_sample(x, y + 1), luma_sample(x, y + 2), luma_sample(x, y + 3));
    endfunction

    // Here j1 is formed from the vertical intermediates cc, dd, h1, m1, ee
    // and ff, the other order from the one the design uses.
    function automatic int reference_luma(int x, int y, int x_frac, int y_frac);
        int full_g;
        int full_h;
        int full_m;
        int b1;
        int h1;
        int m1;
        int s1;
        int j1;
        int half_b;
        int half_h;
        int half_m;
        int half_s;
        int centre_j;
        full_g   = luma_sample(x, y);
        full_h   = luma_sample(x + 1, y);
        full_m   = luma_sample(x, y + 1);
        b1       = horizontal_tap(x, y);
        s1       = horizontal_tap(x, y + 1);
        h1       = vertical_tap(x, y);
        m1       = vertical_tap(x + 1, y);
        j1       = tap(vertical_tap(x - 2, y), vertical_tap(x - 1, y), h1, m1,
                       vertical_tap(x + 2, y), vertical_tap(x + 3, y));
        half_b   = clip1((b1 + 16) >>> 5);
        half_h   = clip1((h1 + 16) >>> 5);
        half_m   = clip1((m1 + 16) >>> 5);
        half_s   = clip1((s1 + 16) >>> 5);
        centre_j = clip1((j1 + 512) >>> 10);
        case ({x_frac[1:0], y_frac[1:0]})
            4'b00_00: return full_g;
            4'b01_00: return (full_g + half_b + 1) >>> 1;
            4'b10_00: return half_b;
            4'b11_00: return (full_h + half_b + 1) >>> 1;
            4'b00_01: return (full_g + half_h + 1) >>> 1;
            4'b01_01: return (half_b + half_h + 1) >>> 1;
            4'b10_01: return (half_b + centre_j + 1) >>> 1;
            4'b11_01: return (half_b + half_m + 1) >>> 1;
            4'b00_10: return half_h;
            4'b01_10: return (half_h + centre_j + 1) >>> 1;
            4'b10_10: return centre_j;
            4'b11_10: return (centre_j + half_m + 1) >>> 1;
            4'b00_11: return (full_m + half_h + 1) >>> 1;
            4'b01_11: return (half_h + half_s + 1) >>> 1;
            4'b10_11: return (centre_j + half_s + 1) >>> 1;
            default:  return (half_m + half_s + 1) >>> 1;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Chroma prediction as clause 8.4.2.2.2 gives it
    // ------------------------------------------------------------------
    function automatic int chroma_sample(int plane, int x, int y);
        int row;
        int column;
        row    = clamp(y, 0, CHROMA_HEIGHT - 1);
        column = clamp(x, 0, CHROMA_WIDTH - 1);
        return (plane == 0) ? int'(cb_picture[row][column]) : int'(cr_picture[row][column]);
    endfunction

    function automatic int reference_chroma(int plane, int x, int y, int x_frac, int y_frac);
        int sample_a;
        int sample_b;
        int sample_c;
        int sample_d;
        sample_a = chroma_sample(plane, x, y);
        sample_b = chroma_sample(plane, x + 1, y);
        sample_c = chroma_sample(plane, x, y + 1);
        sample_d = chroma_sample(plane, x + 1, y + 1);
        return ((8 - x_frac) * (8 - y_frac) * sample_a + x_frac * (8 - y_frac) * sample_b +
                (8 - x_frac) * y_frac * sample_c + x_frac * y_frac * sample_d + 32) >>> 6;
    endfunction

    // ------------------------------------------------------------------
    // Clocks, reset and unit gates
    // ------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #4.3475 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic luma_cache_busy   = 1'b0;
    logic chroma_cache_busy = 1'b0;
    logic luma_align_busy;
    logic luma_interp_busy;
    logic chroma_align_busy;
    logic chroma_interp_busy;
    logic clk_luma_align;
    logic clk_luma_interp;
    logic clk_chroma_align;
    logic clk_chroma_interp;

    logic                                luma_read_valid = 1'b0;
    row_info_t                           luma_read_info  = '0;
    logic [255:0]                        luma_bank_data  = '0;
    logic                                luma_aligned_valid;
    row_info_t                           luma_aligned_info;
    logic [(INTERP_COLUMNS+5)*8-1:0]     luma_aligned_samples;
    logic                                luma_sample_valid;
    sample_info_t                        luma_sample_info;
    logic [INTERP_COLUMNS*8-1:0]         luma_samples;

    logic                                chroma_read_valid = 1'b0;
    row_info_t                           chroma_read_info  = '0;
    logic [127:0]                        chroma_bank_data  = '0;
    logic                                chroma_aligned_valid;
    row_info_t                           chroma_aligned_info;
    logic [(CHROMA_COLUMNS+1)*16-1:0]    chroma_aligned_pairs;
    logic                                chroma_sample_valid;
    sample_info_t                        chroma_sample_info;
    logic [CHROMA_COLUMNS*8-1:0]         chroma_cb_samples;
    logic [CHROMA_COLUMNS*8-1:0]         chroma_cr_samples;

    clock_gate u_cg_luma_align (
        .clk         (clk),
        .enable      (luma_cache_busy | luma_align_busy),
        .test_enable (1'b0),
        .gclk        (clk_luma_align)
    );

    clock_gate u_cg_luma_interp (
        .clk         (clk),
        .enable      (luma_aligned_valid | luma_interp_busy),
        .test_enable (1'b0),
        .gclk        (clk_luma_interp)
    );

    clock_gate u_cg_chroma_align (
        .clk         (clk),
        .enable      (chroma_cache_busy | chroma_align_busy),
        .test_enable (1'b0),
        .gclk        (clk_chroma_align)
    );

    clock_gate u_cg_chroma_interp (
        .clk         (clk),
        .enable      (chroma_aligned_valid | chroma_interp_busy),
        .test_enable (1'b0),
        .gclk        (clk_chroma_interp)
    );

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------
    luma_align #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) u_luma_align (
        .clk             (clk_luma_align),
        .rst_n           (rst_n),
        .read_valid      (luma_read_valid),
        .read_info       (luma_read_info),
        .bank_data       (luma_bank_data),
        .aligned_valid   (luma_aligned_valid),
        .aligned_info    (luma_aligned_info),
        .aligned_samples (luma_aligned_samples),
        .busy            (luma_align_busy)
    );

    luma_interp #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) u_luma_interp (
        .clk             (clk_luma_interp),
        .rst_n           (rst_n),
        .aligned_valid   (luma_aligned_valid),
        .aligned_info    (luma_aligned_info),
        .aligned_samples (luma_aligned_samples),
        .sample_valid    (luma_sample_valid),
        .sample_info     (luma_sample_info),
        .samples         (luma_samples),
        .busy            (luma_interp_busy)
    );

    chroma_align #(
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_chroma_align (
        .clk           (clk_chroma_align),
        .rst_n         (rst_n),
        .read_valid    (chroma_read_valid),
        .read_info     (chroma_read_info),
        .bank_data     (chroma_bank_data),
        .aligned_valid (chroma_aligned_valid),
        .aligned_info  (chroma_aligned_info),
        .aligned_pairs (chroma_aligned_pairs),
        .busy          (chroma_align_busy)
    );

    chroma_interp #(
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_chroma_interp (
        .clk           (clk_chroma_interp),
        .rst_n         (rst_n),
        .aligned_valid (chroma_aligned_valid),
        .aligned_info  (chroma_aligned_info),
        .aligned_pairs (chroma_aligned_pairs),
        .sample_valid  (chroma_sample_valid),
        .sample_info   (chroma_sample_info),
        .cb_samples    (chroma_cb_samples),
        .cr_samples    (chroma_cr_samples),
        .busy          (chroma_interp_busy)
    );

    // ------------------------------------------------------------------
    // Read schedules and expected rows
    // ------------------------------------------------------------------
    // Each read is issued after its gap of idle cycles. A gap of -1 starts
    // a new job, which lets the cache busy flag fall for a few cycles.
    typedef struct {
        row_info_t info;
        int        row;
        int        gap;
        bit        job_start;
    } read_t;

    typedef struct {
        sample_info_t info;
        int           read_index;
        int           value [2][8];
    } expected_t;

    read_t     luma_reads    [MAX_READS];
    read_t     chroma_reads  [MAX_READS];
    expected_t luma_rows     [MAX_ROWS];
    expected_t chroma_rows   [MAX_ROWS];
    int        luma_read_count    = 0;
    int        chroma_read_count  = 0;
    int        luma_row_count     = 0;
    int        chroma_row_count   = 0;
    int        luma_read_edge     [MAX_READS];
    int        chroma_read_edge   [MAX_READS];
    int        errors             = 0;
    int        luma_fraction_seen [16];
    int        chroma_fraction_seen [64];

    task automatic add_luma_job(int x0, int y0, int x_frac, int y_frac, int columns, int rows, bit list);
        int strips;
        bit error_flags [32];
        strips = (columns + INTERP_COLUMNS - 1) / INTERP_COLUMNS;
        luma_fraction_seen[4 * x_frac + y_frac]++;
        for (int s = 0; s < strips; s++) begin
            int xs;
            int strip_columns;
            int read_beat;
            xs            = x0 + s * INTERP_COLUMNS;
            strip_columns = (columns - s * INTERP_COLUMNS < INTERP_COLUMNS) ? columns - s * INTERP_COLUMNS : INTERP_COLUMNS;
            read_beat     = clamp(xs, 0, LUMA_WIDTH - 1) >> 3;
            if (read_beat > LUMA_WIDTH / 8 - 4) begin
                read_beat = LUMA_WIDTH / 8 - 4;
            end
            for (int r = 0; r < rows + 5; r++) begin
                read_t read;
                error_flags[r]            = ($urandom_range(0, 40) == 0);
                read.info                 = '0;
                read.info.list            = list;
                read.info.first_row       = (r == 0);
                read.info.last_row        = (r == rows + 4);
                read.info.last_strip      = (s == strips - 1);
                read.info.job_last        = (s == strips - 1) && (r == rows + 4);
                read.info.error           = error_flags[r];
                read.info.frac_x          = 3'(x_frac);
                read.info.frac_y          = 3'(y_frac);
                read.info.strip_columns   = 5'(strip_columns);
                read.info.xs              = 13'(xs);
                read.info.read_beat       = 10'(read_beat);
                read.info.pic_width       = 12'(LUMA_WIDTH);
                read.row                  = clamp(y0 + r, 0, LUMA_HEIGHT - 1);
                read.job_start            = (s == 0) && (r == 0);
                read.gap                  = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : 0;
                luma_reads[luma_read_count] = read;
                if (r >= 5) begin
                    expected_t row_expected;
                    row_expected.info.list          = list;
                    row_expected.info.last_row      = (r == rows + 4);
                    row_expected.info.last_strip    = (s == strips - 1);
                    row_expected.info.job_last      = (s == strips - 1) && (r == rows + 4);
                    row_expected.info.strip_columns = 5'(strip_columns);
                    row_expected.info.error         = 1'b0;
                    for (int k = r - 5; k <= r; k++) begin
                        row_expected.info.error = row_expected.info.error | error_flags[k];
                    end
                    row_expected.read_index = luma_read_count;
                    for (int i = 0; i < INTERP_COLUMNS; i++) begin
                        row_expected.value[0][i] = reference_luma(xs + 2 + i, y0 + r - 3, x_frac, y_frac);
                    end
                    luma_rows[luma_row_count] = row_expected;
                    luma_row_count++;
                end
                luma_read_count++;
            end
        end
    endtask

    task automatic add_chroma_job(int x0, int y0, int x_frac, int y_frac, int columns, int rows, bit list);
        int strips;
        bit error_flags [32];
        strips = (columns + CHROMA_COLUMNS - 1) / CHROMA_COLUMNS;
        chroma_fraction_seen[8 * x_frac + y_frac]++;
        for (int s = 0; s < strips; s++) begin
            int xs;
            int strip_columns;
            int read_beat;
            xs            = x0 + s * CHROMA_COLUMNS;
            strip_columns = (columns - s * CHROMA_COLUMNS < CHROMA_COLUMNS) ? columns - s * CHROMA_COLUMNS : CHROMA_COLUMNS;
            read_beat     = clamp(xs, 0, CHROMA_WIDTH - 1) >> 2;
            if (read_beat > CHROMA_WIDTH / 4 - 2) begin
                read_beat = CHROMA_WIDTH / 4 - 2;
            end
            for (int r = 0; r < rows + 1; r++) begin
                read_t read;
                error_flags[r]            = ($urandom_range(0, 30) == 0);
                read.info                 = '0;
                read.info.list            = list;
                read.info.first_row       = (r == 0);
                read.info.last_row        = (r == rows);
                read.info.last_strip      = (s == strips - 1);
                read.info.job_last        = (s == strips - 1) && (r == rows);
                read.info.error           = error_flags[r];
                read.info.frac_x          = 3'(x_frac);
                read.info.frac_y          = 3'(y_frac);
                read.info.strip_columns   = 5'(strip_columns);
                read.info.xs              = 13'(xs);
                read.info.read_beat       = 10'(read_beat);
                read.info.pic_width       = 12'(CHROMA_WIDTH);
                read.row                  = clamp(y0 + r, 0, CHROMA_HEIGHT - 1);
                read.job_start            = (s == 0) && (r == 0);
                read.gap                  = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : 0;
                chroma_reads[chroma_read_count] = read;
                if (r >= 1) begin
                    expected_t row_expected;
                    row_expected.info.list          = list;
                    row_expected.info.last_row      = (r == rows);
                    row_expected.info.last_strip    = (s == strips - 1);
                    row_expected.info.job_last      = (s == strips - 1) && (r == rows);
                    row_expected.info.strip_columns = 5'(strip_columns);
                    row_expected.info.error         = error_flags[r - 1] | error_flags[r];
                    row_expected.read_index         = chroma_read_count;
                    for (int i = 0; i < CHROMA_COLUMNS; i++) begin
                        for (int p = 0; p < 2; p++) begin
                            row_expected.value[p][i] = reference_chroma(p, xs + i, y0 + r - 1, x_frac, y_frac);
                        end
                    end
                    chroma_rows[chroma_row_count] = row_expected;
                    chroma_row_count++;
                end
                chroma_read_count++;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Bank contents of a read
    // ------------------------------------------------------------------
    // Beat k of a picture line lies in bank k mod 4 (luma) or k mod 2
    // (chroma), as the reference cache stores it.
    function automatic logic [255:0] luma_banks(row_info_t info, int row);
        logic [255:0] banks;
        banks = '0;
        for (int k = int'(info.read_beat); k < int'(info.read_beat) + 4; k++) begin
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
                banks[64 * (k % 4) + 8 * byte_index +: 8] = luma_picture[row][8 * k + byte_index];
            end
        end
        return banks;
    endfunction

    function automatic logic [127:0] chroma_banks(row_info_t info, int row);
        logic [127:0] banks;
        banks = '0;
        for (int k = int'(info.read_beat); k < int'(info.read_beat) + 2; k++) begin
            for (int pair = 0; pair < 4; pair++) begin
                banks[64 * (k % 2) + 16 * pair +: 8]     = cb_picture[row][4 * k + pair];
                banks[64 * (k % 2) + 16 * pair + 8 +: 8] = cr_picture[row][4 * k + pair];
            end
        end
        return banks;
    endfunction

    // ------------------------------------------------------------------
    // Cache models
    // ------------------------------------------------------------------
    // Inputs change on the falling edge. The bank words of a read appear on
    // the falling edge after its read edge and hold until the next read.
    int luma_next     = 0;
    int luma_wait     = 0;
    int luma_last     = -1;
    int chroma_next   = 0;
    int chroma_wait   = 0;
    int chroma_last   = -1;
    bit models_active = 1'b0;

    always @(negedge clk) begin
        bit issued;
        issued = 1'b0;
        if (luma_last >= 0 && luma_read_edge[luma_last] == cycle) begin
            luma_bank_data <= luma_banks(luma_reads[luma_last].info, luma_reads[luma_last].row);
        end
        luma_read_valid <= 1'b0;
        luma_read_info  <= row_info_t'(INFO_BITS'({$urandom, $urandom}));
        if (models_active && luma_next < luma_read_count) begin
            if (luma_wait > 0) begin
                luma_wait--;
            end else begin
                issued                    = 1'b1;
                luma_read_valid          <= 1'b1;
                luma_read_info           <= luma_reads[luma_next].info;
                luma_read_edge[luma_next] = cycle + 1;
                luma_last                 = luma_next;
                luma_next++;
                if (luma_next < luma_read_count) begin
                    luma_wait = luma_reads[luma_next].gap;
                    if (luma_reads[luma_next].job_start) begin
                        luma_wait = luma_wait + $urandom_range(0, 6);
                    end
                end
            end
        end
        // The cache busy flag falls between jobs, so the aligner clock
        // stops whenever the aligner itself is idle.
        luma_cache_busy <= issued | (models_active && luma_next < luma_read_count && !luma_reads[luma_next].job_start);
    end

    always @(negedge clk) begin
        bit issued;
        issued = 1'b0;
        if (chroma_last >= 0 && chroma_read_edge[chroma_last] == cycle) begin
            chroma_bank_data <= chroma_banks(chroma_reads[chroma_last].info, chroma_reads[chroma_last].row);
        end
        chroma_read_valid <= 1'b0;
        chroma_read_info  <= row_info_t'(INFO_BITS'({$urandom, $urandom}));
        if (models_active && chroma_next < chroma_read_count) begin
            if (chroma_wait > 0) begin
                chroma_wait--;
            end else begin
                issued                    = 1'b1;
                chroma_read_valid          <= 1'b1;
                chroma_read_info           <= chroma_reads[chroma_next].info;
                chroma_read_edge[chroma_next] = cycle + 1;
                chroma_last                 = chroma_next;
                chroma_next++;
                if (chroma_next < chroma_read_count) begin
                    chroma_wait = chroma_reads[chroma_next].gap;
                    if (chroma_reads[chroma_next].job_start) begin
                        chroma_wait = chroma_wait + $urandom_range(0, 6);
                    end
                end
            end
        end
        // The cache busy flag falls between jobs, so the aligner clock
        // stops whenever the aligner itself is idle.
        chroma_cache_busy <= issued | (models_active && chroma_next < chroma_read_count && !chroma_reads[chroma_next].job_start);
    end

    // ------------------------------------------------------------------
    // Checkers
    // ------------------------------------------------------------------
    int luma_checked   = 0;
    int chroma_checked = 0;

    always @(negedge clk) begin
        if (rst_n && luma_sample_valid) begin
            if (luma_checked >= luma_row_count) begin
                $display("ERROR: luma row beyond the schedule");
                errors++;
            end else begin
                expected_t row_expected;
                row_expected = luma_rows[luma_checked];
                if (cycle + 1 - luma_read_edge[row_expected.read_index] != LUMA_LATENCY) begin
                    $display("ERROR: luma row %0d latency %0d", luma_checked,
                             cycle + 1 - luma_read_edge[row_expected.read_index]);
                    errors++;
                end
                if (luma_sample_info != row_expected.info) begin
                    $display("ERROR: luma row %0d info %h, expected %h", luma_checked, luma_sample_info, row_expected.info);
                    errors++;
                end
                for (int i = 0; i < INTERP_COLUMNS; i++) begin
                    if (int'(luma_samples[8 * i +: 8]) != row_expected.value[0][i]) begin
                        $display("ERROR: luma row %0d column %0d frac %0d,%0d: %0d, expected %0d", luma_checked, i,
                                 luma_reads[row_expected.read_index].info.frac_x,
                                 luma_reads[row_expected.read_index].info.frac_y,
                                 luma_samples[8 * i +: 8], row_expected.value[0][i]);
                        errors++;
                    end
                end
                luma_checked++;
            end
        end
    end

    always @(negedge clk) begin
        if (rst_n && chroma_sample_valid) begin
            if (chroma_checked >= chroma_row_count) begin
                $display("ERROR: chroma row beyond the schedule");
                errors++;
            end else begin
                expected_t row_expected;
                row_expected = chroma_rows[chroma_checked];
                if (cycle + 1 - chroma_read_edge[row_expected.read_index] != CHROMA_LATENCY) begin
                    $display("ERROR: chroma row %0d latency %0d", chroma_checked,
                             cycle + 1 - chroma_read_edge[row_expected.read_index]);
                    errors++;
                end
                if (chroma_sample_info != row_expected.info) begin
                    $display("ERROR: chroma row %0d info %h, expected %h", chroma_checked, chroma_sample_info, row_expected.info);
                    errors++;
                end
                for (int i = 0; i < CHROMA_COLUMNS; i++) begin
                    if (int'(chroma_cb_samples[8 * i +: 8]) != row_expected.value[0][i] ||
                        int'(chroma_cr_samples[8 * i +: 8]) != row_expected.value[1][i]) begin
                        $display("ERROR: chroma row %0d column %0d: %0d/%0d, expected %0d/%0d", chroma_checked, i,
                                 chroma_cb_samples[8 * i +: 8], chroma_cr_samples[8 * i +: 8],
                                 row_expected.value[0][i], row_expected.value[1][i]);
                        errors++;
                    end
                end
                chroma_checked++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    int sizes [3] = '{4, 8, 16};

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        for (int y = 0; y < LUMA_HEIGHT; y++) begin
            for (int x = 0; x < LUMA_WIDTH; x++) begin
                luma_picture[y][x] = 8'($urandom);
            end
        end
        for (int y = 0; y < CHROMA_HEIGHT; y++) begin
            for (int x = 0; x < CHROMA_WIDTH; x++) begin
                cb_picture[y][x] = 8'($urandom);
                cr_picture[y][x] = 8'($urandom);
            end
        end

        // Extreme rows and columns, so that the filters reach their clips
        for (int x = 0; x < LUMA_WIDTH; x++) begin
            luma_picture[7][x] = ((x / 2) % 2 == 0) ? 8'd255 : 8'd0;
            luma_picture[8][x] = ((x / 2) % 2 == 0) ? 8'd0 : 8'd255;
        end
        for (int y = 0; y < LUMA_HEIGHT; y++) begin
            luma_picture[y][40] = 8'd255;
            luma_picture[y][41] = 8'd0;
            luma_picture[y][42] = 8'd255;
        end

        // Every fractional position at interior and edge windows
        for (int x_frac = 0; x_frac < 4; x_frac++) begin
            for (int y_frac = 0; y_frac < 4; y_frac++) begin
                add_luma_job(20, 4, x_frac, y_frac, 16, 8, 1'b0);
                add_luma_job(-7, -5, x_frac, y_frac, 8, 4, 1'b1);
                add_luma_job(-25, 12, x_frac, y_frac, 4, 16, 1'b0);
                add_luma_job(LUMA_WIDTH - 9, LUMA_HEIGHT - 6, x_frac, y_frac, 16, 4, 1'b1);
                add_luma_job(LUMA_WIDTH + 3, 2, x_frac, y_frac, 8, 8, 1'b0);
                add_luma_job(36, 3, x_frac, y_frac, 8, 8, 1'b1);
                add_luma_job(int'($urandom_range(0, 100)) - 30, int'($urandom_range(0, 30)) - 10, x_frac, y_frac,
                             sizes[$urandom_range(0, 2)], sizes[$urandom_range(0, 2)], 1'($urandom));
            end
        end
        for (int x_frac = 0; x_frac < 8; x_frac++) begin
            for (int y_frac = 0; y_frac < 8; y_frac++) begin
                add_chroma_job(6, 2, x_frac, y_frac, 8, 4, 1'b0);
                add_chroma_job(-5, -3, x_frac, y_frac, 4, 2, 1'b1);
                add_chroma_job(CHROMA_WIDTH - 5, CHROMA_HEIGHT - 4, x_frac, y_frac, 8, 8, 1'b0);
                add_chroma_job(int'($urandom_range(0, 50)) - 15, int'($urandom_range(0, 16)) - 4, x_frac, y_frac,
                               sizes[$urandom_range(0, 2)] / 2, sizes[$urandom_range(0, 2)] / 2, 1'($urandom));
            end
        end

        // Random windows, frequent enough to reach rare rounding ties
        for (int job = 0; job < 600; job++) begin
            add_luma_job(int'($urandom_range(0, 100)) - 30, int'($urandom_range(0, 30)) - 10,
                         $urandom_range(0, 3), $urandom_range(0, 3),
                         sizes[$urandom_range(0, 2)], sizes[$urandom_range(0, 2)], 1'($urandom));
            add_chroma_job(int'($urandom_range(0, 50)) - 15, int'($urandom_range(0, 16)) - 4,
                           $urandom_range(0, 7), $urandom_range(0, 7),
                           sizes[$urandom_range(0, 2)] / 2, sizes[$urandom_range(0, 2)] / 2, 1'($urandom));
        end

        for (int position = 0; position < 16; position++) begin
            if (luma_fraction_seen[position] == 0) begin
                $display("ERROR: luma fractional position %0d not scheduled", position);
                errors++;
            end
        end
        for (int position = 0; position < 64; position++) begin
            if (chroma_fraction_seen[position] == 0) begin
                $display("ERROR: chroma fractional position %0d not scheduled", position);
                errors++;
            end
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        models_active = 1'b1;

        while ((luma_checked < luma_row_count || chroma_checked < chroma_row_count) && cycle < CYCLE_LIMIT) begin
            @(negedge clk);
        end
        repeat (20) @(negedge clk);

        if (cycle >= CYCLE_LIMIT) begin
            $display("ERROR: watchdog at cycle %0d", cycle);
            errors++;
        end
        if (luma_align_busy || luma_interp_busy || chroma_align_busy || chroma_interp_busy) begin
            $display("ERROR: a unit is still busy after the last row");
            errors++;
        end
        $display("interp_tb: %0d luma rows, %0d chroma rows checked in %0d cycles", luma_checked, chroma_checked, cycle);
        if (errors == 0) begin
            $display("interp_tb PASS");
        end else begin
            $display("interp_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
