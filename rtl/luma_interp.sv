// ---------------------------------------------------------------------------
// luma_interp.sv : six-tap quarter-sample luma interpolator
// ---------------------------------------------------------------------------
module luma_interp
    import ardara_pkg::*;
#(
    parameter int INTERP_COLUMNS = 4
) (
    input logic                            clk,
    input logic                            rst_n,
    input logic                            aligned_valid,
    input row_info_t                       aligned_info,
    input logic [(INTERP_COLUMNS+5)*8-1:0] aligned_samples,
    output logic                           sample_valid,
    output sample_info_t                   sample_info,
    output logic [INTERP_COLUMNS*8-1:0]    samples,
    output logic                           busy
);

    localparam int COLUMNS = INTERP_COLUMNS;

    // ------------------------------------------------------------------
    // Filter arithmetic
    // ------------------------------------------------------------------
    function automatic logic signed [14:0] tap_samples(input logic [5:0][7:0] tap);
        logic signed [14:0] outer;
        logic signed [14:0] inner;
        logic signed [14:0] centre;
        outer  = $signed({7'd0, tap[0]}) + $signed({7'd0, tap[5]});
        inner  = $signed({7'd0, tap[1]}) + $signed({7'd0, tap[4]});
        centre = $signed({7'd0, tap[2]}) + $signed({7'd0, tap[3]});
        return outer - 15'sd5 * inner + 15'sd20 * centre;
    endfunction

    function automatic logic signed [19:0] tap_intermediates(input logic [5:0][14:0] tap);
        logic signed [19:0] outer;
        logic signed [19:0] inner;
        logic signed [19:0] centre;
        outer  = 20'($signed(tap[0])) + 20'($signed(tap[5]));
        inner  = 20'($signed(tap[1])) + 20'($signed(tap[4]));
        centre = 20'($signed(tap[2])) + 20'($signed(tap[3]));
        return outer - 20'sd5 * inner + 20'sd20 * centre;
    endfunction

    function automatic logic [7:0] round_half(input logic signed [14:0] value);
        logic signed [15:0] rounded;
        rounded = ($signed({value[14], value}) + 16'sd16) >>> 5;
        if (rounded < 16'sd0) begin
            return 8'd0;
        end
        if (rounded > 16'sd255) begin
            return 8'd255;
        end
        return rounded[7:0];
    endfunction

    function automatic logic [7:0] round_centre(input logic signed [19:0] value);
        logic signed [20:0] rounded;
        rounded = ($signed({value[19], value}) + 21'sd512) >>> 10;
        if (rounded < 21'sd0) begin
            return 8'd0;
        end
        if (rounded > 21'sd255) begin
            return 8'd255;
        end
        return rounded[7:0];
    endfunction

    // ------------------------------------------------------------------
    // Horizontal filter and row window
    // ------------------------------------------------------------------
    // Window row 0 is the oldest. Each row keeps the unrounded horizontal
    // values b1 of the output columns and the full samples of columns 2 to
    // COLUMNS + 2, which the vertical filters and the averages use.
    logic [COLUMNS-1:0][14:0] row_horizontal;

    for (genvar i = 0; i < COLUMNS; i++) begin : g_horizontal
        assign row_horizontal[i] = tap_samples(aligned_samples[8 * i +: 48]);
    end

    logic [5:0][COLUMNS-1:0][14:0] window_horizontal;
    logic [5:0][COLUMNS:0][7:0]    window_full;
    logic [5:0]                    window_error;
    logic [2:0]                    rows_seen;

    always_ff @(posedge clk) begin
        if (aligned_valid) begin
            for (int r = 0; r < 5; r++) begin
                window_horizontal[r] <= window_horizontal[r+1];
                window_full[r]       <= window_full[r+1];
                window_error[r]      <= window_error[r+1];
            end
            window_horizontal[5] <= row_horizontal;
            window_full[5]       <= aligned_samples[8 * COLUMNS + 23:16];
            window_error[5]      <= aligned_info.error;
        end
    end

    // Rows of the current strip, saturating at six
    logic window_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_seen    <= 3'd0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= aligned_valid & ~aligned_info.first_row & (rows_seen >= 3'd5);
            if (aligned_valid) begin
                if (aligned_info.first_row) begin
                    rows_seen <= 3'd1;
                end else if (rows_seen != 3'd6) begin
                    rows_seen <= rows_seen + 3'd1;
                end
            end
        end
    end

    // Strip state of the newest row
    logic [1:0]   window_frac_x;
    logic [1:0]   window_frac_y;
    sample_info_t window_info;

    always_ff @(posedge clk) begin
        if (aligned_valid) begin
            window_frac_x             <= aligned_info.frac_x[1:0];
            window_frac_y             <= aligned_info.frac_y[1:0];
            window_info.list          <= aligned_info.list;
            window_info.last_row      <= aligned_info.last_row;
            window_info.last_strip    <= aligned_info.last_strip;
            window_info.job_last      <= aligned_info.job_last;
            window_info.error         <= aligned_info.error;
            window_info.strip_columns <= aligned_info.strip_columns;
        end
    end

    // ------------------------------------------------------------------
    // Vertical filters
    // ------------------------------------------------------------------
    // Window row 2 holds the full-sample row of the output, row 3 the row
    // below it.
    logic [COLUMNS:0][14:0]   vertical_full;
    logic [COLUMNS-1:0][19:0] vertical_centre;

    for (genvar k = 0; k <= COLUMNS; k++) begin : g_vertical_full
        assign vertical_full[k] = tap_samples({window_full[5][k], window_full[4][k], window_full[3][k],
                                               window_full[2][k], window_full[1][k], window_full[0][k]});
    end

    for (genvar i = 0; i < COLUMNS; i++) begin : g_vertical_centre
        assign vertical_centre[i] = tap_intermediates({window_horizontal[5][i], window_horizontal[4][i],
                                                       window_horizontal[3][i], window_horizontal[2][i],
                                                       window_horizontal[1][i], window_horizontal[0][i]});
    end

    logic                     filter_valid;
    logic [1:0]               filter_frac_x;
    logic [1:0]               filter_frac_y;
    sample_info_t             filter_info;
    logic [COLUMNS:0][14:0]   filter_vertical;
    logic [COLUMNS-1:0][19:0] filter_centre;
    logic [COLUMNS-1:0][7:0]  filter_half_b;
    logic [COLUMNS-1:0][7:0]  filter_half_s;
    logic [COLUMNS:0][7:0]    filter_full_row;
    logic [COLUMNS-1:0][7:0]  filter_full_below;
    logic [COLUMNS-1:0][7:0]  row_half_b;
    logic [COLUMNS-1:0][7:0]  row_half_s;

    for (genvar i = 0; i < COLUMNS; i++) begin : g_half_rows
        assign row_half_b[i] = round_half(window_horizontal[2][i]);
        assign row_half_s[i] = round_half(window_horizontal[3][i]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= 1'b0;
        end else begin
            filter_valid <= window_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (window_valid) begin
            filter_frac_x     <= window_frac_x;
            filter_frac_y     <= window_frac_y;
            filter_info       <= window_info;
            filter_info.error <= |window_error;
            filter_vertical   <= vertical_full;
            filter_centre     <= vertical_centre;
            filter_full_row   <= window_full[2];
            filter_full_below <= window_full[3][COLUMNS-1:0];
            filter_half_b     <= row_half_b;
            filter_half_s     <= row_half_s;
        end
    end

    // ------------------------------------------------------------------
    // Rounding and quarter-sample averages
    // ------------------------------------------------------------------
    logic [COLUMNS-1:0][7:0] predicted;

    for (genvar i = 0; i < COLUMNS; i++) begin : g_average
        logic [7:0] full_g;
        logic [7:0] full_h;
        logic [7:0] full_m;
        logic [7:0] half_b;
        logic [7:0] half_h;
        logic [7:0] half_m;
        logic [7:0] half_s;
        logic [7:0] centre_j;
        logic [7:0] first;
        logic [7:0] second;
        logic [8:0] total;

        assign full_g   = filter_full_row[i];
        assign full_h   = filter_full_row[i+1];
        assign full_m   = filter_full_below[i];
        assign half_b   = filter_half_b[i];
        assign half_s   = filter_half_s[i];
        assign half_h   = round_half(filter_vertical[i]);
        assign half_m   = round_half(filter_vertical[i+1]);
        assign centre_j = round_centre(filter_centre[i]);

        always_comb begin
            case ({filter_frac_x, filter_frac_y})
                4'b00_00: begin first = full_g;   second = full_g;   end
                4'b01_00: begin first = full_g;   second = half_b;   end
                4'b10_00: begin first = half_b;   second = half_b;   end
                4'b11_00: begin first = full_h;   second = half_b;   end
                4'b00_01: begin first = full_g;   second = half_h;   end
                4'b01_01: begin first = half_b;   second = half_h;   end
                4'b10_01: begin first = half_b;   second = centre_j; end
                4'b11_01: begin first = half_b;   second = half_m;   end
                4'b00_10: begin first = half_h;   second = half_h;   end
                4'b01_10: begin first = half_h;   second = centre_j; end
                4'b10_10: begin first = centre_j; second = centre_j; end
                4'b11_10: begin first = centre_j; second = half_m;   end
                4'b00_11: begin first = full_m;   second = half_h;   end
                4'b01_11: begin first = half_h;   second = half_s;   end
                4'b10_11: begin first = centre_j; second = half_s;   end
                default:  begin first = half_m;   second = half_s;   end
            endcase
        end

        assign total        = {1'b0, first} + {1'b0, second} + 9'd1;
        assign predicted[i] = total[8:1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= filter_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (filter_valid) begin
            sample_info <= filter_info;
            samples     <= predicted;
        end
    end

    assign busy = window_valid | filter_valid | sample_valid;

endmodule
