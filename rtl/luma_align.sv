// ---------------------------------------------------------------------------
// luma_align.sv : luma bank capture, rotation and edge replication
// ---------------------------------------------------------------------------
module luma_align
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic                             clk,
    input logic                             rst_n,
    input logic                             read_valid,
    input row_info_t                        read_info,
    input logic [255:0]                     bank_data,
    output logic                            aligned_valid,
    output row_info_t                       aligned_info,
    output logic [(INTERP_COLUMNS+5)*8-1:0] aligned_samples,
    output logic                            busy
);

endmodule
