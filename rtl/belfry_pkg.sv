// Shared sizes and records
package belfry_pkg;

  // Sizes
  localparam int LANES = 2;
  localparam int HIT_BITS = 320;
  localparam int VERDICT_BITS = 64;
  localparam int LINE_BITS = 23;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 15;
  localparam int BANKS = 4;
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int SLOTS_PER_LANE = 64;
  localparam int HIT_QUEUE_DEPTH = 4;
  localparam int REQUEST_QUEUE_DEPTH = 10;
  localparam int PARK_QUEUE_DEPTH = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_HOLD_CYCLES = 24;

  // Register map
  localparam logic [7:0] REG_SEED = 8'd128;
  localparam logic [7:0] REG_STATUS = 8'd129;
  localparam logic [7:0] REG_INVALIDATE = 8'd130;

  // What a parked hit keeps (113 bits)
  typedef struct packed {
    logic [23:0] ray_id;
    logic [31:0] prim_id;
    logic [6:0] geom_id;
    logic [7:0] threshold;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic [7:0] fx;
    logic [7:0] fy;
  } park_payload_t;

  // Descriptor fields as used
  typedef struct packed {
    logic [LINE_BITS-1:0] base;
    logic [3:0] log2_w;
    logic [3:0] log2_h;
    logic wrap_u;
    logic wrap_v;
  } descriptor_t;

  // Texel position within the returned block words
  typedef struct packed {
    logic [1:0] bank;
    logic [2:0] byte_index;
  } texel_select_t;

endpackage
