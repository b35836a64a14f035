// ---------------------------------------------------------------------------
// axi_reader.sv : AXI4 read port and clock-crossing FIFOs
// ---------------------------------------------------------------------------
module axi_reader
    import ardara_pkg::*;
(
    input logic          core_clk_free,
    input logic          core_clk,
    input logic          core_rst_n,
    input logic          axi_clk_free,
    input logic          axi_clk,
    input logic          axi_rst_n,
    input logic          request_valid,
    output logic         request_ready,
    input logic          request_chroma,
    input logic [26:0]   request_address32,
    output logic         fill_valid,
    input logic          fill_ready,
    output logic         fill_chroma,
    output logic         fill_half,
    output logic         fill_error,
    output logic [255:0] fill_data,
    output logic         link_down,
    output logic         core_busy,
    output logic         core_wake,
    output logic         axi_busy,
    output logic         axi_wake,
    output logic [3:0]   axi_arid,
    output logic [31:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic         axi_arvalid,
    input logic          axi_arready,
    input logic [3:0]    axi_rid,
    input logic [63:0]   axi_rdata,
    input logic [1:0]    axi_rresp,
    input logic          axi_rlast,
    input logic          axi_rvalid,
    output logic         axi_rready
);

endmodule
