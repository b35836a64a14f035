// ---------------------------------------------------------------------------
// ref_cache.sv : two-way reference cache with tags and banks
// ---------------------------------------------------------------------------
module ref_cache
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic          clk,
    input logic          rst_n,
    output logic         luma_job_ready,
    output logic         chroma_job_ready,
    input logic          luma_job_load,
    input cache_job_t    luma_job_next,
    input logic          chroma_job_load,
    input cache_job_t    chroma_job_next,
    output logic         luma_read_valid,
    output row_info_t    luma_read_info,
    output logic [255:0] luma_bank_data,
    input logic          luma_accept,
    output logic         chroma_read_valid,
    output row_info_t    chroma_read_info,
    output logic [127:0] chroma_bank_data,
    input logic          chroma_accept,
    output logic         request_valid,
    input logic          request_ready,
    output logic         request_chroma,
    output logic [26:0]  request_address32,
    input logic          fill_valid,
    output logic         fill_ready,
    input logic          fill_chroma,
    input logic          fill_half,
    input logic          fill_error,
    input logic [255:0]  fill_data,
    input logic          link_down,
    input logic [15:0][25:0] store_luma_base64,
    input logic [15:0][25:0] store_chroma_base64,
    input logic          inval_valid,
    input logic [3:0]    inval_store,
    output logic         inval_done,
    output logic         idle,
    output logic         init_done,
    output logic         busy
);

    localparam int CHROMA_COLUMNS = (INTERP_COLUMNS < 4) ? INTERP_COLUMNS : 4;

    // Three jobs of lookahead keep the read port busy when a partition's
    // misses come in whole new windows. Both engines take every job, so they
    // hold the same number.
    localparam int JOB_SLOTS = 3;

    // ------------------------------------------------------------------
    // Engine signals
    // ------------------------------------------------------------------
    logic              luma_tag_select;
    logic              luma_tag_write;
    logic [7:0]        luma_tag_address;
    logic [31:0]       luma_tag_wdata;
    logic [31:0]       luma_tag_rdata;
    logic [3:0]        luma_bank_select;
    logic              luma_bank_write;
    logic [3:0][8:0]   luma_bank_address;
    logic [3:0][63:0]  luma_bank_wdata;
    logic [3:0][63:0]  luma_bank_rdata;

    logic              chroma_tag_select;
    logic              chroma_tag_write;
    logic [7:0]        chroma_tag_address;
    logic [31:0]       chroma_tag_wdata;
    logic [31:0]       chroma_tag_rdata;
    logic [1:0]        chroma_bank_select;
    logic              chroma_bank_write;
    logic [1:0][8:0]   chroma_bank_address;
    logic [1:0][63:0]  chroma_bank_wdata;
    logic [1:0][63:0]  chroma_bank_rdata;

    logic              luma_request_valid;
    logic              luma_request_taken;
    logic [26:0]       luma_request_address32;
    logic              chroma_request_valid;
    logic              chroma_request_taken;
    logic [26:0]       chroma_request_address32;

    logic              luma_fill_ready;
    logic              chroma_fill_ready;

    logic              inval_request;
    logic              luma_inval_request;
    logic              chroma_inval_request;
    logic              luma_inval_finished;
    logic              chroma_inval_finished;
    logic              luma_idle;
    logic              chroma_idle;
    logic              luma_init_done;
    logic              chroma_init_done;
    logic              luma_busy;
    logic              chroma_busy;

    // ------------------------------------------------------------------
    // Luma and chroma engines
    // ------------------------------------------------------------------
    cache_engine #(
        .STRIP         (INTERP_COLUMNS),
        .EXTRA         (5),
        .BANKS         (4),
        .BEAT_SHIFT    (3),
        .LINE_SHIFT    (3),
        .YH_BITS       (5),
        .MISS_ENTRIES  (8),
        .SLOTS         (JOB_SLOTS)
    ) u_luma (
        .clk               (clk),
        .rst_n             (rst_n),
        .job_ready         (luma_job_ready),
        .job_load          (luma_job_load),
        .job_next          (luma_job_next),
        .read_valid        (luma_read_valid),
        .read_info         (luma_read_info),
        .accept            (luma_accept),
        .tag_select        (luma_tag_select),
        .tag_write         (luma_tag_write),
        .tag_address       (luma_tag_address),
        .tag_wdata         (luma_tag_wdata),
        .tag_rdata         (luma_tag_rdata),
        .bank_select       (luma_bank_select),
        .bank_write        (luma_bank_write),
        .bank_address      (luma_bank_address),
        .bank_wdata        (luma_bank_wdata),
        .request_valid     (luma_request_valid),
        .request_taken     (luma_request_taken),
        .request_address32 (luma_request_address32),
        .fill_valid        (fill_valid & ~fill_chroma),
        .fill_ready        (luma_fill_ready),
        .fill_half         (fill_half),
        .fill_error        (fill_error),
        .fill_data         (fill_data),
        .link_down         (link_down),
        .store_base64      (store_luma_base64),
        .inval_request     (luma_inval_request),
        .inval_store       (inval_store),
        .inval_finished    (luma_inval_finished),
        .idle              (luma_idle),
        .init_done         (luma_init_done),
        .busy              (luma_busy)
    );

    cache_engine #(
        .STRIP         (CHROMA_COLUMNS),
        .EXTRA         (1),
        .BANKS         (2),
        .BEAT_SHIFT    (2),
        .LINE_SHIFT    (2),
        .YH_BITS       (4),
        .MISS_ENTRIES  (4),
        .SLOTS         (JOB_SLOTS)
    ) u_chroma (
        .clk               (clk),
        .rst_n             (rst_n),
        .job_ready         (chroma_job_ready),
        .job_load          (chroma_job_load),
        .job_next          (chroma_job_next),
        .read_valid        (chroma_read_valid),
        .read_info         (chroma_read_info),
        .accept            (chroma_accept),
        .tag_select        (chroma_tag_select),
        .tag_write         (chroma_tag_write),
        .tag_address       (chroma_tag_address),
        .tag_wdata         (chroma_tag_wdata),
        .tag_rdata         (chroma_tag_rdata),
        .bank_select       (chroma_bank_select),
        .bank_write        (chroma_bank_write),
        .bank_address      (chroma_bank_address),
        .bank_wdata        (chroma_bank_wdata),
        .request_valid     (chroma_request_valid),
        .request_taken     (chroma_request_taken),
        .request_address32 (chroma_request_address32),
        .fill_valid        (fill_valid & fill_chroma),
        .fill_ready        (chroma_fill_ready),
        .fill_half         (fill_half),
        .fill_error        (fill_error),
        .fill_data         (fill_data),
        .link_down         (link_down),
        .store_base64      (store_chroma_base64),
        .inval_request     (chroma_inval_request),
        .inval_store       (inval_store),
        .inval_finished    (chroma_inval_finished),
        .idle              (chroma_idle),
        .init_done         (chroma_init_done),
        .busy              (chroma_busy)
    );

    assign fill_ready = fill_chroma ? chroma_fill_ready : luma_fill_ready;

    // ------------------------------------------------------------------
    // Tag RAMs
    // ------------------------------------------------------------------
    sram_256x32 u_tag_luma (
        .clk       (clk),
        .select    (luma_tag_select),
        .write     (luma_tag_write),
        .addr      (luma_tag_address),
        .wdata     (luma_tag_wdata),
        .byte_mask (4'hF),
        .rdata     (luma_tag_rdata)
    );

    sram_256x32 u_tag_chroma (
        .clk       (clk),
        .select    (chroma_tag_select),
        .write     (chroma_tag_write),
        .addr      (chroma_tag_address),
        .wdata     (chroma_tag_wdata),
        .byte_mask (4'hF),
        .rdata     (chroma_tag_rdata)
    );

    // ------------------------------------------------------------------
    // Data banks
    // ------------------------------------------------------------------
    sram_512x64 u_bank_luma0 (
        .clk    (clk),
        .select (luma_bank_select[0]),
        .write  (luma_bank_write),
        .addr   (luma_bank_address[0]),
        .wdata  (luma_bank_wdata[0]),
        .rdata  (luma_bank_rdata[0])
    );

    sram_512x64 u_bank_luma1 (
        .clk    (clk),
        .select (luma_bank_select[1]),
        .write  (luma_bank_write),
        .addr   (luma_bank_address[1]),
        .wdata  (luma_bank_wdata[1]),
        .rdata  (luma_bank_rdata[1])
    );

    sram_512x64 u_bank_luma2 (
        .clk    (clk),
        .select (luma_bank_select[2]),
        .write  (luma_bank_write),
        .addr   (luma_bank_address[2]),
        .wdata  (luma_bank_wdata[2]),
        .rdata  (luma_bank_rdata[2])
    );

    sram_512x64 u_bank_luma3 (
        .clk    (clk),
        .select (luma_bank_select[3]),
        .write  (luma_bank_write),
        .addr   (luma_bank_address[3]),
        .wdata  (luma_bank_wdata[3]),
        .rdata  (luma_bank_rdata[3])
    );

    sram_512x64 u_bank_chroma0 (
        .clk    (clk),
        .select (chroma_bank_select[0]),
        .write  (chroma_bank_write),
        .addr   (chroma_bank_address[0]),
        .wdata  (chroma_bank_wdata[0]),
        .rdata  (chroma_bank_rdata[0])
    );

    sram_512x64 u_bank_chroma1 (
        .clk    (clk),
        .select (chroma_bank_select[1]),
        .write  (chroma_bank_write),
        .addr   (chroma_bank_address[1]),
        .wdata  (chroma_bank_wdata[1]),
        .rdata  (chroma_bank_rdata[1])
    );

    assign luma_bank_data   = luma_bank_rdata;
    assign chroma_bank_data = chroma_bank_rdata;

    // ------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------
    // Requests alternate between the components when both wait. The
    // register is emptied while link_down is 1, because the request FIFO
    // is in reset then and the engines send every unfilled line again.
    logic request_load;
    logic request_pick_chroma;
    logic chroma_first;

    assign request_load         = ~link_down & (~request_valid | request_ready);
    assign request_pick_chroma  = chroma_request_valid & (chroma_first | ~luma_request_valid);
    assign luma_request_taken   = request_load & luma_request_valid & ~request_pick_chroma;
    assign chroma_request_taken = request_load & request_pick_chroma;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid     <= 1'b0;
            request_chroma    <= 1'b0;
            request_address32 <= 27'd0;
            chroma_first      <= 1'b0;
        end else if (link_down) begin
            request_valid <= 1'b0;
        end else if (request_load) begin
            request_valid <= luma_request_valid | chroma_request_valid;
            if (luma_request_valid | chroma_request_valid) begin
                request_chroma    <= request_pick_chroma;
                request_address32 <= request_pick_chroma ? chroma_request_address32 : luma_request_address32;
                chroma_first      <= ~request_pick_chroma;
            end
        end
    end

    // ------------------------------------------------------------------
    // Invalidation handshake
    // ------------------------------------------------------------------
    // inval_seen holds off a second walk until inval_valid has fallen, and
    // keeps the unit clock running until it has.
    logic inval_seen;
    logic luma_inval_done;
    logic chroma_inval_done;

    // Each engine walks once per request.
    assign inval_request        = inval_valid & ~inval_seen;
    assign luma_inval_request   = inval_request & ~luma_inval_done & ~luma_inval_finished;
    assign chroma_inval_request = inval_request & ~chroma_inval_done & ~chroma_inval_finished;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inval_seen        <= 1'b0;
            luma_inval_done   <= 1'b0;
            chroma_inval_done <= 1'b0;
            inval_done        <= 1'b0;
        end else begin
            inval_done <= 1'b0;
            if (!inval_valid) begin
                inval_seen <= 1'b0;
            end
            if (luma_inval_finished) begin
                luma_inval_done <= 1'b1;
            end
            if (chroma_inval_finished) begin
                chroma_inval_done <= 1'b1;
            end
            if (inval_request && (luma_inval_done || luma_inval_finished)
                              && (chroma_inval_done || chroma_inval_finished)) begin
                inval_seen        <= 1'b1;
                luma_inval_done   <= 1'b0;
                chroma_inval_done <= 1'b0;
                inval_done        <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------
    assign idle      = luma_idle & chroma_idle;
    assign init_done = luma_init_done & chroma_init_done;
    assign busy      = luma_busy | chroma_busy | request_valid | inval_seen | inval_done
                     | luma_inval_done | chroma_inval_done;

endmodule
