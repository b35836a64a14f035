// ---------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_x_tb;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        axi_rst_n = 1'bx;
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

    always #4.3475 clk = ~clk;
    always #3.759 axi_clk = ~axi_clk;

    // Control outputs, each of which must be 0 or 1
    logic [7:0] controls;

    assign controls = {cmd_ready, pred_valid, pred_last, pred_error, axi_arvalid, axi_rready, scan_out[0], 1'b0};

    integer cycle;
    integer unknown_cycles;

    initial begin
        // Every flop and memory starts unknown. +skip_reset leaves the
        // resets unknown, the bad input that the check must reject.
        unknown_cycles = 0;
        if (!$test$plusargs("skip_reset")) begin
            #1;
            rst_n = 1'b0;
            axi_rst_n = 1'b0;
            repeat (8) @(posedge clk);
            repeat (8) @(posedge axi_clk);
        end
        @(negedge clk);
        if (!$test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            axi_rst_n = 1'b1;
        end

        // Judge from the first cycle after release through the tag clearing
        for (cycle = 0; cycle < 400; cycle++) begin
            @(negedge clk);
            if ($isunknown(controls)) begin
                if (unknown_cycles < 5) begin
                    $display("RESET X: cycle %0d after release, controls %b (cmd_ready pred_valid pred_last pred_error arvalid rready)", cycle, controls);
                end
                unknown_cycles++;
            end
        end
        if (unknown_cycles != 0) begin
            $display("RESET X FAIL: %0d cycles with an unknown control output", unknown_cycles);
            $fatal(1);
        end
        $display("RESET X PASS: no control output unknown in 400 cycles after release, cmd_ready %b", cmd_ready);
        $finish;
    end

endmodule
