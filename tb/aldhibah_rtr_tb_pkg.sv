package aldhibah_rtr_tb_pkg;

  localparam int PORTS = 10;
  localparam int GROUP_CODES = 16;
  localparam int BUFFER_ENTRIES = 64;
  localparam int DOWNSTREAM_ENTRIES = 64;
  localparam int COUNTER_MAX = 255;

  // pipeline as the specification states it, in clk_core edges
  localparam int IDLE_LATENCY = 6;
  localparam int LATENCY_BOUND = 8;
  localparam int ALLOCATION_LEAD = 4;
  localparam int CREDIT_LEAD = 2;
  localparam int BAD_CREDIT_DELAY = 4;
  localparam int LINK_DELAY = 4;
  localparam int CREDIT_ROUND_TRIP = 10;
  localparam int ACCEPTING_EDGE = 5;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // register map
  localparam logic [7:0] ADDR_INFO = 8'h00;
  localparam logic [7:0] ADDR_BAD_WRITE = 8'hF0;
  localparam logic [7:0] INFO_ID = 8'hA0;

  function automatic logic [7:0] addr_limit(int group);
    return 8'(8'h10 + group);
  endfunction

  function automatic logic [7:0] addr_route(int port, int group);
    return 8'(8'h20 + 16 * port + group);
  endfunction

  function automatic logic [7:0] addr_drop_group(int port);
    return 8'(8'hC0 + port);
  endfunction

  function automatic logic [7:0] addr_drop_full(int port);
    return 8'(8'hD0 + port);
  endfunction

  function automatic logic [7:0] addr_drop_credit(int port);
    return 8'(8'hE0 + port);
  endfunction

  function automatic int saturated(int count);
    return count > COUNTER_MAX ? COUNTER_MAX : count;
  endfunction

  typedef enum int {
    SEND_NORMAL,
    SEND_BAD_GROUP,
    SEND_FORCED,
    SEND_OVERFLOW
  } send_kind_t;

  // cell waiting at an upstream sender, at the edge the tile samples it
  typedef struct {
    int group;
    logic [63:0] data;
    longint at;
    send_kind_t kind;
  } directed_cell_t;

  // cell held by the tile as the scoreboard sees it
  typedef struct {
    logic [63:0] data;
    longint sampled;
  } queued_cell_t;

  // credit toward the tile, at the edge the tile samples it
  typedef struct {
    int group;
    longint due;
  } credit_t;

  typedef struct {
    int group;
    longint sampled;
  } bad_cell_t;

endpackage
