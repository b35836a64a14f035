// ---------------------------------------------------------------------------
// dp_part_sequencer.sv : row queue and word order of one component
// ---------------------------------------------------------------------------
module dp_part_sequencer
    import ardara_pkg::*;
#(
    parameter int COLUMNS   = 4,
    parameter int PLANES    = 1,
    parameter int CHROMA    = 0,
    parameter int IN_FLIGHT = 7,
    parameter int DEPTH     = 10,
    parameter int WAITING   = 1
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // Partitions
    input  logic                        part_valid,
    output logic                        part_ready,
    input  part_info_t                  part,

    // Interpolated rows
    input  logic                        sample_valid,
    input  logic                        sample_error,
    input  logic [PLANES*COLUMNS*8-1:0] sample_row,
    output logic                        accept,

    // Word offered to the weighting pipeline
    output logic                        word_valid,
    input  logic                        word_grant,
    output logic [3:0][7:0]             word_first,
    output logic [3:0][7:0]             word_second,
    output component_weights_t          word_weights,
    output logic                        word_bipred,
    output logic                        word_weighted,
    output logic [6:0]                  word_address,
    output logic [3:0]                  word_mask,
    output logic                        word_error,
    output logic                        word_mb_last,

    // Macroblock boundary
    output logic                        finished,
    input  logic                        mb_end_issued,
    output logic                        busy
);

    localparam int ROW_BITS   = PLANES * COLUMNS * 8;
    localparam int MAX_ROWS   = (CHROMA != 0) ? 8 : 16;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------
    // Row queue
    // ------------------------------------------------------------------
    logic                  queue_pop;
    logic [ROW_BITS:0]     queue_head;
    logic                  queue_not_empty;
    logic [COUNT_BITS-1:0] queue_count;
    logic [COUNT_BITS:0]   count_next;

    dp_fifo #(
        .WIDTH (ROW_BITS + 1),
        .DEPTH (DEPTH)
    ) u_row_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (sample_valid),
        .push_data ({sample_error, sample_row}),
        .pop       (queue_pop),
        .head      (queue_head),
        .not_empty (queue_not_empty),
        .count     (queue_count)
    );

    // The interpolators never stall, so accept is raised only while the
    // queue has room for every read that may still be in the aligner and
    // interpolator, plus the read of the next cycle.
    always_comb begin
        count_next = {1'b0, queue_count};
        if (sample_valid && !queue_pop) begin
            count_next = count_next + (COUNT_BITS+1)'(1);
        end
        if (queue_pop && !sample_valid) begin
            count_next = count_next - (COUNT_BITS+1)'(1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b1;
        end else begin
            accept <= (32'(count_next) + IN_FLIGHT) <= DEPTH;
        end
    end

    // ------------------------------------------------------------------
    // Partition state
    // ------------------------------------------------------------------
    part_info_t part_held;
    logic       have_part;
    logic       collecting;
    logic [2:0] strip;
    logic [3:0] row;
    logic [1:0] step;

    // ------------------------------------------------------------------
    // Waiting partitions
    // ------------------------------------------------------------------
    // Partitions wait here behind the one being sequenced, so that the
    // mapper can hand the cache the jobs of later partitions to look up.
    logic                                waiting_valid;
    logic                                waiting_ready;
    part_info_t                          waiting_part;
    logic [$clog2(WAITING+1)-1:0]        waiting_count;

    assign part_ready    = waiting_count != ($clog2(WAITING+1))'(WAITING);
    assign waiting_ready = ~have_part & ~finished;

    dp_fifo #(
        .WIDTH ($bits(part_info_t)),
        .DEPTH (WAITING)
    ) u_waiting (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (part_valid & part_ready),
        .push_data (part),
        .pop       (waiting_valid & waiting_ready),
        .head      (waiting_part),
        .not_empty (waiting_valid),
        .count     (waiting_count)
    );

    // Geometry
    logic [4:0] width;
    logic [4:0] height;
    logic [3:0] x_start;
    logic [3:0] y_start;
    logic [5:0] strip_start;
    logic [5:0] remaining;
    logic       last_strip;
    logic [5:0] strip_columns;
    logic [3:0] first_column;
    logic [1:0] offset;
    logic       two_words;
    logic       last_row;
    logic       word_index;
    logic       plane;
    logic       last_step;
    logic [3:0] line;

    always_comb begin
        if (CHROMA != 0) begin
            width   = 5'd2 << part_held.width_code;
            height  = 5'd2 << part_held.height_code;
            x_start = {1'b0, part_held.x4, 1'b0};
            y_start = {1'b0, part_held.y4, 1'b0};
        end else begin
            width   = 5'd4 << part_held.width_code;
            height  = 5'd4 << part_held.height_code;
            x_start = {part_held.x4, 2'b00};
            y_start = {part_held.y4, 2'b00};
        end
        strip_start   = 6'(strip * COLUMNS);
        remaining     = {1'b0, width} - strip_start;
        last_strip    = remaining <= 6'(COLUMNS);
        strip_columns = last_strip ? remaining : 6'(COLUMNS);
        first_column  = x_start + strip_start[3:0];
        offset        = first_column[1:0];
        two_words     = ({4'd0, offset} + strip_columns) > 6'd4;
        last_row      = {1'b0, row} == height - 5'd1;
        line          = y_start + row;
        if (PLANES == 2) begin
            word_index = two_words & step[0];
            plane      = two_words ? step[1] : step[0];
            last_step  = two_words ? (step == 2'd3) : (step == 2'd1);
        end else begin
            word_index = two_words & step[0];
            plane      = 1'b0;
            last_step  = two_words ? (step == 2'd1) : (step == 2'd0);
        end
    end

    // ------------------------------------------------------------------
    // List 0 strip buffer
    // ------------------------------------------------------------------
    logic [MAX_ROWS-1:0][ROW_BITS:0] strip_buffer;
    logic [ROW_BITS:0]               held_row;
    logic                            collect_write;

    assign collect_write = have_part & collecting & queue_not_empty;
    assign held_row      = strip_buffer[row[$clog2(MAX_ROWS)-1:0]];

    always_ff @(posedge clk) begin
        if (collect_write) begin
            strip_buffer[row[$clog2(MAX_ROWS)-1:0]] <= queue_head;
        end
    end

    // ------------------------------------------------------------------
    // Word formation
    // ------------------------------------------------------------------
    logic constant;
    logic bipred;

    assign constant = part_held.constant;
    assign bipred   = part_held.bipred & ~constant;

    always_comb begin
        logic [COLUMNS-1:0][7:0] newest;
        logic [COLUMNS-1:0][7:0] oldest;
        int                      sample;
        newest = queue_head[plane * COLUMNS * 8 +: COLUMNS * 8];
        oldest = held_row[plane * COLUMNS * 8 +: COLUMNS * 8];
        for (int b = 0; b < 4; b++) begin
            sample         = 4 * int'(word_index) + b - int'(offset);
            word_mask[b]   = (sample >= 0) && (sample < int'(strip_columns));
            word_first[b]  = 8'd128;
            word_second[b] = 8'd128;
            for (int j = 0; j < COLUMNS; j++) begin
                if (sample == j && !constant) begin
                    word_first[b]  = bipred ? oldest[j] : newest[j];
                    word_second[b] = newest[j];
                end
            end
        end
    end

    always_comb begin
        if (CHROMA != 0) begin
            word_address = 7'd64 + {2'b00, plane, line[2:0], 1'b0} + {6'd0, first_column[2]} + {6'd0, word_index};
        end else begin
            word_address = {1'b0, line, first_column[3:2]} + {6'd0, word_index};
        end
    end

    assign word_valid    = have_part & ~collecting & (constant | queue_not_empty);
    assign word_weights  = plane ? part_held.weights_second : part_held.weights_first;
    assign word_bipred   = bipred;
    assign word_weighted = part_held.explicit_single & ~constant & ~part_held.bipred;
    assign word_error    = part_held.error | (~constant & (queue_head[ROW_BITS] | (bipred & held_row[ROW_BITS])));
    assign word_mb_last  = part_held.mb_last & last_strip & last_row & last_step;
    assign queue_pop     = collect_write | (word_grant & last_step & ~constant);

    // ------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------
    logic part_done;

    assign part_done = word_grant & last_step & last_row & last_strip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_part  <= 1'b0;
            finished   <= 1'b0;
            collecting <= 1'b0;
            strip      <= 3'd0;
            row        <= 4'd0;
            step       <= 2'd0;
        end else begin
            finished <= (finished | (part_done & part_held.mb_last)) & ~mb_end_issued;
            if (waiting_valid && waiting_ready) begin
                have_part  <= 1'b1;
                collecting <= waiting_part.bipred & ~waiting_part.constant;
                strip      <= 3'd0;
                row        <= 4'd0;
                step       <= 2'd0;
            end else if (collect_write) begin
                if (last_row) begin
                    row        <= 4'd0;
                    collecting <= 1'b0;
                end else begin
                    row <= row + 4'd1;
                end
            end else if (word_grant) begin
                if (last_step) begin
                    step <= 2'd0;
                    if (last_row) begin
                        row <= 4'd0;
                        if (last_strip) begin
                            have_part <= 1'b0;
                        end else begin
                            strip      <= strip + 3'd1;
                            collecting <= bipred;
                        end
                    end else begin
                        row <= row + 4'd1;
                    end
                end else begin
                    step <= step + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (waiting_valid && waiting_ready) begin
            part_held <= waiting_part;
        end
    end

    assign busy = have_part | finished | queue_not_empty | waiting_valid;

endmodule
