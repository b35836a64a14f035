// ---------------------------------------------------------------------------
// cache_reader.sv : strip and row read sequencer of one component
// ---------------------------------------------------------------------------
module cache_reader
    import ardara_pkg::*;
    import cache_pkg::*;
#(
    parameter int STRIP      = 4,
    parameter int EXTRA      = 5,
    parameter int BANKS      = 4,
    parameter int BEAT_SHIFT = 3,
    parameter int LINE_SHIFT = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Jobs in the engine's slots
    input  logic                  first_valid,
    input  cache_job_t            first_job,
    input  window_lines_t [1:0]   first_lines,
    input  cache_job_t            current_job,
    input  window_lines_t [1:0]   current_lines,
    input  logic                  next_valid,
    input  logic                  next_stable,
    input  cache_job_t            next_job,
    input  window_lines_t [1:0]   next_lines,
    output logic                  job_done,

    // Lines of the row in progress (index 0 left, 1 right)
    output logic                  query_window,
    output logic [4:0]            query_row,
    output logic [1:0][6:0]       query_set,
    input  logic [1:0]            line_ready,
    input  logic [1:0]            line_way,
    input  logic [1:0]            line_error,

    // Reads
    input  logic                  accept,
    input  logic                  blocked,
    output logic                  read_valid,
    output row_info_t             read_info,
    output logic [BANKS-1:0]      bank_select,
    output logic [BANKS-1:0][8:0] bank_address,
    output logic                  busy
);

    localparam int BANK_BITS   = $clog2(BANKS);
    localparam int SAMPLE_LINE = BEAT_SHIFT + LINE_SHIFT;
    localparam int BEAT_TOP    = 13 - BEAT_SHIFT;

    // Beats and banks of one strip
    typedef struct packed {
        logic               last_strip;
        logic [4:0]         strip_columns;
        logic signed [12:0] xs;
        logic [9:0]         read_beat;
        logic [BANKS-1:0]   bank_needed;
        logic [BANKS-1:0]   bank_right;
        logic [BANKS-1:0]   bank_half;
        logic               need_left;
        logic               need_right;
        logic               left_bit;
    } strip_plan_t;

    typedef struct packed {
        logic       next_job;
        logic [2:0] strip;
        logic       window;
    } strip_target_t;

    // ------------------------------------------------------------------
    // Strip plan
    // ------------------------------------------------------------------
    function automatic strip_plan_t plan_strip(cache_job_t job, window_lines_t [1:0] lines, logic [2:0] strip,
                                               logic window);
        ref_window_t          source;
        strip_plan_t          plan;
        logic [5:0]           strip_start;
        logic [5:0]           remaining;
        logic signed [13:0]   x0;
        logic signed [13:0]   strip_first;
        logic signed [BEAT_TOP:0] first_unclamped;
        logic signed [BEAT_TOP:0] last_unclamped;
        logic [9:0]           row_beats;
        logic                 narrow_row;
        logic [9:0]           beat_limit;
        logic signed [BEAT_TOP:0] over_limit;
        logic [4:0]           span_sum;
        logic [1:0]           span;
        logic                 before_picture;
        logic                 at_limit;
        logic [2:0]           near_sum;
        logic [BANK_BITS-1:0] near_first;
        logic [BANK_BITS-1:0] near_last;
        logic signed [13:0]   strip_last;
        logic [12:0]          limit_sample;
        logic signed [13:0]   over_sample;
        logic                 far_out;
        logic [6:0]           row_last_line;
        logic [6:0]           first_line;
        logic [6:0]           last_line;
        logic                 last_outside;
        logic [BANK_BITS-1:0] distance;
        logic                 wrap_bank;
        logic                 next_line;
        logic [6:0]           left_line;
        logic [6:0]           limit_line;
        logic                 base_left;
        logic                 base_before;
        logic [BANKS-1:0]     bank_needed;
        logic [BANKS-1:0]     bank_right;
        logic [BANKS-1:0]     bank_half;

        source      = window ? job.window_b : job.window_a;
        x0          = source.x0;
        strip_start = 6'(strip * STRIP);
        remaining   = {1'b0, job.columns} - strip_start;

        plan.last_strip    = (strip_start + 6'(STRIP)) >= {1'b0, job.columns};
        plan.strip_columns = (remaining > 6'(STRIP)) ? 5'(STRIP) : remaining[4:0];

        // A row with fewer beats than banks (luma one macroblock wide) is
        // read from beat 0, and every bank is read at the limit, because the
        // last beat of the row then lies below distance BANKS - 1.
        row_beats  = 10'(job.pic_width >> BEAT_SHIFT);
        narrow_row = row_beats < 10'(BANKS);
        beat_limit = narrow_row ? 10'd0 : row_beats - 10'(BANKS);

        // First beat of the read, kept inside the picture row. The clamp of
        // the strip to the row only matters below 0 and at the limit beat,
        // so one sum against the limit finds both.
        strip_first     = x0 + $signed({8'd0, strip_start});
        strip_last      = x0 + $signed({8'd0, strip_start + {1'b0, plan.strip_columns} + 6'(EXTRA - 1)});
        plan.xs         = strip_first[12:0];
        first_unclamped = strip_first[13:BEAT_SHIFT];
        last_unclamped  = strip_last[13:BEAT_SHIFT];
        limit_sample    = 13'(beat_limit) << BEAT_SHIFT;
        over_sample     = x0 + $signed({8'd0, strip_start}) - $signed({1'b0, limit_sample});
        over_limit      = over_sample[13:BEAT_SHIFT];
        before_picture  = strip_first[13];
        at_limit        = ~before_picture & ~over_limit[BEAT_TOP] & (over_limit != '0);
        plan.read_beat  = before_picture ? 10'd0 : at_limit ? beat_limit : first_unclamped[9:0];

        // Needed beats as distances from read_beat, all below BANKS
        span_sum = 5'(strip_first[BEAT_SHIFT-1:0]) + plan.strip_columns + 5'(EXTRA - 1);
        span     = 2'(span_sum >> BEAT_SHIFT);
        near_sum = 3'(over_limit[1:0]) + 3'(span);
        far_out  = at_limit & (over_limit >= $signed((BEAT_TOP + 1)'(BANKS)));
        if (before_picture) begin
            near_first = '0;
            near_last  = last_unclamped[BEAT_TOP] ? '0 : BANK_BITS'(last_unclamped);
        end else if (at_limit) begin
            near_first = narrow_row ? '0 : far_out ? BANK_BITS'(BANKS - 1) : BANK_BITS'(over_limit);
            near_last  = (far_out || narrow_row || near_sum >= 3'(BANKS)) ? BANK_BITS'(BANKS - 1)
                       : BANK_BITS'(near_sum);
        end else begin
            near_first = '0;
            near_last  = BANK_BITS'(span);
        end

        // Lines of the needed beats and of read_beat against the left line
        // of the window, taken from the strip ends rather than the beats
        left_line       = lines[window].first_line;
        limit_line      = 7'(beat_limit >> LINE_SHIFT);
        row_last_line   = 7'((job.pic_width - 12'd1) >> SAMPLE_LINE);
        first_line      = 7'(strip_first >>> SAMPLE_LINE);
        last_line       = 7'(strip_last >>> SAMPLE_LINE);
        last_outside    = strip_last >= $signed({2'b00, job.pic_width});
        plan.left_bit   = left_line[0];
        plan.need_left  = before_picture | (far_out ? (row_last_line == left_line) : (first_line == left_line));
        plan.need_right = ~strip_last[13] & (last_outside ? (row_last_line != left_line) : (last_line != left_line));
        base_left       = before_picture ? (left_line == 7'd0)
                        : at_limit ? (limit_line == left_line) : (first_line == left_line);
        base_before     = at_limit & (limit_line + 7'd1 == left_line);

        // Bank b reads beat read_beat + distance, which wraps past a multiple
        // of BANKS when b is below the low bits of read_beat. A line holds
        // two words of each bank, so a wrap from the second word enters the
        // next line.
        for (int bank = 0; bank < BANKS; bank++) begin
            distance          = BANK_BITS'(bank) - plan.read_beat[BANK_BITS-1:0];
            wrap_bank         = bank < int'(plan.read_beat[BANK_BITS-1:0]);
            next_line         = wrap_bank & plan.read_beat[BANK_BITS];
            bank_needed[bank] = (distance >= near_first) && (distance <= near_last);
            bank_right[bank]  = next_line ? ~base_before : ~base_left;
            bank_half[bank]   = plan.read_beat[BANK_BITS] ^ wrap_bank;
        end
        plan.bank_needed = bank_needed;
        plan.bank_right  = bank_right;
        plan.bank_half   = bank_half;

        return plan;
    endfunction

    // ------------------------------------------------------------------
    // Position and plan registers
    // ------------------------------------------------------------------
    logic               active;
    logic [2:0]         strip;
    logic               window;
    logic [4:0]         row;
    logic signed [13:0] window_row;
    logic [4:0]         row_offset;
    logic [5:0]         set_row;
    strip_plan_t        plan;

    logic [1:0]         query_need;
    logic               lines_ready;
    logic               fire;
    logic               last_row;
    logic               wrap;
    logic               end_job;
    logic               row_step;

    cache_job_t         target_job;
    window_lines_t [1:0] target_lines;
    strip_plan_t        target_plan;

    logic               job_end_row;
    logic               last_row_q;

    // Fields of the job being read. Those that steer the sequence are held
    // here from the load, the others are read from the slot.
    ref_window_t        read_window;
    logic               last_window;
    logic               job_bipred;
    logic [4:0]         row_count;
    logic [11:0]        pic_height;

    assign read_window = window ? current_job.window_b : current_job.window_a;
    assign last_window = window | ~job_bipred;

    assign lines_ready = &(line_ready | ~query_need);
    assign fire        = active & lines_ready & accept & ~blocked;
    assign last_row    = last_row_q;
    assign job_end_row = last_row & plan.last_strip & last_window;
    assign wrap        = fire & last_row;
    assign end_job     = fire & job_end_row;
    assign job_done    = end_job;

    // Rows outside the picture repeat its edge row
    assign row_step = (window_row >= 0) && (window_row + 14'sd1 < $signed({2'b00, pic_height}));

    // ------------------------------------------------------------------
    // Next strip
    // ------------------------------------------------------------------
    // List 0 and list 1 alternate within a strip. The beats of the next
    // strip are computed from the target registered a cycle before, into
    // ahead_plan, and a load takes them only if the target has not changed
    // for two cycles. The registered target keeps the sequence state out of
    // the plan arithmetic. A strip has at least three rows, so the next
    // strip of the same job always finds its plan ready.
    strip_target_t target;
    strip_target_t target_q;
    strip_target_t planned_target;
    strip_plan_t   ahead_plan;
    logic          plan_ready;

    always_comb begin
        target.next_job = active & plan.last_strip & last_window;
        target.strip    = 3'd0;
        target.window   = 1'b0;
        if (active && !target.next_job) begin
            if (job_bipred && !window) begin
                target.strip  = strip;
                target.window = 1'b1;
            end else begin
                target.strip = strip + 3'd1;
            end
        end
    end

    assign target_job   = target_q.next_job ? next_job : current_job;
    assign target_lines = target_q.next_job ? next_lines : current_lines;
    assign target_plan  = plan_strip(target_job, target_lines, target_q.strip, target_q.window);

    // The plan is registered a cycle after its target, so the plan of the
    // next job counts only once the job has been in its slot for two cycles.
    logic next_stable_q;

    assign plan_ready = (target_q == target) & (planned_target == target_q)
                      & (~target.next_job | (next_stable & next_stable_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_q       <= '0;
            planned_target <= '0;
            next_stable_q  <= 1'b0;
            ahead_plan     <= '0;
        end else begin
            target_q       <= target;
            planned_target <= target_q;
            next_stable_q  <= next_stable;
            ahead_plan     <= target_plan;
        end
    end

    // The first strip of a job taken while the reader is idle is planned in
    // the load cycle itself, because the job was registered at the edge
    // before and its first read follows one cycle later.
    strip_plan_t first_plan;
    logic        load_first;
    logic        load_next;

    assign first_plan = plan_strip(first_job, first_lines, 3'd0, 1'b0);
    assign load_first = ~active & first_valid;
    assign load_next  = plan_ready & ((wrap & ~job_end_row) | (end_job & next_valid));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            strip      <= 3'd0;
            window     <= 1'b0;
            row        <= 5'd0;
            window_row <= '0;
            row_offset <= 5'd0;
            set_row    <= 6'd0;
            plan       <= '0;
            last_row_q <= 1'b0;
            job_bipred <= 1'b0;
            row_count  <= 5'd0;
            pic_height <= 12'd0;
        end else if (load_first) begin
            job_bipred <= first_job.bipred;
            row_count  <= first_job.rows + 5'(EXTRA);
            pic_height <= first_job.pic_height;
            active     <= 1'b1;
            strip      <= 3'd0;
            window     <= 1'b0;
            row        <= 5'd0;
            window_row <= first_job.window_a.y0;
            row_offset <= 5'd0;
            set_row    <= first_lines[0].set_row[5:0];
            plan       <= first_plan;
            last_row_q <= 1'b0;
        end else if (load_next) begin
            job_bipred <= target_job.bipred;
            row_count  <= target_job.rows + 5'(EXTRA);
            pic_height <= target_job.pic_height;
            active     <= 1'b1;
            strip      <= target_q.strip;
            window     <= target_q.window;
            row        <= 5'd0;
            window_row <= target_q.window ? target_job.window_b.y0 : target_job.window_a.y0;
            row_offset <= 5'd0;
            set_row    <= target_lines[target_q.window].set_row[5:0];
            plan       <= ahead_plan;
            last_row_q <= 1'b0;
        end else if (wrap) begin
            active <= 1'b0;
        end else if (fire) begin
            row        <= row + 5'd1;
            last_row_q <= row + 5'd2 == row_count;
            window_row <= window_row + 14'sd1;
            row_offset <= row_offset + 5'(row_step);
            set_row    <= set_row + 6'(row_step);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(wrap && !job_end_row && !plan_ready))
                else $error("cache_reader: next strip not planned at the end of a strip");
        end
    end

    assign busy = active;

    // ------------------------------------------------------------------
    // Line query
    // ------------------------------------------------------------------
    assign query_window = window;
    assign query_row    = row_offset;
    assign query_set[0] = {set_row, plan.left_bit};
    assign query_set[1] = {set_row, ~plan.left_bit};
    assign query_need   = {plan.need_right, plan.need_left};

    // ------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------
    assign read_valid = fire;

    always_comb begin
        read_info               = '0;
        read_info.list          = current_job.bipred ? window : current_job.list_a;
        read_info.first_row     = row == 5'd0;
        read_info.last_row      = last_row;
        read_info.last_strip    = plan.last_strip;
        read_info.job_last      = job_end_row;
        read_info.error         = |(line_error & query_need);
        read_info.frac_x        = read_window.frac_x;
        read_info.frac_y        = read_window.frac_y;
        read_info.strip_columns = plan.strip_columns;
        read_info.xs            = plan.xs;
        read_info.read_beat     = plan.read_beat;
        read_info.pic_width     = current_job.pic_width;
    end

    // Bank address {set, way, word}; banks with no needed beat stay deselected
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic right;

        assign right               = plan.bank_right[bank];
        assign bank_select[bank]   = fire & plan.bank_needed[bank];
        assign bank_address[bank]  = {set_row, plan.left_bit ^ right, line_way[right], plan.bank_half[bank]};
    end

endmodule
