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
    input logic [15:0][25:0] store_luma_base64,
    input logic [15:0][25:0] store_chroma_base64,
    output logic             luma_job_valid,
    input logic              luma_job_ready,
    output cache_job_t       luma_job,
    output logic             chroma_job_valid,
    input logic              chroma_job_ready,
    output cache_job_t       chroma_job,
    output logic             luma_part_valid,
    input logic              luma_part_ready,
    output part_info_t       luma_part,
    output logic             chroma_part_valid,
    input logic              chroma_part_ready,
    output part_info_t       chroma_part,
    output logic             idle,
    output logic             busy
);

endmodule
