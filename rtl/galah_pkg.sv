// Types and constants shared by the Galah-CABAC units.
package galah_pkg;

  // MB KINDS
  localparam logic [1:0] MB_I_NXN = 2'd0;
  localparam logic [1:0] MB_I_16X16 = 2'd1;
  localparam logic [1:0] MB_I_PCM = 2'd2;
  localparam logic [1:0] MB_CONCEALED = 2'd3;

  // BIN REQUEST KINDS
  localparam logic [1:0] BIN_DECISION = 2'd0;
  localparam logic [1:0] BIN_BYPASS = 2'd1;
  localparam logic [1:0] BIN_BYPASS2 = 2'd2;
  localparam logic [1:0] BIN_TERMINATE = 2'd3;

  // CONTEXT GROUPS
  localparam logic [2:0] GRP_MB_LAYER = 3'd0;
  localparam logic [2:0] GRP_LUMA_DC = 3'd1;
  localparam logic [2:0] GRP_LUMA_AC = 3'd2;
  localparam logic [2:0] GRP_LUMA_4X4 = 3'd3;
  localparam logic [2:0] GRP_CHROMA_DC = 3'd4;
  localparam logic [2:0] GRP_CHROMA_AC = 3'd5;
  localparam logic [2:0] GRP_LUMA_8X8 = 3'd6;
  localparam logic [2:0] GRP_NONE = 3'd7;

  // MB RECORD
  typedef struct packed {
    logic [7:0] mb_x;
    logic [7:0] mb_y;
    logic pic_last;
    logic [1:0] kind;
    logic t8x8;
    logic [1:0] pred16;
    logic [1:0] pred_chroma;
    logic [15:0][3:0] pred4;            // by luma4x4BlkIdx
    logic avail_left;
    logic avail_top;
    logic avail_topleft;
    logic avail_topright;
    logic [5:0] qp_y;                   // QP'Y
    logic [5:0] qp_cb;                  // QP'Cb
    logic [5:0] qp_cr;                  // QP'Cr
    logic [15:0] cbf_luma;
    logic cbf_luma_dc;
    logic [7:0] cbf_cb;
    logic [7:0] cbf_cr;
    logic cbf_cb_dc;
    logic cbf_cr_dc;
    logic [15:0][17:0] dc_luma;         // raster of the 4x4 DC matrix
    logic [7:0][17:0] dc_cb;            // index 2*row + col
    logic [7:0][17:0] dc_cr;
  } mb_info_t;

endpackage
