package tag_pkg;

  // sizing
  localparam int LANES = 24;
  localparam int GROUPS = LANES / 8;
  localparam int STEPS_L1 = 12 / GROUPS;
  localparam int STEPS_L23 = 24 / GROUPS;
  localparam int POSITIONS = 16;

  // latency from the jet's last word to its decision
  localparam int LATENCY = 120;

  // edges from a header to the front end's feature hand-over
  localparam int FE_LATENCY = 46;

  // edges from a header to the array hand-over to the pool and head
  localparam int ARR_LATENCY = 82;

  // crossing
  localparam int CROSSING_SLOTS = 24;
  localparam int HEADER_SPACING = 25;

  // bus operations
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_PARAM = 2'd1;
  localparam logic [1:0] OP_MAC = 2'd2;

  // sram word map
  localparam int ADDR_L1 = 0;
  localparam int ADDR_L2 = STEPS_L1;
  localparam int ADDR_L3 = STEPS_L1 + STEPS_L23;
  localparam int ADDR_HEAD = 60;

endpackage
