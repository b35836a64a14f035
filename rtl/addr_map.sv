// ---------------------------------------------------------------------------
// addr_map.sv : reference index to window and cache jobs
// ---------------------------------------------------------------------------
module addr_map
    import ardara_pkg::*;
(
    input logic              clk,
    input logic              rst_n,
    input logic              mb_valid,
    output logic             mb_ready,
    input logic              mb_sop,
    input logic              mb_eop,
    input logic              mb_new_slice,
    input logic [63:0]       mb_data,
    output logic             slice_swap,
    input slice_params_t     active_params,
    output logic             list_read,
    output logic [4:0]       list_index0,
    output logic [4:0]       list_index1,
    input list_entry_t       list_entry0,
    input list_entry_t       list_entry1,
    input logic              luma_job_ready,
    input logic              chroma_job_ready,
    output logic             job_wake,
    output logic             job_load,
    output cache_job_t       luma_job_next,
    output cache_job_t       chroma_job_next,
    output logic             luma_part_valid,
    input logic              luma_part_ready,
    output part_info_t       luma_part,
    output logic             chroma_part_valid,
    input logic              chroma_part_ready,
    output part_info_t       chroma_part,
    output logic             idle,
    output logic             busy
);

    // ------------------------------------------------------------------
    // Packet words
    // ------------------------------------------------------------------
    logic        in_packet;
    logic [7:0]  mb_x;
    logic [7:0]  mb_y;
    logic        has_a;
    logic        has_b;
    logic [28:0] word_a;
    logic        last_partition;

    logic        full;
    logic        fire;
    logic        word_is_b;
    logic        word_is_a;
    logic        take;

    assign full      = has_a & has_b;
    assign word_is_b = ~mb_sop & has_a & ~has_b;
    assign word_is_a = ~mb_sop & ~word_is_b;

    // A header or word A enters only when no complete partition is held.
    // Waiting for the partition to leave keeps the ready inputs of the
    // output streams off mb_ready and list_read, which reach cmd_in and the
    // list RAM addresses, at the cost of one idle cycle per partition.
    assign mb_ready    = word_is_b | ~full;
    assign take        = mb_valid & mb_ready;
    assign list_read   = take & word_is_a;
    assign list_index0 = mb_data[20:16];
    assign list_index1 = mb_data[28:24];
    assign slice_swap  = take & mb_sop & mb_new_slice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet      <= 1'b0;
            mb_x           <= 8'd0;
            mb_y           <= 8'd0;
            has_a          <= 1'b0;
            has_b          <= 1'b0;
            word_a         <= 29'd0;
            last_partition <= 1'b0;
        end else begin
            if (fire) begin
                has_a <= 1'b0;
                has_b <= 1'b0;
            end
            if (take) begin
                if (mb_sop) begin
                    in_packet <= ~mb_eop;
                    mb_x      <= mb_data[7:0];
                    mb_y      <= mb_data[15:8];
                    has_a     <= 1'b0;
                    has_b     <= 1'b0;
                end else if (word_is_b) begin
                    in_packet      <= ~mb_eop;
                    has_b          <= 1'b1;
                    last_partition <= mb_eop;
                end else begin
                    in_packet <= ~mb_eop;
                    word_a    <= mb_data[28:0];
                    has_a     <= 1'b1;
                    has_b     <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Partition fields
    // ------------------------------------------------------------------
    logic [1:0]         x4;
    logic [1:0]         y4;
    logic [1:0]         width_code;
    logic [1:0]         height_code;
    logic               pred_l0;
    logic               pred_l1;
    logic [4:0]         ref_idx_l0;
    logic [4:0]         ref_idx_l1;

    assign x4          = word_a[1:0];
    assign y4          = word_a[3:2];
    assign width_code  = word_a[5:4];
    assign height_code = word_a[7:6];
    assign pred_l0     = word_a[8];
    assign pred_l1     = word_a[9];
    assign ref_idx_l0  = word_a[20:16];
    assign ref_idx_l1  = word_a[28:24];

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    logic bipred;
    logic list_a;
    logic error;
    logic frame_picture;
    logic current_bottom;

    assign bipred         = pred_l0 & pred_l1;
    assign list_a         = ~pred_l0;
    assign frame_picture  = (active_params.structure == STRUCTURE_FRAME);
    assign current_bottom = (active_params.structure == STRUCTURE_BOTTOM);

    assign error = (~pred_l0 & ~pred_l1) |
                   (pred_l1 & ~active_params.b_slice) |
                   (pred_l0 & ((ref_idx_l0 > active_params.active_l0_minus1) | ~list_entry0.valid)) |
                   (pred_l1 & ((ref_idx_l1 > active_params.active_l1_minus1) | ~list_entry1.valid));

    // ------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------
    // Coordinates are saturated to [-4096, 4064], so that a window and its
    // filter taps stay in the 13-bit range. A window past either bound lies
    // wholly outside any picture of up to 4064 samples, where every sample
    // is the edge sample, so the prediction does not change.
    function automatic logic signed [12:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd4064) begin
            return 13'sd4064;
        end else if (value < -18'sd4096) begin
            return -13'sd4096;
        end else begin
            return value[12:0];
        end
    endfunction

    // Window coordinates of one list. They are formed from word B as it is
    // taken and registered, so that the jobs and the first tag lookup of the
    // cache, which follow in the next cycle, only select among them. The
    // chroma rows are formed for a reference of either parity, because the
    // parity comes with the list entry in that same cycle.
    typedef struct packed {
        logic signed [12:0] luma_x0;
        logic signed [12:0] luma_y0;
        logic [1:0]         luma_frac_x;
        logic [1:0]         luma_frac_y;
        logic signed [12:0] chroma_x0;
        logic signed [12:0] chroma_y0;
        logic signed [12:0] chroma_y0_opposite;
        logic [2:0]         chroma_frac_x;
        logic [2:0]         chroma_frac_y;
        logic [2:0]         chroma_frac_y_opposite;
    } coordinates_t;

    // A field reference of the opposite parity offsets the vertical chroma
    // vector by -2 (current top field) or +2 (current bottom field) eighth
    // samples.
    function automatic coordinates_t window_coordinates(
        input logic [7:0]         mb_column,
        input logic [7:0]         mb_row,
        input logic [1:0]         x4_value,
        input logic [1:0]         y4_value,
        input logic signed [15:0] mv_x,
        input logic signed [15:0] mv_y,
        input logic               bottom_field
    );
        coordinates_t       coordinates;
        logic signed [17:0] mv_x_wide;
        logic signed [17:0] mv_y_wide;
        logic signed [17:0] mv_cy_opposite;
        logic signed [17:0] luma_x;
        logic signed [17:0] luma_y;
        logic signed [17:0] chroma_x;
        logic signed [17:0] chroma_y;
        logic signed [17:0] chroma_y_opposite;
        mv_x_wide         = {{2{mv_x[15]}}, mv_x};
        mv_y_wide         = {{2{mv_y[15]}}, mv_y};
        mv_cy_opposite    = bottom_field ? mv_y_wide + 18'sd2 : mv_y_wide - 18'sd2;
        luma_x            = $signed({6'd0, mb_column, 4'd0}) + $signed({14'd0, x4_value, 2'd0}) +
                            (mv_x_wide >>> 2) - 18'sd2;
        luma_y            = $signed({6'd0, mb_row, 4'd0}) + $signed({14'd0, y4_value, 2'd0}) +
                            (mv_y_wide >>> 2) - 18'sd2;
        chroma_x          = $signed({7'd0, mb_column, 3'd0}) + $signed({15'd0, x4_value, 1'b0}) + (mv_x_wide >>> 3);
        chroma_y          = $signed({7'd0, mb_row, 3'd0}) + $signed({15'd0, y4_value, 1'b0}) + (mv_y_wide >>> 3);
        chroma_y_opposite = $signed({7'd0, mb_row, 3'd0}) + $signed({15'd0, y4_value, 1'b0}) + (mv_cy_opposite >>> 3);

        coordinates.luma_x0                = saturate(luma_x);
        coordinates.luma_y0                = saturate(luma_y);
        coordinates.luma_frac_x            = mv_x[1:0];
        coordinates.luma_frac_y            = mv_y[1:0];
        coordinates.chroma_x0              = saturate(chroma_x);
        coordinates.chroma_y0              = saturate(chroma_y);
        coordinates.chroma_y0_opposite     = saturate(chroma_y_opposite);
        coordinates.chroma_frac_x          = mv_x[2:0];
        coordinates.chroma_frac_y          = mv_y[2:0];
        coordinates.chroma_frac_y_opposite = mv_cy_opposite[2:0];
        return coordinates;
    endfunction

    function automatic ref_window_t luma_window(
        input coordinates_t coordinates,
        input list_entry_t  entry,
        input logic         frame
    );
        ref_window_t window;
        window.store     = entry.store;
        window.structure = frame ? STRUCTURE_FRAME : (entry.bottom ? STRUCTURE_BOTTOM : STRUCTURE_TOP);
        window.x0        = coordinates.luma_x0;
        window.y0        = coordinates.luma_y0;
        window.frac_x    = {1'b0, coordinates.luma_frac_x};
        window.frac_y    = {1'b0, coordinates.luma_frac_y};
        return window;
    endfunction

    function automatic ref_window_t chroma_window(
        input coordinates_t coordinates,
        input list_entry_t  entry,
        input logic         frame,
        input logic         bottom_field
    );
        ref_window_t window;
        logic        opposite;
        opposite         = !frame && (entry.bottom != bottom_field);
        window.store     = entry.store;
        window.structure = frame ? STRUCTURE_FRAME : (entry.bottom ? STRUCTURE_BOTTOM : STRUCTURE_TOP);
        window.x0        = coordinates.chroma_x0;
        window.y0        = opposite ? coordinates.chroma_y0_opposite : coordinates.chroma_y0;
        window.frac_x    = coordinates.chroma_frac_x;
        window.frac_y    = opposite ? coordinates.chroma_frac_y_opposite : coordinates.chroma_frac_y;
        return window;
    endfunction

    coordinates_t coordinates_a;
    coordinates_t coordinates_b;
    list_entry_t  entry_a;
    ref_window_t  luma_window_a;
    ref_window_t  luma_window_b;
    ref_window_t  chroma_window_a;
    ref_window_t  chroma_window_b;

    // Window a takes the vectors of list_a, which word A has already given,
    // so no select of list_a lies on the coordinates after the edge.
    logic signed [15:0] mv_a_x;
    logic signed [15:0] mv_a_y;

    assign mv_a_x = list_a ? mb_data[47:32] : mb_data[15:0];
    assign mv_a_y = list_a ? mb_data[63:48] : mb_data[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coordinates_a <= '0;
            coordinates_b <= '0;
        end else if (take && word_is_b) begin
            coordinates_a <= window_coordinates(mb_x, mb_y, x4, y4, mv_a_x, mv_a_y, current_bottom);
            coordinates_b <= window_coordinates(mb_x, mb_y, x4, y4, mb_data[47:32], mb_data[63:48], current_bottom);
        end
    end

    assign entry_a = list_a ? list_entry1 : list_entry0;

    assign luma_window_a   = luma_window(coordinates_a, entry_a, frame_picture);
    assign luma_window_b   = bipred ? luma_window(coordinates_b, list_entry1, frame_picture) : '0;
    assign chroma_window_a = chroma_window(coordinates_a, entry_a, frame_picture, current_bottom);
    assign chroma_window_b = bipred ? chroma_window(coordinates_b, list_entry1, frame_picture, current_bottom) : '0;

    // ------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------
    logic [4:0]  luma_columns;
    logic [4:0]  luma_rows;
    logic [11:0] luma_pic_width;
    logic [11:0] luma_pic_height;
    logic [11:0] chroma_pic_height;

    assign luma_columns      = (width_code == 2'd0) ? 5'd4 : (width_code == 2'd1) ? 5'd8 : 5'd16;
    assign luma_rows         = (height_code == 2'd0) ? 5'd4 : (height_code == 2'd1) ? 5'd8 : 5'd16;
    assign luma_pic_width    = {active_params.width_mbs, 4'd0};
    assign luma_pic_height   = frame_picture ? {active_params.height_mbs, 4'd0} :
                                               {1'b0, active_params.height_mbs, 3'd0};
    assign chroma_pic_height = frame_picture ? {1'b0, active_params.height_mbs, 3'd0} :
                                               {2'b00, active_params.height_mbs, 2'd0};

    always_comb begin
        luma_job_next.bipred     = bipred;
        luma_job_next.list_a     = list_a;
        luma_job_next.window_a   = luma_window_a;
        luma_job_next.window_b   = luma_window_b;
        luma_job_next.columns    = luma_columns;
        luma_job_next.rows       = luma_rows;
        luma_job_next.pic_width  = luma_pic_width;
        luma_job_next.pic_height = luma_pic_height;
        luma_job_next.stride64   = active_params.stride64;

        chroma_job_next.bipred     = bipred;
        chroma_job_next.list_a     = list_a;
        chroma_job_next.window_a   = chroma_window_a;
        chroma_job_next.window_b   = chroma_window_b;
        chroma_job_next.columns    = {1'b0, luma_columns[4:1]};
        chroma_job_next.rows       = {1'b0, luma_rows[4:1]};
        chroma_job_next.pic_width  = {1'b0, active_params.width_mbs, 3'd0};
        chroma_job_next.pic_height = chroma_pic_height;
        chroma_job_next.stride64   = active_params.stride64;
    end

    // ------------------------------------------------------------------
    // Weights
    // ------------------------------------------------------------------
    // Default weighting: weights 1 and 1, log2_denom 0, offsets 0
    localparam component_weights_t DEFAULT_WEIGHTS = {3'd0, 9'sd1, 9'sd1, 8'sd0, 8'sd0};

    logic               explicit_mode;
    logic               implicit_bipred;
    logic               explicit_single;
    weights_t           weights_a;
    weights_t           weights_l0;
    weights_t           weights_l1;
    component_weights_t luma_weights;
    component_weights_t cb_weights;
    component_weights_t cr_weights;

    assign explicit_mode   = (active_params.weighting == WEIGHTING_EXPLICIT);
    // A P slice never reaches implicit_bipred, because list 1 there is an
    // error.
    assign implicit_bipred = (active_params.weighting == WEIGHTING_IMPLICIT) & bipred & ~error;
    assign explicit_single = explicit_mode & ~bipred & ~error;
    assign weights_l0      = list_entry0.weights;
    assign weights_l1      = list_entry1.weights;
    assign weights_a       = entry_a.weights;

    always_comb begin
        luma_weights = DEFAULT_WEIGHTS;
        cb_weights   = DEFAULT_WEIGHTS;
        cr_weights   = DEFAULT_WEIGHTS;
        if (explicit_mode && !error) begin
            luma_weights.log2_denom = active_params.luma_log2_denom;
            cb_weights.log2_denom   = active_params.chroma_log2_denom;
            cr_weights.log2_denom   = active_params.chroma_log2_denom;
            if (bipred) begin
                luma_weights.weight0 = weights_l0.luma_weight;
                luma_weights.weight1 = weights_l1.luma_weight;
                luma_weights.offset0 = weights_l0.luma_offset;
                luma_weights.offset1 = weights_l1.luma_offset;
                cb_weights.weight0   = weights_l0.cb_weight;
                cb_weights.weight1   = weights_l1.cb_weight;
                cb_weights.offset0   = weights_l0.cb_offset;
                cb_weights.offset1   = weights_l1.cb_offset;
                cr_weights.weight0   = weights_l0.cr_weight;
                cr_weights.weight1   = weights_l1.cr_weight;
                cr_weights.offset0   = weights_l0.cr_offset;
                cr_weights.offset1   = weights_l1.cr_offset;
            end else begin
                luma_weights.weight0 = weights_a.luma_weight;
                luma_weights.weight1 = 9'sd0;
                luma_weights.offset0 = weights_a.luma_offset;
                cb_weights.weight0   = weights_a.cb_weight;
                cb_weights.weight1   = 9'sd0;
                cb_weights.offset0   = weights_a.cb_offset;
                cr_weights.weight0   = weights_a.cr_weight;
                cr_weights.weight1   = 9'sd0;
                cr_weights.offset0   = weights_a.cr_offset;
            end
        end
    end

    // ------------------------------------------------------------------
    // Parts
    // ------------------------------------------------------------------
    part_info_t luma_part_next;
    part_info_t chroma_part_next;

    always_comb begin
        luma_part_next.mb_last         = last_partition;
        luma_part_next.error           = error;
        luma_part_next.constant        = error;
        luma_part_next.x4              = x4;
        luma_part_next.y4              = y4;
        luma_part_next.width_code      = width_code;
        luma_part_next.height_code     = height_code;
        luma_part_next.bipred          = bipred;
        luma_part_next.list_a          = list_a;
        luma_part_next.explicit_single = explicit_single;
        luma_part_next.weights_first   = luma_weights;
        luma_part_next.weights_second  = '0;

        chroma_part_next                = luma_part_next;
        chroma_part_next.weights_first  = cb_weights;
        chroma_part_next.weights_second = cr_weights;
    end

    // ------------------------------------------------------------------
    // Implicit weights
    // ------------------------------------------------------------------
    logic [50:0]       order_bits0;
    logic [50:0]       order_bits1;
    logic              implicit_active;
    logic              implicit_done;
    logic signed [8:0] implicit_weight0;
    logic signed [8:0] implicit_weight1;

    // In implicit mode an entry's weights field holds its order count.
    assign order_bits0 = list_entry0.weights;
    assign order_bits1 = list_entry1.weights;

    map_implicit_weights u_implicit (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (fire & implicit_bipred),
        .current_poc (active_params.poc),
        .poc0        (order_bits0[15:0]),
        .poc1        (order_bits1[15:0]),
        .long_term0  (list_entry0.long_term),
        .long_term1  (list_entry1.long_term),
        .active      (implicit_active),
        .done        (implicit_done),
        .weight0     (implicit_weight0),
        .weight1     (implicit_weight1)
    );

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------
    logic part_waiting;
    logic jobs_free;
    logic parts_free;

    assign jobs_free  = luma_job_ready & chroma_job_ready;
    assign parts_free = (~luma_part_valid | luma_part_ready) & (~chroma_part_valid | chroma_part_ready) & ~part_waiting;
    assign fire       = full & jobs_free & parts_free;

    // The cache takes luma_job_next and chroma_job_next into its job slots
    // at job_load and starts the first tag lookup in that cycle. has_b is
    // the same as full, and opens the cache gate for that cycle.
    assign job_load = fire & ~error;
    assign job_wake = has_b;

    // The parts of an implicit bi-predicted partition wait in their
    // registers until the weights are ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_part_valid   <= 1'b0;
            chroma_part_valid <= 1'b0;
            luma_part         <= '0;
            chroma_part       <= '0;
            part_waiting      <= 1'b0;
        end else begin
            if (fire) begin
                luma_part         <= luma_part_next;
                chroma_part       <= chroma_part_next;
                luma_part_valid   <= ~implicit_bipred;
                chroma_part_valid <= ~implicit_bipred;
                part_waiting      <= implicit_bipred;
            end else if (implicit_done) begin
                luma_part.weights_first.log2_denom   <= 3'd5;
                luma_part.weights_first.weight0      <= implicit_weight0;
                luma_part.weights_first.weight1      <= implicit_weight1;
                chroma_part.weights_first.log2_denom  <= 3'd5;
                chroma_part.weights_first.weight0     <= implicit_weight0;
                chroma_part.weights_first.weight1     <= implicit_weight1;
                chroma_part.weights_second.log2_denom <= 3'd5;
                chroma_part.weights_second.weight0    <= implicit_weight0;
                chroma_part.weights_second.weight1    <= implicit_weight1;
                luma_part_valid   <= 1'b1;
                chroma_part_valid <= 1'b1;
                part_waiting      <= 1'b0;
            end else begin
                if (luma_part_ready) begin
                    luma_part_valid <= 1'b0;
                end
                if (chroma_part_ready) begin
                    chroma_part_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------
    assign busy = has_a | luma_part_valid | chroma_part_valid |
                  part_waiting | implicit_active;
    assign idle = ~busy & ~in_packet;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(has_b && !has_a))
                else $error("addr_map: word B held without word A");
        end
    end

endmodule
