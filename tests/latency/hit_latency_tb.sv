// ---------------------------------------------------------------------------
// hit_latency_tb.sv : command-to-bank latency of a hitting partition
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module hit_latency_tb;

    localparam int MAX_WORDS = 65536;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [63:0] cmd_data = '0;
    logic [3:0]  axi_arid;
    logic [31:0] axi_araddr;
    logic [7:0]  axi_arlen;
    logic [2:0]  axi_arsize;
    logic [1:0]  axi_arburst;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [3:0]  axi_rid = '0;
    logic [63:0] axi_rdata = '0;
    logic [1:0]  axi_rresp = '0;
    logic        axi_rlast = 1'b0;
    logic        axi_rvalid = 1'b0;
    logic        axi_rready;
    logic        pred_valid;
    logic [31:0] pred_data;
    logic        pred_last;
    logic        pred_error;
    logic [11:0] scan_out;

    ardara_mc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_data    (cmd_data),
        .axi_clk     (axi_clk),
        .axi_rst_n   (axi_rst_n),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rid     (axi_rid),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .axi_rvalid  (axi_rvalid),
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

    // Reference memory, as the case files define it
    function automatic logic [7:0] memory_byte(input logic [31:0] address);
        logic [31:0] hash;
        hash = address * 32'h9E3779B1;
        return hash[31:24] ^ hash[15:8];
    endfunction

    // In-order AXI slave with a fixed latency of 20 cycles. It works at the
    // falling edge: the design's outputs are flops, so their mid-cycle values
    // are those that the next rising edge acts on.
    typedef struct packed {
        logic [3:0]  id;
        logic [31:0] address;
        logic [7:0]  length;
    } burst_t;

    burst_t burst_queue[$];
    int     beat = 0;
    int     wait_cycles = 20;
    logic   beat_taken = 1'b0;

    assign axi_arready = 1'b1;

    always @(negedge axi_clk) begin
        if (beat_taken) begin
            if (axi_rlast) begin
                void'(burst_queue.pop_front());
                beat = 0;
                wait_cycles = 20;
            end else begin
                beat = beat + 1;
            end
        end
        if (axi_arvalid && axi_arready) begin
            burst_queue.push_back('{axi_arid, axi_araddr, axi_arlen});
        end
        axi_rvalid = 1'b0;
        if (burst_queue.size() > 0) begin
            if (wait_cycles > 0) begin
                wait_cycles = wait_cycles - 1;
            end else begin
                axi_rvalid = 1'b1;
                axi_rid    = burst_queue[0].id;
                axi_rlast  = (beat == int'(burst_queue[0].length));
                for (int i = 0; i < 8; i++) begin
                    axi_rdata[8*i +: 8] = memory_byte(burst_queue[0].address + 32'(8 * beat + i));
                end
            end
        end
        beat_taken = axi_rvalid && axi_rready;
    end

    // Bank reads, seen at the wrapper's macro pins
    logic luma_bank_read;

    assign luma_bank_read = (dut.u_ref_cache.u_bank_luma0.u_macro.A_MEN & dut.u_ref_cache.u_bank_luma0.u_macro.A_REN)
                          | (dut.u_ref_cache.u_bank_luma1.u_macro.A_MEN & dut.u_ref_cache.u_bank_luma1.u_macro.A_REN)
                          | (dut.u_ref_cache.u_bank_luma2.u_macro.A_MEN & dut.u_ref_cache.u_bank_luma2.u_macro.A_REN)
                          | (dut.u_ref_cache.u_bank_luma3.u_macro.A_MEN & dut.u_ref_cache.u_bank_luma3.u_macro.A_REN);

    // Stream
    logic [67:0] stream [MAX_WORDS];
    int          config_end;
    int          macroblock_start;
    int          macroblock_end;
    int          outputs;
    int          limit;
    int          shift;

    always @(posedge clk) begin
        if (pred_valid) begin
            outputs <= outputs + 1;
        end
    end

    // A read sampled at edge e after the acceptance edge 0 leaves its word
    // in cycle e + 1, so the figure is e + 1.
    logic [63:0] header_word;
    logic        armed = 1'b0;
    int          edges_since_header = -1;
    int          measured = -1;

    always @(posedge clk) begin
        if (armed && edges_since_header < 0 && cmd_valid && cmd_ready && cmd_data == header_word) begin
            edges_since_header <= 0;
        end else if (edges_since_header >= 0 && measured < 0) begin
            edges_since_header <= edges_since_header + 1;
            if (luma_bank_read) begin
                measured <= edges_since_header + 2;
            end
        end
    end

    // Words change only at the falling edge, away from the gated clocks of
    // the design. cmd_ready is a flop, so when it is high at the falling edge
    // the next rising edge takes the word.
    task automatic offer(input logic [63:0] word);
        @(negedge clk);
        cmd_data  = word;
        cmd_valid = 1'b1;
        while (!cmd_ready) @(negedge clk);
    endtask

    task automatic release_command();
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    task automatic send(input int first, input int last);
        for (int index = first; index < last; index++) begin
            offer(stream[index][63:0]);
        end
        release_command();
    endtask

    initial begin
        string name;
        if (!$value$plusargs("case=%s", name)) name = "tests/cases/hit16.cmd.hex";
        if (!$value$plusargs("limit=%d", limit)) limit = 7;
        $readmemh(name, stream);
        shift = 0;
        void'($value$plusargs("shift=%d", shift));
        outputs = 0;

        // Configuration ends at the first macroblock packet
        config_end = 0;
        while (!(stream[config_end][67:64] == 4'h0 && stream[config_end][63:60] == 4'h1)) begin
            config_end++;
        end
        macroblock_start = config_end;
        macroblock_end = macroblock_start + 1 + int'(stream[macroblock_start][59:54]);

        // +shift moves both horizontal vectors by whole samples, so that the
        // first row of the first strip can be made to span two cache lines.
        stream[macroblock_start + 2][15:0]  = stream[macroblock_start + 2][15:0] + 16'(4 * shift);
        stream[macroblock_start + 2][47:32] = stream[macroblock_start + 2][47:32] + 16'(4 * shift);

        repeat (16) @(posedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // Configuration words only; holds and events of the run are not needed here
        for (int index = 0; index < config_end; index++) begin
            if (stream[index][67:64] == 4'h0) begin
                offer(stream[index][63:0]);
            end
        end
        release_command();

        // First pass fills the lines, the second hits
        send(macroblock_start, macroblock_end);
        wait (outputs == 96);
        repeat (200) @(posedge clk);

        // A macroblock command is accepted with its header, so the count
        // starts at the header (edge 0) and not at word A a cycle later.
        header_word = stream[macroblock_start][63:0];
        armed = 1'b1;
        send(macroblock_start, macroblock_end);
        repeat (1000) @(posedge clk);
        $display("FIGURE hit_latency_cycles %0d", measured);
        if (measured < 0 || measured > limit) begin
            $display("HIT LATENCY FAIL: %0d cycles against at most %0d", measured, limit);
            $fatal(1);
        end
        $display("HIT LATENCY PASS: %0d cycles, at most %0d", measured, limit);
        $finish;
    end

    initial begin
        #5ms;
        $display("HIT LATENCY FAIL: watchdog");
        $fatal(1);
    end

endmodule
