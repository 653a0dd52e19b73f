// =============================================================================
// txg_ahb.sv    AHB-Lite slave for the configuration registers
// =============================================================================

module txg_ahb
  import txg_pkg::*;
(
  input  logic                  hclk,
  input  logic                  fabric_reset,
  input  logic                  fabric_ports_on,
  input  logic                  core_in_reset,

  input  logic                  s_ahb_hsel,
  input  logic [HADDR_BITS-1:0] s_ahb_haddr,
  input  logic [1:0]            s_ahb_htrans,
  input  logic                  s_ahb_hwrite,
  input  logic [2:0]            s_ahb_hsize,
  input  logic [31:0]           s_ahb_hwdata,
  input  logic                  s_ahb_hready,
  output logic                  s_ahb_hreadyout,
  output logic                  s_ahb_hresp,
  output logic [31:0]           s_ahb_hrdata,

  output logic                  cfg_req,
  output logic                  cfg_req_write,
  output logic [HADDR_BITS-1:2] cfg_req_addr,
  output logic [31:0]           cfg_req_wdata,
  input  logic                  cfg_ack,
  input  logic                  cfg_ack_error,
  input  logic [31:0]           cfg_ack_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h5458_4701;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // Word indices of the global registers
  localparam logic [7:0] WORD_ID       = 8'h00;
  localparam logic [7:0] WORD_STATUS   = 8'h01;
  localparam logic [7:0] WORD_QUEUES   = 8'h02;
  localparam logic [7:0] WORD_AXI_ATTR = 8'h04;
  localparam logic [7:0] WORD_BATCH    = 8'h05;
  localparam logic [7:0] WORD_ERROR    = 8'h06;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST,
    STATE_CAPTURE,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic        ready;
  logic        error;
  logic [31:0] rdata;

  // ===========================================================================
  // Address phase decode
  // ===========================================================================

  // The fabric clock leaves half its period after the input budget, so the address phase is
  // decoded ahead of its register and every response comes straight from a flop.
  logic        transfer;
  logic        selected;
  logic        size_word;
  logic        queue_area;
  logic [7:0]  word;
  logic        queue_in_range;
  logic        fabric_register;
  logic        core_register;
  logic        refused;
  logic [31:0] fabric_value;

  assign transfer = s_ahb_htrans == HTRANS_NONSEQ || s_ahb_htrans == HTRANS_SEQ;
  assign selected = s_ahb_hsel && transfer && s_ahb_hready && ready;

  assign size_word      = s_ahb_hsize == 3'b010 && s_ahb_haddr[1:0] == 2'b00;
  assign queue_area     = s_ahb_haddr[10];
  assign word           = s_ahb_haddr[9:2];
  assign queue_in_range = {1'b0, s_ahb_haddr[9:4]} < 7'(QUEUES);

  assign fabric_register = !queue_area && (word == WORD_ID || word == WORD_STATUS || word == WORD_QUEUES);
  assign core_register   = queue_area ? queue_in_range
                                      : (word == WORD_AXI_ATTR || word == WORD_BATCH || word == WORD_ERROR);

  assign refused = !size_word || !(fabric_register || core_register) || (core_register && core_in_reset);

  always_comb begin
    case (word)
      WORD_ID:     fabric_value = IDENTIFICATION;
      WORD_STATUS: fabric_value = {31'd0, core_in_reset};
      default:     fabric_value = 32'(QUEUES);
    endcase
  end

  // ===========================================================================
  // Transfer state
  // ===========================================================================

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state   <= STATE_IDLE;
      ready   <= 1'b1;
      error   <= 1'b0;
      cfg_req <= 1'b0;
    end else if (selected && refused) begin
      state   <= STATE_ERROR_FIRST;
      ready   <= 1'b0;
      error   <= 1'b1;
    end else if (selected && core_register) begin
      state   <= STATE_CAPTURE;
      ready   <= 1'b0;
      error   <= 1'b0;
    end else begin
      case (state)
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
          ready <= 1'b1;
        end
        STATE_CAPTURE: begin
          state   <= STATE_WAIT;
          cfg_req <= 1'b1;
        end
        STATE_WAIT: begin
          if (cfg_ack) begin
            state   <= cfg_ack_error ? STATE_ERROR_FIRST : STATE_IDLE;
            ready   <= !cfg_ack_error;
            error   <= cfg_ack_error;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ready <= 1'b1;
          error <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      rdata <= '0;
    end else if (selected && fabric_register && !s_ahb_hwrite) begin
      rdata <= fabric_value;
    end else if (state == STATE_WAIT && cfg_ack && !cfg_req_write) begin
      rdata <= cfg_ack_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  // No reset, so that a fabric reset never disturbs a request that the core is still serving
  always_ff @(posedge hclk) begin
    if (selected && core_register) begin
      cfg_req_write <= s_ahb_hwrite;
      cfg_req_addr  <= s_ahb_haddr[HADDR_BITS-1:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == STATE_CAPTURE && cfg_req_write) begin
      cfg_req_wdata <= s_ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  assign s_ahb_hreadyout = ready || !fabric_ports_on;
  assign s_ahb_hresp     = error && fabric_ports_on;
  assign s_ahb_hrdata    = rdata;

endmodule
