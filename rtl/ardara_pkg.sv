// ---------------------------------------------------------------------------
// ardara_pkg.sv : shared types and constants of Ardara-MC
// ---------------------------------------------------------------------------
package ardara_pkg;

    // Packet types
    localparam logic [3:0] PACKET_MACROBLOCK = 4'h1;
    localparam logic [3:0] PACKET_SLICE      = 4'h2;
    localparam logic [3:0] PACKET_REORDER    = 4'h3;
    localparam logic [3:0] PACKET_WEIGHTS    = 4'h4;
    localparam logic [3:0] PACKET_STORE      = 4'h5;

    // Picture structure
    localparam logic [1:0] STRUCTURE_FRAME  = 2'd0;
    localparam logic [1:0] STRUCTURE_TOP    = 2'd1;
    localparam logic [1:0] STRUCTURE_BOTTOM = 2'd2;

    // Weighted prediction modes
    localparam logic [1:0] WEIGHTING_DEFAULT  = 2'd0;
    localparam logic [1:0] WEIGHTING_EXPLICIT = 2'd1;
    localparam logic [1:0] WEIGHTING_IMPLICIT = 2'd2;

    // Explicit weights of one list entry
    typedef struct packed {
        logic signed [7:0] cr_offset;
        logic signed [8:0] cr_weight;
        logic signed [7:0] cb_offset;
        logic signed [8:0] cb_weight;
        logic signed [7:0] luma_offset;
        logic signed [8:0] luma_weight;
    } weights_t;

    // List RAM word
    typedef struct packed {
        logic        valid;
        logic [3:0]  store;
        logic        bottom;
        logic        long_term;
        logic [5:0]  reserved;
        weights_t    weights;
    } list_entry_t;

    // Parameters of the active slice
    typedef struct packed {
        logic [1:0]         structure;
        logic               b_slice;
        logic [1:0]         weighting;
        logic [4:0]         active_l0_minus1;
        logic [4:0]         active_l1_minus1;
        logic [2:0]         luma_log2_denom;
        logic [2:0]         chroma_log2_denom;
        logic signed [15:0] poc;
        logic [7:0]         width_mbs;
        logic [7:0]         height_mbs;
        logic [9:0]         stride64;
    } slice_params_t;

    // One reference window of a partition
    typedef struct packed {
        logic [3:0]         store;
        logic [1:0]         structure;
        logic signed [12:0] x0;
        logic signed [12:0] y0;
        logic [2:0]         frac_x;
        logic [2:0]         frac_y;
    } ref_window_t;

    // Job of one component for the reference cache
    typedef struct packed {
        logic        bipred;
        logic        list_a;
        ref_window_t window_a;
        ref_window_t window_b;
        logic [4:0]  columns;
        logic [4:0]  rows;
        logic [11:0] pic_width;
        logic [11:0] pic_height;
        logic [9:0]  stride64;
    } cache_job_t;

    // Row read issued by the reference cache
    typedef struct packed {
        logic               list;
        logic               first_row;
        logic               last_row;
        logic               last_strip;
        logic               job_last;
        logic               error;
        logic [2:0]         frac_x;
        logic [2:0]         frac_y;
        logic [4:0]         strip_columns;
        logic signed [12:0] xs;
        logic [9:0]         read_beat;
        logic [11:0]        pic_width;
    } row_info_t;

    // Interpolated row toward weighted prediction
    typedef struct packed {
        logic       list;
        logic       last_row;
        logic       last_strip;
        logic       job_last;
        logic       error;
        logic [4:0] strip_columns;
    } sample_info_t;

    // Weights of one component, as applied
    typedef struct packed {
        logic [2:0]        log2_denom;
        logic signed [8:0] weight0;
        logic signed [8:0] weight1;
        logic signed [7:0] offset0;
        logic signed [7:0] offset1;
    } component_weights_t;

    // Partition as seen by weighted prediction and output
    typedef struct packed {
        logic               mb_last;
        logic               error;
        logic               constant;
        logic [1:0]         x4;
        logic [1:0]         y4;
        logic [1:0]         width_code;
        logic [1:0]         height_code;
        logic               bipred;
        logic               list_a;
        logic               explicit_single;
        component_weights_t weights_first;
        component_weights_t weights_second;
    } part_info_t;

endpackage
