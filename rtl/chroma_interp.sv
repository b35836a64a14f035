// ---------------------------------------------------------------------------
// chroma_interp.sv : bilinear eighth-sample chroma interpolator
// ---------------------------------------------------------------------------
module chroma_interp
    import ardara_pkg::*;
#(
    parameter int CHROMA_COLUMNS = 4
) (
    input logic                             clk,
    input logic                             rst_n,
    input logic                             aligned_valid,
    input row_info_t                        aligned_info,
    input logic [(CHROMA_COLUMNS+1)*16-1:0] aligned_pairs,
    output logic                            sample_valid,
    output sample_info_t                    sample_info,
    output logic [CHROMA_COLUMNS*8-1:0]     cb_samples,
    output logic [CHROMA_COLUMNS*8-1:0]     cr_samples,
    output logic                            busy
);

    localparam int COLUMNS = CHROMA_COLUMNS;

    // The four-weight sum of the standard is formed as a horizontal blend
    // 8A + dx (B - A) of each row and a vertical blend of two such rows.
    // Both forms are the same integer, so no rounding is added between them.

    // ------------------------------------------------------------------
    // Horizontal blend
    // ------------------------------------------------------------------
    logic [COLUMNS-1:0][1:0][10:0] row_blend;

    for (genvar i = 0; i < COLUMNS; i++) begin : g_row_lane
        for (genvar p = 0; p < 2; p++) begin : g_plane
            logic signed [8:0]  difference;
            logic signed [12:0] scaled;
            logic signed [12:0] blend;

            assign difference      = $signed({1'b0, aligned_pairs[16 * (i + 1) + 8 * p +: 8]})
                                   - $signed({1'b0, aligned_pairs[16 * i + 8 * p +: 8]});
            assign scaled          = difference * $signed({1'b0, aligned_info.frac_x});
            assign blend           = $signed({2'b00, aligned_pairs[16 * i + 8 * p +: 8], 3'b000}) + scaled;
            assign row_blend[i][p] = blend[10:0];
        end
    end

    logic [COLUMNS-1:0][1:0][10:0] blend_current;
    logic [COLUMNS-1:0][1:0][10:0] blend_previous;
    logic                          error_previous;
    logic                          blend_valid;
    logic [2:0]                    blend_frac_y;
    sample_info_t                  blend_info;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_valid <= 1'b0;
        end else begin
            blend_valid <= aligned_valid & ~aligned_info.first_row;
        end
    end

    always_ff @(posedge clk) begin
        if (aligned_valid) begin
            blend_previous           <= blend_current;
            blend_current            <= row_blend;
            error_previous           <= blend_info.error;
            blend_frac_y             <= aligned_info.frac_y;
            blend_info.list          <= aligned_info.list;
            blend_info.last_row      <= aligned_info.last_row;
            blend_info.last_strip    <= aligned_info.last_strip;
            blend_info.job_last      <= aligned_info.job_last;
            blend_info.error         <= aligned_info.error;
            blend_info.strip_columns <= aligned_info.strip_columns;
        end
    end

    // ------------------------------------------------------------------
    // Vertical blend and rounding
    // ------------------------------------------------------------------
    logic [COLUMNS-1:0][7:0] cb_next;
    logic [COLUMNS-1:0][7:0] cr_next;

    for (genvar i = 0; i < COLUMNS; i++) begin : g_column_lane
        for (genvar p = 0; p < 2; p++) begin : g_plane
            logic signed [11:0] difference;
            logic signed [15:0] scaled;
            logic signed [15:0] total;

            assign difference = $signed({1'b0, blend_current[i][p]}) - $signed({1'b0, blend_previous[i][p]});
            assign scaled     = difference * $signed({1'b0, blend_frac_y});
            assign total      = $signed({2'b00, blend_previous[i][p], 3'b000}) + scaled + 16'sd32;
            if (p == 0) begin : g_cb
                assign cb_next[i] = total[13:6];
            end else begin : g_cr
                assign cr_next[i] = total[13:6];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= blend_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (blend_valid) begin
            sample_info       <= blend_info;
            sample_info.error <= blend_info.error | error_previous;
            cb_samples        <= cb_next;
            cr_samples        <= cr_next;
        end
    end

    assign busy = blend_valid | sample_valid;

endmodule
