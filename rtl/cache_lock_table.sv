// ---------------------------------------------------------------------------
// cache_lock_table.sv : ways of looked-up lines and the locks they hold
// ---------------------------------------------------------------------------
module cache_lock_table
    import ardara_pkg::*;
    import cache_pkg::*;
#(
    parameter int MAX_ROWS  = 21,
    parameter int SLOTS     = 3,
    parameter int SLOT_BITS = 2
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // Job slots
    input  logic [SLOTS-1:0]             slot_valid,
    input  logic [SLOTS-1:0]             slot_bipred,
    input  window_lines_t [SLOTS-1:0][1:0] slot_lines,
    input  logic                         slot_free,
    input  logic [SLOT_BITS-1:0]         free_slot,

    // Resolved lookup, in lookup order within its slot. A lookup is pending
    // in every cycle in which one may resolve.
    input  logic                         record_pending,
    input  logic                         record_valid,
    input  logic [SLOT_BITS-1:0]         record_slot,
    input  logic                         record_window,
    input  logic [4:0]                   record_row,
    input  logic                         record_side,
    input  logic                         record_way,

    // Locks on one set by slot and way, and the slots holding any line
    input  logic [6:0]                   lock_set,
    output logic [SLOTS-1:0][1:0]        slot_locked,
    output logic [SLOTS-1:0]             slot_recorded,

    // Ways of the two lines of one row
    input  logic [SLOT_BITS-1:0]         read_slot,
    input  logic                         read_window,
    input  logic [4:0]                   read_row,
    output logic [1:0]                   read_resolved,
    output logic [1:0]                   read_way
);

    // ------------------------------------------------------------------
    // Way of every line, by slot, window, side and row offset
    // ------------------------------------------------------------------
    localparam int GROUPS = 4 * SLOTS;

    logic [GROUPS*MAX_ROWS-1:0]         way_table;
    logic [SLOTS-1:0]                   progress_valid;
    logic [SLOTS-1:0][6:0]              progress_key;

    function automatic int table_index(logic [SLOT_BITS-1:0] slot, logic window, logic side, logic [4:0] row);
        return (4 * int'(slot) + 2 * int'(window) + int'(side)) * MAX_ROWS + int'(row);
    endfunction

    // The way table takes a register-group gate. Its writes are decoded from
    // the late compare result, so the gate opens on the registered pending
    // lookup instead, which every write implies. The scan stage joins the
    // gate's test enable to scan_en.
    logic clk_way_table;

    clock_gate u_group_way_table (
        .clk         (clk),
        .enable      (record_pending),
        .test_enable (1'b0),
        .gclk        (clk_way_table)
    );

    always_ff @(posedge clk_way_table or negedge rst_n) begin
        if (!rst_n) begin
            way_table <= '0;
        end else if (record_valid) begin
            way_table[table_index(record_slot, record_window, record_side, record_row)] <= record_way;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            progress_valid <= '0;
            progress_key   <= '0;
        end else begin
            if (record_valid) begin
                progress_valid[record_slot] <= 1'b1;
                progress_key[record_slot]   <= {record_window, record_row, record_side};
            end
            if (slot_free) begin
                progress_valid[free_slot] <= 1'b0;
            end
        end
    end

    // A line counts once its lookup has resolved, which is in key order.
    function automatic logic resolved(logic started, logic [6:0] progress, logic window, logic [4:0] row, logic side);
        return started & ({window, row, side} <= progress);
    endfunction

    // ------------------------------------------------------------------
    // Row query of the reader
    // ------------------------------------------------------------------
    // The row is selected first and the slot and window last, because the
    // reader's window flag is heavily loaded and its read feeds the bank
    // read enable.
    for (genvar side = 0; side < 2; side++) begin : g_read
        logic [2*SLOTS-1:0] group_way;

        for (genvar group = 0; group < 2 * SLOTS; group++) begin : g_group
            logic [MAX_ROWS-1:0] rows;

            assign rows             = way_table[(2 * group + side) * MAX_ROWS +: MAX_ROWS];
            assign group_way[group] = rows[read_row];
        end

        assign read_resolved[side] = resolved(progress_valid[read_slot], progress_key[read_slot],
                                              read_window, read_row, 1'(side));
        assign read_way[side]      = group_way[{read_slot, read_window}];
    end

    // ------------------------------------------------------------------
    // Locks of one set
    // ------------------------------------------------------------------
    // Every resolved line of a job in a slot is locked until the slot is
    // freed. A window holds at most one line of a set, found from the row
    // offset of the set's row and the side of the set's line bit.
    logic [2*SLOTS-1:0] holder_match;
    logic [2*SLOTS-1:0] holder_way;

    for (genvar holder = 0; holder < 2 * SLOTS; holder++) begin : g_holder
        localparam int SLOT   = holder / 2;
        localparam int WINDOW = holder % 2;

        window_lines_t lines;
        logic [5:0]    offset;
        logic          side;
        logic          present;

        assign lines   = slot_lines[SLOT][WINDOW];
        assign offset  = lock_set[6:1] - lines.set_row[5:0];
        assign side    = lock_set[0] ^ lines.first_line[0];
        assign present = slot_valid[SLOT] & ((WINDOW == 0) | slot_bipred[SLOT])
                       & (~side | lines.two_lines)
                       & ~offset[5] & (offset[4:0] <= lines.last_offset);

        assign holder_match[holder] = present & resolved(progress_valid[SLOT], progress_key[SLOT],
                                                         1'(WINDOW), offset[4:0], side);
        assign holder_way[holder]   = side ? way_table[table_index(SLOT_BITS'(SLOT), 1'(WINDOW), 1'b1, offset[4:0])]
                                           : way_table[table_index(SLOT_BITS'(SLOT), 1'(WINDOW), 1'b0, offset[4:0])];
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        assign slot_locked[slot][0] = |(holder_match[2*slot +: 2] & ~holder_way[2*slot +: 2]);
        assign slot_locked[slot][1] = |(holder_match[2*slot +: 2] & holder_way[2*slot +: 2]);
    end

    assign slot_recorded = progress_valid;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(record_valid && !record_pending))
                else $error("cache_lock_table: way written with its group gate closed");
        end
    end

endmodule
