// ---------------------------------------------------------------------------
// weight_pred.sv : weighted prediction and bi-prediction
// ---------------------------------------------------------------------------
module weight_pred
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4,
    parameter int CHROMA_COLUMNS = 4
) (
    input logic                        clk,
    input logic                        rst_n,
    input logic                        luma_part_valid,
    output logic                       luma_part_ready,
    input part_info_t                  luma_part,
    input logic                        chroma_part_valid,
    output logic                       chroma_part_ready,
    input part_info_t                  chroma_part,
    input logic                        luma_sample_valid,
    input sample_info_t                luma_sample_info,
    input logic [INTERP_COLUMNS*8-1:0] luma_samples,
    input logic                        chroma_sample_valid,
    input sample_info_t                chroma_sample_info,
    input logic [CHROMA_COLUMNS*8-1:0] chroma_cb_samples,
    input logic [CHROMA_COLUMNS*8-1:0] chroma_cr_samples,
    output logic                       luma_accept,
    output logic                       chroma_accept,
    output logic                       word_valid,
    input logic                        word_ready,
    output logic [6:0]                 word_address,
    output logic [31:0]                word_data,
    output logic [3:0]                 word_mask,
    output logic                       word_mb_end,
    output logic                       word_error,
    output logic                       busy
);

    // Reads in flight between a read issued by the reference cache and the
    // row entering the queue: three aligner stages, then three luma or two
    // chroma interpolator stages, then the queue write, plus the read of the
    // cycle that accept opens. With two spare luma rows and one spare chroma
    // row a bi-predicted 16x16 macroblock takes about 178 cycles when every
    // line hits, against the 168 luma reads that it needs.
    localparam int LUMA_IN_FLIGHT   = 7;
    localparam int CHROMA_IN_FLIGHT = 6;
    localparam int LUMA_DEPTH       = LUMA_IN_FLIGHT + 2;
    localparam int CHROMA_DEPTH     = CHROMA_IN_FLIGHT + 1;

    // Words in the three weighting stages plus one leaving the output queue
    localparam int OUTPUT_DEPTH = 5;

    // ------------------------------------------------------------------
    // Component sequencers
    // ------------------------------------------------------------------
    logic               luma_word_valid;
    logic               luma_grant;
    logic [3:0][7:0]    luma_first;
    logic [3:0][7:0]    luma_second;
    component_weights_t luma_weights;
    logic               luma_bipred;
    logic               luma_weighted;
    logic [6:0]         luma_address;
    logic [3:0]         luma_mask;
    logic               luma_error;
    logic               luma_mb_last;
    logic               luma_finished;
    logic               luma_busy;

    logic               chroma_word_valid;
    logic               chroma_grant;
    logic [3:0][7:0]    chroma_first;
    logic [3:0][7:0]    chroma_second;
    component_weights_t chroma_weights;
    logic               chroma_bipred;
    logic               chroma_weighted;
    logic [6:0]         chroma_address;
    logic [3:0]         chroma_mask;
    logic               chroma_error;
    logic               chroma_mb_last;
    logic               chroma_finished;
    logic               chroma_busy;

    logic               mb_end;

    dp_part_sequencer #(
        .COLUMNS   (INTERP_COLUMNS),
        .PLANES    (1),
        .CHROMA    (0),
        .IN_FLIGHT (LUMA_IN_FLIGHT),
        .DEPTH     (LUMA_DEPTH)
    ) u_luma (
        .clk           (clk),
        .rst_n         (rst_n),
        .part_valid    (luma_part_valid),
        .part_ready    (luma_part_ready),
        .part          (luma_part),
        .sample_valid  (luma_sample_valid),
        .sample_error  (luma_sample_info.error),
        .sample_row    (luma_samples),
        .accept        (luma_accept),
        .word_valid    (luma_word_valid),
        .word_grant    (luma_grant),
        .word_first    (luma_first),
        .word_second   (luma_second),
        .word_weights  (luma_weights),
        .word_bipred   (luma_bipred),
        .word_weighted (luma_weighted),
        .word_address  (luma_address),
        .word_mask     (luma_mask),
        .word_error    (luma_error),
        .word_mb_last  (luma_mb_last),
        .finished      (luma_finished),
        .mb_end_issued (mb_end),
        .busy          (luma_busy)
    );

    dp_part_sequencer #(
        .COLUMNS   (CHROMA_COLUMNS),
        .PLANES    (2),
        .CHROMA    (1),
        .IN_FLIGHT (CHROMA_IN_FLIGHT),
        .DEPTH     (CHROMA_DEPTH)
    ) u_chroma (
        .clk           (clk),
        .rst_n         (rst_n),
        .part_valid    (chroma_part_valid),
        .part_ready    (chroma_part_ready),
        .part          (chroma_part),
        .sample_valid  (chroma_sample_valid),
        .sample_error  (chroma_sample_info.error),
        .sample_row    ({chroma_cr_samples, chroma_cb_samples}),
        .accept        (chroma_accept),
        .word_valid    (chroma_word_valid),
        .word_grant    (chroma_grant),
        .word_first    (chroma_first),
        .word_second   (chroma_second),
        .word_weights  (chroma_weights),
        .word_bipred   (chroma_bipred),
        .word_weighted (chroma_weighted),
        .word_address  (chroma_address),
        .word_mask     (chroma_mask),
        .word_error    (chroma_error),
        .word_mb_last  (chroma_mb_last),
        .finished      (chroma_finished),
        .mb_end_issued (mb_end),
        .busy          (chroma_busy)
    );

    // ------------------------------------------------------------------
    // Arbitration and macroblock end
    // ------------------------------------------------------------------
    // A word is issued only when the output queue has room for it and for
    // every word already in the weighting stages, so the stages never stall.
    logic                 stage_a_valid;
    logic                 stage_b_valid;
    logic                 stage_c_valid;
    logic                 output_not_empty;
    logic                 output_pop;
    logic [2:0]           occupancy;
    logic                 room;
    logic                 issue;
    logic                 prefer_luma;
    logic                 error_collected;

    // Words in stages A to C and in the output queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
        end else if (issue && !output_pop) begin
            occupancy <= occupancy + 3'd1;
        end else if (output_pop && !issue) begin
            occupancy <= occupancy - 3'd1;
        end
    end

    assign room = occupancy < 3'(OUTPUT_DEPTH);

    assign luma_grant   = room & luma_word_valid & (~chroma_word_valid | prefer_luma);
    assign chroma_grant = room & chroma_word_valid & ~luma_grant;
    assign issue        = luma_grant | chroma_grant;

    // The macroblock ends on the last word of whichever component finishes
    // second. The component that finishes first holds until then, so no word
    // of the next macroblock reaches the output buffer early.
    logic               issue_mb_last;
    logic               issue_error;
    logic [3:0][7:0]    issue_first;
    logic [3:0][7:0]    issue_second;
    component_weights_t issue_weights;
    logic               issue_bipred;
    logic               issue_weighted;
    logic [6:0]         issue_address;
    logic [3:0]         issue_mask;

    always_comb begin
        if (luma_grant) begin
            issue_mb_last  = luma_mb_last & chroma_finished;
            issue_error    = luma_error;
            issue_first    = luma_first;
            issue_second   = luma_second;
            issue_weights  = luma_weights;
            issue_bipred   = luma_bipred;
            issue_weighted = luma_weighted;
            issue_address  = luma_address;
            issue_mask     = luma_mask;
        end else begin
            issue_mb_last  = chroma_mb_last & luma_finished;
            issue_error    = chroma_error;
            issue_first    = chroma_first;
            issue_second   = chroma_second;
            issue_weights  = chroma_weights;
            issue_bipred   = chroma_bipred;
            issue_weighted = chroma_weighted;
            issue_address  = chroma_address;
            issue_mask     = chroma_mask;
        end
    end

    assign mb_end = issue & issue_mb_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefer_luma     <= 1'b1;
            error_collected <= 1'b0;
        end else begin
            if (issue) begin
                prefer_luma     <= chroma_grant;
                error_collected <= ~mb_end & (error_collected | issue_error);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage A: operands and applied weights
    // ------------------------------------------------------------------
    // Default weighting of a single list passes the sample through as a
    // weight of 1 with no shift or offset.
    logic [3:0][7:0]   stage_a_first;
    logic [3:0][7:0]   stage_a_second;
    logic signed [8:0] stage_a_weight0;
    logic signed [8:0] stage_a_weight1;
    logic              stage_a_bipred;
    logic [3:0]        stage_a_shift;
    logic signed [7:0] stage_a_offset0;
    logic signed [7:0] stage_a_offset1;
    logic [6:0]        stage_a_address;
    logic [3:0]        stage_a_mask;
    logic              stage_a_mb_end;
    logic              stage_a_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            stage_a_first   <= issue_first;
            stage_a_second  <= issue_second;
            stage_a_weight1 <= issue_weights.weight1;
            stage_a_bipred  <= issue_bipred;
            stage_a_address <= issue_address;
            stage_a_mask    <= issue_mask;
            stage_a_mb_end  <= issue_mb_last;
            stage_a_error   <= error_collected | issue_error;
            stage_a_offset1 <= issue_weights.offset1;
            if (issue_bipred) begin
                stage_a_weight0 <= issue_weights.weight0;
                stage_a_shift   <= {1'b0, issue_weights.log2_denom} + 4'd1;
                stage_a_offset0 <= issue_weights.offset0;
            end else if (issue_weighted) begin
                stage_a_weight0 <= issue_weights.weight0;
                stage_a_shift   <= {1'b0, issue_weights.log2_denom};
                stage_a_offset0 <= issue_weights.offset0;
            end else begin
                stage_a_weight0 <= 9'sd1;
                stage_a_shift   <= 4'd0;
                stage_a_offset0 <= 8'sd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage B: products and offset
    // ------------------------------------------------------------------
    logic signed [8:0] offset_sum;

    assign offset_sum = 9'(stage_a_offset0) + 9'(stage_a_offset1) + 9'sd1;

    logic [3:0][16:0]  stage_b_product0;
    logic [3:0][16:0]  stage_b_product1;
    logic [3:0]        stage_b_shift;
    logic signed [7:0] stage_b_offset;
    logic [6:0]        stage_b_address;
    logic [3:0]        stage_b_mask;
    logic              stage_b_mb_end;
    logic              stage_b_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_b_valid <= 1'b0;
        end else begin
            stage_b_valid <= stage_a_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_a_valid) begin
            for (int k = 0; k < 4; k++) begin
                stage_b_product0[k] <= 17'($signed({1'b0, stage_a_first[k]}) * stage_a_weight0);
                if (stage_a_bipred) begin
                    stage_b_product1[k] <= 17'($signed({1'b0, stage_a_second[k]}) * stage_a_weight1);
                end else begin
                    stage_b_product1[k] <= 17'd0;
                end
            end
            stage_b_shift   <= stage_a_shift;
            stage_b_offset  <= stage_a_bipred ? offset_sum[8:1] : stage_a_offset0;
            stage_b_address <= stage_a_address;
            stage_b_mask    <= stage_a_mask;
            stage_b_mb_end  <= stage_a_mb_end;
            stage_b_error   <= stage_a_error;
        end
    end

    // ------------------------------------------------------------------
    // Stage C: sum and rounding term
    // ------------------------------------------------------------------
    logic [3:0][18:0]  stage_c_sum;
    logic [3:0]        stage_c_shift;
    logic signed [7:0] stage_c_offset;
    logic [6:0]        stage_c_address;
    logic [3:0]        stage_c_mask;
    logic              stage_c_mb_end;
    logic              stage_c_error;

    logic signed [18:0] rounding;

    assign rounding = (stage_b_shift == 4'd0) ? 19'sd0 : (19'sd1 <<< (stage_b_shift - 4'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_c_valid <= 1'b0;
        end else begin
            stage_c_valid <= stage_b_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_b_valid) begin
            for (int k = 0; k < 4; k++) begin
                stage_c_sum[k] <= 19'($signed(stage_b_product0[k])) + 19'($signed(stage_b_product1[k])) + rounding;
            end
            stage_c_shift   <= stage_b_shift;
            stage_c_offset  <= stage_b_offset;
            stage_c_address <= stage_b_address;
            stage_c_mask    <= stage_b_mask;
            stage_c_mb_end  <= stage_b_mb_end;
            stage_c_error   <= stage_b_error;
        end
    end

    // ------------------------------------------------------------------
    // Shift, offset and clip
    // ------------------------------------------------------------------
    logic [3:0][7:0] weighted;

    always_comb begin
        logic signed [18:0] shifted;
        logic signed [18:0] biased;
        for (int k = 0; k < 4; k++) begin
            shifted = $signed(stage_c_sum[k]) >>> stage_c_shift;
            biased  = shifted + 19'(stage_c_offset);
            if (biased < 19'sd0) begin
                weighted[k] = 8'd0;
            end else if (biased > 19'sd255) begin
                weighted[k] = 8'd255;
            end else begin
                weighted[k] = biased[7:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------
    logic [44:0] output_head;

    assign output_pop = word_valid & word_ready;

    dp_fifo #(
        .WIDTH (45),
        .DEPTH (OUTPUT_DEPTH)
    ) u_output_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (stage_c_valid),
        .push_data ({stage_c_error, stage_c_mb_end, stage_c_mask, stage_c_address, weighted}),
        .pop       (output_pop),
        .head      (output_head),
        .not_empty (output_not_empty),
        .count     ()
    );

    assign word_valid   = output_not_empty;
    assign word_data    = output_head[31:0];
    assign word_address = output_head[38:32];
    assign word_mask    = output_head[42:39];
    assign word_mb_end  = output_head[43];
    assign word_error   = output_head[44];

    assign busy = luma_busy | chroma_busy | stage_a_valid | stage_b_valid | stage_c_valid | output_not_empty;

endmodule
