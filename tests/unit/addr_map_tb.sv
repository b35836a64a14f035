// ---------------------------------------------------------------------------
// addr_map_tb.sv : addr_map unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module addr_map_tb;
    import ardara_pkg::*;

    // ------------------------------------------------------------------
    // Clock, reset and unit gate
    // ------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.3475 clk = ~clk;

    initial begin
        #1 rst_n = 1'b0;
    end

    logic              mb_valid;
    logic              mb_ready;
    logic              mb_sop;
    logic              mb_eop;
    logic              mb_new_slice;
    logic [63:0]       mb_data;
    logic              slice_swap;
    slice_params_t     active_params;
    logic              list_read;
    logic [4:0]        list_index0;
    logic [4:0]        list_index1;
    list_entry_t       list_entry0;
    list_entry_t       list_entry1;
    logic              luma_job_ready;
    logic              chroma_job_ready;
    logic              job_wake;
    logic              job_load;
    cache_job_t        luma_job_next;
    cache_job_t        chroma_job_next;
    logic              luma_part_valid;
    logic              luma_part_ready;
    part_info_t        luma_part;
    logic              chroma_part_valid;
    logic              chroma_part_ready;
    part_info_t        chroma_part;
    logic              idle;
    logic              busy;

    logic clk_addr_map;

    clock_gate u_cg_addr_map (
        .clk         (clk),
        .enable      (mb_valid | busy),
        .test_enable (1'b0),
        .gclk        (clk_addr_map)
    );

    addr_map u_addr_map (
        .clk                 (clk_addr_map),
        .rst_n               (rst_n),
        .mb_valid            (mb_valid),
        .mb_ready            (mb_ready),
        .mb_sop              (mb_sop),
        .mb_eop              (mb_eop),
        .mb_new_slice        (mb_new_slice),
        .mb_data             (mb_data),
        .slice_swap          (slice_swap),
        .active_params       (active_params),
        .list_read           (list_read),
        .list_index0         (list_index0),
        .list_index1         (list_index1),
        .list_entry0         (list_entry0),
        .list_entry1         (list_entry1),
        .luma_job_ready      (luma_job_ready),
`ifdef UNIT_FAULT
        .chroma_job_ready    (1'b1),
`else
        .chroma_job_ready    (chroma_job_ready),
`endif
        .job_wake            (job_wake),
        .job_load            (job_load),
        .luma_job_next       (luma_job_next),
        .chroma_job_next     (chroma_job_next),
        .luma_part_valid     (luma_part_valid),
        .luma_part_ready     (luma_part_ready),
        .luma_part           (luma_part),
        .chroma_part_valid   (chroma_part_valid),
        .chroma_part_ready   (chroma_part_ready),
        .chroma_part         (chroma_part),
        .idle                (idle),
        .busy                (busy)
    );

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // ------------------------------------------------------------------
    // List builder stand-in
    // ------------------------------------------------------------------
    // The next slice's lists and parameters become active on slice_swap.
    // A read in cycle t gives its entries in cycle t+2.
    list_entry_t   lists[4][2][32];
    slice_params_t params[4];
    int            active_slot = 3;
    int            pending_slots[$];
    int            cases_prepared = 0;
    int            swaps = 0;
    logic          read_pending = 1'b0;
    logic [4:0]    read_index0;
    logic [4:0]    read_index1;

    assign active_params = params[active_slot];

    always @(posedge clk) begin
        if (!rst_n) begin
            list_entry0  <= '0;
            list_entry1  <= '0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= list_read;
            read_index0  <= list_index0;
            read_index1  <= list_index1;
            if (read_pending) begin
                list_entry0 <= lists[active_slot][0][read_index0];
                list_entry1 <= lists[active_slot][1][read_index1];
            end
            if (slice_swap) begin
                if (pending_slots.size() == 0) begin
                    fail("slice_swap with no slice prepared");
                end else begin
                    active_slot <= pending_slots[0];
                    void'(pending_slots.pop_front());
                end
                swaps <= swaps + 1;
            end
        end
    end

    function automatic list_entry_t entry(input int store, input int bottom, input int long_term,
                                          input logic [50:0] weights = 51'd0);
        list_entry_t value;
        value           = '0;
        value.valid     = 1'b1;
        value.store     = 4'(store);
        value.bottom    = 1'(bottom);
        value.long_term = 1'(long_term);
        value.weights   = weights;
        return value;
    endfunction

    function automatic logic [50:0] order_count(input int poc);
        return {35'd0, 16'(poc)};
    endfunction

    function automatic logic [50:0] explicit_weights(input int luma_weight, input int luma_offset,
                                                     input int cb_weight, input int cb_offset,
                                                     input int cr_weight, input int cr_offset);
        return {8'(cr_offset), 9'(cr_weight), 8'(cb_offset), 9'(cb_weight), 8'(luma_offset), 9'(luma_weight)};
    endfunction

    function automatic slice_params_t slice(input logic [1:0] structure, input logic b_slice,
                                            input logic [1:0] weighting, input int active_l0_minus1,
                                            input int active_l1_minus1, input int luma_denom,
                                            input int chroma_denom, input int poc, input int width_mbs,
                                            input int height_mbs, input int stride64);
        slice_params_t value;
        value.structure         = structure;
        value.b_slice           = b_slice;
        value.weighting         = weighting;
        value.active_l0_minus1  = 5'(active_l0_minus1);
        value.active_l1_minus1  = 5'(active_l1_minus1);
        value.luma_log2_denom   = 3'(luma_denom);
        value.chroma_log2_denom = 3'(chroma_denom);
        value.poc               = 16'(poc);
        value.width_mbs         = 8'(width_mbs);
        value.height_mbs        = 8'(height_mbs);
        value.stride64          = 10'(stride64);
        return value;
    endfunction

    task automatic clear_slot(input int slot);
        for (int list = 0; list < 2; list++) begin
            for (int index = 0; index < 32; index++) begin
                lists[slot][list][index] = '0;
            end
        end
    endtask

    // Slots rotate, and a slot is filled only when its slice is neither
    // active nor waiting, so that slices in flight keep their lists.
    task automatic next_slot(output int slot);
        slot = cases_prepared % 4;
        cases_prepared++;
        while (active_slot == slot || pending_slots.size() > 2) begin
            @(negedge clk);
        end
        clear_slot(slot);
    endtask

    // ------------------------------------------------------------------
    // Macroblock driver
    // ------------------------------------------------------------------
    logic [66:0] stream[$];
    int          gap_seed = 11;
    logic        random_gaps = 1'b1;
    logic        word_taken = 1'b0;

    always @(posedge clk) begin
        word_taken <= mb_valid & mb_ready;
    end

    initial begin
        mb_valid     = 1'b0;
        mb_sop       = 1'b0;
        mb_eop       = 1'b0;
        mb_new_slice = 1'b0;
        mb_data      = 64'd0;
        wait (rst_n === 1'b0);
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            if (!mb_valid || word_taken) begin
                mb_valid = 1'b0;
                if (stream.size() != 0) begin
                    gap_seed = (gap_seed * 1103515245 + 12345) & 32'h7fff_ffff;
                    if (gap_seed % 4 != 0 || !random_gaps) begin
                        {mb_new_slice, mb_sop, mb_eop, mb_data} = stream.pop_front();
                        mb_valid = 1'b1;
                    end
                end
            end
        end
    end

    typedef struct packed {
        logic [1:0]  x4;
        logic [1:0]  y4;
        logic [1:0]  width_code;
        logic [1:0]  height_code;
        logic        pred_l0;
        logic        pred_l1;
        logic [4:0]  ref_idx_l0;
        logic [4:0]  ref_idx_l1;
        logic [15:0] mv_l0_x;
        logic [15:0] mv_l0_y;
        logic [15:0] mv_l1_x;
        logic [15:0] mv_l1_y;
    } partition_t;

    logic [$bits(partition_t)-1:0] partitions[$];

    task automatic put_macroblock(input int mb_x, input int mb_y, input logic new_slice);
        partition_t p;
        int         length;
        length = 2 * partitions.size();
        stream.push_back({new_slice, 1'b1, 1'b0, 4'h1, 6'(length), 38'd0, 8'(mb_y), 8'(mb_x)});
        for (int i = 0; i < partitions.size(); i++) begin
            p = partitions[i];
            stream.push_back({new_slice, 1'b0, 1'b0, 35'd0, p.ref_idx_l1, 3'd0, p.ref_idx_l0, 6'd0, p.pred_l1,
                              p.pred_l0, p.height_code, p.width_code, p.y4, p.x4});
            stream.push_back({new_slice, 1'b0, i == partitions.size() - 1, p.mv_l1_y, p.mv_l1_x, p.mv_l0_y,
                              p.mv_l0_x});
        end
        partitions.delete();
    endtask

    task automatic partition(input int x4, input int y4, input int width_code, input int height_code,
                             input logic pred_l0, input logic pred_l1, input int ref_idx_l0, input int ref_idx_l1,
                             input int mv_l0_x, input int mv_l0_y, input int mv_l1_x, input int mv_l1_y);
        partition_t p;
        p.x4          = 2'(x4);
        p.y4          = 2'(y4);
        p.width_code  = 2'(width_code);
        p.height_code = 2'(height_code);
        p.pred_l0     = pred_l0;
        p.pred_l1     = pred_l1;
        p.ref_idx_l0  = 5'(ref_idx_l0);
        p.ref_idx_l1  = 5'(ref_idx_l1);
        p.mv_l0_x     = 16'(mv_l0_x);
        p.mv_l0_y     = 16'(mv_l0_y);
        p.mv_l1_x     = 16'(mv_l1_x);
        p.mv_l1_y     = 16'(mv_l1_y);
        partitions.push_back(p);
    endtask

    // ------------------------------------------------------------------
    // Expected outputs
    // ------------------------------------------------------------------
    // Queues hold plain vectors of the structure widths.
    logic [$bits(cache_job_t)-1:0] expected_luma_job[$];
    logic [$bits(cache_job_t)-1:0] expected_chroma_job[$];
    logic [$bits(part_info_t)-1:0] expected_luma_part[$];
    logic [$bits(part_info_t)-1:0] expected_chroma_part[$];
    int                            jobs_expected = 0;

    function automatic ref_window_t window(input int store, input logic [1:0] structure,
                                           input int x0, input int y0, input int frac_x, input int frac_y);
        ref_window_t value;
        value.store     = 4'(store);
        value.structure = structure;
        value.x0        = 13'(x0);
        value.y0        = 13'(y0);
        value.frac_x    = 3'(frac_x);
        value.frac_y    = 3'(frac_y);
        return value;
    endfunction

    task automatic expect_jobs(input logic bipred, input logic list_a,
                               input ref_window_t luma_a, input ref_window_t luma_b,
                               input ref_window_t chroma_a, input ref_window_t chroma_b,
                               input int columns, input int rows, input int pic_width, input int pic_height,
                               input int stride64);
        cache_job_t job;
        job.bipred     = bipred;
        job.list_a     = list_a;
        job.window_a   = luma_a;
        job.window_b   = luma_b;
        job.columns    = 5'(columns);
        job.rows       = 5'(rows);
        job.pic_width  = 12'(pic_width);
        job.pic_height = 12'(pic_height);
        job.stride64   = 10'(stride64);
        expected_luma_job.push_back(job);
        jobs_expected++;
        job.window_a   = chroma_a;
        job.window_b   = chroma_b;
        job.columns    = 5'(columns / 2);
        job.rows       = 5'(rows / 2);
        job.pic_width  = 12'(pic_width / 2);
        job.pic_height = 12'(pic_height / 2);
        expected_chroma_job.push_back(job);
    endtask

    function automatic component_weights_t weights(input int log2_denom, input int weight0, input int weight1,
                                                   input int offset0, input int offset1);
        return {3'(log2_denom), 9'(weight0), 9'(weight1), 8'(offset0), 8'(offset1)};
    endfunction

    task automatic expect_parts(input logic mb_last, input logic error, input int x4, input int y4,
                                input int width_code, input int height_code, input logic bipred,
                                input logic list_a, input logic explicit_single,
                                input component_weights_t luma, input component_weights_t cb,
                                input component_weights_t cr);
        part_info_t part;
        part.mb_last         = mb_last;
        part.error           = error;
        part.constant        = error;
        part.x4              = 2'(x4);
        part.y4              = 2'(y4);
        part.width_code      = 2'(width_code);
        part.height_code     = 2'(height_code);
        part.bipred          = bipred;
        part.list_a          = list_a;
        part.explicit_single = explicit_single;
        part.weights_first   = luma;
        part.weights_second  = '0;
        expected_luma_part.push_back(part);
        part.weights_first   = cb;
        part.weights_second  = cr;
        expected_chroma_part.push_back(part);
    endtask

    // ------------------------------------------------------------------
    // Output sinks
    // ------------------------------------------------------------------
    // The job ready inputs stand for a free slot in each cache engine. Modes
    // 1 and 2 drive them freely, and mode 3 keeps a ring of three slots per
    // engine, filled by job_load and freed at random.
    localparam int CACHE_SLOTS = 3;

    int sink_seed = 5;
    int sink_mode = 0;
    int jobs_seen = 0;
    int parts_seen = 0;
    int slots_held [2] = '{0, 0};
    int full_ring_loads = 0;

    initial begin
        luma_job_ready    = 1'b0;
        chroma_job_ready  = 1'b0;
        luma_part_ready   = 1'b0;
        chroma_part_ready = 1'b0;
        forever begin
            @(negedge clk);
            sink_seed = (sink_seed * 1103515245 + 12345) & 32'h7fff_ffff;
            case (sink_mode)
                0: begin
                    luma_job_ready    = 1'b1;
                    chroma_job_ready  = 1'b1;
                    luma_part_ready   = 1'b1;
                    chroma_part_ready = 1'b1;
                end
                1: begin
                    luma_job_ready    = sink_seed[4];
                    chroma_job_ready  = sink_seed[7] | sink_seed[9];
                    luma_part_ready   = sink_seed[12] & sink_seed[5];
                    chroma_part_ready = sink_seed[15];
                end
                2: begin
                    luma_job_ready    = (cycle % 40) > 30;
                    chroma_job_ready  = 1'b1;
                    luma_part_ready   = 1'b1;
                    chroma_part_ready = (cycle % 50) > 45;
                end
                default: begin
                    luma_job_ready    = slots_held[0] < CACHE_SLOTS;
                    chroma_job_ready  = slots_held[1] < CACHE_SLOTS;
                    luma_part_ready   = sink_seed[12] | sink_seed[5];
                    chroma_part_ready = sink_seed[15] | sink_seed[3];
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slots_held = '{0, 0};
        end else begin
            if (sink_mode == 3 && job_load && (slots_held[0] == CACHE_SLOTS - 1 || slots_held[1] == CACHE_SLOTS - 1)) begin
                full_ring_loads++;
            end
            for (int engine = 0; engine < 2; engine++) begin
                if (job_load) begin
                    slots_held[engine]++;
                end
                if (slots_held[engine] > 0 && sink_seed[20 + 3 * engine +: 3] == 3'd0) begin
                    slots_held[engine]--;
                end
            end
        end
    end

    // Word A is the first payload word and every second one after it.
    logic word_is_a;
    logic after_a;

    always @(posedge clk) begin
        if (!rst_n) begin
            after_a <= 1'b0;
        end else if (mb_valid && mb_ready) begin
            after_a <= !mb_sop && !after_a;
        end
    end

    assign word_is_a = !after_a;

    // Jobs leave only as luma_job_next and chroma_job_next in a cycle of
    // job_load, which the cache takes at that edge into its free slots.
    always @(posedge clk) begin
        if (rst_n) begin
            if (job_load) begin
                jobs_seen <= jobs_seen + 1;
                if (!luma_job_ready || !chroma_job_ready) begin
                    fail($sformatf("job_load with job_ready %b (luma) and %b (chroma)", luma_job_ready,
                                   chroma_job_ready));
                end
                if (!job_wake) begin
                    fail("job_load without job_wake");
                end
                if (expected_luma_job.size() == 0) begin
                    fail("luma job not expected");
                end else begin
                    if (luma_job_next != expected_luma_job[0]) begin
                        fail($sformatf("luma job %h, expected %h", luma_job_next, expected_luma_job[0]));
                    end
                    void'(expected_luma_job.pop_front());
                end
                if (expected_chroma_job.size() == 0) begin
                    fail("chroma job not expected");
                end else begin
                    if (chroma_job_next != expected_chroma_job[0]) begin
                        fail($sformatf("chroma job %h, expected %h", chroma_job_next, expected_chroma_job[0]));
                    end
                    void'(expected_chroma_job.pop_front());
                end
            end
            if (luma_part_valid && luma_part_ready) begin
                parts_seen <= parts_seen + 1;
                if (expected_luma_part.size() == 0) begin
                    fail("luma part not expected");
                end else begin
                    if (luma_part != expected_luma_part[0]) begin
                        fail($sformatf("luma part %h, expected %h", luma_part, expected_luma_part[0]));
                    end
                    void'(expected_luma_part.pop_front());
                end
            end
            if (chroma_part_valid && chroma_part_ready) begin
                if (expected_chroma_part.size() == 0) begin
                    fail("chroma part not expected");
                end else begin
                    if (chroma_part != expected_chroma_part[0]) begin
                        fail($sformatf("chroma part %h, expected %h", chroma_part, expected_chroma_part[0]));
                    end
                    void'(expected_chroma_part.pop_front());
                end
            end

            // Interface rules
            if (list_read != (mb_valid && mb_ready && !mb_sop && word_is_a)) begin
                fail("list_read outside the cycle in which word A is taken");
            end
            if (slice_swap != (mb_valid && mb_ready && mb_sop && mb_new_slice)) begin
                fail("slice_swap outside the cycle in which a new-slice header is taken");
            end
            if (idle && (busy || job_load || luma_part_valid || chroma_part_valid)) begin
                fail("idle while work is held");
            end
            if (!busy && mb_valid && !mb_ready) begin
                fail("mb_ready low while not busy");
            end
        end
    end

    // idle stays low from a header to the last word of its packet.
    logic inside_packet;

    always @(posedge clk) begin
        if (!rst_n) begin
            inside_packet <= 1'b0;
        end else begin
            if (inside_packet && idle) begin
                fail("idle inside a packet");
            end
            if (mb_valid && mb_ready) begin
                inside_packet <= !mb_eop;
            end
        end
    end

    task automatic wait_drained();
        while (stream.size() != 0 || mb_valid || !idle || expected_luma_part.size() != 0 ||
               expected_chroma_part.size() != 0 || expected_luma_job.size() != 0 ||
               expected_chroma_job.size() != 0) begin
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    localparam component_weights_t DEFAULT = {3'd0, 9'sd1, 9'sd1, 8'sd0, 8'sd0};

    // P frame, 1920 x 1088, stride 1920 (30 units of 64 bytes)
    task automatic case_p_frame();
        int slot;
        next_slot(slot);
        params[slot] = slice(STRUCTURE_FRAME, 1'b0, WEIGHTING_DEFAULT, 3, 0, 0, 0, 0, 120, 68, 30);
        lists[slot][0][0] = entry(3, 0, 0);
        lists[slot][0][1] = entry(5, 0, 1);
        lists[slot][0][3] = entry(9, 0, 0);
        lists[slot][0][4] = entry(10, 0, 0);

        // Macroblock (2, 3), 16x16, list 0 entry 0, mv (5, -7)
        //   luma x0 = 32 + 0 + (5 >> 2) - 2 = 31, y0 = 48 + (-7 >> 2) - 2 = 44,
        //   frac (1, 1); chroma x0 = 16 + (5 >> 3) = 16,
        //   y0 = 24 + (-7 >> 3) = 23, frac (5, 1)
        partition(0, 0, 2, 2, 1'b1, 1'b0, 0, 0, 5, -7, 0, 0);
        put_macroblock(2, 3, 1'b1);
        expect_jobs(1'b0, 1'b0, window(3, STRUCTURE_FRAME, 31, 44, 1, 1), '0,
                    window(3, STRUCTURE_FRAME, 16, 23, 5, 1), '0, 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);

        // Macroblock (0, 0): an entry with no picture, list 1 in a P slice,
        // an index beyond the active list (whose entry holds a picture), a
        // long-term reference, and a partition with neither list
        partition(0, 0, 1, 1, 1'b1, 1'b0, 2, 0, 0, 0, 0, 0);
        expect_parts(1'b0, 1'b1, 0, 0, 1, 1, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        partition(2, 0, 1, 1, 1'b0, 1'b1, 0, 0, 0, 0, 0, 0);
        expect_parts(1'b0, 1'b1, 2, 0, 1, 1, 1'b0, 1'b1, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        partition(0, 2, 1, 1, 1'b1, 1'b0, 4, 0, 0, 0, 0, 0);
        expect_parts(1'b0, 1'b1, 0, 2, 1, 1, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        //   8x8 at (8, 8), mv (-8, 12): luma x0 = 8 - 2 - 2 = 4,
        //   y0 = 8 + 3 - 2 = 9; chroma x0 = 4 - 1 = 3, y0 = 4 + 1 = 5,
        //   frac (0, 4)
        partition(2, 2, 1, 1, 1'b1, 1'b0, 1, 0, -8, 12, 0, 0);
        expect_jobs(1'b0, 1'b0, window(5, STRUCTURE_FRAME, 4, 9, 0, 0), '0,
                    window(5, STRUCTURE_FRAME, 3, 5, 0, 4), '0, 8, 8, 1920, 1088, 30);
        expect_parts(1'b0, 1'b0, 2, 2, 1, 1, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        partition(3, 3, 0, 0, 1'b0, 1'b0, 0, 0, 0, 0, 0, 0);
        expect_parts(1'b1, 1'b1, 3, 3, 0, 0, 1'b0, 1'b1, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        put_macroblock(0, 0, 1'b0);

        // Macroblock (119, 67), mv (32767, -32768): luma x0 = 1904 + 8191 - 2
        // and y0 = 1072 - 8192 - 2 saturate to 4064 and -4096; chroma
        // x0 = 952 + 4095 saturates, y0 = 536 - 4096 = -3560 does not.
        partition(0, 0, 2, 2, 1'b1, 1'b0, 3, 0, 32767, -32768, 0, 0);
        put_macroblock(119, 67, 1'b0);
        expect_jobs(1'b0, 1'b0, window(9, STRUCTURE_FRAME, 4064, -4096, 3, 0), '0,
                    window(9, STRUCTURE_FRAME, 4064, -3560, 7, 0), '0, 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);

        // Macroblock (0, 0), mv (0, -16192): luma y0 = -4048 - 2 = -4050 and
        // chroma y0 = -2024 lie inside the bound -4096.
        partition(0, 0, 2, 2, 1'b1, 1'b0, 0, 0, 0, -16192, 0, 0);
        put_macroblock(0, 0, 1'b0);
        expect_jobs(1'b0, 1'b0, window(3, STRUCTURE_FRAME, -2, -4050, 0, 0), '0,
                    window(3, STRUCTURE_FRAME, 0, -2024, 0, 0), '0, 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);

        // Macroblock (255, 0) without motion: luma x0 = 4080 - 2 = 4078 is
        // just past the bound 4064; chroma x0 = 2040 is not.
        partition(0, 0, 2, 2, 1'b1, 1'b0, 0, 0, 0, 0, 0, 0);
        put_macroblock(255, 0, 1'b0);
        expect_jobs(1'b0, 1'b0, window(3, STRUCTURE_FRAME, 4064, -2, 0, 0), '0,
                    window(3, STRUCTURE_FRAME, 2040, 0, 0, 0), '0, 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        pending_slots.push_back(slot);
    endtask

    // P top field, 720 x 288 fields, explicit weighting with denominator 0
    task automatic case_p_top_field();
        int slot;
        next_slot(slot);
        params[slot] = slice(STRUCTURE_TOP, 1'b0, WEIGHTING_EXPLICIT, 1, 0, 0, 0, 0, 45, 36, 12);
        lists[slot][0][0] = entry(12, 1, 0, explicit_weights(3, 4, 5, 6, 7, 8));
        lists[slot][0][1] = entry(13, 0, 0, explicit_weights(-1, -2, -3, -4, -5, -6));

        // Macroblock (2, 1), 8x8 at (0, 8), list 0 entry 0 (bottom field):
        //   mv (6, 5): luma x0 = 32 + 1 - 2 = 31, y0 = 16 + 8 + 1 - 2 = 23,
        //   frac (2, 1). A bottom reference of a top field subtracts 2, so
        //   mv_cy = 3: chroma x0 = 16, y0 = 8 + 4 + 0 = 12, frac (6, 3).
        partition(0, 2, 1, 1, 1'b1, 1'b0, 0, 0, 6, 5, 0, 0);
        expect_jobs(1'b0, 1'b0, window(12, STRUCTURE_BOTTOM, 31, 23, 2, 1), '0,
                    window(12, STRUCTURE_BOTTOM, 16, 12, 6, 3), '0, 8, 8, 720, 288, 12);
        expect_parts(1'b0, 1'b0, 0, 2, 1, 1, 1'b0, 1'b0, 1'b1, weights(0, 3, 0, 4, 0), weights(0, 5, 0, 6, 0),
                     weights(0, 7, 0, 8, 0));

        // The same vector from entry 1 (top field): no offset, mv_cy = 5.
        partition(2, 2, 1, 1, 1'b1, 1'b0, 1, 0, 6, 5, 0, 0);
        expect_jobs(1'b0, 1'b0, window(13, STRUCTURE_TOP, 39, 23, 2, 1), '0,
                    window(13, STRUCTURE_TOP, 20, 12, 6, 5), '0, 8, 8, 720, 288, 12);
        expect_parts(1'b0, 1'b0, 2, 2, 1, 1, 1'b0, 1'b0, 1'b1, weights(0, -1, 0, -2, 0), weights(0, -3, 0, -4, 0),
                     weights(0, -5, 0, -6, 0));

        // Index 2 beyond the list: a constant partition with default
        // weights and no explicit_single
        partition(0, 0, 1, 1, 1'b1, 1'b0, 2, 0, 0, 0, 0, 0);
        expect_parts(1'b1, 1'b1, 0, 0, 1, 1, 1'b0, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        put_macroblock(2, 1, 1'b1);
        pending_slots.push_back(slot);
    endtask

    // B bottom field at order count 21, implicit weighting
    task automatic case_b_field();
        int slot;
        next_slot(slot);
        params[slot] = slice(STRUCTURE_BOTTOM, 1'b1, WEIGHTING_IMPLICIT, 2, 2, 0, 0, 21, 120, 68, 30);
        lists[slot][0][0] = entry(4, 0, 0, order_count(16));
        lists[slot][0][1] = entry(2, 1, 1, order_count(9));
        lists[slot][0][2] = entry(9, 0, 0, order_count(30));
        lists[slot][1][0] = entry(6, 1, 0, order_count(31));
        lists[slot][1][1] = entry(7, 0, 0, order_count(25));
        lists[slot][1][2] = entry(8, 1, 0, order_count(18));
        lists[slot][1][3] = entry(11, 1, 0, order_count(19));

        // Macroblock (1, 1), 8x8 at (8, 8), list 0 entry 0 (top field of
        // store 4), list 1 entry 0 (bottom field of store 6).
        //   list 0 mv (-9, 6): luma x0 = 16 + 8 - 3 - 2 = 19,
        //   y0 = 16 + 8 + 1 - 2 = 23, frac (3, 2). Chroma: a top reference
        //   of a bottom field adds 2, so mv_cy = 8: x0 = 8 + 4 - 2 = 10,
        //   y0 = 8 + 4 + 1 = 13, frac (7, 0).
        //   list 1 mv (3, -1): luma x0 = 16 + 8 + 0 - 2 = 22,
        //   y0 = 16 + 8 - 1 - 2 = 21, frac (3, 3); chroma x0 = 12,
        //   y0 = 12 - 1 = 11, frac (3, 7).
        //   Clause 8.4.2.3.1: tb = 21 - 16 = 5, td = 31 - 16 = 15,
        //   tx = (16384 + 7) / 15 = 1092, DistScaleFactor = (5 * 1092 + 32)
        //   >> 6 = 85, w1 = 85 >> 2 = 21, w0 = 64 - 21 = 43.
        partition(2, 2, 1, 1, 1'b1, 1'b1, 0, 0, -9, 6, 3, -1);
        expect_jobs(1'b1, 1'b0, window(4, STRUCTURE_TOP, 19, 23, 3, 2),
                    window(6, STRUCTURE_BOTTOM, 22, 21, 3, 3),
                    window(4, STRUCTURE_TOP, 10, 13, 7, 0),
                    window(6, STRUCTURE_BOTTOM, 12, 11, 3, 7), 8, 8, 1920, 544, 30);
        expect_parts(1'b1, 1'b0, 2, 2, 1, 1, 1'b1, 1'b0, 1'b0, weights(5, 43, 21, 0, 0), weights(5, 43, 21, 0, 0),
                     weights(5, 43, 21, 0, 0));
        put_macroblock(1, 1, 1'b1);

        // Macroblock (5, 2), 16x8 at (0, 8), list 0 entry 2 (top, 30), list 1
        // entry 2 (bottom, 18)
        //   tb = 21 - 30 = -9, td = 18 - 30 = -12,
        //   tx = (16384 + 6) / -12 = -1365 (toward zero),
        //   DistScaleFactor = (-9 * -1365 + 32) >> 6 = 12317 >> 6 = 192,
        //   w1 = 48, w0 = 16.
        //   list 0 mv (0, 0): luma (78, 38); chroma mv_cy = 2: (40, 20), frac (0, 2)
        //   list 1 mv (4, 8): luma (79, 40); chroma (40, 21), frac (4, 0)
        partition(0, 2, 2, 1, 1'b1, 1'b1, 2, 2, 0, 0, 4, 8);
        expect_jobs(1'b1, 1'b0, window(9, STRUCTURE_TOP, 78, 38, 0, 0),
                    window(8, STRUCTURE_BOTTOM, 79, 40, 0, 0),
                    window(9, STRUCTURE_TOP, 40, 20, 0, 2),
                    window(8, STRUCTURE_BOTTOM, 40, 21, 4, 0), 16, 8, 1920, 544, 30);
        expect_parts(1'b1, 1'b0, 0, 2, 2, 1, 1'b1, 1'b0, 1'b0, weights(5, 16, 48, 0, 0), weights(5, 16, 48, 0, 0),
                     weights(5, 16, 48, 0, 0));
        put_macroblock(5, 2, 1'b0);

        // Macroblock (0, 0). A long-term list 0 reference gives 32 and 32.
        //   4x4 at (4, 12), list 0 mv (1, 1): luma (2, 10), chroma (2, 6)
        //   frac (1, 1); list 1 mv (-1, -1): luma (1, 9), chroma (1, 5)
        //   frac (7, 7). Both references are bottom fields.
        partition(1, 3, 0, 0, 1'b1, 1'b1, 1, 0, 1, 1, -1, -1);
        expect_jobs(1'b1, 1'b0, window(2, STRUCTURE_BOTTOM, 2, 10, 1, 1),
                    window(6, STRUCTURE_BOTTOM, 1, 9, 3, 3),
                    window(2, STRUCTURE_BOTTOM, 2, 6, 1, 1),
                    window(6, STRUCTURE_BOTTOM, 1, 5, 7, 7), 4, 4, 1920, 544, 30);
        expect_parts(1'b1, 1'b0, 1, 3, 0, 0, 1'b1, 1'b0, 1'b0, weights(5, 32, 32, 0, 0), weights(5, 32, 32, 0, 0),
                     weights(5, 32, 32, 0, 0));
        put_macroblock(0, 0, 1'b0);

        // Macroblock (3, 4). List 1 only, entry 1 (top field of store 7):
        // default weighting.
        //   16x16, mv (-4, -16): luma x0 = 48 - 1 - 2 = 45,
        //   y0 = 64 - 4 - 2 = 58. Chroma mv_cy = -16 + 2 = -14:
        //   x0 = 24 - 1 = 23, y0 = 32 - 2 = 30, frac (4, 2).
        partition(0, 0, 2, 2, 1'b0, 1'b1, 0, 1, 0, 0, -4, -16);
        expect_jobs(1'b0, 1'b1, window(7, STRUCTURE_TOP, 45, 58, 0, 0), '0,
                    window(7, STRUCTURE_TOP, 23, 30, 4, 2), '0, 16, 16, 1920, 544, 30);
        expect_parts(1'b0, 1'b0, 0, 0, 2, 2, 1'b0, 1'b1, 1'b0, DEFAULT, DEFAULT, DEFAULT);

        // List 1 index 3 is beyond active_l1_minus1 2, even though its entry
        // holds a picture.
        partition(0, 0, 2, 2, 1'b1, 1'b1, 0, 3, 0, 0, 0, 0);
        expect_parts(1'b1, 1'b1, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, DEFAULT, DEFAULT, DEFAULT);
        put_macroblock(3, 4, 1'b0);
        pending_slots.push_back(slot);
    endtask

    // B frame, 720 x 576, explicit weighting, denominators 6 and 2
    task automatic case_explicit();
        int slot;
        next_slot(slot);
        params[slot] = slice(STRUCTURE_FRAME, 1'b1, WEIGHTING_EXPLICIT, 0, 0, 6, 2, 40, 45, 36, 12);
        lists[slot][0][0] = entry(1, 0, 0, explicit_weights(70, -3, -20, 5, 128, -128));
        lists[slot][1][0] = entry(2, 0, 0, explicit_weights(-128, 127, 1, 0, 64, 10));

        // Macroblock (44, 35), 8x16 at (8, 0), no motion: luma (710, 558),
        // chroma (356, 280)
        partition(2, 0, 1, 2, 1'b1, 1'b1, 0, 0, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(1, STRUCTURE_FRAME, 710, 558, 0, 0),
                    window(2, STRUCTURE_FRAME, 710, 558, 0, 0),
                    window(1, STRUCTURE_FRAME, 356, 280, 0, 0),
                    window(2, STRUCTURE_FRAME, 356, 280, 0, 0), 8, 16, 720, 576, 12);
        expect_parts(1'b1, 1'b0, 2, 0, 1, 2, 1'b1, 1'b0, 1'b0, weights(6, 70, -128, -3, 127), weights(2, -20, 1, 5, 0),
                     weights(2, 128, 64, -128, 10));
        put_macroblock(44, 35, 1'b1);

        // Macroblock (0, 0), 4x8 at (0, 0), list 1 only, mv (2, 2): luma
        // (-2, -2) frac (2, 2), chroma (0, 0) frac (2, 2); explicit_single
        // with the list 1 weights
        partition(0, 0, 0, 1, 1'b0, 1'b1, 0, 0, 0, 0, 2, 2);
        expect_jobs(1'b0, 1'b1, window(2, STRUCTURE_FRAME, -2, -2, 2, 2), '0,
                    window(2, STRUCTURE_FRAME, 0, 0, 2, 2), '0, 4, 8, 720, 576, 12);
        expect_parts(1'b1, 1'b0, 0, 0, 0, 1, 1'b0, 1'b1, 1'b1, weights(6, -128, 0, 127, 0), weights(2, 1, 0, 0, 0),
                     weights(2, 64, 0, 10, 0));
        put_macroblock(0, 0, 1'b0);
        pending_slots.push_back(slot);
    endtask

    // B frame at order count 100, implicit weighting, edge cases of the
    // weight range
    task automatic case_implicit_range();
        int slot;
        next_slot(slot);
        params[slot] = slice(STRUCTURE_FRAME, 1'b1, WEIGHTING_IMPLICIT, 4, 4, 0, 0, 100, 120, 68, 30);
        lists[slot][0][0] = entry(0, 0, 0, order_count(0));
        lists[slot][0][1] = entry(1, 0, 0, order_count(110));
        lists[slot][0][2] = entry(3, 0, 0, order_count(112));
        lists[slot][0][3] = entry(4, 0, 0, order_count(50));
        lists[slot][1][0] = entry(2, 0, 0, order_count(300));
        lists[slot][1][1] = entry(5, 0, 0, order_count(120));
        lists[slot][1][2] = entry(6, 0, 0, order_count(122));
        lists[slot][1][3] = entry(7, 0, 0, order_count(50));
        lists[slot][0][4] = entry(8, 0, 0, order_count(105));
        lists[slot][1][4] = entry(9, 0, 0, order_count(116));

        // tb = 100, td = 300 clipped to 127, tx = (16384 + 63) / 127 = 129,
        // DistScaleFactor = (100 * 129 + 32) >> 6 = 202: w1 = 50, w0 = 14
        partition(0, 0, 2, 2, 1'b1, 1'b1, 0, 0, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(0, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(2, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(0, STRUCTURE_FRAME, 0, 0, 0, 0),
                    window(2, STRUCTURE_FRAME, 0, 0, 0, 0), 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, weights(5, 14, 50, 0, 0), weights(5, 14, 50, 0, 0),
                     weights(5, 14, 50, 0, 0));
        put_macroblock(0, 0, 1'b1);

        // tb = -10, td = 10, tx = 1638: (-16380 + 32) >> 6 = -256, and
        // -256 >> 2 = -64 is still in range: w0 = 128, w1 = -64
        partition(0, 0, 2, 2, 1'b1, 1'b1, 1, 1, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(1, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(5, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(1, STRUCTURE_FRAME, 0, 0, 0, 0),
                    window(5, STRUCTURE_FRAME, 0, 0, 0, 0), 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, weights(5, 128, -64, 0, 0), weights(5, 128, -64, 0, 0),
                     weights(5, 128, -64, 0, 0));
        put_macroblock(0, 0, 1'b0);

        // tb = -12, td = 10: (-19656 + 32) >> 6 = -307, -307 >> 2 = -77 is
        // below -64, so 32 and 32
        partition(0, 0, 2, 2, 1'b1, 1'b1, 2, 2, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(3, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(6, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(3, STRUCTURE_FRAME, 0, 0, 0, 0),
                    window(6, STRUCTURE_FRAME, 0, 0, 0, 0), 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, weights(5, 32, 32, 0, 0), weights(5, 32, 32, 0, 0),
                     weights(5, 32, 32, 0, 0));
        put_macroblock(0, 0, 1'b0);

        // tb = -5, td = 11, tx = (16384 + 5) / 11 = 1489:
        // (-7445 + 32) >> 6 = -116, w1 = -116 >> 2 = -29, w0 = 93
        partition(0, 0, 2, 2, 1'b1, 1'b1, 4, 4, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(8, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(9, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(8, STRUCTURE_FRAME, 0, 0, 0, 0),
                    window(9, STRUCTURE_FRAME, 0, 0, 0, 0), 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, weights(5, 93, -29, 0, 0), weights(5, 93, -29, 0, 0),
                     weights(5, 93, -29, 0, 0));
        put_macroblock(0, 0, 1'b0);

        // Equal order counts (td = 0): 32 and 32
        partition(0, 0, 2, 2, 1'b1, 1'b1, 3, 3, 0, 0, 0, 0);
        expect_jobs(1'b1, 1'b0, window(4, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(7, STRUCTURE_FRAME, -2, -2, 0, 0),
                    window(4, STRUCTURE_FRAME, 0, 0, 0, 0),
                    window(7, STRUCTURE_FRAME, 0, 0, 0, 0), 16, 16, 1920, 1088, 30);
        expect_parts(1'b1, 1'b0, 0, 0, 2, 2, 1'b1, 1'b0, 1'b0, weights(5, 32, 32, 0, 0), weights(5, 32, 32, 0, 0),
                     weights(5, 32, 32, 0, 0));
        put_macroblock(0, 0, 1'b0);
        pending_slots.push_back(slot);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    int   taken_a;
    int   job_edge;
    logic read_now;
    logic load_now;
    int   words_in_row;
    int   first_edge;
    int   last_edge;

    initial begin
        for (int slot = 0; slot < 4; slot++) begin
            clear_slot(slot);
            params[slot] = '0;
        end
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (!idle || busy) begin
            fail("not idle after reset");
        end

        // Hit path: with free outputs and back-to-back words, the cache
        // takes the jobs at the second edge after the edge that takes word A.
        random_gaps = 1'b0;
        case_explicit();
        taken_a  = -1;
        job_edge = -1;
        while (job_edge < 0) begin
            @(posedge clk);
            read_now = list_read;
            load_now = job_load;
            #1;
            if (read_now && taken_a < 0) begin
                taken_a = cycle;
            end
            if (load_now && job_edge < 0) begin
                job_edge = cycle;
            end
        end
        if (job_edge - taken_a != 2) begin
            fail($sformatf("job loaded %0d edges after word A, expected 2", job_edge - taken_a));
        end
        wait_drained();

        // Four partitions with free outputs and no gaps in the words: word B
        // follows word A at once, and each partition takes three cycles.
        for (int i = 0; i < 4; i++) begin
            partition(i, i, 0, 0, 1'b1, 1'b0, 0, 0, 0, 0, 0, 0);
            expect_jobs(1'b0, 1'b0, window(1, STRUCTURE_FRAME, 4 * i - 2, 4 * i - 2, 0, 0), '0,
                        window(1, STRUCTURE_FRAME, 2 * i, 2 * i, 0, 0), '0, 4, 4, 720, 576, 12);
            expect_parts(i == 3, 1'b0, i, i, 0, 0, 1'b0, 1'b0, 1'b1, weights(6, 70, 0, -3, 0),
                         weights(2, -20, 0, 5, 0), weights(2, 128, 0, -128, 0));
        end
        put_macroblock(0, 0, 1'b0);
        words_in_row = 0;
        first_edge   = -1;
        while (words_in_row < 9 && cycle < 10000) begin
            @(posedge clk);
            if (mb_valid && mb_ready) begin
                if (first_edge < 0) begin
                    first_edge = cycle;
                end
                if (words_in_row % 2 == 1 && cycle != last_edge + 3 && words_in_row > 1) begin
                    fail("word A of a partition not taken three cycles after the previous one");
                end
                if (words_in_row % 2 == 0 && words_in_row > 0 && cycle != last_edge + 1) begin
                    fail("word B not taken in the cycle after word A");
                end
                if (words_in_row % 2 == 1) begin
                    last_edge = cycle;
                end
                words_in_row++;
            end
        end
        if (cycle - first_edge != 11) begin
            fail($sformatf("four partitions took %0d cycles, expected 11", cycle - first_edge));
        end
        wait_drained();
        random_gaps = 1'b1;

        // Every case with free outputs, with random and long stalls, and
        // with a ring of cache slots
        for (int mode = 0; mode < 4; mode++) begin
            sink_mode = mode;
            case_p_frame();
            case_p_top_field();
            case_b_field();
            case_explicit();
            case_implicit_range();
            wait_drained();
        end

        repeat (10) @(negedge clk);
        if (!idle || busy) begin
            fail("not idle at the end");
        end
        if (jobs_seen != jobs_expected) begin
            fail($sformatf("%0d jobs loaded, expected %0d", jobs_seen, jobs_expected));
        end
        if (full_ring_loads == 0) begin
            fail("no job filled the last free slot of a ring");
        end
        if (swaps != 21) begin
            fail($sformatf("%0d slice swaps, expected 21", swaps));
        end
        if (errors == 0) begin
            $display("addr_map_tb PASS (%0d cycles, %0d jobs, %0d parts, %0d loads into the last free slot)", cycle,
                     jobs_seen, parts_seen, full_ring_loads);
        end else begin
            $display("addr_map_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("addr_map_tb FAIL (watchdog at cycle %0d)", cycle);
        $finish;
    end

endmodule
