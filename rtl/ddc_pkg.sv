// Tarija-DDC shared types

package ddc_pkg;

  localparam int CHANNELS_PER_LANE = 6;
  localparam int VISIT_CYCLES = 280;
  localparam int SWITCH_CYCLES = 24;
  localparam int SAMPLES_PER_VISIT = 256;

  // Window write bus, capture to every lane
  typedef struct packed {
    logic        valid;
    logic [7:0]  addr;
    logic [63:0] data;
  } window_bus_t;

  // Round start, capture to every lane, with the block just completed
  typedef struct packed {
    logic        tick;
    logic [15:0] block;
  } round_start_t;

  // Dump bus, every lane to the loop unit and the formatter
  typedef struct packed {
    logic        valid;
    logic [4:0]  channel;
    logic        bank;
    logic        first;
    logic [15:0] block;
    logic [31:0] delay;
    logic [31:0] code_rate;
    logic [15:0] early_i;
    logic [15:0] early_q;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    logic [15:0] late_i;
    logic [15:0] late_q;
  } dump_bus_t;

  // Update bus, loop unit to every lane
  typedef struct packed {
    logic        valid;
    logic [4:0]  channel;
    logic [31:0] delay;
    logic [31:0] code_rate;
  } update_bus_t;

  // Host requests from the register file to one lane
  typedef enum logic [1:0] {
    HOST_MODEL_WRITE = 2'd0,
    HOST_COMMIT      = 2'd1,
    HOST_STATE_READ  = 2'd2
  } host_op_t;

  typedef struct packed {
    logic        valid;
    host_op_t    op;
    logic [2:0]  channel;
    logic [1:0]  word;
    logic        half;
    logic [5:0]  addr;
    logic [31:0] data;
  } host_request_t;

  typedef struct packed {
    logic        done;
    logic        refused;
    logic [31:0] data;
  } host_response_t;

  // Lane status to the register file
  typedef struct packed {
    logic [5:0]  enabled;
    logic [5:0]  pending;
    logic [5:0]  bank;
    logic [5:0]  fresh;
    logic        busy_valid;
    logic [11:0] busy_cycles;
    logic        switch_valid;
    logic [7:0]  switch_idle_cycles;
    logic        update_valid;
    logic [5:0]  update_cycles;
  } lane_status_t;

endpackage
