// ---------------------------------------------------------------------------
// axi_gray_pointer.sv : FIFO pointer in binary and Gray code
// ---------------------------------------------------------------------------
module axi_gray_pointer #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             increment,
    output logic [WIDTH-1:0] binary,
    output logic [WIDTH-1:0] gray
);

    logic [WIDTH-1:0] binary_next;

    assign binary_next = clear ? '0 : binary + WIDTH'(increment);

    // The Gray code leaves a flop directly, so the other domain never samples
    // a combinational glitch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            binary <= '0;
            gray   <= '0;
        end else begin
            binary <= binary_next;
            gray   <= binary_next ^ (binary_next >> 1);
        end
    end

endmodule
