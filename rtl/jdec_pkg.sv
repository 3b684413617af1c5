package jdec_pkg;

  // sizing
  localparam int IDCT_COLUMNS = 4;

  // operations started from CTRL
  typedef enum logic [1:0] {
    OP_NONE = 2'd0,
    OP_CLEAR = 2'd1,
    OP_SCAN = 2'd2,
    OP_OUTPUT = 2'd3
  } op_kind_t;

  // frame formats
  typedef enum logic [1:0] {
    FMT_GREY = 2'd0,
    FMT_420 = 2'd1,
    FMT_422 = 2'd2,
    FMT_444 = 2'd3
  } frame_format_t;

  // bitstream front end: what ended the data in the window
  typedef enum logic [1:0] {
    END_NONE = 2'd0,
    END_RESTART = 2'd1,
    END_MARKER = 2'd2,
    END_LAST = 2'd3
  } data_end_t;

  // frame registers, held while busy
  typedef struct packed {
    logic [15:0] width;
    logic [15:0] height;
    logic [15:0] mcu_cols;
    logic [15:0] mcu_rows;
    frame_format_t format;
    logic [2:0][1:0] qtable;
    logic [2:0][32:0] base;
    logic [2:0][15:0] stride;
  } frame_cfg_t;

  // scan registers, held while busy
  typedef struct packed {
    logic [1:0] count;
    logic [2:0][1:0] component;
    logic [2:0][1:0] dc_table;
    logic [2:0][1:0] ac_table;
    logic [5:0] ss;
    logic [5:0] se;
    logic [3:0] ah;
    logic [3:0] al;
    logic [15:0] cols;
    logic [15:0] rows;
    logic [15:0] restart_interval;
  } scan_cfg_t;

  // Huffman code tables: index 0-3 DC tables, 4-7 AC tables; length L at [L-1]
  typedef struct packed {
    logic [7:0][15:0][15:0] mincode;
    logic [7:0][15:0][8:0] count;
    logic [7:0][15:0][8:0] below;
  } huff_codes_t;

  // DC values: table, index 0 to 11
  typedef logic [3:0][11:0][3:0] dc_values_t;

  // scan end causes, as in STATUS.ERROR_CAUSE
  typedef enum logic [1:0] {
    CAUSE_NONE = 2'd0,
    CAUSE_DATA_END = 2'd1,
    CAUSE_RESTART = 2'd2,
    CAUSE_BAD_CODE = 2'd3
  } error_cause_t;

  // Bank group of a beat (its low two bits) of cache slot `slot` in an operation whose
  // blocks span `span` beats (mod 4): the beats of consecutive slots follow
  // one another around the four groups without a jump at a block change.
  function automatic logic [1:0] cache_group(input logic [1:0] slot, input logic [1:0] beat,
                                             input logic [1:0] span);
    return beat + 2'(slot * span);
  endfunction

endpackage
