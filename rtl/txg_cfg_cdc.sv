// =============================================================================
// txg_cfg_cdc.sv    Configuration handshake between fabric and core clocks
// =============================================================================

module txg_cfg_cdc
  import txg_pkg::*;
(
  input  logic                  hclk,
  input  logic                  fabric_reset,
  input  logic                  clk,
  input  logic                  core_reset,

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  input  logic                  cfg_req,
  input  logic                  cfg_req_write,
  input  logic [HADDR_BITS-1:2] cfg_req_addr,
  input  logic [31:0]           cfg_req_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_ack_error,
  output logic [31:0]           cfg_ack_rdata,
  output logic                  core_in_reset_fabric,

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  output logic                  core_req,
  output logic                  core_req_write,
  output logic [HADDR_BITS-1:2] core_req_addr,
  output logic [31:0]           core_req_wdata,
  input  logic                  core_ack,
  input  logic                  core_ack_error,
  input  logic [31:0]           core_ack_rdata
);

  logic        request_level;
  logic        acknowledge_level;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        response_error;
  logic [31:0] response_rdata;

  // ===========================================================================
  // Fabric half
  // ===========================================================================

  logic returning;
  logic refused;

  // The acknowledge resets to 1, so after a fabric reset no request rises before the core's own
  // acknowledge is seen low
  txg_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk      (hclk),
    .reset    (fabric_reset),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  txg_sync #(.RESET_VALUE(1'b0)) u_sync_core_reset (
    .clk      (hclk),
    .reset    (fabric_reset),
    .async_in (core_reset),
    .sync_out (core_in_reset_fabric)
  );

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request_level <= 1'b0;
      returning     <= 1'b1;
    end else if (returning) begin
      returning     <= acknowledge_seen;
    end else if (request_level) begin
      if (cfg_ack) begin
        request_level <= 1'b0;
        returning     <= 1'b1;
      end
    end else if (cfg_req && !core_in_reset_fabric) begin
      request_level <= 1'b1;
    end
  end

  // A core reset ends the transfer at once, whether or not the core answered. No request rises while
  // the reset is seen, because the core may already have left reset and would still serve it.
  assign refused       = !request_level && !returning && cfg_req && core_in_reset_fabric;
  assign cfg_ack       = (request_level && (acknowledge_seen || core_in_reset_fabric)) || refused;
  assign cfg_ack_error = core_in_reset_fabric || response_error;
  assign cfg_ack_rdata = response_rdata;

  // ===========================================================================
  // Core half
  // ===========================================================================

  logic armed;

  // The request resets to 1, so after a core reset a request left high by the fabric is not taken as new
  txg_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_req          <= 1'b0;
      acknowledge_level <= 1'b0;
      armed             <= 1'b0;
    end else if (core_req) begin
      if (core_ack) begin
        core_req          <= 1'b0;
        acknowledge_level <= 1'b1;
      end
    end else if (armed) begin
      if (request_seen) begin
        core_req <= 1'b1;
        armed    <= 1'b0;
      end
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
      armed             <= 1'b1;
    end
  end

  // The response is held until the next access completes, far beyond the fabric's sampling of it.
  // It has no reset, so that a core reset never changes it while the fabric may sample it.
  always_ff @(posedge clk) begin
    if (core_req && core_ack) begin
      response_error <= core_ack_error;
      response_rdata <= core_ack_rdata;
    end
  end

  // The fabric holds these stable from before its request rises until the acknowledge returns, so
  // they are taken straight into core registers as the request is seen, with no logic on the way
  always_ff @(posedge clk) begin
    if (armed && request_seen) begin
      core_req_write <= cfg_req_write;
      core_req_addr  <= cfg_req_addr;
      core_req_wdata <= cfg_req_wdata;
    end
  end

endmodule
