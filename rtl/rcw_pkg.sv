// ============================================================================
// rcw_pkg.sv  Shared sizes, configuration set and stream tags
// ============================================================================

package rcw_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int PHASES      = 8;
  localparam int PHASE_BITS  = $clog2(PHASES);
  localparam int CTU_ROWS    = 68;
  localparam int ADDR_W      = 40;
  localparam int OUTSTANDING = 32;

  // --------------------------------------------------------------------------
  // Configuration set
  // --------------------------------------------------------------------------

  // Index 0 is luma and index 1 chroma (Cb and Cr). plane_base and
  // plane_stride are per plane (Y, Cb, Cr). h_pos is [tile][class], and
  // h_col holds the first output column of tile column 1 per class.
  typedef struct packed {
    logic [12:0]                 width;
    logic [12:0]                 height;
    logic [6:0]                  tile_split;
    logic [ADDR_W-1:0]           ref_base;
    logic [16:0]                 h_ratio;
    logic [16:0]                 v_ratio;
    logic [1:0][12:0]            out_width;
    logic [1:0][12:0]            out_height;
    logic [1:0][16:0]            v_offset;
    logic [1:0][1:0][26:0]       h_pos;
    logic [1:0][12:0]            h_col;
    logic [2:0][ADDR_W-1:0]      plane_base;
    logic [2:0][15:0]            plane_stride;
    logic [PHASES-1:0][3:0][7:0] h_coef;
    logic [PHASES-1:0][3:0][7:0] v_coef;
  } cfg_t;

  // --------------------------------------------------------------------------
  // Burst tag, carried from a producer to its write response
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       parity;
    logic [6:0] ctu_row;
    logic       ctu_last;
    logic       no_burst;
  } burst_tag_t;

  // --------------------------------------------------------------------------
  // Input beat, as passed from rcw_input to both copies
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        parity;
    logic        pic_first;
    logic        tile;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [1:0]  comp;
    logic [3:0]  blk_x;
    logic [3:0]  blk_y;
    logic [1:0]  row;
    logic        ctu_first;
    logic        ctu_last;
    logic [39:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Horizontal scaler output, one piece per cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic            parity;
    logic [1:0]      comp;
    logic            tile;
    logic [6:0]      ctu_x;
    logic [6:0]      ctu_y;
    logic [3:0]      blk_x;
    logic [3:0]      blk_y;
    logic [1:0]      row;
    logic            pass;
    logic            beat_last;
    logic            blk_last;
    logic            ctu_last;
    logic [2:0]      count;
    logic [12:0]     col;
    logic [3:0][9:0] data;
  } hpiece_t;

  // --------------------------------------------------------------------------
  // Vertical scaler output, one output line of up to four columns
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic            parity;
    logic [1:0]      comp;
    logic [6:0]      ctu_y;
    logic            marker;
    logic            seg_first;
    logic            seg_last;
    logic [12:0]     line;
    logic [12:0]     col;
    logic [2:0]      count;
    logic [3:0][7:0] data;
  } vpiece_t;

endpackage
