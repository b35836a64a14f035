// ---------------------------------------------------------------------------
// ref_cache.sv : two-way reference cache with tags and banks
// ---------------------------------------------------------------------------
module ref_cache
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic          clk,
    input logic          rst_n,
    input logic          luma_job_valid,
    output logic         luma_job_ready,
    input cache_job_t    luma_job,
    input logic          chroma_job_valid,
    output logic         chroma_job_ready,
    input cache_job_t    chroma_job,
    output logic         luma_read_valid,
    output row_info_t    luma_read_info,
    output logic [255:0] luma_bank_data,
    input logic          luma_accept,
    output logic         chroma_read_valid,
    output row_info_t    chroma_read_info,
    output logic [127:0] chroma_bank_data,
    input logic          chroma_accept,
    output logic         request_valid,
    input logic          request_ready,
    output logic         request_chroma,
    output logic [26:0]  request_address32,
    input logic          fill_valid,
    output logic         fill_ready,
    input logic          fill_chroma,
    input logic          fill_half,
    input logic          fill_error,
    input logic [255:0]  fill_data,
    input logic          link_down,
    input logic          inval_valid,
    input logic [3:0]    inval_store,
    output logic         inval_done,
    output logic         idle,
    output logic         init_done,
    output logic         busy
);

endmodule
