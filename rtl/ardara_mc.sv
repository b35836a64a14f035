// ---------------------------------------------------------------------------
// ardara_mc.sv : reference picture manager and motion compensator
// ---------------------------------------------------------------------------
module ardara_mc
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    // Core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // Command stream
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [63:0] cmd_data,

    // AXI clock and reset
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    // AXI read address
    output logic [3:0]  axi_arid,
    output logic [31:0] axi_araddr,
    output logic [7:0]  axi_arlen,
    output logic [2:0]  axi_arsize,
    output logic [1:0]  axi_arburst,
    output logic        axi_arvalid,
    input  logic        axi_arready,

    // AXI read data
    input  logic [3:0]  axi_rid,
    input  logic [63:0] axi_rdata,
    input  logic [1:0]  axi_rresp,
    input  logic        axi_rlast,
    input  logic        axi_rvalid,
    output logic        axi_rready,

    // Prediction stream
    output logic        pred_valid,
    input  logic        pred_ready,
    output logic [31:0] pred_data,
    output logic        pred_last,
    output logic        pred_error,

    // Test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    localparam int CHROMA_COLUMNS = (INTERP_COLUMNS < 4) ? INTERP_COLUMNS : 4;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    logic core_rst_n;
    logic axi_side_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_axi_reset_sync (
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (axi_side_rst_n)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------
    // Inter-unit signals
    // ------------------------------------------------------------------
    logic          cmd_in_busy;
    logic          system_ready;

    logic          cfg_valid;
    logic          cfg_ready;
    logic          cfg_sop;
    logic          cfg_eop;
    logic [63:0]   cfg_data;

    logic          mb_valid;
    logic          mb_ready;
    logic          mb_sop;
    logic          mb_eop;
    logic          mb_new_slice;
    logic [63:0]   mb_data;

    logic          list_builder_busy;
    logic          slice_built;
    logic          slice_swap;
    slice_params_t active_params;
    logic          list_read;
    logic [4:0]    list_index0;
    logic [4:0]    list_index1;
    list_entry_t   list_entry0;
    list_entry_t   list_entry1;
    logic [15:0][25:0] store_luma_base64;
    logic [15:0][25:0] store_chroma_base64;
    logic          inval_valid;
    logic [3:0]    inval_store;
    logic          inval_done;
    logic          pipeline_idle;

    logic          addr_map_busy;
    logic          addr_map_idle;
    logic          luma_job_ready;
    logic          chroma_job_ready;
    logic          job_wake;
    logic          job_load;
    cache_job_t    luma_job_next;
    cache_job_t    chroma_job_next;
    logic          luma_part_valid;
    logic          luma_part_ready;
    part_info_t    luma_part;
    logic          chroma_part_valid;
    logic          chroma_part_ready;
    part_info_t    chroma_part;

    logic          ref_cache_busy;
    logic          ref_cache_idle;
    logic          ref_cache_init_done;
    logic          luma_read_valid;
    row_info_t     luma_read_info;
    logic [255:0]  luma_bank_data;
    logic          luma_accept;
    logic          chroma_read_valid;
    row_info_t     chroma_read_info;
    logic [127:0]  chroma_bank_data;
    logic          chroma_accept;

    logic          request_valid;
    logic          request_ready;
    logic          request_chroma;
    logic [26:0]   request_address32;
    logic          fill_valid;
    logic          fill_ready;
    logic          fill_chroma;
    logic          fill_half;
    logic          fill_error;
    logic [255:0]  fill_data;
    logic          link_down;
    logic          axi_core_busy;
    logic          axi_core_wake;
    logic          axi_busy;
    logic          axi_wake;

    logic          luma_align_busy;
    logic          luma_aligned_valid;
    row_info_t     luma_aligned_info;
    logic [(INTERP_COLUMNS+5)*8-1:0] luma_aligned_samples;
    logic          luma_interp_busy;
    logic          luma_sample_valid;
    sample_info_t  luma_sample_info;
    logic [INTERP_COLUMNS*8-1:0] luma_samples;

    logic          chroma_align_busy;
    logic          chroma_aligned_valid;
    row_info_t     chroma_aligned_info;
    logic [(CHROMA_COLUMNS+1)*16-1:0] chroma_aligned_pairs;
    logic          chroma_interp_busy;
    logic          chroma_sample_valid;
    sample_info_t  chroma_sample_info;
    logic [CHROMA_COLUMNS*8-1:0] chroma_cb_samples;
    logic [CHROMA_COLUMNS*8-1:0] chroma_cr_samples;

    logic          weight_pred_busy;
    logic          word_valid;
    logic          word_ready;
    logic [6:0]    word_address;
    logic [31:0]   word_data;
    logic [3:0]    word_mask;
    logic          word_mb_end;
    logic          word_error;

    logic          pred_out_busy;

    assign system_ready  = ref_cache_init_done;
    assign pipeline_idle = addr_map_idle & ref_cache_idle;

    // ------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------
    // Each enable is a flop of the feeding unit or a synchronizer output,
    // OR the unit's own busy flag, which only holds the gate open.
    logic clk_cmd_in;
    logic clk_list_builder;
    logic clk_addr_map;
    logic clk_ref_cache;
    logic clk_axi_core;
    logic clk_axi;
    logic clk_luma_align;
    logic clk_luma_interp;
    logic clk_chroma_align;
    logic clk_chroma_interp;
    logic clk_weight_pred;
    logic clk_pred_out;

    clock_gate u_cg_cmd_in (
        .clk         (clk),
        .enable      (cmd_valid | cmd_in_busy),
        .test_enable (scan_en),
        .gclk        (clk_cmd_in)
    );

    clock_gate u_cg_list_builder (
        .clk         (clk),
        .enable      (cfg_valid | mb_valid | list_builder_busy),
        .test_enable (scan_en),
        .gclk        (clk_list_builder)
    );

    clock_gate u_cg_addr_map (
        .clk         (clk),
        .enable      (mb_valid | addr_map_busy),
        .test_enable (scan_en),
        .gclk        (clk_addr_map)
    );

    clock_gate u_cg_ref_cache (
        .clk         (clk),
        .enable      (job_wake | inval_valid | axi_core_wake | ref_cache_busy),
        .test_enable (scan_en),
        .gclk        (clk_ref_cache)
    );

    clock_gate u_cg_axi_core (
        .clk         (clk),
        .enable      (request_valid | axi_core_wake | axi_core_busy),
        .test_enable (scan_en),
        .gclk        (clk_axi_core)
    );

    clock_gate u_cg_axi (
        .clk         (axi_clk),
        .enable      (axi_wake | axi_busy),
        .test_enable (scan_en),
        .gclk        (clk_axi)
    );

    clock_gate u_cg_luma_align (
        .clk         (clk),
        .enable      (ref_cache_busy | luma_align_busy),
        .test_enable (scan_en),
        .gclk        (clk_luma_align)
    );

    clock_gate u_cg_luma_interp (
        .clk         (clk),
        .enable      (luma_aligned_valid | luma_interp_busy),
        .test_enable (scan_en),
        .gclk        (clk_luma_interp)
    );

    clock_gate u_cg_chroma_align (
        .clk         (clk),
        .enable      (ref_cache_busy | chroma_align_busy),
        .test_enable (scan_en),
        .gclk        (clk_chroma_align)
    );

    clock_gate u_cg_chroma_interp (
        .clk         (clk),
        .enable      (chroma_aligned_valid | chroma_interp_busy),
        .test_enable (scan_en),
        .gclk        (clk_chroma_interp)
    );

    clock_gate u_cg_weight_pred (
        .clk         (clk),
        .enable      (luma_part_valid | chroma_part_valid | luma_sample_valid | chroma_sample_valid | weight_pred_busy),
        .test_enable (scan_en),
        .gclk        (clk_weight_pred)
    );

    clock_gate u_cg_pred_out (
        .clk         (clk),
        .enable      (word_valid | pred_out_busy),
        .test_enable (scan_en),
        .gclk        (clk_pred_out)
    );

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------
    cmd_in u_cmd_in (
        .clk          (clk_cmd_in),
        .rst_n        (core_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_data     (cmd_data),
        .system_ready (system_ready),
        .slice_built  (slice_built),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_sop      (cfg_sop),
        .cfg_eop      (cfg_eop),
        .cfg_data     (cfg_data),
        .mb_valid     (mb_valid),
        .mb_ready     (mb_ready),
        .mb_sop       (mb_sop),
        .mb_eop       (mb_eop),
        .mb_new_slice (mb_new_slice),
        .mb_data      (mb_data),
        .busy         (cmd_in_busy)
    );

    list_builder u_list_builder (
        .clk                 (clk_list_builder),
        .rst_n               (core_rst_n),
        .cfg_valid           (cfg_valid),
        .cfg_ready           (cfg_ready),
        .cfg_sop             (cfg_sop),
        .cfg_eop             (cfg_eop),
        .cfg_data            (cfg_data),
        .slice_built         (slice_built),
        .slice_swap          (slice_swap),
        .active_params       (active_params),
        .list_read           (list_read),
        .list_index0         (list_index0),
        .list_index1         (list_index1),
        .list_entry0         (list_entry0),
        .list_entry1         (list_entry1),
        .store_luma_base64   (store_luma_base64),
        .store_chroma_base64 (store_chroma_base64),
        .inval_valid         (inval_valid),
        .inval_store         (inval_store),
        .inval_done          (inval_done),
        .pipeline_idle       (pipeline_idle),
        .busy                (list_builder_busy)
    );

    addr_map u_addr_map (
        .clk                 (clk_addr_map),
        .rst_n               (core_rst_n),
        .mb_valid            (mb_valid),
        .mb_ready            (mb_ready),
        .mb_sop              (mb_sop),
        .mb_eop              (mb_eop),
        .mb_new_slice        (mb_new_slice),
        .mb_data             (mb_data),
        .slice_swap          (slice_swap),
        .active_params       (active_params),
        .list_read           (list_read),
        .list_index0         (list_index0),
        .list_index1         (list_index1),
        .list_entry0         (list_entry0),
        .list_entry1         (list_entry1),
        .luma_job_ready      (luma_job_ready),
        .chroma_job_ready    (chroma_job_ready),
        .job_wake            (job_wake),
        .job_load            (job_load),
        .luma_job_next       (luma_job_next),
        .chroma_job_next     (chroma_job_next),
        .luma_part_valid     (luma_part_valid),
        .luma_part_ready     (luma_part_ready),
        .luma_part           (luma_part),
        .chroma_part_valid   (chroma_part_valid),
        .chroma_part_ready   (chroma_part_ready),
        .chroma_part         (chroma_part),
        .idle                (addr_map_idle),
        .busy                (addr_map_busy)
    );

    ref_cache #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) u_ref_cache (
        .clk                (clk_ref_cache),
        .rst_n              (core_rst_n),
        .luma_job_ready     (luma_job_ready),
        .chroma_job_ready   (chroma_job_ready),
        .luma_job_load      (job_load),
        .luma_job_next      (luma_job_next),
        .chroma_job_load    (job_load),
        .chroma_job_next    (chroma_job_next),
        .luma_read_valid    (luma_read_valid),
        .luma_read_info     (luma_read_info),
        .luma_bank_data     (luma_bank_data),
        .luma_accept        (luma_accept),
        .chroma_read_valid  (chroma_read_valid),
        .chroma_read_info   (chroma_read_info),
        .chroma_bank_data   (chroma_bank_data),
        .chroma_accept      (chroma_accept),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_chroma     (request_chroma),
        .request_address32  (request_address32),
        .fill_valid         (fill_valid),
        .fill_ready         (fill_ready),
        .fill_chroma        (fill_chroma),
        .fill_half          (fill_half),
        .fill_error         (fill_error),
        .fill_data          (fill_data),
        .link_down          (link_down),
        .store_luma_base64  (store_luma_base64),
        .store_chroma_base64 (store_chroma_base64),
        .inval_valid        (inval_valid),
        .inval_store        (inval_store),
        .inval_done         (inval_done),
        .idle               (ref_cache_idle),
        .init_done          (ref_cache_init_done),
        .busy               (ref_cache_busy)
    );

    axi_reader u_axi_reader (
        .core_clk_free     (clk),
        .core_clk          (clk_axi_core),
        .core_rst_n        (core_rst_n),
        .axi_clk_free      (axi_clk),
        .axi_clk           (clk_axi),
        .axi_rst_n         (axi_side_rst_n),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_chroma    (request_chroma),
        .request_address32 (request_address32),
        .fill_valid        (fill_valid),
        .fill_ready        (fill_ready),
        .fill_chroma       (fill_chroma),
        .fill_half         (fill_half),
        .fill_error        (fill_error),
        .fill_data         (fill_data),
        .link_down         (link_down),
        .core_busy         (axi_core_busy),
        .core_wake         (axi_core_wake),
        .axi_busy          (axi_busy),
        .axi_wake          (axi_wake),
        .axi_arid          (axi_arid),
        .axi_araddr        (axi_araddr),
        .axi_arlen         (axi_arlen),
        .axi_arsize        (axi_arsize),
        .axi_arburst       (axi_arburst),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_rid           (axi_rid),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .axi_rlast         (axi_rlast),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready)
    );

    luma_align #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) u_luma_align (
        .clk             (clk_luma_align),
        .rst_n           (core_rst_n),
        .read_valid      (luma_read_valid),
        .read_info       (luma_read_info),
        .bank_data       (luma_bank_data),
        .aligned_valid   (luma_aligned_valid),
        .aligned_info    (luma_aligned_info),
        .aligned_samples (luma_aligned_samples),
        .busy            (luma_align_busy)
    );

    luma_interp #(
        .INTERP_COLUMNS (INTERP_COLUMNS)
    ) u_luma_interp (
        .clk             (clk_luma_interp),
        .rst_n           (core_rst_n),
        .aligned_valid   (luma_aligned_valid),
        .aligned_info    (luma_aligned_info),
        .aligned_samples (luma_aligned_samples),
        .sample_valid    (luma_sample_valid),
        .sample_info     (luma_sample_info),
        .samples         (luma_samples),
        .busy            (luma_interp_busy)
    );

    chroma_align #(
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_chroma_align (
        .clk           (clk_chroma_align),
        .rst_n         (core_rst_n),
        .read_valid    (chroma_read_valid),
        .read_info     (chroma_read_info),
        .bank_data     (chroma_bank_data),
        .aligned_valid (chroma_aligned_valid),
        .aligned_info  (chroma_aligned_info),
        .aligned_pairs (chroma_aligned_pairs),
        .busy          (chroma_align_busy)
    );

    chroma_interp #(
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_chroma_interp (
        .clk           (clk_chroma_interp),
        .rst_n         (core_rst_n),
        .aligned_valid (chroma_aligned_valid),
        .aligned_info  (chroma_aligned_info),
        .aligned_pairs (chroma_aligned_pairs),
        .sample_valid  (chroma_sample_valid),
        .sample_info   (chroma_sample_info),
        .cb_samples    (chroma_cb_samples),
        .cr_samples    (chroma_cr_samples),
        .busy          (chroma_interp_busy)
    );

    weight_pred #(
        .INTERP_COLUMNS (INTERP_COLUMNS),
        .CHROMA_COLUMNS (CHROMA_COLUMNS)
    ) u_weight_pred (
        .clk                 (clk_weight_pred),
        .rst_n               (core_rst_n),
        .luma_part_valid     (luma_part_valid),
        .luma_part_ready     (luma_part_ready),
        .luma_part           (luma_part),
        .chroma_part_valid   (chroma_part_valid),
        .chroma_part_ready   (chroma_part_ready),
        .chroma_part         (chroma_part),
        .luma_sample_valid   (luma_sample_valid),
        .luma_sample_info    (luma_sample_info),
        .luma_samples        (luma_samples),
        .chroma_sample_valid (chroma_sample_valid),
        .chroma_sample_info  (chroma_sample_info),
        .chroma_cb_samples   (chroma_cb_samples),
        .chroma_cr_samples   (chroma_cr_samples),
        .luma_accept         (luma_accept),
        .chroma_accept       (chroma_accept),
        .word_valid          (word_valid),
        .word_ready          (word_ready),
        .word_address        (word_address),
        .word_data           (word_data),
        .word_mask           (word_mask),
        .word_mb_end         (word_mb_end),
        .word_error          (word_error),
        .busy                (weight_pred_busy)
    );

    pred_out u_pred_out (
        .clk          (clk_pred_out),
        .rst_n        (core_rst_n),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_address (word_address),
        .word_data    (word_data),
        .word_mask    (word_mask),
        .word_mb_end  (word_mb_end),
        .word_error   (word_error),
        .pred_valid   (pred_valid),
        .pred_ready   (pred_ready),
        .pred_data    (pred_data),
        .pred_last    (pred_last),
        .pred_error   (pred_error),
        .busy         (pred_out_busy)
    );

endmodule
