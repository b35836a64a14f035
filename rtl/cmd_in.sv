// ---------------------------------------------------------------------------
// cmd_in.sv : command stream register and packet splitter
// ---------------------------------------------------------------------------
module cmd_in
    import ardara_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         cmd_valid,
    output logic        cmd_ready,
    input logic [63:0]  cmd_data,
    input logic         system_ready,
    input logic         slice_built,
    output logic        cfg_valid,
    input logic         cfg_ready,
    output logic        cfg_sop,
    output logic        cfg_eop,
    output logic [63:0] cfg_data,
    output logic        mb_valid,
    input logic         mb_ready,
    output logic        mb_sop,
    output logic        mb_eop,
    output logic        mb_new_slice,
    output logic [63:0] mb_data,
    output logic        busy
);

endmodule
