// ---------------------------------------------------------------------------
// map_implicit_weights.sv : implicit bi-prediction weights, sequential
// ---------------------------------------------------------------------------
module map_implicit_weights (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [15:0] current_poc,
    input  logic signed [15:0] poc0,
    input  logic signed [15:0] poc1,
    input  logic               long_term0,
    input  logic               long_term1,
    output logic               active,
    output logic               done,
    output logic signed [8:0]  weight0,
    output logic signed [8:0]  weight1
);

    typedef enum logic [2:0] {
        STEP_IDLE,
        STEP_DIFFERENCE,
        STEP_DIVIDE,
        STEP_MULTIPLY,
        STEP_ROUND,
        STEP_SCALE
    } step_t;

    step_t step;

    logic signed [15:0] held_current;
    logic signed [15:0] held_poc0;
    logic signed [15:0] held_poc1;
    logic               held_long_term;

    logic               tb_negative;
    logic               td_negative;
    logic [7:0]         tb_magnitude;
    logic [7:0]         td_magnitude;
    logic [3:0]         count;
    logic [7:0]         remainder;
    logic [14:0]        quotient;
    logic [21:0]        product;
    logic signed [23:0] rounded;

    // ------------------------------------------------------------------
    // Order count differences
    // ------------------------------------------------------------------
    logic signed [16:0] tb_full;
    logic signed [16:0] td_full;
    logic signed [7:0]  tb;
    logic signed [7:0]  td;
    logic [7:0]         td_absolute;

    function automatic logic signed [7:0] clip_128(input logic signed [16:0] value);
        if (value > 17'sd127) begin
            return 8'sd127;
        end else if (value < -17'sd128) begin
            return -8'sd128;
        end else begin
            return value[7:0];
        end
    endfunction

    assign tb_full     = held_current - held_poc0;
    assign td_full     = held_poc1 - held_poc0;
    assign tb          = clip_128(tb_full);
    assign td          = clip_128(td_full);
    assign td_absolute = td[7] ? 8'(-td) : 8'(td);

    // ------------------------------------------------------------------
    // tx = (16384 + |td / 2|) / td, one quotient bit a cycle
    // ------------------------------------------------------------------
    logic [8:0] trial;
    logic       trial_fits;

    assign trial      = {remainder, quotient[14]};
    assign trial_fits = (trial >= {1'b0, td_magnitude});

    // ------------------------------------------------------------------
    // DistScaleFactor and weights
    // ------------------------------------------------------------------
    logic signed [23:0] scaled;
    logic signed [10:0] distance_scale;
    logic signed [8:0]  shifted;

    assign scaled = rounded >>> 6;

    always_comb begin
        if (scaled > 24'sd1023) begin
            distance_scale = 11'sd1023;
        end else if (scaled < -24'sd1024) begin
            distance_scale = -11'sd1024;
        end else begin
            distance_scale = scaled[10:0];
        end
    end

    assign shifted = 9'(distance_scale >>> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step           <= STEP_IDLE;
            held_current   <= 16'sd0;
            held_poc0      <= 16'sd0;
            held_poc1      <= 16'sd0;
            held_long_term <= 1'b0;
            tb_negative    <= 1'b0;
            td_negative    <= 1'b0;
            tb_magnitude   <= 8'd0;
            td_magnitude   <= 8'd0;
            count          <= 4'd0;
            remainder      <= 8'd0;
            quotient       <= 15'd0;
            product        <= 22'd0;
            rounded        <= 24'sd0;
            done           <= 1'b0;
            weight0        <= 9'sd32;
            weight1        <= 9'sd32;
        end else begin
            done <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (start) begin
                        held_current   <= current_poc;
                        held_poc0      <= poc0;
                        held_poc1      <= poc1;
                        held_long_term <= long_term0 | long_term1;
                        step           <= STEP_DIFFERENCE;
                    end
                end

                STEP_DIFFERENCE: begin
                    tb_negative  <= tb[7];
                    td_negative  <= td[7];
                    tb_magnitude <= tb[7] ? 8'(-tb) : 8'(tb);
                    td_magnitude <= td_absolute;
                    remainder    <= 8'd0;
                    count        <= 4'd0;
                    if (held_long_term || td_full == 17'sd0) begin
                        weight0 <= 9'sd32;
                        weight1 <= 9'sd32;
                        done    <= 1'b1;
                        step    <= STEP_IDLE;
                    end else begin
                        // |td / 2| is at most 64, so the dividend needs no adder.
                        quotient <= {1'b1, 7'd0, td_absolute[7:1]};
                        step     <= STEP_DIVIDE;
                    end
                end

                // Restoring division: the dividend shifts out of the top of
                // quotient as the quotient bits shift in at the bottom.
                STEP_DIVIDE: begin
                    remainder <= trial_fits ? 8'(trial - {1'b0, td_magnitude}) : trial[7:0];
                    quotient  <= {quotient[13:0], trial_fits};
                    count     <= count + 4'd1;
                    if (count == 4'd14) begin
                        product <= 22'd0;
                        count   <= 4'd0;
                        step    <= STEP_MULTIPLY;
                    end
                end

                // |tb| * |tx|, most significant bit of |tb| first
                STEP_MULTIPLY: begin
                    product <= {product[20:0], 1'b0} + (tb_magnitude[7 - count[2:0]] ? {7'd0, quotient} : 22'd0);
                    count   <= count + 4'd1;
                    if (count == 4'd7) begin
                        step <= STEP_ROUND;
                    end
                end

                STEP_ROUND: begin
                    if (tb_negative ^ td_negative) begin
                        rounded <= 24'sd32 - $signed({2'b00, product});
                    end else begin
                        rounded <= $signed({2'b00, product}) + 24'sd32;
                    end
                    step <= STEP_SCALE;
                end

                STEP_SCALE: begin
                    if (shifted < -9'sd64 || shifted > 9'sd128) begin
                        weight0 <= 9'sd32;
                        weight1 <= 9'sd32;
                    end else begin
                        weight0 <= 9'sd64 - shifted;
                        weight1 <= shifted;
                    end
                    done <= 1'b1;
                    step <= STEP_IDLE;
                end

                default: begin
                    step <= STEP_IDLE;
                end
            endcase
        end
    end

    assign active = (step != STEP_IDLE);

endmodule
