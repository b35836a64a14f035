// ---------------------------------------------------------------------------
// list_builder_tb.sv : cmd_in and list_builder unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module list_builder_tb;
    import ardara_pkg::*;

    // ------------------------------------------------------------------
    // Clock, reset and unit gates
    // ------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    // Reset is asserted after time 0, so that every flop sees its edge.
    initial begin
        #1 rst_n = 1'b0;
    end

    always #4.3475 clk = ~clk;

    logic        cmd_valid;
    logic        cmd_ready;
    logic [63:0] cmd_data;
    logic        system_ready;
    logic        slice_built;
    logic        cfg_valid;
    logic        cfg_ready;
    logic        cfg_sop;
    logic        cfg_eop;
    logic [63:0] cfg_data;
    logic        mb_valid;
    logic        mb_ready;
    logic        mb_sop;
    logic        mb_eop;
    logic        mb_new_slice;
    logic [63:0] mb_data;
    logic        cmd_in_busy;

    logic              slice_swap;
    slice_params_t     active_params;
    logic              list_read;
    logic [4:0]        list_index0;
    logic [4:0]        list_index1;
    list_entry_t       list_entry0;
    list_entry_t       list_entry1;
    logic [15:0][25:0] store_luma_base64;
    logic [15:0][25:0] store_chroma_base64;
    logic              inval_valid;
    logic [3:0]        inval_store;
    logic              inval_done;
    logic              pipeline_idle;
    logic              list_builder_busy;

    logic clk_cmd_in;
    logic clk_list_builder;

    // list_read stands in for the mb_valid of the word A that carries it.
    clock_gate u_cg_cmd_in (
        .clk         (clk),
        .enable      (cmd_valid | cmd_in_busy),
        .test_enable (1'b0),
        .gclk        (clk_cmd_in)
    );

    clock_gate u_cg_list_builder (
        .clk         (clk),
        .enable      (cfg_valid | mb_valid | list_read | list_builder_busy),
        .test_enable (1'b0),
        .gclk        (clk_list_builder)
    );

    cmd_in u_cmd_in (
        .clk          (clk_cmd_in),
        .rst_n        (rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_data     (cmd_data),
        .system_ready (system_ready),
        .slice_built  (slice_built),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_sop      (cfg_sop),
        .cfg_eop      (cfg_eop),
        .cfg_data     (cfg_data),
        .mb_valid     (mb_valid),
        .mb_ready     (mb_ready),
        .mb_sop       (mb_sop),
        .mb_eop       (mb_eop),
        .mb_new_slice (mb_new_slice),
        .mb_data      (mb_data),
        .busy         (cmd_in_busy)
    );

    list_builder u_list_builder (
        .clk                 (clk_list_builder),
        .rst_n               (rst_n),
        .cfg_valid           (cfg_valid),
        .cfg_ready           (cfg_ready),
        .cfg_sop             (cfg_sop),
        .cfg_eop             (cfg_eop),
        .cfg_data            (cfg_data),
        .slice_built         (slice_built),
        .slice_swap          (slice_swap),
        .active_params       (active_params),
        .list_read           (list_read),
        .list_index0         (list_index0),
        .list_index1         (list_index1),
        .list_entry0         (list_entry0),
        .list_entry1         (list_entry1),
        .store_luma_base64   (store_luma_base64),
        .store_chroma_base64 (store_chroma_base64),
        .inval_valid         (inval_valid),
        .inval_store         (inval_store),
        .inval_done          (inval_done),
        .pipeline_idle       (pipeline_idle),
        .busy                (list_builder_busy)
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
    // Packet words
    // ------------------------------------------------------------------
    localparam logic [1:0] UNUSED = 2'd0;
    localparam logic [1:0] SHORT  = 2'd1;
    localparam logic [1:0] LONG   = 2'd2;

    logic [64:0] stream[$];
    logic [65:0] expected_cfg[$];
    logic [66:0] expected_mb[$];
    logic        new_slice_seen;

    function automatic logic [63:0] header(input logic [3:0] packet_type, input int length);
        return {packet_type, 6'(length), 54'd0};
    endfunction

    // Every word also goes to the queue of the stream that should carry it,
    // tagged with {sop, eop} (and mb_new_slice for macroblocks).
    // The words of the next packet, filled by the caller (a queue argument
    // would not run on Icarus).
    logic [63:0] words[$];

    task automatic put_packet();
        logic [63:0] first;
        logic [3:0]  packet_type;
        first       = words[0];
        packet_type = first[63:60];
        if (packet_type == PACKET_SLICE) begin
            new_slice_seen = 1'b1;
        end
        for (int i = 0; i < words.size(); i++) begin
            stream.push_back({1'b0, words[i]});
            if (packet_type == PACKET_MACROBLOCK) begin
                expected_mb.push_back({new_slice_seen, i == 0, i == words.size() - 1, words[i]});
            end else if (packet_type >= PACKET_SLICE && packet_type <= PACKET_STORE) begin
                expected_cfg.push_back({i == 0, i == words.size() - 1, words[i]});
            end
        end
        if (packet_type == PACKET_MACROBLOCK) begin
            new_slice_seen = 1'b0;
        end
    endtask

    // Remaining words of a packet whose header went out alone
    task automatic put_packet_tail();
        for (int i = 0; i < words.size(); i++) begin
            stream.push_back({1'b0, words[i]});
            expected_cfg.push_back({1'b0, i == words.size() - 1, words[i]});
        end
    endtask

    // Markers in the command stream: an idle cycle, or random gaps and
    // macroblock back-pressure switched off (0) or on (1)
    task automatic put_gap();
        stream.push_back({1'b1, 64'd0});
    endtask

    task automatic put_randomness(input logic on);
        stream.push_back({1'b1, 62'd0, 1'b1, on});
    endtask

    typedef struct packed {
        logic [3:0]  store;
        logic [1:0]  marking;
        logic        top_used;
        logic        bottom_used;
        logic [15:0] frame_num;
        logic [15:0] long_term_frame_idx;
        logic [15:0] top_poc;
        logic [15:0] bottom_poc;
    } store_t;

    function automatic store_t make_store(input int store, input logic [1:0] marking, input logic top_used,
                                          input logic bottom_used, input int frame_num,
                                          input int long_term_frame_idx, input int top_poc, input int bottom_poc);
        store_t value;
        value.store               = 4'(store);
        value.marking             = marking;
        value.top_used            = top_used;
        value.bottom_used         = bottom_used;
        value.frame_num           = 16'(frame_num);
        value.long_term_frame_idx = 16'(long_term_frame_idx);
        value.top_poc             = 16'(top_poc);
        value.bottom_poc          = 16'(bottom_poc);
        return value;
    endfunction

    task automatic put_store(input store_t s);
        logic [31:0] luma_base;
        logic [31:0] chroma_base;
        luma_base   = 32'h0100_0000 + 32'(s.store) * 32'h0004_0000;
        chroma_base = 32'h0200_0000 + 32'(s.store) * 32'h0002_0000;
        words = {header(PACKET_STORE, 3)};
        words.push_back({16'd0, s.long_term_frame_idx, s.frame_num, 8'd0, s.bottom_used, s.top_used, s.marking,
                         s.store});
        words.push_back({32'd0, s.bottom_poc, s.top_poc});
        words.push_back({chroma_base, luma_base});
        put_packet();
    endtask

    task automatic put_slice(
        input logic [1:0] structure,
        input logic       b_slice,
        input logic [1:0] weighting,
        input int         active_l0_minus1,
        input int         active_l1_minus1,
        input int         frame_num,
        input int         poc
    );
        words = {header(PACKET_SLICE, 3)};
        words.push_back({16'(frame_num), 12'd0, 4'd0, 1'b0, 3'd3, 1'b0, 3'd5, 3'd0,
                         5'(active_l1_minus1), 3'd0, 5'(active_l0_minus1), 3'd0,
                         weighting, b_slice, structure});
        words.push_back({48'd0, 16'(poc)});
        words.push_back({32'd0, 16'd1920, 8'd68, 8'd120});
        put_packet();
    endtask

    function automatic logic [63:0] modification(input int idc, input int list, input int value);
        return {32'd0, 16'(value), 7'd0, 1'(list), 6'd0, 2'(idc)};
    endfunction

    function automatic logic [63:0] weight_word(input int list, input int ref_idx, input int seed);
        logic [50:0] weights;
        weights = {8'(seed + 6), 9'(seed + 5), 8'(seed + 4), 9'(seed + 3), 8'(seed + 2), 9'(seed + 1)};
        return {7'd0, 1'(list), 5'(ref_idx), weights};
    endfunction

    task automatic put_macroblock(input int mb_x, input int mb_y);
        words = {header(PACKET_MACROBLOCK, 2) | 64'(mb_y << 8) | 64'(mb_x)};
        words.push_back(64'h0000_0000_0000_01aa);
        words.push_back(64'h0004_0003_0002_0001);
        put_packet();
    endtask

    // ------------------------------------------------------------------
    // Command driver
    // ------------------------------------------------------------------
    int          accepted = 0;
    int          gap_seed = 7;
    logic        random_gaps = 1'b1;
    logic        random_sink = 1'b1;
    logic        command_taken = 1'b0;
    logic [63:0] first_word;
    logic [64:0] head;

    always @(posedge clk) begin
        command_taken <= cmd_valid & cmd_ready;
    end

    // The first word finds cmd_in empty, so it must be on its output in the
    // cycle after its acceptance.
    initial begin
        cmd_valid = 1'b0;
        cmd_data  = 64'd0;
        wait (rst_n === 1'b0);
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            if (command_taken) begin
                accepted++;
                if (accepted == 1 && !(cfg_valid && cfg_data == first_word)) begin
                    fail("first word not on the output in the cycle after its acceptance");
                end
            end
            if (!cmd_valid || command_taken) begin
                cmd_valid = 1'b0;
                head      = (stream.size() != 0) ? stream[0] : 65'd0;
                while (stream.size() != 0 && head[64] && head[1]) begin
                    random_gaps = head[0];
                    random_sink = head[0];
                    void'(stream.pop_front());
                    head = (stream.size() != 0) ? stream[0] : 65'd0;
                end
                if (stream.size() != 0 && head[64]) begin
                    void'(stream.pop_front());
                end else if (stream.size() != 0) begin
                    gap_seed = (gap_seed * 1103515245 + 12345) & 32'h7fff_ffff;
                    if (gap_seed % 5 != 0 || !random_gaps) begin
                        cmd_valid = 1'b1;
                        cmd_data  = head[63:0];
                        void'(stream.pop_front());
                        if (accepted == 0) begin
                            first_word = cmd_data;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Stream checks
    // ------------------------------------------------------------------
    int          sink_seed = 3;
    int          macroblocks_allowed = 0;
    int          macroblocks_taken = 0;
    int          builder_words = 0;

    // Stand-in for addr_map: takes macroblock words, and swaps on the first
    // header of a slice, which must find the slice built.
    assign slice_swap = mb_valid & mb_ready & mb_sop & mb_new_slice;

    initial begin
        mb_ready = 1'b0;
        wait (rst_n === 1'b0);
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            sink_seed = (sink_seed * 1103515245 + 12345) & 32'h7fff_ffff;
            mb_ready  = (sink_seed % 4 != 0 || !random_sink) & (macroblocks_taken < macroblocks_allowed);
        end
    end

    always @(posedge clk) begin
        if (cfg_valid && cfg_ready && rst_n) begin
            builder_words <= builder_words + 1;
            if (expected_cfg.size() == 0) begin
                fail("configuration word not expected");
            end else if (expected_cfg[0] != {cfg_sop, cfg_eop, cfg_data}) begin
                fail($sformatf("configuration word %h sop %b eop %b, expected %h", cfg_data, cfg_sop, cfg_eop,
                               expected_cfg[0]));
                void'(expected_cfg.pop_front());
            end else begin
                void'(expected_cfg.pop_front());
            end
        end
        if (mb_valid && mb_ready && rst_n) begin
            if (expected_mb.size() == 0) begin
                fail("macroblock word not expected");
            end else begin
                if (expected_mb[0] != {mb_new_slice, mb_sop, mb_eop, mb_data}) begin
                    fail($sformatf("macroblock word %h sop %b eop %b new %b, expected %h", mb_data, mb_sop,
                                   mb_eop, mb_new_slice, expected_mb[0]));
                end
                void'(expected_mb.pop_front());
            end
            if (mb_sop && mb_new_slice && !slice_built) begin
                fail("first macroblock of a slice released before slice_built");
            end
            if (mb_eop) begin
                macroblocks_taken <= macroblocks_taken + 1;
            end
        end
        if (cmd_ready && !system_ready && rst_n) begin
            fail("cmd_ready high while system_ready is low");
        end
    end

    // ------------------------------------------------------------------
    // Pipeline and cache stand-ins
    // ------------------------------------------------------------------
    int          idle_phase = 0;
    int          inval_wait = 0;
    logic        inval_seen = 1'b0;
    logic        previous_idle = 1'b0;
    logic        previous_inval = 1'b0;
    int          expected_inval[$];
    logic [31:0] luma_base;
    logic [31:0] chroma_base;
    logic [15:0][25:0] previous_luma_bases = '0;
    logic [15:0][25:0] previous_chroma_bases = '0;
    logic        previous_inval_seen = 1'b0;
    int          invalidations = 0;

    initial begin
        pipeline_idle = 1'b0;
        inval_done    = 1'b0;
        forever begin
            @(negedge clk);
            if (inval_valid && !previous_inval && !previous_idle) begin
                fail("inval_valid raised while the pipeline was busy");
            end
            if (inval_valid && !previous_inval) begin
                if (expected_inval.size() == 0 || inval_store != 4'(expected_inval[0])) begin
                    fail($sformatf("invalidation of store %0d not expected", inval_store));
                end else begin
                    luma_base   = 32'h0100_0000 + 32'(inval_store) * 32'h0004_0000;
                    chroma_base = 32'h0200_0000 + 32'(inval_store) * 32'h0002_0000;
                    if (store_luma_base64[inval_store] != luma_base[31:6] ||
                        store_chroma_base64[inval_store] != chroma_base[31:6]) begin
                        fail($sformatf("plane bases of store %0d not written", inval_store));
                    end
                    void'(expected_inval.pop_front());
                end
                if (cfg_ready) begin
                    fail("plane-base word taken before the invalidation ended");
                end
                inval_wait = 1 + (cycle % 5);
            end
            previous_inval = inval_valid;
            inval_done     = 1'b0;
            if (inval_valid && !inval_seen) begin
                if (inval_wait == 0) begin
                    inval_done    = 1'b1;
                    inval_seen    = 1'b1;
                    invalidations++;
                end else begin
                    inval_wait--;
                end
            end
            if (!inval_valid) begin
                inval_seen = 1'b0;
            end
            if ((store_luma_base64 != previous_luma_bases || store_chroma_base64 != previous_chroma_bases)
                && !(inval_valid && !previous_inval_seen)) begin
                fail("plane bases changed before the pipeline was idle");
            end
            previous_luma_bases   = store_luma_base64;
            previous_chroma_bases = store_chroma_base64;
            previous_inval_seen = inval_valid;
            idle_phase    = (idle_phase + 1) % 17;
            pipeline_idle = (idle_phase >= 13);
            previous_idle = pipeline_idle;
        end
    end

    // ------------------------------------------------------------------
    // List checks
    // ------------------------------------------------------------------
    logic [63:0] expected0[32];
    logic [63:0] expected1[32];
    logic [63:0] previous0[32];
    logic [63:0] previous1[32];

    function automatic logic [63:0] entry(input int store, input int bottom, input int long_term,
                                          input logic [50:0] weights = 51'd0);
        return {1'b1, 4'(store), 1'(bottom), 1'(long_term), 6'd0, weights};
    endfunction

    function automatic logic [50:0] order_count(input int poc);
        return {35'd0, 16'(poc)};
    endfunction

    function automatic logic [50:0] weights_of(input int seed);
        logic [63:0] word;
        word = weight_word(0, 0, seed);
        return word[50:0];
    endfunction

    task automatic clear_expected();
        for (int i = 0; i < 32; i++) begin
            expected0[i] = 64'd0;
            expected1[i] = 64'd0;
        end
    endtask

    task automatic keep_expected();
        for (int i = 0; i < 32; i++) begin
            previous0[i] = expected0[i];
            previous1[i] = expected1[i];
        end
    endtask

    // Reads list 0 upwards and list 1 downwards, in a share of the cycles
    // given by density (percent), and compares each pair two cycles after
    // its read.
    task automatic read_lists(input string name, input logic use_previous, input int reads, input int density);
        logic        history_valid[2];
        int          history_index[2];
        int          reads_sent;
        int          seed;
        logic [63:0] want0;
        logic [63:0] want1;
        history_valid[0] = 1'b0;
        history_valid[1] = 1'b0;
        history_index[0] = 0;
        history_index[1] = 0;
        reads_sent           = 0;
        seed             = reads * 7 + density;
        while (reads_sent < reads || history_valid[0] || history_valid[1]) begin
            @(negedge clk);
            if (history_valid[1]) begin
                want0 = use_previous ? previous0[history_index[1]] : expected0[history_index[1]];
                want1 = use_previous ? previous1[31 - history_index[1]] : expected1[31 - history_index[1]];
                if (list_entry0 != want0) begin
                    fail($sformatf("%s list 0 entry %0d: %h, expected %h", name, history_index[1], list_entry0, want0));
                end
                if (list_entry1 != want1) begin
                    fail($sformatf("%s list 1 entry %0d: %h, expected %h", name, 31 - history_index[1], list_entry1,
                                   want1));
                end
            end
            history_valid[1] = history_valid[0];
            history_index[1] = history_index[0];
            seed = (seed * 1103515245 + 12345) & 32'h7fff_ffff;
            if (reads_sent < reads && (seed % 100) < density) begin
                list_read        = 1'b1;
                list_index0      = 5'(reads_sent % 32);
                list_index1      = 5'(31 - reads_sent % 32);
                history_valid[0] = 1'b1;
                history_index[0] = reads_sent % 32;
                reads_sent++;
            end else begin
                list_read        = 1'b0;
                history_valid[0] = 1'b0;
            end
        end
        list_read = 1'b0;
    endtask

    task automatic wait_macroblock(input int count);
        macroblocks_allowed = count;
        while (macroblocks_taken < count) begin
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------
    task automatic scenario_p_frame();
        store_t s;
        // Stores: FrameNum 5, 7, 14 short-term frames, a single field (2),
        // long-term frames with LongTermFrameIdx 2 and 0, an unused store
        // with both fields marked (6), and a short-term store with no field
        // used (7).
        s = make_store(0, SHORT, 1, 1, 5, 0, 10, 11);  put_store(s); expected_inval.push_back(0);
        s = make_store(1, SHORT, 1, 1, 7, 0, 14, 15);  put_store(s); expected_inval.push_back(1);
        s = make_store(2, SHORT, 1, 0, 6, 0, 12, 13);  put_store(s); expected_inval.push_back(2);
        s = make_store(3, LONG, 1, 1, 1, 2, 2, 3);     put_store(s); expected_inval.push_back(3);
        s = make_store(4, LONG, 1, 1, 0, 0, 0, 1);     put_store(s); expected_inval.push_back(4);
        s = make_store(5, SHORT, 1, 1, 14, 0, 28, 29); put_store(s); expected_inval.push_back(5);
        s = make_store(6, UNUSED, 1, 1, 3, 0, 6, 7);   put_store(s); expected_inval.push_back(6);
        s = make_store(7, SHORT, 0, 0, 4, 0, 8, 9);    put_store(s); expected_inval.push_back(7);

        // P frame, frame_num 8, MaxFrameNum 16, six active entries
        put_slice(STRUCTURE_FRAME, 1'b0, WEIGHTING_DEFAULT, 5, 0, 8, 16);

        // Reordering in two packets, with an unknown type between them
        words = {header(PACKET_REORDER, 2), modification(1, 0, 5), modification(2, 0, 2)};
        put_packet();
        words = {header(4'h7, 2), 64'hffff_ffff_ffff_ffff, 64'h1234};
        put_packet();
        words = {header(4'h0, 0)};
        put_packet();
        words = {header(PACKET_REORDER, 3), modification(1, 1, 0), modification(0, 0, 6), modification(0, 0, 10)};
        put_packet();

        // A weight table outside explicit mode changes nothing.
        words = {header(PACKET_WEIGHTS, 1), weight_word(0, 0, 40)};
        put_packet();
        put_macroblock(0, 0);

        // Clause 8.2.4.2.1: short-term frames by descending PicNum (7, 5,
        // FrameNumWrap 14 - 16 = -2), then long-term frames by ascending
        // LongTermPicNum (0, 2): [1, 0, 5, 4L, 3L, none].
        // Clause 8.2.4.3, CurrPicNum 8, MaxPicNum 16:
        //   idc 1, diff 6: 8 + 6 = 14 > 8 gives -2 (store 5) at 0
        //       [5, 1, 0, 4L, 3L, none]
        //   idc 2, LongTermPicNum 2 (store 3) at 1, duplicate removed
        //       [5, 3L, 1, 0, 4L, none]
        //   idc 0, diff 7: 14 - 7 = 7 (store 1) at 2, duplicate removed
        //       [5, 3L, 1, 0, 4L, none]
        //   idc 0, diff 11: 7 - 11 + 16 = 12 > 8 gives -4, no picture, at 3
        //       [5, 3L, 1, none, 0, 4L]
        //   The list 1 command of a P slice, first in the second packet, is
        //   ignored.
        clear_expected();
        expected0[0] = entry(5, 0, 0);
        expected0[1] = entry(3, 0, 1);
        expected0[2] = entry(1, 0, 0);
        expected0[4] = entry(0, 0, 0);
        expected0[5] = entry(4, 0, 1);
    endtask

    task automatic scenario_b_frame();
        store_t s;
        // Frame order counts 8, 16, 4, 24 and 4 again, long-term store 7
        // (LongTermFrameIdx 1), store 5 released.
        s = make_store(0, SHORT, 1, 1, 1, 0, 8, 9);    put_store(s); expected_inval.push_back(0);
        s = make_store(1, SHORT, 1, 1, 3, 0, 17, 16);  put_store(s); expected_inval.push_back(1);
        s = make_store(2, SHORT, 1, 1, 0, 0, 4, 5);    put_store(s); expected_inval.push_back(2);
        s = make_store(3, SHORT, 1, 1, 4, 0, 24, 25);  put_store(s); expected_inval.push_back(3);
        s = make_store(4, SHORT, 1, 1, 2, 0, 5, 4);    put_store(s); expected_inval.push_back(4);
        s = make_store(5, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(5);
        s = make_store(7, LONG, 1, 1, 2, 1, 0, 1);     put_store(s); expected_inval.push_back(7);

        // B frame, implicit weighting, current order count 16
        put_slice(STRUCTURE_FRAME, 1'b1, WEIGHTING_IMPLICIT, 2, 1, 5, 16);
        words = {header(PACKET_REORDER, 2), modification(2, 1, 1), modification(3, 0, 0)};
        put_packet();
        put_macroblock(1, 0);

        // Clause 8.2.4.2.3 with the strict comparison of a B frame: list 0
        // takes order counts below 16 descending (8, then 4 for stores 2 and
        // 4, which keep ascending store order as in the reference model),
        // then 16 and above ascending (16 is store 1, the smaller of 17 and
        // 16; then 24), then long-term: [0, 2, 4, 1, 3, 7L]. List 1:
        // [1, 3, 0, 2, 4, 7L]. Truncated to 3 and 2 entries. Clause 8.2.4.3
        // on list 1:
        //   idc 2, LongTermPicNum 1 (store 7) at 0: [7L, 1]
        //   idc 3 ends the commands and changes nothing.
        // Implicit mode: each entry carries its frame order count.
        clear_expected();
        expected0[0] = entry(0, 0, 0, order_count(8));
        expected0[1] = entry(2, 0, 0, order_count(4));
        expected0[2] = entry(4, 0, 0, order_count(4));
        expected1[0] = entry(7, 0, 1, order_count(0));
        expected1[1] = entry(1, 0, 0, order_count(16));
    endtask

    task automatic scenario_b_frame_swap();
        // Every short-term store lies before order count 30, so both lists
        // are [3, 1, 0, 2, 4, 7L] and list 1 swaps its first two entries
        // (clause 8.2.4.2.3, last paragraph). Six active entries each.
        put_slice(STRUCTURE_FRAME, 1'b1, WEIGHTING_DEFAULT, 5, 5, 6, 30);
        put_macroblock(2, 0);
        clear_expected();
        expected0[0] = entry(3, 0, 0);
        expected0[1] = entry(1, 0, 0);
        expected0[2] = entry(0, 0, 0);
        expected0[3] = entry(2, 0, 0);
        expected0[4] = entry(4, 0, 0);
        expected0[5] = entry(7, 0, 1);
        expected1[0] = entry(1, 0, 0);
        expected1[1] = entry(3, 0, 0);
        expected1[2] = entry(0, 0, 0);
        expected1[3] = entry(2, 0, 0);
        expected1[4] = entry(4, 0, 0);
        expected1[5] = entry(7, 0, 1);
    endtask

    task automatic scenario_p_field();
        store_t s;
        s = make_store(3, SHORT, 1, 0, 3, 0, 6, 7);    put_store(s); expected_inval.push_back(3);
        s = make_store(0, SHORT, 1, 1, 2, 0, 4, 5);    put_store(s); expected_inval.push_back(0);
        s = make_store(1, SHORT, 1, 0, 1, 0, 2, 3);    put_store(s); expected_inval.push_back(1);
        s = make_store(2, SHORT, 0, 1, 0, 0, 0, 1);    put_store(s); expected_inval.push_back(2);
        s = make_store(5, SHORT, 1, 1, 15, 0, 30, 31); put_store(s); expected_inval.push_back(5);
        s = make_store(8, LONG, 1, 1, 9, 0, 18, 19);   put_store(s); expected_inval.push_back(8);
        s = make_store(9, LONG, 1, 0, 10, 1, 20, 21);  put_store(s); expected_inval.push_back(9);
        s = make_store(7, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(7);
        s = make_store(4, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(4);

        // Bottom field, frame_num 3, explicit weighting, twelve entries
        put_slice(STRUCTURE_BOTTOM, 1'b0, WEIGHTING_EXPLICIT, 11, 0, 3, 7);
        words = {header(PACKET_REORDER, 5), modification(0, 0, 0), modification(1, 0, 23),
                 modification(2, 0, 1), modification(2, 0, 3), modification(0, 0, 31)};
        put_packet();
        words = {header(PACKET_WEIGHTS, 6), weight_word(0, 0, 10), weight_word(0, 4, 20), weight_word(0, 3, 30),
                 weight_word(0, 0, 50), weight_word(0, 12, 60), weight_word(1, 0, 70)};
        put_packet();
        put_macroblock(3, 0);

        // Clause 8.2.4.2.2: refFrameList0ShortTerm by descending FrameNumWrap
        // is [3, 0, 1, 2, 5] (store 5: 15 - 16 = -1). Clause 8.2.4.2.5 from
        // the bottom parity: bottoms 0, 2, 5 and tops 3, 0, 1, 5 alternate to
        // [0B, 3T, 2B, 0T, 5B, 1T], and the last top 5T follows. Long-term
        // [8, 9]: [8B, 8T, 9T]. Twelve entries, the last two with no picture.
        // Clause 8.2.4.3, CurrPicNum 7, MaxPicNum 32 (PicNum 2 FrameNumWrap + 1
        // for bottom fields, 2 FrameNumWrap for top fields):
        //   idc 0, diff 1: PicNum 6 is 3T, at 0, duplicate removed
        //       [3T, 0B, 2B, 0T, 5B, 1T, 5T, 8BL, 8TL, 9TL, -, -]
        //   idc 1, diff 24: 6 + 24 = 30 > 7 gives -2, 5T at 1
        //       [3T, 5T, 0B, 2B, 0T, 5B, 1T, 8BL, 8TL, 9TL, -, -]
        //   idc 2, LongTermPicNum 1 is 8B, at 2
        //       [3T, 5T, 8BL, 0B, 2B, 0T, 5B, 1T, 8TL, 9TL, -, -]
        //   idc 2, LongTermPicNum 3 is a bottom field of store 9, which is
        //   not used: no picture at 3
        //       [3T, 5T, 8BL, -, 0B, 2B, 0T, 5B, 1T, 8TL, 9TL, -]
        //   idc 0, diff 32: 30 - 32 + 32 = 30 gives -2, 5T again at 4; the
        //   earlier 5T at 1 stays because only later entries are removed
        //       [3T, 5T, 8BL, -, 5T, 0B, 2B, 0T, 5B, 1T, 8TL, 9TL]
        // Weights: entry 0 takes the later of its two words, entry 3 holds no
        // picture, entry 12 is past the list, list 1 is unused.
        clear_expected();
        expected0[0]  = entry(3, 0, 0, weights_of(50));
        expected0[1]  = entry(5, 0, 0);
        expected0[2]  = entry(8, 1, 1);
        expected0[4]  = entry(5, 0, 0, weights_of(20));
        expected0[5]  = entry(0, 1, 0);
        expected0[6]  = entry(2, 1, 0);
        expected0[7]  = entry(0, 0, 0);
        expected0[8]  = entry(5, 1, 0);
        expected0[9]  = entry(1, 0, 0);
        expected0[10] = entry(8, 0, 1);
        expected0[11] = entry(9, 0, 1);
    endtask

    task automatic scenario_b_field();
        store_t s;
        // Field order counts: store 3 top 10 (the first field of the current
        // frame), 0 both 4/5, 1 bottom 7, 2 both 16/17, 4 top 20; long-term
        // 6 (LongTermFrameIdx 3) and 7 (bottom only, 1).
        s = make_store(3, SHORT, 1, 0, 3, 0, 10, 11);  put_store(s); expected_inval.push_back(3);
        s = make_store(0, SHORT, 1, 1, 15, 0, 4, 5);   put_store(s); expected_inval.push_back(0);
        s = make_store(1, SHORT, 0, 1, 0, 0, 6, 7);    put_store(s); expected_inval.push_back(1);
        s = make_store(2, SHORT, 1, 1, 2, 0, 16, 17);  put_store(s); expected_inval.push_back(2);
        s = make_store(4, SHORT, 1, 0, 1, 0, 20, 21);  put_store(s); expected_inval.push_back(4);
        s = make_store(6, LONG, 1, 1, 5, 3, 0, 1);     put_store(s); expected_inval.push_back(6);
        s = make_store(7, LONG, 0, 1, 6, 1, 2, 3);     put_store(s); expected_inval.push_back(7);
        s = make_store(5, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(5);
        s = make_store(8, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(8);
        s = make_store(9, UNUSED, 0, 0, 0, 0, 0, 0);   put_store(s); expected_inval.push_back(9);

        // Bottom field, order count 10, frame_num 3, implicit weighting
        put_slice(STRUCTURE_BOTTOM, 1'b1, WEIGHTING_IMPLICIT, 3, 4, 3, 10);
        words = {header(PACKET_REORDER, 3), modification(0, 1, 2), modification(1, 0, 0), modification(2, 1, 7)};
        put_packet();
        put_macroblock(4, 0);

        // Clause 8.2.4.2.4: the order count of a store is its smaller used
        // field count (3: 10, 1: 7, 0: 4, 2: 16, 4: 20). Counts up to 10
        // come first descending, so refFrameList0ShortTerm is
        // [3, 1, 0, 2, 4] and refFrameList1ShortTerm [2, 4, 3, 1, 0].
        // Clause 8.2.4.2.5 from the bottom parity:
        //   list 0: [1B, 3T, 0B, 0T, 2B, 2T, 4T] then long [7B, 6T, 6B]
        //   list 1: [2B, 2T, 1B, 4T, 0B, 3T, 0T] then long [7B, 6T, 6B]
        // Truncated to 4 and 5 entries. Clause 8.2.4.3, CurrPicNum 7:
        //   list 1, idc 0, diff 3: PicNum 4 is a top field, FrameNumWrap 2,
        //   store 2, at 0, duplicate removed: [2T, 2B, 1B, 4T, 0B]
        //   list 0, idc 1, diff 1: 8 > 7 gives -24, FrameNumWrap -12, no
        //   picture, at 0: [-, 1B, 3T, 0B]
        //   list 1, idc 2, LongTermPicNum 7 is 6B, at 1: [2T, 6BL, 2B, 1B, 4T]
        // Implicit mode: each entry carries its field order count.
        clear_expected();
        expected0[1] = entry(1, 1, 0, order_count(7));
        expected0[2] = entry(3, 0, 0, order_count(10));
        expected0[3] = entry(0, 1, 0, order_count(5));
        expected1[0] = entry(2, 0, 0, order_count(16));
        expected1[1] = entry(6, 1, 1, order_count(1));
        expected1[2] = entry(2, 1, 0, order_count(17));
        expected1[3] = entry(1, 1, 0, order_count(7));
        expected1[4] = entry(4, 0, 0, order_count(20));
    endtask

    task automatic scenario_b_field_swap();
        // Top field at order count 100: every store lies before it, so
        // refFrameList0ShortTerm and refFrameList1ShortTerm are both
        // [4, 2, 3, 1, 0]. From the top parity: [4T, 2B, 2T, 1B, 3T, 0B, 0T],
        // long [6T, 7B, 6B]. The lists are equal, so list 1 swaps its first
        // two entries.
        put_slice(STRUCTURE_TOP, 1'b1, WEIGHTING_DEFAULT, 3, 9, 4, 100);
        put_macroblock(5, 0);
        clear_expected();
        expected0[0] = entry(4, 0, 0);
        expected0[1] = entry(2, 1, 0);
        expected0[2] = entry(2, 0, 0);
        expected0[3] = entry(1, 1, 0);
        expected1[0] = entry(2, 1, 0);
        expected1[1] = entry(4, 0, 0);
        expected1[2] = entry(2, 0, 0);
        expected1[3] = entry(1, 1, 0);
        expected1[4] = entry(3, 0, 0);
        expected1[5] = entry(0, 1, 0);
        expected1[6] = entry(0, 0, 0);
        expected1[7] = entry(6, 0, 1);
        expected1[8] = entry(7, 1, 1);
        expected1[9] = entry(6, 1, 1);
    endtask

    task automatic scenario_full_field();
        store_t s;
        // Sixteen short-term frames with FrameNum equal to the store index
        for (int i = 0; i < 16; i++) begin
            s = make_store(i, SHORT, 1, 1, i, 0, 2 * i, 2 * i + 1);
            put_store(s);
            expected_inval.push_back(i);
        end

        // Top field, frame_num 15, 32 active entries, and 32 commands of
        // idc 0, diff 1, so the pictures with PicNum 30 down to -1 are placed
        // at entries 0 to 31 in turn.
        put_slice(STRUCTURE_TOP, 1'b0, WEIGHTING_DEFAULT, 31, 0, 15, 40);
        // A 33rd command finds no place left and is ignored.
        words = {header(PACKET_REORDER, 33)};
        for (int i = 0; i < 33; i++) begin
            words.push_back(modification(0, 0, 0));
        end
        put_packet();
        put_macroblock(6, 0);

        // Clause 8.2.4.2.5 gives [15T, 15B, 14T, 14B, ..., 0T, 0B]. PicNum
        // 30 is 15B (opposite parity, even), 29 is 14T, 28 is 14B, and so on
        // down to 0B at entry 30, each removing its later duplicate. The last
        // command gives 0 - 1 + 32 = 31, not above CurrPicNum 31, so PicNum 31
        // is 15T, whose old place has moved to the extra entry 32.
        clear_expected();
        expected0[0] = entry(15, 1, 0);
        for (int i = 1; i < 31; i++) begin
            expected0[i] = entry(14 - (i - 1) / 2, (i % 2 == 0) ? 1 : 0, 0);
        end
        expected0[31] = entry(15, 0, 0);
    endtask

    task automatic scenario_release_race();
        // P frame, explicit weighting, with the sixteen frames of the last
        // scenario: descending FrameNumWrap gives [15, 14, 13, 12].
        put_slice(STRUCTURE_FRAME, 1'b0, WEIGHTING_EXPLICIT, 3, 0, 15, 50);
        while (!slice_built || list_builder_busy || stream.size() != 0 || cmd_valid) begin
            @(negedge clk);
        end

        // A weight word after an idle builder cycle, with the first
        // macroblock straight behind it: the macroblock must wait for the
        // write that the word starts.
        put_randomness(1'b0);
        stream.push_back({1'b0, header(PACKET_WEIGHTS, 1)});
        expected_cfg.push_back({1'b1, 1'b0, header(PACKET_WEIGHTS, 1)});
        put_gap();
        words = {weight_word(0, 2, 80)};
        put_packet_tail();
        put_macroblock(7, 0);
        put_randomness(1'b1);
        clear_expected();
        expected0[0] = entry(15, 0, 0);
        expected0[1] = entry(14, 0, 0);
        expected0[2] = entry(13, 0, 0, weights_of(80));
        expected0[3] = entry(12, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        list_read      = 1'b0;
        list_index0    = 5'd0;
        list_index1    = 5'd0;
        system_ready   = 1'b0;
        new_slice_seen = 1'b0;
        clear_expected();
        keep_expected();

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // cmd_ready rises after system_ready with no command offered, and
        // nothing is taken before it.
        repeat (30) @(negedge clk);
        system_ready = 1'b1;
        repeat (3) @(negedge clk);
        if (!cmd_ready) begin
            fail("cmd_ready low with system_ready high and no traffic");
        end
        scenario_p_frame();

        // Before the first slice is swapped in, every entry holds no picture.
        read_lists("reset", 1'b1, 32, 100);

        wait_macroblock(1);
        read_lists("P frame", 1'b0, 32, 100);
        keep_expected();

        // Each later slice is built while the previous lists are read.
        scenario_b_frame();
        read_lists("P frame during build", 1'b1, 320, 60);
        wait_macroblock(2);
        read_lists("B frame", 1'b0, 32, 100);
        keep_expected();

        scenario_b_frame_swap();
        read_lists("B frame during build", 1'b1, 160, 40);
        wait_macroblock(3);
        read_lists("B frame swap", 1'b0, 32, 100);
        keep_expected();

        scenario_p_field();
        read_lists("B frame swap during build", 1'b1, 320, 50);
        wait_macroblock(4);
        read_lists("P field", 1'b0, 32, 100);
        keep_expected();

        scenario_b_field();
        read_lists("P field during build", 1'b1, 320, 70);
        wait_macroblock(5);
        read_lists("B field", 1'b0, 32, 100);
        keep_expected();

        scenario_b_field_swap();
        wait_macroblock(6);
        read_lists("B field swap", 1'b0, 32, 100);
        keep_expected();

        scenario_full_field();
        wait_macroblock(7);
        read_lists("full field", 1'b0, 64, 50);

        scenario_release_race();
        wait_macroblock(8);
        read_lists("release race", 1'b0, 32, 100);

        // One read alone after an idle period
        repeat (20) @(negedge clk);
        list_read   = 1'b1;
        list_index0 = 5'd2;
        list_index1 = 5'd29;
        @(negedge clk);
        list_read   = 1'b0;
        @(negedge clk);
        if (list_entry0 != expected0[2] || list_entry1 != expected1[29]) begin
            fail("single read after an idle period");
        end

        // Drain
        repeat (20) @(negedge clk);
        if (expected_cfg.size() != 0 || expected_mb.size() != 0 || stream.size() != 0) begin
            fail($sformatf("words left: %0d configuration, %0d macroblock, %0d unsent", expected_cfg.size(),
                           expected_mb.size(), stream.size()));
        end
        if (expected_inval.size() != 0) begin
            fail($sformatf("%0d invalidations missing", expected_inval.size()));
        end
        if (list_builder_busy || cmd_in_busy) begin
            fail("busy after the stream ended");
        end
        if (active_params.structure != STRUCTURE_FRAME || active_params.active_l0_minus1 != 5'd3 ||
            active_params.weighting != WEIGHTING_EXPLICIT || active_params.poc != 16'sd50 ||
            active_params.width_mbs != 8'd120 || active_params.height_mbs != 8'd68 ||
            active_params.stride64 != 10'd30 || active_params.luma_log2_denom != 3'd5 ||
            active_params.chroma_log2_denom != 3'd3) begin
            fail("active parameters of the last slice");
        end

        if (errors == 0) begin
            $display("list_builder_tb PASS (%0d cycles, %0d invalidations)", cycle, invalidations);
        end else begin
            $display("list_builder_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #4000000;
        $display("list_builder_tb FAIL (watchdog at cycle %0d)", cycle);
        $finish;
    end

endmodule
