package dep_pkg;

  // array and histogram sizes
  localparam int ROWS = 128;
  localparam int COLUMNS = 32;
  localparam int BINS = 256;
  localparam int WORDS_PER_PIXEL = 32;
  localparam int PIXELS_PER_FRAME = ROWS * COLUMNS;
  localparam int MAX_RETURNS = 4;

  // settings of one bank, as held in the core
  typedef struct packed {
    logic [7:0]  noise_k;
    logic [15:0] template_w;
    logic [12:0] norm_r;
    logic [7:0]  depth_gate;
    logic [15:0] support_t1;
    logic [15:0] support_t2;
  } dep_settings_t;

  // candidate word, as stored
  typedef struct packed {
    logic        valid;
    logic        survivor;
    logic [7:0]  depth;
    logic [7:0]  amplitude;
    logic [12:0] peak;
    logic        spare;
  } dep_candidate_t;

  // pixel tag carried from the input stage to the store
  typedef struct packed {
    logic       frame;
    logic [2:0] slot;
    logic [6:0] row;
    logic [4:0] column;
  } dep_tag_t;

  // lane to store link beat
  typedef struct packed {
    logic           valid;
    logic [1:0]     beat;
    logic           spare;
    logic [3:0]     tag_part;
    dep_candidate_t candidate;
  } dep_link_t;

endpackage
