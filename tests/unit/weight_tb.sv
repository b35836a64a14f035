// ---------------------------------------------------------------------------
// weight_tb.sv : weighted prediction and output buffer unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module weight_tb;

    import ardara_pkg::*;

    parameter int INTERP_COLUMNS = 4;

    localparam int CHROMA_COLUMNS   = (INTERP_COLUMNS < 4) ? INTERP_COLUMNS : 4;
    localparam int LUMA_LATENCY     = 6;
    localparam int CHROMA_LATENCY   = 5;
    localparam int RANDOM_MBS       = 160;
    localparam int STALL_MBS        = 24;
    localparam int STEADY_MBS       = 40;
    localparam int CYCLE_LIMIT      = 400000;
    localparam int SLOTS            = 16;
    localparam int LUMA_ROW_BITS    = INTERP_COLUMNS * 8;

    // ------------------------------------------------------------------
    // Weighted prediction as clause 8.4.2.3 gives it
    // ------------------------------------------------------------------
    typedef enum int {
        MODE_DEFAULT_SINGLE,
        MODE_DEFAULT_BI,
        MODE_EXPLICIT_SINGLE,
        MODE_EXPLICIT_BI,
        MODE_IMPLICIT_BI,
        MODE_CONSTANT
    } mode_t;

    function automatic int clip1(int value);
        if (value < 0) begin
            return 0;
        end
        if (value > 255) begin
            return 255;
        end
        return value;
    endfunction

    function automatic int reference_weighted(mode_t mode, component_weights_t weights, int first, int second);
        int log_wd;
        int weight0;
        int weight1;
        int offset0;
        int offset1;
        log_wd  = int'(weights.log2_denom);
        weight0 = int'(weights.weight0);
        weight1 = int'(weights.weight1);
        offset0 = int'(weights.offset0);
        offset1 = int'(weights.offset1);
        case (mode)
            MODE_DEFAULT_SINGLE: return first;
            MODE_DEFAULT_BI:     return (first + second + 1) >>> 1;
            MODE_EXPLICIT_SINGLE: begin
                if (log_wd >= 1) begin
                    return clip1(((first * weight0 + 2 ** (log_wd - 1)) >>> log_wd) + offset0);
                end
                return clip1(first * weight0 + offset0);
            end
            MODE_CONSTANT:       return 128;
            default: begin
                return clip1(((first * weight0 + second * weight1 + 2 ** log_wd) >>> (log_wd + 1)) +
                             ((offset0 + offset1 + 1) >>> 1));
            end
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Clock, reset and unit gates
    // ------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #4.3475 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic                        luma_part_valid     = 1'b0;
    logic                        luma_part_ready;
    part_info_t                  luma_part           = '0;
    logic                        chroma_part_valid   = 1'b0;
    logic                        chroma_part_ready;
    part_info_t                  chroma_part         = '0;
    logic                        luma_sample_valid   = 1'b0;
    sample_info_t                luma_sample_info    = '0;
    logic [INTERP_COLUMNS*8-1:0] luma_samples        = '0;
    logic                        chroma_sample_valid = 1'b0;
    sample_info_t                chroma_sample_info  = '0;
    logic [CHROMA_COLUMNS*8-1:0] chroma_cb_samples   = '0;
    logic [CHROMA_COLUMNS*8-1:0] chroma_cr_samples   = '0;
    logic                        luma_accept;
    logic                        chroma_accept;
    logic                        word_valid;
    logic                        word_ready;
    logic [6:0]                  word_address;
    logic [31:0]                 word_data;
    logic [3:0]                  word_mask;
    logic                        word_mb_end;
    logic                        word_error;
    logic                        weight_pred_busy;
    logic                        pred_valid;
    logic                        pred_ready          = 1'b0;
    logic [31:0]                 pred_data;
    logic                        pred_last;
    logic                        pred_error;
    logic                        pred_out_busy;
    logic                        clk_weight_pred;
    logic                        clk_pred_out;

    clock_gate u_cg_weight_pred (
        .clk         (clk),
        .enable      (luma_part_valid | chroma_part_valid | luma_sample_valid | chroma_sample_valid | weight_pred_busy),
        .test_enable (1'b0),
        .gclk        (clk_weight_pred)
    );

    clock_gate u_cg_pred_out (
        .clk         (clk),
        .enable      (word_valid | pred_out_busy),
        .test_enable (1'b0),
        .gclk        (clk_pred_out)
    );

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------
    weight_pred #(
        .INTERP_COLUMNS (INTERP_COLUMNS),
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_weight_pred (
        .clk                 (clk_weight_pred),
        .rst_n               (rst_n),
        .luma_part_valid     (luma_part_valid),
        .luma_part_ready     (luma_part_ready),
        .luma_part           (luma_part),
        .chroma_part_valid   (chroma_part_valid),
        .chroma_part_ready   (chroma_part_ready),
        .chroma_part         (chroma_part),
        .luma_sample_valid   (luma_sample_valid),
        .luma_sample_info    (luma_sample_info),
        .luma_samples        (luma_samples),
        .chroma_sample_valid (chroma_sample_valid),
        .chroma_sample_info  (chroma_sample_info),
        .chroma_cb_samples   (chroma_cb_samples),
        .chroma_cr_samples   (chroma_cr_samples),
        .luma_accept         (luma_accept),
        .chroma_accept       (chroma_accept),
        .word_valid          (word_valid),
        .word_ready          (word_ready),
        .word_address        (word_address),
        .word_data           (word_data),
        .word_mask           (word_mask),
        .word_mb_end         (word_mb_end),
        .word_error          (word_error),
        .busy                (weight_pred_busy)
    );

    pred_out u_pred_out (
        .clk          (clk_pred_out),
        .rst_n        (rst_n),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_address (word_address),
        .word_data    (word_data),
        .word_mask    (word_mask),
        .word_mb_end  (word_mb_end),
        .word_error   (word_error),
        .pred_valid   (pred_valid),
        .pred_ready   (pred_ready),
        .pred_data    (pred_data),
        .pred_last    (pred_last),
        .pred_error   (pred_error),
        .busy         (pred_out_busy)
    );

    // ------------------------------------------------------------------
    // Macroblock generation
    // ------------------------------------------------------------------
    // Every partition gets its own interpolated samples of list 0 and list
    // 1, the rows that the interpolators would deliver and the expected
    // words of its macroblock.
    typedef struct {
        sample_info_t                  info;
        bit                            output_row;
        logic [2*CHROMA_COLUMNS*8-1:0] chroma_data;
        logic [INTERP_COLUMNS*8-1:0]   luma_data;
    } read_t;

    part_info_t  luma_parts      [$];
    part_info_t  chroma_parts    [$];
    read_t       luma_reads      [$];
    read_t       chroma_reads    [$];
    logic [33:0] expected_words  [$];
    int          mb_count        = 0;
    int          part_count      = 0;
    int          errors          = 0;

    int luma_prediction   [2][16][16];
    int chroma_prediction [2][2][8][8];
    int luma_result       [16][16];
    int chroma_result     [2][8][8];
    bit mb_error;

    function automatic component_weights_t random_weights(mode_t mode);
        component_weights_t weights;
        weights.log2_denom = 3'($urandom_range(0, 7));
        weights.weight0    = 9'($urandom_range(0, 256) - 128);
        weights.weight1    = 9'($urandom_range(0, 256) - 128);
        weights.offset0    = 8'($urandom);
        weights.offset1    = 8'($urandom);
        if (mode == MODE_DEFAULT_BI) begin
            weights = '{log2_denom: 3'd0, weight0: 9'sd1, weight1: 9'sd1, offset0: 8'sd0, offset1: 8'sd0};
        end
        if (mode == MODE_IMPLICIT_BI) begin
            weights.log2_denom = 3'd5;
            weights.weight1    = 9'($urandom_range(0, 192) - 64);
            weights.weight0    = 9'sd64 - weights.weight1;
            weights.offset0    = 8'sd0;
            weights.offset1    = 8'sd0;
        end
        if ((mode == MODE_EXPLICIT_SINGLE || mode == MODE_EXPLICIT_BI) && $urandom_range(0, 9) == 0) begin
            weights.weight0 = ($urandom_range(0, 1) == 0) ? 9'sd128 : -9'sd128;
            weights.offset0 = ($urandom_range(0, 1) == 0) ? 8'sd127 : -8'sd128;
        end
        return weights;
    endfunction

    task automatic add_partition(int x4, int y4, int width_code, int height_code, mode_t mode, bit mb_last);
        part_info_t luma_info;
        part_info_t chroma_info;
        bit         bipred;
        int         luma_width;
        int         luma_height;
        int         luma_strips;
        int         chroma_strips;
        bipred      = (mode == MODE_DEFAULT_BI) || (mode == MODE_EXPLICIT_BI) || (mode == MODE_IMPLICIT_BI);
        luma_width  = 4 << width_code;
        luma_height = 4 << height_code;

        luma_info                 = '0;
        luma_info.mb_last         = mb_last;
        luma_info.constant        = (mode == MODE_CONSTANT);
        luma_info.error           = (mode == MODE_CONSTANT) ? ($urandom_range(0, 3) != 0) : 1'b0;
        luma_info.x4              = 2'(x4);
        luma_info.y4              = 2'(y4);
        luma_info.width_code      = 2'(width_code);
        luma_info.height_code     = 2'(height_code);
        luma_info.bipred          = bipred | ((mode == MODE_CONSTANT) & 1'($urandom));
        luma_info.list_a          = bipred ? 1'b0 : 1'($urandom);
        luma_info.explicit_single = (mode == MODE_EXPLICIT_SINGLE);
        chroma_info               = luma_info;
        luma_info.weights_first   = random_weights(mode);
        luma_info.weights_second  = random_weights(mode);
        chroma_info.weights_first  = random_weights(mode);
        chroma_info.weights_second = random_weights(mode);
        luma_parts.push_back(luma_info);
        chroma_parts.push_back(chroma_info);
        part_count++;
        mb_error = mb_error | luma_info.error;

        // Expected samples
        for (int y = 0; y < luma_height; y++) begin
            for (int x = 0; x < luma_width; x++) begin
                luma_result[4 * y4 + y][4 * x4 + x] =
                    reference_weighted(mode, luma_info.weights_first,
                                       luma_prediction[0][4 * y4 + y][4 * x4 + x],
                                       luma_prediction[1][4 * y4 + y][4 * x4 + x]);
            end
        end
        for (int p = 0; p < 2; p++) begin
            for (int y = 0; y < luma_height / 2; y++) begin
                for (int x = 0; x < luma_width / 2; x++) begin
                    chroma_result[p][2 * y4 + y][2 * x4 + x] =
                        reference_weighted(mode, (p == 0) ? chroma_info.weights_first : chroma_info.weights_second,
                                           chroma_prediction[0][p][2 * y4 + y][2 * x4 + x],
                                           chroma_prediction[1][p][2 * y4 + y][2 * x4 + x]);
                end
            end
        end
        if (mode == MODE_CONSTANT) begin
            return;
        end

        // Luma rows: rows + 5 reads a strip, the first five without output
        luma_strips = (luma_width + INTERP_COLUMNS - 1) / INTERP_COLUMNS;
        for (int s = 0; s < luma_strips; s++) begin
            for (int list_pass = 0; list_pass < (bipred ? 2 : 1); list_pass++) begin
                int list;
                int columns;
                list    = bipred ? list_pass : 0;
                columns = (luma_width - s * INTERP_COLUMNS < INTERP_COLUMNS) ? luma_width - s * INTERP_COLUMNS : INTERP_COLUMNS;
                for (int r = 0; r < luma_height + 5; r++) begin
                    read_t read;
                    read.output_row         = (r >= 5);
                    read.info.list          = bipred ? 1'(list) : luma_info.list_a;
                    read.info.last_row      = (r == luma_height + 4);
                    read.info.last_strip    = (s == luma_strips - 1);
                    read.info.job_last      = read.info.last_row && read.info.last_strip && (list_pass == (bipred ? 1 : 0));
                    read.info.error         = read.output_row && ($urandom_range(0, 150) == 0);
                    read.info.strip_columns = 5'(columns);
                    mb_error                = mb_error | read.info.error;
                    for (int i = 0; i < INTERP_COLUMNS; i++) begin
                        read.luma_data[8 * i +: 8] = 8'($urandom);
                        if (read.output_row && i < columns) begin
                            read.luma_data[8 * i +: 8] =
                                8'(luma_prediction[list][4 * y4 + r - 5][4 * x4 + s * INTERP_COLUMNS + i]);
                        end
                    end
                    read.chroma_data = '0;
                    luma_reads.push_back(read);
                end
            end
        end

        // Chroma rows: rows + 1 reads a strip, the first without output
        chroma_strips = (luma_width / 2 + CHROMA_COLUMNS - 1) / CHROMA_COLUMNS;
        for (int s = 0; s < chroma_strips; s++) begin
            for (int list_pass = 0; list_pass < (bipred ? 2 : 1); list_pass++) begin
                int list;
                int columns;
                list    = bipred ? list_pass : 0;
                columns = (luma_width / 2 - s * CHROMA_COLUMNS < CHROMA_COLUMNS) ? luma_width / 2 - s * CHROMA_COLUMNS : CHROMA_COLUMNS;
                for (int r = 0; r < luma_height / 2 + 1; r++) begin
                    read_t read;
                    read.output_row         = (r >= 1);
                    read.info.list          = bipred ? 1'(list) : luma_info.list_a;
                    read.info.last_row      = (r == luma_height / 2);
                    read.info.last_strip    = (s == chroma_strips - 1);
                    read.info.job_last      = read.info.last_row && read.info.last_strip && (list_pass == (bipred ? 1 : 0));
                    read.info.error         = read.output_row && ($urandom_range(0, 150) == 0);
                    read.info.strip_columns = 5'(columns);
                    mb_error                = mb_error | read.info.error;
                    for (int p = 0; p < 2; p++) begin
                        for (int i = 0; i < CHROMA_COLUMNS; i++) begin
                            read.chroma_data[(p * CHROMA_COLUMNS + i) * 8 +: 8] = 8'($urandom);
                            if (read.output_row && i < columns) begin
                                read.chroma_data[(p * CHROMA_COLUMNS + i) * 8 +: 8] =
                                    8'(chroma_prediction[list][p][2 * y4 + r - 1][2 * x4 + s * CHROMA_COLUMNS + i]);
                            end
                        end
                    end
                    read.luma_data = '0;
                    chroma_reads.push_back(read);
                end
            end
        end
    endtask

    function automatic mode_t random_mode(int mode_mix);
        if (mode_mix >= 0) begin
            return mode_t'(mode_mix);
        end
        return mode_t'($urandom_range(0, 5));
    endfunction

    typedef struct {
        int x4;
        int y4;
        int width_code;
        int height_code;
    } geometry_t;

    geometry_t partitions [$];

    // Layouts: 0 16x16, 1 16x8, 2 8x16, 3 8x8 with random sub-partitions.
    // A mode_mix of -1 draws each partition's mode at random.
    task automatic add_macroblock(int layout, int mode_mix);
        mb_error = 1'b0;
        for (int y = 0; y < 16; y++) begin
            for (int x = 0; x < 16; x++) begin
                luma_prediction[0][y][x] = $urandom_range(0, 255);
                luma_prediction[1][y][x] = $urandom_range(0, 255);
                luma_result[y][x]        = -1;
            end
        end
        for (int list = 0; list < 2; list++) begin
            for (int p = 0; p < 2; p++) begin
                for (int y = 0; y < 8; y++) begin
                    for (int x = 0; x < 8; x++) begin
                        chroma_prediction[list][p][y][x] = $urandom_range(0, 255);
                        chroma_result[p][y][x]           = -1;
                    end
                end
            end
        end

        partitions.delete();
        case (layout)
            0: partitions.push_back('{0, 0, 2, 2});
            1: begin
                partitions.push_back('{0, 0, 2, 1});
                partitions.push_back('{0, 2, 2, 1});
            end
            2: begin
                partitions.push_back('{0, 0, 1, 2});
                partitions.push_back('{2, 0, 1, 2});
            end
            default: begin
                for (int quadrant = 0; quadrant < 4; quadrant++) begin
                    int qx;
                    int qy;
                    qx = 2 * (quadrant % 2);
                    qy = 2 * (quadrant / 2);
                    case ($urandom_range(0, 3))
                        0: partitions.push_back('{qx, qy, 1, 1});
                        1: begin
                            partitions.push_back('{qx, qy, 1, 0});
                            partitions.push_back('{qx, qy + 1, 1, 0});
                        end
                        2: begin
                            partitions.push_back('{qx, qy, 0, 1});
                            partitions.push_back('{qx + 1, qy, 0, 1});
                        end
                        default: begin
                            partitions.push_back('{qx, qy, 0, 0});
                            partitions.push_back('{qx + 1, qy, 0, 0});
                            partitions.push_back('{qx, qy + 1, 0, 0});
                            partitions.push_back('{qx + 1, qy + 1, 0, 0});
                        end
                    endcase
                end
            end
        endcase

        // The datasheet leaves the partition order free, so a quarter of the
        // macroblocks take their partitions in a shuffled order.
        if ($urandom_range(0, 3) == 0) begin
            partitions.shuffle();
        end
        for (int k = 0; k < partitions.size(); k++) begin
            add_partition(partitions[k].x4, partitions[k].y4, partitions[k].width_code, partitions[k].height_code,
                          random_mode(mode_mix), k == partitions.size() - 1);
        end

        // Output order of the interface datasheet, section 5.3
        for (int w = 0; w < 96; w++) begin
            logic [31:0] data;
            for (int b = 0; b < 4; b++) begin
                int value;
                if (w < 64) begin
                    value = luma_result[w / 4][4 * (w % 4) + b];
                end else if (w < 80) begin
                    value = chroma_result[0][(w - 64) / 2][4 * ((w - 64) % 2) + b];
                end else begin
                    value = chroma_result[1][(w - 80) / 2][4 * ((w - 80) % 2) + b];
                end
                if (value < 0) begin
                    $display("ERROR: generator left sample %0d.%0d uncovered", w, b);
                    errors++;
                end
                data[8 * b +: 8] = 8'(value);
            end
            expected_words.push_back({(w == 95) && mb_error, w == 95, data});
        end
        mb_count++;
    endtask

    // ------------------------------------------------------------------
    // Knobs of the current phase
    // ------------------------------------------------------------------
    int part_gap_percent  = 30;
    int read_gap_percent  = 20;
    int chroma_gap_percent = 20;
    int ready_percent     = 70;
    bit ready_hold        = 1'b0;

    // ------------------------------------------------------------------
    // Partition streams
    // ------------------------------------------------------------------
    // Inputs change on the falling edge, and the handshake is sampled 1 ns
    // later, before the rising edge that makes the transfer.
    int luma_part_index   = 0;
    int chroma_part_index = 0;
    bit luma_part_taken   = 1'b0;
    bit chroma_part_taken = 1'b0;
    bit drivers_active    = 1'b0;

    always @(negedge clk) begin
        if (luma_part_taken) begin
            luma_part_index++;
            luma_part_valid = 1'b0;
        end
        if (drivers_active && !luma_part_valid && luma_part_index < luma_parts.size() &&
            $urandom_range(0, 99) >= part_gap_percent) begin
            luma_part_valid = 1'b1;
            luma_part       = luma_parts[luma_part_index];
        end
        #1;
        luma_part_taken = luma_part_valid && luma_part_ready;
    end

    always @(negedge clk) begin
        if (chroma_part_taken) begin
            chroma_part_index++;
            chroma_part_valid = 1'b0;
        end
        if (drivers_active && !chroma_part_valid && chroma_part_index < chroma_parts.size() &&
            $urandom_range(0, 99) >= part_gap_percent) begin
            chroma_part_valid = 1'b1;
            chroma_part       = chroma_parts[chroma_part_index];
        end
        #1;
        chroma_part_taken = chroma_part_valid && chroma_part_ready;
    end

    // ------------------------------------------------------------------
    // Row streams
    // ------------------------------------------------------------------
    // A read is issued only in a cycle with accept high, and its row, if it
    // has one, arrives as many cycles later as the aligner and interpolator
    // take. The rows never wait.
    read_t luma_slot        [SLOTS];
    bit    luma_slot_full   [SLOTS];
    read_t chroma_slot      [SLOTS];
    bit    chroma_slot_full [SLOTS];
    int    luma_read_index   = 0;
    int    chroma_read_index = 0;
    int    falling_edge      = 0;

    always @(negedge clk) begin
        int slot;
        slot = falling_edge % SLOTS;

        luma_sample_valid <= luma_slot_full[slot];
        luma_sample_info  <= luma_slot[slot].info;
        luma_samples      <= luma_slot[slot].luma_data;
        if (!luma_slot_full[slot]) begin
            luma_samples <= LUMA_ROW_BITS'({$urandom, $urandom});
        end
        luma_slot_full[slot] = 1'b0;

        chroma_sample_valid <= chroma_slot_full[slot];
        chroma_sample_info  <= chroma_slot[slot].info;
        chroma_cb_samples   <= chroma_slot[slot].chroma_data[CHROMA_COLUMNS*8-1:0];
        chroma_cr_samples   <= chroma_slot[slot].chroma_data[2*CHROMA_COLUMNS*8-1:CHROMA_COLUMNS*8];
        chroma_slot_full[slot] = 1'b0;

        if (drivers_active && luma_accept && luma_read_index < luma_reads.size() &&
            $urandom_range(0, 99) >= read_gap_percent) begin
            if (luma_reads[luma_read_index].output_row) begin
                luma_slot[(falling_edge + LUMA_LATENCY) % SLOTS]      = luma_reads[luma_read_index];
                luma_slot_full[(falling_edge + LUMA_LATENCY) % SLOTS] = 1'b1;
            end
            luma_read_index++;
        end

        if (drivers_active && chroma_accept && chroma_read_index < chroma_reads.size() &&
            $urandom_range(0, 99) >= chroma_gap_percent) begin
            if (chroma_reads[chroma_read_index].output_row) begin
                chroma_slot[(falling_edge + CHROMA_LATENCY) % SLOTS]      = chroma_reads[chroma_read_index];
                chroma_slot_full[(falling_edge + CHROMA_LATENCY) % SLOTS] = 1'b1;
            end
            chroma_read_index++;
        end

        falling_edge++;
    end

    // ------------------------------------------------------------------
    // Prediction stream checker
    // ------------------------------------------------------------------
    int          words_received = 0;
    int          mbs_received   = 0;
    int          mb_end_cycle   [$];
    bit          held_valid     = 1'b0;
    logic [33:0] held_word;

    always @(negedge clk) begin
        if (ready_hold) begin
            pred_ready = 1'b0;
        end else begin
            pred_ready = $urandom_range(0, 99) < ready_percent;
        end
        #1;
        if (rst_n) begin
            if (held_valid && (!pred_valid || {pred_error, pred_last, pred_data} != held_word)) begin
                $display("ERROR: prediction word withdrawn or changed before its transfer");
                errors++;
            end
            held_valid = pred_valid && !pred_ready;
            held_word  = {pred_error, pred_last, pred_data};
            if (pred_valid && pred_ready) begin
                if (words_received >= expected_words.size()) begin
                    $display("ERROR: prediction word beyond the expected stream");
                    errors++;
                end else if ({pred_error, pred_last, pred_data} != expected_words[words_received]) begin
                    $display("ERROR: macroblock %0d word %0d: %h, expected %h", words_received / 96,
                             words_received % 96, {pred_error, pred_last, pred_data},
                             expected_words[words_received]);
                    errors++;
                end
                words_received++;
                if (pred_last) begin
                    mbs_received++;
                    mb_end_cycle.push_back(cycle);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Output buffer accesses
    // ------------------------------------------------------------------
    // Each macro is selected only for a word write or a streamed read, so
    // the selects over the run add up to the writes plus 96 reads a
    // macroblock.
    int macro_selects = 0;
    int word_writes   = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            macro_selects <= macro_selects + int'(u_pred_out.macro_select[0]) + int'(u_pred_out.macro_select[1]);
            if (word_valid && word_ready) begin
                word_writes <= word_writes + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Waiting partitions
    // ------------------------------------------------------------------
    // Each sequencer takes one partition behind the one it sequences. The
    // checks of the words cover its contents, and this count shows that
    // the case is reached on both components.
    int luma_waits   = 0;
    int chroma_waits = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (u_weight_pred.u_luma.waiting_valid && u_weight_pred.u_luma.have_part) begin
                luma_waits <= luma_waits + 1;
            end
            if (u_weight_pred.u_chroma.waiting_valid && u_weight_pred.u_chroma.have_part) begin
                chroma_waits <= chroma_waits + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    task automatic wait_for_mbs(int count);
        while (mbs_received < count && cycle < CYCLE_LIMIT) begin
            @(negedge clk);
        end
    endtask

    initial begin
        int seed;
        int steady_first;
        int steady_cycles;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // Random layouts and modes with random gaps and output stalls
        for (int m = 0; m < RANDOM_MBS; m++) begin
            add_macroblock($urandom_range(0, 3), -1);
        end
        for (int mode = 0; mode < 6; mode++) begin
            for (int layout = 0; layout < 4; layout++) begin
                add_macroblock(layout, mode);
            end
        end
        // Long output stalls that fill both buffers and every queue
        for (int m = 0; m < STALL_MBS; m++) begin
            add_macroblock($urandom_range(0, 3), -1);
        end
        // Steady bi-predicted 16x16 macroblocks with no gaps
        for (int m = 0; m < STEADY_MBS; m++) begin
            add_macroblock(0, $urandom_range(0, 1) ? MODE_EXPLICIT_BI : MODE_DEFAULT_BI);
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        drivers_active = 1'b1;

        // Slow chroma for a while, so that chroma ends most macroblocks
        wait_for_mbs(RANDOM_MBS / 2);
        chroma_gap_percent = 85;
        wait_for_mbs(RANDOM_MBS / 2 + 30);
        chroma_gap_percent = 20;
        wait_for_mbs(RANDOM_MBS + 24);

        part_gap_percent   = 10;
        read_gap_percent   = 5;
        chroma_gap_percent = 5;
        for (int stall = 0; stall < 6; stall++) begin
            ready_hold = 1'b1;
            repeat (400) @(negedge clk);
            ready_hold = 1'b0;
            wait_for_mbs(mbs_received + 2);
        end
        wait_for_mbs(RANDOM_MBS + 24 + STALL_MBS);

        part_gap_percent   = 0;
        read_gap_percent   = 0;
        chroma_gap_percent = 0;
        ready_percent    = 100;
        wait_for_mbs(mb_count);
        repeat (20) @(negedge clk);

        if (cycle >= CYCLE_LIMIT) begin
            $display("ERROR: watchdog at cycle %0d after %0d macroblocks", cycle, mbs_received);
            errors++;
        end
        if (words_received != expected_words.size()) begin
            $display("ERROR: %0d words received, %0d expected", words_received, expected_words.size());
            errors++;
        end
        if (weight_pred_busy || pred_out_busy || !luma_accept || !chroma_accept || !luma_part_ready || !chroma_part_ready) begin
            $display("ERROR: units not idle at the end");
            errors++;
        end
        if (macro_selects != word_writes + 96 * mbs_received) begin
            $display("ERROR: %0d macro selects for %0d writes and %0d macroblocks", macro_selects, word_writes, mbs_received);
            errors++;
        end

        steady_first = mb_count - STEADY_MBS + 8;
        if (mb_end_cycle.size() == mb_count) begin
            steady_cycles = (mb_end_cycle[mb_count - 1] - mb_end_cycle[steady_first - 1]) / (mb_count - steady_first);
            $display("weight_tb: steady bi-predicted 16x16, %0d cycles a macroblock", steady_cycles);
            if (steady_cycles > 256) begin
                $display("ERROR: steady bi-predicted 16x16 over 256 cycles a macroblock");
                errors++;
            end
        end
        $display("weight_tb: %0d macroblocks, %0d partitions, %0d words checked in %0d cycles",
                 mbs_received, part_count, words_received, cycle);
        $display("weight_tb: a partition waited behind the sequenced one in %0d luma and %0d chroma cycles",
                 luma_waits, chroma_waits);
        if (luma_waits == 0 || chroma_waits == 0) begin
            $display("ERROR: no partition waited behind the sequenced one");
            errors++;
        end
        if (errors == 0) begin
            $display("weight_tb PASS");
        end else begin
            $display("weight_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
