// ---------------------------------------------------------------------------
// chroma_align.sv : chroma bank capture, rotation and edge replication
// ---------------------------------------------------------------------------
module chroma_align
    import ardara_pkg::*;
#(
    parameter int CHROMA_COLUMNS = 4
) (
    input logic                              clk,
    input logic                              rst_n,
    input logic                              read_valid,
    input row_info_t                         read_info,
    input logic [127:0]                      bank_data,
    output logic                             aligned_valid,
    output row_info_t                        aligned_info,
    output logic [(CHROMA_COLUMNS+1)*16-1:0] aligned_pairs,
    output logic                             busy
);

    localparam int PAIRS = CHROMA_COLUMNS + 1;

    // ------------------------------------------------------------------
    // Read info at the bank read edge
    // ------------------------------------------------------------------
    logic      info_valid;
    row_info_t info_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_valid <= 1'b0;
        end else begin
            info_valid <= read_valid;
        end
    end

    // The info is taken on every edge, because read_valid comes late from
    // the cache compare. Only the copy taken at a read edge is used.
    always_ff @(posedge clk) begin
        info_read <= read_info;
    end

    // ------------------------------------------------------------------
    // Clamped pair positions
    // ------------------------------------------------------------------
    // Bank b holds beat k with k mod 2 = b and four pairs a beat, so the
    // pair at x lies in pair x mod 8 of the two bank words.
    logic [PAIRS-1:0][2:0] pair_index;

    always_comb begin
        logic signed [13:0] position;
        logic signed [13:0] last_column;

        last_column = $signed({2'b00, info_read.pic_width}) - 14'sd1;
        for (int j = 0; j < PAIRS; j++) begin
            position = $signed({info_read.xs[12], info_read.xs}) + 14'(j);
            if (position < 14'sd0) begin
                position = 14'sd0;
            end else if (position > last_column) begin
                position = last_column;
            end
            pair_index[j] = position[2:0];
        end
    end

    // ------------------------------------------------------------------
    // Bank capture
    // ------------------------------------------------------------------
    // Taken at the read edges only, through the register-group gate that
    // synthesis infers on info_valid, as for the luma banks.
    logic [127:0]          bank_word;
    logic                  capture_valid;
    row_info_t             info_captured;
    logic [PAIRS-1:0][2:0] index_captured;

    always_ff @(posedge clk) begin
        if (info_valid) begin
            bank_word <= bank_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= info_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (info_valid) begin
            info_captured  <= info_read;
            index_captured <= pair_index;
        end
    end

    // ------------------------------------------------------------------
    // Window select
    // ------------------------------------------------------------------
    logic [PAIRS-1:0][15:0] selected;

    always_comb begin
        for (int j = 0; j < PAIRS; j++) begin
            selected[j] = bank_word[16 * index_captured[j] +: 16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_valid) begin
            aligned_info  <= info_captured;
            aligned_pairs <= selected;
        end
    end

    assign busy = info_valid | capture_valid | aligned_valid;

endmodule
