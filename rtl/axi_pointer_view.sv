// ---------------------------------------------------------------------------
// axi_pointer_view.sv : synchronized view of the other domain's pointer
// ---------------------------------------------------------------------------
module axi_pointer_view #(
    parameter int WIDTH = 4
) (
    input  logic             clk_free,
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic [WIDTH-1:0] gray_in,
    output logic [WIDTH-1:0] gray_sync,
    output logic [WIDTH-1:0] binary
);

    logic [WIDTH-1:0] binary_sync;

    // Synchronizers
    for (genvar i = 0; i < WIDTH; i++) begin : g_sync
        sync_2ff u_sync (
            .clk   (clk_free),
            .rst_n (rst_n),
            .d     (gray_in[i]),
            .q     (gray_sync[i])
        );
    end

    // Gray to binary
    for (genvar i = 0; i < WIDTH; i++) begin : g_binary
        assign binary_sync[i] = ^gray_sync[WIDTH-1:i];
    end

    // The view is registered once more than the reset flag of the other
    // domain, so a pointer cleared by that reset arrives no earlier than the
    // flag that makes this end ignore it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            binary <= '0;
        end else if (clear) begin
            binary <= '0;
        end else begin
            binary <= binary_sync;
        end
    end

endmodule
