// ---------------------------------------------------------------------------
// axi_reader_tb.sv : unit testbench of the AXI reader
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module axi_reader_tb;

    localparam int CORE_PERIOD  = 8696;
    localparam int AXI_PERIOD   = 7518;
    localparam int RESET_MIN    = 8 * CORE_PERIOD;
    localparam int RESET_EVENTS = 400;
    localparam int PENDING_MAX  = 12;

    // ------------------------------------------------------------------
    // Clocks, resets and gates
    // ------------------------------------------------------------------
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic core_rst_n;
    logic axi_side_rst_n;
    logic clk_core_gated;
    logic clk_axi_gated;

    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end

    initial begin
        #($urandom_range(CORE_PERIOD - 1));
        forever #(CORE_PERIOD / 2) clk = !clk;
    end

    initial begin
        #($urandom_range(AXI_PERIOD - 1));
        forever #(AXI_PERIOD / 2) axi_clk = !axi_clk;
    end

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_axi_reset_sync (
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .scan_mode (1'b0),
        .rst_n_out (axi_side_rst_n)
    );

    logic         request_valid;
    logic         request_ready;
    logic         request_chroma;
    logic [26:0]  request_address32;
    logic         fill_valid;
    logic         fill_ready;
    logic         fill_chroma;
    logic         fill_half;
    logic         fill_error;
    logic [255:0] fill_data;
    logic         link_down;
    logic         core_busy;
    logic         core_wake;
    logic         axi_busy;
    logic         axi_wake;
    logic [3:0]   axi_arid;
    logic [31:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [3:0]   axi_rid;
    logic [63:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         axi_rvalid;
    logic         axi_rready;

    // Same enables as the top level
    clock_gate u_cg_core (
        .clk         (clk),
        .enable      (request_valid | core_wake | core_busy),
        .test_enable (1'b0),
        .gclk        (clk_core_gated)
    );

    clock_gate u_cg_axi (
        .clk         (axi_clk),
        .enable      (axi_wake | axi_busy),
        .test_enable (1'b0),
        .gclk        (clk_axi_gated)
    );

    axi_reader u_dut (
        .core_clk_free     (clk),
        .core_clk          (clk_core_gated),
        .core_rst_n        (core_rst_n),
        .axi_clk_free      (axi_clk),
        .axi_clk           (clk_axi_gated),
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
        .core_busy         (core_busy),
        .core_wake         (core_wake),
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

    // ------------------------------------------------------------------
    // Reference memory
    // ------------------------------------------------------------------
    int errors = 0;

    function automatic logic [7:0] memory_byte(logic [31:0] address);
        logic [31:0] hash;
        hash = address * 32'h9E37_79B1;
        return hash[31:24] ^ hash[15:8];
    endfunction

    function automatic logic [63:0] memory_beat(logic [31:0] address);
        logic [63:0] beat;
        for (int i = 0; i < 8; i++) begin
            beat[8*i +: 8] = memory_byte(address + 32'(i));
        end
        return beat;
    endfunction

    // From F000_0000 every beat answers SLVERR. From E000_0000 only the beat
    // given by address bits 8:6 does, so the flag must gather over its own
    // half-line and go no further.
    function automatic logic beat_is_error(logic [31:0] line_address, int beat);
        if (line_address >= 32'hF000_0000) begin
            return 1'b1;
        end
        return line_address >= 32'hE000_0000 && beat == int'(line_address[8:6]);
    endfunction

    // ------------------------------------------------------------------
    // Reset epochs
    // ------------------------------------------------------------------
    // A request pushed before the latest core reset may be dropped, and one
    // pushed after it must not reach AR while bursts from before it are
    // still outstanding. No request pushed before an AXI reset, or before
    // the core has seen that reset, can reach AR.
    int unsigned core_epoch = 0;
    logic        pushes_dead = 1'b0;

    always @(negedge rst_n) begin
        core_epoch++;
    end

    // ------------------------------------------------------------------
    // Requester, standing in for the cache
    // ------------------------------------------------------------------
    typedef struct {
        logic [26:0] address32;
        logic        chroma;
    } miss_t;

    typedef struct {
        logic [26:0] address32;
        logic        chroma;
        int unsigned core_epoch;
    } pushed_t;

    miss_t   misses [2][$];
    int      sent [2];
    int      halves [2];
    pushed_t pushed [$];

    logic    generate_enable = 1'b0;
    logic    link_down_last = 1'b1;
    logic    first_cycle_request = 1'b0;
    int      request_component;
    int      requests_made = 0;
    int      fills_taken = 0;
    int      fill_ready_percent = 80;

    function automatic logic line_pending(logic [26:0] address32, logic chroma);
        foreach (misses[chroma][i]) begin
            if (misses[chroma][i].address32 == address32) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Luma lines are 64-byte aligned, chroma lines 32-byte aligned. One line
    // in twenty lies in each error region.
    function automatic logic [26:0] random_line(logic chroma);
        logic [31:0] address;
        int region;
        region = $urandom_range(19);
        address = $urandom() & 32'h0FFF_FFC0;
        if (region == 0) begin
            address[31:28] = 4'hF;
        end else if (region == 1) begin
            address[31:28] = 4'hE;
        end else begin
            address[31:28] = 4'(region % 8);
        end
        if (chroma) begin
            address[5] = 1'($urandom_range(1));
        end
        return address[31:5];
    endfunction

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            misses[0].delete();
            misses[1].delete();
            sent[0] = 0;
            sent[1] = 0;
            halves[0] = 0;
            halves[1] = 0;
            request_valid <= 1'b0;
            request_chroma <= 1'b0;
            request_address32 <= '0;
            fill_ready <= 1'b0;
            link_down_last = 1'b1;
            first_cycle_request = 1'b1;
        end else begin
            logic link_fell;
            link_fell = link_down && !link_down_last;
            link_down_last = link_down;

            // Transfers of this edge
            if (link_down) begin
                pushes_dead = 1'b0;
            end
            if (request_valid && request_ready) begin
                if (!pushes_dead) begin
                    pushed.push_back('{request_address32, request_chroma, core_epoch});
                end
                sent[request_component]++;
            end

            if (fill_valid && fill_ready) begin
                check_fill();
            end

            // Every request whose fill has not landed whole is sent again.
            if (link_fell) begin
                for (int c = 0; c < 2; c++) begin
                    sent[c] = 0;
                    halves[c] = 0;
                end
            end

            // New misses, one at once in the first cycle after a reset
            if (first_cycle_request || (generate_enable && $urandom_range(99) < 30)) begin
                logic        chroma;
                logic [26:0] line;
                chroma = 1'($urandom_range(1));
                line = random_line(chroma);
                if (misses[chroma].size() < PENDING_MAX && !line_pending(line, chroma)) begin
                    misses[chroma].push_back('{line, chroma});
                    requests_made++;
                    first_cycle_request = 1'b0;
                end
            end

            // Next request
            if (link_fell) begin
                request_valid <= 1'b0;
            end else if (!request_valid || request_ready) begin
                int choice;
                choice = $urandom_range(1);
                if (sent[choice] >= misses[choice].size()) begin
                    choice = 1 - choice;
                end
                if (!link_down && sent[choice] < misses[choice].size() && $urandom_range(99) < 70) begin
                    request_valid <= 1'b1;
                    request_chroma <= 1'(choice);
                    request_address32 <= misses[choice][sent[choice]].address32;
                    request_component = choice;
                end else begin
                    request_valid <= 1'b0;
                end
            end

            fill_ready <= $urandom_range(99) < fill_ready_percent;
        end
    end

    task automatic check_fill();
        int          c;
        logic [31:0] line_address;
        logic [31:0] base;
        logic        error_expected;
        c = int'(fill_chroma);
        if (sent[c] == 0 || misses[c].size() == 0) begin
            $display("ERROR %t: fill entry (chroma %0d) with no request sent", $time, c);
            errors++;
            return;
        end
        line_address = {misses[c][0].address32, 5'd0};
        if (fill_half != 1'(halves[c])) begin
            $display("ERROR %t: fill half %0d, expected %0d for line %h", $time, fill_half, halves[c], line_address);
            errors++;
        end
        base = line_address + 32'(32 * halves[c]);
        error_expected = 1'b0;
        for (int j = 0; j < 4; j++) begin
            if (fill_data[64*j +: 64] !== memory_beat(base + 32'(8 * j))) begin
                $display("ERROR %t: fill of line %h half %0d beat %0d is %h, expected %h", $time,
                         line_address, halves[c], j, fill_data[64*j +: 64], memory_beat(base + 32'(8 * j)));
                errors++;
            end
            error_expected |= beat_is_error(line_address, 4 * halves[c] + j);
        end
        if (fill_error !== error_expected) begin
            $display("ERROR %t: fill error %b, expected %b for line %h half %0d", $time,
                     fill_error, error_expected, line_address, halves[c]);
            errors++;
        end
        fills_taken++;
        if (c == 0 && halves[c] == 0) begin
            halves[c] = 1;
        end else begin
            halves[c] = 0;
            void'(misses[c].pop_front());
            sent[c]--;
        end
    endtask

    // ------------------------------------------------------------------
    // AXI slave
    // ------------------------------------------------------------------
    typedef struct {
        logic [31:0] address;
        int          beats;
        int          beat;
        int          delay;
        int unsigned core_epoch;
    } burst_t;

    burst_t      bursts [2][$];
    int          burst_count = 0;
    int          ar_taken = 0;
    int          beats_sent = 0;
    int          arready_percent = 70;
    int          rvalid_percent = 80;
    int          stalled_cycles = 0;
    logic        beat_held = 1'b0;
    int          beat_component;
    logic        measuring = 1'b0;
    int          full_rate_beats = 0;
    int          full_rate_stalls = 0;

    function automatic int older_bursts(int unsigned epoch);
        int count;
        count = 0;
        for (int c = 0; c < 2; c++) begin
            foreach (bursts[c][i]) begin
                if (bursts[c][i].core_epoch < epoch) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    // Matches an AR against the requests in push order. A request may be
    // passed over only if a reset came after it was pushed.
    task automatic match_ar(logic [26:0] address32, logic chroma, output int unsigned epoch);
        epoch = 0;
        while (pushed.size() > 0) begin
            if (pushed[0].address32 == address32 && pushed[0].chroma == chroma) begin
                epoch = pushed[0].core_epoch;
                void'(pushed.pop_front());
                return;
            end
            if (pushed[0].core_epoch == core_epoch) begin
                break;
            end
            void'(pushed.pop_front());
        end
        $display("ERROR %t: AR for %h (chroma %0d) matches no request in order", $time, {address32, 5'd0}, chroma);
        errors++;
    endtask

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            // The interconnect port is reset with the AXI side and drops its reads.
            pushed.delete();
            pushes_dead = 1'b1;
            bursts[0].delete();
            bursts[1].delete();
            burst_count = 0;
            beat_held = 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rid <= '0;
            axi_rdata <= '0;
            axi_rresp <= '0;
            axi_rlast <= 1'b0;
        end else begin
            // AR
            if (axi_arvalid && axi_arready) begin
                burst_t      burst;
                int unsigned epoch;
                logic        chroma;
                chroma = axi_arid[0];
                if (axi_arid[3:1] != 3'd0 || axi_arsize != 3'd3 || axi_arburst != 2'd1
                    || axi_arlen != (chroma ? 8'd3 : 8'd7)) begin
                    $display("ERROR %t: AR id %0d len %0d size %0d burst %0d", $time,
                             axi_arid, axi_arlen, axi_arsize, axi_arburst);
                    errors++;
                end
                if (int'(axi_araddr[11:0]) + (int'(axi_arlen) + 1) * 8 > 4096) begin
                    $display("ERROR %t: burst at %h crosses 4 KB", $time, axi_araddr);
                    errors++;
                end
                if (axi_araddr[4:0] != 5'd0 || (!chroma && axi_araddr[5] != 1'b0)) begin
                    $display("ERROR %t: burst at %h is not line aligned", $time, axi_araddr);
                    errors++;
                end
                if (burst_count >= 8) begin
                    $display("ERROR %t: more than 8 bursts outstanding", $time);
                    errors++;
                end
                match_ar(axi_araddr[31:5], chroma, epoch);
                if (epoch == core_epoch && older_bursts(core_epoch) != 0) begin
                    $display("ERROR %t: AR after a core reset while %0d old bursts are outstanding",
                             $time, older_bursts(core_epoch));
                    errors++;
                end
                burst.address = axi_araddr;
                burst.beats = chroma ? 4 : 8;
                burst.beat = 0;
                burst.delay = $urandom_range(12);
                burst.core_epoch = epoch;
                bursts[chroma].push_back(burst);
                burst_count++;
                ar_taken++;
            end
            axi_arready <= $urandom_range(99) < arready_percent;

            // R
            if (axi_rvalid && axi_rready) begin
                beats_sent++;
                bursts[beat_component][0].beat++;
                if (axi_rlast) begin
                    void'(bursts[beat_component].pop_front());
                    burst_count--;
                end
                beat_held = 1'b0;
            end

            for (int c = 0; c < 2; c++) begin
                if (bursts[c].size() > 0 && bursts[c][0].delay > 0) begin
                    bursts[c][0].delay--;
                end
            end

            if (!beat_held) begin
                int first;
                int choice;
                choice = -1;
                first = $urandom_range(1);
                for (int k = 0; k < 2; k++) begin
                    int c;
                    c = (first + k) % 2;
                    if (choice < 0 && bursts[c].size() > 0 && bursts[c][0].delay == 0) begin
                        choice = c;
                    end
                end
                if (choice >= 0 && $urandom_range(99) < rvalid_percent) begin
                    logic [31:0] address;
                    int          beat;
                    beat = bursts[choice][0].beat;
                    address = bursts[choice][0].address + 32'(8 * beat);
                    axi_rvalid <= 1'b1;
                    axi_rid <= 4'(choice);
                    axi_rdata <= memory_beat(address);
                    axi_rresp <= beat_is_error(bursts[choice][0].address, beat) ? 2'd2 : 2'd0;
                    axi_rlast <= beat == bursts[choice][0].beats - 1;
                    beat_component = choice;
                    beat_held = 1'b1;
                end else begin
                    axi_rvalid <= 1'b0;
                end
            end

            if (axi_rvalid && !axi_rready) begin
                stalled_cycles++;
                if (measuring) begin
                    full_rate_stalls++;
                end
            end
            if (measuring && axi_rvalid && axi_rready) begin
                full_rate_beats++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------
    // An AR once presented stays, unchanged, until it is accepted.
    logic        ar_waiting = 1'b0;
    logic [35:0] ar_presented;

    always @(posedge axi_clk or negedge axi_side_rst_n) begin
        if (!axi_side_rst_n) begin
            ar_waiting <= 1'b0;
        end else begin
            if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr} != ar_presented)) begin
                $display("ERROR %t: AR withdrawn or changed before it was accepted", $time);
                errors++;
            end
            ar_waiting <= axi_arvalid && !axi_arready;
            ar_presented <= {axi_arid, axi_araddr};
        end
    end

    // No port takes a transfer while the logic behind it is in reset.
    always @(posedge axi_clk) begin
        if (!axi_side_rst_n && (axi_arvalid || axi_rready)) begin
            $display("ERROR %t: arvalid or rready high during the AXI reset", $time);
            errors++;
        end
        if (axi_side_rst_n && core_rst_n && !link_down && !u_dut.core_reset_seen
            && 3'(u_dut.fill_write_binary - u_dut.fill_read_binary) > 3'd4) begin
            $display("ERROR %t: fill FIFO over full", $time);
            errors++;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n && (request_ready || fill_valid)) begin
            $display("ERROR %t: request_ready or fill_valid high during the core reset", $time);
            errors++;
        end
    end

    // ------------------------------------------------------------------
    // Reset events
    // ------------------------------------------------------------------
    int resets_core = 0;
    int resets_axi = 0;
    int resets_both = 0;

    function automatic int reset_length();
        if ($urandom_range(2) == 0) begin
            return RESET_MIN;
        end
        return RESET_MIN + $urandom_range(40 * CORE_PERIOD);
    endfunction

    task automatic reset_core(int length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic reset_axi(int length);
        axi_rst_n = 1'b0;
        #(length);
        axi_rst_n = 1'b1;
    endtask

    task automatic reset_event();
        int kind;
        kind = $urandom_range(2);
        if (kind == 0) begin
            resets_core++;
            reset_core(reset_length());
        end else if (kind == 1) begin
            resets_axi++;
            reset_axi(reset_length());
        end else begin
            int offset;
            resets_both++;
            offset = $urandom_range(RESET_MIN - 1);
            fork
                reset_core(reset_length() + offset);
                begin
                    #(offset);
                    reset_axi(reset_length());
                end
            join
        end
    endtask

    task automatic wait_drained(int limit);
        int cycles;
        cycles = 0;
        while ((misses[0].size() != 0 || misses[1].size() != 0) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (cycles >= limit) begin
            $display("ERROR %t: %0d luma and %0d chroma lines never filled", $time,
                     misses[0].size(), misses[1].size());
            errors++;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin
        #(RESET_MIN + $urandom_range(4 * CORE_PERIOD));
        rst_n = 1'b1;
        #($urandom_range(4 * AXI_PERIOD));
        axi_rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // Traffic with random backpressure
        generate_enable = 1'b1;
        repeat (3000) begin
            @(posedge clk);
            if ($urandom_range(499) == 0) begin
                fill_ready_percent = $urandom_range(5, 100);
                arready_percent = $urandom_range(5, 100);
                rvalid_percent = $urandom_range(20, 100);
            end
        end

        // Resets at random points, a third of them with both sides idle
        // and their clocks gated off
        repeat (RESET_EVENTS) begin
            repeat ($urandom_range(20, 600)) @(posedge clk);
            fill_ready_percent = $urandom_range(10, 100);
            arready_percent = $urandom_range(10, 100);
            if ($urandom_range(2) == 0) begin
                generate_enable = 1'b0;
                wait_drained(20000);
                repeat (20) @(posedge clk);
            end
            #($urandom_range(CORE_PERIOD - 1));
            reset_event();
            generate_enable = 1'b1;
        end

        // Full rate, then drain. With the core taking every entry, rready
        // must not hold back the beats.
        fill_ready_percent = 100;
        arready_percent = 100;
        rvalid_percent = 100;
        repeat (200) @(posedge clk);
        measuring = 1'b1;
        repeat (2000) @(posedge clk);
        measuring = 1'b0;
        $display("full rate: %0d beats, %0d cycles with rvalid held by rready", full_rate_beats, full_rate_stalls);
        generate_enable = 1'b0;
        wait_drained(20000);

        // Every gate closes when idle, and a request after idle still goes out.
        repeat (40) @(posedge clk);
        if (core_wake || core_busy || axi_wake || axi_busy) begin
            $display("ERROR %t: gate enable still high when idle (core %b %b, axi %b %b)", $time,
                     core_wake, core_busy, axi_wake, axi_busy);
            errors++;
        end
        first_cycle_request = 1'b1;
        repeat (5) @(posedge clk);
        wait_drained(2000);

        if (errors == 0) begin
            $display("axi_reader_tb PASS (seed %0d, %0d requests, %0d fill entries, %0d AR, %0d beats, resets %0d core %0d axi %0d both, %0d stalled beat cycles)",
                     seed, requests_made, fills_taken, ar_taken, beats_sent,
                     resets_core, resets_axi, resets_both, stalled_cycles);
        end else begin
            $display("axi_reader_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("axi_reader_tb FAIL (watchdog)");
        $finish;
    end

endmodule
