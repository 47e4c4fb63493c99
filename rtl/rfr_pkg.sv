// Shared sizes, formats and internal record types of the frame regenerator.
package rfr_pkg;

  // SIZES
  localparam int NUM_BANKS   = 8;
  localparam int BANK_DEPTH  = 256;
  localparam int NUM_SLOTS   = 1024;
  localparam int MAX_WALKERS = 8;
  localparam int MAX_FRAMES  = 32;
  localparam int NUM_ROWS    = 512;

  // FRAME TYPES
  localparam logic [7:0] TYPE_STREAM          = 8'h08;  // 0x08 to 0x0f
  localparam logic [7:0] TYPE_MAX_DATA        = 8'h10;
  localparam logic [7:0] TYPE_MAX_STREAM_DATA = 8'h11;
  localparam logic [7:0] STREAM_BIT_OFF       = 8'h04;
  localparam logic [7:0] STREAM_BIT_LEN       = 8'h02;
  localparam logic [7:0] STREAM_BIT_FIN       = 8'h01;

  // SLOT STATES
  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_LIVE    = 2'd1,
    SLOT_WALK    = 2'd2,
    SLOT_RECLAIM = 2'd3
  } slot_state_t;

  // DESCRIPTOR
  typedef struct packed {
    logic [21:0] reserved;  // [127:106]
    logic [15:0] length;    // [105:90]
    logic [61:0] value;     // [89:28] offset or flow-control value
    logic [8:0]  handle;    // [27:19]
    logic [7:0]  ftype;     // [18:11]
    logic [10:0] link;      // [10:0] {bank, index}
  } desc_t;

  // SEND BEAT
  typedef struct packed {
    logic        last;      // [143]
    logic        first;     // [142]
    logic [3:0]  gen;       // [141:138]
    logic [9:0]  slot;      // [137:128]
    desc_t       desc;      // [127:0]
  } send_beat_t;

  // LOSS OR ACK EVENT
  typedef struct packed {
    logic [17:0] reserved;  // [31:14]
    logic [3:0]  gen;       // [13:10]
    logic [9:0]  slot;      // [9:0]
  } event_t;

  // PACKET MAP ENTRY
  typedef struct packed {
    logic [2:0]  spare;     // [31:29]
    logic [3:0]  gen;       // [28:25]
    logic [5:0]  count;     // [24:19] frames, 1 to 32
    logic [7:0]  tail;      // [18:11] index in the head's bank
    logic [10:0] head;      // [10:0] {bank, index}
  } pmap_entry_t;

  // STREAM TABLE ROW
  typedef struct packed {
    logic [3:0]  spare;     // [127:124]
    logic [61:0] fc_value;  // [123:62] last flow-control value sent
    logic [61:0] ack_off;   // [61:0] acknowledged offset
  } stab_row_t;

  // LIST HANDED TO A WALKER
  typedef struct packed {
    logic [9:0]  slot;
    logic [3:0]  gen;
    logic [10:0] head;
    logic [7:0]  tail;
    logic [5:0]  count;
  } walk_list_t;

  // FRAME FROM A WALKER QUEUE TO THE MERGE
  typedef struct packed {
    desc_t       desc;
    logic [9:0]  slot;
    logic [3:0]  gen;
    logic [2:0]  walker;
    logic        last;      // last frame of the walked list
  } walk_frame_t;

  // KILL BROADCAST
  typedef struct packed {
    logic        valid;
    logic [9:0]  slot;
    logic [3:0]  gen;
  } kill_t;

  // WALK RELEASE
  typedef struct packed {
    logic [9:0]  slot;
    logic [3:0]  gen;
  } release_t;

  // STREAM TABLE OPERATIONS FROM RECLAIM AND SEND
  typedef struct packed {
    logic [8:0]  handle;
    logic [61:0] offset;
    logic [15:0] length;
  } ack_advance_t;

  typedef struct packed {
    logic [8:0]  handle;
    logic [61:0] value;
  } fc_record_t;

  // INDIRECT STREAM TABLE ACCESS FROM THE REGISTERS
  typedef enum logic [1:0] {
    STAB_CMD_READ  = 2'd1,
    STAB_CMD_WRITE = 2'd2,
    STAB_CMD_OPEN  = 2'd3
  } stab_cmd_op_t;

  typedef struct packed {
    stab_cmd_op_t op;
    logic [8:0]   handle;
    stab_row_t    wdata;
  } stab_cmd_t;

  // SEND WRITE INTO A BANK
  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  index;
    desc_t       desc;
  } bank_write_t;

  // RECLAIM ACCESS TO A BANK
  typedef enum logic {
    RCL_READ   = 1'b0,
    RCL_SPLICE = 1'b1
  } rcl_op_t;

  typedef struct packed {
    rcl_op_t     op;
    logic [2:0]  bank;
    logic [7:0]  index;     // read index, or the spliced list's head
    logic [7:0]  tail;      // spliced list's tail
    logic [5:0]  count;     // spliced list's length
    logic [3:0]  tag;       // returned with read data
  } rcl_req_t;

  // EVENT COUNTER PULSES
  typedef struct packed {
    logic loss_accepted;
    logic ack_accepted;
    logic event_stale;
    logic packet_recorded;
    logic list_reclaimed;
  } ctrl_stats_t;

  typedef struct packed {
    logic walk_started;
    logic tail_mismatch;
  } walk_stats_t;

  typedef struct packed {
    logic frame_requeued;
    logic frame_dropped;
    logic frame_clipped;
    logic frame_killed;
    logic side_table_full;
  } frame_stats_t;

endpackage
