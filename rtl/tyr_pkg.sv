package tyr_pkg;

  // lanes per partition: one tone each per cycle
  localparam int LANES = 6;

  localparam int VALUE_BITS = 22;
  localparam int BC_BITS = VALUE_BITS * LANES + 8;

  // broadcast control field, above the lane values
  localparam int BC_VALID = VALUE_BITS * LANES;
  localparam int BC_HEADER = BC_VALID + 1;
  localparam int BC_FIRST = BC_VALID + 2;
  localparam int BC_LAST = BC_VALID + 3;
  localparam int BC_STREAM = BC_VALID + 4;
  localparam int BC_LAST_STREAM = BC_VALID + 7;

  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS = 16;
  localparam int PART_MACROS = 17;
  localparam int TOP_MACROS = 3;
  localparam int ALL_MACROS = TOP_MACROS + 4 * PART_MACROS;

  // memory bist bus from an engine to its collars
  typedef struct packed {
    logic         mode;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic         check;
    logic [7:0]   check_addr;
    logic [127:0] expected;
  } bist_bus_t;

endpackage
