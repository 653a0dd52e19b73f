// =============================================================================
// txg_pkg.sv    Sizes, formats and internal records of txg
// =============================================================================

package txg_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int QUEUES        = 8;
  localparam int QUEUE_BITS    = 6;
  localparam int PAYLOAD_TAGS  = 192;
  localparam int TAG_BITS      = 8;
  localparam int SLOTS         = 2048;
  localparam int SLOT_BITS     = 11;
  localparam int COLUMNS       = 8;
  localparam int ROW_BITS      = 8;
  localparam int READ_SLOTS    = 5;

  // The window store fills its four macros of 256 rows at any power-of-two queue count
  localparam int WINDOW_DEPTH      = 512 >> $clog2(QUEUES);
  localparam int WINDOW_SLOT_BITS  = $clog2(WINDOW_DEPTH);
  localparam int WINDOW_COUNT_BITS = WINDOW_SLOT_BITS + 1;
  localparam int READS_PER_QUEUE   = WINDOW_DEPTH / 8;

  // ---------------------------------------------------------------------------
  // Port widths
  // ---------------------------------------------------------------------------

  localparam int AXI_ID_BITS   = 8;
  localparam int BEAT_BYTES    = 64;
  localparam int TUSER_BITS    = 103;
  localparam int HADDR_BITS    = 11;

  // Read IDs: one per queue for descriptors, then the payload tags
  localparam int PAYLOAD_ID_BASE = 64;

  // ---------------------------------------------------------------------------
  // Descriptor format (packed ring, little-endian)
  // ---------------------------------------------------------------------------

  localparam int FLAG_NEXT     = 0;
  localparam int FLAG_WRITE    = 1;
  localparam int FLAG_INDIRECT = 2;
  localparam int FLAG_AVAIL    = 7;
  localparam int FLAG_USED     = 15;

  typedef struct packed {
    logic [15:0] flags;
    logic [15:0] id;
    logic [31:0] len;
    logic [63:0] addr;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Window entry
  // ---------------------------------------------------------------------------

  // kind of a window entry
  typedef enum logic [1:0] {
    ENTRY_RING     = 2'd0,
    ENTRY_INDIRECT = 2'd1,
    ENTRY_TABLE    = 2'd2,
    ENTRY_ERROR    = 2'd3
  } entry_kind_t;

  // A ring entry carries its buffer; an indirect entry only marks the ring entry whose table follows.
  // A table entry carries the ring entry's ID. An error entry ends the open packet as a guest error.
  typedef struct packed {
    entry_kind_t kind;
    logic        last;
    logic        write;
    logic [15:0] id;
    logic [31:0] len;
    logic [63:0] addr;
  } window_entry_t;

  // ---------------------------------------------------------------------------
  // Context file field groups
  // ---------------------------------------------------------------------------

  // Configuration group, written through port A only
  typedef struct packed {
    logic        enable;
    logic [15:0] size;
    logic [63:4] base;
  } queue_config_t;

  // Prefetcher and used writer groups, written through ports B and C only; each owner packs its own record
  localparam int PREFETCH_STATE_BITS = 96;
  localparam logic [PREFETCH_STATE_BITS-1:0] PREFETCH_STATE_RESET = 96'h8000;
  localparam int USED_STATE_BITS = 73;
  localparam logic [USED_STATE_BITS-1:0] USED_STATE_RESET = {15'd0, 1'b1, 57'd0};

  // ---------------------------------------------------------------------------
  // Payload path records
  // ---------------------------------------------------------------------------

  // Payload piece of one read tag: at most 4 KB, never across a 4 KB boundary
  typedef struct packed {
    logic [SLOT_BITS-1:0] first_slot;
    logic [5:0]           addr_low;
    logic [12:0]          len;
  } piece_t;

  localparam int PIECE_BITS = $bits(piece_t);

  // Payload buffer read: count bytes from slot and offset into the header or into the beat at lane
  typedef struct packed {
    logic [SLOT_BITS-1:0]  slot;
    logic [3:0]            offset;
    logic [6:0]            count;
    logic [5:0]            lane;
    logic                  to_header;
    logic                  emit;
    logic                  first;
    logic                  last;
    logic                  error;
    logic [QUEUE_BITS-1:0] queue;
  } read_command_t;

  localparam int READ_COMMAND_BITS = $bits(read_command_t);

  localparam int OUTPUT_FIFO_DEPTH = 8;

  // Completed packet, from the fragment scheduler to the used writer
  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic [15:0]           id;
    logic [15:0]           ring_entries;
    logic                  error;
  } completion_t;

endpackage
