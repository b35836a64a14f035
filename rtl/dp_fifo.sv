// ---------------------------------------------------------------------------
// dp_fifo.sv : small flop FIFO with occupancy count
// ---------------------------------------------------------------------------
module dp_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         push,
    input  logic [WIDTH-1:0]             push_data,
    input  logic                         pop,
    output logic [WIDTH-1:0]             head,
    output logic                         not_empty,
    output logic [$clog2(DEPTH+1)-1:0]   count
);

    localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [INDEX_BITS-1:0]       write_index;
    logic [INDEX_BITS-1:0]       read_index;
    logic [COUNT_BITS-1:0]       count_next;

    assign head = entry[read_index];

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + COUNT_BITS'(1);
        end
        if (pop && !push) begin
            count_next = count - COUNT_BITS'(1);
        end
    end

    // ------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            not_empty   <= 1'b0;
        end else begin
            if (push) begin
                write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + INDEX_BITS'(1);
            end
            if (pop) begin
                read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + INDEX_BITS'(1);
            end
            count     <= count_next;
            not_empty <= count_next != '0;
            assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
                else $error("dp_fifo: push into a full FIFO");
            assert (!(pop && count == '0))
                else $error("dp_fifo: pop from an empty FIFO");
        end
    end

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_index] <= push_data;
        end
    end

endmodule
