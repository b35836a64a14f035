// ---------------------------------------------------------------------------
// axi_reader.sv : AXI4 read port and clock-crossing FIFOs
// ---------------------------------------------------------------------------
module axi_reader
    import ardara_pkg::*;
(
    input logic          core_clk_free,
    input logic          core_clk,
    input logic          core_rst_n,
    input logic          axi_clk_free,
    input logic          axi_clk,
    input logic          axi_rst_n,
    input logic          request_valid,
    output logic         request_ready,
    input logic          request_chroma,
    input logic [26:0]   request_address32,
    output logic         fill_valid,
    input logic          fill_ready,
    output logic         fill_chroma,
    output logic         fill_half,
    output logic         fill_error,
    output logic [255:0] fill_data,
    output logic         link_down,
    output logic         core_busy,
    output logic         core_wake,
    output logic         axi_busy,
    output logic         axi_wake,
    output logic [3:0]   axi_arid,
    output logic [31:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic         axi_arvalid,
    input logic          axi_arready,
    input logic [3:0]    axi_rid,
    input logic [63:0]   axi_rdata,
    input logic [1:0]    axi_rresp,
    input logic          axi_rlast,
    input logic          axi_rvalid,
    output logic         axi_rready
);

    localparam int REQUEST_DEPTH = 8;
    localparam int FILL_DEPTH    = 4;
    localparam int MAX_BURSTS    = 8;

    // Request FIFO: 8 entries of {chroma, address32}
    logic [REQUEST_DEPTH-1:0][27:0] request_storage;
    logic [3:0]                     request_write_binary;
    logic [3:0]                     request_write_gray;
    logic [3:0]                     request_write_sync;
    logic [3:0]                     request_write_seen;
    logic [3:0]                     request_read_binary;
    logic [3:0]                     request_read_gray;
    logic [3:0]                     request_read_seen;
    logic [3:0]                     request_count;
    logic                           request_push;
    logic                           request_pop;

    // Fill FIFO: 4 entries of {chroma, half, error, data}
    logic [FILL_DEPTH-1:0][258:0] fill_storage;
    logic [2:0]                   fill_write_binary;
    logic [2:0]                   fill_write_gray;
    logic [2:0]                   fill_write_sync;
    logic [2:0]                   fill_write_seen;
    logic [2:0]                   fill_read_binary;
    logic [2:0]                   fill_read_gray;
    logic [2:0]                   fill_read_seen;
    logic [2:0]                   fill_count;
    logic                         fill_pop;

    // ==================================================================
    // Core domain
    // ==================================================================

    // ------------------------------------------------------------------
    // View of the AXI-side reset
    // ------------------------------------------------------------------
    // Comes out of the core reset as link down, so a released core waits
    // until it sees the AXI side running.
    logic axi_running_seen;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_axi_running_sync (
        .clk   (core_clk_free),
        .rst_n (core_rst_n),
        .d     (axi_rst_n),
        .q     (axi_running_seen)
    );

    assign link_down = !axi_running_seen;

    // ------------------------------------------------------------------
    // Request FIFO write end
    // ------------------------------------------------------------------
    // While the AXI side is in reset this end is held cleared and sees its
    // FIFO full.
    assign request_count = request_write_binary - request_read_seen;
    assign request_ready = !link_down && request_count != 4'(REQUEST_DEPTH);
    assign request_push  = request_valid && request_ready;

    axi_gray_pointer #(
        .WIDTH (4)
    ) u_request_write (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .clear     (link_down),
        .increment (request_push),
        .binary    (request_write_binary),
        .gray      (request_write_gray)
    );

    axi_pointer_view #(
        .WIDTH (4)
    ) u_request_read_view (
        .clk_free  (core_clk_free),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .clear     (link_down),
        .gray_in   (request_read_gray),
        .gray_sync (),
        .binary    (request_read_seen)
    );

    // Storage has no reset. The AXI side may still take entries written
    // before a core reset until it sees that reset.
    always_ff @(posedge core_clk) begin
        if (request_push) begin
            request_storage[request_write_binary[2:0]] <= {request_chroma, request_address32};
        end
    end

    // ------------------------------------------------------------------
    // Fill FIFO read end
    // ------------------------------------------------------------------
    // While the AXI side is in reset this end is held cleared and sees its
    // FIFO empty. Entries that arrived before link_down rose are still
    // delivered.
    assign fill_valid = !link_down && fill_write_seen != fill_read_binary;
    assign fill_pop   = fill_valid && fill_ready;

    assign {fill_chroma, fill_half, fill_error, fill_data} = fill_storage[fill_read_binary[1:0]];

    axi_gray_pointer #(
        .WIDTH (3)
    ) u_fill_read (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .clear     (link_down),
        .increment (fill_pop),
        .binary    (fill_read_binary),
        .gray      (fill_read_gray)
    );

    axi_pointer_view #(
        .WIDTH (3)
    ) u_fill_write_view (
        .clk_free  (core_clk_free),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .clear     (link_down),
        .gray_in   (fill_write_gray),
        .gray_sync (fill_write_sync),
        .binary    (fill_write_seen)
    );

    // ------------------------------------------------------------------
    // Core gate
    // ------------------------------------------------------------------
    // The wake also covers link_down, so an idle core side still clears its
    // ends and the cache still sees the AXI reset.
    assign core_wake = link_down || fill_write_sync != fill_read_gray;

    // Keeps the clock running until the request view has caught up.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_busy <= 1'b0;
        end else begin
            core_busy <= !link_down && request_count != 4'd0;
        end
    end

    // ==================================================================
    // AXI domain
    // ==================================================================

    // ------------------------------------------------------------------
    // View of the core reset
    // ------------------------------------------------------------------
    // Comes out of the AXI reset as core in reset, for the same reason as
    // link_down.
    logic core_running_seen;
    logic core_reset_seen;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_core_running_sync (
        .clk   (axi_clk_free),
        .rst_n (axi_rst_n),
        .d     (core_rst_n),
        .q     (core_running_seen)
    );

    assign core_reset_seen = !core_running_seen;

    // ------------------------------------------------------------------
    // Drain after a core reset
    // ------------------------------------------------------------------
    // Bursts outstanding at a core reset are completed and their data
    // dropped. No request is taken until the drain has ended and the core
    // is seen running again.
    logic       draining;
    logic       draining_next;
    logic       discard;
    logic       discard_next;
    logic [3:0] outstanding;
    logic [3:0] outstanding_next;
    logic       ar_accept;
    logic       arvalid_next;
    logic       burst_end;
    logic       beat_valid;
    logic       beat_last;

    assign discard      = core_reset_seen || draining;
    assign ar_accept    = axi_arvalid && axi_arready;
    assign burst_end    = beat_valid && beat_last;
    assign arvalid_next = request_pop || (axi_arvalid && !axi_arready);

    assign outstanding_next = outstanding + 4'(ar_accept) - 4'(burst_end);
    assign draining_next    = discard && (outstanding_next != 4'd0 || arvalid_next);
    assign discard_next     = core_reset_seen || draining_next;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            outstanding <= '0;
            draining    <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            draining    <= draining_next;
        end
    end

    // ------------------------------------------------------------------
    // Request FIFO read end and AR
    // ------------------------------------------------------------------
    logic        ar_chroma;
    logic [26:0] ar_address32;

    assign request_pop = !discard && !axi_arvalid
                      && outstanding < 4'(MAX_BURSTS)
                      && request_write_seen != request_read_binary;

    axi_gray_pointer #(
        .WIDTH (4)
    ) u_request_read (
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .clear     (core_reset_seen),
        .increment (request_pop),
        .binary    (request_read_binary),
        .gray      (request_read_gray)
    );

    axi_pointer_view #(
        .WIDTH (4)
    ) u_request_write_view (
        .clk_free  (axi_clk_free),
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .clear     (core_reset_seen),
        .gray_in   (request_write_gray),
        .gray_sync (request_write_sync),
        .binary    (request_write_seen)
    );

    // An AR already presented stays until it is accepted, reset or not.
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_arvalid  <= 1'b0;
            ar_chroma    <= 1'b0;
            ar_address32 <= '0;
        end else if (request_pop) begin
            axi_arvalid <= 1'b1;
            {ar_chroma, ar_address32} <= request_storage[request_read_binary[2:0]];
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    assign axi_arid    = {3'd0, ar_chroma};
    assign axi_araddr  = {ar_address32, 5'd0};
    assign axi_arlen   = ar_chroma ? 8'd3 : 8'd7;
    assign axi_arsize  = 3'd3;
    assign axi_arburst = 2'd1;

    // ------------------------------------------------------------------
    // R beats
    // ------------------------------------------------------------------
    logic        beat_chroma;
    logic        beat_error;
    logic [63:0] beat_data;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= axi_rvalid && axi_rready;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_rvalid && axi_rready) begin
            beat_chroma <= axi_rid[0];
            beat_error  <= axi_rresp != 2'd0;
            beat_last   <= axi_rlast;
            beat_data   <= axi_rdata;
        end
    end

    logic         entry_write;
    logic         entry_chroma;
    logic         entry_half;
    logic         entry_error;
    logic [255:0] entry_data;
    logic [1:0]   completes_next;

    axi_beat_gather u_gather (
        .clk            (axi_clk),
        .rst_n          (axi_rst_n),
        .discard        (discard),
        .beat_valid     (beat_valid),
        .beat_chroma    (beat_chroma),
        .beat_error     (beat_error),
        .beat_data      (beat_data),
        .entry_write    (entry_write),
        .entry_chroma   (entry_chroma),
        .entry_half     (entry_half),
        .entry_error    (entry_error),
        .entry_data     (entry_data),
        .completes_next (completes_next)
    );

    // ------------------------------------------------------------------
    // Fill FIFO write end
    // ------------------------------------------------------------------
    axi_gray_pointer #(
        .WIDTH (3)
    ) u_fill_write (
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .clear     (core_reset_seen),
        .increment (entry_write),
        .binary    (fill_write_binary),
        .gray      (fill_write_gray)
    );

    axi_pointer_view #(
        .WIDTH (3)
    ) u_fill_read_view (
        .clk_free  (axi_clk_free),
        .clk       (axi_clk),
        .rst_n     (axi_rst_n),
        .clear     (core_reset_seen),
        .gray_in   (fill_read_gray),
        .gray_sync (),
        .binary    (fill_read_seen)
    );

    // Storage has no reset. The core may still take entries written before
    // an AXI reset until it sees link_down.
    always_ff @(posedge axi_clk) begin
        if (entry_write) begin
            fill_storage[fill_write_binary[1:0]] <= {entry_chroma, entry_half, entry_error, entry_data};
        end
    end

    // ------------------------------------------------------------------
    // rready
    // ------------------------------------------------------------------
    // rready is a flop, so it is set only if the entry being written now,
    // an entry completed by the beat taken now and one by the beat taken
    // next cycle all fit in what this end sees free.
    logic [2:0] fill_reserved;
    logic       incoming_completes;
    logic       room_next;

    assign fill_count         = fill_write_binary - fill_read_seen;
    assign fill_reserved      = fill_count + 3'(entry_write) + 3'd1;
    assign incoming_completes = axi_rvalid && axi_rready && completes_next[axi_rid[0]];
    assign room_next          = incoming_completes ? fill_reserved < 3'(FILL_DEPTH)
                                                   : fill_reserved <= 3'(FILL_DEPTH);

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_rready <= 1'b0;
        end else begin
            axi_rready <= discard_next || room_next;
        end
    end

    // ------------------------------------------------------------------
    // AXI gate
    // ------------------------------------------------------------------
    // The wake also covers a core reset, so an idle AXI side still clears
    // its ends.
    assign axi_wake = core_reset_seen || request_write_sync != request_read_gray;
    assign axi_busy = outstanding != 4'd0 || axi_arvalid;

endmodule
