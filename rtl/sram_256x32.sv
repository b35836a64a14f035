// ---------------------------------------------------------------------------
// sram_256x32.sv : 256x32 single-port SRAM wrapper with byte mask
// ---------------------------------------------------------------------------
module sram_256x32 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  byte_mask,
    output logic [31:0] rdata
);

    // Deselected unless accessed
    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [31:0] bit_mask;

    assign memory_enable = select;
    assign write_enable  = select & write;
    assign read_enable   = select & ~write;
    assign bit_mask      = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
