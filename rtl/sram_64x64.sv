// ---------------------------------------------------------------------------
// sram_64x64.sv : 64x64 single-port SRAM wrapper
// ---------------------------------------------------------------------------
module sram_64x64 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Deselected unless accessed
    logic memory_enable;
    logic write_enable;
    logic read_enable;

    assign memory_enable = select;
    assign write_enable  = select & write;
    assign read_enable   = select & ~write;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
