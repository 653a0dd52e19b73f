// =============================================================================
// txg_tb_write_slave.sv    Host memory behind the AXI4 write channels
// =============================================================================

module txg_tb_write_slave
  import txg_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [63:0]  awaddr,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  typedef struct {
    longint unsigned addr;
    logic [3:0]      cache;
    logic [2:0]      prot;
    longint unsigned since;
  } address_t;

  typedef struct {
    longint unsigned due;
    bit              error;
  } response_t;

  address_t        addresses[$];
  logic [127:0]    data[$];
  response_t       responses[$];
  int              aw_queues[$];
  int              open_addresses = 0;
  int              open_data      = 0;
  bit              aw_waiting     = 0;
  longint unsigned aw_since       = 0;
  bit              stale          = 0;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = '0;
  end

  function automatic void drop_all();
    addresses.delete();
    data.delete();
    responses.delete();
    aw_queues.delete();
    for (int q = 0; q < txg_pkg::QUEUES; q++) begin
      writes_open[q] = 0;
    end
    open_addresses = 0;
    open_data = 0;
    aw_waiting = 0;
  endfunction

  always @(posedge clk) begin
    address_t  address;
    response_t response;
    bit        busy;
    int        queue;

    if (!rst_n) begin
      drop_all();
      awready <= 1;
      wready <= 1;
      if (peer_hold_in_reset) begin
        stale = 1;
      end else begin
        bvalid <= 0;
      end
    end else if (stale) begin
      stale = 0;
      awready <= 1;
      wready <= 1;
      bvalid <= 0;
    end else begin

      // Address and data
      if (awvalid && !aw_waiting) begin
        aw_waiting = 1;
        aw_since = cycle;
      end
      if (awvalid && awready) begin
        aw_waiting = 0;
        address.addr = awaddr;
        address.cache = awcache;
        address.prot = awprot;
        address.since = aw_since;
        addresses.push_back(address);
        queue = bench::ring_queue(awaddr);
        aw_queues.push_back(queue);
        if (queue >= 0) begin
          writes_open[queue]++;
        end
        open_addresses++;
        if (open_addresses > MAX_WRITES) begin
          bench::fail($sformatf("%0d writes outstanding, at most %0d allowed", open_addresses, MAX_WRITES));
        end
      end
      if (wvalid && wready) begin
        data.push_back(wdata);
        open_data++;
        if (open_data > MAX_WRITES) begin
          bench::fail($sformatf("%0d write beats outstanding, at most %0d allowed", open_data, MAX_WRITES));
        end
      end
      awready <= $urandom_range(0, 99) < awready_percent;
      wready <= $urandom_range(0, 99) < wready_percent;

      // Memory takes the element once both halves have arrived
      while (addresses.size() > 0 && data.size() > 0) begin
        address = addresses.pop_front();
        bench::used_write(address.addr, data[0], address.cache, address.prot, address.since);
        bench::write_16(address.addr & ~64'hf, data.pop_front());
        response.due = cycle + longint'(write_latency);
        response.error = $urandom_range(0, 99) < write_error_percent;
        if (response.error) begin
          write_errors++;
        end
        responses.push_back(response);
      end

      // Responses in order
      busy = bvalid;
      if (bvalid && bready) begin
        busy = 0;
        void'(responses.pop_front());
        queue = aw_queues.pop_front();
        if (queue >= 0) begin
          writes_open[queue]--;
        end
        open_addresses--;
        open_data--;
      end
      if (!busy) begin
        if (responses.size() > 0 && responses[0].due <= cycle && $urandom_range(0, 99) < bvalid_percent) begin
          bvalid <= 1;
          bresp <= responses[0].error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
