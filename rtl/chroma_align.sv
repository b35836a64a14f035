// ---------------------------------------------------------------------------
// chroma_align.sv : chroma bank capture, rotation and edge replication
// ---------------------------------------------------------------------------
module chroma_align
    import ardara_pkg::*;
#(
    parameter int CHROMA_COLUMNS = 4
) (
    input logic                              clk,
    input logic                              rst_n,
    input logic                              read_valid,
    input row_info_t                         read_info,
    input logic [127:0]                      bank_data,
    output logic                             aligned_valid,
    output row_info_t                        aligned_info,
    output logic [(CHROMA_COLUMNS+1)*16-1:0] aligned_pairs,
    output logic                             busy
);

endmodule
