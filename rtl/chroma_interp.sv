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

endmodule
