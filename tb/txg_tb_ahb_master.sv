// =============================================================================
// txg_tb_ahb_master.sv    AHB-Lite master serving the bench's register accesses
// =============================================================================

module txg_tb_ahb_master
  import txg_bench_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [10:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef enum int {
    MASTER_IDLE,
    MASTER_ADDRESS,
    MASTER_DATA
  } master_state_t;

  master_state_t state       = MASTER_IDLE;
  ahb_request_t  request;
  bit            error_first = 0;
  int            waited      = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = '0;
    hwdata = '0;
  end

  function automatic void finish(int response, logic [31:0] rdata);
    ahb_rdata[request.id] = rdata;
    ahb_response[request.id] = response;
    state = MASTER_IDLE;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      // The master shares the fabric reset, so an access in flight is dropped
      if (state != MASTER_IDLE) begin
        finish(AHB_ABORTED, '0);
      end
      hsel <= 0;
      htrans <= 2'b00;
    end else begin
      case (state)
        MASTER_ADDRESS: begin
          if (hreadyout) begin
            hsel <= 0;
            htrans <= 2'b00;
            hwdata <= request.wdata;
            error_first = 0;
            waited = 0;
            state = MASTER_DATA;
          end else if (++waited > AHB_TIMEOUT) begin
            bench::fail($sformatf("AHB address phase at 0x%03h never accepted", request.address));
            finish(AHB_ABORTED, '0);
          end
        end
        MASTER_DATA: begin
          if (hreadyout) begin
            if (hresp && !error_first) begin
              bench::fail($sformatf("AHB ERROR at 0x%03h without its first cycle", request.address));
            end
            if (!hresp && error_first) begin
              bench::fail($sformatf("AHB OKAY at 0x%03h after an error cycle", request.address));
            end
            finish(hresp ? AHB_ERROR : AHB_OKAY, hrdata);
          end else begin
            error_first = hresp;
            if (++waited > AHB_TIMEOUT) begin
              bench::fail($sformatf("AHB access at 0x%03h never completed", request.address));
              finish(AHB_ABORTED, '0);
            end
          end
        end
        default: begin
        end
      endcase

      // A new address phase, sampled at the next edge
      if (state == MASTER_IDLE && ahb_requests.size() > 0) begin
        request = ahb_requests.pop_front();
        hsel <= 1;
        haddr <= 11'(request.address);
        htrans <= 2'b10;
        hwrite <= request.write;
        hsize <= request.size;
        waited = 0;
        state = MASTER_ADDRESS;
      end
    end
  end

endmodule
