module penpont_ahb_slave
  import penpont_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_en,

  // ahb-lite
  input  logic        ahb_hsel,
  // the byte offset and the busy bit of htrans are not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // register bank crossing
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        core_ready
);

  // after a fabric reset, hold back the next request until the core has
  // answered and released any request that the reset cut short, and until the
  // synchronizers hold real values. four cycles cover both while clk is faster
  // than hclk.
  localparam int HOLD_OFF = 4;

  // an access that finds the core in reset waits this long before its error
  // response, so an access made just after the ready signals rise still
  // completes while core_ready crosses into hclk
  localparam int CORE_WAIT = 8;

  logic       acknowledge_sync;
  logic       core_ready_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic [3:0] core_wait_count;

  logic       transfer;
  logic       word;
  // raise is also the clock gate's enable, which its latch samples while hclk
  // is low
  // verilator lint_off SYNCASYNCNET
  logic       raise;
  // verilator lint_on SYNCASYNCNET
  logic [9:0] access_address;
  logic       access_write;
  logic       request_clk;

  penpont_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({acknowledge, core_ready}),
    .q     ({acknowledge_sync, core_ready_sync})
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled  = (settle_count == 3'(HOLD_OFF));
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word     = (ahb_hsize == 3'b010);
  assign raise    = !ahb_hreadyout && !ahb_hresp && !request && settled && core_ready_sync && !acknowledge_sync;

  // address and data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      ahb_hrdata      <= '0;
      request         <= 1'b0;
      core_wait_count <= '0;
      access_address  <= '0;
      access_write    <= 1'b0;
    end else begin
      ahb_hrdata <= '0;

      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
        if (transfer) begin
          access_address  <= ahb_haddr[11:2];
          access_write    <= ahb_hwrite;
          ahb_hreadyout   <= 1'b0;
          core_wait_count <= '0;
          if (!word) begin
            ahb_hresp <= 1'b1;
          end
        end
      end else if (ahb_hresp) begin
        // second cycle of an error response
        ahb_hreadyout <= 1'b1;
      end else if (!request) begin
        if (raise) begin
          request <= 1'b1;
        end else if (settled && !core_ready_sync) begin
          core_wait_count <= core_wait_count + 4'd1;
          if (core_wait_count == 4'(CORE_WAIT - 1)) begin
            ahb_hresp <= 1'b1;
          end
        end
      end else if (acknowledge_sync) begin
        request       <= 1'b0;
        ahb_hreadyout <= 1'b1;
        if (!access_write) begin
          ahb_hrdata <= acknowledge_data;
        end
      end else if (!core_ready_sync) begin
        request   <= 1'b0;
        ahb_hresp <= 1'b1;
      end
    end
  end

  // the held request has no reset, because the core may still be sampling it
  // when a fabric reset arrives
  penpont_clock_gate u_request_gate (
    .clk       (hclk),
    .enable    (raise),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (raise) begin
      request_address <= access_address;
      request_write   <= access_write;
      request_data    <= ahb_hwdata;
    end
  end

endmodule
