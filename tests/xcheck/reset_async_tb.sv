// ---------------------------------------------------------------------------
// reset_async_tb.sv : asynchronous clear with both clocks stopped
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_async_tb;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        axi_rst_n = 1'b1;
    logic        core_clock_on = 1'b0;
    logic        axi_clock_on = 1'b0;
    logic [3:0]  axi_arid;
    logic [31:0] axi_araddr;
    logic [7:0]  axi_arlen;
    logic [2:0]  axi_arsize;
    logic [1:0]  axi_arburst;
    logic        axi_arvalid;
    logic        axi_rready;
    logic        cmd_ready;
    logic        pred_valid;
    logic [31:0] pred_data;
    logic        pred_last;
    logic        pred_error;
    logic [11:0] scan_out;

    ardara_mc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cmd_valid   (1'b0),
        .cmd_ready   (cmd_ready),
        .cmd_data    (64'd0),
        .axi_clk     (axi_clk),
        .axi_rst_n   (axi_rst_n),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arvalid (axi_arvalid),
        .axi_arready (1'b0),
        .axi_rid     (4'd0),
        .axi_rdata   (64'd0),
        .axi_rresp   (2'd0),
        .axi_rlast   (1'b0),
        .axi_rvalid  (1'b0),
        .axi_rready  (axi_rready),
        .pred_valid  (pred_valid),
        .pred_ready  (1'b1),
        .pred_data   (pred_data),
        .pred_last   (pred_last),
        .pred_error  (pred_error),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    // Clocks that stop low
    always begin
        #4.3475;
        if (clk || core_clock_on) clk = ~clk;
    end

    always begin
        #3.759;
        if (axi_clk || axi_clock_on) axi_clk = ~axi_clk;
    end

    integer core_edges = 0;
    integer axi_edges = 0;
    integer failures = 0;
    integer checked = 0;

    always @(posedge clk) core_edges++;
    always @(posedge axi_clk) axi_edges++;

    // Value checks
    task automatic report(input string name, input string value, input string expected, input string when);
        failures++;
        $display("RESET ASYNC: %s is %s, not %s, %s", name, value, expected, when);
    endtask

    `define CLEAR(signal, when) \
        begin \
            checked++; \
            if (dut.signal !== '0) report(`"signal`", $sformatf("%b", dut.signal), "0", when); \
        end
    `define HELD(signal, when) \
        begin \
            checked++; \
            if (dut.signal !== 1'b1) report(`"signal`", $sformatf("%b", dut.signal), "1", when); \
        end

    task automatic core_cleared(input string when);
        `CLEAR(u_core_reset_sync.stage1, when);
        `CLEAR(u_core_reset_sync.stage2, when);
        `CLEAR(u_axi_reader.u_axi_running_sync.stage1, when);
        `CLEAR(u_axi_reader.u_axi_running_sync.q, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[0].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[0].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[1].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[1].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[2].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[2].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[3].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_read_view.g_sync[3].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[0].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[0].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[1].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[1].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[2].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_write_view.g_sync[2].u_sync.q, when);
        `CLEAR(u_axi_reader.core_busy, when);

        `CLEAR(u_cmd_in.ready_q, when);
        `CLEAR(u_cmd_in.cfg_valid_q, when);
        `CLEAR(u_cmd_in.mb_valid_q, when);
        `CLEAR(u_list_builder.inval_valid_q, when);
        `CLEAR(u_list_builder.u_sort.fetch_valid, when);
        `CLEAR(u_list_builder.u_sort.stage_valid, when);
        `CLEAR(u_list_builder.u_sort.best_valid, when);
        `CLEAR(u_addr_map.luma_part_valid, when);
        `CLEAR(u_addr_map.chroma_part_valid, when);
        `CLEAR(u_ref_cache.request_valid, when);

        `CLEAR(u_ref_cache.u_luma.slot_used, when);
        `CLEAR(u_ref_cache.u_luma.stage_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_lookup.s1_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_lookup.s2_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_lookup.write_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_lock_table.progress_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_miss_queue.entry_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_miss_queue.update_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_request.stage_valid, when);
        `CLEAR(u_ref_cache.u_luma.u_request.stage_ready, when);
        `CLEAR(u_ref_cache.u_chroma.slot_used, when);
        `CLEAR(u_ref_cache.u_chroma.stage_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_lookup.s1_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_lookup.s2_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_lookup.write_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_lock_table.progress_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_miss_queue.entry_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_miss_queue.update_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_request.stage_valid, when);
        `CLEAR(u_ref_cache.u_chroma.u_request.stage_ready, when);

        `CLEAR(u_luma_align.info_valid, when);
        `CLEAR(u_luma_align.capture_valid, when);
        `CLEAR(u_luma_align.aligned_valid, when);
        `CLEAR(u_luma_interp.window_valid, when);
        `CLEAR(u_luma_interp.filter_valid, when);
        `CLEAR(u_luma_interp.sample_valid, when);
        `CLEAR(u_chroma_align.info_valid, when);
        `CLEAR(u_chroma_align.capture_valid, when);
        `CLEAR(u_chroma_align.aligned_valid, when);
        `CLEAR(u_chroma_interp.blend_valid, when);
        `CLEAR(u_chroma_interp.sample_valid, when);
        `CLEAR(u_weight_pred.u_luma.u_waiting.not_empty, when);
        `CLEAR(u_weight_pred.u_luma.u_waiting.count, when);
        `CLEAR(u_weight_pred.u_chroma.u_waiting.not_empty, when);
        `CLEAR(u_weight_pred.u_chroma.u_waiting.count, when);
        `CLEAR(u_weight_pred.stage_a_valid, when);
        `CLEAR(u_weight_pred.stage_b_valid, when);
        `CLEAR(u_weight_pred.stage_c_valid, when);
        `CLEAR(u_pred_out.queue_valid, when);
    endtask

    task automatic axi_cleared(input string when);
        `CLEAR(u_axi_reset_sync.stage1, when);
        `CLEAR(u_axi_reset_sync.stage2, when);
        `CLEAR(u_axi_reader.u_core_running_sync.stage1, when);
        `CLEAR(u_axi_reader.u_core_running_sync.q, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[0].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[0].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[1].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[1].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[2].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[2].u_sync.q, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[3].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_request_write_view.g_sync[3].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[0].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[0].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[1].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[1].u_sync.q, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[2].u_sync.stage1, when);
        `CLEAR(u_axi_reader.u_fill_read_view.g_sync[2].u_sync.q, when);
        `CLEAR(u_axi_reader.outstanding, when);
        `CLEAR(u_axi_reader.draining, when);
        `CLEAR(u_axi_reader.axi_arvalid, when);
        `CLEAR(u_axi_reader.beat_valid, when);
        `CLEAR(u_axi_reader.axi_rready, when);
    endtask

    // Clock control
    task automatic stop_clocks;
        core_clock_on = 1'b0;
        axi_clock_on = 1'b0;
        wait (!clk && !axi_clk);
        #20;
    endtask

    task automatic reset_cycles;
        core_clock_on = 1'b1;
        axi_clock_on = 1'b1;
        repeat (8) @(posedge clk);
        repeat (8) @(posedge axi_clk);
        @(negedge clk);
    endtask

    task automatic wait_running(input string when);
        integer cycles;
        cycles = 0;
        while (!(cmd_ready === 1'b1 && dut.u_axi_reader.core_running_seen === 1'b1
                 && dut.u_axi_reader.axi_running_seen === 1'b1) && cycles < 400) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles == 400) begin
            failures++;
            $display("RESET ASYNC: block not running 400 cycles %s (cmd_ready %b, views %b %b)", when, cmd_ready,
                     dut.u_axi_reader.core_running_seen, dut.u_axi_reader.axi_running_seen);
        end
        repeat (20) @(negedge clk);
    endtask

    integer edges_before;

    initial begin
        // Power-up. Every flop starts unknown, and both resets are asserted
        // before the first clock edge.
        #5;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        #1;
        if (core_edges != 0 || axi_edges != 0) begin
            failures++;
            $display("RESET ASYNC: %0d and %0d clock edges before the power-up check", core_edges, axi_edges);
        end
        core_cleared("after power-up with both resets asserted and no clock edge");
        axi_cleared("after power-up with both resets asserted and no clock edge");
        reset_cycles();
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_running("after the power-up reset");

        // AXI reset alone. The core side must keep its view of the AXI side
        // until its own synchronizer sees the reset on a core clock edge.
        stop_clocks();
        edges_before = core_edges + axi_edges;
        axi_rst_n = 1'b0;
        #1;
        axi_cleared("with axi_rst_n asserted alone and both clocks stopped");
        `HELD(u_axi_reader.u_axi_running_sync.q, "with axi_rst_n asserted alone and both clocks stopped");
        if (core_edges + axi_edges != edges_before) begin
            failures++;
            $display("RESET ASYNC: a clock edge during the AXI reset check");
        end
        reset_cycles();
        axi_rst_n = 1'b1;
        wait_running("after the AXI reset alone");

        // Core reset alone
        stop_clocks();
        edges_before = core_edges + axi_edges;
        rst_n = 1'b0;
        #1;
        core_cleared("with rst_n asserted alone and both clocks stopped");
        `HELD(u_axi_reader.u_core_running_sync.q, "with rst_n asserted alone and both clocks stopped");
        if (core_edges + axi_edges != edges_before) begin
            failures++;
            $display("RESET ASYNC: a clock edge during the core reset check");
        end
        reset_cycles();
        rst_n = 1'b1;
        wait_running("after the core reset alone");

        if (failures != 0) begin
            $display("RESET ASYNC FAIL: %0d of %0d register checks failed", failures, checked);
            $fatal(1);
        end
        $display("RESET ASYNC PASS: %0d register checks at reset assertion with both clocks stopped", checked);
        $finish;
    end

endmodule
