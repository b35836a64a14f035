// ---------------------------------------------------------------------------
// cache_engine.sv : lookups, misses, fills and reads of one component
// ---------------------------------------------------------------------------
module cache_engine
    import ardara_pkg::*;
    import cache_pkg::*;
#(
    parameter int STRIP        = 4,
    parameter int EXTRA        = 5,
    parameter int BANKS        = 4,
    parameter int BEAT_SHIFT   = 3,
    parameter int LINE_SHIFT   = 3,
    parameter int YH_BITS      = 5,
    parameter int MISS_ENTRIES = 8,
    parameter int SLOTS        = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Jobs
    output logic                   job_ready,
    input  logic                   job_load,
    input  cache_job_t             job_next,

    // Reads
    output logic                   read_valid,
    output row_info_t              read_info,
    input  logic                   accept,

    // Tag RAM
    output logic                   tag_select,
    output logic                   tag_write,
    output logic [7:0]             tag_address,
    output logic [31:0]            tag_wdata,
    input  logic [31:0]            tag_rdata,

    // Data banks
    output logic [BANKS-1:0]       bank_select,
    output logic                   bank_write,
    output logic [BANKS-1:0][8:0]  bank_address,
    output logic [BANKS-1:0][63:0] bank_wdata,

    // Requests and fills
    output logic                   request_valid,
    input  logic                   request_taken,
    output logic [26:0]            request_address32,
    input  logic                   fill_valid,
    output logic                   fill_ready,
    input  logic                   fill_half,
    input  logic                   fill_error,
    input  logic [255:0]           fill_data,
    input  logic                   link_down,
    input  logic [15:0][25:0]      store_base64,

    // Invalidation and status
    input  logic                   inval_request,
    input  logic [3:0]             inval_store,
    output logic                   inval_finished,
    output logic                   idle,
    output logic                   init_done,
    output logic                   busy
);

    localparam int SAMPLE_LINE        = BEAT_SHIFT + LINE_SHIFT;
    localparam int MAX_ROWS           = 16 + EXTRA;
    localparam int ADDRESS_LINE_SHIFT = LINE_SHIFT - 2;
    localparam int ENTRIES_PER_LINE   = 1 << (LINE_SHIFT - 2);
    localparam int WRITES_PER_ENTRY   = 4 / BANKS;

    // ------------------------------------------------------------------
    // Job slots
    // ------------------------------------------------------------------
    // Jobs are held in a ring of slots, read from read_slot and loaded by
    // the mapper into tail_slot whenever it is free, so the lookups run up
    // to SLOTS jobs ahead of the reads. A slot keeps its job until the last
    // read, because the misses of the job form their addresses from it.
    localparam int SLOT_BITS = (SLOTS > 2) ? $clog2(SLOTS) : 1;

    logic [SLOTS-1:0]                 slot_used;
    cache_job_t [SLOTS-1:0]           stored_job;
    window_lines_t [SLOTS-1:0][1:0]   stored_lines;
    logic [SLOT_BITS-1:0]             read_slot;
    logic [SLOT_BITS-1:0]             next_slot;
    logic [SLOT_BITS-1:0]             tail_slot;
    logic                             job_done;
    window_lines_t [1:0]              input_lines;
    logic [SLOTS-1:0]                 slot_valid;
    cache_job_t [SLOTS-1:0]           slot_job;
    window_lines_t [SLOTS-1:0][1:0]   slot_lines;
    logic [SLOTS-1:0]                 slot_bipred;
    logic [SLOTS-1:0]                 slot_fresh;

    function automatic logic [SLOT_BITS-1:0] slot_after(logic [SLOT_BITS-1:0] slot);
        return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
    endfunction

    assign input_lines[0] = window_lines(job_next.window_a, job_next.columns, job_next.rows, job_next.pic_width,
                                         job_next.pic_height, EXTRA, SAMPLE_LINE);
    assign input_lines[1] = window_lines(job_next.window_b, job_next.columns, job_next.rows, job_next.pic_width,
                                         job_next.pic_height, EXTRA, SAMPLE_LINE);
    assign next_slot      = slot_after(read_slot);
    assign job_ready      = ~slot_used[tail_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_used    <= '0;
            stored_job   <= '0;
            stored_lines <= '0;
            read_slot    <= '0;
            tail_slot    <= '0;
        end else begin
            if (job_load) begin
                slot_used[tail_slot]    <= 1'b1;
                stored_job[tail_slot]   <= job_next;
                stored_lines[tail_slot] <= input_lines;
                tail_slot               <= slot_after(tail_slot);
            end
            if (job_done) begin
                slot_used[read_slot] <= 1'b0;
                read_slot            <= next_slot;
            end
        end
    end

    // A job is shown in its slot already in the cycle in which the mapper
    // loads it, so that its first lookup can start then, from the lines
    // computed in that cycle. That lookup reads only the fields of the tag
    // and the pred flags, so only those are taken from the mapper.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        always_comb begin
            slot_job[slot] = stored_job[slot];
            if (!slot_used[slot]) begin
                slot_job[slot].bipred             = job_next.bipred;
                slot_job[slot].window_a.store     = job_next.window_a.store;
                slot_job[slot].window_a.structure = job_next.window_a.structure;
                slot_job[slot].window_b.store     = job_next.window_b.store;
                slot_job[slot].window_b.structure = job_next.window_b.structure;
            end
        end

        assign slot_valid[slot]  = slot_used[slot] | ((tail_slot == SLOT_BITS'(slot)) & job_load);
        assign slot_lines[slot]  = stored_lines[slot];
        assign slot_fresh[slot]  = ~slot_used[slot];
        assign slot_bipred[slot] = slot_job[slot].bipred;
    end

    // ------------------------------------------------------------------
    // Tag clear and invalidation walk
    // ------------------------------------------------------------------
    logic        walk_active;
    logic        walk_tag_select;
    logic        walk_tag_write;
    logic [7:0]  walk_tag_address;
    logic [31:0] walk_tag_wdata;
    logic        pipeline_empty;
    logic        port_hold;

    cache_tag_walk u_walk (
        .clk            (clk),
        .rst_n          (rst_n),
        .inval_request  (inval_request),
        .inval_store    (inval_store),
        .port_free      (pipeline_empty),
        .inval_finished (inval_finished),
        .active         (walk_active),
        .init_done      (init_done),
        .tag_select     (walk_tag_select),
        .tag_write      (walk_tag_write),
        .tag_address    (walk_tag_address),
        .tag_wdata      (walk_tag_wdata),
        .tag_rdata      (tag_rdata)
    );

    // Lookups pause from the invalidation request until the walk ends.
    assign port_hold = walk_active | inval_request;

    // ------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------
    logic        lookup_tag_select;
    logic        lookup_tag_write;
    logic [7:0]  lookup_tag_address;
    logic [31:0] lookup_tag_wdata;
    logic [6:0]  lock_set;
    logic [SLOTS-1:0][1:0] slot_locked;
    logic [SLOTS-1:0] slot_recorded;
    logic        record_pending;
    logic        record_valid;
    logic [SLOT_BITS-1:0] record_slot;
    logic        record_window;
    logic [4:0]  record_row;
    logic        record_side;
    logic        record_way;
    logic        enqueue;
    logic [6:0]  enqueue_set;
    logic        enqueue_way;
    logic [SLOT_BITS+6:0] enqueue_line;
    logic        queue_full;
    logic        queue_almost_full;
    logic [6:0]  compare_set;
    logic [1:0]  compare_pending;
    logic        compare_valid;
    logic        hit_valid;
    logic [SLOT_BITS-1:0] hit_slot;
    logic        hit_window;
    logic [4:0]  hit_row;
    logic        hit_side;
    logic        hit_way;
    logic        hit_pending;

    cache_lookup #(
        .YH_BITS   (YH_BITS),
        .SLOTS     (SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_lookup (
        .clk               (clk),
        .rst_n             (rst_n),
        .slot_valid        (slot_valid),
        .slot_job          (slot_job),
        .slot_lines        (slot_lines),
        .slot_fresh        (slot_fresh),
        .fresh_lines       (input_lines),
        .slot_free         (job_done),
        .free_slot         (read_slot),
        .port_hold         (port_hold),
        .pipeline_empty    (pipeline_empty),
        .tag_select        (lookup_tag_select),
        .tag_write         (lookup_tag_write),
        .tag_address       (lookup_tag_address),
        .tag_wdata         (lookup_tag_wdata),
        .tag_rdata         (tag_rdata),
        .lock_set          (lock_set),
        .slot_locked       (slot_locked),
        .slot_recorded     (slot_recorded),
        .record_pending    (record_pending),
        .record_valid      (record_valid),
        .record_slot       (record_slot),
        .record_window     (record_window),
        .record_row        (record_row),
        .record_side       (record_side),
        .record_way        (record_way),
        .enqueue           (enqueue),
        .enqueue_set       (enqueue_set),
        .enqueue_way       (enqueue_way),
        .enqueue_line      (enqueue_line),
        .queue_full        (queue_full),
        .queue_almost_full (queue_almost_full),
        .compare_set       (compare_set),
        .compare_pending   (compare_pending),
        .compare_valid     (compare_valid),
        .hit_valid         (hit_valid),
        .hit_slot          (hit_slot),
        .hit_window        (hit_window),
        .hit_row           (hit_row),
        .hit_side          (hit_side),
        .hit_way           (hit_way),
        .hit_pending       (hit_pending)
    );

    assign tag_select  = walk_active ? walk_tag_select  : lookup_tag_select;
    assign tag_write   = walk_active ? walk_tag_write   : lookup_tag_write;
    assign tag_address = walk_active ? walk_tag_address : lookup_tag_address;
    assign tag_wdata   = walk_active ? walk_tag_wdata   : lookup_tag_wdata;

    // ------------------------------------------------------------------
    // Lock table
    // ------------------------------------------------------------------
    logic        query_window;
    logic [4:0]  query_row;
    logic [1:0][6:0] query_set;
    logic [1:0]  table_resolved;
    logic [1:0]  table_way;

    cache_lock_table #(
        .MAX_ROWS  (MAX_ROWS),
        .SLOTS     (SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_lock_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .slot_valid     (slot_valid),
        .slot_bipred    (slot_bipred),
        .slot_lines     (slot_lines),
        .slot_free      (job_done),
        .free_slot      (read_slot),
        .record_pending (record_pending),
        .record_valid   (record_valid),
        .record_slot    (record_slot),
        .record_window  (record_window),
        .record_row     (record_row),
        .record_side    (record_side),
        .record_way     (record_way),
        .lock_set       (lock_set),
        .slot_locked    (slot_locked),
        .slot_recorded  (slot_recorded),
        .read_slot      (read_slot),
        .read_window    (query_window),
        .read_row       (query_row),
        .read_resolved  (table_resolved),
        .read_way       (table_way)
    );

    // ------------------------------------------------------------------
    // Miss queue
    // ------------------------------------------------------------------
    logic            head_valid;
    logic [6:0]      head_set;
    logic            head_way;
    logic            head_sent;
    logic            fill_write;
    logic            fill_first;
    logic            fill_last;
    logic [1:0]      line_pending;
    logic [1:0]      line_way;
    logic [1:0]      line_error;
    logic            queue_busy;
    logic            queue_request_valid;
    logic [SLOT_BITS+6:0] queue_request_line;
    logic            queue_request_taken;

    cache_miss_queue #(
        .ENTRIES   (MISS_ENTRIES),
        .LINE_BITS (SLOT_BITS + 7)
    ) u_miss_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .enqueue           (enqueue),
        .enqueue_set       (enqueue_set),
        .enqueue_way       (enqueue_way),
        .enqueue_line      (enqueue_line),
        .full              (queue_full),
        .almost_full       (queue_almost_full),
        .request_valid     (queue_request_valid),
        .request_line      (queue_request_line),
        .request_taken     (queue_request_taken),
        .link_down         (link_down),
        .head_valid        (head_valid),
        .head_set          (head_set),
        .head_way          (head_way),
        .head_sent         (head_sent),
        .fill_write        (fill_write),
        .fill_first        (fill_first),
        .fill_error        (fill_error),
        .fill_last         (fill_last),
        .pending_set       (query_set),
        .pending_way       (table_way),
        .pending           (line_pending),
        .ahead_set         (compare_set),
        .ahead_pending     (compare_pending),
        .error_set         ('0),
        .error_way         ('0),
        .line_error        (),
        .busy              (queue_busy)
    );

    // ------------------------------------------------------------------
    // Request address
    // ------------------------------------------------------------------
    cache_request #(
        .ADDRESS_LINE_SHIFT (ADDRESS_LINE_SHIFT),
        .SLOTS              (SLOTS),
        .SLOT_BITS          (SLOT_BITS)
    ) u_request (
        .clk               (clk),
        .rst_n             (rst_n),
        .queue_valid       (queue_request_valid),
        .queue_line        (queue_request_line),
        .queue_taken       (queue_request_taken),
        .link_down         (link_down),
        .slot_job          (slot_job),
        .slot_lines        (slot_lines),
        .store_base64      (store_base64),
        .request_valid     (request_valid),
        .request_address32 (request_address32),
        .request_taken     (request_taken)
    );

    // ------------------------------------------------------------------
    // Line error flags
    // ------------------------------------------------------------------
    // The flags are kept here by set, rather than taken from the miss queue,
    // so that the way of a line, which comes late from the compare stage,
    // only selects between the two flags read for the registered query set.
    // The first fill write of a line sets its flag from the response and
    // later writes add theirs. The flags are written from the write stage
    // with the banks, and a line is read only after its last write, so the
    // flag needs no bypass. The flags are one flat vector indexed by set
    // and way, because Icarus rejects a variable index into both dimensions
    // of a packed array on the left of an assignment.
    logic [255:0]           error_flag;
    logic                   stage_valid;
    logic [6:0]             stage_set;
    logic                   stage_way;
    logic                   stage_word;
    logic                   stage_first;
    logic                   stage_error;
    logic [BANKS-1:0][63:0] stage_data;

    // The flags take a register-group gate that opens on the registered
    // write stage, since each flag has an enable of its own and synthesis
    // infers gates only for enables shared by several flops. The scan stage
    // joins the gate's test enable to scan_en.
    logic clk_error_flag;

    clock_gate u_group_error_flag (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (1'b0),
        .gclk        (clk_error_flag)
    );

    always_ff @(posedge clk_error_flag or negedge rst_n) begin
        if (!rst_n) begin
            error_flag <= '0;
        end else if (stage_valid) begin
            error_flag[{stage_set, stage_way}] <= stage_error | (error_flag[{stage_set, stage_way}] & ~stage_first);
        end
    end

    // ------------------------------------------------------------------
    // Line state of the row to read
    // ------------------------------------------------------------------
    // A line that hits in the compare stage this cycle is read at once, so
    // the first read of a job follows its first compare without a cycle.
    // The way of a line in the compare stage is taken from the compare even
    // before the hit is known. If it misses, the line is not resolved, so
    // the row is not read.
    logic [1:0]      line_ready;
    logic [1:0]      compared;
    logic [1:0]      bypass;
    logic [1:0][1:0] line_flags;

    // A miss waits a cycle in the tag write stage before its queue entry.
    logic [1:0] entering;

    for (genvar side = 0; side < 2; side++) begin : g_line
        assign compared[side]   = compare_valid & (hit_slot == read_slot) & (hit_window == query_window)
                                & (hit_row == query_row) & (hit_side == 1'(side));
        assign bypass[side]     = compared[side] & hit_valid;
        assign entering[side]   = enqueue & (enqueue_set == query_set[side]) & (enqueue_way == table_way[side]);
        assign line_way[side]   = compared[side] ? hit_way : table_way[side];
        assign line_flags[side] = error_flag[2*query_set[side] +: 2];
        assign line_error[side] = line_flags[side][line_way[side]];
        assign line_ready[side] = bypass[side] ? ~hit_pending
                                               : (table_resolved[side] & ~line_pending[side] & ~entering[side]);
    end

    // ------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------
    logic                  fill_now;
    logic [BANKS-1:0]      read_select;
    logic [BANKS-1:0][8:0] read_address;
    logic                  reader_busy;

    cache_reader #(
        .STRIP      (STRIP),
        .EXTRA      (EXTRA),
        .BANKS      (BANKS),
        .BEAT_SHIFT (BEAT_SHIFT),
        .LINE_SHIFT (LINE_SHIFT)
    ) u_reader (
        .clk           (clk),
        .rst_n         (rst_n),
        .first_valid   (slot_used[read_slot]),
        .first_job     (stored_job[read_slot]),
        .first_lines   (stored_lines[read_slot]),
        .current_job   (stored_job[read_slot]),
        .current_lines (stored_lines[read_slot]),
        .next_valid    (slot_used[next_slot]),
        .next_stable   (slot_used[next_slot]),
        .next_job      (stored_job[next_slot]),
        .next_lines    (stored_lines[next_slot]),
        .job_done      (job_done),
        .query_window  (query_window),
        .query_row     (query_row),
        .query_set     (query_set),
        .line_ready    (line_ready),
        .line_way      (line_way),
        .line_error    (line_error),
        .accept        (accept),
        .blocked       (stage_valid),
        .read_valid    (read_valid),
        .read_info     (read_info),
        .bank_select   (read_select),
        .bank_address  (read_address),
        .busy          (reader_busy)
    );

    // ------------------------------------------------------------------
    // Fill writes
    // ------------------------------------------------------------------
    // A fill entry goes into every bank of the component at once, in one
    // cycle for luma and two for chroma.
    logic                   fill_phase;
    logic                   fill_word;
    logic [BANKS-1:0][63:0] fill_beats;

    assign fill_now   = fill_valid & ~link_down & head_valid;
    assign fill_write = fill_now;
    assign fill_ready = fill_now & ((WRITES_PER_ENTRY == 1) | fill_phase);
    assign fill_last  = fill_ready & ((ENTRIES_PER_LINE == 1) | fill_half);
    assign fill_word  = (ENTRIES_PER_LINE == 2) ? fill_half : fill_phase;
    assign fill_first = (ENTRIES_PER_LINE == 2) ? ~fill_half : ~fill_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_phase <= 1'b0;
        end else if (link_down) begin
            fill_phase <= 1'b0;
        end else if (fill_now && (WRITES_PER_ENTRY == 2)) begin
            fill_phase <= ~fill_phase;
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_beat
        localparam int SECOND_BEAT = (WRITES_PER_ENTRY == 2) ? bank + BANKS : bank;

        assign fill_beats[bank] = fill_phase ? fill_data[64 * SECOND_BEAT +: 64] : fill_data[64 * bank +: 64];
    end

    // ------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------
    // Each bank write is registered once, after the fill entry and the
    // queue head are read, so that the fill bus and the queue head reach
    // the banks from flops placed beside them. The write lands a cycle
    // after its entry is taken, but the miss queue releases the line at the
    // edge that takes its last entry. Reads wait in the write cycle, and
    // that wait is what keeps a released line from being read before its
    // last write lands. The stage is not emptied by link_down, because its
    // entry was taken before and the queue already counts it as written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= fill_now;
        end
    end

    // The payload has no reset, because it reaches the banks and the error
    // flags only with stage_valid.
    always_ff @(posedge clk) begin
        if (fill_now) begin
            stage_set   <= head_set;
            stage_way   <= head_way;
            stage_word  <= fill_word;
            stage_first <= fill_first;
            stage_error <= fill_error;
            stage_data  <= fill_beats;
        end
    end

    assign bank_write = stage_valid;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign bank_select[bank]  = stage_valid | read_select[bank];
        assign bank_address[bank] = stage_valid ? {stage_set, stage_way, stage_word} : read_address[bank];
        assign bank_wdata[bank]   = stage_data[bank];
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------
    // A chroma entry half written keeps its queue entry, so queue_busy
    // covers fill_phase, whose net is slow with the bank data selects.
    assign idle = ~|slot_used;
    assign busy = |slot_used | queue_busy | walk_active | reader_busy | stage_valid;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    logic expected_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_half <= 1'b0;
        end else begin
            if (link_down) begin
                expected_half <= 1'b0;
            end else if (fill_ready && (ENTRIES_PER_LINE == 2)) begin
                expected_half <= ~fill_half;
            end
            assert (!(job_load && !job_ready))
                else $error("cache_engine: job loaded into a full slot ring");
            assert (!(fill_phase && !queue_busy))
                else $error("cache_engine: half-written fill entry with an empty queue");
            assert (!(stage_valid && |read_select))
                else $error("cache_engine: fill write and bank read in one cycle");
            assert (!(fill_valid && !link_down && !(head_valid && head_sent)))
                else $error("cache_engine: fill entry with no request outstanding");
            assert (!(fill_now && (ENTRIES_PER_LINE == 2) && (fill_half != expected_half)))
                else $error("cache_engine: fill half %0d out of order", fill_half);
        end
    end

endmodule
