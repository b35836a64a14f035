// ---------------------------------------------------------------------------
// pred_out.sv : ping-pong output buffer and prediction stream
// ---------------------------------------------------------------------------
module pred_out
    import ardara_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         word_valid,
    output logic        word_ready,
    input logic [6:0]   word_address,
    input logic [31:0]  word_data,
    input logic [3:0]   word_mask,
    input logic         word_mb_end,
    input logic         word_error,
    output logic        pred_valid,
    input logic         pred_ready,
    output logic [31:0] pred_data,
    output logic        pred_last,
    output logic        pred_error,
    output logic        busy
);

    localparam logic [6:0] LAST_WORD = 7'd95;

    // ------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------
    // A buffer is full from the write of its macroblock end until its last
    // word has been read. Writes go only to a buffer that is not full and
    // reads only to a full one, so the two never meet on one macro.
    logic       write_buffer;
    logic       read_buffer;
    logic [1:0] buffer_full;
    logic [1:0] buffer_error;
    logic       write_enable;
    logic       read_issue;
    logic [6:0] read_address;
    logic       read_last;

    assign word_ready   = ~buffer_full[write_buffer];
    assign write_enable = word_valid & word_ready;
    assign read_last    = read_address == LAST_WORD;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer <= 1'b0;
            read_buffer  <= 1'b0;
            buffer_full  <= 2'b00;
            buffer_error <= 2'b00;
            read_address <= 7'd0;
        end else begin
            if (write_enable && word_mb_end) begin
                buffer_full[write_buffer]  <= 1'b1;
                buffer_error[write_buffer] <= word_error;
                write_buffer               <= ~write_buffer;
            end
            if (read_issue) begin
                if (read_last) begin
                    read_address             <= 7'd0;
                    buffer_full[read_buffer] <= 1'b0;
                    read_buffer              <= ~read_buffer;
                end else begin
                    read_address <= read_address + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Output buffer macros
    // ------------------------------------------------------------------
    logic [1:0]       macro_select;
    logic [1:0]       macro_write;
    logic [1:0][7:0]  macro_address;
    logic [1:0][31:0] macro_data;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            macro_write[b]   = write_enable & (write_buffer == 1'(b));
            macro_select[b]  = macro_write[b] | (read_issue & (read_buffer == 1'(b)));
            macro_address[b] = macro_write[b] ? {1'b0, word_address} : {1'b0, read_address};
        end
    end

    sram_256x32 u_out0 (
        .clk       (clk),
        .select    (macro_select[0]),
        .write     (macro_write[0]),
        .addr      (macro_address[0]),
        .wdata     (word_data),
        .byte_mask (word_mask),
        .rdata     (macro_data[0])
    );

    sram_256x32 u_out1 (
        .clk       (clk),
        .select    (macro_select[1]),
        .write     (macro_write[1]),
        .addr      (macro_address[1]),
        .wdata     (word_data),
        .byte_mask (word_mask),
        .rdata     (macro_data[1])
    );

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------
    logic read_pending;
    logic pending_buffer;
    logic pending_last;
    logic pending_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            pending_buffer <= read_buffer;
            pending_last   <= read_last;
            pending_error  <= read_last & buffer_error[read_buffer];
        end
    end

    // ------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------
    // Entry 0 drives the port straight from flops. A read is issued only
    // when the queue has room for it and the read still returning, so the
    // macro enables never depend on pred_ready.
    logic [2:0]       queue_valid;
    logic [2:0][33:0] queue_entry;
    logic [1:0]       queue_count;
    logic             queue_pop;

    assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
    assign queue_pop   = queue_valid[0] & pred_ready;
    assign read_issue  = buffer_full[read_buffer] & ((3'(queue_count) + 3'(read_pending)) < 3'd3);

    logic [2:0]       queue_valid_next;
    logic [2:0][33:0] queue_entry_next;
    logic [33:0]      returned;

    assign returned = {pending_error, pending_last, macro_data[pending_buffer]};

    always_comb begin
        queue_valid_next = queue_valid;
        queue_entry_next = queue_entry;
        if (queue_pop) begin
            queue_valid_next    = {1'b0, queue_valid[2:1]};
            queue_entry_next[0] = queue_entry[1];
            queue_entry_next[1] = queue_entry[2];
        end
        if (read_pending) begin
            if (!queue_valid_next[0]) begin
                queue_entry_next[0] = returned;
            end else if (!queue_valid_next[1]) begin
                queue_entry_next[1] = returned;
            end else begin
                queue_entry_next[2] = returned;
            end
            queue_valid_next = {queue_valid_next[1:0], 1'b1};
        end
    end

    // The entries are reset too, so pred_last and pred_error are known from
    // reset on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 3'b000;
            queue_entry <= '0;
        end else begin
            queue_valid <= queue_valid_next;
            queue_entry <= queue_entry_next;
        end
    end

    assign pred_valid = queue_valid[0];
    assign pred_data  = queue_entry[0][31:0];
    assign pred_last  = queue_entry[0][32];
    assign pred_error = queue_entry[0][33];

    assign busy = buffer_full[0] | buffer_full[1] | read_pending | queue_valid[0];

endmodule
