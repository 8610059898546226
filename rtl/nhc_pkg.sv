package nhc_pkg;

  // sizing
  localparam int NUM_BANKS = 16;
  localparam int NUM_PORTS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_ENTRIES = 32;
  localparam int READ_LATENCY = 5;

  // unit geometry
  localparam int BEAT_WIDTH = 256;
  localparam int WORD_WIDTH = 64;
  localparam int ROW_WIDTH = 8;
  localparam int WORD_INDEX_WIDTH = 10;
  localparam int WORD_SELECT_WIDTH = 2;
  localparam int UNIT_BEATS = 256;

  // indices carried between the levels
  localparam int BANK_WIDTH = 5;
  localparam int PORT_WIDTH = 3;
  localparam int LBA_WIDTH = 48;
  localparam int SEQ_WIDTH = 48;

  // port bus
  localparam int BUS_WIDTH = 144;
  localparam int BUS_DATA_WIDTH = 128;
  localparam int SIDE_VALID = 128;
  localparam int SIDE_START = 129;
  localparam int SIDE_END = 130;
  localparam int SIDE_DWORDS_LOW = 131;
  localparam int SIDE_READY = 133;
  localparam int SIDE_PARITY = 139;
  localparam int DW_PARITY_LOW = 140;

  // register ring
  localparam int RING_NODE_WIDTH = 4;
  localparam int RING_ADDR_WIDTH = 8;
  localparam int RING_DATA_WIDTH = 32;
  localparam int TOP_NODE = 8;

  typedef struct packed {
    logic                       valid;
    logic                       write;
    logic                       done;
    logic                       error;
    logic [RING_NODE_WIDTH-1:0] node;
    logic [RING_ADDR_WIDTH-1:0] addr;
    logic [RING_DATA_WIDTH-1:0] data;
  } ring_packet_t;

  // scan
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = NUM_PORTS * PORT_SCAN_CHAINS + 2;

  // bank pairs are spread evenly along the strip, and each bank belongs to
  // the port column that holds its pair's channel
  function automatic int bank_pairs(int banks);
    return (banks + 1) / 2;
  endfunction

  function automatic int bank_column(int bank, int banks);
    return ((2 * (bank / 2) + 1) * NUM_PORTS) / (2 * bank_pairs(banks));
  endfunction

  // partition
  localparam int RX_FIFO_DEPTH = 16;
  localparam int RX_READY_MIN_FREE = 12;
  localparam int REQUEST_DEPTH = 4;
  localparam int RETURN_DEPTH = 8;
  localparam int TX_QUEUE_DEPTH = 4;
  localparam int BANK_SPACE = 32;
  localparam int SLOT_WIDTH = 4;
  localparam int QUEUE_INDEX_WIDTH = 5;
  localparam int GENERATION_WIDTH = 12;

  typedef struct packed {
    logic         broken;
    logic         parity_error;
    logic [1:0]   dwords;
    logic         last;
    logic         first;
    logic [127:0] data;
  } rx_entry_t;

  typedef enum logic [1:0] {
    REQUEST_UNSUPPORTED = 2'd0,
    REQUEST_SUBMISSION = 2'd1,
    REQUEST_DATA = 2'd2
  } request_kind_t;

  // offset and length in DWs, the offset within the bank or the submission
  // window. The skips are the bytes that the byte enables leave out before the
  // first and after the last enabled byte.
  typedef struct packed {
    request_kind_t kind;
    logic [4:0]    bank;
    logic [10:0]   offset;
    logic [10:0]   length;
    logic [15:0]   requester;
    logic [7:0]    tag;
    logic [2:0]    traffic_class;
    logic [1:0]    attributes;
    logic [1:0]    first_skip;
    logic [1:0]    last_skip;
  } read_request_t;

endpackage
