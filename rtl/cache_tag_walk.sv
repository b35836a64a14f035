// ---------------------------------------------------------------------------
// cache_tag_walk.sv : tag clear after reset and store invalidation
// ---------------------------------------------------------------------------
module cache_tag_walk
    import cache_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Invalidation request, taken when the lookup pipeline is empty
    input  logic        inval_request,
    input  logic [3:0]  inval_store,
    input  logic        port_free,
    output logic        inval_finished,

    // Tag RAM port while active
    output logic        active,
    output logic        init_done,
    output logic        tag_select,
    output logic        tag_write,
    output logic [7:0]  tag_address,
    output logic [31:0] tag_wdata,
    input  logic [31:0] tag_rdata
);

    // One bit for each walk, so that active is an OR of flops
    typedef enum logic [1:0] {
        WALK_IDLE  = 2'b00,
        WALK_CLEAR = 2'b01,
        WALK_INVAL = 2'b10
    } walk_state_t;

    walk_state_t state;
    logic [8:0]  step;
    logic [31:0] word;
    logic [3:0]  store;
    logic [31:0] cleared;
    logic [1:0]  way_match;
    logic        read_phase;
    logic        write_phase;
    logic [6:0]  write_set;

    // Invalidation schedule: set k is read in step 2k and written back in
    // step 2k + 3, so reads and writes alternate on the single port.
    assign read_phase  = (state == WALK_INVAL) && !step[0] && (step < 9'd256);
    assign write_phase = (state == WALK_INVAL) && step[0] && (step >= 9'd3);
    assign write_set   = 7'((step - 9'd3) >> 1);

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            way_match[way] = word[16 * way + TAG_VALID] && (word[16 * way + TAG_STORE_LOW +: 4] == store);
        end
        cleared = word;
        for (int way = 0; way < 2; way++) begin
            if (way_match[way]) begin
                cleared[16 * way + TAG_VALID] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= WALK_CLEAR;
            step           <= 9'd0;
            word           <= 32'd0;
            store          <= 4'd0;
            inval_finished <= 1'b0;
        end else begin
            inval_finished <= 1'b0;
            case (state)
                WALK_CLEAR: begin
                    step <= step + 9'd1;
                    if (step == 9'd127) begin
                        state <= WALK_IDLE;
                        step  <= 9'd0;
                    end
                end
                WALK_IDLE: begin
                    if (inval_request && port_free) begin
                        state <= WALK_INVAL;
                        store <= inval_store;
                        step  <= 9'd0;
                    end
                end
                default: begin
                    step <= step + 9'd1;
                    if (step[0]) begin
                        word <= tag_rdata;
                    end
                    if (step == 9'd257) begin
                        state          <= WALK_IDLE;
                        inval_finished <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign active    = |state;
    assign init_done = ~state[0];

    // ------------------------------------------------------------------
    // Tag port
    // ------------------------------------------------------------------
    always_comb begin
        tag_select  = 1'b0;
        tag_write   = 1'b0;
        tag_address = 8'd0;
        tag_wdata   = 32'd0;
        if (state == WALK_CLEAR) begin
            tag_select  = 1'b1;
            tag_write   = 1'b1;
            tag_address = {1'b0, step[6:0]};
        end else if (read_phase) begin
            tag_select  = 1'b1;
            tag_address = {1'b0, step[7:1]};
        end else if (write_phase) begin
            tag_select  = |way_match;
            tag_write   = 1'b1;
            tag_address = {1'b0, write_set};
            tag_wdata   = cleared;
        end
    end

endmodule
