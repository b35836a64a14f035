// ---------------------------------------------------------------------------
// axi_beat_gather.sv : R beats of each ID into half-line entries
// ---------------------------------------------------------------------------
module axi_beat_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         discard,
    input  logic         beat_valid,
    input  logic         beat_chroma,
    input  logic         beat_error,
    input  logic [63:0]  beat_data,
    output logic         entry_write,
    output logic         entry_chroma,
    output logic         entry_half,
    output logic         entry_error,
    output logic [255:0] entry_data,
    output logic [1:0]   completes_next
);

    // Index 0 gathers luma (ID 0), index 1 chroma (ID 1).
    logic [1:0][1:0]       count;
    logic [1:0]            half;
    logic [1:0]            error_seen;
    logic [63:0]           held [2][3];

    logic [1:0][1:0]       count_next;
    logic [1:0]            half_next;
    logic [1:0]            error_next;

    // Entry out of the fourth beat
    assign entry_write  = beat_valid && !discard && count[beat_chroma] == 2'd3;
    assign entry_chroma = beat_chroma;
    assign entry_half   = half[beat_chroma];
    assign entry_error  = error_seen[beat_chroma] | beat_error;
    assign entry_data   = {beat_data, held[beat_chroma][2], held[beat_chroma][1], held[beat_chroma][0]};

    // Gather state
    always_comb begin
        count_next = count;
        half_next  = half;
        error_next = error_seen;
        if (discard) begin
            count_next = '0;
            half_next  = '0;
            error_next = '0;
        end else if (beat_valid) begin
            if (entry_write) begin
                count_next[beat_chroma] = 2'd0;
                error_next[beat_chroma] = 1'b0;
                half_next[beat_chroma]  = !beat_chroma && !half[beat_chroma];
            end else begin
                count_next[beat_chroma] = count[beat_chroma] + 2'd1;
                error_next[beat_chroma] = error_seen[beat_chroma] | beat_error;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            completes_next[i] = count_next[i] == 2'd3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= '0;
            half       <= '0;
            error_seen <= '0;
        end else begin
            count      <= count_next;
            half       <= half_next;
            error_seen <= error_next;
        end
    end

    // Held beats, data only
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            for (int k = 0; k < 3; k++) begin
                if (beat_valid && !discard && !entry_write && beat_chroma == 1'(i) && count[i] == 2'(k)) begin
                    held[i][k] <= beat_data;
                end
            end
        end
    end

endmodule
