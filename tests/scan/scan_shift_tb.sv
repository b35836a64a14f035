// ---------------------------------------------------------------------------
// scan_shift_tb.sv : pattern flush through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = 12;
    localparam int  MARGIN     = 64;
    localparam int  MAX_LENGTH = 1 << 14;
    localparam real PERIOD     = 40.0;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [63:0] cmd_data = '0;
    logic        axi_clk = 1'b0;
    logic        axi_rst_n = 1'b1;
    logic [3:0]  axi_arid;
    logic [31:0] axi_araddr;
    logic [7:0]  axi_arlen;
    logic [2:0]  axi_arsize;
    logic [1:0]  axi_arburst;
    logic        axi_arvalid;
    logic        axi_arready = 1'b0;
    logic [3:0]  axi_rid = '0;
    logic [63:0] axi_rdata = '0;
    logic [1:0]  axi_rresp = '0;
    logic        axi_rlast = 1'b0;
    logic        axi_rvalid = 1'b0;
    logic        axi_rready;
    logic        pred_valid;
    logic        pred_ready = 1'b0;
    logic [31:0] pred_data;
    logic        pred_last;
    logic        pred_error;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [11:0] scan_in = '0;
    logic [11:0] scan_out;

    ardara_mc dut (.*);

    // ------------------------------------------------------------------
    // Shift clocks, 25 MHz each
    // ------------------------------------------------------------------
    // The tester drives both clocks in phase. +axi_offset=NS delays axi_clk,
    // by less than half a period, to show that the chains do not depend on
    // an exact phase.
    real axi_offset = 0.0;

    always #(PERIOD / 2.0) clk = ~clk;

    initial begin
        if ($value$plusargs("axi_offset=%f", axi_offset) && (axi_offset < 0.0 || axi_offset >= PERIOD / 2.0)) begin
            $display("SCAN SHIFT FAIL: axi_offset %0.1f is outside 0 to %0.1f ns", axi_offset, PERIOD / 2.0);
            $fatal(1);
        end
        #(axi_offset);
        forever #(PERIOD / 2.0) axi_clk = ~axi_clk;
    end

    // ------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------
    // Bit 31 selects axi_clk at the chain input, bit 30 at its output, and
    // bits 23:0 give the length.
    logic [31:0] chain_table [CHAINS];
    string       table_file;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            chain_table[chain] = '0;
        end
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("SCAN SHIFT FAIL: no +chains= table");
            $fatal(1);
        end
        $readmemh(table_file, chain_table);
    end

    // ------------------------------------------------------------------
    // One shifter and checker a chain
    // ------------------------------------------------------------------
    // Bit k enters before rising edge k of the input clock, so after rising
    // edge j of the output clock the chain output holds bit j - length + 1.
    // The first length - 1 outputs come from the flops' unknown start state
    // and are not compared.
    logic [CHAINS-1:0] finished = '0;
    int                mismatches [CHAINS];
    int                compared   [CHAINS];
    int                first_mismatch [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire input_clock  = chain_table[chain][31] ? axi_clk : clk;
        wire output_clock = chain_table[chain][30] ? axi_clk : clk;

        bit    sent [MAX_LENGTH + MARGIN + 2];
        int    length;
        logic [31:0] pattern;

        // Shifter
        initial begin
            #1;
            length  = int'(chain_table[chain][23:0]);
            pattern = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
            if (length > 0 && length <= MAX_LENGTH) begin
                sent[1]        = pattern[0];
                scan_in[chain] = pattern[0];
                for (int edge_count = 1; edge_count <= length + MARGIN; edge_count++) begin
                    @(negedge input_clock);
                    pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
                    sent[edge_count + 1] = pattern[0];
                    scan_in[chain]       = pattern[0];
                end
            end
        end

        // Checker
        initial begin
            int first_error;
            #1;
            length            = int'(chain_table[chain][23:0]);
            first_error       = -1;
            mismatches[chain] = 0;
            compared[chain]   = 0;
            if (length == 0 || length > MAX_LENGTH) begin
                $display("  chain %0d has no usable length (%0d)", chain, length);
                mismatches[chain] = 1;
            end else begin
                for (int edge_count = 1; edge_count <= length + MARGIN; edge_count++) begin
                    @(negedge output_clock);
                    if (edge_count >= length) begin
                        compared[chain]++;
                        if (scan_out[chain] !== sent[edge_count - length + 1]) begin
                            mismatches[chain]++;
                            if (first_error < 0) first_error = edge_count;
                        end
                    end
                end
            end
            first_mismatch[chain] = first_error;
            finished[chain]       = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------
    initial begin
        int failed;
        wait (&finished);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] || compared[chain] <= MARGIN) failed++;
            $display("chain %2d  %8s to %-8s  length %5d  compared %3d  mismatches %3d  %s", chain,
                     chain_table[chain][31] ? "axi_clk" : "core_clk",
                     chain_table[chain][30] ? "axi_clk" : "core_clk", chain_table[chain][23:0],
                     compared[chain], mismatches[chain],
                     (mismatches[chain] || compared[chain] <= MARGIN) ? "FAIL" : "PASS");
            if (first_mismatch[chain] >= 0) begin
                $display("  first mismatch of chain %0d after shift %0d", chain, first_mismatch[chain]);
            end
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

    initial begin
        #(PERIOD * (MAX_LENGTH + 4 * MARGIN));
        $display("SCAN SHIFT FAIL: timeout");
        $fatal(1);
    end

endmodule
