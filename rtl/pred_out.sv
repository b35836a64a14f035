// ---------------------------------------------------------------------------
// pred_out.sv : ping-pong output buffer and prediction stream
// ---------------------------------------------------------------------------
module pred_out
    import ardara_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         word_valid,
    output logic        word_ready,
    input logic [6:0]   word_address,
    input logic [31:0]  word_data,
    input logic [3:0]   word_mask,
    input logic         word_mb_end,
    input logic         word_error,
    output logic        pred_valid,
    input logic         pred_ready,
    output logic [31:0] pred_data,
    output logic        pred_last,
    output logic        pred_error,
    output logic        busy
);

endmodule
