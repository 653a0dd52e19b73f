// =============================================================================
// txg_tb_stream_sink.sv    Stream receiver with back-pressure
// =============================================================================

module txg_tb_stream_sink
  import txg_bench_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tvalid,
  output logic                           tready,
  input  logic [511:0]                   tdata,
  input  logic [63:0]                    tkeep,
  input  logic                           tlast,
  input  logic [txg_pkg::TUSER_BITS-1:0] tuser
);

  bit stale = 0;

  initial begin
    tready = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bench::stream_reset();
      tready <= 1;
      if (peer_hold_in_reset) begin
        stale = 1;
      end
    end else begin
      if (stale) begin
        stale = 0;
      end else if (tvalid && tready) begin
        bench::stream_take(tdata, tkeep, tlast, tuser);
      end
      tready <= !tready_stall && $urandom_range(0, 99) < tready_percent;
    end
  end

endmodule
