// ---------------------------------------------------------------------------
// cache_lookup.sv : tag lookup pipeline, victim choice and LRU
// ---------------------------------------------------------------------------
module cache_lookup
    import ardara_pkg::*;
    import cache_pkg::*;
#(
    parameter int YH_BITS   = 5,
    parameter int SLOTS     = 3,
    parameter int SLOT_BITS = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // Jobs by slot, and the slot freed this cycle. A slot that shows a job
    // in its first cycle at the input has its lines in fresh_lines only.
    input  logic [SLOTS-1:0]         slot_valid,
    input  cache_job_t [SLOTS-1:0]   slot_job,
    input  window_lines_t [SLOTS-1:0][1:0] slot_lines,
    input  logic [SLOTS-1:0]         slot_fresh,
    input  window_lines_t [1:0]      fresh_lines,
    input  logic                     slot_free,
    input  logic [SLOT_BITS-1:0]     free_slot,

    // Tag RAM port
    input  logic                     port_hold,
    output logic                     pipeline_empty,
    output logic                     tag_select,
    output logic                     tag_write,
    output logic [7:0]               tag_address,
    output logic [31:0]              tag_wdata,
    input  logic [31:0]              tag_rdata,

    // Lock table
    output logic [6:0]               lock_set,
    input  logic [SLOTS-1:0][1:0]    slot_locked,
    input  logic [SLOTS-1:0]         slot_recorded,
    output logic                     record_pending,
    output logic                     record_valid,
    output logic [SLOT_BITS-1:0]     record_slot,
    output logic                     record_window,
    output logic [4:0]               record_row,
    output logic                     record_side,
    output logic                     record_way,

    // Miss queue
    output logic                     enqueue,
    output logic [6:0]               enqueue_set,
    output logic                     enqueue_way,
    output logic [SLOT_BITS+6:0]     enqueue_line,
    input  logic                     queue_full,
    input  logic                     queue_almost_full,
    output logic [6:0]               compare_set,
    input  logic [1:0]               compare_pending,

    // Hit in the compare stage, for a read in the same cycle
    output logic                     compare_valid,
    output logic                     hit_valid,
    output logic [SLOT_BITS-1:0]     hit_slot,
    output logic                     hit_window,
    output logic [4:0]               hit_row,
    output logic                     hit_side,
    output logic                     hit_way,
    output logic                     hit_pending
);

    localparam int XH_BITS = 9 - YH_BITS;

    // ------------------------------------------------------------------
    // Line generator
    // ------------------------------------------------------------------
    // Lines are looked up window by window, row by row, left line first.
    // The first lookup of a job may start in the cycle in which the mapper
    // loads it. Its address then comes from the lines just computed, and
    // the generator steps to the right line whatever the window, skipping
    // it a cycle later if the window has none, so the step logic only ever
    // sees registered lines.
    logic [SLOT_BITS-1:0] gen_slot;
    logic                gen_window;
    logic [4:0]          gen_row;
    logic                gen_side;
    logic [SLOTS-1:0]    all_started;
    logic                gen_pending;
    logic                fresh;
    cache_job_t          source_job;
    window_lines_t [1:0] gen_lines;
    window_lines_t       source_lines;
    window_lines_t       fresh_window_lines;
    ref_window_t         source_window;

    assign gen_pending   = slot_valid[gen_slot] & ~all_started[gen_slot];
    assign fresh         = slot_fresh[gen_slot];
    assign source_job    = slot_job[gen_slot];
    assign gen_lines     = slot_lines[gen_slot];
    assign source_lines  = gen_window ? gen_lines[1] : gen_lines[0];
    assign fresh_window_lines = gen_window ? fresh_lines[1] : fresh_lines[0];
    assign source_window = gen_window ? source_job.window_b : source_job.window_a;

    logic [12:0] line_row;
    logic [6:0]  line;
    logic [6:0]  set;
    logic [15:0] tag;
    logic        exists;
    logic        last_side;
    logic        last_row;
    logic        last_window;

    logic [12:0] held_row;

    // A fresh lookup is the first of its job, at row 0 of the left line, so
    // its address needs no sum. This keeps the path from the mapper short.
    assign held_row    = source_lines.set_row + {8'd0, gen_row};
    assign line_row    = fresh ? fresh_window_lines.set_row : held_row;
    assign line        = fresh ? fresh_window_lines.first_line : source_lines.first_line + {6'd0, gen_side};
    assign set         = {line_row[5:0], line[0]};
    assign tag         = {1'b1, source_window.structure, source_window.store, line_row[6 +: YH_BITS], line[1 +: XH_BITS]};
    assign exists      = ~gen_side | source_lines.two_lines;
    assign last_side   = gen_side | ~source_lines.two_lines;
    assign last_row    = gen_row == source_lines.last_offset;
    assign last_window = gen_window | ~source_job.bipred;

    // ------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------
    // A lookup waits while either older lookup in the pipeline has its set,
    // because a miss there writes the tag word after this lookup reads it.
    logic s1_valid;
    logic s2_valid;
    logic s2_resolve;
    logic s2_stall;
    logic write_valid;
    logic s1_moves;
    logic hazard;
    logic start;

    logic [6:0] s1_set;
    logic [6:0] s2_set;

    logic skip;
    logic advance;
    logic set_wait;

    // A first lookup from unregistered lines only goes into an empty
    // pipeline, so its set needs no compare.
    logic [6:0]  held_set;
    logic        room;

    assign held_set = {held_row[5:0], source_lines.first_line[0] ^ gen_side};
    assign s1_moves = ~s2_valid | s2_resolve;
    assign hazard   = (s1_valid & (s1_set == held_set)) | (s2_valid & (s2_set == held_set));
    assign room     = fresh ? (~s1_valid & ~s2_valid) : ((~s1_valid | s1_moves) & ~hazard);
    assign start    = gen_pending & exists & ~port_hold & ~write_valid & room;
    assign skip     = gen_pending & ~exists;
    assign advance  = start | skip;
    assign set_wait = gen_pending & exists & ~fresh & ~port_hold & ~write_valid & hazard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_slot    <= '0;
            gen_window  <= 1'b0;
            gen_row     <= 5'd0;
            gen_side    <= 1'b0;
            all_started <= '0;
        end else begin
            if (slot_free) begin
                all_started[free_slot] <= 1'b0;
            end
            if (advance && fresh) begin
                gen_side <= 1'b1;
            end else if (advance) begin
                if (!last_side) begin
                    gen_side <= 1'b1;
                end else begin
                    gen_side <= 1'b0;
                    if (!last_row) begin
                        gen_row <= gen_row + 5'd1;
                    end else begin
                        gen_row <= 5'd0;
                        if (!last_window) begin
                            gen_window <= 1'b1;
                        end else begin
                            gen_window       <= 1'b0;
                            gen_slot         <= (gen_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : gen_slot + 1'b1;
                            all_started[gen_slot] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------
    logic [SLOT_BITS-1:0] s1_slot;
    logic        s1_window;
    logic [4:0]  s1_row;
    logic        s1_side;
    logic [15:0] s1_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid     <= 1'b0;
            s1_slot      <= '0;
            s1_window    <= 1'b0;
            s1_row       <= 5'd0;
            s1_side      <= 1'b0;
            s1_set       <= 7'd0;
            s1_tag       <= 16'd0;
        end else if (start) begin
            s1_valid     <= 1'b1;
            s1_slot      <= gen_slot;
            s1_window    <= gen_window;
            s1_row       <= gen_row;
            s1_side      <= gen_side;
            s1_set       <= set;
            s1_tag       <= tag;
        end else if (s1_moves) begin
            s1_valid <= 1'b0;
        end
    end

    // The word read for a lookup that cannot move on is kept here, because
    // a tag write of an older miss may come in the first cycle of the wait.
    logic        s1_held;
    logic [31:0] s1_word;
    logic [31:0] read_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_held <= 1'b0;
            s1_word <= 32'd0;
        end else if (s1_valid && !s1_moves && !s1_held) begin
            s1_held <= 1'b1;
            s1_word <= tag_rdata;
        end else if (s1_moves) begin
            s1_held <= 1'b0;
        end
    end

    assign read_word = s1_held ? s1_word : tag_rdata;

    // ------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------
    logic [SLOT_BITS-1:0] s2_slot;
    logic        s2_window;
    logic [4:0]  s2_row;
    logic        s2_side;
    logic [15:0] s2_tag;
    logic [31:0] s2_word;
    logic        s2_lru;
    logic [SLOTS-1:0][1:0] s2_slot_locked;
    logic [1:0]  s2_locked;
    logic [127:0] lru;

    // The locks and LRU bit of a set are read in the read stage and held
    // through the compare, so the compare result only steers their load.
    // Nothing else writes them for that set meanwhile, because the read and
    // compare stages never hold one set. A slot freed during a wait drops
    // its locks here a cycle after the lock table, which can only lengthen
    // the wait.
    assign lock_set = s1_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid        <= 1'b0;
            s2_slot         <= '0;
            s2_window       <= 1'b0;
            s2_row          <= 5'd0;
            s2_side         <= 1'b0;
            s2_set          <= 7'd0;
            s2_tag          <= 16'd0;
            s2_word         <= 32'd0;
            s2_lru          <= 1'b0;
            s2_slot_locked  <= '0;
        end else begin
            if (s1_moves) begin
                s2_valid        <= s1_valid;
                s2_slot         <= s1_slot;
                s2_window       <= s1_window;
                s2_row          <= s1_row;
                s2_side         <= s1_side;
                s2_set          <= s1_set;
                s2_tag          <= s1_tag;
                s2_word         <= read_word;
                s2_lru          <= lru[s1_set];
                s2_slot_locked  <= slot_locked;
            end else begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    s2_slot_locked[slot] <= s2_slot_locked[slot] & {2{slot_recorded[slot]}};
                end
            end
        end
    end

    always_comb begin
        s2_locked = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            s2_locked = s2_locked | s2_slot_locked[slot];
        end
    end

    logic [1:0] match;
    logic       hit;
    logic       preferred;
    logic       victim_free;
    logic       victim;
    logic       way;
    logic       lock_wait;

    assign match[0]    = s2_word[15:0] == s2_tag;
    assign match[1]    = s2_word[31:16] == s2_tag;
    assign hit         = |match;
    assign preferred   = s2_lru;
    assign victim_free = ~s2_locked[preferred] | ~s2_locked[~preferred];
    assign victim      = s2_locked[preferred] ? ~preferred : preferred;
    assign way         = hit ? match[1] : victim;
    assign s2_resolve  = s2_valid & (hit | (victim_free & ~queue_full & ~(queue_almost_full & write_valid)));
    assign s2_stall    = s2_valid & ~s2_resolve;
    assign lock_wait   = s2_valid & ~hit & ~victim_free;

    // The LRU bit is written a cycle after the compare. The next lookup of
    // the same set reads it no earlier than two cycles after that compare.
    logic       lru_write;
    logic [6:0] lru_set;
    logic       lru_way;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lru_write <= 1'b0;
            lru_set   <= 7'd0;
            lru_way   <= 1'b0;
        end else begin
            lru_write <= s2_resolve;
            lru_set   <= s2_set;
            lru_way   <= ~way;
        end
    end

    // The LRU bits take a register-group gate that opens on the registered
    // write, since each bit has an enable of its own and synthesis infers
    // gates only for enables shared by several flops. The scan stage joins
    // the gate's test enable to scan_en.
    logic clk_lru;

    clock_gate u_group_lru (
        .clk         (clk),
        .enable      (lru_write),
        .test_enable (1'b0),
        .gclk        (clk_lru)
    );

    always_ff @(posedge clk_lru or negedge rst_n) begin
        if (!rst_n) begin
            lru <= '0;
        end else if (lru_write) begin
            lru[lru_set] <= lru_way;
        end
    end

    // Resolved lookups lock their way
    assign record_pending = s2_valid;
    assign record_valid   =  s2_resolve;
    assign record_slot    =  s2_slot;
    assign record_window  =  s2_window;
    assign record_row     =  s2_row;
    assign record_side    =  s2_side;
    assign record_way     =  way;

    // Pending fills are looked up for the set in the compare stage itself.
    // A new one could only come from the miss in the tag write stage, which
    // never has that set.
    assign compare_set   = s2_set;
    assign compare_valid = s2_valid;
    assign hit_valid     = s2_valid & hit;
    assign hit_slot      = s2_slot;
    assign hit_window    = s2_window;
    assign hit_row       = s2_row;
    assign hit_side      = s2_side;
    assign hit_way       = match[1];
    assign hit_pending   = compare_pending[match[1]];

    // ------------------------------------------------------------------
    // Miss and tag write
    // ------------------------------------------------------------------
    // A miss writes its tag word in the next cycle, which also enters it in
    // the miss queue, so the compare stage must leave room for it there.
    // The queue keeps the slot, window, row and side of the line, from which
    // the request address is formed when it is sent.
    logic        miss;
    logic [6:0]  write_set;
    logic        write_way;
    logic [31:0] write_word;
    logic [SLOT_BITS+6:0] write_line;

    assign miss = s2_resolve & ~hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_set   <= 7'd0;
            write_way   <= 1'b0;
            write_word  <= 32'd0;
            write_line  <= '0;
        end else begin
            write_valid <= miss;
            if (miss) begin
                write_set  <= s2_set;
                write_way  <= victim;
                write_word <= victim ? {s2_tag, s2_word[15:0]} : {s2_word[31:16], s2_tag};
                write_line <= {s2_slot, s2_window, s2_row, s2_side};
            end
        end
    end

    assign enqueue      = write_valid;
    assign enqueue_set  = write_set;
    assign enqueue_way  = write_way;
    assign enqueue_line = write_line;

    assign tag_select     = write_valid | start;
    assign tag_write      = write_valid;
    assign tag_address    = {1'b0, write_valid ? write_set : set};
    assign tag_wdata      = write_word;
    assign pipeline_empty = ~s1_valid & ~s2_valid & ~write_valid;

    // A way with a fill in flight is locked by the job that missed it.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(start && fresh && (gen_window || gen_row != 5'd0 || gen_side)))
                else $error("cache_lookup: fresh lookup past the first line of its job");
            assert (!(miss && compare_pending[victim]))
                else $error("cache_lookup: victim way %0d of set %0d has a fill pending", victim, s2_set);
        end
    end

endmodule
