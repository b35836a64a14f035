// ---------------------------------------------------------------------------
// list_builder.sv : frame stores, reference lists and list RAMs
// ---------------------------------------------------------------------------
module list_builder
    import ardara_pkg::*;
(
    input logic               clk,
    input logic               rst_n,
    input logic               cfg_valid,
    output logic              cfg_ready,
    input logic               cfg_sop,
    input logic               cfg_eop,
    input logic [63:0]        cfg_data,
    output logic              slice_built,
    input logic               slice_swap,
    output slice_params_t     active_params,
    input logic               list_read,
    input logic [4:0]         list_index0,
    input logic [4:0]         list_index1,
    output list_entry_t       list_entry0,
    output list_entry_t       list_entry1,
    output logic [15:0][25:0] store_luma_base64,
    output logic [15:0][25:0] store_chroma_base64,
    output logic              inval_valid,
    output logic [3:0]        inval_store,
    input logic               inval_done,
    input logic               pipeline_idle,
    output logic              busy
);

    typedef enum logic [3:0] {
        STATE_WAIT,
        STATE_WEIGHT,
        STATE_BUILD_START,
        STATE_BUILD_SORT,
        STATE_BUILD_WALK,
        STATE_MODIFY_SUM,
        STATE_MODIFY_WRAP,
        STATE_MODIFY_PICNUM,
        STATE_MODIFY_START,
        STATE_MODIFY_SEARCH,
        STATE_MODIFY_SHIFT,
        STATE_MODIFY_COMPACT,
        STATE_WRITE_LISTS,
        STATE_UPDATE_IDLE,
        STATE_UPDATE_INVALIDATE,
        STATE_UPDATE_RELEASE
    } state_t;

    // Working list entry: {valid, store[3:0], bottom, long_term}
    localparam int ENTRY_VALID = 6;

    state_t state;

    // ------------------------------------------------------------------
    // Configuration words
    // ------------------------------------------------------------------
    logic [3:0]    packet_type;
    logic [5:0]    payload_index;
    logic [3:0]    update_store;
    slice_params_t pending_params;
    logic [3:0]    pending_log2_max_frame_num_minus4;
    logic [15:0]   pending_frame_num;
    logic          slice_pending;
    logic          slice_pending_next;
    logic          slice_built_q;

    logic          cfg_take;
    logic          payload_word;
    logic [3:0]    word_type;
    logic          store_base_word;
    logic          weight_word;
    logic          pending_write;

    assign cfg_take        = cfg_valid & cfg_ready;
    assign payload_word    = ~cfg_sop;
    assign word_type       = cfg_sop ? cfg_data[63:60] : packet_type;
    assign store_base_word = payload_word & (packet_type == PACKET_STORE) & (payload_index == 6'd2);
    assign weight_word     = payload_word & (packet_type == PACKET_WEIGHTS) &
                             (pending_params.weighting == WEIGHTING_EXPLICIT);

    // Words wait while a list RAM write is pending, because that write
    // still reads the store table and the slice parameters. A weight word
    // is taken in its own state, after its entry index is registered. The
    // plane-base word of a store update is held until its invalidation is
    // done, so no later macroblock can pass the update.
    assign cfg_ready = ((state == STATE_WAIT) & ~pending_write & ~store_base_word & ~weight_word) |
                       (state == STATE_WEIGHT) | (state == STATE_UPDATE_RELEASE);

    // ------------------------------------------------------------------
    // Pending slice
    // ------------------------------------------------------------------
    logic        frame_picture;
    logic        current_bottom;
    logic [3:0]  log2_max_frame_num;
    logic [16:0] max_frame_num;
    logic [18:0] max_pic_num;
    logic [18:0] current_pic_num;

    assign frame_picture      = (pending_params.structure == STRUCTURE_FRAME);
    assign current_bottom     = (pending_params.structure == STRUCTURE_BOTTOM);
    assign log2_max_frame_num = (pending_log2_max_frame_num_minus4 > 4'd12) ? 4'd12 : pending_log2_max_frame_num_minus4;
    assign max_frame_num      = 17'd16 << log2_max_frame_num;
    assign max_pic_num        = frame_picture ? {2'b00, max_frame_num} : {1'b0, max_frame_num, 1'b0};
    assign current_pic_num    = frame_picture ? {3'b000, pending_frame_num} : {2'b00, pending_frame_num, 1'b1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_type                       <= 4'd0;
            payload_index                     <= 6'd0;
            pending_params                    <= '0;
            pending_log2_max_frame_num_minus4 <= 4'd0;
            pending_frame_num                 <= 16'd0;
            update_store                      <= 4'd0;
        end else if (cfg_take) begin
            if (cfg_sop) begin
                packet_type   <= cfg_data[63:60];
                payload_index <= 6'd0;
            end else if (payload_index != 6'd63) begin
                payload_index <= payload_index + 6'd1;
            end

            if (payload_word && packet_type == PACKET_SLICE) begin
                case (payload_index)
                    6'd0: begin
                        pending_params.structure          <= cfg_data[1:0];
                        pending_params.b_slice            <= cfg_data[2];
                        pending_params.weighting          <= cfg_data[4:3];
                        pending_params.active_l0_minus1   <= cfg_data[12:8];
                        pending_params.active_l1_minus1   <= cfg_data[20:16];
                        pending_params.luma_log2_denom    <= cfg_data[26:24];
                        pending_params.chroma_log2_denom  <= cfg_data[30:28];
                        pending_log2_max_frame_num_minus4 <= cfg_data[35:32];
                        pending_frame_num                 <= cfg_data[63:48];
                    end
                    6'd1: begin
                        pending_params.poc <= cfg_data[15:0];
                    end
                    6'd2: begin
                        pending_params.width_mbs  <= cfg_data[7:0];
                        pending_params.height_mbs <= cfg_data[15:8];
                        pending_params.stride64   <= cfg_data[31:22];
                    end
                    default: begin
                    end
                endcase
            end

            if (payload_word && packet_type == PACKET_STORE && payload_index == 6'd0) begin
                update_store <= cfg_data[3:0];
            end
        end
    end

    // slice_built falls in the cycle after any configuration word is taken
    // while a slice is pending, so cmd_in never releases the slice's first
    // macroblock on a stale value.
    assign slice_pending_next = (cfg_take & cfg_sop & (cfg_data[63:60] == PACKET_SLICE)) |
                                (slice_pending & ~slice_swap);

    logic [1:0] written;
    logic       active_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_pending <= 1'b0;
            slice_built_q <= 1'b1;
            active_half   <= 1'b0;
            active_params <= '0;
        end else begin
            slice_pending <= slice_pending_next;
            slice_built_q <= ~slice_pending_next | ((state == STATE_WAIT) & ~pending_write & ~cfg_take);
            if (slice_swap) begin
                active_half   <= ~active_half;
                active_params <= pending_params;
            end
        end
    end

    assign slice_built = slice_built_q;

    // ------------------------------------------------------------------
    // Frame stores
    // ------------------------------------------------------------------
    logic               store_write_marking;
    logic               store_write_order;
    logic               store_write_bases;
    logic [3:0]         store_write_index;
    logic [3:0]         store_select;
    logic [1:0]         store_marking;
    logic               store_top_used;
    logic               store_bottom_used;
    logic [15:0]        store_frame_num;
    logic [15:0]        store_long_term_frame_idx;
    logic signed [15:0] store_top_poc;
    logic signed [15:0] store_bottom_poc;

    assign store_write_marking = (state == STATE_WAIT) & cfg_take & payload_word &
                                 (packet_type == PACKET_STORE) & (payload_index == 6'd0);
    assign store_write_order   = (state == STATE_WAIT) & cfg_take & payload_word &
                                 (packet_type == PACKET_STORE) & (payload_index == 6'd1);
    assign store_write_bases   = (state == STATE_UPDATE_IDLE) & pipeline_idle;
    assign store_write_index   = store_write_marking ? cfg_data[3:0] : update_store;

    // Marking and order counts are read only by this unit, so they are
    // written at once. The plane bases wait for the pipeline to drain.
    list_stores u_stores (
        .clk                 (clk),
        .rst_n               (rst_n),
        .write_marking       (store_write_marking),
        .write_order         (store_write_order),
        .write_bases         (store_write_bases),
        .write_store         (store_write_index),
        .write_data          (cfg_data),
        .select              (store_select),
        .marking             (store_marking),
        .top_used            (store_top_used),
        .bottom_used         (store_bottom_used),
        .frame_num           (store_frame_num),
        .long_term_frame_idx (store_long_term_frame_idx),
        .top_poc             (store_top_poc),
        .bottom_poc          (store_bottom_poc),
        .luma_base64         (store_luma_base64),
        .chroma_base64       (store_chroma_base64)
    );

    // ------------------------------------------------------------------
    // Store order
    // ------------------------------------------------------------------
    logic             sort_start;
    logic [3:0]       sort_select;
    logic             sort_done;
    logic [15:0][5:0] order;
    logic [4:0]       count_all;
    logic [4:0]       count_short;
    logic [4:0]       count_before;

    assign sort_start = (state == STATE_BUILD_START) & ~pending_write;

    list_sort u_sort (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (sort_start),
        .frame_picture       (frame_picture),
        .b_slice             (pending_params.b_slice),
        .current_frame_num   (pending_frame_num),
        .max_frame_num       (max_frame_num),
        .current_poc         (pending_params.poc),
        .select              (sort_select),
        .marking             (store_marking),
        .top_used            (store_top_used),
        .bottom_used         (store_bottom_used),
        .frame_num           (store_frame_num),
        .long_term_frame_idx (store_long_term_frame_idx),
        .top_poc             (store_top_poc),
        .bottom_poc          (store_bottom_poc),
        .done                (sort_done),
        .order               (order),
        .count_all           (count_all),
        .count_short         (count_short),
        .count_before        (count_before)
    );

    // Position in the sorted stores of entry k of a frame list. A B slice
    // reverses the stores before the current picture in list 0 and puts
    // them after the later stores in list 1.
    function automatic logic [3:0] order_position(
        input logic       list,
        input logic [4:0] k,
        input logic       b_slice,
        input logic [4:0] n_short,
        input logic [4:0] n_before
    );
        logic [4:0] position;
        if (!b_slice || k >= n_short) begin
            position = k;
        end else if (!list) begin
            position = (k < n_before) ? (n_before - 5'd1 - k) : k;
        end else begin
            position = (k < n_short - n_before) ? (n_before + k) : (n_short - 5'd1 - k);
        end
        return position[3:0];
    endfunction

    // ------------------------------------------------------------------
    // Working lists
    // ------------------------------------------------------------------
    // Entry 32 is the extra place that a modification uses before the
    // list is cut back to its active length. Both lists are read at one
    // registered index, set by each state one cycle ahead.
    logic [32:0][6:0] work0;
    logic [32:0][6:0] work1;

    logic [5:0] read_index;
    logic [5:0] read_index_next;
    logic [6:0] read0_entry;
    logic [6:0] read1_entry;
    logic       work_clear;
    logic       work_swap;
    logic       work_write;
    logic       work_write_list;
    logic [5:0] work_write_index;
    logic [6:0] work_write_entry;

    assign read0_entry = work0[read_index];
    assign read1_entry = work1[read_index];

    for (genvar position = 0; position < 33; position++) begin : g_work
        logic       load0;
        logic       load1;
        logic [6:0] next0;
        logic [6:0] next1;
        logic       swap;
        logic [6:0] swapped;

        // Entries 0 and 1 of list 1 can also trade places.
        if (position < 2) begin : g_swap
            assign swap    = work_swap;
            assign swapped = work1[1 - position];
        end else begin : g_fixed
            assign swap    = 1'b0;
            assign swapped = 7'd0;
        end

        always_comb begin
            load0 = work_clear | (work_write & ~work_write_list & (work_write_index == position));
            load1 = work_clear | swap | (work_write & work_write_list & (work_write_index == position));
            next0 = work_clear ? 7'd0 : work_write_entry;
            next1 = work_clear ? 7'd0 : (swap ? swapped : work_write_entry);
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                work0[position] <= 7'd0;
            end else if (load0) begin
                work0[position] <= next0;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                work1[position] <= 7'd0;
            end else if (load1) begin
                work1[position] <= next1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Initial lists
    // ------------------------------------------------------------------
    logic       walk_list;
    logic       walk_long;
    logic [4:0] walk_same;
    logic [4:0] walk_opposite;
    logic       walk_same_done;
    logic       walk_opposite_done;
    logic       walk_want_opposite;
    logic [5:0] walk_count;

    logic [4:0] walk_pointer;
    logic [4:0] walk_end;
    logic       walk_at_end;
    logic       walk_other_done;
    logic [5:0] walk_candidate;
    logic       walk_bottom;
    logic       walk_has;
    logic       walk_entry_long;
    logic [6:0] walk_entry;
    logic       walk_emit;

    assign walk_pointer    = walk_want_opposite ? walk_opposite : walk_same;
    assign walk_end        = (frame_picture | walk_long) ? count_all : count_short;
    assign walk_at_end     = (walk_pointer == walk_end);
    assign walk_other_done = walk_want_opposite ? walk_same_done : walk_opposite_done;
    assign walk_candidate  = order[order_position(walk_list, walk_pointer, pending_params.b_slice,
                                                  count_short, count_before)];
    assign walk_bottom     = ~frame_picture & (walk_want_opposite ^ current_bottom);
    assign walk_has        = frame_picture | (walk_bottom ? walk_candidate[0] : walk_candidate[1]);
    assign walk_entry_long = frame_picture ? (walk_pointer >= count_short) : walk_long;
    assign walk_entry      = {1'b1, walk_candidate[5:2], walk_bottom, walk_entry_long};
    assign walk_emit       = (state == STATE_BUILD_WALK) & ~walk_at_end & walk_has;

    // ------------------------------------------------------------------
    // Modification commands
    // ------------------------------------------------------------------
    logic [1:0]         modify_idc;
    logic               modify_list;
    logic [15:0]        modify_value;
    logic               modify_last;
    logic               modify_long;
    logic               modify_bottom;
    logic signed [18:0] modify_number;
    logic [6:0]         modify_entry;
    logic [17:0]        pred0;
    logic [17:0]        pred1;
    logic [5:0]         ref_idx0;
    logic [5:0]         ref_idx1;
    logic [5:0]         shift_index;
    logic [5:0]         compact_write;

    logic [17:0]        modify_pred;
    logic [5:0]         modify_ref_idx;
    logic [5:0]         modify_active;
    logic               modify_skip;
    logic signed [18:0] modify_delta;
    logic signed [18:0] modify_wrapped;
    logic signed [18:0] modify_frame_wrap;
    logic signed [18:0] modify_unwrapped;
    logic [6:0]         modify_read_entry;

    assign modify_pred    = modify_list ? pred1 : pred0;
    assign modify_ref_idx = modify_list ? ref_idx1 : ref_idx0;
    assign modify_active  = {1'b0, modify_list ? pending_params.active_l1_minus1 : pending_params.active_l0_minus1};
    assign modify_skip    = (modify_idc == 2'd3) | (modify_list & ~pending_params.b_slice) |
                            (modify_ref_idx > modify_active);
    assign modify_delta   = $signed({3'b000, modify_value}) + 19'sd1;

    always_comb begin
        if (modify_number < 0) begin
            modify_wrapped = modify_number + $signed(max_pic_num);
        end else if (modify_number >= $signed(max_pic_num)) begin
            modify_wrapped = modify_number - $signed(max_pic_num);
        end else begin
            modify_wrapped = modify_number;
        end
    end

    // Short-term target: FrameNumWrap of picNumLX, then the FrameNum that
    // gives it.
    assign modify_frame_wrap = frame_picture ? modify_number : (modify_number >>> 1);
    assign modify_unwrapped  = modify_frame_wrap[18] ? (modify_frame_wrap + $signed({2'b00, max_frame_num})) :
                                                       modify_frame_wrap;
    assign modify_read_entry = modify_list ? read1_entry : read0_entry;

    logic        search_start;
    logic        search_want_bottom;
    logic [15:0] search_target;
    logic [3:0]  search_select;
    logic        search_done;
    logic        search_found;
    logic [3:0]  search_store;

    assign search_start = (state == STATE_MODIFY_START) & ~pending_write;

    always_comb begin
        if (modify_idc == 2'd2) begin
            search_want_bottom = ~frame_picture & (modify_value[0] ~^ current_bottom);
            search_target      = frame_picture ? modify_value : {1'b0, modify_value[15:1]};
        end else begin
            search_want_bottom = ~frame_picture & (modify_number[0] ~^ current_bottom);
            search_target      = modify_unwrapped[15:0];
        end
    end

    list_search u_search (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (search_start),
        .long_term           (modify_idc == 2'd2),
        .frame_picture       (frame_picture),
        .want_bottom         (search_want_bottom),
        .target              (search_target),
        .select              (search_select),
        .marking             (store_marking),
        .top_used            (store_top_used),
        .bottom_used         (store_bottom_used),
        .frame_num           (store_frame_num),
        .long_term_frame_idx (store_long_term_frame_idx),
        .done                (search_done),
        .found               (search_found),
        .found_store         (search_store)
    );

    // ------------------------------------------------------------------
    // List RAM writes
    // ------------------------------------------------------------------
    logic [5:0]  bulk_index;
    logic        bulk_list;
    logic [4:0]  bulk_k;
    logic [6:0]  bulk_entry;
    logic        bulk_valid;
    logic        swap_check;
    logic        identical;
    logic [5:0]  list1_count;

    logic        weight_list;
    logic [6:0]  weight_entry;
    logic        weight_valid;

    logic        write_list;
    logic [4:0]  write_index;
    logic [6:0]  write_entry;
    logic        write_order_count;
    logic [50:0] write_weights;
    logic        ram_write;
    logic        write_free;
    logic        load_bulk;
    logic        load_weight;

    // Entries past the active length, and list 1 of a P slice, hold no
    // picture.
    function automatic logic in_active_list(
        input logic       list,
        input logic [4:0] k,
        input logic       b_slice,
        input logic [4:0] active_l0,
        input logic [4:0] active_l1
    );
        return list ? (b_slice & (k <= active_l1)) : (k <= active_l0);
    endfunction

    assign bulk_list  = bulk_index[5];
    assign bulk_k     = bulk_index[4:0];
    assign bulk_entry = bulk_list ? read1_entry : read0_entry;
    assign bulk_valid = bulk_entry[ENTRY_VALID] &
                        in_active_list(bulk_list, bulk_k, pending_params.b_slice,
                                       pending_params.active_l0_minus1, pending_params.active_l1_minus1);

    assign weight_list  = cfg_data[56];
    assign weight_entry = weight_list ? read1_entry : read0_entry;
    assign weight_valid = weight_entry[ENTRY_VALID] &
                          in_active_list(weight_list, cfg_data[55:51], pending_params.b_slice,
                                         pending_params.active_l0_minus1, pending_params.active_l1_minus1);

    // A list read has priority over the pending write.
    assign ram_write   = pending_write & ~list_read;
    assign write_free  = ~pending_write | ~list_read;
    assign load_bulk   = (state == STATE_WRITE_LISTS) & write_free;
    assign load_weight = (state == STATE_WEIGHT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_write     <= 1'b0;
            write_list        <= 1'b0;
            write_index       <= 5'd0;
            write_entry       <= 7'd0;
            write_order_count <= 1'b0;
            write_weights     <= 51'd0;
        end else if (load_bulk) begin
            pending_write     <= 1'b1;
            write_list        <= bulk_list;
            write_index       <= bulk_k;
            write_entry       <= bulk_valid ? bulk_entry : 7'd0;
            write_order_count <= bulk_valid & (pending_params.weighting == WEIGHTING_IMPLICIT);
            write_weights     <= 51'd0;
        end else if (load_weight) begin
            pending_write     <= 1'b1;
            write_list        <= weight_list;
            write_index       <= cfg_data[55:51];
            write_entry       <= weight_valid ? weight_entry : 7'd0;
            write_order_count <= 1'b0;
            write_weights     <= weight_valid ? cfg_data[50:0] : 51'd0;
        end else if (ram_write) begin
            pending_write <= 1'b0;
        end
    end

    // In implicit mode the weights field carries the order count of the
    // entry (the field's count, or the smaller of the two for a frame).
    logic signed [15:0] write_poc;
    logic [63:0]        write_word;

    assign write_poc  = frame_picture ? ((store_top_poc < store_bottom_poc) ? store_top_poc : store_bottom_poc) :
                        (write_entry[1] ? store_bottom_poc : store_top_poc);
    assign write_word = {write_entry, 6'd0, write_order_count ? {35'd0, write_poc} : write_weights};

    // ------------------------------------------------------------------
    // List RAMs
    // ------------------------------------------------------------------
    logic        ram_select0;
    logic        ram_select1;
    logic        ram_write0;
    logic        ram_write1;
    logic [5:0]  ram_address0;
    logic [5:0]  ram_address1;
    logic [63:0] ram_data0;
    logic [63:0] ram_data1;
    logic        read_pending;
    logic        read_half;

    assign ram_write0   = ram_write & ~write_list;
    assign ram_write1   = ram_write & write_list;
    assign ram_select0  = list_read | ram_write0;
    assign ram_select1  = list_read | ram_write1;
    assign ram_address0 = list_read ? {active_half, list_index0} : {~active_half, write_index};
    assign ram_address1 = list_read ? {active_half, list_index1} : {~active_half, write_index};

    sram_64x64 u_list0 (
        .clk    (clk),
        .select (ram_select0),
        .write  (ram_write0),
        .addr   (ram_address0),
        .wdata  (write_word),
        .rdata  (ram_data0)
    );

    sram_64x64 u_list1 (
        .clk    (clk),
        .select (ram_select1),
        .write  (ram_write1),
        .addr   (ram_address1),
        .wdata  (write_word),
        .rdata  (ram_data1)
    );

    // A half that was never written reads as entries with no picture.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_half    <= 1'b0;
            list_entry0  <= '0;
            list_entry1  <= '0;
        end else begin
            read_pending <= list_read;
            read_half    <= active_half;
            if (read_pending) begin
                list_entry0 <= written[read_half] ? ram_data0 : 64'd0;
                list_entry1 <= written[read_half] ? ram_data1 : 64'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------
    // The store port serves the sort, the search and the pending write,
    // which never overlap (the sort and the search start only once no write
    // is pending), and each select is zero while its user is idle. The
    // selects are ORed to keep the state decode off the store read path.
    assign store_select = sort_select | search_select | (write_entry[5:2] & {4{pending_write}});

    always_comb begin
        read_index_next = read_index;
        case (state)
            STATE_WAIT: begin
                read_index_next = {1'b0, cfg_data[55:51]};
            end
            STATE_BUILD_WALK,
            STATE_MODIFY_SUM,
            STATE_MODIFY_WRAP,
            STATE_MODIFY_PICNUM,
            STATE_MODIFY_START: begin
                read_index_next = 6'd0;
            end
            STATE_MODIFY_SEARCH: begin
                read_index_next = modify_active;
            end
            STATE_MODIFY_SHIFT: begin
                if (shift_index > modify_ref_idx + 6'd1) begin
                    read_index_next = shift_index - 6'd2;
                end else if (shift_index == modify_ref_idx && !modify_entry[ENTRY_VALID]) begin
                    read_index_next = 6'd0;
                end else begin
                    read_index_next = modify_ref_idx + 6'd1;
                end
            end
            STATE_MODIFY_COMPACT: begin
                read_index_next = (read_index == modify_active + 6'd1) ? 6'd0 : (read_index + 6'd1);
            end
            STATE_WRITE_LISTS: begin
                read_index_next = load_bulk ? {1'b0, bulk_k + 5'd1} : {1'b0, bulk_k};
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Working list writes
    // ------------------------------------------------------------------
    // Clause 8.2.4.2.3: list 1 swaps its first two entries when it has
    // more than one and equals list 0. The comparison runs over the list 0
    // half of the RAM write, which reads both lists at one index, and the
    // swap is made before list 1 is written.
    logic identical_now;

    assign identical_now = identical & (read0_entry == read1_entry);

    always_comb begin
        work_clear       = (state == STATE_BUILD_START) & ~pending_write;
        work_swap        = load_bulk & swap_check & (bulk_index == 6'd31) & identical_now & (list1_count > 6'd1);
        work_write       = 1'b0;
        work_write_list  = 1'b0;
        work_write_index = 6'd0;
        work_write_entry = 7'd0;
        case (state)
            STATE_BUILD_WALK: begin
                work_write       = walk_emit;
                work_write_list  = walk_list;
                work_write_index = walk_count;
                work_write_entry = walk_entry;
            end
            STATE_MODIFY_SHIFT: begin
                work_write      = 1'b1;
                work_write_list = modify_list;
                if (shift_index > modify_ref_idx) begin
                    work_write_index = shift_index;
                    work_write_entry = modify_read_entry;
                end else begin
                    work_write_index = modify_ref_idx;
                    work_write_entry = modify_entry;
                end
            end
            STATE_MODIFY_COMPACT: begin
                work_write       = (modify_read_entry != modify_entry);
                work_write_list  = modify_list;
                work_write_index = compact_write;
                work_write_entry = modify_read_entry;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------
    logic       inval_valid_q;
    logic [3:0] inval_store_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= STATE_WAIT;
            read_index         <= 6'd0;
            walk_list          <= 1'b0;
            walk_long          <= 1'b0;
            walk_same          <= 5'd0;
            walk_opposite      <= 5'd0;
            walk_same_done     <= 1'b0;
            walk_opposite_done <= 1'b0;
            walk_want_opposite <= 1'b0;
            walk_count         <= 6'd0;
            list1_count        <= 6'd0;
            swap_check         <= 1'b0;
            identical          <= 1'b1;
            modify_idc         <= 2'd0;
            modify_list        <= 1'b0;
            modify_value       <= 16'd0;
            modify_last        <= 1'b0;
            modify_long        <= 1'b0;
            modify_bottom      <= 1'b0;
            modify_number      <= 19'sd0;
            modify_entry       <= 7'd0;
            pred0              <= 18'd0;
            pred1              <= 18'd0;
            ref_idx0           <= 6'd0;
            ref_idx1           <= 6'd0;
            shift_index        <= 6'd0;
            compact_write      <= 6'd0;
            bulk_index         <= 6'd0;
            written            <= 2'b00;
            inval_valid_q      <= 1'b0;
            inval_store_q      <= 4'd0;
        end else begin
            read_index <= read_index_next;
            case (state)
                // Configuration words
                STATE_WAIT: begin
                    if (cfg_take && word_type == PACKET_SLICE && cfg_eop) begin
                        state <= STATE_BUILD_START;
                    end else if (cfg_take && payload_word && packet_type == PACKET_REORDER) begin
                        modify_idc   <= cfg_data[1:0];
                        modify_list  <= cfg_data[8];
                        modify_value <= cfg_data[31:16];
                        modify_last  <= cfg_eop;
                        state        <= STATE_MODIFY_SUM;
                    end else if (cfg_valid && !pending_write && weight_word) begin
                        state <= STATE_WEIGHT;
                    end else if (cfg_valid && store_base_word) begin
                        state <= STATE_UPDATE_IDLE;
                    end
                end

                STATE_WEIGHT: begin
                    state <= STATE_WAIT;
                end

                // Initial lists
                STATE_BUILD_START: begin
                    walk_list          <= 1'b0;
                    walk_long          <= 1'b0;
                    walk_same          <= 5'd0;
                    walk_opposite      <= 5'd0;
                    walk_same_done     <= 1'b0;
                    walk_opposite_done <= 1'b0;
                    walk_want_opposite <= 1'b0;
                    walk_count         <= 6'd0;
                    list1_count        <= 6'd0;
                    pred0              <= current_pic_num[17:0];
                    pred1              <= current_pic_num[17:0];
                    ref_idx0           <= 6'd0;
                    ref_idx1           <= 6'd0;
                    if (!pending_write) begin
                        state <= STATE_BUILD_SORT;
                    end
                end

                STATE_BUILD_SORT: begin
                    if (sort_done) begin
                        state <= STATE_BUILD_WALK;
                    end
                end

                STATE_BUILD_WALK: begin
                    if (walk_emit) begin
                        walk_count <= walk_count + 6'd1;
                        if (walk_list) begin
                            list1_count <= walk_count + 6'd1;
                        end
                    end
                    if (frame_picture) begin
                        if (!walk_at_end) begin
                            walk_same <= walk_same + 5'd1;
                        end
                    end else if (walk_at_end) begin
                        if (!walk_other_done) begin
                            if (walk_want_opposite) begin
                                walk_opposite_done <= 1'b1;
                            end else begin
                                walk_same_done <= 1'b1;
                            end
                            walk_want_opposite <= ~walk_want_opposite;
                        end
                    end else begin
                        if (walk_want_opposite) begin
                            walk_opposite <= walk_opposite + 5'd1;
                        end else begin
                            walk_same <= walk_same + 5'd1;
                        end
                        if (walk_has) begin
                            walk_want_opposite <= ~walk_want_opposite;
                        end
                    end

                    // End of a segment or list
                    if (walk_at_end && (frame_picture || walk_other_done)) begin
                        if (!frame_picture && !walk_long) begin
                            walk_long          <= 1'b1;
                            walk_same          <= count_short;
                            walk_opposite      <= count_short;
                            walk_same_done     <= 1'b0;
                            walk_opposite_done <= 1'b0;
                            walk_want_opposite <= 1'b0;
                        end else if (!walk_list && pending_params.b_slice) begin
                            walk_list          <= 1'b1;
                            walk_long          <= 1'b0;
                            walk_same          <= 5'd0;
                            walk_opposite      <= 5'd0;
                            walk_same_done     <= 1'b0;
                            walk_opposite_done <= 1'b0;
                            walk_want_opposite <= 1'b0;
                            walk_count         <= 6'd0;
                        end else begin
                            bulk_index <= 6'd0;
                            swap_check <= pending_params.b_slice;
                            identical  <= 1'b1;
                            state      <= STATE_WRITE_LISTS;
                        end
                    end
                end

                // Modification commands
                STATE_MODIFY_SUM: begin
                    if (modify_skip) begin
                        if (modify_last) begin
                            state <= STATE_WRITE_LISTS;
                        end else begin
                            state <= STATE_WAIT;
                        end
                    end else if (modify_idc == 2'd2) begin
                        state <= STATE_MODIFY_START;
                    end else begin
                        if (modify_idc == 2'd0) begin
                            modify_number <= $signed({1'b0, modify_pred}) - modify_delta;
                        end else begin
                            modify_number <= $signed({1'b0, modify_pred}) + modify_delta;
                        end
                        state <= STATE_MODIFY_WRAP;
                    end
                    bulk_index <= 6'd0;
                    swap_check <= 1'b0;
                end

                STATE_MODIFY_WRAP: begin
                    if (modify_list) begin
                        pred1 <= modify_wrapped[17:0];
                    end else begin
                        pred0 <= modify_wrapped[17:0];
                    end
                    modify_number <= modify_wrapped;
                    state         <= STATE_MODIFY_PICNUM;
                end

                STATE_MODIFY_PICNUM: begin
                    if (modify_number > $signed(current_pic_num)) begin
                        modify_number <= modify_number - $signed(max_pic_num);
                    end
                    state <= STATE_MODIFY_START;
                end

                STATE_MODIFY_START: begin
                    modify_long   <= (modify_idc == 2'd2);
                    modify_bottom <= search_want_bottom;
                    if (!pending_write) begin
                        state <= STATE_MODIFY_SEARCH;
                    end
                end

                STATE_MODIFY_SEARCH: begin
                    if (search_done) begin
                        modify_entry <= search_found ? {1'b1, search_store, modify_bottom, modify_long} : 7'd0;
                        shift_index  <= modify_active + 6'd1;
                        state        <= STATE_MODIFY_SHIFT;
                    end
                end

                STATE_MODIFY_SHIFT: begin
                    if (shift_index > modify_ref_idx) begin
                        shift_index <= shift_index - 6'd1;
                    end else if (modify_entry[ENTRY_VALID]) begin
                        compact_write <= modify_ref_idx + 6'd1;
                        state         <= STATE_MODIFY_COMPACT;
                    end else begin
                        if (modify_list) begin
                            ref_idx1 <= ref_idx1 + 6'd1;
                        end else begin
                            ref_idx0 <= ref_idx0 + 6'd1;
                        end
                        if (modify_last) begin
                            state <= STATE_WRITE_LISTS;
                        end else begin
                            state <= STATE_WAIT;
                        end
                    end
                end

                STATE_MODIFY_COMPACT: begin
                    if (work_write) begin
                        compact_write <= compact_write + 6'd1;
                    end
                    if (read_index == modify_active + 6'd1) begin
                        if (modify_list) begin
                            ref_idx1 <= ref_idx1 + 6'd1;
                        end else begin
                            ref_idx0 <= ref_idx0 + 6'd1;
                        end
                        if (modify_last) begin
                            state <= STATE_WRITE_LISTS;
                        end else begin
                            state <= STATE_WAIT;
                        end
                    end
                end

                // Both lists into the idle half
                STATE_WRITE_LISTS: begin
                    if (load_bulk) begin
                        bulk_index <= bulk_index + 6'd1;
                        if (!bulk_list) begin
                            identical <= identical_now;
                        end
                        if (bulk_index == 6'd31) begin
                            swap_check <= 1'b0;
                        end
                        if (bulk_index == 6'd63) begin
                            written[~active_half] <= 1'b1;
                            state                 <= STATE_WAIT;
                        end
                    end
                end

                // Frame-store update
                STATE_UPDATE_IDLE: begin
                    if (pipeline_idle) begin
                        inval_valid_q <= 1'b1;
                        inval_store_q <= update_store;
                        state         <= STATE_UPDATE_INVALIDATE;
                    end
                end

                STATE_UPDATE_INVALIDATE: begin
                    if (inval_done) begin
                        inval_valid_q <= 1'b0;
                        state         <= STATE_UPDATE_RELEASE;
                    end
                end

                STATE_UPDATE_RELEASE: begin
                    if (cfg_take) begin
                        state <= STATE_WAIT;
                    end
                end
            endcase
        end
    end

    assign inval_valid = inval_valid_q;
    assign inval_store = inval_store_q;

    assign busy = (state != STATE_WAIT) | pending_write | read_pending | ~slice_built_q;

endmodule
