// ---------------------------------------------------------------------------
// luma_interp.sv : six-tap quarter-sample luma interpolator
// ---------------------------------------------------------------------------
module luma_interp
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic                            clk,
    input logic                            rst_n,
    input logic                            aligned_valid,
    input row_info_t                       aligned_info,
    input logic [(INTERP_COLUMNS+5)*8-1:0] aligned_samples,
    output logic                           sample_valid,
    output sample_info_t                   sample_info,
    output logic [INTERP_COLUMNS*8-1:0]    samples,
    output logic                           busy
);

endmodule
