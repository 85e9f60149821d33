package cfg_pkg;

  // handshake commands, coded as in the command register
  localparam logic [1:0] COMMAND_STATUS = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_ARM = 2'd3;

  // core status bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_CURRENT_SET = 3;
  localparam int STATUS_SET_VALID = 4;
  localparam int STATUS_WORDS_WRITTEN = 5;

endpackage
