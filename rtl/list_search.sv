// ---------------------------------------------------------------------------
// list_search.sv : finds the stored picture named by a modification
// ---------------------------------------------------------------------------
module list_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        long_term,
    input  logic        frame_picture,
    input  logic        want_bottom,
    input  logic [15:0] target,
    output logic [3:0]  select,
    input  logic [1:0]  marking,
    input  logic        top_used,
    input  logic        bottom_used,
    input  logic [15:0] frame_num,
    input  logic [15:0] long_term_frame_idx,
    output logic        done,
    output logic        found,
    output logic [3:0]  found_store
);

    // A short-term target is given as the FrameNum that has the wanted
    // FrameNumWrap. A picNumLX below zero comes from a picNumLXNoWrap above
    // CurrPicNum, so that FrameNum is above the current frame_num and needs
    // no check of the side of the wrap.
    logic        searching;
    logic [3:0]  index;
    logic        search_long_term;
    logic        search_frame;
    logic        search_bottom;
    logic [15:0] search_target;

    logic        field_used;
    logic        match;

    assign select = index;

    assign field_used = search_frame ? (top_used & bottom_used) : (search_bottom ? bottom_used : top_used);

    always_comb begin
        if (search_long_term) begin
            match = (marking == 2'd2) & field_used & (long_term_frame_idx == search_target);
        end else begin
            match = (marking == 2'd1) & field_used & (frame_num == search_target);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching        <= 1'b0;
            index            <= 4'd0;
            search_long_term <= 1'b0;
            search_frame     <= 1'b0;
            search_bottom    <= 1'b0;
            search_target    <= 16'd0;
            done             <= 1'b0;
            found            <= 1'b0;
            found_store      <= 4'd0;
        end else if (start) begin
            searching        <= 1'b1;
            index            <= 4'd0;
            search_long_term <= long_term;
            search_frame     <= frame_picture;
            search_bottom    <= want_bottom;
            search_target    <= target;
            done             <= 1'b0;
            found            <= 1'b0;
        end else if (searching) begin
            index <= index + 4'd1;
            if (match) begin
                found       <= 1'b1;
                found_store <= index;
            end
            if (match || index == 4'd15) begin
                searching <= 1'b0;
                done      <= 1'b1;
                index     <= 4'd0;
            end
        end
    end

endmodule
