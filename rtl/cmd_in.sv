// ---------------------------------------------------------------------------
// cmd_in.sv : command stream register and packet splitter
// ---------------------------------------------------------------------------
module cmd_in
    import ardara_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         cmd_valid,
    output logic        cmd_ready,
    input logic [63:0]  cmd_data,
    input logic         system_ready,
    input logic         slice_built,
    output logic        cfg_valid,
    input logic         cfg_ready,
    output logic        cfg_sop,
    output logic        cfg_eop,
    output logic [63:0] cfg_data,
    output logic        mb_valid,
    input logic         mb_ready,
    output logic        mb_sop,
    output logic        mb_eop,
    output logic        mb_new_slice,
    output logic [63:0] mb_data,
    output logic        busy
);

    localparam logic [1:0] ROUTE_DROP = 2'd0;
    localparam logic [1:0] ROUTE_CFG  = 2'd1;
    localparam logic [1:0] ROUTE_MB   = 2'd2;

    // ------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------
    logic [1:0]  count;
    logic [63:0] entry0;
    logic [63:0] entry1;
    logic        ready_q;

    logic        accept;
    logic        from_buffer;
    logic        candidate_valid;
    logic [63:0] candidate;
    logic        advance;
    logic        pop;
    logic        push;
    logic [1:0]  count_next;

    assign cmd_ready       = ready_q;
    assign accept          = cmd_valid & ready_q;
    assign from_buffer     = (count != 2'd0);
    assign candidate_valid = from_buffer | accept;
    assign candidate       = from_buffer ? entry0 : cmd_data;

    // A word that finds the buffer empty and the output free goes straight
    // to the output register, so that a partition reaches addr_map in the
    // cycle after its acceptance.
    assign pop  = advance & from_buffer;
    assign push = accept & ~(advance & ~from_buffer);

    always_comb begin
        count_next = count;
        if (push & ~pop) begin
            count_next = count + 2'd1;
        end else if (pop & ~push) begin
            count_next = count - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count   <= 2'd0;
            entry0  <= 64'd0;
            entry1  <= 64'd0;
            ready_q <= 1'b0;
        end else begin
            count   <= count_next;
            ready_q <= system_ready & (count_next != 2'd2);
            if ((count == 2'd0 && push) || (count == 2'd1 && push && pop) || (count == 2'd2 && pop)) begin
                entry0 <= (count == 2'd2) ? entry1 : cmd_data;
            end
            if (count == 2'd1 && push && !pop) begin
                entry1 <= cmd_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------
    logic       in_packet;
    logic [5:0] words_left;
    logic [1:0] route_q;
    logic       new_slice_pending;

    logic       header;
    logic [3:0] header_type;
    logic [5:0] header_length;
    logic [1:0] header_route;
    logic [1:0] route;
    logic       last_word;

    assign header        = ~in_packet;
    assign header_type   = candidate[63:60];
    assign header_length = candidate[59:54];

    always_comb begin
        case (header_type)
            PACKET_MACROBLOCK: header_route = ROUTE_MB;
            PACKET_SLICE,
            PACKET_REORDER,
            PACKET_WEIGHTS,
            PACKET_STORE:      header_route = ROUTE_CFG;
            default:           header_route = ROUTE_DROP;
        endcase
    end

    assign route     = header ? header_route : route_q;
    assign last_word = header ? (header_length == 6'd0) : (words_left == 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet         <= 1'b0;
            words_left        <= 6'd0;
            route_q           <= ROUTE_DROP;
            new_slice_pending <= 1'b0;
        end else if (advance) begin
            if (header) begin
                in_packet  <= (header_length != 6'd0);
                words_left <= header_length;
                route_q    <= header_route;
            end else begin
                in_packet  <= ~last_word;
                words_left <= words_left - 6'd1;
            end
            if (header && header_type == PACKET_SLICE) begin
                new_slice_pending <= 1'b1;
            end else if (route == ROUTE_MB && last_word) begin
                new_slice_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------
    logic        cfg_valid_q;
    logic        mb_valid_q;
    logic [63:0] out_data;
    logic        out_sop;
    logic        out_eop;
    logic        out_new_slice;

    logic        out_empty;
    logic        out_free;
    logic        hold;
    logic        load;

    assign out_empty = ~cfg_valid_q & ~mb_valid_q;
    assign out_free  = out_empty | (cfg_valid_q & cfg_ready) | (mb_valid_q & mb_ready);

    // The first macroblock header of a slice waits for an empty output and a
    // built slice. The empty output gives the list builder one cycle to lower
    // slice_built after it takes the last configuration word.
    assign hold    = header & (route == ROUTE_MB) & new_slice_pending & ~(out_empty & slice_built);
    assign advance = candidate_valid & ((route == ROUTE_DROP) | (out_free & ~hold));
    assign load    = advance & (route != ROUTE_DROP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q   <= 1'b0;
            mb_valid_q    <= 1'b0;
            out_data      <= 64'd0;
            out_sop       <= 1'b0;
            out_eop       <= 1'b0;
            out_new_slice <= 1'b0;
        end else if (load) begin
            cfg_valid_q   <= (route == ROUTE_CFG);
            mb_valid_q    <= (route == ROUTE_MB);
            out_data      <= candidate;
            out_sop       <= header;
            out_eop       <= last_word;
            out_new_slice <= (route == ROUTE_MB) & new_slice_pending;
        end else if (out_free) begin
            cfg_valid_q <= 1'b0;
            mb_valid_q  <= 1'b0;
        end
    end

    assign cfg_valid    = cfg_valid_q;
    assign cfg_sop      = out_sop;
    assign cfg_eop      = out_eop;
    assign cfg_data     = out_data;
    assign mb_valid     = mb_valid_q;
    assign mb_sop       = out_sop;
    assign mb_eop       = out_eop;
    assign mb_new_slice = out_new_slice;
    assign mb_data      = out_data;

    assign busy = from_buffer | cfg_valid_q | mb_valid_q | ~ready_q;

endmodule
