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

endmodule
