// ---------------------------------------------------------------------------
// list_sort.sv : orders the frame stores for list initialization
// ---------------------------------------------------------------------------
module list_sort (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               frame_picture,
    input  logic               b_slice,
    input  logic [15:0]        current_frame_num,
    input  logic [16:0]        max_frame_num,
    input  logic signed [15:0] current_poc,
    output logic [3:0]         select,
    input  logic [1:0]         marking,
    input  logic               top_used,
    input  logic               bottom_used,
    input  logic [15:0]        frame_num,
    input  logic [15:0]        long_term_frame_idx,
    input  logic signed [15:0] top_poc,
    input  logic signed [15:0] bottom_poc,
    output logic               done,
    output logic [15:0][5:0]   order,
    output logic [4:0]         count_all,
    output logic [4:0]         count_short,
    output logic [4:0]         count_before
);

    // Stores are taken in ascending order of {long_term, key, index}. The
    // key is -FrameNumWrap for short-term stores of a P slice, the order
    // count for those of a B slice, and LongTermFrameIdx for long-term
    // stores. Each pass scans all 16 stores and takes the smallest one not
    // yet taken. The stores before the current picture of a B slice are used
    // in reverse order, so their index enters inverted, and equal keys keep
    // ascending store order in every group.

    // ------------------------------------------------------------------
    // Scanned store
    // ------------------------------------------------------------------
    // Stage 1 registers the fields that the key needs: LongTermFrameIdx for
    // a long-term store, else the top order count (B) or FrameNum (P), and
    // the bottom order count.
    logic        scanning;
    logic [3:0]  scan_index;

    logic        fetch_valid;
    logic [3:0]  fetch_index;
    logic        fetch_eligible;
    logic        fetch_long_term;
    logic [1:0]  fetch_used;
    logic [15:0] fetch_first;
    logic [15:0] fetch_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid     <= 1'b0;
            fetch_index     <= 4'd0;
            fetch_eligible  <= 1'b0;
            fetch_long_term <= 1'b0;
            fetch_used      <= 2'd0;
            fetch_first     <= 16'd0;
            fetch_second    <= 16'd0;
        end else begin
            fetch_valid     <= scanning & ~start;
            fetch_index     <= scan_index;
            fetch_eligible  <= ((marking == 2'd1) | (marking == 2'd2)) &
                               (frame_picture ? (top_used & bottom_used) : (top_used | bottom_used));
            fetch_long_term <= (marking == 2'd2);
            fetch_used      <= {top_used, bottom_used};
            if (marking == 2'd2) begin
                fetch_first <= long_term_frame_idx;
            end else if (b_slice) begin
                fetch_first <= top_poc;
            end else begin
                fetch_first <= frame_num;
            end
            fetch_second <= bottom_poc;
        end
    end

    // ------------------------------------------------------------------
    // Key of the scanned store
    // ------------------------------------------------------------------
    logic               wrapped;
    logic signed [17:0] negated_wrap;
    logic signed [15:0] top_count;
    logic signed [15:0] bottom_count;
    logic signed [15:0] order_count;
    logic signed [17:0] key;
    logic               precedes;
    logic               reversed;

    assign top_count    = fetch_first;
    assign bottom_count = fetch_second;
    assign wrapped      = (fetch_first > current_frame_num);

    always_comb begin
        if (wrapped) begin
            negated_wrap = $signed({1'b0, max_frame_num}) - $signed({2'b00, fetch_first});
        end else begin
            negated_wrap = -$signed({2'b00, fetch_first});
        end

        if (fetch_used == 2'b11) begin
            order_count = (top_count < bottom_count) ? top_count : bottom_count;
        end else if (fetch_used[1]) begin
            order_count = top_count;
        end else begin
            order_count = bottom_count;
        end

        if (fetch_long_term) begin
            key = $signed({2'b00, fetch_first});
        end else if (b_slice) begin
            key = {{2{order_count[15]}}, order_count};
        end else begin
            key = negated_wrap;
        end
    end

    // A B frame places equal order counts after the current picture, a B
    // field before it.
    assign precedes = frame_picture ? (order_count < current_poc) : (order_count <= current_poc);
    assign reversed = b_slice & ~fetch_long_term & precedes;

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------
    logic       first_pass;
    logic [4:0] pass;
    logic [15:0] taken;

    logic        stage_valid;
    logic [3:0]  stage_index;
    logic        stage_eligible;
    logic        stage_long_term;
    logic        stage_before;
    logic [22:0] stage_rank;
    logic [1:0]  stage_used;

    logic        best_valid;
    logic [3:0]  best_index;
    logic [22:0] best_rank;
    logic [1:0]  best_used;

    logic        candidate;
    logic        final_valid;
    logic [3:0]  final_index;
    logic [1:0]  final_used;
    logic [4:0]  final_count;

    // scan_index returns to 0 at the end of every pass, so the select is 0
    // while the sort is idle.
    assign select = scan_index;

    assign candidate   = stage_valid & stage_eligible & ~taken[stage_index] &
                         (~best_valid | (stage_rank < best_rank));
    assign final_valid = best_valid | candidate;
    assign final_index = candidate ? stage_index : best_index;
    assign final_used  = candidate ? stage_used : best_used;
    assign final_count = count_all + {4'd0, first_pass & stage_eligible};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning        <= 1'b0;
            scan_index      <= 4'd0;
            first_pass      <= 1'b0;
            pass            <= 5'd0;
            taken           <= 16'd0;
            stage_valid     <= 1'b0;
            stage_index     <= 4'd0;
            stage_eligible  <= 1'b0;
            stage_long_term <= 1'b0;
            stage_before    <= 1'b0;
            stage_rank      <= 23'd0;
            stage_used      <= 2'd0;
            best_valid      <= 1'b0;
            best_index      <= 4'd0;
            best_rank       <= 23'd0;
            best_used       <= 2'd0;
            done            <= 1'b0;
            order           <= '0;
            count_all       <= 5'd0;
            count_short     <= 5'd0;
            count_before    <= 5'd0;
        end else if (start) begin
            scanning     <= 1'b1;
            scan_index   <= 4'd0;
            first_pass   <= 1'b1;
            pass         <= 5'd0;
            taken        <= 16'd0;
            stage_valid  <= 1'b0;
            best_valid   <= 1'b0;
            done         <= 1'b0;
            count_all    <= 5'd0;
            count_short  <= 5'd0;
            count_before <= 5'd0;
        end else begin
            // Stage 2: key of the scanned store
            stage_valid     <= fetch_valid;
            stage_index     <= fetch_index;
            stage_eligible  <= fetch_eligible;
            stage_long_term <= fetch_long_term;
            stage_before    <= precedes;
            stage_rank      <= {fetch_long_term, ~key[17], key[16:0], reversed ? ~fetch_index : fetch_index};
            stage_used      <= fetch_used;
            if (scanning) begin
                scan_index <= scan_index + 4'd1;
                if (scan_index == 4'd15) begin
                    scanning <= 1'b0;
                end
            end

            // Stage 3: running minimum
            if (candidate) begin
                best_valid <= 1'b1;
                best_index <= stage_index;
                best_rank  <= stage_rank;
                best_used  <= stage_used;
            end
            if (stage_valid && first_pass && stage_eligible) begin
                count_all <= count_all + 5'd1;
                if (!stage_long_term) begin
                    count_short <= count_short + 5'd1;
                    if (stage_before) begin
                        count_before <= count_before + 5'd1;
                    end
                end
            end

            // End of a pass
            if (stage_valid && stage_index == 4'd15) begin
                first_pass <= 1'b0;
                best_valid <= 1'b0;
                if (final_valid) begin
                    order[pass[3:0]]   <= {final_index, final_used};
                    taken[final_index] <= 1'b1;
                    pass               <= pass + 5'd1;
                end
                if (!final_valid || (pass + 5'd1 == final_count)) begin
                    done <= 1'b1;
                end else begin
                    scanning   <= 1'b1;
                    scan_index <= 4'd0;
                end
            end
        end
    end

endmodule
