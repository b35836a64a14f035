// ---------------------------------------------------------------------------
// cache_miss_queue.sv : misses in request order and line error flags
// ---------------------------------------------------------------------------
module cache_miss_queue #(
    parameter int ENTRIES    = 8,
    parameter int LINE_BITS  = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    // New miss, its tag already switched
    input  logic             enqueue,
    input  logic [6:0]       enqueue_set,
    input  logic             enqueue_way,
    input  logic [LINE_BITS-1:0] enqueue_line,
    output logic             full,
    output logic             almost_full,

    // Requests, by slot, window, row and side of the line
    output logic             request_valid,
    output logic [LINE_BITS-1:0] request_line,
    input  logic             request_taken,
    input  logic             link_down,

    // Oldest miss, whose fill lands next
    output logic             head_valid,
    output logic [6:0]       head_set,
    output logic             head_way,
    output logic             head_sent,
    input  logic             fill_write,
    input  logic             fill_first,
    input  logic             fill_error,
    input  logic             fill_last,

    // Fill still pending on a set and way
    input  logic [1:0][6:0]  pending_set,
    input  logic [1:0]       pending_way,
    output logic [1:0]       pending,
    input  logic [6:0]       ahead_set,
    output logic [1:0]       ahead_pending,

    // Error flags of lines
    input  logic [1:0][6:0]  error_set,
    input  logic [1:0]       error_way,
    output logic [1:0]       line_error,

    output logic             busy
);

    localparam int POINTER_BITS = $clog2(ENTRIES);

    // ------------------------------------------------------------------
    // Entries between head and tail, sent up to send
    // ------------------------------------------------------------------
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0][6:0]  entry_set;
    logic [ENTRIES-1:0]       entry_way;
    logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line;
    logic [POINTER_BITS-1:0]  head;
    logic [POINTER_BITS-1:0]  send;
    logic [POINTER_BITS-1:0]  tail;
    logic [POINTER_BITS:0]    count;
    logic [POINTER_BITS:0]    unsent;

    assign full        = count == (POINTER_BITS + 1)'(ENTRIES);
    assign almost_full = count == (POINTER_BITS + 1)'(ENTRIES - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid     <= '0;
            entry_set       <= '0;
            entry_way       <= '0;
            entry_line      <= '0;
            head            <= '0;
            send            <= '0;
            tail            <= '0;
            count           <= '0;
            unsent          <= '0;
        end else begin
            if (enqueue) begin
                entry_valid[tail]     <= 1'b1;
                entry_set[tail]       <= enqueue_set;
                entry_way[tail]       <= enqueue_way;
                entry_line[tail]      <= enqueue_line;
                tail                  <= tail + 1'b1;
            end
            if (fill_write && fill_last) begin
                entry_valid[head] <= 1'b0;
                head              <= head + 1'b1;
            end
            count <= count + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(fill_write && fill_last);

            // Every miss not filled whole is sent again after the link returns.
            if (link_down) begin
                send   <= head + (POINTER_BITS)'(fill_write && fill_last);
                unsent <= count + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(fill_write && fill_last);
            end else begin
                if (request_taken) begin
                    send <= send + 1'b1;
                end
                unsent <= unsent + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(request_taken);
            end
        end
    end

    assign request_valid     = (unsent != '0) & ~link_down;
    assign request_line      = entry_line[send];

    assign head_valid = entry_valid[head];
    assign head_set   = entry_set[head];
    assign head_way   = entry_way[head];
    assign head_sent  = (count - unsent) != '0;

    // ------------------------------------------------------------------
    // Pending fills
    // ------------------------------------------------------------------
    logic [ENTRIES-1:0] ahead_match;

    for (genvar query = 0; query < 2; query++) begin : g_pending
        logic [ENTRIES-1:0] match;

        for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
            assign match[entry] = entry_valid[entry] & (entry_set[entry] == pending_set[query])
                                & (entry_way[entry] == pending_way[query]);
        end

        assign pending[query] = |match;
    end

    // Both ways of the set in the compare stage next cycle
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ahead
        assign ahead_match[entry] = entry_valid[entry] & (entry_set[entry] == ahead_set);
    end

    assign ahead_pending[0] = |(ahead_match & ~entry_way);
    assign ahead_pending[1] = |(ahead_match & entry_way);

    // ------------------------------------------------------------------
    // Line error flags
    // ------------------------------------------------------------------
    // The first fill write of a line sets the flag from its response and
    // later writes of the line add theirs, so it holds while the line stays.
    // A write reaches the flags a cycle late, and the queries take it from
    // the update register until then.
    logic [255:0]      error_flag;
    logic              update_valid;
    logic [6:0]        update_set;
    logic              update_way;
    logic              update_first;
    logic              update_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_set   <= 7'd0;
            update_way   <= 1'b0;
            update_first <= 1'b0;
            update_error <= 1'b0;
            error_flag   <= '0;
        end else begin
            update_valid <= fill_write;
            if (fill_write) begin
                update_set   <= head_set;
                update_way   <= head_way;
                update_first <= fill_first;
                update_error <= fill_error;
            end
            if (update_valid) begin
                error_flag[{update_set, update_way}] <= update_error
                                                      | (error_flag[{update_set, update_way}] & ~update_first);
            end
        end
    end

    for (genvar query = 0; query < 2; query++) begin : g_error
        logic stored;
        logic updated;

        assign stored            = error_flag[{error_set[query], error_way[query]}];
        assign updated           = update_valid & (update_set == error_set[query]) & (update_way == error_way[query]);
        assign line_error[query] = updated ? (update_error | (stored & ~update_first)) : stored;
    end

    assign busy = |entry_valid | update_valid;

endmodule
