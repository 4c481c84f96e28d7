package attn_pkg;

  // sizing
  parameter int LANES = 8;
  parameter int SLOT_CYCLES = 16 / LANES;
  parameter int FRAME_SLOTS = 64;
  parameter int PARTITIONS = 4;

  // bank read pipeline: request cycle to data at the partition pins
  parameter int KV_READ_LATENCY = 3;

  // input stream
  parameter logic [15:0] HEADER_MAGIC = 16'hA77E;
  parameter int HEADER_BEATS = 8;

  // result kinds
  parameter logic [1:0] RES_FINAL = 2'd0;
  parameter logic [1:0] RES_LOW = 2'd1;
  parameter logic [1:0] RES_HIGH = 2'd2;

  // FP32 constants
  parameter logic [31:0] FP32_ZERO = 32'h0000_0000;
  parameter logic [31:0] FP32_ONE = 32'h3F80_0000;
  parameter logic [31:0] FP32_NEG_INF = 32'hFF80_0000;

  // tile and drain command
  typedef struct packed {
    logic drain;
    logic slot;
    logic qsel;
    logic [3:0] qblock;
    logic [3:0] kblock;
    logic first;
    logic [1:0] kind;
    logic seg;
    logic [8:0] length;
    logic [7:0] block_start;
    logic [15:0] doc_starts;
    logic [31:0] sqk;
    logic [31:0] sv;
  } cmd_t;

  parameter int CMD_WIDTH = $bits(cmd_t);

endpackage
