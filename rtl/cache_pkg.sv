// ---------------------------------------------------------------------------
// cache_pkg.sv : line mapping functions of the reference cache
// ---------------------------------------------------------------------------
package cache_pkg;

    import ardara_pkg::*;

    // Tag fields within one 16-bit way
    localparam int TAG_VALID     = 15;
    localparam int TAG_STORE_LOW = 9;

    // Position clamped to [0, size - 1]
    function automatic logic [11:0] clamp_position(logic signed [13:0] position, logic [11:0] size);
        logic [11:0] result;
        if (position < 0) begin
            result = 12'd0;
        end else if (position >= $signed({2'b00, size})) begin
            result = size - 12'd1;
        end else begin
            result = position[11:0];
        end
        return result;
    endfunction

    // Set offset 21 * ((2 * store + parity) mod 3) of a reference field
    function automatic logic [5:0] set_offset(logic [3:0] store, logic [1:0] structure);
        logic [4:0] field;
        logic [1:0] residue;
        field   = {store, structure == STRUCTURE_BOTTOM};
        residue = 2'(field % 5'd3);
        case (residue)
            2'd1:    return 6'd21;
            2'd2:    return 6'd42;
            default: return 6'd0;
        endcase
    endfunction

    // Lines of one reference window, as the lookups walk them
    typedef struct packed {
        logic [11:0] first_row;
        logic [4:0]  last_offset;
        logic [12:0] set_row;
        logic [6:0]  first_line;
        logic        two_lines;
    } window_lines_t;

    function automatic window_lines_t window_lines(ref_window_t window, logic [4:0] columns, logic [4:0] rows,
                                                   logic [11:0] pic_width, logic [11:0] pic_height,
                                                   int extra, int line_shift);
        window_lines_t      lines;
        logic signed [13:0] x0;
        logic signed [13:0] y0;
        logic [11:0]        last_row;
        logic [11:0]        first_column;
        logic [11:0]        last_column;
        logic [6:0]         last_line;

        x0           = window.x0;
        y0           = window.y0;
        first_column = clamp_position(x0, pic_width);
        last_column  = clamp_position(x0 + $signed({9'd0, columns}) + 14'(extra - 1), pic_width);
        last_row     = clamp_position(y0 + $signed({9'd0, rows}) + 14'(extra - 1), pic_height);

        lines.first_row   = clamp_position(y0, pic_height);
        lines.last_offset = 5'(last_row - lines.first_row);
        lines.set_row     = {1'b0, lines.first_row} + {7'd0, set_offset(window.store, window.structure)};
        lines.first_line  = 7'(first_column >> line_shift);
        last_line         = 7'(last_column >> line_shift);
        lines.two_lines   = last_line != lines.first_line;
        return lines;
    endfunction

endpackage
