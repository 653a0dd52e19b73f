// =============================================================================
// txg_rd_master.sv    AXI4 read master, shared by descriptors and payload
// =============================================================================

module txg_rd_master
  import txg_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   core_ports_on,
  input  logic [3:0]             cfg_arcache,
  input  logic [2:0]             cfg_arprot,

  // ---------------------------------------------------------------------------
  // Descriptor reads
  // ---------------------------------------------------------------------------

  input  logic                   desc_ar_valid,
  output logic                   desc_ar_ready,
  input  logic [QUEUE_BITS-1:0]  desc_ar_queue,
  input  logic [63:0]            desc_ar_addr,
  input  logic [7:0]             desc_ar_len,
  output logic                   desc_r_valid,
  input  logic                   desc_r_ready,
  output logic [QUEUE_BITS-1:0]  desc_r_queue,
  output logic [511:0]           desc_r_data,
  output logic                   desc_r_last,
  output logic                   desc_r_error,

  // ---------------------------------------------------------------------------
  // Payload reads
  // ---------------------------------------------------------------------------

  input  logic                   pay_ar_valid,
  output logic                   pay_ar_ready,
  input  logic [TAG_BITS-1:0]    pay_ar_tag,
  input  logic [63:0]            pay_ar_addr,
  input  logic [7:0]             pay_ar_len,
  output logic                   pay_r_valid,
  input  logic                   pay_r_ready,
  output logic [TAG_BITS-1:0]    pay_r_tag,
  output logic [511:0]           pay_r_data,
  output logic                   pay_r_last,
  output logic                   pay_r_error,

  // ---------------------------------------------------------------------------
  // AXI4 read master
  // ---------------------------------------------------------------------------

  output logic                   m_axi_rd_arvalid,
  input  logic                   m_axi_rd_arready,
  output logic [AXI_ID_BITS-1:0] m_axi_rd_arid,
  output logic [63:0]            m_axi_rd_araddr,
  output logic [7:0]             m_axi_rd_arlen,
  output logic [3:0]             m_axi_rd_arcache,
  output logic [2:0]             m_axi_rd_arprot,
  input  logic                   m_axi_rd_rvalid,
  output logic                   m_axi_rd_rready,
  input  logic [AXI_ID_BITS-1:0] m_axi_rd_rid,
  input  logic [511:0]           m_axi_rd_rdata,
  input  logic [1:0]             m_axi_rd_rresp,
  input  logic                   m_axi_rd_rlast,

  output logic                   error_axi_read,
  output logic                   clock_enable
);

  // Up to 64 descriptor reads and 192 payload reads can be outstanding at once
  localparam int OUTSTANDING_BITS = 9;

  typedef struct packed {
    logic [AXI_ID_BITS-1:0] id;
    logic [63:0]            addr;
    logic [7:0]             len;
    logic [3:0]             cache;
    logic [2:0]             prot;
  } address_t;

  typedef struct packed {
    logic [AXI_ID_BITS-1:0] id;
    logic                   last;
    logic                   error;
    logic [511:0]           data;
  } beat_t;

  // ===========================================================================
  // Address arbitration
  // ===========================================================================

  logic     address_valid;
  address_t address;
  logic     hold_valid;
  address_t hold;
  logic     prefer_payload;
  logic     address_sent;
  logic     address_free;
  logic     choose_payload;
  logic     take_descriptor;
  logic     take_payload;
  logic     take;
  address_t request;

  // The hold register takes a request that arrives while the output waits for ARREADY,
  // so the ready towards the units comes from a flop and the port still issues every cycle
  assign desc_ar_ready = !hold_valid && !(pay_ar_valid && prefer_payload);
  assign pay_ar_ready  = !hold_valid && !(desc_ar_valid && !prefer_payload);

  // The request select leaves out the hold register, which matters only for the take
  assign choose_payload  = pay_ar_valid && (!desc_ar_valid || prefer_payload);
  assign take            = (desc_ar_valid || pay_ar_valid) && !hold_valid;
  assign take_descriptor = take && !choose_payload;
  assign take_payload    = take && choose_payload;

  always_comb begin
    request.cache = cfg_arcache;
    request.prot  = cfg_arprot;
    if (choose_payload) begin
      request.id   = AXI_ID_BITS'(PAYLOAD_ID_BASE) + pay_ar_tag;
      request.addr = pay_ar_addr;
      request.len  = pay_ar_len;
    end else begin
      request.id   = AXI_ID_BITS'(desc_ar_queue);
      request.addr = desc_ar_addr;
      request.len  = desc_ar_len;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_payload <= 1'b0;
    end else if (take_descriptor) begin
      prefer_payload <= 1'b1;
    end else if (take_payload) begin
      prefer_payload <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and hold registers
  // ---------------------------------------------------------------------------

  assign address_sent = m_axi_rd_arvalid && m_axi_rd_arready;
  assign address_free = !address_valid || address_sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      hold_valid    <= 1'b0;
    end else if (address_free) begin
      address_valid <= hold_valid || take;
      hold_valid    <= 1'b0;
    end else if (take) begin
      hold_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_free && hold_valid) begin
      address <= hold;
    end else if (address_free && take) begin
      address <= request;
    end
  end

  // The hold register captures every accepted request, and only its valid bit says whether it is
  // used, which keeps ARREADY out of the load enable of its 87 bits
  always_ff @(posedge clk) begin
    if (take) begin
      hold <= request;
    end
  end

  assign m_axi_rd_arvalid = address_valid && core_ports_on;
  assign m_axi_rd_arid    = address.id;
  assign m_axi_rd_araddr  = address.addr;
  assign m_axi_rd_arlen   = address.len;
  assign m_axi_rd_arcache = address.cache;
  assign m_axi_rd_arprot  = address.prot;

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic  beat_valid;
  beat_t beat;
  logic  skid_valid;
  beat_t skid;
  beat_t port_beat;
  logic  port_taken;
  logic  beat_payload;
  logic  beat_taken;
  logic  beat_free;

  // The skid entry is the only flow control, so RREADY is a flop output
  assign m_axi_rd_rready = !skid_valid && core_ports_on;
  assign port_taken      = m_axi_rd_rvalid && m_axi_rd_rready;

  assign port_beat.id    = m_axi_rd_rid;
  assign port_beat.last  = m_axi_rd_rlast;
  assign port_beat.error = m_axi_rd_rresp != 2'b00;
  assign port_beat.data  = m_axi_rd_rdata;

  assign beat_payload = beat.id >= AXI_ID_BITS'(PAYLOAD_ID_BASE);
  assign beat_taken   = beat_valid && (beat_payload ? pay_r_ready : desc_r_ready);
  assign beat_free    = !beat_valid || beat_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= skid_valid || port_taken;
      skid_valid <= 1'b0;
    end else if (port_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && skid_valid) begin
      beat <= skid;
    end else if (beat_free && port_taken) begin
      beat <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_free && port_taken) begin
      skid <= port_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Routing by ID
  // ---------------------------------------------------------------------------

  assign desc_r_valid = beat_valid && !beat_payload;
  assign desc_r_queue = beat.id[QUEUE_BITS-1:0];
  assign desc_r_data  = beat.data;
  assign desc_r_last  = beat.last;
  assign desc_r_error = beat.error;

  assign pay_r_valid  = beat_valid && beat_payload;
  assign pay_r_tag    = TAG_BITS'(beat.id - AXI_ID_BITS'(PAYLOAD_ID_BASE));
  assign pay_r_data   = beat.data;
  assign pay_r_last   = beat.last;
  assign pay_r_error  = beat.error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_axi_read <= 1'b0;
    end else begin
      error_axi_read <= port_taken && port_beat.error && port_beat.id >= AXI_ID_BITS'(PAYLOAD_ID_BASE);
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        burst_done;

  // A burst counts from its acceptance until the cycle after its last beat leaves towards the units.
  // The count is still above zero in that cycle, so the gate stays open for the decrement.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_done <= 1'b0;
    end else begin
      burst_done <= beat_taken && beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else if (take && !burst_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (!take && burst_done) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  assign clock_enable = outstanding != '0
                     || address_valid
                     || hold_valid
                     || desc_ar_valid
                     || pay_ar_valid
                     || beat_valid
                     || skid_valid
                     || error_axi_read;

endmodule
