// ---------------------------------------------------------------------------
// luma_align.sv : luma bank capture, rotation and edge replication
// ---------------------------------------------------------------------------
module luma_align
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic                             clk,
    input logic                             rst_n,
    input logic                             read_valid,
    input row_info_t                        read_info,
    input logic [255:0]                     bank_data,
    output logic                            aligned_valid,
    output row_info_t                       aligned_info,
    output logic [(INTERP_COLUMNS+5)*8-1:0] aligned_samples,
    output logic                            busy
);

    localparam int SAMPLES = INTERP_COLUMNS + 5;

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
    // Clamped sample positions
    // ------------------------------------------------------------------
    // Bank b holds beat k with k mod 4 = b, so the sample at x lies in byte
    // x mod 32 of the four bank words. The rotation by read_beat and the
    // subtraction of 8 * read_beat cancel, and the byte index is taken from
    // the clamped position directly.
    logic [SAMPLES-1:0][4:0] byte_index;

    always_comb begin
        logic signed [13:0] position;
        logic signed [13:0] last_column;

        last_column = $signed({2'b00, info_read.pic_width}) - 14'sd1;
        for (int j = 0; j < SAMPLES; j++) begin
            position = $signed({info_read.xs[12], info_read.xs}) + 14'(j);
            if (position < 14'sd0) begin
                position = 14'sd0;
            end else if (position > last_column) begin
                position = last_column;
            end
            byte_index[j] = position[4:0];
        end
    end

    // ------------------------------------------------------------------
    // Bank capture
    // ------------------------------------------------------------------
    // The bank outputs are taken at the read edges only. Synthesis turns the
    // enable into a register-group gate, so nothing stands in front of the
    // flops, because the bank read path leaves about 1.6 ns of the cycle.
    logic [255:0]            bank_word;
    logic                    capture_valid;
    row_info_t               info_captured;
    logic [SAMPLES-1:0][4:0] index_captured;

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
            index_captured <= byte_index;
        end
    end

    // ------------------------------------------------------------------
    // Window select
    // ------------------------------------------------------------------
    logic [SAMPLES-1:0][7:0] selected;

    always_comb begin
        for (int j = 0; j < SAMPLES; j++) begin
            selected[j] = bank_word[8 * index_captured[j] +: 8];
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
            aligned_info    <= info_captured;
            aligned_samples <= selected;
        end
    end

    assign busy = info_valid | capture_valid | aligned_valid;

endmodule
