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

endmodule
