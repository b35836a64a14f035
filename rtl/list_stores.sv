// ---------------------------------------------------------------------------
// list_stores.sv : table of the 16 frame stores
// ---------------------------------------------------------------------------
module list_stores (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               write_marking,
    input  logic               write_order,
    input  logic               write_bases,
    input  logic [3:0]         write_store,
    input  logic [63:0]        write_data,
    input  logic [3:0]         select,
    output logic [1:0]         marking,
    output logic               top_used,
    output logic               bottom_used,
    output logic [15:0]        frame_num,
    output logic [15:0]        long_term_frame_idx,
    output logic signed [15:0] top_poc,
    output logic signed [15:0] bottom_poc,
    output logic [15:0][25:0]  luma_base64,
    output logic [15:0][25:0]  chroma_base64
);

    logic [15:0][1:0]  store_marking;
    logic [15:0]       store_top_used;
    logic [15:0]       store_bottom_used;
    logic [15:0][15:0] store_frame_num;
    logic [15:0][15:0] store_long_term_frame_idx;
    logic [15:0][15:0] store_top_poc;
    logic [15:0][15:0] store_bottom_poc;
    logic [15:0][25:0] store_luma_base64;
    logic [15:0][25:0] store_chroma_base64;

    // Update words
    for (genvar store = 0; store < 16; store++) begin : g_store
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store_marking[store]             <= 2'd0;
                store_top_used[store]            <= 1'b0;
                store_bottom_used[store]         <= 1'b0;
                store_frame_num[store]           <= 16'd0;
                store_long_term_frame_idx[store] <= 16'd0;
            end else if (write_marking && write_store == store) begin
                store_marking[store]             <= write_data[5:4];
                store_top_used[store]            <= write_data[6];
                store_bottom_used[store]         <= write_data[7];
                store_frame_num[store]           <= write_data[31:16];
                store_long_term_frame_idx[store] <= write_data[47:32];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store_top_poc[store]    <= 16'd0;
                store_bottom_poc[store] <= 16'd0;
            end else if (write_order && write_store == store) begin
                store_top_poc[store]    <= write_data[15:0];
                store_bottom_poc[store] <= write_data[31:16];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store_luma_base64[store]   <= 26'd0;
                store_chroma_base64[store] <= 26'd0;
            end else if (write_bases && write_store == store) begin
                store_luma_base64[store]   <= write_data[31:6];
                store_chroma_base64[store] <= write_data[63:38];
            end
        end
    end

    // Read port
    assign marking             = store_marking[select];
    assign top_used            = store_top_used[select];
    assign bottom_used         = store_bottom_used[select];
    assign frame_num           = store_frame_num[select];
    assign long_term_frame_idx = store_long_term_frame_idx[select];
    assign top_poc             = store_top_poc[select];
    assign bottom_poc          = store_bottom_poc[select];

    assign luma_base64   = store_luma_base64;
    assign chroma_base64 = store_chroma_base64;

endmodule
