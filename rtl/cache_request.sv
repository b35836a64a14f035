// ---------------------------------------------------------------------------
// cache_request.sv : request address of the next miss to send
// ---------------------------------------------------------------------------
module cache_request
    import ardara_pkg::*;
    import cache_pkg::*;
#(
    parameter int ADDRESS_LINE_SHIFT = 1,
    parameter int SLOTS              = 3,
    parameter int SLOT_BITS          = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // Next unsent miss of the queue
    input  logic                     queue_valid,
    input  logic [SLOT_BITS+6:0]     queue_line,
    output logic                     queue_taken,
    input  logic                     link_down,

    // Jobs by slot. A miss keeps the job that missed it in its slot until
    // its fill lands.
    input  cache_job_t [SLOTS-1:0]   slot_job,
    input  window_lines_t [SLOTS-1:0][1:0] slot_lines,

    // Plane bases by frame store. A store's bases change only while the
    // cache holds no job, so they are read when a miss is sent.
    input  logic [15:0][25:0]        store_base64,

    // Request toward the request register
    output logic                     request_valid,
    output logic [26:0]              request_address32,
    input  logic                     request_taken
);

    // ------------------------------------------------------------------
    // Line to row and column
    // ------------------------------------------------------------------
    logic [SLOT_BITS-1:0] line_slot;
    logic          line_window;
    logic [4:0]    line_row;
    logic          line_side;
    cache_job_t    job;
    window_lines_t lines;
    ref_window_t   window;
    logic [11:0]   picture_row;
    logic [11:0]   frame_row;
    logic [6:0]    column_line;

    assign {line_slot, line_window, line_row, line_side} = queue_line;

    window_lines_t [1:0] job_lines;

    assign job         = slot_job[line_slot];
    assign job_lines   = slot_lines[line_slot];
    assign lines       = line_window ? job_lines[1] : job_lines[0];
    assign window      = line_window ? job.window_b : job.window_a;
    assign picture_row = lines.first_row + {7'd0, line_row};
    assign frame_row   = (window.structure == STRUCTURE_FRAME) ? picture_row
                       : {picture_row[10:0], window.structure == STRUCTURE_BOTTOM};
    assign column_line = lines.first_line + {6'd0, line_side};

    // ------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------
    // A request takes two cycles here, the row product in the first and the
    // sum in the second, which is enough for the rate of misses.
    logic        stage_valid;
    logic        stage_ready;
    logic [11:0] stage_frame_row;
    logic [9:0]  stage_stride64;
    logic [25:0] stage_base64;
    logic [6:0]  stage_line;
    logic [21:0] stage_product;

    assign queue_taken = queue_valid & ~link_down & (~stage_valid | (stage_ready & request_taken));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid     <= 1'b0;
            stage_ready     <= 1'b0;
            stage_frame_row <= 12'd0;
            stage_stride64  <= 10'd0;
            stage_base64    <= 26'd0;
            stage_line      <= 7'd0;
            stage_product   <= 22'd0;
        end else if (link_down) begin
            stage_valid <= 1'b0;
            stage_ready <= 1'b0;
        end else begin
            if (stage_valid && !stage_ready) begin
                stage_ready   <= 1'b1;
                stage_product <= stage_frame_row * stage_stride64;
            end
            if (stage_ready && request_taken) begin
                stage_valid <= 1'b0;
                stage_ready <= 1'b0;
            end
            if (queue_taken) begin
                stage_valid     <= 1'b1;
                stage_ready     <= 1'b0;
                stage_frame_row <= frame_row;
                stage_stride64  <= job.stride64;
                stage_base64    <= store_base64[window.store];
                stage_line      <= column_line;
            end
        end
    end

    // ------------------------------------------------------------------
    // Address in 32-byte units
    // ------------------------------------------------------------------
    logic [25:0] row_base64;

    assign row_base64        = stage_base64 + 26'(stage_product);
    assign request_valid     = stage_ready & ~link_down;
    assign request_address32 = {row_base64, 1'b0} + (27'(stage_line) << ADDRESS_LINE_SHIFT);

endmodule
