module cidm_input #(
  parameter int CLASSES = 5
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [191:0]            hdr_data,

  input  logic [CLASSES-1:0][4:0] cfg_length,
  input  logic [CLASSES-1:0]      cfg_enable,
  input  logic                    block,

  input  logic [3:0]              router_release,
  input  logic                    resolver_release,

  output logic                    header_valid,
  output logic [2:0]              header_sequence,
  output logic [159:0]            header_window,
  output logic [CLASSES-1:0]      header_mask,
  output logic [15:0]             header_tag,
  output logic [CLASSES-1:0][4:0] header_length,
  output logic [CLASSES-1:0]      header_enable,
  output logic                    idle
);

  localparam int ROUTER_CREDITS = 3;
  localparam int RESOLVER_CREDITS = 8;

  logic ready_q;
  logic accept;

  // reset and clear override the registered ready
  assign hdr_ready = ready_q && !rst && !block;
  assign accept = hdr_valid && hdr_ready;

  // input register, configuration taken on the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      header_window <= hdr_data[191:32];
      header_mask <= hdr_data[16 +: CLASSES];
      header_tag <= hdr_data[15:0];
      header_length <= cfg_length;
      header_enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_sequence <= '0;
    end else if (header_valid) begin
      header_sequence <= header_sequence + 3'd1;
    end
  end

  // Headers are counted from the input register until the router has
  // granted their last probe, and until the resolver has passed on their
  // result. A header may be taken on the edge that ends this cycle whenever
  // ready_q is high, so that possible transfer is counted as well.
  logic [2:0] router_count;
  logic [3:0] resolver_count;
  logic [2:0] router_next;
  logic [3:0] resolver_next;

  logic [2:0] router_left;

  always_comb begin
    router_left = '0;
    for (int h = 0; h < 4; h++) begin
      router_left = router_left + 3'(router_release[h]);
    end
  end

  assign router_next = router_count + 3'(header_valid) - router_left;
  assign resolver_next = resolver_count + 4'(header_valid) - 4'(resolver_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      router_count <= '0;
      resolver_count <= '0;
      ready_q <= 1'b0;
    end else begin
      router_count <= router_next;
      resolver_count <= resolver_next;
      ready_q <= (4'(router_next) + 4'(ready_q) < 4'(ROUTER_CREDITS)) && (5'(resolver_next) + 5'(ready_q) < 5'(RESOLVER_CREDITS));
    end
  end

  assign idle = (resolver_count == '0) && !header_valid;

endmodule
