// ---------------------------------------------------------------------------
// ref_cache_tb.sv : self-checking unit testbench of the reference cache
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module ref_cache_tb #(
    parameter int INTERP_COLUMNS = 4
);

    import ardara_pkg::*;

    localparam int CHROMA_COLUMNS = (INTERP_COLUMNS < 4) ? INTERP_COLUMNS : 4;

    localparam logic [31:0] ERROR_BASE = 32'hF000_0000;
    localparam int          LUMA       = 0;
    localparam int          CHROMA     = 1;

    // ------------------------------------------------------------------
    // Clock, reset and unit gate
    // ------------------------------------------------------------------
    logic   clk = 1'b0;
    logic   rst_n = 1'b1;
    logic   gated_clk;
    logic   gate_enable;
    longint cycle = 0;

    always #4 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------
    logic         luma_job_ready;
    logic         chroma_job_ready;
    logic         luma_job_load;
    cache_job_t   luma_job_next = '0;
    logic         chroma_job_load;
    cache_job_t   chroma_job_next = '0;
    logic         luma_read_valid;
    row_info_t    luma_read_info;
    logic [255:0] luma_bank_data;
    logic         luma_accept = 1'b1;
    logic         chroma_read_valid;
    row_info_t    chroma_read_info;
    logic [127:0] chroma_bank_data;
    logic         chroma_accept = 1'b1;
    logic         request_valid;
    logic         request_ready = 1'b0;
    logic         request_chroma;
    logic [26:0]  request_address32;
    logic         fill_valid = 1'b0;
    logic         fill_ready;
    logic         fill_chroma = 1'b0;
    logic         fill_half = 1'b0;
    logic         fill_error = 1'b0;
    logic [255:0] fill_data = '0;
    logic         link_down = 1'b0;
    logic [15:0][25:0] store_luma_base64;
    logic [15:0][25:0] store_chroma_base64;
`ifdef UNIT_FAULT
    logic [15:0][25:0] fault_luma_base64;
`endif
    logic         inval_valid = 1'b0;
    logic [3:0]   inval_store = 4'd0;
    logic         inval_done;
    logic         idle;
    logic         init_done;
    logic         busy;

    // The fill FIFO wakes the unit as core_wake does in the block, and a
    // job load wakes it as job_wake does.
    assign gate_enable = luma_load | chroma_load | inval_valid | fill_valid | busy;

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (gate_enable),
        .SCE  (1'b0),
        .GCLK (gated_clk)
    );

    ref_cache #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) dut (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .luma_job_ready    (luma_job_ready),
        .chroma_job_ready  (chroma_job_ready),
        .luma_job_load     (luma_job_load),
        .luma_job_next     (luma_job_next),
        .chroma_job_load   (chroma_job_load),
        .chroma_job_next   (chroma_job_next),
        .luma_read_valid   (luma_read_valid),
        .luma_read_info    (luma_read_info),
        .luma_bank_data    (luma_bank_data),
        .luma_accept       (luma_accept),
        .chroma_read_valid (chroma_read_valid),
        .chroma_read_info  (chroma_read_info),
        .chroma_bank_data  (chroma_bank_data),
        .chroma_accept     (chroma_accept),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_chroma    (request_chroma),
        .request_address32 (request_address32),
        .fill_valid        (fill_valid),
        .fill_ready        (fill_ready),
        .fill_chroma       (fill_chroma),
        .fill_half         (fill_half),
        .fill_error        (fill_error),
        .fill_data         (fill_data),
        .link_down         (link_down),
`ifdef UNIT_FAULT
        .store_luma_base64   (fault_luma_base64),
`else
        .store_luma_base64   (store_luma_base64),
`endif
        .store_chroma_base64 (store_chroma_base64),
        .inval_valid       (inval_valid),
        .inval_store       (inval_store),
        .inval_done        (inval_done),
        .idle              (idle),
        .init_done         (init_done),
        .busy              (busy)
    );

`ifdef UNIT_FAULT
    // Fault run: the cache is given the luma plane base of store 9 for
    // store 8, so every luma miss of store 8 reads the wrong picture.
    always_comb begin
        fault_luma_base64    = store_luma_base64;
        fault_luma_base64[8] = store_luma_base64[9];
    end

`endif
    // The tag RAM output is not taken to hold through a write, so the
    // testbench scrambles it in the cycle after every tag write.
    logic [1:0] tag_written = 2'b00;

    always @(posedge clk) begin
        tag_written <= {dut.chroma_tag_select & dut.chroma_tag_write, dut.luma_tag_select & dut.luma_tag_write};
    end

    always @(negedge clk) begin
        if (tag_written[0]) begin
            dut.u_tag_luma.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 32'h5A5A_A5A5 ^ 32'(cycle);
        end
        if (tag_written[1]) begin
            dut.u_tag_chroma.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 32'hA5A5_5A5A ^ 32'(cycle);
        end
    end

    // ------------------------------------------------------------------
    // Reference memory
    // ------------------------------------------------------------------
    function automatic logic [7:0] memory_byte(logic [31:0] address);
        logic [31:0] hash;
        hash = address * 32'h9E37_79B1;
        return hash[31:24] ^ hash[15:8];
    endfunction

    function automatic logic [63:0] memory_beat(logic [31:0] address);
        logic [63:0] beat;
        for (int i = 0; i < 8; i++) begin
            beat[8 * i +: 8] = memory_byte(address + 32'(i));
        end
        return beat;
    endfunction

    // ------------------------------------------------------------------
    // Errors and counters
    // ------------------------------------------------------------------
    int     errors = 0;
    int     requests_sent = 0;
    int     fills_taken = 0;
    int     reads_checked [2];
    longint last_progress = 0;

    task automatic fail(input string message);
        errors++;
        if (errors > 21) begin
            return;
        end
        $display("ERROR %0d: %s", cycle, message);
        if (errors == 21) begin
            $display("ref_cache_tb FAIL (too many errors)");
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Expected reads
    // ------------------------------------------------------------------
    typedef struct packed {
        row_info_t    info;
        logic [3:0]   needed;
        logic [255:0] data;
    } expected_read_t;

    expected_read_t expected_luma [$];
    expected_read_t expected_chroma [$];

    function automatic int clamp_int(int value, int size);
        if (value < 0) begin
            return 0;
        end
        if (value > size - 1) begin
            return size - 1;
        end
        return value;
    endfunction

    // Reads of one job in their order, with the bank words they must return
    task automatic expect_job(input int component, input cache_job_t job);
        int strip_width;
        int extra;
        int banks;
        int beat_shift;
        int strips;
        int windows;
        int rows;
        strip_width = (component == LUMA) ? INTERP_COLUMNS : CHROMA_COLUMNS;
        extra       = (component == LUMA) ? 5 : 1;
        banks       = (component == LUMA) ? 4 : 2;
        beat_shift  = (component == LUMA) ? 3 : 2;
        strips      = (int'(job.columns) + strip_width - 1) / strip_width;
        windows     = job.bipred ? 2 : 1;
        rows        = int'(job.rows) + extra;
        for (int strip = 0; strip < strips; strip++) begin
            for (int w = 0; w < windows; w++) begin
                for (int r = 0; r < rows; r++) begin
                    ref_window_t    source;
                    logic [25:0]    base64;
                    expected_read_t entry;
                    int             xs;
                    int             columns;
                    int             first;
                    int             last;
                    int             read_beat;
                    int             row;
                    int             frame_row;
                    logic [31:0]    row_address;
                    source    = (w == 1) ? job.window_b : job.window_a;
                    xs        = int'(source.x0) + strip * strip_width;
                    columns   = int'(job.columns) - strip * strip_width;
                    columns   = (columns > strip_width) ? strip_width : columns;
                    first     = clamp_int(xs, int'(job.pic_width));
                    last      = clamp_int(xs + columns + extra - 1, int'(job.pic_width));
                    read_beat = first >> beat_shift;
                    if (read_beat > (int'(job.pic_width) >> beat_shift) - banks) begin
                        read_beat = (int'(job.pic_width) >> beat_shift) - banks;
                    end
                    row       = clamp_int(int'(source.y0) + r, int'(job.pic_height));
                    frame_row = (source.structure == STRUCTURE_FRAME) ? row : 2 * row + int'(source.structure == STRUCTURE_BOTTOM);
                    base64      = (component == LUMA) ? store_luma_base64[source.store] : store_chroma_base64[source.store];
                    row_address = {base64, 6'd0} + 32'(frame_row) * {16'd0, job.stride64, 6'd0};

                    entry                    = '0;
                    entry.info.list          = job.bipred ? 1'(w) : job.list_a;
                    entry.info.first_row     = r == 0;
                    entry.info.last_row      = r == rows - 1;
                    entry.info.last_strip    = strip == strips - 1;
                    entry.info.job_last      = (strip == strips - 1) && (w == windows - 1) && (r == rows - 1);
                    entry.info.frac_x        = source.frac_x;
                    entry.info.frac_y        = source.frac_y;
                    entry.info.strip_columns = 5'(columns);
                    entry.info.xs            = 13'(xs);
                    entry.info.read_beat     = 10'(read_beat);
                    entry.info.pic_width     = job.pic_width;
                    for (int bank = 0; bank < banks; bank++) begin
                        int          beat;
                        logic [31:0] beat_address;
                        beat = read_beat + ((bank - read_beat) % banks + banks) % banks;
                        beat_address = row_address + 32'(8 * beat);
                        if ((beat >= (first >> beat_shift)) && (beat <= (last >> beat_shift))) begin
                            entry.needed[bank]         = 1'b1;
                            entry.data[64 * bank +: 64] = memory_beat(beat_address);
                            if (beat_address >= ERROR_BASE) begin
                                entry.info.error = 1'b1;
                            end
                        end
                    end
                    if (component == LUMA) begin
                        expected_luma.push_back(entry);
                    end else begin
                        expected_chroma.push_back(entry);
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Read checker
    // ------------------------------------------------------------------
    logic [1:0]     check_pending = 2'b00;
    expected_read_t check_entry [2];

    task automatic check_read(input int component, input row_info_t info);
        expected_read_t entry;
        if (component == LUMA) begin
            if (expected_luma.size() == 0) begin
                fail("luma read with no read expected");
                return;
            end
            entry = expected_luma.pop_front();
        end else begin
            if (expected_chroma.size() == 0) begin
                fail("chroma read with no read expected");
                return;
            end
            entry = expected_chroma.pop_front();
        end
        if (info !== entry.info) begin
            fail($sformatf("%s read info %h, expected %h", component == LUMA ? "luma" : "chroma", info, entry.info));
        end
        check_entry[component]   = entry;
        check_pending[component] = 1'b1;
        reads_checked[component]++;
        last_progress = cycle;
    endtask

    task automatic check_data(input int component, input logic [255:0] data);
        for (int bank = 0; bank < 4; bank++) begin
            if (check_entry[component].needed[bank] && (data[64 * bank +: 64] !== check_entry[component].data[64 * bank +: 64])) begin
                fail($sformatf("%s bank %0d word %h, expected %h (xs %0d beat %0d)",
                               component == LUMA ? "luma" : "chroma", bank, data[64 * bank +: 64],
                               check_entry[component].data[64 * bank +: 64],
                               $signed(check_entry[component].info.xs), check_entry[component].info.read_beat));
            end
        end
    endtask

    // Bank words are checked one edge after their read
    always @(posedge clk) begin
        if (check_pending[LUMA]) begin
            check_data(LUMA, luma_bank_data);
        end
        if (check_pending[CHROMA]) begin
            check_data(CHROMA, {128'd0, chroma_bank_data});
        end
        check_pending = 2'b00;
        if (rst_n && luma_read_valid) begin
            if (!luma_accept) begin
                fail("luma read while luma_accept is 0");
            end
            check_read(LUMA, luma_read_info);
            if (dut.u_luma.read_select !== check_entry[LUMA].needed) begin
                fail($sformatf("luma read selects banks %b, needs %b", dut.u_luma.read_select, check_entry[LUMA].needed));
            end
        end
        if (rst_n && chroma_read_valid) begin
            if (!chroma_accept) begin
                fail("chroma read while chroma_accept is 0");
            end
            check_read(CHROMA, chroma_read_info);
            if (dut.u_chroma.read_select !== check_entry[CHROMA].needed[1:0]) begin
                fail($sformatf("chroma read selects banks %b, needs %b", dut.u_chroma.read_select, check_entry[CHROMA].needed[1:0]));
            end
        end
    end

    // ------------------------------------------------------------------
    // Job drivers
    // ------------------------------------------------------------------
    // Each driver decides at the falling edge whether it loads its next job
    // at the rising edge, as the mapper does with job_load, and loads only
    // while the engine shows a free slot. Between loads *_job_next carries
    // random bits, because the mapper's next job means something only in a
    // cycle of job_load.
    localparam int SLOTS    = 3;
    localparam int JOB_BITS = $bits(cache_job_t);

    cache_job_t luma_queue [$];
    cache_job_t chroma_queue [$];
    logic       luma_load = 1'b0;
    logic       chroma_load = 1'b0;
    int         load_percent = 100;
    bit         scramble_next = 1'b1;

    assign luma_job_load   = luma_load & rst_n;
    assign chroma_job_load = chroma_load & rst_n;

    function automatic cache_job_t random_job();
        logic [JOB_BITS+31:0] bits;
        for (int i = 0; i < JOB_BITS; i += 32) begin
            bits[i +: 32] = $urandom();
        end
        return cache_job_t'(bits[JOB_BITS-1:0]);
    endfunction

    always @(negedge clk) begin
        luma_load   = rst_n && luma_job_ready && (luma_queue.size() > 0) && ($urandom_range(99) < load_percent);
        chroma_load = rst_n && chroma_job_ready && (chroma_queue.size() > 0) && ($urandom_range(99) < load_percent);
        if (luma_load) begin
            luma_job_next = luma_queue[0];
        end else if (scramble_next) begin
            luma_job_next = random_job();
        end
        if (chroma_load) begin
            chroma_job_next = chroma_queue[0];
        end else if (scramble_next) begin
            chroma_job_next = random_job();
        end
    end

    always @(posedge clk) begin
        if (luma_job_load && luma_queue.size() > 0) begin
            void'(luma_queue.pop_front());
        end
        if (chroma_job_load && chroma_queue.size() > 0) begin
            void'(chroma_queue.pop_front());
        end
    end

    // Jobs held by each engine, from the load to the edge of the read marked
    // job_last. An engine shows a free slot exactly while it holds fewer
    // than SLOTS jobs.
    int held [2];
    int held_most [2];
    int full_ring_waits = 0;

    task automatic count_held(input int component, input logic load, input logic read_last, input logic ready,
                              input int queued);
        string name;
        name = (component == LUMA) ? "luma" : "chroma";
        if (ready !== (held[component] < SLOTS)) begin
            fail($sformatf("%s engine shows job_ready %b with %0d jobs held", name, ready, held[component]));
        end
        if (!ready && queued > 0) begin
            full_ring_waits++;
        end
        held[component] = held[component] + (load ? 1 : 0) - (read_last ? 1 : 0);
        if (held[component] > held_most[component]) begin
            held_most[component] = held[component];
        end
        if (held[component] > SLOTS || held[component] < 0) begin
            fail($sformatf("%s engine holds %0d jobs", name, held[component]));
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            held[LUMA]   = 0;
            held[CHROMA] = 0;
        end else begin
            count_held(LUMA, luma_job_load, luma_read_valid && luma_read_info.job_last, luma_job_ready,
                       luma_queue.size());
            count_held(CHROMA, chroma_job_load, chroma_read_valid && chroma_read_info.job_last, chroma_job_ready,
                       chroma_queue.size());
        end
    end

    // First lookups started in the load cycle of their job
    int load_cycle_lookups = 0;

    always @(posedge clk) begin
        if (rst_n && dut.u_luma.u_lookup.start && dut.u_luma.u_lookup.fresh) begin
            load_cycle_lookups++;
        end
        if (rst_n && dut.u_chroma.u_lookup.start && dut.u_chroma.u_lookup.fresh) begin
            load_cycle_lookups++;
        end
    end

    // The block writes a store's plane bases only while the cache holds no
    // job, and the testbench keeps to the same rule.
    logic [15:0][25:0] previous_luma_base64;
    logic [15:0][25:0] previous_chroma_base64;

    always @(posedge clk) begin
        if (rst_n && init_done && (store_luma_base64 != previous_luma_base64
                                   || store_chroma_base64 != previous_chroma_base64)
            && (!idle || luma_job_load || chroma_job_load)) begin
            fail("plane bases changed while the cache held a job");
        end
        previous_luma_base64   <= store_luma_base64;
        previous_chroma_base64 <= store_chroma_base64;
    end

    task automatic queue_job(input int component, input cache_job_t job);
        expect_job(component, job);
        if (component == LUMA) begin
            luma_queue.push_back(job);
        end else begin
            chroma_queue.push_back(job);
        end
    endtask

    // ------------------------------------------------------------------
    // Picture and partitions
    // ------------------------------------------------------------------
    int          luma_width = 1920;
    int          luma_height = 544;
    int          stride64 = 30;

    function automatic ref_window_t make_window(input int store, input logic [1:0] structure,
                                                input int x0, input int y0, input int frac_x, input int frac_y);
        ref_window_t window;
        window.store     = 4'(store);
        window.structure = structure;
        window.x0        = 13'(x0);
        window.y0        = 13'(y0);
        window.frac_x    = 3'(frac_x);
        window.frac_y    = 3'(frac_y);
        return window;
    endfunction

    // Both jobs of one partition, as the mapper forms them from word A and B
    task automatic queue_partition(input int mb_x, input int mb_y, input int x4, input int y4,
                                   input int width, input int height, input bit bipred,
                                   input int store_a, input logic [1:0] structure_a, input int mv_ax, input int mv_ay,
                                   input int store_b, input logic [1:0] structure_b, input int mv_bx, input int mv_by);
        cache_job_t luma;
        cache_job_t chroma;
        int         frame_factor;
        frame_factor = (structure_a == STRUCTURE_FRAME) ? 2 : 1;

        luma            = '0;
        luma.bipred     = bipred;
        luma.list_a     = 1'b0;
        luma.columns    = 5'(width);
        luma.rows       = 5'(height);
        luma.pic_width  = 12'(luma_width);
        luma.pic_height = 12'(luma_height * frame_factor);
        luma.stride64   = 10'(stride64);
        luma.window_a   = make_window(store_a, structure_a,
                                      16 * mb_x + 4 * x4 + (mv_ax >>> 2) - 2, 16 * mb_y + 4 * y4 + (mv_ay >>> 2) - 2,
                                      mv_ax & 3, mv_ay & 3);
        if (bipred) begin
            luma.window_b = make_window(store_b, structure_b,
                                        16 * mb_x + 4 * x4 + (mv_bx >>> 2) - 2, 16 * mb_y + 4 * y4 + (mv_by >>> 2) - 2,
                                        mv_bx & 3, mv_by & 3);
        end

        chroma            = '0;
        chroma.bipred     = bipred;
        chroma.list_a     = 1'b0;
        chroma.columns    = 5'(width / 2);
        chroma.rows       = 5'(height / 2);
        chroma.pic_width  = 12'(luma_width / 2);
        chroma.pic_height = 12'(luma_height * frame_factor / 2);
        chroma.stride64   = 10'(stride64);
        chroma.window_a   = make_window(store_a, structure_a,
                                        8 * mb_x + 2 * x4 + (mv_ax >>> 3), 8 * mb_y + 2 * y4 + (mv_ay >>> 3),
                                        mv_ax & 7, mv_ay & 7);
        if (bipred) begin
            chroma.window_b = make_window(store_b, structure_b,
                                          8 * mb_x + 2 * x4 + (mv_bx >>> 3), 8 * mb_y + 2 * y4 + (mv_by >>> 3),
                                          mv_bx & 7, mv_by & 7);
        end

        queue_job(LUMA, luma);
        queue_job(CHROMA, chroma);
    endtask

    // ------------------------------------------------------------------
    // Fill responder
    // ------------------------------------------------------------------
    typedef struct packed {
        logic [26:0] address32;
        longint      due;
    } pending_t;

    pending_t pending_luma [$];
    pending_t pending_chroma [$];
    int       latency_min = 20;
    int       latency_max = 40;
    int       ready_percent = 80;
    int       accept_percent = 100;
    int       fill_gap = 0;
    int       fill_idle = 0;
    logic     luma_half = 1'b0;
    bit       link_reset = 1'b0;

    function automatic bit line_pending(input bit chroma, input logic [26:0] address32);
        if (chroma) begin
            foreach (pending_chroma[i]) begin
                if (pending_chroma[i].address32 == address32) begin
                    return 1'b1;
                end
            end
        end else begin
            foreach (pending_luma[i]) begin
                if (pending_luma[i].address32 == address32) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic logic [255:0] half_line(input logic [31:0] address);
        logic [255:0] data;
        for (int beat = 0; beat < 4; beat++) begin
            data[64 * beat +: 64] = memory_beat(address + 32'(8 * beat));
        end
        return data;
    endfunction

    always @(posedge clk) begin
        bit luma_due;
        bit chroma_due;
        bit pick_chroma;

        // Request port
        if (request_valid && request_ready && !link_reset) begin
            pending_t entry;
            if (line_pending(request_chroma, request_address32)) begin
                fail($sformatf("second request for line %h while its fill is in flight", request_address32));
            end
            if (!request_chroma && request_address32[0]) begin
                fail("luma request not aligned to a line");
            end
            entry.address32 = request_address32;
            entry.due       = cycle + longint'($urandom_range(latency_max, latency_min));
            if (request_chroma) begin
                pending_chroma.push_back(entry);
            end else begin
                pending_luma.push_back(entry);
            end
            requests_sent++;
        end
        request_ready <= !link_reset && ($urandom_range(99, 0) < ready_percent);

        // Fill port: lines of one component in request order
        if (fill_valid && fill_ready) begin
            fills_taken++;
            if (fill_chroma) begin
                void'(pending_chroma.pop_front());
            end else if (fill_half) begin
                void'(pending_luma.pop_front());
                luma_half = 1'b0;
            end else begin
                luma_half = 1'b1;
            end
        end
        if (link_reset) begin
            pending_luma.delete();
            pending_chroma.delete();
            luma_half = 1'b0;
            fill_valid <= 1'b0;
        end else if (fill_valid && fill_ready && (fill_gap > 0)) begin
            fill_valid <= 1'b0;
            fill_idle   = fill_gap;
        end else if (fill_idle > 0) begin
            fill_idle--;
        end else if (!fill_valid || fill_ready) begin
            luma_due    = (pending_luma.size() > 0) && (pending_luma[0].due <= cycle);
            chroma_due  = (pending_chroma.size() > 0) && (pending_chroma[0].due <= cycle);
            pick_chroma = chroma_due && (!luma_due || ($urandom_range(1, 0) == 1));
            fill_valid <= luma_due || chroma_due;
            if (pick_chroma) begin
                logic [31:0] address;
                address = {pending_chroma[0].address32, 5'd0};
                fill_chroma <= 1'b1;
                fill_half   <= 1'b0;
                fill_error  <= address >= ERROR_BASE;
                fill_data   <= half_line(address);
            end else if (luma_due) begin
                logic [31:0] address;
                address = {pending_luma[0].address32, 5'd0} + (luma_half ? 32'd32 : 32'd0);
                fill_chroma <= 1'b0;
                fill_half   <= luma_half;
                fill_error  <= address >= ERROR_BASE;
                fill_data   <= half_line(address);
            end
        end
        link_down <= link_reset;
    end

    always @(posedge clk) begin
        luma_accept   <= $urandom_range(99, 0) < accept_percent;
        chroma_accept <= $urandom_range(99, 0) < accept_percent;
    end

    // ------------------------------------------------------------------
    // Coverage of the cases where requests meet
    // ------------------------------------------------------------------
    int lock_waits = 0;
    int set_waits = 0;
    int pending_hits = 0;
    int half_lines_lost = 0;
    int fill_read_meets = 0;
    int compare_reads = 0;
    int compare_waits = 0;
    int lru_locked_waits = 0;

    // The lock and lookup order must never leave the LRU way of a compared
    // set locked while the other way is free.
    task automatic check_victim_state(input string name, input logic valid, input logic hit, input logic preferred,
                                      input logic [1:0] locked, input logic [6:0] set);
        if (valid && !hit && locked[preferred]) begin
            lru_locked_waits++;
        end
        if (valid && locked[preferred] && !locked[!preferred]) begin
            fail($sformatf("%s set %0d has its LRU way %0d locked and way %0d free in the compare stage (hit %b)",
                           name, set, preferred, !preferred, hit));
        end
    endtask

    always @(posedge clk) begin
        if (dut.u_luma.u_lookup.lock_wait || dut.u_chroma.u_lookup.lock_wait) begin
            lock_waits++;
        end
        if (dut.u_luma.u_lookup.set_wait || dut.u_chroma.u_lookup.set_wait) begin
            set_waits++;
        end
        if ((dut.u_luma.u_lookup.hit_valid && dut.u_luma.u_lookup.hit_pending)
            || (dut.u_chroma.u_lookup.hit_valid && dut.u_chroma.u_lookup.hit_pending)) begin
            pending_hits++;
        end
        if (link_reset && !link_down && luma_half) begin
            half_lines_lost++;
        end
        if ((luma_read_valid && |dut.u_luma.bypass) || (chroma_read_valid && |dut.u_chroma.bypass)) begin
            compare_reads++;
        end
        if ((dut.u_luma.u_reader.active && |(dut.u_luma.bypass & dut.u_luma.u_reader.query_need) && dut.u_luma.hit_pending)
            || (dut.u_chroma.u_reader.active && |(dut.u_chroma.bypass & dut.u_chroma.u_reader.query_need) && dut.u_chroma.hit_pending)) begin
            compare_waits++;
        end
        if (fill_valid && fill_ready && (fill_chroma ? dut.u_chroma.u_reader.active : dut.u_luma.u_reader.active)) begin
            fill_read_meets++;
        end
        if (rst_n) begin
            check_victim_state("luma", dut.u_luma.u_lookup.s2_valid, dut.u_luma.u_lookup.hit,
                               dut.u_luma.u_lookup.preferred, dut.u_luma.u_lookup.s2_locked, dut.u_luma.u_lookup.s2_set);
            check_victim_state("chroma", dut.u_chroma.u_lookup.s2_valid, dut.u_chroma.u_lookup.hit,
                               dut.u_chroma.u_lookup.preferred, dut.u_chroma.u_lookup.s2_locked,
                               dut.u_chroma.u_lookup.s2_set);
        end
    end

    // ------------------------------------------------------------------
    // Sequencing tasks
    // ------------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Waits until every queued job has been read and the unit is idle
    task automatic drain(input string phase);
        longint start;
        start = cycle;
        last_progress = cycle;
        while (luma_queue.size() > 0 || chroma_queue.size() > 0
               || expected_luma.size() > 0 || expected_chroma.size() > 0 || !idle) begin
            @(posedge clk);
            if (cycle - last_progress > 5000) begin
                fail($sformatf("%s: no read for 5000 cycles, %0d luma and %0d chroma reads missing",
                               phase, expected_luma.size(), expected_chroma.size()));
                $display("ref_cache_tb FAIL (no progress)");
                $finish;
            end
        end
        wait_cycles(4);
        $display("phase %-12s done in %0d cycles, %0d requests so far", phase, cycle - start, requests_sent);
    endtask

    task automatic invalidate(input int store);
        longint start;
        drain("before inval");
        start = cycle;
        @(posedge clk);
        inval_valid <= 1'b1;
        inval_store <= 4'(store);
        @(posedge clk);
        while (!inval_done) begin
            @(posedge clk);
            if (cycle - start > 1000) begin
                fail("invalidation never ends");
                $finish;
            end
        end
        inval_valid <= 1'b0;
        @(posedge clk);
        $display("invalidation of store %0d took %0d cycles", store, cycle - start);
    endtask

    // ------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------
    initial begin
        longint release_cycle;

        for (int store = 0; store < 16; store++) begin
            store_luma_base64[store]   = 26'(32'h0100_0000 / 64 + store * 32'h0010_0000 / 64);
            store_chroma_base64[store] = 26'(32'h0200_0000 / 64 + store * 32'h0010_0000 / 64);
        end

        // Reset and tag clear
        #1 rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
        release_cycle = cycle;
        if (init_done !== 1'b0 || luma_job_ready === 1'bx || request_valid !== 1'b0) begin
            fail("init_done, job_ready or request_valid wrong in reset");
        end
        while (!init_done) begin
            @(posedge clk);
            if (cycle - release_cycle > 160) begin
                fail("tags not cleared 160 cycles after reset");
                $finish;
            end
        end
        if (luma_job_ready !== 1'b1 || chroma_job_ready !== 1'b1 || request_valid !== 1'b0) begin
            fail("unit not ready after the tag clear");
        end
        $display("init_done %0d cycles after reset", cycle - release_cycle);

        run_tests();

        drain("end");
        if (pending_luma.size() != 0 || pending_chroma.size() != 0) begin
            fail("fills still pending at the end");
        end
        if (busy) begin
            fail("busy after the end");
        end
        $display("coverage: %0d lock waits, %0d set waits, %0d hits on lines in flight, %0d half lines lost, %0d fills beside reads",
                 lock_waits, set_waits, pending_hits, half_lines_lost, fill_read_meets);
        $display("coverage: %0d reads straight from the compare, %0d compare hits that wait for their fill, %0d misses with the LRU way locked",
                 compare_reads, compare_waits, lru_locked_waits);
        $display("coverage: %0d first lookups in the load cycle, %0d loads held by a full slot ring, at most %0d luma and %0d chroma jobs held",
                 load_cycle_lookups, full_ring_waits, held_most[LUMA], held_most[CHROMA]);
        if (lock_waits == 0 || set_waits == 0 || pending_hits == 0 || half_lines_lost == 0 || fill_read_meets == 0
            || compare_reads == 0 || compare_waits == 0 || load_cycle_lookups == 0 || full_ring_waits == 0
            || held_most[LUMA] != SLOTS || held_most[CHROMA] != SLOTS) begin
            fail("a case where requests meet was never reached");
        end
        if (errors == 0) begin
            $display("ref_cache_tb PASS (%0d luma and %0d chroma reads checked, %0d requests)",
                     reads_checked[LUMA], reads_checked[CHROMA], requests_sent);
        end else begin
            $display("ref_cache_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------
    // First read after a hit job
    // ------------------------------------------------------------------
    // Counted from the edge that loads the job into its slot
    bit     latency_armed = 1'b0;
    longint latency_accept = 0;
    int     latency_cycles = -1;

    always @(posedge clk) begin
        if (latency_armed && luma_job_load) begin
            latency_accept = cycle;
        end
        if (latency_armed && luma_read_valid && (latency_cycles < 0)) begin
            latency_cycles = int'(cycle - latency_accept);
        end
    end

    // ------------------------------------------------------------------
    // Luma read rate
    // ------------------------------------------------------------------
    bit     rate_armed = 1'b0;
    longint rate_first = -1;
    longint rate_last = -1;

    always @(posedge clk) begin
        if (rate_armed && luma_read_valid) begin
            if (rate_first < 0) begin
                rate_first = cycle;
            end
            rate_last = cycle;
        end
    end

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    task automatic queue_macroblock(input int mb_x, input int mb_y, input int store_a, input int store_b,
                                    input int mv_x, input int mv_y);
        queue_partition(mb_x, mb_y, 0, 0, 16, 16, 1'b1,
                        store_a, STRUCTURE_TOP, mv_x, mv_y,
                        store_b, STRUCTURE_BOTTOM, mv_x + 5, mv_y - 3);
    endtask

    task automatic test_miss_then_hit();
        int requests_before;
        queue_macroblock(10, 5, 0, 1, 13, -6);
        queue_partition(11, 5, 0, 0, 8, 8, 1'b1, 2, STRUCTURE_TOP, -7, 9, 4, STRUCTURE_TOP, 22, 1);
        queue_partition(11, 5, 2, 0, 8, 8, 1'b0, 2, STRUCTURE_BOTTOM, -7, 9, 0, STRUCTURE_TOP, 0, 0);
        drain("miss");
        if (requests_sent == 0) begin
            fail("cold jobs sent no request");
        end
        requests_before = requests_sent;
        queue_macroblock(10, 5, 0, 1, 13, -6);
        queue_partition(11, 5, 0, 0, 8, 8, 1'b1, 2, STRUCTURE_TOP, -7, 9, 4, STRUCTURE_TOP, 22, 1);
        queue_partition(11, 5, 2, 0, 8, 8, 1'b0, 2, STRUCTURE_BOTTOM, -7, 9, 0, STRUCTURE_TOP, 0, 0);
        drain("hit");
        if (requests_sent != requests_before) begin
            fail($sformatf("repeated jobs sent %0d requests", requests_sent - requests_before));
        end
    endtask

    // The window starts 8 samples into its line, so row 0 of strip 0 needs
    // one line.
    task automatic test_first_read();
        queue_partition(20, 4, 0, 0, 16, 16, 1'b1, 4, STRUCTURE_TOP, 40, 0, 5, STRUCTURE_TOP, 40, 0);
        drain("warm");
        latency_cycles = -1;
        latency_armed  = 1'b1;
        queue_partition(20, 4, 0, 0, 16, 16, 1'b1, 4, STRUCTURE_TOP, 40, 0, 5, STRUCTURE_TOP, 40, 0);
        drain("first read");
        latency_armed = 1'b0;
        $display("FIGURE first_read_cycles %0d (job loaded at edge 2 gives the bank read at edge %0d)",
                 latency_cycles, 3 + latency_cycles);
        if (latency_cycles < 0 || latency_cycles > 3) begin
            fail($sformatf("first read %0d cycles after the job load, at most 3 allowed", latency_cycles));
        end

        // Row 0 of the first strip spans two lines here (x0 at 60 in its
        // line). The first tag is read in the load cycle and the second in
        // the next.
        queue_partition(24, 4, 0, 0, 16, 16, 1'b0, 4, STRUCTURE_TOP, 248, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("warm");
        latency_cycles = -1;
        latency_armed  = 1'b1;
        queue_partition(24, 4, 0, 0, 16, 16, 1'b0, 4, STRUCTURE_TOP, 248, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("first read");
        latency_armed = 1'b0;
        $display("FIGURE first_read_cycles_two_lines %0d", latency_cycles);
        if (latency_cycles < 0 || latency_cycles > 3) begin
            fail($sformatf("first read over two lines %0d cycles after the job load, at most 3 allowed",
                           latency_cycles));
        end
    endtask

    task automatic test_hit_rate();
        int     requests_before;
        real    per_job;
        queue_macroblock(30, 9, 8, 9, -22, 14);
        drain("hit16 warm");
        requests_before = requests_sent;
        rate_first = -1;
        rate_armed = 1'b1;
        for (int mb = 0; mb < 32; mb++) begin
            queue_macroblock(30, 9, 8, 9, -22, 14);
        end
        drain("hit16");
        rate_armed = 1'b0;
        per_job    = real'(rate_last - rate_first + 1) / 32.0;
        $display("FIGURE hit16_luma_cycles_per_macroblock %0.1f", per_job);
        if (requests_sent != requests_before) begin
            fail("hit16 jobs missed");
        end
        if (per_job > 190.0) begin
            fail($sformatf("hit16 takes %0.1f cycles a macroblock", per_job));
        end
    endtask

    // Stores 0, 3 and 6 of one parity share set offset 0, so the third
    // window finds both ways of its sets locked by the job ahead of it.
    task automatic test_both_locked();
        accept_percent = 30;
        queue_partition(40, 12, 0, 0, 16, 16, 1'b1, 0, STRUCTURE_TOP, 8, 8, 3, STRUCTURE_TOP, 8, 8);
        queue_partition(40, 12, 0, 0, 16, 16, 1'b0, 6, STRUCTURE_TOP, 8, 8, 0, STRUCTURE_TOP, 0, 0);
        queue_partition(40, 12, 0, 0, 16, 16, 1'b1, 0, STRUCTURE_TOP, 8, 8, 3, STRUCTURE_TOP, 8, 8);
        drain("both locked");
        accept_percent = 100;
    endtask

    // Two partitions share lines while their fills are in flight.
    task automatic test_shared_line();
        int requests_before;
        latency_min = 120;
        latency_max = 160;
        requests_before      = requests_sent;
        queue_partition(50, 20, 0, 0, 8, 8, 1'b1, 10, STRUCTURE_TOP, 3, 2, 11, STRUCTURE_BOTTOM, -3, 2);
        queue_partition(50, 20, 2, 0, 8, 8, 1'b1, 10, STRUCTURE_TOP, 3, 2, 11, STRUCTURE_BOTTOM, -3, 2);
        queue_partition(50, 20, 0, 2, 8, 8, 1'b1, 10, STRUCTURE_TOP, 3, 2, 11, STRUCTURE_BOTTOM, -3, 2);
        queue_partition(50, 20, 2, 2, 8, 8, 1'b1, 10, STRUCTURE_TOP, 3, 2, 11, STRUCTURE_BOTTOM, -3, 2);
        drain("shared line");
        latency_min = 20;
        latency_max = 40;
        $display("shared lines: %0d requests for four partitions", requests_sent - requests_before);
    endtask

    task automatic test_invalidate();
        int requests_before;
        queue_partition(60, 7, 0, 0, 16, 16, 1'b1, 12, STRUCTURE_TOP, 0, 0, 13, STRUCTURE_TOP, 0, 0);
        drain("inval warm");
        invalidate(12);
        store_luma_base64[12]   = 26'(32'h0300_0000 / 64);
        store_chroma_base64[12] = 26'(32'h0380_0000 / 64);
        requests_before = requests_sent;
        queue_partition(60, 7, 0, 0, 16, 16, 1'b0, 13, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("inval other");
        if (requests_sent != requests_before) begin
            fail("store 13 lost its lines when store 12 was invalidated");
        end
        queue_partition(60, 7, 0, 0, 16, 16, 1'b1, 12, STRUCTURE_TOP, 0, 0, 13, STRUCTURE_TOP, 0, 0);
        drain("inval new");
        if (requests_sent == requests_before) begin
            fail("invalidated store 12 still hits");
        end
    endtask

    // AXI-side reset while fills are in flight, at several offsets
    task automatic test_link_down();
        latency_min = 30;
        latency_max = 70;
        for (int trial = 0; trial < 6; trial++) begin
            int start;
            start = requests_sent;
            queue_partition(70 + 4 * trial, 15, 0, 0, 16, 16, 1'b1, 14, STRUCTURE_TOP, 6, -9, 15, STRUCTURE_BOTTOM, 1, 1);
            queue_partition(70 + 4 * trial, 15, 0, 0, 8, 8, 1'b1, 1, STRUCTURE_BOTTOM, 6, -9, 2, STRUCTURE_BOTTOM, 1, 1);
            while (requests_sent < start + 1 + 3 * trial) begin
                @(posedge clk);
                if (cycle - last_progress > 5000) begin
                    fail($sformatf("link down %0d: only %0d requests", trial, requests_sent - start));
                    $finish;
                end
            end
            wait_cycles(10 * trial);
            if (trial >= 3) begin
                while (!luma_half) begin
                    @(posedge clk);
                end
            end
            link_reset = 1'b1;
            wait_cycles(12);
            link_reset = 1'b0;
            drain($sformatf("link down %0d", trial));
        end
        latency_min = 20;
        latency_max = 40;
    endtask

    // Rows of store 7 from 0xF000_0000 up answer with SLVERR.
    task automatic test_errors();
        store_luma_base64[7]   = 26'((32'hF000_0000 - 32'd1920 * 200) / 64);
        store_chroma_base64[7] = 26'((32'hF000_0000 - 32'd1920 * 100) / 64);
        for (int pass = 0; pass < 2; pass++) begin
            queue_partition(3, 6, 0, 0, 16, 16, 1'b1, 7, STRUCTURE_TOP, 0, 0, 7, STRUCTURE_BOTTOM, 0, 0);
            queue_partition(3, 6, 0, 0, 8, 16, 1'b0, 7, STRUCTURE_BOTTOM, 4, 4, 0, STRUCTURE_TOP, 0, 0);
            drain("errors");
        end
    endtask

    // Windows across the picture edges of a small frame picture
    task automatic test_edges();
        luma_width  = 48;
        luma_height = 32;
        queue_partition(0, 0, 0, 0, 16, 16, 1'b1, 9, STRUCTURE_FRAME, -80, -60, 8, STRUCTURE_FRAME, 70, 45);
        queue_partition(2, 1, 0, 0, 16, 16, 1'b1, 9, STRUCTURE_FRAME, 30, 50, 8, STRUCTURE_FRAME, -9, -7);
        queue_partition(1, 1, 1, 1, 4, 4, 1'b0, 9, STRUCTURE_FRAME, 1000, -1000, 0, STRUCTURE_FRAME, 0, 0);
        drain("edges");
        luma_width  = 1920;
        luma_height = 544;
    endtask

    task automatic test_random();
        latency_min    = 5;
        latency_max    = 90;
        ready_percent  = 60;
        for (int part = 0; part < 240; part++) begin
            int size;
            int width;
            int height;
            accept_percent = $urandom_range(100, 50);
            load_percent   = $urandom_range(100, 40);
            size   = $urandom_range(5, 0);
            width  = (size < 2) ? 16 : (size < 4) ? 8 : 4;
            height = (size == 1) ? 8 : (size == 3) ? 4 : width;
            queue_partition($urandom_range(119, 0), $urandom_range(33, 0),
                            (16 - width) / 4 > 0 ? $urandom_range((16 - width) / 4, 0) : 0,
                            (16 - height) / 4 > 0 ? $urandom_range((16 - height) / 4, 0) : 0,
                            width, height, 1'($urandom_range(1, 0)),
                            $urandom_range(15, 8), ($urandom_range(1, 0) == 1) ? STRUCTURE_TOP : STRUCTURE_BOTTOM,
                            int'($urandom_range(160, 0)) - 80, int'($urandom_range(160, 0)) - 80,
                            $urandom_range(15, 8), ($urandom_range(1, 0) == 1) ? STRUCTURE_TOP : STRUCTURE_BOTTOM,
                            int'($urandom_range(160, 0)) - 80, int'($urandom_range(160, 0)) - 80);
            if (part % 25 == 12) begin
                fork
                    begin
                        wait_cycles($urandom_range(120, 5));
                        link_reset = 1'b1;
                        wait_cycles($urandom_range(16, 8));
                        link_reset = 1'b0;
                    end
                join_none
            end
            if (part % 40 == 39) begin
                drain("random");
            end
        end
        latency_min    = 20;
        latency_max    = 40;
        ready_percent  = 80;
        accept_percent = 100;
        load_percent   = 100;
    endtask

    // The last line that window a looks up is the first of window b, so two
    // lookups of one set meet in the pipeline.
    task automatic test_adjacent_lookups();
        int requests_before;
        for (int trial = 0; trial < 4; trial++) begin
            requests_before = requests_sent;
            queue_partition(9 + 5 * trial, 25, 0, 0, 16, 16, 1'b1,
                            6 + trial, STRUCTURE_BOTTOM, 4 * (46 - 16 * 9 - 5 * 16 * trial + 64 * (9 + 5 * trial)) / 4, 0,
                            6 + trial, STRUCTURE_BOTTOM, 4 * (46 - 16 * 9 - 5 * 16 * trial + 64 * (9 + 5 * trial)) / 4 + 80, 80);
            drain("adjacent");
        end
    endtask

    // Requests are held back until the miss queue fills, so the reads of a
    // job catch up with its own lookups.
    task automatic test_lagging_lookups();
        for (int trial = 0; trial < 6; trial++) begin
            ready_percent = 0;
            queue_partition(100 + 3 * trial, 28, 0, 0, 16, 16, 1'b1,
                            12 + trial % 4, STRUCTURE_TOP, 4 * (2 + 7 * trial), 4 * trial,
                            12 + trial % 4, STRUCTURE_TOP, 4 * (24 + 7 * trial), 4 * trial + 8);
            wait_cycles(60);
            ready_percent = 100;
            drain("lagging");
        end
        ready_percent = 80;
    endtask

    // Window a misses its right lines and window b starts on the last of
    // them. The slow fills keep the miss queue full, so the first read of
    // window b waits on the compare of a line that is still in flight.
    task automatic test_compare_wait();
        for (int trial = 0; trial < 6; trial++) begin
            queue_partition(16 + 16 * trial, 30, 0, 0, 16, 16, 1'b0, 5, STRUCTURE_TOP, 8, 0, 0, STRUCTURE_TOP, 0, 0);
            drain("compare warm");
            latency_min = 200;
            latency_max = 240;
            fill_gap    = trial;
            queue_partition(16 + 16 * trial, 30, 0, 0, 16, 16, 1'b1, 5, STRUCTURE_TOP, 208, 0, 5, STRUCTURE_TOP, 464, 80);
            drain("compare wait");
        end
        latency_min = 20;
        latency_max = 40;
        fill_gap    = 0;
    endtask

    // Stores 0, 3 and 6 of one parity share their sets. The hit on store 0
    // makes store 3 the LRU way, so store 6 must replace store 3.
    task automatic test_lru();
        int requests_before;
        queue_partition(60, 20, 0, 0, 16, 16, 1'b0, 0, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("lru");
        queue_partition(60, 20, 0, 0, 16, 16, 1'b0, 3, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("lru");
        queue_partition(60, 20, 0, 0, 16, 16, 1'b0, 0, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("lru");
        queue_partition(60, 20, 0, 0, 16, 16, 1'b0, 6, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("lru");
        requests_before = requests_sent;
        queue_partition(60, 20, 0, 0, 16, 16, 1'b0, 0, STRUCTURE_TOP, 0, 0, 0, STRUCTURE_TOP, 0, 0);
        drain("lru");
        if (requests_sent != requests_before) begin
            fail("the most recently used way was replaced");
        end
    endtask

    // Frame row y and top field row y of one store share a set and differ
    // only in the structure bits of the tag.
    task automatic test_structure();
        queue_partition(5, 5, 0, 0, 16, 16, 1'b0, 2, STRUCTURE_FRAME, 12, 8, 0, STRUCTURE_TOP, 0, 0);
        drain("structure");
        queue_partition(5, 5, 0, 0, 16, 16, 1'b0, 2, STRUCTURE_TOP, 12, 8, 0, STRUCTURE_TOP, 0, 0);
        drain("structure");
        queue_partition(5, 5, 0, 0, 16, 16, 1'b1, 2, STRUCTURE_FRAME, 12, 8, 2, STRUCTURE_TOP, 12, 8);
        drain("structure");
    endtask

    // Both lists name one picture at equal vectors, so window b hits every
    // line of window a while it is filled, and each line is sent once.
    task automatic test_same_picture();
        int requests_before;
        requests_before = requests_sent;
        queue_partition(90, 3, 0, 0, 16, 16, 1'b1, 11, STRUCTURE_TOP, 22, 6, 11, STRUCTURE_TOP, 22, 6);
        drain("same picture");
        $display("same picture: %0d requests for one window of lines", requests_sent - requests_before);
    endtask

    // Core reset of the minimum length with jobs, requests and fills in
    // flight. The AXI side drains the old bursts, so the responder drops
    // them. A job is loaded in the first cycle after the tags are clear.
    task automatic test_core_reset();
        longint release_cycle;
        latency_min = 40;
        latency_max = 80;
        for (int trial = 0; trial < 3; trial++) begin
            queue_partition(20 + 30 * trial, 12, 0, 0, 16, 16, 1'b1, 3, STRUCTURE_TOP, 5, 5, 4, STRUCTURE_BOTTOM, 9, -3);
            queue_partition(21 + 30 * trial, 12, 0, 0, 8, 8, 1'b1, 3, STRUCTURE_TOP, 5, 5, 4, STRUCTURE_BOTTOM, 9, -3);
            wait_cycles(30 + 45 * trial);
            @(negedge clk);
            rst_n = 1'b0;
            luma_queue.delete();
            chroma_queue.delete();
            expected_luma.delete();
            expected_chroma.delete();
            check_pending = 2'b00;
            link_reset    = 1'b1;
            wait_cycles(8);
            @(negedge clk);
            link_reset = 1'b0;
            rst_n      = 1'b1;
            release_cycle = cycle;
            while (!init_done) begin
                @(posedge clk);
                if (cycle - release_cycle > 160) begin
                    fail("tags not cleared 160 cycles after a core reset");
                    $finish;
                end
            end
            if (luma_job_ready !== 1'b1 || chroma_job_ready !== 1'b1 || idle !== 1'b1) begin
                fail("a job slot still held after a core reset");
            end
            queue_partition(20 + 30 * trial, 12, 0, 0, 16, 16, 1'b1, 3, STRUCTURE_TOP, 5, 5, 4, STRUCTURE_BOTTOM, 9, -3);
            drain("core reset");
        end
        latency_min = 20;
        latency_max = 40;
    endtask

    task automatic run_tests();
        test_miss_then_hit();
        test_first_read();
        test_hit_rate();
        test_both_locked();
        test_shared_line();
        test_adjacent_lookups();
        test_lagging_lookups();
        test_compare_wait();
        test_lru();
        test_structure();
        test_same_picture();
        test_core_reset();
        test_invalidate();
        test_link_down();
        test_errors();
        test_edges();
        test_random();
    endtask

endmodule
